# ============================================================================
# test_top.py : self-checking top-level tests of rnic_top
# ============================================================================

import json
import os
import random
from pathlib import Path

import cocotb
from cocotb.triggers import RisingEdge, Timer

from rnicmodel import codes, host as hostmodel
from rnicmodel.descriptors import CONTROL_DONE_ALL, CONTROL_NO_INTERRUPT, WorkRequest

import regmap
from env import (PORTS, Harness, expect_scenario, message, new_scenario, now_ns)
from link import HostOptions

BUILD = Path(os.environ.get("TB_BUILD", Path(__file__).resolve().parents[2] / "build" / "tb"))
LINE_RATE_MB_S = 125.0 * 4096 / 4166
RATE_TOLERANCE = 200e-6


# ----------------------------------------------------------------------------
# Common flow
# ----------------------------------------------------------------------------

async def bring_up(dut, scenario, seed, host_options=None, model_host_options=None,
                   peer_options=None):
    """Reset, train, start the monitors and program the port MACs."""
    harness = Harness(dut, seed=seed, host_options=host_options or HostOptions(seed=seed),
                      model_host_options=dict(scenario.host, **(model_host_options or {})),
                      peer_options=dict(scenario.peer, **(peer_options or {})))
    await harness.power_up(scenario.memory.copy())
    harness.start_monitors()
    await harness.release_phys()
    await harness.configure_ports(scenario.port_macs)
    return harness


async def run_and_check(dut, scenario, seed, host_options=None, model_host_options=None,
                        timeout_ns=2_000_000):
    """The usual test: model expectation, the same steps on the adapter, every check."""
    expectation = expect_scenario(scenario, seed, **(model_host_options or {}))
    harness = await bring_up(dut, scenario, seed, host_options, model_host_options)
    harness.expect_frames(expectation)
    await harness.run_scenario(scenario, expectation, timeout_ns)
    harness.check_writes(expectation)
    await harness.check_queue_status(expectation)
    harness.finish()
    return harness, expectation


def short_message_scenario(name, seed, ports=range(PORTS), queues=3, messages=2,
                           lengths=(64, 700), segments=(1, 4)):
    scenario, rng, tables, data = new_scenario(name, seed)
    for port in ports:
        for queue in sorted(rng.sample(range(16), queues)):
            requests = [message(scenario.memory, data, rng, rng.randint(*lengths),
                                rng.randint(*segments), seed) for _ in range(messages)]
            window = hostmodel.chain_of(scenario.memory, tables, requests,
                                        per_table=rng.choice([3, 5, 128]),
                                        control=rng.choice([0, CONTROL_DONE_ALL]))
            scenario.context(queue, port=port)
            scenario.start(queue, window, port=port)
    scenario.run()
    return scenario


async def drift_clocks(dut, period_ns=20_000):
    """Move the link clock and the reference clock offsets back and forth."""
    steps = [(-150, 100.0), (0, 0.0), (150, -100.0), (0, 0.0)]
    while True:
        for link_ppm, ref_ppm in steps:
            dut.link_ppm_offset.value = link_ppm
            dut.ref_clock.offset_ppm.value = ref_ppm
            await Timer(period_ns, "ns")


# ----------------------------------------------------------------------------
# CI tests
# ----------------------------------------------------------------------------

@cocotb.test(timeout_time=4, timeout_unit="ms")
async def test_single_frame_smoke(dut):
    """One frame from two segments on port 0, compared byte for byte."""
    scenario, rng, tables, data = new_scenario("smoke", 1)
    request = message(scenario.memory, data, rng, 200, 2, 1)
    scenario.context(0, port=0)
    scenario.start(0, hostmodel.chain_of(scenario.memory, tables, [request]), port=0)
    scenario.run()
    await run_and_check(dut, scenario, 1, timeout_ns=1_000_000)


@cocotb.test(timeout_time=8, timeout_unit="ms")
async def test_short_frames(dut):
    """Short messages on all four ports and several queues, with stalls and drifting clocks."""
    seed = 2
    scenario = short_message_scenario("short_frames", seed)
    cocotb.start_soon(drift_clocks(dut))
    options = HostOptions(round_trip_ns=1500, stall_probability=0.03, stall_ns=(300, 3000),
                          seed=seed)
    await run_and_check(dut, scenario, seed, options,
                        {"cut": "random", "reorder": True, "stall_probability": 0.1})


@cocotb.test(timeout_time=8, timeout_unit="ms")
async def test_board_reset_clears_generation(dut):
    """After a board reset the first START of a queue opens generation 1 again."""
    for round_index in range(2):
        seed = 40 + round_index
        scenario, rng, tables, data = new_scenario(f"board_reset_{round_index}", seed)
        request = message(scenario.memory, data, rng, 300, 2, seed)
        scenario.context(0, port=0)
        scenario.start(0, hostmodel.chain_of(scenario.memory, tables, [request]), port=0)
        scenario.run()
        harness, expectation = await run_and_check(dut, scenario, seed)
        status = await harness.queue_status(0, 0)
        assert status["generation"] == 1, \
            f"round {round_index}: generation {status['generation']} after a board reset, expected 1"
        harness.stop()


# ----------------------------------------------------------------------------
# Splitting and completions
# ----------------------------------------------------------------------------

def data_requests_of(expectation):
    out = []
    for port, engine in expectation.adapter.ports.items():
        for tag, address, length in engine.requests:
            if (tag >> 6) & 1 == 0:
                out.append((port, address, length))
    return sorted(out)


@cocotb.test(timeout_time=10, timeout_unit="ms")
async def test_512_segments_every_offset(dut):
    """Segments of 512 bytes and more at every offset 0 to 15 across a page boundary (R5)."""
    seed = 5
    scenario, rng, tables, data = new_scenario("segments_512", seed)
    segments = []
    for offset in range(16):
        for length in (512, 512 + offset, 1024 + 3 * offset):
            address = data.take(length + 0x1000, align=0x1000, offset=0x1000 - 300 + offset)
            scenario.memory.fill_pattern(address, length, seed)
            segments.append((address, length))
    requests = [WorkRequest(0x5000 + k, k, segments[k:k + 4]) for k in range(0, len(segments), 4)]
    for port in range(PORTS):
        scenario.context(port, port=port)
        scenario.start(port, hostmodel.chain_of(scenario.memory, tables, requests[port::4],
                                                per_table=7), port=port)
    scenario.run()
    harness, expectation = await run_and_check(dut, scenario, seed,
                                               HostOptions(round_trip_ns=800, seed=seed))
    seen = sorted((r.port, r.address, r.length) for r in harness.driver.data_requests())
    want = data_requests_of(expectation)
    assert seen == want, (f"data read requests differ from the model: {len(seen)} seen, "
                          f"{len(want)} expected, first difference "
                          f"{next(((a, b) for a, b in zip(seen, want) if a != b), None)}")


@cocotb.test(timeout_time=20, timeout_unit="ms")
async def test_tiny_pieces_every_offset(dut):
    """Completions cut into 1 to 8-byte pieces at every word offset, throughput recorded (R4)."""
    seed = 4
    scenario, rng, tables, data = new_scenario("tiny_pieces", seed)
    for port in range(PORTS):
        requests = []
        for k in range(2):
            parts = []
            for offset in range(16):
                length = rng.randint(40, 200)
                address = data.take(length + 16, align=16, offset=offset)
                scenario.memory.fill_pattern(address, length, seed)
                parts.append((address, length))
            requests.append(WorkRequest(0x7000 + k, k, parts))
        scenario.context(0, port=port)
        scenario.start(0, hostmodel.chain_of(scenario.memory, tables, requests), port=port)
    scenario.run()
    options = HostOptions(piece_sizes=(1, 8), seed=seed)
    start = now_ns()
    harness, expectation = await run_and_check(dut, scenario, seed, options, {"cut": "random"})
    driver = harness.driver
    first = min(r.time_ns for r in driver.requests)
    last = max(f.time_ns for m in harness.monitors for f in m.frames)
    payload = sum(m.payload_bytes() for m in harness.monitors)
    figures = {"pieces": driver.cpl_packets_sent, "piece_bytes": driver.cpl_bytes_sent,
               "payload_bytes": payload, "first_request_ns": first, "last_frame_ns": last,
               "payload_mb_s": payload * 1000.0 / (last - first),
               "pieces_per_us": driver.cpl_packets_sent * 1000.0 / (last - first),
               "test_ns": now_ns() - start}
    dut._log.info("tiny pieces: %s", figures)
    BUILD.mkdir(parents=True, exist_ok=True)
    (BUILD / "tiny_pieces.json").write_text(json.dumps(figures, indent=2) + "\n")


@cocotb.test(timeout_time=10, timeout_unit="ms")
async def test_error_completion_one_queue(dut):
    """An error completion stops its queue only; other queues and ports go on (R3)."""
    seed = 6
    scenario = short_message_scenario("error_completion", seed, queues=2, messages=2,
                                      lengths=(600, 3000))
    rng = random.Random(seed)
    victim = next(step for step in scenario.steps if step["op"] == "start" and step["port"] == 1)
    table = victim["table"]
    gather = [a for a in range(table + 0x200, table + 0x200 + 32 * (victim["last"] + 1), 32)]
    # second gather descriptor of the first message: pick an address inside it
    from rnicmodel.descriptors import Descriptor
    entries = [Descriptor.unpack(scenario.memory.read(a, 32)) for a in gather]
    targets = [e for e in entries if not e.header and e.length > 16]
    bad = targets[0].src + rng.randrange(targets[0].length)
    scenario.host = {"error_addresses": {bad: 2}}
    harness, expectation = await run_and_check(dut, scenario, seed,
                                               HostOptions(round_trip_ns=500, seed=seed))
    status = await harness.queue_status(1, victim["queue"])
    assert status["stopped"] and status["error_code"] == codes.READ_ERROR, \
        f"queue {victim['queue']} of port 1 should stop with READ_ERROR, reads {status}"


# ----------------------------------------------------------------------------
# Fences: link down in mid-traffic, then a new START
# ----------------------------------------------------------------------------

def fence_scenarios(name, seed, fence_op="fence", ports=range(PORTS), queues=2):
    """Long first windows cut by a fence, then fresh windows after it.

    Returns the scenario of the whole sequence (for the model, with a fence step),
    the first part alone run to the end (its frames are optional), and the step lists
    of the two parts for the adapter.
    """
    scenario, rng, tables, data = new_scenario(name, seed)
    first, second = [], []
    chosen = {port: sorted(rng.sample(range(16), queues)) for port in ports}
    for port in ports:
        for queue in chosen[port]:
            requests = [message(scenario.memory, data, rng, rng.randint(3000, 9000),
                                rng.randint(1, 4), seed) for _ in range(3)]
            scenario.context(queue, port=port)
            scenario.start(queue, hostmodel.chain_of(scenario.memory, tables, requests),
                           port=port)
    first = list(scenario.steps)
    for port in ports:
        for queue in chosen[port]:
            requests = [message(scenario.memory, data, rng, rng.randint(64, 2000),
                                rng.randint(1, 3), seed) for _ in range(2)]
            scenario.context(queue, port=port)
            scenario.start(queue, hostmodel.chain_of(scenario.memory, tables, requests),
                           port=port)
    second = scenario.steps[len(first):]

    cut_off = hostmodel.Scenario(name + "_cut", scenario.memory, scenario.port_macs,
                                 steps=first + [{"op": "run"}])
    whole = hostmodel.Scenario(name, scenario.memory, scenario.port_macs,
                               steps=first + [{"op": fence_op}] + second + [{"op": "run"}])
    return whole, cut_off, first, second + [{"op": "run"}]


async def fence_test(dut, name, seed, trigger, fence_op="fence", host_options=None,
                     wait_first_frames=True, status_code=codes.LINK_DOWN, host_model_options=None):
    """First windows, a fence by trigger() in mid-traffic, then new windows checked exactly.

    host_model_options go to the host model that serves the adapter only, because the
    model run takes its fence from the scenario.
    """
    whole, cut_off, first, second = fence_scenarios(name, seed, fence_op)
    expectation = expect_scenario(whole, seed)
    partial = expect_scenario(cut_off, seed)
    harness = await bring_up(dut, whole, seed, host_options, host_model_options)
    harness.expect_frames(partial, optional=True)
    harness.expect_frames(expectation)

    # every first window is started before any completion, so the fence finds all running
    harness.driver.hold()
    await harness.run_scenario(whole, expectation, steps=first)
    harness.driver.release()

    # fence in mid-traffic
    if wait_first_frames:
        deadline = now_ns() + 500_000
        while not any(monitor.frames for monitor in harness.monitors):
            assert now_ns() < deadline, "no frame before the fence"
            await Timer(1000, "ns")
    downs = harness.driver.link_downs
    await trigger(harness)
    deadline = now_ns() + 3_000_000
    while harness.driver.link_downs == downs:
        assert now_ns() < deadline, "the link did not go down"
        await Timer(1000, "ns")
    await harness.driver.wait_up()
    fenced_at = now_ns()

    # every queue of the first part reads stopped with the fence code
    for port, queue in sorted(harness.started_queues):
        status = await harness.queue_status(port, queue)
        if not status["stopped"] or status["error_code"] != status_code:
            harness.error(f"port {port} queue {queue} after the fence reads {status}, expected "
                          f"STOPPED with code {status_code:#04x}")

    # new windows, a new generation from PSN 0
    await harness.configure_ports(whole.port_macs)
    await harness.run_scenario(whole, expectation, steps=second)
    harness.check_writes(expectation, cut_off=partial)
    await harness.check_queue_status(expectation)
    dut._log.info("fence: link down %d times, restarted at %.0f ns", harness.driver.link_downs,
                  fenced_at)
    return harness, expectation


@cocotb.test(timeout_time=20, timeout_unit="ms")
async def test_fence_then_start_new_generation(dut):
    """A link down fences every queue; the next START opens a new generation at PSN 0 (S1)."""
    async def trigger(harness):
        await harness.driver.alert(3000)
    harness, expectation = await fence_test(dut, "fence_generation", 7, trigger)
    for port, queue in sorted(harness.started_queues):
        status = await harness.queue_status(port, queue)
        want = expectation.adapter.ports[port].queue_status(queue)["generation"]
        if status["generation"] != want or want < 2:
            harness.error(f"port {port} queue {queue} generation {status['generation']}, "
                          f"expected {want}")
    harness.finish()


@cocotb.test(timeout_time=20, timeout_unit="ms")
async def test_completion_timeout_retrains(dut):
    """A completion that never comes times out, takes the link down and retrains (R3)."""
    async def trigger(harness):
        pass
    harness, expectation = await fence_test(
        dut, "completion_timeout", 8, trigger, wait_first_frames=False,
        host_options=HostOptions(drop_requests=(5,), seed=8))
    assert harness.driver.server.dropped, "no request was dropped"
    harness.finish()


@cocotb.test(timeout_time=20, timeout_unit="ms")
async def test_corrupt_completion_never_sent(dut):
    """A CPL with a flipped bit and a bad CRC takes the link down and reaches no frame (S5)."""
    async def trigger(harness):
        pass
    harness, expectation = await fence_test(
        dut, "corrupt_completion", 9, trigger, wait_first_frames=False,
        host_options=HostOptions(corrupt_packets=(40,), seed=9))
    assert harness.driver.server.corrupted, "no completion was corrupted"
    crc_errors = await harness.driver.read(regmap.LINK_CRC_ERRORS)
    if crc_errors < 1:
        harness.error(f"LINK_CRC_ERRORS reads {crc_errors} after a corrupted completion")
    harness.finish()


@cocotb.test(timeout_time=20, timeout_unit="ms")
async def test_link_drop_mid_message(dut):
    """The host drops the link inside a message; stale completions after retrain are discarded."""
    async def trigger(harness):
        pass
    seed = 10
    harness, expectation = await fence_test(
        dut, "link_drop", seed, trigger, wait_first_frames=False,
        host_options=HostOptions(seed=seed),
        host_model_options={"drop_link_after_bytes": 20_000, "stale_after_drop": True})
    stale = await harness.driver.read(regmap.LINK_STALE_CPL)
    dut._log.info("LINK_STALE_CPL reads %d, host model sent %d stale pieces", stale,
                  harness.host.counters["stale_pieces"])
    if harness.host.counters["stale_pieces"] and stale < 1:
        harness.error("stale completions were sent after the retrain but LINK_STALE_CPL reads 0")
    harness.finish()


# ----------------------------------------------------------------------------
# Resets of one clock domain alone
# ----------------------------------------------------------------------------

async def pll_unlock(harness, pll):
    """Drop a PLL's lock for one reference period, as a glitch on its input would."""
    cell = getattr(harness.dut.dut.clock_plls, pll)
    cell.locked.value = 0
    await Timer(1, "ns")


async def reset_domain_test(dut, domain, seed):
    if domain == "core":
        async def trigger(harness):
            harness.cut_window = (now_ns(), now_ns() + 2000)
            await pll_unlock(harness, "core_pll")
        fence_op, code = "reset", codes.RESET
    elif domain == "link_tx":
        async def trigger(harness):
            await pll_unlock(harness, "link_tx_pll")
        fence_op, code = "fence", codes.LINK_DOWN
    elif domain == "link_rx":
        async def trigger(harness):
            dut.link_clock_stop.value = 1
            await Timer(6000, "ns")
            dut.link_clock_stop.value = 0
        fence_op, code = "fence", codes.LINK_DOWN
    else:
        raise ValueError(domain)

    # A register read waits while the link is down, so it goes out as soon as the
    # link and its first credit allow, which is the first access after the release.
    async def early_read(harness):
        await RisingEdge(dut.bridge.link_active)
        return await harness.driver.read(regmap.GLOBAL_SCRATCH)

    async def traced_trigger(harness):
        await harness.driver.write(regmap.GLOBAL_SCRATCH, 0x5CA7_C4ED)
        await Timer(2000, "ns")
        harness.early = cocotb.start_soon(early_read(harness))
        await trigger(harness)

    harness, expectation = await fence_test(dut, f"reset_{domain}", seed, traced_trigger,
                                            fence_op=fence_op, status_code=code)
    value = await harness.early
    want = 0 if domain == "core" else 0x5CA7_C4ED
    if value != want:
        harness.error(f"first register read after the {domain} reset returned {value:#x}, "
                      f"expected {want:#x}")
    harness.finish()


@cocotb.test(timeout_time=20, timeout_unit="ms")
async def test_reset_domain_mid_traffic_core(dut):
    """PLL B unlock resets core_clk and eth_tx_clk alone in mid-traffic (R2)."""
    await reset_domain_test(dut, "core", 11)


@cocotb.test(timeout_time=20, timeout_unit="ms")
async def test_reset_domain_mid_traffic_link_tx(dut):
    """PLL A unlock resets link_tx_clk alone in mid-traffic (R2)."""
    await reset_domain_test(dut, "link_tx", 12)


@cocotb.test(timeout_time=20, timeout_unit="ms")
async def test_reset_domain_mid_traffic_link_rx(dut):
    """Forwarded clock loss resets link_rx_clk alone in mid-traffic (R2)."""
    await reset_domain_test(dut, "link_rx", 13)


@cocotb.test(timeout_time=20, timeout_unit="ms")
async def test_reset_domain_mid_traffic_eth_rx(dut):
    """RXC loss on port 1 resets its receiver alone; every port still finishes (R2)."""
    seed = 14
    scenario = short_message_scenario("reset_eth_rx", seed, queues=2, messages=3,
                                      lengths=(1000, 4000))
    expectation = expect_scenario(scenario, seed)
    harness = await bring_up(dut, scenario, seed, HostOptions(seed=seed))
    harness.expect_frames(expectation)
    steps = [s for s in scenario.steps if s["op"] != "run"]
    await harness.run_scenario(scenario, expectation, steps=steps)

    port = 1
    monitor = harness.monitors[port]
    deadline = now_ns() + 500_000
    while not monitor.frames:
        assert now_ns() < deadline, "no frame on port 1 before the reset"
        await Timer(1000, "ns")
    reset = dut.dut.eth_rx_reset
    dut.rxc_stop.value = 1 << port
    await Timer(5000, "ns")
    assert (int(reset.value) >> port) & 1, "port 1 receiver not in reset after losing RXC"
    dut.rxc_stop.value = 0

    # Acknowledgements stream back to back across the release, so one is on the
    # line in the first cycle after the receiver leaves reset.
    released = None
    while released is None:
        for frame in [f.data for f in monitor.frames[-1:]]:
            for answer in monitor.peer.receive(frame):
                monitor.send(answer)
        await Timer(600, "ns")
        if not (int(reset.value) >> port) & 1:
            released = now_ns()
        assert now_ns() < deadline + 2_000_000, "port 1 receiver never left reset"
    dut._log.info("port 1 receiver left reset at %.0f ns", released)
    await harness.wait_frames(expectation.run_counts[0], 3_000_000)
    await harness.wait_idle(3_000_000)
    harness.check_writes(expectation)
    await harness.check_queue_status(expectation)
    harness.finish()


# ----------------------------------------------------------------------------
# Descriptor checks and chain walking
# ----------------------------------------------------------------------------

def error_scenario(name, seed, builders):
    """One port: a faulty queue per builder beside a good queue."""
    scenario, rng, tables, data = new_scenario(name, seed)
    for queue, (build, options) in enumerate(builders):
        window = build(scenario, rng, tables, data, seed, **options)
        scenario.context(queue, port=0)
        scenario.start(queue, window, port=0)
    window = hostmodel.build_good(scenario, rng, tables, data, seed, count=3)
    scenario.context(len(builders), port=0)
    scenario.start(len(builders), window, port=0)
    scenario.run()
    return scenario


async def error_test(dut, name, seed, builders, codes_wanted):
    scenario = error_scenario(name, seed, builders)
    harness, expectation = await run_and_check(dut, scenario, seed,
                                               HostOptions(round_trip_ns=500, seed=seed))
    for queue, code in enumerate(codes_wanted):
        status = await harness.queue_status(0, queue)
        assert status["stopped"] and status["error_code"] == code, \
            f"queue {queue} should stop with {codes.NAMES[code]}, reads {status}"


@cocotb.test(timeout_time=10, timeout_unit="ms")
async def test_bad_magic(dut):
    """A descriptor without the 0xAD4B magic stops its queue with BAD_MAGIC."""
    await error_test(dut, "bad_magic", 15, [(hostmodel.build_bad_magic, {})], [codes.BAD_MAGIC])


@cocotb.test(timeout_time=10, timeout_unit="ms")
async def test_zero_length(dut):
    """A zero-length descriptor stops its queue with ZERO_LENGTH."""
    await error_test(dut, "zero_length", 16, [(hostmodel.build_zero_length, {})],
                     [codes.ZERO_LENGTH])


@cocotb.test(timeout_time=10, timeout_unit="ms")
async def test_length_mismatch(dut):
    """Gathers longer and shorter than the header's length stop with LENGTH_MISMATCH."""
    await error_test(dut, "length_mismatch", 17,
                     [(hostmodel.build_length_mismatch, {"short": True}),
                      (hostmodel.build_length_mismatch, {"short": False})],
                     [codes.LENGTH_MISMATCH, codes.LENGTH_MISMATCH])


@cocotb.test(timeout_time=10, timeout_unit="ms")
async def test_chain_loops(dut):
    """Loops to the first table, to a later table and to itself are caught in bound (R6)."""
    builders = [(hostmodel.build_chain_loop, dict(zip(("before", "loop"),
                                                      hostmodel.loop_shape(kind))))
                for kind in ("first", "later", "self")]
    await error_test(dut, "chain_loops", 18, builders, [codes.CHAIN_LOOP] * 3)


@cocotb.test(timeout_time=10, timeout_unit="ms")
async def test_table_ring_restart(dut):
    """Two tables reused in a ring and restarted with START stream without a loop error (R6)."""
    scenario = hostmodel.scenario_table_ring(19)
    scenario.port_macs = {0: hostmodel.PORT_MAC}
    harness, expectation = await run_and_check(dut, scenario, 19)
    status = await harness.queue_status(0, 0)
    assert not status["stopped"] and status["error_code"] == 0, f"queue 0 reads {status}"


@cocotb.test(timeout_time=10, timeout_unit="ms")
async def test_third_start_rejected(dut):
    """A START while one is pending is rejected and reported; the pending window is kept (S6)."""
    seed = 20
    scenario = hostmodel.scenario_pending_doorbell(seed)
    expectation = expect_scenario(scenario, seed)
    assert expectation.results[:3] == ["started", "pending", "rejected"], expectation.results
    harness = await bring_up(dut, scenario, seed, HostOptions(round_trip_ns=2000, seed=seed))
    harness.expect_frames(expectation)
    starts = 0
    runs = 0
    for step in scenario.steps:
        if step["op"] == "context":
            await harness.set_context(step)
        elif step["op"] == "start":
            await harness.start_queue(step)
            starts += 1
            if starts == 3:
                status = await harness.queue_status(0, 0)
                if not (status["running"] and status["pending"] and status["start_rejected"]):
                    harness.error(f"after the third START QUEUE_STATUS reads {status}, expected "
                                  f"RUNNING, PENDING and START_REJECTED")
                rejects = await harness.driver.read(regmap.port_register(0, regmap.PORT_REJECTS))
                if rejects != 1:
                    harness.error(f"PORT_REJECTS reads {rejects} after one rejected START")
        elif step["op"] == "run":
            await harness.wait_frames(expectation.run_counts[runs], 3_000_000)
            await harness.wait_idle(3_000_000)
            runs += 1
    harness.check_writes(expectation)
    await harness.check_queue_status(expectation)
    harness.finish()


@cocotb.test(timeout_time=10, timeout_unit="ms")
async def test_status_writeback_done_all(dut):
    """Status entries with and without done-all, interrupts with and without no-interrupt."""
    seed = 21
    scenario, rng, tables, data = new_scenario("status_writeback", seed)
    for port in range(2):
        for queue, control in enumerate((0, CONTROL_DONE_ALL, CONTROL_NO_INTERRUPT,
                                         CONTROL_DONE_ALL | CONTROL_NO_INTERRUPT)):
            requests = [message(scenario.memory, data, rng, rng.randint(64, 1500),
                                rng.randint(1, 3), seed) for _ in range(3)]
            scenario.context(queue, port=port)
            scenario.start(queue, hostmodel.chain_of(scenario.memory, tables, requests,
                                                     per_table=4, control=control), port=port)
    scenario.run()
    harness, expectation = await run_and_check(dut, scenario, seed,
                                               HostOptions(round_trip_ns=500, seed=seed))
    interrupts = sum(len(e.interrupts) for e in expectation.adapter.ports.values())
    statuses = sum(len(e.status_writes) for e in expectation.adapter.ports.values())
    dut._log.info("status writes %d, interrupts %d, all matched", statuses, interrupts)
    assert interrupts and statuses, "the scenario wrote no status entry or interrupt"


# ----------------------------------------------------------------------------
# Management, flash and counters
# ----------------------------------------------------------------------------

async def idle_harness(dut, seed):
    scenario, rng, tables, data = new_scenario("idle", seed)
    return await bring_up(dut, scenario, seed)


async def flash_command(harness, command, timeout_ns=2_000_000):
    """Run one flash command and return FLASH_STATUS once it is no longer busy."""
    driver = harness.driver
    await driver.write(regmap.FLASH_COMMAND, command)
    deadline = now_ns() + timeout_ns
    while True:
        status = await driver.read(regmap.FLASH_STATUS)
        if not status & regmap.FLASH_BUSY:
            return status
        assert now_ns() < deadline, f"flash command {command:#x} still busy after {timeout_ns} ns"
        await Timer(1000, "ns")


async def flash_wait_ready(harness, timeout_ns=3_000_000):
    """Poll the flash's own WIP bit with READ_STATUS."""
    deadline = now_ns() + timeout_ns
    while True:
        status = await flash_command(harness, regmap.FLASH_READ_STATUS)
        if not (status >> 8) & 1:
            return status
        assert now_ns() < deadline, "flash WIP still set"
        await Timer(5000, "ns")


async def flash_read(harness, address, length):
    driver = harness.driver
    await driver.write(regmap.FLASH_ADDRESS, address)
    await driver.write(regmap.FLASH_LENGTH, length)
    status = await flash_command(harness, regmap.FLASH_READ)
    assert not status & 0xE, f"flash READ at {address:#x} refused, FLASH_STATUS {status:#x}"
    data = b""
    for _ in range(-(-length // 4)):
        data += (await driver.read(regmap.FLASH_DATA)).to_bytes(4, "little")
    return data[:length]


async def flash_program(harness, address, data):
    driver = harness.driver
    for k in range(0, len(data), 4):
        await driver.write(regmap.FLASH_DATA, int.from_bytes(data[k:k + 4].ljust(4, b"\0"), "little"))
    await driver.write(regmap.FLASH_ADDRESS, address)
    await driver.write(regmap.FLASH_LENGTH, len(data))
    await flash_command(harness, regmap.FLASH_WRITE_ENABLE)
    return await flash_command(harness, regmap.FLASH_PROGRAM)


@cocotb.test(timeout_time=20, timeout_unit="ms")
async def test_flash_golden_protected(dut):
    """A field update through the registers lands, a write into the golden sectors is refused (R1)."""
    harness = await idle_harness(dut, 50)
    flash = dut.flash

    # identification
    await flash_command(harness, regmap.FLASH_READ_ID)
    ident = await harness.driver.read(regmap.FLASH_DATA) & 0xFFFFFF
    assert ident == 0x184000, f"READ_ID gave {ident:#08x}, expected bytes 00 40 18"

    # golden image and jump table refused
    payload = bytes(range(0x40, 0x50))
    status = await flash_program(harness, regmap.GOLDEN_BASE + 0x100, payload)
    assert status & regmap.FLASH_PROTECTED, f"PROGRAM into the golden image not refused: {status:#x}"
    await harness.driver.write(regmap.FLASH_ADDRESS, 0xFFF000)
    await flash_command(harness, regmap.FLASH_WRITE_ENABLE)
    status = await flash_command(harness, regmap.FLASH_ERASE_SECTOR)
    assert status & regmap.FLASH_PROTECTED, f"erase of the jump table not refused: {status:#x}"
    refused = await harness.driver.read(regmap.FLASH_REFUSED)
    assert refused == 2, f"FLASH_REFUSED reads {refused}, expected 2"
    assert int(flash.program_count.value) == 0 and int(flash.erase_count.value) == 0, \
        "a refused command reached the flash"
    golden = await flash_read(harness, regmap.GOLDEN_BASE + 0x100, 16)
    assert golden == b"\xff" * 16, f"golden image changed: {golden.hex()}"

    # field update of one sector
    await harness.driver.write(regmap.FLASH_ADDRESS, 0x001000)
    await flash_command(harness, regmap.FLASH_WRITE_ENABLE)
    status = await flash_command(harness, regmap.FLASH_ERASE_SECTOR)
    assert not status & 0xE, f"field sector erase refused: {status:#x}"
    await flash_wait_ready(harness)
    status = await flash_program(harness, 0x001010, payload)
    assert not status & 0xE, f"field PROGRAM refused: {status:#x}"
    await flash_wait_ready(harness)
    back = await flash_read(harness, 0x001010, 16)
    assert back == payload, f"field update read back {back.hex()}, wrote {payload.hex()}"
    errors = int(flash.protocol_errors.value)
    assert errors == 0, f"the flash model counted {errors} protocol or timing faults"
    harness.finish()


@cocotb.test(timeout_time=10, timeout_unit="ms")
async def test_mdio_frames(dut):
    """MDIO write and read frames on both buses; with no PHY a read returns 0xFFFF and NO_RESPONSE."""
    harness = await idle_harness(dut, 51)
    driver = harness.driver

    async def settle():
        deadline = now_ns() + 200_000
        while True:
            status = await driver.read(regmap.MDIO_STATUS)
            if not (status >> 16) & 1:
                return status
            assert now_ns() < deadline, "MDIO frame still busy"
            await Timer(2000, "ns")

    async def frame(command):
        await driver.write(regmap.MDIO_COMMAND, command)
        return await settle()

    for bus in range(2):
        toggles = 0
        watch_mdc = dut.eth_mdc
        await driver.write(regmap.MDIO_COMMAND, 1 << 27 | bus << 26 | 1 << 21 | 2 << 16 | 0x1234)
        before = int(watch_mdc.value) >> bus & 1
        for _ in range(40):
            await Timer(300, "ns")
            now_level = int(watch_mdc.value) >> bus & 1
            toggles += now_level != before
            before = now_level
        assert toggles > 10, f"MDC[{bus}] did not toggle during a write frame"
        await settle()
        status = await frame(bus << 26 | 1 << 21 | 2 << 16)
        assert status & 0xFFFF == 0xFFFF and (status >> 18) & 1, \
            f"read frame on bus {bus} without a PHY gave MDIO_STATUS {status:#x}"
    harness.finish()


@cocotb.test(timeout_time=10, timeout_unit="ms")
async def test_counters_match_traffic(dut):
    """Frame, message and ACK counters agree with the frames the model sends."""
    seed = 52
    scenario = short_message_scenario("counters", seed, ports=range(2), queues=2, messages=2)
    harness, expectation = await run_and_check(dut, scenario, seed)
    driver = harness.driver
    for port in range(2):
        records = expectation.adapter.ports[port].frame_records()
        for queue in sorted({q for p, q in harness.started_queues if p == port}):
            frames = sum(1 for r in records if r[0] == queue)
            sent = await driver.read(regmap.queue_counter(port, queue, regmap.QUEUE_FRAMES_SENT))
            done = await driver.read(regmap.queue_counter(port, queue, regmap.QUEUE_MESSAGES_DONE))
            if sent != frames or done != 2:
                harness.error(f"port {port} queue {queue}: QUEUE_FRAMES_SENT {sent} (expected "
                              f"{frames}), QUEUE_MESSAGES_DONE {done} (expected 2)")
        monitor = harness.monitors[port]
        sent = await driver.read(regmap.port_counter(port, regmap.PORT_FRAMES_SENT))
        acks = await driver.read(regmap.port_counter(port, regmap.RX_ACKS))
        drops = [await driver.read(regmap.port_counter(port, offset)) for offset in
                 (regmap.RX_DROP_FCS, regmap.RX_DROP_DESTINATION, regmap.RX_DROP_ETHERTYPE,
                  regmap.RX_DROP_OPCODE, regmap.RX_ACK_OVERFLOW)]
        if sent != len(monitor.frames) or acks != monitor.acks_sent - monitor.acks_before \
                or any(drops):
            harness.error(f"port {port}: PORT_FRAMES_SENT {sent} (wire {len(monitor.frames)}), "
                          f"RX_ACKS {acks} (sent {monitor.acks_sent - monitor.acks_before}), "
                          f"drops {drops}")
    harness.finish()


# ----------------------------------------------------------------------------
# Rates, outside CI
# ----------------------------------------------------------------------------

def record_rate(name, figures):
    path = BUILD / "rates.json"
    data = json.loads(path.read_text()) if path.exists() else {}
    data[name] = figures
    data["line_rate_mb_s"] = round(LINE_RATE_MB_S, 3)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(data, indent=2, sort_keys=True) + "\n")


def port_rates(harness):
    """Payload rate of each port between the end of its first and its last frame, and the
    longest time between two frame ends with the time it ended."""
    rates, gaps = {}, {}
    for monitor in harness.monitors:
        frames = monitor.frames
        if len(frames) < 2:
            rates[monitor.port] = None
            continue
        span = frames[-1].time_ns - frames[0].time_ns
        payload = sum(int.from_bytes(f.data[38:40], "big") for f in frames[1:])
        rates[monitor.port] = payload * 1000.0 / span
        gap, at = max((b.time_ns - a.time_ns, b.time_ns) for a, b in zip(frames, frames[1:]))
        gaps[monitor.port] = {"ns": round(gap, 1), "ended_at_ns": round(at, 1)}
    return rates, gaps


async def rate_test(dut, name, seed, queues, messages, shortest, promised):
    scenario = hostmodel.scenario_rate(seed, ports=PORTS, queues=queues, messages=messages,
                                       shortest=shortest)
    options = HostOptions(round_trip_ns=10_000, seed=seed)
    started = now_ns()
    harness, expectation = await run_and_check(dut, scenario, seed, options, {"cut": "64"},
                                               timeout_ns=20_000_000)
    rates, gaps = port_rates(harness)
    figures = {"queues_per_port": queues, "messages_per_queue": messages,
               "longest_frame_to_frame": {str(p): g for p, g in gaps.items()},
               "shortest_segment": shortest, "round_trip_ns": 10_000,
               "ports_mb_s": {str(p): (round(r, 3) if r else None) for p, r in rates.items()},
               "frames_per_port": {str(m.port): len(m.frames) for m in harness.monitors},
               "simulated_ns": now_ns() - started, "promised": promised}
    record_rate(name, figures)
    dut._log.info("%s: %s", name, figures)
    if promised:
        floor = LINE_RATE_MB_S * (1 - RATE_TOLERANCE)
        slow = {p: r for p, r in rates.items() if r is None or r < floor}
        assert not slow, f"ports below {floor:.3f} MB/s: {slow}"


@cocotb.test(timeout_time=60, timeout_unit="ms")
async def test_rate_all_queues(dut):
    """All four ports at line rate, 16 queues each, 4,096-byte messages of 256 B+ segments (R8)."""
    await rate_test(dut, "all_queues", 31, queues=16, messages=2, shortest=256, promised=True)


@cocotb.test(timeout_time=60, timeout_unit="ms")
async def test_rate_one_queue_per_port(dut):
    """One active queue per port holds line rate with continuous descriptor refill (R8)."""
    await rate_test(dut, "one_queue_per_port", 32, queues=1, messages=24, shortest=256,
                    promised=True)


@cocotb.test(timeout_time=60, timeout_unit="ms")
async def test_rate_segments_128(dut):
    """Segments of 128 bytes and more, measured and listed, not promised."""
    await rate_test(dut, "segments_128", 33, queues=4, messages=4, shortest=128, promised=False)


@cocotb.test(timeout_time=60, timeout_unit="ms")
async def test_rate_segments_64(dut):
    """Segments of 64 bytes and more, measured and listed, not promised."""
    await rate_test(dut, "segments_64", 34, queues=4, messages=4, shortest=64, promised=False)
