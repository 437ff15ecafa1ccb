# ============================================================================
# test_model.py : model against the direct reference and its own rules
# ============================================================================

import random
import zlib

import pytest

from rnicmodel import codes, descriptors, host, link, packer, rob, splitter, transport
from rnicmodel.memory import HostMemory
from rnicmodel.peer import PeerModel

import reference

HOST_SETTINGS = [
    dict(host_seed=1, cut="random", reorder=True, stall_probability=0.2),
    dict(host_seed=2, cut="64", reorder=True),
    dict(host_seed=3, cut="none", reorder=False),
    dict(host_seed=4, cut="random", reorder=True, hold_probability=0.9, small_pieces=0.8),
]


def run(scenario, settings):
    settings = dict(settings)
    seed = settings.pop("host_seed")
    return host.run_scenario(scenario, host_seed=seed, **settings)


def model_frames(adapter):
    return {(port, queue): frames for port, engine in adapter.ports.items()
            for queue, frames in engine.frames_by_queue().items()}


def check_against_reference(scenario, settings):
    adapter, results = run(scenario, settings)
    expected, expected_codes = reference.scenario_frames(scenario, results)
    got = model_frames(adapter)
    assert got.keys() <= expected.keys()
    for key, frames in expected.items():
        assert got.get(key, []) == frames, f"queue {key} differs from the reference"
        status = adapter.ports[key[0]].queue_status(key[1])
        assert status["error_code"] == expected_codes[key], key
    return adapter, results


# ----------------------------------------------------------------------------
# Frames against the reference
# ----------------------------------------------------------------------------

GOOD = ["basic", "segments", "table_ring", "pending_doorbell"]


@pytest.mark.parametrize("settings", HOST_SETTINGS, ids=lambda s: f"h{s['host_seed']}")
@pytest.mark.parametrize("name", GOOD + ["errors"])
def test_scenario_matches_reference(name, settings):
    check_against_reference(host.SCENARIOS[name](seed=3), settings)


@pytest.mark.parametrize("seed", range(6))
def test_basic_seeds(seed):
    scenario = host.scenario_basic(seed=seed, queues=6, messages=4)
    check_against_reference(scenario, dict(host_seed=seed, cut="random"))


def test_every_error_code_and_status_entry():
    scenario = host.scenario_errors(seed=2)
    adapter, results = check_against_reference(scenario, HOST_SETTINGS[0])
    engine = adapter.ports[0]
    wanted = [0, codes.BAD_MAGIC, codes.ZERO_LENGTH, codes.LENGTH_MISMATCH,
              codes.LENGTH_MISMATCH, codes.MISSING_HEADER, codes.CHAIN_LOOP, codes.CHAIN_LOOP,
              codes.CHAIN_LOOP, codes.READ_ERROR, codes.BAD_POINTER, 0]
    writes = engine.writes_by_queue()
    for queue, code in enumerate(wanted):
        status = engine.queue_status(queue)
        assert status["error_code"] == code
        assert status["stopped"] == bool(code) and not status["running"]
        errors = [value for kind, address, value in writes.get(queue, [])
                  if kind == "status" and value & 2]
        # a bad pointer at START names no descriptor, so no entry is written
        assert len(errors) == (1 if code and code != codes.BAD_POINTER else 0), queue
        if errors:
            assert descriptors.decode_status(errors[0])["code"] == code


# ----------------------------------------------------------------------------
# Chain loops
# ----------------------------------------------------------------------------

def independent_brent_hop(before, loop):
    walk = descriptors.loop_walk(before, loop, 8 * (before + loop) + 8)
    checkpoint, power, hops = walk[0], 1, 1
    for hop in range(1, len(walk)):
        if walk[hop] == checkpoint:
            return hop
        if hops == power:
            checkpoint, power, hops = walk[hop], power * 2, 0
        hops += 1
    return None


def test_loop_bound_holds():
    for before in range(100):
        for loop in range(1, 100):
            hop = descriptors.loop_hop(before, loop)
            assert hop == independent_brent_hop(before, loop)
            assert hop <= descriptors.loop_bound(before, loop)


@pytest.mark.parametrize("before,loop", [(0, 1), (0, 2), (0, 7), (3, 1), (2, 3), (7, 2), (5, 5)])
def test_engine_reports_loop_at_its_hop(before, loop):
    scenario, rng, tables, data = host._fresh("loop", 9)
    window = host.build_chain_loop(scenario, rng, tables, data, 9, before, loop)
    scenario.context(0)
    scenario.start(0, window)
    scenario.run()
    adapter, results = run(scenario, HOST_SETTINGS[0])
    engine = adapter.ports[0]
    hop = descriptors.loop_hop(before, loop)
    assert engine.queue_status(0)["error_code"] == codes.CHAIN_LOOP
    assert len(engine.frames_by_queue()[0]) == hop
    entries, fault = reference.walk(scenario.memory, *window[:3])
    assert fault == codes.CHAIN_LOOP
    wanted = []
    for table, index, descriptor in entries:
        if not descriptor["header"]:
            wanted += [(r.address, r.length) for r in
                       splitter.split_segment(descriptor["src"], descriptor["length"], 0, 1 << 27)]
    data_reads = [(address, length) for tag, address, length in engine.requests
                  if not link.tag_decode(tag)[2]]
    assert data_reads == wanted


# ----------------------------------------------------------------------------
# Datapath alone
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("seed", range(20))
def test_rob_and_packer_rebuild_every_frame(seed):
    generator = random.Random(seed)
    memory = HostMemory()
    segments = []
    for _ in range(generator.randrange(1, 30)):
        length = generator.choice([1, 2, 3, 15, 16, 17, 255, 256, 511, 512, 513, 3000, 4096])
        address = generator.getrandbits(32) << 4 | generator.randrange(16)
        memory.fill_pattern(address, length, seed)
        segments.append((address, length))
    requests = splitter.split_message(segments)
    message = b"".join(memory.read(a, n) for a, n in segments)

    buffer, packing, beats, pending = rob.Rob(), packer.Packer(), [], list(requests)
    while pending or buffer.in_use:
        issued = []
        while pending and not buffer.full and generator.random() < 0.8:
            request = pending.pop(0)
            issued.append((buffer.allocate(request.address, request.length, request.frame_last, 0),
                           request))
        pieces = []
        for slot, request in issued:
            data = memory.read(request.address, request.length)
            edges = sorted({0, request.length, *generator.sample(range(request.length + 1),
                                                                 min(4, request.length))})
            pieces += [(slot, request.address + a, data[a:b]) for a, b in zip(edges, edges[1:])]
        generator.shuffle(pieces)
        for slot, address, data in pieces:
            buffer.write_piece(slot, address & 0x1FF, data)
        for word in buffer.retire():
            beats += packing.push(word)

    frames, current = [], b""
    for beat in beats:
        current += beat.data
        if beat.last:
            frames.append(current)
            current = b""
    assert frames == [message[o:o + n] for o, n in splitter.frames_of(len(message))]


def test_parity_error_on_a_stored_byte():
    buffer = rob.Rob()
    slot = buffer.allocate(0x10, 40, True, 2)
    buffer.write_piece(slot, 0x10, bytes(range(40)))
    buffer.corrupt(slot, 0x22, bit=3)
    words = buffer.retire()
    assert [w.parity_error for w in words] == [False, True, False]
    stream = packer.Packer()
    beats = [b for w in words for b in stream.push(w)]
    assert beats[-1].abort and beats[-1].error_code == codes.PARITY


# ----------------------------------------------------------------------------
# Link
# ----------------------------------------------------------------------------

def bitwise_crc32(data):
    crc = 0xFFFFFFFF
    for value in data:
        crc ^= value
        for _ in range(8):
            crc = crc >> 1 ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def test_crc_is_the_reflected_ethernet_polynomial():
    generator = random.Random(3)
    for length in range(0, 80):
        data = generator.randbytes(length)
        assert link.crc32(data) == bitwise_crc32(data) == zlib.crc32(data)


@pytest.mark.parametrize("direction", ["rx", "tx"])
def test_lanes_round_trip_with_frame_lane(direction):
    generator = random.Random(5)
    kinds = ["CPL", "RWR", "RRD", "CRD", "TS"] if direction == "rx" else ["MRD", "MWR", "RCPL", "CRD", "TS"]
    packets = []
    for kind in kinds:
        fields = {"data": generator.randbytes(generator.randrange(0, 40))} if kind == "CPL" else {}
        packets.append(link.encode_packet(kind, direction, **fields))
    lanes, frame = link.serialize(packets, direction, idle_words=2)
    assert link.deserialize(lanes, frame, direction) == packets
    for packet in packets:
        link.decode_packet(packet, direction)
    bad = list(frame)
    bad[4:8] = [0, 1, 0, 1]
    with pytest.raises(link.LinkError):
        link.deserialize(lanes, bad, direction)


def test_credit_arithmetic_wraps():
    assert link.credits_available(3, 0xFFFE) == 5
    assert link.may_send(3, 0xFFFE, 5) and not link.may_send(3, 0xFFFE, 6)
    counter = link.CreditCounter(link.INITIAL_COMPLETION_CREDITS)
    counter.consume(link.cpl_credits(512))
    assert counter.available == 504 - 44
    counter.consumed = 0xFFF0
    counter.grant(0x0008)
    assert counter.available == 0x18
    with pytest.raises(link.LinkError):
        counter.consume(0x19)


# ----------------------------------------------------------------------------
# Go-back-N, generations and doorbells
# ----------------------------------------------------------------------------

def test_go_back_n_resends_identical_frames():
    clean = host.scenario_basic(seed=4, queues=4, messages=4)
    faulty = host.scenario_go_back_n(seed=4)
    reference_run, results = run(clean, HOST_SETTINGS[0])
    for settings in HOST_SETTINGS:
        adapter, results = run(faulty, settings)
        engine = adapter.ports[0]
        assert model_frames(adapter) == model_frames(reference_run)
        assert engine.counters["replays"] >= 3
        assert len(engine.frames) > sum(map(len, engine.frames_by_queue().values()))
        for queue, frames in engine.frames_by_queue().items():
            assert [f for g, p, f in engine.peer.received(queue)] == frames
            assert engine.queue_status(queue)["error_code"] == 0


def test_retry_limit_stops_only_its_queue():
    scenario = host.scenario_basic(seed=4, queues=3, messages=3)
    scenario.peer = {"drop_psns": {(1, 2): -1}}
    adapter, results = run(scenario, HOST_SETTINGS[1])
    engine = adapter.ports[0]
    assert engine.queue_status(1)["error_code"] == codes.RETRY_LIMIT
    assert engine.queue_status(0)["error_code"] == engine.queue_status(2)["error_code"] == 0
    sends = [r for r in engine.sent if r["queue"] == 1 and r["psn"] == 2]
    assert len(sends) == 1 + engine.retry_limit


def test_generation_and_psn_rules():
    scenario = host.scenario_basic(seed=6, queues=1, messages=2)
    adapter, results = run(scenario, HOST_SETTINGS[2])
    engine = adapter.ports[0]
    start = [s for s in scenario.steps if s["op"] == "start"][0]
    window = (start["table"], start["first"], start["last"], start["control"])
    first = engine.queue_status(0)
    assert first["generation"] == 1

    # a START after the queue went idle keeps the generation and the PSN
    assert engine.start(0, *window) == "started"
    engine.run(host.HostModel(adapter.memory, 7))
    assert engine.queue_status(0)["generation"] == 1
    assert engine.queue_status(0)["next_psn"] == 2 * first["next_psn"]

    # a fence opens a new generation at PSN 0
    assert engine.start(0, *window) == "started"
    engine.run(host.HostModel(adapter.memory, 8, drop_link_after_bytes=10))
    assert engine.queue_status(0)["error_code"] == codes.LINK_DOWN
    assert engine.start(0, *window) == "started"
    engine.run(host.HostModel(adapter.memory, 9))
    status = engine.queue_status(0)
    assert status["generation"] == 2 and status["error_code"] == 0
    assert status["next_psn"] == first["next_psn"]
    assert [f for f in engine.frames_by_queue()[0] if f[15] == 2][0][19:22] == bytes(3)


def test_acks_of_another_generation_are_ignored():
    scenario = host.scenario_basic(seed=6, queues=1, messages=1)
    adapter, results = run(scenario, HOST_SETTINGS[2])
    engine = adapter.ports[0]
    before = engine.counters["acks_ignored"]
    engine._receive_ack(transport.ack_frame(engine.port_mac, 1, transport.NAK, 7, 0, 0))
    engine._receive_ack(transport.ack_frame(engine.port_mac + 1, 1, transport.NAK, 1, 0, 0))
    assert engine.counters["acks_ignored"] == before + 1
    assert engine.counters["acks_dropped"] == 1
    assert engine.counters["replays"] == 0


def test_pending_doorbell_and_rejection():
    scenario = host.scenario_pending_doorbell(seed=2)
    adapter, results = check_against_reference(scenario, HOST_SETTINGS[0])
    assert results == ["started", "pending", "rejected", "started"]
    engine = adapter.ports[0]
    assert not engine.queue_status(0)["start_rejected"]
    assert engine.queue_status(0)["rejected"] == 1


def test_link_drop_sends_only_whole_frames():
    scenario = host.scenario_basic(seed=8, queues=3, messages=3)
    clean = model_frames(run(scenario, HOST_SETTINGS[2])[0])
    for limit in (0, 5000, 15000, 30000):
        adapter, results = run(scenario, dict(HOST_SETTINGS[2], drop_link_after_bytes=limit))
        for key, frames in model_frames(adapter).items():
            assert frames == clean[key][:len(frames)]
        for queue in range(3):
            status = adapter.ports[0].queue_status(queue)
            assert status["error_code"] in (0, codes.LINK_DOWN)
        assert adapter.link.downs == 1 and adapter.link.epoch == 1


# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------

def test_generated_case_reads_back(tmp_path):
    from rnicmodel import gen
    assert gen.main(["segments", "--seed", "2", "--out", str(tmp_path)]) == 0
    case = gen.load_case(tmp_path)
    scenario = host.scenario_segments(seed=2)
    assert case["memory"].regions() == [(a, d) for a, d in scenario.memory.regions() if any(d)] \
        or all(case["memory"].read(a, len(d)) == d for a, d in scenario.memory.regions())
    adapter, results = run(scenario, HOST_SETTINGS[0])
    assert [f[4] for f in case["frames"]] == [r[3] for r in adapter.ports[0].frame_records()]
    assert all(transport.check_fcs(f[4]) for f in case["frames"])
    assert case["expected"]["start_results"] == results


def test_generator_refuses_a_timing_dependent_case(tmp_path):
    from rnicmodel import gen
    scenario = host.scenario_basic(seed=3, queues=2)
    scenario.host = {"drop_link_after_bytes": 15000}
    with pytest.raises(SystemExit, match="depend on host setting"):
        gen.write_case(scenario, tmp_path, "test")


# ----------------------------------------------------------------------------
# Core reset and the peer's checks
# ----------------------------------------------------------------------------

def test_core_reset_keeps_generations_apart():
    scenario = host.scenario_basic(seed=12, queues=2, messages=1)
    adapter, results = run(scenario, HOST_SETTINGS[2])
    engine = adapter.ports[0]
    start = [s for s in scenario.steps if s["op"] == "start"][0]
    window = (start["table"], start["first"], start["last"], start["control"])
    before = engine.queue_status(0)["generation"]

    assert engine.start(0, *window) == "started"
    adapter.reset()
    assert engine.queue_status(0)["error_code"] == codes.RESET
    assert engine.queue_status(1)["error_code"] == 0
    for step in scenario.steps:
        if step["op"] == "context":
            engine.set_queue_context(step["queue"], step["dest_mac"], step["queue_pair"])
    assert engine.start(0, *window) == "started"
    adapter.run(host.HostModel(adapter.memory, 3))
    assert engine.queue_status(0)["generation"] == before + 1
    delivered = engine.peer.received(0)
    assert [g for g, p, f in delivered] == [before] * (len(delivered) // 2) + [before + 1] * (len(delivered) // 2)


def test_peer_drops_inconsistent_headers():
    peer = PeerModel()
    good = transport.data_frame(1, 2, transport.ONLY, 1, 5, 3, 0, 0x100, 7, 100, 0, bytes(100))
    assert len(peer.receive(good)) == 1
    for opcode, length, offset, payload in [(transport.FIRST, 100, 0, 100), (transport.ONLY, 100, 4, 96),
                                            (transport.ONLY, 100, 0, 99), (transport.LAST, 5000, 4096, 900)]:
        frame = transport.data_frame(1, 2, opcode, 1, 5, 3, 1, 0x100, 7, length, offset, bytes(payload))
        assert peer.receive(frame) == []
    assert peer.counters["bad_header"] == 4
    damaged = bytearray(good)
    damaged[20] ^= 1
    assert peer.receive(bytes(damaged)) == [] and peer.counters["bad_fcs"] == 1
