# ============================================================================
# test_splitter.py : read request cuts at host and MTU boundaries
# ============================================================================

import random

import pytest

from rnicmodel import splitter

HOST_BLOCK = 512
MTU = 4096


def as_tuples(requests):
    return [(r.address, r.length, r.message_offset, r.frame_index, bool(r.frame_last))
            for r in requests]


def reference_split(address, length, message_offset, message_length):
    requests = []
    while length:
        size = min(length, HOST_BLOCK - address % HOST_BLOCK, MTU - message_offset % MTU)
        end = message_offset + size
        requests.append((address, size, message_offset, message_offset // MTU,
                         end % MTU == 0 or end == message_length))
        address, message_offset, length = address + size, end, length - size
    return requests


def check_properties(requests, address, length, message_offset, message_length):
    assert requests, "a segment gives at least one request"
    next_address, next_offset = address, message_offset
    for request in requests:
        assert request.address == next_address
        assert request.message_offset == next_offset
        assert 1 <= request.length <= HOST_BLOCK
        assert request.address // HOST_BLOCK == (request.address + request.length - 1) // HOST_BLOCK
        assert request.message_offset // MTU == (request.message_offset + request.length - 1) // MTU
        assert request.frame_index == request.message_offset // MTU

        # slot fit: host-aligned words of the request stay within 32 words
        start_word = (request.address % HOST_BLOCK) // 16
        end_word = (request.address % HOST_BLOCK + request.length - 1) // 16
        assert end_word <= 31 and end_word - start_word + 1 <= 32

        end = request.message_offset + request.length
        assert bool(request.frame_last) == (end % MTU == 0 or end == message_length)
        next_address, next_offset = request.address + request.length, end
    assert next_address == address + length
    assert next_offset == message_offset + length


def check_case(address, length, message_offset, message_length):
    requests = splitter.split_segment(address, length, message_offset, message_length)
    check_properties(requests, address, length, message_offset, message_length)
    assert as_tuples(requests) == reference_split(address, length, message_offset,
                                                  message_length)


# ----------------------------------------------------------------------------
# Hand-worked cases
# ----------------------------------------------------------------------------

def test_request_at_0x1008_is_cut_at_the_host_block():
    requests = splitter.split_segment(0x1008, 512, 0, 512)
    assert as_tuples(requests) == [(0x1008, 504, 0, 0, False), (0x1200, 8, 504, 0, True)]
    assert not any(r.address == 0x1008 and r.length == 512 for r in requests)


def test_segment_across_mtu_cut():
    requests = splitter.split_segment(0x2000_01F0, 4200, 0, 4200)
    expected = [(0x2000_01F0, 16, 0, 0, False)]
    expected += [(0x2000_0200 + 512 * k, 512, 16 + 512 * k, 0, False) for k in range(7)]
    expected += [(0x2000_1000, 496, 3600, 0, True), (0x2000_11F0, 16, 4096, 1, False),
                 (0x2000_1200, 88, 4112, 1, True)]
    assert as_tuples(requests) == expected


def test_three_segment_message():
    segments = [(0x3000_0F00, 0x180), (0x4000_0007, 4000), (0x5000_01FF, 0x10)]
    expected = [
        (0x3000_0F00, 256, 0, 0, False), (0x3000_1000, 128, 256, 0, False),
        (0x4000_0007, 505, 384, 0, False), (0x4000_0200, 512, 889, 0, False),
        (0x4000_0400, 512, 1401, 0, False), (0x4000_0600, 512, 1913, 0, False),
        (0x4000_0800, 512, 2425, 0, False), (0x4000_0A00, 512, 2937, 0, False),
        (0x4000_0C00, 512, 3449, 0, False), (0x4000_0E00, 135, 3961, 0, True),
        (0x4000_0E87, 288, 4096, 1, False), (0x5000_01FF, 1, 4384, 1, False),
        (0x5000_0200, 15, 4385, 1, True),
    ]
    assert as_tuples(splitter.split_message(segments)) == expected
    assert list(map(tuple, splitter.frames_of(4400))) == [(0, 4096), (4096, 304)]


@pytest.mark.parametrize("length,frames", [
    (1, [(0, 1)]), (4095, [(0, 4095)]), (4096, [(0, 4096)]), (4097, [(0, 4096), (4096, 1)]),
    (8192, [(0, 4096), (4096, 4096)]),
    (10000, [(0, 4096), (4096, 4096), (8192, 1808)]),
])
def test_frames_of(length, frames):
    assert list(map(tuple, splitter.frames_of(length))) == frames


def test_one_byte_segment():
    assert as_tuples(splitter.split_segment(0x1FF, 1, 4095, 4096)) == [(0x1FF, 1, 4095, 0, True)]
    assert as_tuples(splitter.split_segment(0x1FF, 1, 4095, 5000)) == [(0x1FF, 1, 4095, 0, True)]
    assert as_tuples(splitter.split_segment(0x200, 1, 4096, 5000)) == [(0x200, 1, 4096, 1, False)]


# ----------------------------------------------------------------------------
# Boundary sweeps
# ----------------------------------------------------------------------------

HOST_EDGES = [0x1000, 0x1200, 0x1E00, 0x8000, 0x1_0000_0000, 0xFFFF_F000]
LENGTHS = [1, 2, 15, 16, 17, 31, 32, 33, 255, 256, 496, 504, 511, 512, 513, 1023, 1024,
           4095, 4096, 4097, 8191, 8192, 8193, 12345]


@pytest.mark.parametrize("edge", HOST_EDGES, ids=hex)
@pytest.mark.parametrize("delta", list(range(-16, 16)))
def test_start_offsets_around_host_edges(edge, delta):
    for length in LENGTHS:
        check_case(edge + delta, length, 0, length)
        check_case(edge + delta, length, 100, 100 + length + 7)


@pytest.mark.parametrize("cut", [MTU, 2 * MTU, 5 * MTU])
@pytest.mark.parametrize("delta", list(range(-16, 16)))
def test_message_offsets_around_mtu_cuts(cut, delta):
    message_offset = cut + delta
    for address in [0x4000, 0x4000 + 5, 0x4000 + 0x1F0, 0x41F8, 0x4200 - 1, 0x4FF3]:
        for length in LENGTHS:
            check_case(address, length, message_offset, message_offset + length)
            check_case(address, length, message_offset, message_offset + length + 4096)


@pytest.mark.parametrize("host_delta", list(range(-16, 16)))
@pytest.mark.parametrize("mtu_delta", list(range(-16, 16)))
def test_host_and_mtu_cuts_near_each_other(host_delta, mtu_delta):
    # the segment passes a 4 KB host page and an MTU cut within 32 bytes
    address = 0x0002_0000 - 600 + host_delta
    message_offset = MTU - 600 + mtu_delta
    check_case(address, 1200, message_offset, message_offset + 1200)


@pytest.mark.parametrize("seed", range(10))
def test_seeded_sweep(seed):
    generator = random.Random(seed)
    for _ in range(300):
        length = min(65536, max(1, int(2 ** generator.uniform(0, 16.01))))
        address = generator.getrandbits(generator.choice([12, 20, 32, 48, 63]))
        message_offset = generator.choice([0, generator.randrange(0, 1 << 20)])
        tail = generator.choice([0, 0, generator.randrange(1, 10000)])
        check_case(address, length, message_offset, message_offset + length + tail)


@pytest.mark.parametrize("length", [1, 15, 16, 17, 511, 512, 513, 4096, 65536])
def test_every_length_from_each_offset(length):
    for offset in range(16):
        check_case(0x7000 + offset, length, 0, length)
        check_case(0x71F0 + offset, length, 0, length)


# ----------------------------------------------------------------------------
# Whole messages
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("seed", range(20))
def test_message_split_matches_segment_split(seed):
    generator = random.Random(1000 + seed)
    segments = []
    for _ in range(generator.randrange(1, 12)):
        segments.append((generator.getrandbits(40), generator.randrange(1, 9000)))
    message_length = sum(length for address, length in segments)

    expected, offset = [], 0
    for address, length in segments:
        expected += reference_split(address, length, offset, message_length)
        offset += length
    requests = splitter.split_message(segments)
    assert as_tuples(requests) == expected

    frames = [tuple(f) for f in splitter.frames_of(message_length)]
    last_per_frame = [r for r in requests if r.frame_last]
    assert len(last_per_frame) == len(frames)
    for request, (frame_offset, payload) in zip(last_per_frame, frames):
        assert request.message_offset + request.length == frame_offset + payload
    for index, (frame_offset, payload) in enumerate(frames):
        covered = sum(r.length for r in requests if r.frame_index == index)
        assert covered == payload
