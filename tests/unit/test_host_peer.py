# ============================================================================
# test_host_peer.py : host completion and peer acknowledgement models
# ============================================================================

import hashlib
import random
import struct
import zlib

import pytest

from rnicmodel import link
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


def piece_digest(pieces):
    text = repr([(tag, low, bytes(data).hex(), status, bool(last))
                 for tag, low, data, status, last in pieces])
    return hashlib.sha256(text.encode()).hexdigest()


# Digest of the request and random orders before the any-order option was added.
EXISTING_ORDERS = "a94ed9a405aa63061da8ccf1f3d4e83cd75632b412a80af7d63b71257fd95e9c"


def test_existing_orders_unchanged():
    digest = hashlib.sha256()
    for cut in ("none", "64", "random"):
        for reorder in (False, True):
            memory, requests = host_requests(3)
            pieces = collect(HostModel(memory, 11, cut=cut, reorder=reorder,
                                       stall_probability=0.2), requests)
            digest.update(repr([(tag, low, bytes(data).hex(), status, bool(last))
                                for tag, low, data, status, last in pieces]).encode())
    assert digest.hexdigest() == EXISTING_ORDERS


# ----------------------------------------------------------------------------
# Completions in any order
# ----------------------------------------------------------------------------

ANY_ORDER_NS = (9_000, 10_000)


def mixed_requests(seed, count=40):
    """Requests of descriptor and data tags of all four ports, as the adapter issues them."""
    memory, requests = host_requests(seed, count)
    tags = [link.tag_encode(1, k % 4, k // 4 % 2, k // 8) for k in range(count)]
    return memory, [(tag, address, length) for tag, (_, address, length) in zip(tags, requests)]


def drain(host, arrivals, step_ns=20, limit_ns=1_000_000):
    """Requests handed over at their arrival times and one ready piece taken every step;
    returns (time, piece) in the order taken."""
    arrivals = sorted(arrivals, key=lambda item: item[0])
    taken, now = [], 0
    while now < limit_ns and (arrivals or host.busy):
        while arrivals and arrivals[0][0] <= now:
            host.complete([arrivals.pop(0)[1]], now_ns=now)
        piece = host.next_piece(now)
        if piece is not None:
            taken.append((now, piece))
        now += step_ns
    assert not arrivals and not host.busy, "host still busy at the time limit"
    return taken


def spaced(requests, gap_ns=300):
    return [(gap_ns * k, request) for k, request in enumerate(requests)]


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_any_order_pieces_cover_each_request_at_64_byte_cuts(seed):
    memory, requests = mixed_requests(seed)
    timed = drain(HostModel(memory, seed, cut="64", any_order_ns=ANY_ORDER_NS),
                  spaced(requests))
    untimed = collect(HostModel(memory, seed, cut="64", any_order_ns=ANY_ORDER_NS), requests)
    for pieces in ([piece for at, piece in timed], untimed):
        by_tag = check_cover(memory, requests, pieces)
        for tag, address, length in requests:
            assert len(by_tag[tag]) == (address + length - 1) // 64 - address // 64 + 1
            assert all(low // 64 == (low + len(data) - 1) // 64
                       for low, data, status, last in by_tag[tag])


def test_any_order_ready_from_low_to_high_after_arrival():
    memory, requests = mixed_requests(4)
    host = HostModel(memory, 4, cut="64", any_order_ns=ANY_ORDER_NS)
    host.complete([requests[0]], now_ns=1_000)
    assert host.next_piece(1_000 + ANY_ORDER_NS[0] - 1) is None
    assert 1_000 + ANY_ORDER_NS[0] <= host.next_ready_ns() <= 1_000 + ANY_ORDER_NS[1]
    pieces = len(host.pieces_of(*requests[0]))
    assert host.ready_count(1_000 + ANY_ORDER_NS[1]) == pieces

    arrivals = spaced(requests)
    arrived = {request[0]: at for at, request in arrivals}
    taken = drain(HostModel(memory, 4, cut="64", any_order_ns=ANY_ORDER_NS), arrivals)
    waits = [at - arrived[piece[0]] for at, piece in taken]
    assert min(waits) >= ANY_ORDER_NS[0]
    firsts = {}
    for at, piece in taken:
        firsts.setdefault(piece[0], at - arrived[piece[0]])
    assert max(firsts.values()) <= ANY_ORDER_NS[1] + 20 * len(taken)
    assert max(firsts.values()) - min(firsts.values()) > 200


def test_any_order_mixes_tags_ports_and_pools():
    memory, requests = mixed_requests(5)
    # all requests at once, so that every piece is ready together
    taken = drain(HostModel(memory, 5, cut="64", any_order_ns=(0, 0)),
                  [(0, request) for request in requests])
    tags = [piece[0] for at, piece in taken]
    runs = 1 + sum(a != b for a, b in zip(tags, tags[1:]))
    assert runs > 3 * len(requests)
    first_half = tags[:len(tags) // 2]
    assert {link.tag_decode(tag)[1] for tag in first_half} == {0, 1, 2, 3}
    assert {link.tag_decode(tag)[2] for tag in first_half} == {link.POOL_DATA,
                                                              link.POOL_DESCRIPTOR}


def test_any_order_chooses_among_pieces_not_requests():
    """A one-piece request beside an eight-piece one, both ready: the first piece taken is
    the lone one about one time in nine, not one in two as a choice by request gives."""
    memory = HostMemory()
    memory.write(0x1000, bytes(range(256)) * 4)
    lone_first = 0
    for seed in range(600):
        host = HostModel(memory, seed, cut="64", any_order_ns=(0, 0))
        host.complete([(1, 0x1000, 512), (2, 0x1200, 64)], now_ns=0)
        lone_first += host.next_piece(0)[0] == 2
    assert 0.05 < lone_first / 600 < 0.2


@pytest.mark.parametrize("seed", [1, 2, 3, 4])
def test_any_order_error_piece_ends_its_tag(seed):
    memory, requests = mixed_requests(6)
    tag, address, length = requests[5]
    bad = address + length // 2
    host = HostModel(memory, seed, cut="64", any_order_ns=ANY_ORDER_NS, error_addresses=(bad,))
    pieces = [piece for at, piece in drain(host, spaced(requests))]
    own = [piece for piece in pieces if piece[0] == tag]
    assert own[-1][3] != link.STATUS_OK and own[-1][4]
    assert all(piece[3] == link.STATUS_OK for piece in own[:-1])
    check_cover(memory, [r for r in requests if r[0] != tag], [p for p in pieces if p[0] != tag])


def test_any_order_link_drop_keeps_the_rest_stale():
    memory, requests = mixed_requests(7)
    total = sum(length for tag, address, length in requests)
    host = HostModel(memory, 7, cut="64", any_order_ns=ANY_ORDER_NS,
                     drop_link_after_bytes=total // 2)
    host.complete(requests, now_ns=0)
    before = []
    while (piece := host.next_piece(ANY_ORDER_NS[1])) is not None:
        before.append(piece)
    assert host.take_link_down() and host.counters["link_drops"] == 1
    assert total // 2 - 64 < sum(len(piece[2]) for piece in before) <= total // 2
    after = []
    while (piece := host.next_piece(ANY_ORDER_NS[1])) is not None:
        after.append(piece)
    assert not host.busy
    check_cover(memory, requests, before + after)


def test_any_order_rejects_stalls_and_bad_window():
    with pytest.raises(ValueError):
        HostModel(HostMemory(), 1, any_order_ns=ANY_ORDER_NS, stall_probability=0.1)
    with pytest.raises(ValueError):
        HostModel(HostMemory(), 1, any_order_ns=(10_000, 9_000))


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
