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


# Digest of the any-order drains before the interleaved order was added, with the
# random number drawn after each, so that the random order and its use of the generator
# are known to be unchanged.
RANDOM_ANY_ORDER = "7e581f7a7f28783adbcc27c384b9f083dcede118c206c1f2e3ba46fcda2913d8"


def test_random_any_order_unchanged():
    digest = hashlib.sha256()
    for seed in (1, 2):
        memory, requests = mixed_requests(seed)
        tag, address, length = requests[5]
        total = sum(r[2] for r in requests)
        for options in ({}, {"error_addresses": (address + length // 2,)},
                        {"drop_link_after_bytes": total // 3}):
            host = HostModel(memory, seed, cut="64", any_order_ns=ANY_ORDER_NS, **options)
            taken = drain(host, spaced(requests, 100))
            digest.update(repr([(at, tag, low, bytes(data).hex(), status, bool(last))
                                for at, (tag, low, data, status, last) in taken]).encode())
            digest.update(repr(host.random.random()).encode())
    assert digest.hexdigest() == RANDOM_ANY_ORDER


# ----------------------------------------------------------------------------
# Completions in turn by read
# ----------------------------------------------------------------------------

class ScriptedDelays(random.Random):
    """Random source whose ready delays are given in issue order, one per read."""

    def __init__(self, seed, delays):
        super().__init__(seed)
        self.delays = list(delays)

    def uniform(self, low, high):
        return self.delays.pop(0)


# Reads of both pools on all four ports, one of them not 64-byte aligned
TURN_READS = {
    "A": (link.tag_encode(1, 0, link.POOL_DATA, 3), 0x0010_1000, 256),
    "B": (link.tag_encode(1, 2, link.POOL_DESCRIPTOR, 1), 0x0020_2040, 128),
    "C": (link.tag_encode(1, 1, link.POOL_DATA, 9), 0x0030_3010, 240),
    "D": (link.tag_encode(1, 3, link.POOL_DATA, 0), 0x0040_4100, 256),
}


def turn_memory():
    memory = HostMemory()
    for tag, address, length in TURN_READS.values():
        memory.fill_pattern(address, length, 3)
    return memory


def interleaved(memory, delays, seed=3, **options):
    host = HostModel(memory, seed, cut="64", any_order_ns=(0, 1_000), order="interleave",
                     **options)
    host.random = ScriptedDelays(seed, delays)
    return host


def read_of(piece, reads):
    """Name of the read that a piece belongs to."""
    tag, low, data, status, last = piece
    names = [name for name, (own, address, length) in reads.items()
             if own == tag and address % 512 <= low < address % 512 + max(1, length)]
    assert len(names) == 1, f"piece {tag:#05x} at {low:#x} matches reads {names}"
    return names[0]


def turns(host, arrivals, reads, step_ns=100):
    """Names of the reads served, one piece every step, and the times they were taken."""
    taken = drain(host, arrivals, step_ns=step_ns)
    return "".join(read_of(piece, reads) for at, piece in taken), [at for at, piece in taken]


def check_turns_in_issue_order():
    host = interleaved(turn_memory(), [0, 0, 0, 0])
    names, times = turns(host, [(0, read) for read in TURN_READS.values()], TURN_READS)
    assert names == "ABCDABCDACDACD"


def check_address_order():
    memory, several = turn_memory(), 0
    for seed in range(1, 6):
        host = HostModel(memory, seed, cut="random", any_order_ns=(0, 0), order="interleave")
        taken = drain(host, [(0, read) for read in TURN_READS.values()])
        for name, (tag, address, length) in TURN_READS.items():
            own = [piece for at, piece in taken if piece[0] == tag]
            several += len(own) > 2
            assert [piece[1] for piece in own] == sorted(piece[1] for piece in own)
            assert b"".join(piece[2] for piece in own) == memory.read(address, length)
            assert [piece[4] for piece in own] == [False] * (len(own) - 1) + [True]
    assert several >= 10


def check_late_read_joins_in_issue_order():
    # B is ready 250 ns after the others, so it joins after A, its place in issue order.
    host = interleaved(turn_memory(), [0, 250, 0, 0])
    names, times = turns(host, [(0, read) for read in TURN_READS.values()], TURN_READS)
    assert names == "ACDABCDABCDACD"


def check_finished_read_leaves():
    # E reuses the tag of B once B is done and is issued last, so its turn follows D.
    reads = dict(TURN_READS)
    reads["E"] = (reads["B"][0], 0x0020_2180, 128)
    memory = turn_memory()
    memory.fill_pattern(0x0020_2180, 128, 3)
    arrivals = [(0, reads[name]) for name in "ABCD"] + [(450, reads["E"])]
    names, times = turns(interleaved(memory, [0] * 5), arrivals, reads)
    assert names == "ABCDABCDEACDEACD"
    assert times == [100 * k for k in range(len(names))]


TURN_CHECKS = {
    "issue_order": check_turns_in_issue_order,
    "address_order": check_address_order,
    "late_read_joins": check_late_read_joins_in_issue_order,
    "finished_read_leaves": check_finished_read_leaves,
}


@pytest.mark.parametrize("name", sorted(TURN_CHECKS))
def test_interleaved_order(name):
    TURN_CHECKS[name]()


# Broken orders, each caught by the check it is planted against
def take_piece(host, read, last=False):
    host.served = read.issue
    piece = read.pieces.pop() if last else read.pieces.popleft()
    if not read.pieces:
        host.rotation.remove(read)
    return piece


def ready_reads(host, now_ns):
    return [read for read in host.rotation if read.ready_ns <= now_ns]


def rotate_reversed(host, now_ns):
    ready = ready_reads(host, now_ns)
    if not ready:
        return None
    earlier = [read for read in ready if read.issue < host.served]
    return take_piece(host, earlier[-1] if earlier else ready[-1])


def rotate_at_random(host, now_ns):
    ready = ready_reads(host, now_ns)
    return take_piece(host, host.random.choice(ready)) if ready else None


def rotate_last_piece_first(host, now_ns):
    ready = ready_reads(host, now_ns)
    if not ready:
        return None
    following = [read for read in ready if read.issue > host.served]
    return take_piece(host, (following or ready)[0], last=True)


def rotate_by_ready_time(host, now_ns):
    ready = sorted(ready_reads(host, now_ns), key=lambda read: (read.ready_ns, read.issue))
    if not ready:
        return None
    last = getattr(host, "served_place", (-1, -1))
    read = next((read for read in ready if (read.ready_ns, read.issue) > last), ready[0])
    host.served_place = (read.ready_ns, read.issue)
    return take_piece(host, read)


def rotate_keeping_finished(host, now_ns):
    # A finished read keeps its turn and answers it with nothing.
    ready = ready_reads(host, now_ns)
    if not ready:
        return None
    following = [read for read in ready if read.issue > host.served]
    read = (following or ready)[0]
    host.served = read.issue
    return read.pieces.popleft() if read.pieces else None


@pytest.mark.parametrize("plant, check", [
    (rotate_reversed, "issue_order"),
    (rotate_at_random, "issue_order"),
    (rotate_last_piece_first, "address_order"),
    (rotate_by_ready_time, "late_read_joins"),
    (rotate_reversed, "late_read_joins"),
    (rotate_keeping_finished, "finished_read_leaves"),
])
def test_broken_interleaved_order_is_caught(monkeypatch, plant, check):
    monkeypatch.setattr(HostModel, "_rotate", plant)
    with pytest.raises(AssertionError):
        TURN_CHECKS[check]()


def test_interleaved_error_piece_ends_its_read():
    memory, requests = mixed_requests(6)
    tag, address, length = requests[5]
    bad = address + length // 2
    for seed in (1, 2, 3):
        host = HostModel(memory, seed, cut="64", any_order_ns=ANY_ORDER_NS, order="interleave",
                         error_addresses=(bad,))
        pieces = [piece for at, piece in drain(host, spaced(requests))]
        own = [piece for piece in pieces if piece[0] == tag]
        assert own[-1][3] != link.STATUS_OK and own[-1][4] and not own[-1][2]
        assert all(piece[3] == link.STATUS_OK for piece in own[:-1])
        assert [piece[1] for piece in own[:-1]] == sorted(piece[1] for piece in own[:-1])
        check_cover(memory, [r for r in requests if r[0] != tag],
                    [p for p in pieces if p[0] != tag])


def test_interleaved_pieces_cover_each_request_with_and_without_a_clock():
    memory, requests = mixed_requests(2)
    timed = drain(HostModel(memory, 2, cut="64", any_order_ns=ANY_ORDER_NS, order="interleave"),
                  spaced(requests))
    untimed = collect(HostModel(memory, 2, cut="64", any_order_ns=ANY_ORDER_NS,
                                order="interleave"), requests)
    for pieces in ([piece for at, piece in timed], untimed):
        check_cover(memory, requests, pieces)
    # Without a clock every read is ready, so the pieces go round the reads in issue order.
    tags = [piece[0] for piece in untimed]
    assert tags[:len(requests)] == [tag for tag, address, length in requests]


def test_interleaved_ready_times_and_counts():
    host = interleaved(turn_memory(), [9_000, 9_500])
    host.complete([TURN_READS["A"]], now_ns=1_000)
    host.complete([TURN_READS["B"]], now_ns=1_200)
    assert host.next_ready_ns() == 10_000
    assert host.ready_count(9_999) == 0 and host.next_piece(9_999) is None
    assert host.ready_count(10_000) == 4 and host.ready_count(10_700) == 6
    assert host.next_piece(10_000)[0] == TURN_READS["A"][0]


def test_interleaved_link_drop_keeps_the_rest_stale():
    memory, requests = mixed_requests(7)
    total = sum(length for tag, address, length in requests)
    host = HostModel(memory, 7, cut="64", any_order_ns=ANY_ORDER_NS, order="interleave",
                     drop_link_after_bytes=total // 2)
    host.complete(requests, now_ns=0)
    before = []
    while (piece := host.next_piece(ANY_ORDER_NS[1])) is not None:
        before.append(piece)
    assert host.take_link_down() and host.counters["link_drops"] == 1
    assert not host.rotation and host.stale
    stale = len(host.stale)
    after = []
    while (piece := host.next_piece(ANY_ORDER_NS[1])) is not None:
        after.append(piece)
    assert not host.busy and host.counters["stale_pieces"] == stale == len(after)
    check_cover(memory, requests, before + after)


def test_interleaved_order_needs_any_order():
    with pytest.raises(ValueError, match="needs any_order_ns"):
        HostModel(HostMemory(), 1, order="interleave")
    with pytest.raises(ValueError, match="order must be"):
        HostModel(HostMemory(), 1, any_order_ns=ANY_ORDER_NS, order="reverse")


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
