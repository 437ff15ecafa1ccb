# ============================================================================
# test_host_peer.py : host completion and peer acknowledgement models
# ============================================================================

import random
import struct
import zlib

import pytest

from rnicmodel.host import HostModel
from rnicmodel.memory import HostMemory
from rnicmodel.peer import PeerModel

from support import DEST_MAC, PORT_MAC, frame_fields, message_frames, reference_split

ETHERNET_RESIDUE = 0x2144DF1C


# ----------------------------------------------------------------------------
# Host completions
# ----------------------------------------------------------------------------

def host_requests(seed, count=40):
    generator = random.Random(seed)
    memory = HostMemory()
    requests = []
    address = 0x0040_0000
    for _ in range(count):
        address += generator.randrange(1, 700)
        length = generator.randrange(1, 700)
        for piece_address, piece_length in reference_split(address, length):
            if len(requests) < count:
                requests.append((len(requests), piece_address, piece_length))
        address += length
    memory.write(0x0040_0000, random.Random(seed + 1).randbytes(address - 0x0040_0000 + 1024))
    return memory, requests


def collect(host, requests, calls=200):
    pieces = list(host.complete(requests))
    for _ in range(calls):
        more = host.complete([])
        if not more:
            break
        pieces += more
    return pieces


def check_cover(memory, requests, pieces):
    by_tag = {}
    for tag, address_low, data, status, last in pieces:
        by_tag.setdefault(tag, []).append((address_low, bytes(data), status, bool(last)))
    assert set(by_tag) == {tag for tag, address, length in requests}
    for tag, address, length in requests:
        own = by_tag[tag]
        assert all(status == 0 for low, data, status, last in own)
        covered = bytearray(length)
        for low, data, status, last in own:
            offset = low - (address & 0x1FF)
            assert 0 <= offset and offset + len(data) <= length
            assert not any(covered[offset:offset + len(data)])
            covered[offset:offset + len(data)] = b"\x01" * len(data)
            assert data == memory.read(address + offset, len(data))
            assert last == (offset + len(data) == length)
        assert all(covered)
    return by_tag


@pytest.mark.parametrize("cut", ["none", "64", "random"])
@pytest.mark.parametrize("reorder", [False, True])
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_pieces_cover_each_request_exactly(cut, reorder, seed):
    memory, requests = host_requests(seed)
    pieces = collect(HostModel(memory, seed, cut=cut, reorder=reorder), requests)
    by_tag = check_cover(memory, requests, pieces)
    if cut == "none":
        assert all(len(by_tag[tag]) == 1 for tag in by_tag)
    if cut == "64":
        for tag, address, length in requests:
            blocks = (address + length - 1) // 64 - address // 64 + 1
            assert len(by_tag[tag]) == blocks
            for low, data, status, last in by_tag[tag]:
                assert low // 64 == (low + len(data) - 1) // 64


def test_random_cuts_reach_every_piece_size_and_order():
    memory, requests = host_requests(7, count=60)
    pieces = collect(HostModel(memory, 7, cut="random", reorder=True), requests)
    sizes = {len(data) for tag, low, data, status, last in pieces}
    assert 1 in sizes and max(sizes) > 64
    tags = [tag for tag, low, data, status, last in pieces]
    assert tags != sorted(tags)


def test_same_seed_same_pieces():
    memory, requests = host_requests(4)
    first = collect(HostModel(memory, 9, cut="random"), requests)
    second = collect(HostModel(memory, 9, cut="random"), requests)
    third = collect(HostModel(memory, 10, cut="random"), requests)
    assert first == second
    assert first != third


@pytest.mark.parametrize("cut", ["none", "64", "random"])
def test_error_address_ends_its_tag(cut):
    memory, requests = host_requests(5)
    tag, address, length = requests[7]
    bad = address + length // 2
    pieces = collect(HostModel(memory, 5, cut=cut, error_addresses=(bad,)), requests)
    own = [p for p in pieces if p[0] == tag]
    assert own[-1][3] != 0 and len(own[-1][2]) == 0
    assert own[-1][1] == address & 0x1FF and own[-1][4]
    assert all(p[3] == 0 for p in own[:-1])
    for piece_tag, low, data, status, last in own[:-1]:
        first = address - (address & 0x1FF) + low
        assert not first <= bad < first + len(data)
    check_cover(memory, [r for r in requests if r[0] != tag], [p for p in pieces if p[0] != tag])


# ----------------------------------------------------------------------------
# Peer acknowledgements
# ----------------------------------------------------------------------------

def data_frames(count, generation=1, source_queue=0x13, first_psn=0):
    message = bytes(range(256)) * (16 * count)
    return message_frames(message[:4096 * count - 100], dest_mac=DEST_MAC, port_mac=PORT_MAC,
                          source_queue=source_queue, queue_pair=0x42, generation=generation,
                          first_psn=first_psn, remote_address=0x1000, remote_key=5)


def check_ack(ack, opcode, generation, source_queue, psn):
    assert len(ack) == 64
    assert zlib.crc32(ack) == ETHERNET_RESIDUE
    fields = frame_fields(ack)
    assert fields["dest_mac"] == PORT_MAC
    assert fields["ethertype"] == 0x88B5
    assert (fields["opcode"], fields["generation"], fields["source_queue"], fields["psn"]) == (
        opcode, generation, source_queue, psn)
    assert fields["queue_pair"] == 0
    assert ack[22:60] == bytes(38)


def test_in_order_frames_are_acknowledged():
    peer = PeerModel()
    frames = data_frames(4)
    for psn, frame in enumerate(frames):
        answers = peer.receive(frame)
        assert len(answers) == 1
        check_ack(answers[0], 0x11, 1, 0x13, psn)
    assert [(g, psn) for g, psn, f in peer.received(0x13)] == [(1, 0), (1, 1), (1, 2), (1, 3)]
    assert [f for g, psn, f in peer.received(0x13)] == frames


def test_dropped_frame_gets_one_nak_per_gap():
    peer = PeerModel(drop_psns={1})
    frames = data_frames(4)
    assert len(peer.receive(frames[0])) == 1
    assert peer.receive(frames[1]) == []
    answers = peer.receive(frames[2])
    assert len(answers) == 1
    check_ack(answers[0], 0x12, 1, 0x13, 1)
    assert peer.receive(frames[3]) == []
    assert [psn for g, psn, f in peer.received(0x13)] == [0]

    for frame in frames[1:]:
        peer.receive(frame)
    assert [psn for g, psn, f in peer.received(0x13)] == [0, 1, 2, 3]


def test_nak_asks_for_the_frame_again():
    peer = PeerModel(nak_psns={2})
    frames = data_frames(3)
    peer.receive(frames[0])
    peer.receive(frames[1])
    answers = peer.receive(frames[2])
    assert len(answers) == 1
    check_ack(answers[0], 0x12, 1, 0x13, 2)
    check_ack(peer.receive(frames[2])[0], 0x11, 1, 0x13, 2)


def test_duplicate_repeats_the_last_ack():
    peer = PeerModel()
    frames = data_frames(3)
    for frame in frames:
        peer.receive(frame)
    for frame in frames:
        answers = peer.receive(frame)
        assert len(answers) == 1
        check_ack(answers[0], 0x11, 1, 0x13, 2)
    assert [psn for g, psn, f in peer.received(0x13)] == [0, 1, 2]


def test_lost_ack_is_not_returned():
    peer = PeerModel(ack_loss={1})
    frames = data_frames(3)
    assert len(peer.receive(frames[0])) == 1
    assert peer.receive(frames[1]) == []
    check_ack(peer.receive(frames[2])[0], 0x11, 1, 0x13, 2)


def test_new_generation_restarts_the_expected_psn():
    peer = PeerModel()
    for frame in data_frames(3, generation=4):
        peer.receive(frame)
    answers = peer.receive(data_frames(1, generation=5)[0])
    check_ack(answers[0], 0x11, 5, 0x13, 0)
    assert [(g, psn) for g, psn, f in peer.received(0x13)][-1] == (5, 0)


def test_bad_frames_are_dropped():
    peer = PeerModel()
    frame = data_frames(1)[0]
    damaged = bytearray(frame)
    damaged[100] ^= 0x10
    assert peer.receive(bytes(damaged)) == []

    other_type = bytearray(frame[:-4])
    other_type[12:14] = b"\x08\x00"
    other_type += struct.pack("<I", zlib.crc32(bytes(other_type)))
    assert peer.receive(bytes(other_type)) == []
    assert peer.received(0x13) == []
