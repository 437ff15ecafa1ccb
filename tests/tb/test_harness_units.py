# ============================================================================
# test_harness_units.py : link driver and scoreboard against the model
# ============================================================================

import random

import pytest

from rnicmodel import link as linkmodel
from rnicmodel import transport
from rnicmodel.host import HostModel
from rnicmodel.memory import HostMemory
from rnicmodel.packer import Packer
from rnicmodel.rob import Rob
from rnicmodel.splitter import split_message

from rnicmodel.peer import PeerModel

from link import (CompletionServer, HostOptions, LinkFault, ReadRequest, check_read_request,
                  cpl_cost, zero_piece_problems)
from placement import GatedPeer, answer_frame
from scoreboard import Scoreboard
from wire_checks import round_robin_skips

SEED = 5


# ----------------------------------------------------------------------------
# Completion server against the ROB and packer of the model
# ----------------------------------------------------------------------------

def random_segments(memory, rng, count, shortest=1, longest=3000):
    segments, address = [], 0x10_0000
    for _ in range(count):
        length = rng.randint(shortest, longest)
        address += rng.randrange(4096)
        memory.fill_pattern(address, length, SEED)
        segments.append((address, length))
        address += length
    return segments


def loop_through_rob(segments, memory, host, options, epoch=0, port=1, wire=None):
    """Requests of a message through the server, every CPL decoded into the model ROB. wire,
    if given, collects the requests and (tag, address low, length, status, last) of every
    CPL in the order sent."""
    server = CompletionServer(host, options)
    rob, packer = Rob(), Packer()
    requests = split_message(segments)
    payload, errors, packets, now = bytearray(), [], 0, 0
    position = 0
    while position < len(requests) or not server.idle or rob.in_use:
        # issue while slots are free
        while position < len(requests) and not rob.full:
            request = requests[position]
            slot = rob.allocate(request.address, request.length, request.frame_last, 0)
            tag = linkmodel.tag_encode(epoch, port, linkmodel.POOL_DATA, slot)
            read = ReadRequest(now, tag, request.address, request.length)
            server.request(now, read)
            if wire is not None:
                wire["requests"].append(read)
            position += 1
        now += 100
        server.serve(now)
        if server.any_order:
            while server.take_ready(now):
                pass
        while server.packets:
            packet, piece = server.packets.popleft()
            packets += 1
            assert len(packet) % linkmodel.RX_WORD_BYTES == 0
            assert cpl_cost(packet) == linkmodel.cpl_credits(len(piece[2]))
            fields = linkmodel.decode_packet(packet, "rx")
            if wire is not None:
                wire["sent"].append((fields["tag"], fields["address_low"], len(fields["data"]),
                                     fields["status"], fields["last"]))
            tag_epoch, tag_port, pool, slot = linkmodel.tag_decode(fields["tag"])
            assert (tag_epoch, tag_port, pool) == (epoch, port, linkmodel.POOL_DATA)
            if fields["status"] != linkmodel.STATUS_OK:
                errors.append(slot)
                rob.error(slot, fields["status"])
            else:
                rob.write_piece(slot, fields["address_low"], fields["data"])
        for word in rob.retire():
            for beat in packer.push(word):
                payload += beat.data
        if now > 10_000_000:
            raise AssertionError("server never became idle")
    return bytes(payload), errors, packets


@pytest.mark.parametrize("cut", ["random", "64", "none"])
@pytest.mark.parametrize("reorder", [True, False])
def test_pieces_rebuild_every_byte(cut, reorder):
    rng = random.Random(SEED)
    memory = HostMemory()
    segments = random_segments(memory, rng, 12)
    host = HostModel(memory, SEED, cut=cut, reorder=reorder, stall_probability=0.2)
    payload, errors, packets = loop_through_rob(segments, memory, host,
                                                HostOptions(round_trip_ns=1000, seed=SEED))
    assert not errors
    assert payload == b"".join(memory.read(a, n) for a, n in segments)


def test_tiny_pieces_at_every_offset():
    rng = random.Random(SEED)
    memory = HostMemory()
    segments = random_segments(memory, rng, 6, longest=900)
    host = HostModel(memory, SEED, cut="64")
    options = HostOptions(piece_sizes=(1, 8), seed=SEED)
    payload, errors, packets = loop_through_rob(segments, memory, host, options)
    assert payload == b"".join(memory.read(a, n) for a, n in segments)
    total = sum(n for a, n in segments)
    assert packets >= total // 8


def test_error_completion_ends_its_tag():
    rng = random.Random(SEED)
    memory = HostMemory()
    segments = random_segments(memory, rng, 4, shortest=600, longest=1200)
    bad = segments[2][0] + 10
    host = HostModel(memory, SEED, error_addresses={bad: linkmodel.STATUS_CA})
    payload, errors, packets = loop_through_rob(segments, memory, host, HostOptions(seed=SEED))
    assert len(errors) == 1


def test_error_after_good_reads():
    memory = HostMemory()
    memory.fill_pattern(0x1000, 256, SEED)
    host = HostModel(memory, SEED, cut="none", reorder=False,
                     error_addresses={0x1008: linkmodel.STATUS_CA}, good_reads={0x1008: 1})
    statuses = []
    for tag in range(3):
        pieces = host.pieces_of(tag, 0x1000, 256)
        statuses.append(pieces[-1][3])
    assert statuses[0] == linkmodel.STATUS_OK
    assert statuses[1:] == [linkmodel.STATUS_CA] * 2


def test_error_on_first_reads_only():
    memory = HostMemory()
    memory.fill_pattern(0x1000, 256, SEED)
    host = HostModel(memory, SEED, cut="none", reorder=False,
                     error_addresses={0x1008: linkmodel.STATUS_CA}, bad_reads={0x1008: 1})
    statuses = []
    for tag in range(3):
        pieces = host.pieces_of(tag, 0x1000, 256)
        statuses.append(pieces[-1][3])
    assert statuses == [linkmodel.STATUS_CA, linkmodel.STATUS_OK, linkmodel.STATUS_OK]
    assert b"".join(piece[2] for piece in host.pieces_of(3, 0x1000, 256)) == \
        bytes(memory.read(0x1000, 256))


def test_corrupt_packet_fails_its_crc():
    memory = HostMemory()
    memory.fill_pattern(0x2000, 256, SEED)
    host = HostModel(memory, SEED, cut="none", reorder=False)
    server = CompletionServer(host, HostOptions(corrupt_packets=(0,)))
    server.request(0, ReadRequest(0, linkmodel.tag_encode(0, 0, 0, 3), 0x2000, 256))
    server.serve(0)
    packet, piece = server.packets.popleft()
    with pytest.raises(linkmodel.LinkError):
        linkmodel.decode_packet(packet, "rx")


def test_dropped_request_is_never_answered():
    memory = HostMemory()
    host = HostModel(memory, SEED, cut="none", reorder=False)
    server = CompletionServer(host, HostOptions(drop_requests=(1,)))
    for slot in range(3):
        server.request(0, ReadRequest(0, linkmodel.tag_encode(0, 0, 0, slot), 0x4000 + 512 * slot,
                                      512))
    server.serve(0)
    tags = {linkmodel.decode_packet(p, "rx")["tag"] for p, _ in server.packets}
    assert linkmodel.tag_encode(0, 0, 0, 1) not in tags and len(tags) == 2


def test_round_trip_holds_requests():
    memory = HostMemory()
    host = HostModel(memory, SEED, cut="none", reorder=False)
    server = CompletionServer(host, HostOptions(round_trip_ns=10_000))
    server.request(0, ReadRequest(0, 0, 0x4000, 16))
    assert server.serve(9_999) == 0
    assert server.serve(10_000) == 1


def test_any_order_message_rebuilds_every_byte():
    memory, rng = HostMemory(), random.Random(SEED)
    segments = random_segments(memory, rng, 12, shortest=256)
    host = HostModel(memory, SEED, cut="64", any_order_ns=(9_000, 10_000))
    payload, errors, packets = loop_through_rob(segments, memory, host, HostOptions(seed=SEED))
    assert payload == b"".join(memory.read(a, n) for a, n in segments) and not errors


def test_interleaved_message_rebuilds_every_byte():
    memory, rng = HostMemory(), random.Random(SEED)
    segments = random_segments(memory, rng, 12, shortest=256)
    host = HostModel(memory, SEED, cut="64", any_order_ns=(9_000, 10_000), order="interleave")
    payload, errors, packets = loop_through_rob(segments, memory, host, HostOptions(seed=SEED))
    assert payload == b"".join(memory.read(a, n) for a, n in segments) and not errors


def test_any_order_piece_waits_for_its_ready_time():
    memory = HostMemory()
    host = HostModel(memory, SEED, cut="64", any_order_ns=(9_000, 10_000))
    server = CompletionServer(host, HostOptions())
    server.request(0, ReadRequest(0, 0, 0x4000, 128))
    assert server.serve(0) == 1 and not server.packets
    assert server.take_ready(8_999) == 0
    assert server.take_ready(10_000) == 1 and server.take_ready(10_000) == 1
    assert server.take_ready(10_000) == 0 and not host.busy
    assert [len(piece[2]) for packet, piece in server.packets] == [64, 64]


def test_read_request_rules():
    check_read_request(ReadRequest(0, 0, 0x11F0, 16))
    with pytest.raises(LinkFault):
        check_read_request(ReadRequest(0, 0, 0x11F8, 16))
    with pytest.raises(LinkFault):
        check_read_request(ReadRequest(0, 0, 0x1000, 0))


# ----------------------------------------------------------------------------
# OK pieces of length 0
# ----------------------------------------------------------------------------

def ordered_host(memory, order):
    """Host model cutting at 64 bytes, in request order or, with order, any order."""
    options = {"cut": "64"}
    if order is not None:
        options.update(any_order_ns=(9_000, 10_000), order=order)
    return HostModel(memory, SEED, **options)


@pytest.mark.parametrize("order", [None, "random", "interleave"])
def test_zero_pieces_ahead_of_first_data_reads(order):
    memory, rng = HostMemory(), random.Random(SEED)
    segments = random_segments(memory, rng, 8, shortest=256)
    wire = {"requests": [], "sent": []}
    payload, errors, packets = loop_through_rob(segments, memory, ordered_host(memory, order),
                                                HostOptions(zero_piece_reads=12, seed=SEED),
                                                wire=wire)
    assert payload == b"".join(memory.read(a, n) for a, n in segments) and not errors
    assert zero_piece_problems(wire["requests"], wire["sent"], 12) == []
    assert sum(1 for piece in wire["sent"] if piece[2] == 0) == 12
    assert len(wire["requests"]) > 12


def test_no_zero_pieces_by_default():
    memory, rng = HostMemory(), random.Random(SEED)
    segments = random_segments(memory, rng, 4, shortest=256)
    wire = {"requests": [], "sent": []}
    loop_through_rob(segments, memory, HostModel(memory, SEED, cut="64"), HostOptions(seed=SEED),
                     wire=wire)
    assert all(piece[2] for piece in wire["sent"])
    assert zero_piece_problems(wire["requests"], wire["sent"], 0) == []


def zero_piece_wire():
    """Two data reads owed a piece of length 0, a descriptor read, and a data read that
    reuses the first tag after the first read's last flag came ahead of its other piece."""
    descriptor = linkmodel.tag_encode(0, 0, linkmodel.POOL_DESCRIPTOR, 1)
    requests = [ReadRequest(0, 0x001, 0x1010, 100), ReadRequest(0, 0x002, 0x2000, 64),
                ReadRequest(0, descriptor, 0x3000, 64), ReadRequest(0, 0x001, 0x4020, 32)]
    ok = linkmodel.STATUS_OK
    sent = [(0x001, 0x010, 0, ok, False), (0x001, 0x040, 52, ok, True),
            (0x002, 0x000, 0, ok, False), (descriptor, 0x000, 64, ok, True),
            (0x001, 0x010, 48, ok, False), (0x002, 0x000, 64, ok, True),
            (0x001, 0x020, 32, ok, True)]
    return requests, sent


def test_zero_piece_rule_passes_its_wire():
    requests, sent = zero_piece_wire()
    assert zero_piece_problems(requests, sent, 2) == []


@pytest.mark.parametrize("change, count, seen", [
    (lambda sent: sent.insert(6, (0x001, 0x020, 0, 0, False)), 2,
     "data read tag 0x001 at 0x4020 got 1 OK pieces of length 0"),
    (lambda sent: None, 3,
     "data read tag 0x001 at 0x4020 opened with [(32, 32, 0, True)] and got 0"),
    (lambda sent: sent.insert(3, (0x041, 0x000, 0, 0, False)), 2,
     "descriptor read tag 0x041 at 0x3000 got 1 OK pieces of length 0"),
    (lambda sent: sent.__setitem__(0, (0x001, 0x010, 0, 0, True)), 2,
     "data read tag 0x001 at 0x1010 opened with [(16, 0, 0, True)]"),
    (lambda sent: sent.__setitem__(0, (0x001, 0x000, 0, 0, False)), 2,
     "data read tag 0x001 at 0x1010 opened with [(0, 0, 0, False)]"),
    (lambda sent: sent.insert(0, sent.pop(1)), 2,
     "data read tag 0x001 at 0x1010 opened with [(64, 52, 0, True)] and got 1"),
    (lambda sent: sent.insert(4, (0x001, 0x010, 0, 0, False)), 2,
     "data read tag 0x001 at 0x1010 opened with [(16, 0, 0, False)] and got 2"),
    (lambda sent: sent.pop(2), 2,
     "data read tag 0x002 at 0x2000 opened with [(0, 64, 0, True)] and got 0"),
    (lambda sent: sent.append((0x003, 0x000, 8, 0, True)), 2,
     "a piece of tag 0x003 with no read open"),
    (lambda sent: None, 4, "3 data reads, fewer than the 4 owed a piece of length 0"),
])
def test_zero_piece_rule_finds(change, count, seen):
    requests, sent = zero_piece_wire()
    change(sent)
    problems = zero_piece_problems(requests, sent, count)
    assert any(problem.startswith(seen) for problem in problems), problems


# ----------------------------------------------------------------------------
# Held pieces
# ----------------------------------------------------------------------------

def test_held_piece_waits_its_time():
    memory = HostMemory()
    memory.fill_pattern(0x4000, 256, SEED)
    host = HostModel(memory, SEED, cut="64", any_order_ns=(1_000, 1_000), order="interleave")
    server = CompletionServer(host, HostOptions(hold_pieces=((0x4050, 20_000),)))
    server.request(0, ReadRequest(0, 0x005, 0x4000, 256))
    server.serve(0)
    while server.take_ready(1_000):
        pass
    lows = [piece[1] for packet, piece in server.packets]
    assert lows == [0x000, 0x080, 0x0C0] and not server.idle
    assert server.holds == [{"address": 0x4050, "tag": 0x005, "held_ns": 1_000,
                             "release_ns": 21_000, "released_ns": None}]

    server.packets.clear()
    assert server.serve(20_999) == 0 and not server.packets
    assert server.serve(21_000) == 1 and server.holds[0]["released_ns"] == 21_000
    packet, piece = server.packets.popleft()
    assert piece[1] == 0x040 and piece[2] == memory.read(0x4040, 64)
    assert server.idle


@pytest.mark.parametrize("order", [None, "interleave"])
def test_held_piece_keeps_every_byte(order):
    memory, rng = HostMemory(), random.Random(SEED)
    segments = random_segments(memory, rng, 8, shortest=256)
    held = segments[3][0] + 100
    wire = {"requests": [], "sent": []}
    payload, errors, packets = loop_through_rob(
        segments, memory, ordered_host(memory, order),
        HostOptions(round_trip_ns=1_000, hold_pieces=((held, 30_000),), seed=SEED), wire=wire)
    assert payload == b"".join(memory.read(a, n) for a, n in segments) and not errors

    # the held piece leaves after every other piece of the message
    read = next(r for r in wire["requests"] if r.address <= held < r.address + r.length)
    low = held % 512
    position = next(k for k, piece in enumerate(wire["sent"])
                    if piece[0] == read.tag and piece[1] <= low < piece[1] + piece[2])
    assert position == len(wire["sent"]) - 1


# ----------------------------------------------------------------------------
# Scoreboard
# ----------------------------------------------------------------------------

def frames_for(queue, count, port=0, seed=SEED):
    rng = random.Random(seed * 100 + queue)
    out = []
    for psn in range(count):
        payload = bytes(rng.randrange(256) for _ in range(rng.randint(1, 300)))
        out.append(transport.data_frame(0x025A00000A01, 0x025A00000010 + port, transport.ONLY, 1,
                                        0x100 + queue, port * 16 + queue, psn, 0x1000, 7,
                                        len(payload), 0, payload))
    return out


def test_scoreboard_accepts_interleaved_queues():
    board = Scoreboard()
    first, second = frames_for(1, 3), frames_for(2, 3)
    board.expect(0, first + second)
    for a, b in zip(first, second):
        assert board.observe(0, b)
        assert board.observe(0, a)
    board.check()


def test_scoreboard_fails_on_one_byte():
    board = Scoreboard()
    frames = frames_for(1, 2)
    board.expect(0, frames)
    bad = bytearray(frames[1])
    bad[50] ^= 0x40
    board.observe(0, frames[0])
    assert not board.observe(0, bytes(bad))
    with pytest.raises(AssertionError, match="payload byte 4"):
        board.check()


def test_scoreboard_fails_on_missing_extra_and_order():
    frames = frames_for(3, 3)
    board = Scoreboard()
    board.expect(0, frames)
    board.observe(0, frames[0])
    with pytest.raises(AssertionError, match="missing frame"):
        board.check()

    board = Scoreboard(allow_retransmission=False)
    board.expect(0, frames[:1])
    board.observe(0, frames[0])
    board.observe(0, frames[0])
    with pytest.raises(AssertionError, match="repeated frame"):
        board.check()

    board = Scoreboard()
    board.expect(0, frames)
    board.observe(0, frames[1])
    with pytest.raises(AssertionError, match="differs"):
        board.check()

    board = Scoreboard()
    board.expect(0, frames)
    board.observe(1, frames[0])
    with pytest.raises(AssertionError, match="extra frame"):
        board.check()


def test_scoreboard_counts_retransmission():
    frames = frames_for(4, 3)
    board = Scoreboard()
    board.expect(0, frames)
    for frame in frames[:2] + frames[:2] + frames[2:]:
        assert board.observe(0, frame)
    board.check()
    assert board.queues[(0, 4)].retransmissions == 2


def test_scoreboard_optional_frames():
    cut, kept = frames_for(5, 4), frames_for(5, 2, seed=SEED + 1)
    board = Scoreboard()
    board.expect(0, cut, optional=True)
    board.expect(0, kept)
    for frame in cut[:2] + kept:
        assert board.observe(0, frame)
    board.check()

    board = Scoreboard()
    board.expect(0, cut, optional=True)
    board.expect(0, kept)
    for frame in [cut[1], cut[0]] + kept:
        board.observe(0, frame)
    with pytest.raises(AssertionError, match="differs"):
        board.check()


# ----------------------------------------------------------------------------
# Gated peer and placed answers
# ----------------------------------------------------------------------------

def test_gated_peer_holds_only_its_queue():
    held, other = frames_for(3, 4), frames_for(5, 2)
    peer, plain = GatedPeer(3), PeerModel()
    for frame in held[:2] + other:
        answers = peer.receive(frame)
        assert answers == (plain.receive(frame) if frame in other else [])
        if frame in held:
            plain.receive(frame)
    assert [transport.parse_frame(a)["psn"] for a in peer.held] == [0, 1]

    # the gate opens with the held answers in order, and later answers pass at once
    assert [transport.parse_frame(a)["psn"] for a in peer.open()] == [0, 1]
    assert peer.held == []
    assert [transport.parse_frame(a)["psn"] for a in peer.receive(held[2])] == [2]
    assert len(peer.received(3)) == 3 and len(peer.received(5)) == 2


def test_gated_peer_loses_answers_and_keeps_state():
    frames = frames_for(2, 3)
    peer = GatedPeer(2, lose=True)
    for frame in frames[:2]:
        assert peer.receive(frame) == []
    assert len(peer.lost) == 2 and peer.held == []

    # the peer still delivered both, so a duplicate is answered with ACK 1 once open
    peer.open()
    answer = transport.parse_frame(peer.receive(frames[0])[0])
    assert (answer["opcode"], answer["psn"]) == (transport.ACK, 1)
    peer.close(lose=False)
    assert peer.receive(frames[2]) == [] and len(peer.held) == 1


@pytest.mark.parametrize("nak", [False, True])
def test_answer_frame_matches_peer(nak):
    first, second = frames_for(6, 2, port=1)
    peer = PeerModel(nak_psns={(22, 1, 1)} if nak else ())
    peer.receive(first)
    placed = answer_frame(0x025A00000011, 22, 1, 1, nak=nak)
    assert peer.receive(second) == [placed]
    fields = transport.parse_frame(placed)
    assert fields["fcs_ok"] and fields["length"] == transport.ACK_FRAME_BYTES
    assert (fields["opcode"], fields["source_queue"], fields["generation"], fields["psn"]) == \
        (transport.NAK if nak else transport.ACK, 22, 1, 1)


# ----------------------------------------------------------------------------
# Round-robin judge
# ----------------------------------------------------------------------------

ALWAYS = [0.0] * 4


def test_round_robin_skip_found():
    grants = [1, 5, 9, 1, 9, 5]
    skips, ready = round_robin_skips(grants, [None, None, 10, 20, 30, 40],
                                     {1: ALWAYS, 5: ALWAYS, 9: ALWAYS}, {1: [], 5: [], 9: []},
                                     {1: 2, 5: 2, 9: 2}, 8)
    assert skips == [(4, 9, 5)]
    assert ready


def test_round_robin_skip_needs_readiness():
    grants = [1, 5, 9, 1, 9, 5]
    timing = [None, None, 10, 20, 30, 40]
    frames = {1: 2, 5: 2, 9: 2}
    late = {1: ALWAYS, 5: [0.0, 35.0], 9: ALWAYS}
    assert round_robin_skips(grants, timing, late, {1: [], 5: [], 9: []}, frames, 8)[0] == []
    full = {1: [], 5: [50.0], 9: []}
    assert round_robin_skips(grants, timing, {1: ALWAYS, 5: ALWAYS, 9: ALWAYS}, full, frames,
                             1)[0] == []
