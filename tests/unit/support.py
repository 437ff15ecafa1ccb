# ============================================================================
# support.py : host images and expected frames built independently
# ============================================================================

import struct
import zlib

# ----------------------------------------------------------------------------
# Host memory images
# ----------------------------------------------------------------------------

MAGIC = 0xAD4B
STATUS_BYTES = 0x200
DESCRIPTOR_BYTES = 32


def descriptor_bytes(src=0, dest=0, length=0, header=False, next_valid=False,
                     next_no_interrupt=False, next_done_all=False, magic=MAGIC,
                     next_last_ptr=0, desc_id=0, next_table=0):
    length_word = ((int(next_valid) << 31) | (int(next_no_interrupt) << 30)
                   | (int(next_done_all) << 29) | (int(header) << 28)
                   | (length & 0x0FFFFFFF))
    id_word = ((magic & 0xFFFF) << 16) | ((next_last_ptr & 0xFF) << 8) | (desc_id & 0x7F)
    return struct.pack("<IIIIIIII",
                       src & 0xFFFFFFFF, src >> 32,
                       dest & 0xFFFFFFFF, dest >> 32,
                       length_word, id_word,
                       next_table & 0xFFFFFFFF, next_table >> 32)


def header_bytes(remote_address, remote_key, message_length, **fields):
    return descriptor_bytes(src=remote_key, dest=remote_address, length=message_length,
                            header=True, **fields)


def write_table(memory, base, entries):
    for index, entry in enumerate(entries):
        memory.write(base + STATUS_BYTES + DESCRIPTOR_BYTES * index, entry)


# ----------------------------------------------------------------------------
# Expected wire frames
# ----------------------------------------------------------------------------

ETHERTYPE = 0x88B5
MTU_PAYLOAD = 4096
OPCODE_FIRST, OPCODE_MIDDLE, OPCODE_LAST, OPCODE_ONLY = 0x00, 0x01, 0x02, 0x03


def mac_bytes(mac):
    return mac.to_bytes(6, "big")


def expected_header(opcode, generation, queue_pair, source_queue, psn, remote_address,
                    remote_key, message_length, payload_length, message_offset):
    return (struct.pack(">BBHB", opcode, generation, queue_pair, source_queue)
            + psn.to_bytes(3, "big")
            + struct.pack(">QIIHHI", remote_address, remote_key, message_length,
                          payload_length, 0, message_offset))


def expected_frame(dest_mac, src_mac, header, payload):
    body = mac_bytes(dest_mac) + mac_bytes(src_mac) + struct.pack(">H", ETHERTYPE)
    body += header + payload
    body += bytes(max(0, 60 - len(body)))
    return body + struct.pack("<I", zlib.crc32(body) & 0xFFFFFFFF)


def expected_opcode(index, count):
    if count == 1:
        return OPCODE_ONLY
    if index == 0:
        return OPCODE_FIRST
    if index == count - 1:
        return OPCODE_LAST
    return OPCODE_MIDDLE


def message_frames(message, *, dest_mac, port_mac, source_queue, queue_pair, generation,
                   first_psn, remote_address, remote_key):
    """Frames of one work request, from its gathered message bytes."""
    count = max(1, -(-len(message) // MTU_PAYLOAD))
    frames = []
    for index in range(count):
        offset = index * MTU_PAYLOAD
        payload = message[offset:offset + MTU_PAYLOAD]
        header = expected_header(expected_opcode(index, count), generation, queue_pair,
                                 source_queue, (first_psn + index) & 0xFFFFFF,
                                 (remote_address + offset) & (2**64 - 1), remote_key,
                                 len(message), len(payload), offset)
        frames.append(expected_frame(dest_mac, port_mac, header, payload))
    return frames


def frame_fields(frame):
    """Independent parse of a data or ACK frame."""
    header = frame[14:46]
    return {
        "dest_mac": int.from_bytes(frame[0:6], "big"),
        "src_mac": int.from_bytes(frame[6:12], "big"),
        "ethertype": int.from_bytes(frame[12:14], "big"),
        "opcode": header[0],
        "generation": header[1],
        "queue_pair": int.from_bytes(header[2:4], "big"),
        "source_queue": header[4],
        "psn": int.from_bytes(header[5:8], "big"),
        "remote_address": int.from_bytes(header[8:16], "big"),
        "remote_key": int.from_bytes(header[16:20], "big"),
        "message_length": int.from_bytes(header[20:24], "big"),
        "payload_length": int.from_bytes(header[24:26], "big"),
        "message_offset": int.from_bytes(header[28:32], "big"),
    }


# ----------------------------------------------------------------------------
# Work-request layouts
# ----------------------------------------------------------------------------

PORT_MAC = 0x02_5A_00_00_00_10
DEST_MAC = 0x02_5A_00_00_0A_01


class WorkRequest:
    """One message: remote address and key, and its gather segments with their bytes."""

    def __init__(self, remote_address, remote_key, segments):
        self.remote_address = remote_address
        self.remote_key = remote_key
        self.segments = segments

    @property
    def message(self):
        return b"".join(data for address, data in self.segments)

    def descriptors(self, first_id=0):
        entries = [header_bytes(self.remote_address, self.remote_key, len(self.message),
                                desc_id=first_id & 0x7F)]
        for index, (address, data) in enumerate(self.segments, start=1):
            entries.append(descriptor_bytes(src=address, length=len(data),
                                            desc_id=(first_id + index) & 0x7F))
        return entries


class DataArea:
    """Hands out non-overlapping host buffers filled with seeded bytes."""

    def __init__(self, memory, base, seed):
        import random
        self.memory = memory
        self.next = base
        self.random = random.Random(seed)

    def segment(self, length, offset=None):
        if offset is None:
            offset = self.random.randrange(16)
        address = ((self.next + 0x1FF) & ~0x1FF) + offset
        data = self.random.randbytes(length)
        self.memory.write(address, data)
        self.next = address + length + 16
        return address, data

    def segment_at(self, address, length):
        data = self.random.randbytes(length)
        self.memory.write(address, data)
        return address, data


def link_last(entry, next_table, next_last_ptr, no_interrupt=False, done_all=False):
    """Set the next-table fields on a packed descriptor."""
    length_word = int.from_bytes(entry[16:20], "little") & 0x1FFFFFFF
    length_word |= (1 << 31) | (int(no_interrupt) << 30) | (int(done_all) << 29)
    id_word = (int.from_bytes(entry[20:24], "little") & ~0xFF00) | ((next_last_ptr & 0xFF) << 8)
    return (entry[:16] + length_word.to_bytes(4, "little") + id_word.to_bytes(4, "little")
            + next_table.to_bytes(8, "little"))


def expected_queue_frames(work_requests, *, port, queue, queue_pair, generation,
                          first_psn=0, dest_mac=DEST_MAC, port_mac=PORT_MAC):
    frames = []
    psn = first_psn
    for request in work_requests:
        request_frames = message_frames(
            request.message, dest_mac=dest_mac, port_mac=port_mac,
            source_queue=port * 16 + queue, queue_pair=queue_pair, generation=generation,
            first_psn=psn, remote_address=request.remote_address,
            remote_key=request.remote_key)
        frames += request_frames
        psn += len(request_frames)
    return frames


def frames_by_queue(frames):
    queues = {}
    for frame in frames:
        queues.setdefault(frame_fields(frame)["source_queue"], []).append(frame)
    return queues


def is_data_tag(tag):
    return not (tag >> 6) & 1


# ----------------------------------------------------------------------------
# Model runs
# ----------------------------------------------------------------------------

def run_port(engine, memory, *, seed=1, peer=None, **host_options):
    from rnicmodel.host import HostModel
    host = HostModel(memory, seed, **host_options)
    if peer is None:
        engine.run(host)
    else:
        engine.run(host, peer)
    return host


# ----------------------------------------------------------------------------
# Request cuts
# ----------------------------------------------------------------------------

def reference_split(address, length, message_offset=0):
    requests = []
    while length:
        size = min(length, 512 - address % 512, 4096 - message_offset % 4096)
        requests.append((address, size))
        address, message_offset, length = address + size, message_offset + size, length - size
    return requests


def message_reads(work_requests):
    reads = []
    for request in work_requests:
        offset = 0
        for address, data in request.segments:
            reads += reference_split(address, len(data), offset)
            offset += len(data)
    return reads


def post_table(memory, base, work_requests, first_id=0):
    """Write work requests into one table and return its LAST_PTR."""
    entries = []
    for request in work_requests:
        entries += request.descriptors(first_id=first_id + len(entries))
    write_table(memory, base, entries)
    return len(entries) - 1
