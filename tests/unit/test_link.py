# ============================================================================
# test_link.py : bridge link packets, lanes, tags and credits
# ============================================================================

import random
import zlib

import pytest

from rnicmodel import link
from rnicmodel.link import LinkError


def crc_tail(body):
    return (zlib.crc32(body) & 0xFFFFFFFF).to_bytes(4, "little")


def sealed(body, word_bytes):
    """Pad a header and data to whole words and append the CRC."""
    total = -(-(len(body) + 4) // word_bytes) * word_bytes
    body = body + bytes(total - 4 - len(body))
    return body + crc_tail(body)


def kind_of(decoded):
    for key in ("kind", "type", "name"):
        if key in decoded:
            return decoded[key]
    raise AssertionError(f"decoded packet names no kind: {decoded}")


# ----------------------------------------------------------------------------
# CRC-32
# ----------------------------------------------------------------------------

def test_crc32_check_value():
    assert link.crc32(b"123456789") == 0xCBF43926


@pytest.mark.parametrize("seed", range(8))
def test_crc32_matches_zlib(seed):
    generator = random.Random(seed)
    for length in [0, 1, 2, 3, 4, 5, 6, 7, 63, 64, 65, 522, 4146]:
        data = generator.randbytes(length)
        assert link.crc32(data) == zlib.crc32(data) & 0xFFFFFFFF


def test_word_sizes():
    assert link.RX_WORD_BYTES == 6
    assert link.TX_WORD_BYTES == 2


# ----------------------------------------------------------------------------
# Exact packet bytes
# ----------------------------------------------------------------------------

HAND_PACKETS = [
    # kind, direction, fields, header and data bytes before padding, words
    ("MRD", "tx", dict(tag=0x2A5, length=504, address=0x0000_0012_3456_7808),
     bytes.fromhex("01 00 a5 02 f8 01 08 78 56 34 12 00 00 00"), 9),
    ("MWR", "tx", dict(address=0x0000_0001_0000_0204, data=0xDEADBEEF),
     bytes.fromhex("02 00 00 00 04 02 00 00 01 00 00 00 ef be ad de"), 10),
    ("CPL", "rx", dict(tag=0x0C3, status=0, last=True, address_low=0x1F0,
                       data=bytes.fromhex("11 22 33 44 55")),
     bytes.fromhex("03 c3 40 f0 0b 00 11 22 33 44 55"), 3),
    ("CPL", "rx", dict(tag=0x041, status=2, last=True, address_low=0x010, data=b""),
     bytes.fromhex("03 41 60 10 00 00"), 2),
    ("CPL", "rx", dict(tag=0x085, status=0, last=False, address_low=0x1C4, data=b""),
     bytes.fromhex("03 85 00 c4 01 00"), 2),
    ("CPL", "rx", dict(tag=0xFFF, status=0, last=False, address_low=0x1FF,
                       data=bytes([0xA7])),
     bytes.fromhex("03 ff 0f ff 03 00 a7"), 2),
    ("RWR", "rx", dict(register_address=0x1018, data=0x00000001),
     bytes.fromhex("04 00 18 10 01 00 00 00"), 2),
    ("RRD", "rx", dict(read_tag=0x5A, register_address=0x0008),
     bytes.fromhex("05 5a 08 00"), 2),
    ("RCPL", "tx", dict(read_tag=0x5A, status=1, data=0x12345678),
     bytes.fromhex("06 5a 01 00 78 56 34 12"), 6),
    ("CRD", "rx", dict(request_credits=0x1234),
     bytes.fromhex("07 00 34 12"), 2),
    ("CRD", "tx", dict(completion_credits=0x01F8, register_credits=0x0008),
     bytes.fromhex("07 00 f8 01 08 00"), 5),
    ("TS", "rx", dict(ts_status=3),
     bytes([0xFF] * 6 + [0x00] * 6 + [0xCC] * 6 + [0xAA] * 6) + bytes.fromhex("03 00"), 5),
    ("TS", "tx", dict(ts_status=1),
     bytes.fromhex("ff ff 00 00 cc cc aa aa 01 00"), 7),
]


def word_bytes_of(direction):
    return 6 if direction == "rx" else 2


@pytest.mark.parametrize("kind,direction,fields,body,words", HAND_PACKETS,
                         ids=[f"{p[0]}-{p[1]}-{i}" for i, p in enumerate(HAND_PACKETS)])
def test_packet_exact_bytes(kind, direction, fields, body, words):
    packet = link.encode_packet(kind, direction, **fields)
    expected = sealed(body, word_bytes_of(direction))
    assert len(expected) == words * word_bytes_of(direction)
    assert packet.hex(" ") == expected.hex(" ")


@pytest.mark.parametrize("kind,direction,fields,body,words", HAND_PACKETS,
                         ids=[f"{p[0]}-{p[1]}-{i}" for i, p in enumerate(HAND_PACKETS)])
def test_packet_decodes_to_its_fields(kind, direction, fields, body, words):
    decoded = link.decode_packet(link.encode_packet(kind, direction, **fields), direction)
    assert kind_of(decoded) in (kind, body[0])
    for name, value in fields.items():
        assert decoded[name] == value, name


@pytest.mark.parametrize("length", list(range(0, 40)) + [63, 64, 65, 255, 256, 500, 511, 512])
def test_completion_word_count(length):
    data = bytes((7 * i + 3) & 0xFF for i in range(length))
    packet = link.encode_packet("CPL", "rx", tag=0x001, status=0 if length else 1, last=True,
                                address_low=(512 - length) & 0x1FF, data=data)
    words = -(-(10 + length) // 6)
    assert len(packet) == 6 * words
    assert link.cpl_packet_words(length) == words
    assert packet[6:6 + length] == data
    assert packet[6 + length:-4] == bytes(len(packet) - 10 - length)
    assert packet[-4:] == crc_tail(packet[:-4])


def test_ok_completion_of_length_0():
    packet = link.encode_packet("CPL", "rx", tag=0x085, status=link.STATUS_OK, last=False,
                                address_low=0x1C4, data=b"")
    fields = link.decode_packet(packet, "rx")
    assert (fields["words"], fields["length"], fields["data"]) == (2, 0, b"")
    assert (fields["status"], fields["last"], fields["address_low"]) == (link.STATUS_OK, False,
                                                                        0x1C4)
    assert link.cpl_credits(0) == 1


def test_largest_completion_is_87_words():
    packet = link.encode_packet("CPL", "rx", tag=0x03F, status=0, last=True,
                                address_low=0, data=bytes(range(256)) * 2)
    assert len(packet) == 522
    assert link.cpl_packet_words(512) == 87
    assert link.cpl_packet_words(64) == 13


@pytest.mark.parametrize("words", range(1, 90))
def test_fifo_entries_per_packet(words):
    assert link.completion_words(words) == (words + 1) // 2


# ----------------------------------------------------------------------------
# Decode faults
# ----------------------------------------------------------------------------

def test_every_single_bit_flip_is_a_link_error():
    packet = link.encode_packet("CPL", "rx", tag=0x0C3, status=0, last=True,
                                address_low=0x1F0, data=bytes.fromhex("11 22 33 44 55"))
    for bit in range(8 * len(packet)):
        damaged = bytearray(packet)
        damaged[bit // 8] ^= 1 << (bit % 8)
        with pytest.raises(LinkError):
            link.decode_packet(bytes(damaged), "rx")


@pytest.mark.parametrize("direction", ["rx", "tx"])
def test_unknown_type_is_a_link_error(direction):
    known = {0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0xFF}
    for packet_type in range(256):
        if packet_type in known:
            continue
        packet = sealed(bytes([packet_type]) + bytes(7), word_bytes_of(direction))
        with pytest.raises(LinkError):
            link.decode_packet(packet, direction)


WRONG_DIRECTION = [
    ("MRD", "tx", dict(tag=1, length=16, address=0x1000)),
    ("MWR", "tx", dict(address=0x1000, data=5)),
    ("RCPL", "tx", dict(read_tag=1, status=0, data=5)),
    ("CPL", "rx", dict(tag=1, status=0, last=True, address_low=0, data=bytes(8))),
    ("RWR", "rx", dict(register_address=0x10, data=1)),
    ("RRD", "rx", dict(read_tag=2, register_address=0x10)),
]


@pytest.mark.parametrize("kind,direction,fields", WRONG_DIRECTION)
def test_type_in_wrong_direction_is_a_link_error(kind, direction, fields):
    packet = link.encode_packet(kind, direction, **fields)
    other = "rx" if direction == "tx" else "tx"
    body = packet[:-4]
    word = word_bytes_of(other)
    body = body + bytes((-(len(body) + 4)) % word)
    with pytest.raises(LinkError):
        link.decode_packet(body + crc_tail(body), other)


def test_completion_shorter_than_its_length_is_a_link_error():
    header = bytes.fromhex("03 01 40") + (20 << 9).to_bytes(3, "little")
    packet = sealed(header + bytes(14), 6)
    assert len(packet) == 24
    with pytest.raises(LinkError):
        link.decode_packet(packet, "rx")


def test_completion_longer_than_its_length_is_a_link_error():
    header = bytes.fromhex("03 01 40") + (2 << 9).to_bytes(3, "little")
    packet = sealed(header + bytes(2), 6)
    assert len(packet) == 12
    longer = packet[:-4] + bytes(6)
    with pytest.raises(LinkError):
        link.decode_packet(longer + crc_tail(longer), "rx")


@pytest.mark.parametrize("kind,direction,fields,body,words",
                         [p for p in HAND_PACKETS if p[0] != "CPL"],
                         ids=[f"{p[0]}-{p[1]}" for p in HAND_PACKETS if p[0] != "CPL"])
def test_fixed_packet_with_extra_word_is_a_link_error(kind, direction, fields, body, words):
    packet = link.encode_packet(kind, direction, **fields)
    longer = packet[:-4] + bytes(word_bytes_of(direction))
    with pytest.raises(LinkError):
        link.decode_packet(longer + crc_tail(longer), direction)


@pytest.mark.parametrize("kind,direction,fields,body,words",
                         [p for p in HAND_PACKETS if p[0] != "CPL"],
                         ids=[f"{p[0]}-{p[1]}" for p in HAND_PACKETS if p[0] != "CPL"])
def test_fixed_packet_missing_a_word_is_a_link_error(kind, direction, fields, body, words):
    packet = link.encode_packet(kind, direction, **fields)
    size = word_bytes_of(direction)
    shorter = packet[:-4 - size]
    with pytest.raises(LinkError):
        link.decode_packet(shorter + crc_tail(shorter), direction)


def test_packet_not_in_whole_words_is_a_link_error():
    packet = link.encode_packet("RWR", "rx", register_address=0x10, data=1)
    shorter = packet[:7]
    with pytest.raises(LinkError):
        link.decode_packet(shorter + crc_tail(shorter), "rx")


# ----------------------------------------------------------------------------
# Words and lanes
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("direction,size", [("rx", 6), ("tx", 2)])
def test_words_are_little_endian(direction, size):
    data = bytes(range(1, 1 + 4 * size))
    words = link.packet_to_words(data, direction)
    assert words == [int.from_bytes(data[i:i + size], "little") for i in range(0, len(data), size)]


def test_lane_examples_rx():
    lanes = link.words_to_lanes([0x0000_0000_0008], "rx")
    assert len(lanes) == 12
    assert lanes[0] == [1, 0, 0, 0]
    assert all(lane == [0, 0, 0, 0] for lane in lanes[1:])

    lanes = link.words_to_lanes([0x0000_0000_0001], "rx")
    assert lanes[0] == [0, 0, 0, 1]

    lanes = link.words_to_lanes([0x8000_0000_0000], "rx")
    assert lanes[11] == [1, 0, 0, 0]
    assert all(lane == [0, 0, 0, 0] for lane in lanes[:11])

    lanes = link.words_to_lanes([0x0000_0000_00A5], "rx")
    assert lanes[0] == [0, 1, 0, 1]
    assert lanes[1] == [1, 0, 1, 0]


def test_lane_examples_tx():
    lanes = link.words_to_lanes([0x1000, 0x0003], "tx")
    assert len(lanes) == 4
    assert lanes[3] == [0, 0, 0, 1, 0, 0, 0, 0]
    assert lanes[0] == [0, 0, 0, 0, 0, 0, 1, 1]
    assert lanes[1] == [0] * 8 and lanes[2] == [0] * 8


@pytest.mark.parametrize("direction,lane_count", [("rx", 12), ("tx", 4)])
def test_lane_mapping_random_words(direction, lane_count):
    generator = random.Random(41)
    words = [generator.getrandbits(4 * lane_count) for _ in range(50)]
    lanes = link.words_to_lanes(words, direction)
    assert len(lanes) == lane_count
    for lane in range(lane_count):
        expected = []
        for word in words:
            expected += [(word >> (4 * lane + 3 - ui)) & 1 for ui in range(4)]
        assert lanes[lane] == expected


TS_PATTERN = [1, 1, 1, 1, 0, 0, 0, 0, 1, 1, 0, 0, 1, 0, 1, 0]


@pytest.mark.parametrize("direction,lane_count", [("rx", 12), ("tx", 4)])
def test_training_sequence_pattern_on_every_lane(direction, lane_count):
    packet = link.encode_packet("TS", direction, ts_status=0)
    lanes = link.words_to_lanes(link.packet_to_words(packet, direction), direction)
    assert len(lanes) == lane_count
    for lane in lanes:
        assert lane[:16] == TS_PATTERN


def test_training_pattern_rotations_are_distinct():
    rotations = {tuple(TS_PATTERN[i:] + TS_PATTERN[:i]) for i in range(16)}
    assert len(rotations) == 16


# ----------------------------------------------------------------------------
# Tags
# ----------------------------------------------------------------------------

def test_tag_fields_exhaustive():
    for tag in range(4096):
        epoch, port, pool, slot = tag >> 9, (tag >> 7) & 3, (tag >> 6) & 1, tag & 0x3F
        assert link.tag_encode(epoch, port, pool, slot) == tag
        assert tuple(link.tag_decode(tag)) == (epoch, port, pool, slot)


def test_tag_example():
    assert link.tag_encode(5, 2, 0, 17) == 0b101_10_0_010001
    assert link.tag_encode(7, 3, 1, 7) == 0xFC7
