# ============================================================================
# test_transport.py : transport header, Ethernet framing and FCS
# ============================================================================

import random
import struct
import zlib

import pytest

from rnicmodel import transport

ETHERNET_RESIDUE = 0x2144DF1C

HEADER_FIELDS = dict(opcode=0x00, generation=3, queue_pair=0x0102, source_queue=0x25,
                     psn=0x0A0B0C, remote_address=0x1122_3344_5566_7788,
                     remote_key=0xCAFE_BABE, message_length=0x0001_2345,
                     payload_length=0x1000, message_offset=0x0001_0000)
HEADER_BYTES = bytes.fromhex(
    "00 03 01 02 25 0a 0b 0c"
    " 11 22 33 44 55 66 77 88"
    " ca fe ba be 00 01 23 45"
    " 10 00 00 00 00 01 00 00")

DEST = 0x02_11_22_33_44_55
SOURCE = 0x02_AA_BB_CC_DD_EE


def test_constants():
    assert transport.ETHERTYPE == 0x88B5
    assert (transport.FIRST, transport.MIDDLE, transport.LAST, transport.ONLY) == (0, 1, 2, 3)
    assert (transport.ACK, transport.NAK) == (0x11, 0x12)


# ----------------------------------------------------------------------------
# Transport header
# ----------------------------------------------------------------------------

def test_header_exact_bytes():
    assert transport.transport_header(**HEADER_FIELDS).hex(" ") == HEADER_BYTES.hex(" ")


def test_header_parses_back():
    parsed = transport.parse_transport_header(HEADER_BYTES)
    for name, value in HEADER_FIELDS.items():
        assert parsed[name] == value, name


@pytest.mark.parametrize("seed", range(10))
def test_header_fields_random(seed):
    generator = random.Random(seed)
    fields = dict(opcode=generator.choice([0, 1, 2, 3]), generation=generator.randrange(256),
                  queue_pair=generator.randrange(1 << 16), source_queue=generator.randrange(64),
                  psn=generator.randrange(1 << 24), remote_address=generator.getrandbits(64),
                  remote_key=generator.getrandbits(32),
                  message_length=generator.randrange(1, 1 << 28),
                  payload_length=generator.randrange(1, 4097),
                  message_offset=4096 * generator.randrange(1 << 16))
    header = transport.transport_header(**fields)
    assert len(header) == 32
    assert header[0] == fields["opcode"] and header[1] == fields["generation"]
    assert struct.unpack_from(">H", header, 2)[0] == fields["queue_pair"]
    assert header[4] == fields["source_queue"]
    assert int.from_bytes(header[5:8], "big") == fields["psn"]
    assert struct.unpack_from(">QIIHHI", header, 8) == (
        fields["remote_address"], fields["remote_key"], fields["message_length"],
        fields["payload_length"], 0, fields["message_offset"])
    parsed = transport.parse_transport_header(header)
    assert {name: parsed[name] for name in fields} == fields


# ----------------------------------------------------------------------------
# Ethernet frame
# ----------------------------------------------------------------------------

def test_small_frame_exact_bytes():
    frame = transport.ethernet_frame(DEST, SOURCE, HEADER_BYTES, b"\x01\x02\x03")
    body = (bytes.fromhex("02 11 22 33 44 55 02 aa bb cc dd ee 88 b5") + HEADER_BYTES
            + b"\x01\x02\x03" + bytes(11))
    assert len(body) == 60
    assert frame == body + struct.pack("<I", zlib.crc32(body))
    assert zlib.crc32(frame) == ETHERNET_RESIDUE


@pytest.mark.parametrize("payload_length", [1, 2, 13, 14, 15, 100, 4095, 4096])
def test_frame_length_and_padding(payload_length):
    payload = bytes(range(256)) * 16
    payload = payload[:payload_length]
    frame = transport.ethernet_frame(DEST, SOURCE, HEADER_BYTES, payload)
    assert len(frame) == max(46 + payload_length, 60) + 4
    assert frame[46:46 + payload_length] == payload
    assert frame[46 + payload_length:-4] == bytes(len(frame) - 50 - payload_length)
    assert transport.check_fcs(frame)
    assert zlib.crc32(frame) == ETHERNET_RESIDUE


def test_full_payload_frame_is_4146_bytes():
    frame = transport.ethernet_frame(DEST, SOURCE, HEADER_BYTES, bytes(4096))
    assert len(frame) == 4146


def test_fcs_function():
    generator = random.Random(3)
    for length in [60, 61, 200, 4142]:
        body = generator.randbytes(length)
        assert transport.fcs(body) == struct.pack("<I", zlib.crc32(body))


def test_fcs_check_catches_every_bit_flip():
    frame = transport.ethernet_frame(DEST, SOURCE, HEADER_BYTES, b"\x55" * 10)
    assert transport.check_fcs(frame)
    for bit in range(8 * len(frame)):
        damaged = bytearray(frame)
        damaged[bit // 8] ^= 1 << (bit % 8)
        assert not transport.check_fcs(bytes(damaged))


# ----------------------------------------------------------------------------
# Opcodes and acknowledgements
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("index,count,opcode", [
    (0, 1, 0x03), (0, 2, 0x00), (1, 2, 0x02), (0, 3, 0x00), (1, 3, 0x01), (2, 3, 0x02),
    (5, 9, 0x01), (8, 9, 0x02),
])
def test_opcode_for(index, count, opcode):
    assert transport.opcode_for(index, count) == opcode


@pytest.mark.parametrize("opcode", [0x11, 0x12])
def test_ack_frame_exact_bytes(opcode):
    frame = transport.ack_frame(DEST, SOURCE, opcode, 7, 0x31, 0x123456)
    body = (bytes.fromhex("02 11 22 33 44 55 02 aa bb cc dd ee 88 b5")
            + bytes([opcode, 7, 0, 0, 0x31, 0x12, 0x34, 0x56]) + bytes(24) + bytes(14))
    assert len(frame) == 64
    assert frame == body + struct.pack("<I", zlib.crc32(body))
