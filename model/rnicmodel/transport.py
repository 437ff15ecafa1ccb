# ============================================================================
# transport.py : Ethernet framing, transport header and opcodes
# ============================================================================

import struct

from .link import crc32

ETHERTYPE = 0x88B5
FIRST = 0x00
MIDDLE = 0x01
LAST = 0x02
ONLY = 0x03
ACK = 0x11
NAK = 0x12
DATA_OPCODES = (FIRST, MIDDLE, LAST, ONLY)

ETHERNET_HEADER_BYTES = 14
HEADER_BYTES = 32
PAYLOAD_OFFSET = ETHERNET_HEADER_BYTES + HEADER_BYTES
MIN_FRAME_BEFORE_FCS = 60
FCS_BYTES = 4
ACK_FRAME_BYTES = MIN_FRAME_BEFORE_FCS + FCS_BYTES
PSN_MASK = 0xFFFFFF
ADDRESS_MASK = (1 << 64) - 1


# ----------------------------------------------------------------------------
# Transport header
# ----------------------------------------------------------------------------

def transport_header(opcode, generation, queue_pair, source_queue, psn, remote_address,
                     remote_key, message_length, payload_length, message_offset):
    return (struct.pack(">BBHB", opcode & 0xFF, generation & 0xFF, queue_pair & 0xFFFF,
                        source_queue & 0xFF)
            + (psn & PSN_MASK).to_bytes(3, "big")
            + struct.pack(">QIIHHI", remote_address & ADDRESS_MASK, remote_key & 0xFFFFFFFF,
                          message_length & 0xFFFFFFFF, payload_length & 0xFFFF, 0,
                          message_offset & 0xFFFFFFFF))


def parse_transport_header(data):
    data = bytes(data[:HEADER_BYTES])
    opcode, generation, queue_pair, source_queue = struct.unpack_from(">BBHB", data, 0)
    remote_address, remote_key, message_length, payload_length, reserved, message_offset = \
        struct.unpack_from(">QIIHHI", data, 8)
    return {"opcode": opcode, "generation": generation, "queue_pair": queue_pair,
            "source_queue": source_queue, "psn": int.from_bytes(data[5:8], "big"),
            "remote_address": remote_address, "remote_key": remote_key,
            "message_length": message_length, "payload_length": payload_length,
            "reserved": reserved, "message_offset": message_offset}


def opcode_for(frame_index, frame_count):
    if frame_count == 1:
        return ONLY
    if frame_index == 0:
        return FIRST
    if frame_index == frame_count - 1:
        return LAST
    return MIDDLE


# ----------------------------------------------------------------------------
# Ethernet frame
# ----------------------------------------------------------------------------

def fcs(frame_without_fcs):
    return crc32(frame_without_fcs).to_bytes(4, "little")


def check_fcs(frame):
    return len(frame) > FCS_BYTES and fcs(frame[:-FCS_BYTES]) == bytes(frame[-FCS_BYTES:])


def ethernet_frame(dest_mac, src_mac, header, payload):
    body = (dest_mac.to_bytes(6, "big") + src_mac.to_bytes(6, "big")
            + ETHERTYPE.to_bytes(2, "big") + bytes(header) + bytes(payload))
    body += bytes(max(0, MIN_FRAME_BEFORE_FCS - len(body)))
    return body + fcs(body)


def data_frame(dest_mac, src_mac, opcode, generation, queue_pair, source_queue, psn,
               remote_address, remote_key, message_length, message_offset, payload):
    header = transport_header(opcode, generation, queue_pair, source_queue, psn,
                              remote_address, remote_key, message_length, len(payload),
                              message_offset)
    return ethernet_frame(dest_mac, src_mac, header, payload)


def ack_frame(dest_mac, src_mac, opcode, generation, source_queue, psn):
    header = transport_header(opcode, generation, 0, source_queue, psn, 0, 0, 0, 0, 0)
    return ethernet_frame(dest_mac, src_mac, header, b"")


def parse_frame(frame):
    """Fields of a data or ACK frame; payload is cut to the header's payload length."""
    frame = bytes(frame)
    fields = parse_transport_header(frame[ETHERNET_HEADER_BYTES:PAYLOAD_OFFSET])
    fields.update(dest_mac=int.from_bytes(frame[0:6], "big"),
                  src_mac=int.from_bytes(frame[6:12], "big"),
                  ethertype=int.from_bytes(frame[12:14], "big"),
                  fcs_ok=check_fcs(frame), length=len(frame))
    fields["payload"] = frame[PAYLOAD_OFFSET:PAYLOAD_OFFSET + fields["payload_length"]]
    return fields


def frame_length(payload_length):
    return max(PAYLOAD_OFFSET + payload_length, MIN_FRAME_BEFORE_FCS) + FCS_BYTES
