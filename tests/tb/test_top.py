# ============================================================================
# test_top.py : self-checking top-level tests of rnic_top
# ============================================================================

import bisect
import fcntl
import json
import math
import os
import random
import sys
from collections import Counter, defaultdict, deque
from dataclasses import replace
from pathlib import Path

import cocotb
from cocotb.triggers import FallingEdge, RisingEdge, Timer, ValueChange

from rnicmodel import codes, host as hostmodel, link as linkmodel, transport
from rnicmodel.descriptors import (CONTROL_DONE_ALL, CONTROL_NO_INTERRUPT, Descriptor,
                                   WorkRequest, build_table, link_descriptor)
from rnicmodel.peer import PEER_MAC, PeerModel

import regmap
from env import (MIN_GAP_BYTES, PLANT, PORTS, Expectation, Harness, expect_scenario, message,
                 new_scenario, now_ns, segment_maker)
from link import SERVE_INTERVAL_NS, CompletionServer, HostOptions, read_ends, zero_piece_problems
from placement import EventLog, Probe
from scoreboard import frame_key
from wire_checks import (GBN_TICK_NS, MODERATION_TICK_NS, SPARE_WEIGHT, chain_ended, common_window,
                         delivered_problems, early_write_problems, heavy_settled_from,
                         heavy_turn_problems, interrupt_delay, interrupt_delay_problems,
                         queue_sequences, replay_delay_problems, replay_problems,
                         round_robin_skips, turn_runs, write_order_problems, wrr_order,
                         wrr_problems)

sys.path.insert(0, str(Path(__file__).resolve().parent / "scripts"))
from check_rates import ZERO_PIECE_READS, doorbell_rows, random_order_judgement

BUILD = Path(os.environ.get("TB_BUILD", Path(__file__).resolve().parents[2] / "build" / "tb"))
LINE_RATE_MB_S = 125.0 * 4096 / 4166
RATE_TOLERANCE = 200e-6
WIRE_NS_PER_BYTE = 8.0


# ----------------------------------------------------------------------------
# Common flow
# ----------------------------------------------------------------------------

async def bring_up(dut, scenario, seed, host_options=None, model_host_options=None,
                   peer_options=None, prepare=None):
    """Reset, train, start the monitors and program the port MACs. prepare(harness), if
    given, runs before the reset, so that frames already on the wire can be expected."""
    harness = Harness(dut, seed=seed, host_options=host_options or HostOptions(seed=seed),
                      model_host_options=dict(scenario.host, **(model_host_options or {})),
                      peer_options=dict(scenario.peer, **(peer_options or {})))
    if prepare is not None:
        prepare(harness)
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

def fence_scenarios(name, seed, fence_op="fence", ports=range(PORTS), queues=2,
                    lengths=(3000, 9000)):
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
            requests = [message(scenario.memory, data, rng, rng.randint(*lengths),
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


async def check_fence_status(harness, partial, down_ns, status_code):
    """A queue still running at the link down reads STOPPED with the fence code. One whose
    chain had ended, its last status entry already written, reads idle."""
    seen = [(write.time_ns, write.address, write.value) for write in harness.driver.writes]
    running = 0
    for port, queue in sorted(harness.started_queues):
        engine = partial.adapter.ports[port]
        ended = chain_ended(engine.host_writes, seen, queue, down_ns)
        if PLANT == "fence-status":
            ended = not ended
        generation = engine.queue_status(queue)["generation"]
        want = {"running": False, "pending": False, "stopped": not ended,
                "error_code": 0 if ended else status_code, "generation": generation}
        running += not ended
        status = await harness.queue_status(port, queue)
        if any(int(status[name]) != int(value) for name, value in want.items()):
            harness.error(f"port {port} queue {queue} after the fence reads {status}, expected "
                          + ("idle, its chain having ended before the link down" if ended else
                             f"STOPPED with code {status_code:#04x}"))
        elif ended:
            addresses = {address for kind, address, value, owner in engine.host_writes
                         if owner == queue}
            harness.log.info("port %d queue %d ended its chain before the link down at %.0f ns "
                             "and reads idle, its writes: %s", port, queue, down_ns,
                             ", ".join(f"{value:#x} at {address:#x} at {time_ns:.0f} ns"
                                       for time_ns, address, value in seen
                                       if address in addresses and time_ns < down_ns))
    if not running:
        harness.error("every queue had ended its chain before the link down, so the fence "
                      "code was never read")


async def fence_test(dut, name, seed, trigger, fence_op="fence", host_options=None,
                     wait_first_frames=True, status_code=codes.LINK_DOWN, host_model_options=None,
                     reconfigure=True, lengths=(3000, 9000)):
    """First windows, a fence by trigger() in mid-traffic, then new windows checked exactly.

    host_model_options go to the host model that serves the adapter only, because the
    model run takes its fence from the scenario. Without reconfigure, no register but
    the queue windows is written after the link down.
    """
    whole, cut_off, first, second = fence_scenarios(name, seed, fence_op, lengths=lengths)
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
    down_ns = harness.driver.down_times[downs]
    await harness.driver.wait_up()
    fenced_at = now_ns()

    # fence status of the first part
    await check_fence_status(harness, partial, down_ns, status_code)

    # new windows, a new generation from PSN 0
    if reconfigure:
        await harness.configure_ports(whole.port_macs)
        steps = second
    else:
        steps = [step for step in second if step["op"] != "context"]
    await harness.run_scenario(whole, expectation, steps=steps)
    harness.check_writes(expectation, cut_off=partial, fenced_ns=down_ns)
    sides = defaultdict(list)
    for write in harness.driver.writes:
        sides[write.address].append(write.time_ns)
    for address, times in sorted(sides.items()):
        if min(times) < down_ns < max(times):
            dut._log.info("%#x written on both sides of the link down at %.0f ns, at %s", address,
                          down_ns, ", ".join(f"{time_ns:.0f}" for time_ns in times))
    await harness.check_queue_status(expectation)
    dut._log.info("fence: link down %d times, restarted at %.0f ns", harness.driver.link_downs,
                  fenced_at)
    harness.down_ns = down_ns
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


def messages_cut(harness, down_ns):
    """Messages with a frame on the wire before down_ns and their last frame not, as
    (port, source queue, generation, message offset of the last frame seen)."""
    cut = []
    for monitor in harness.monitors:
        last = {}
        for frame in monitor.frames:
            key = frame_key(frame.data)
            if key is None or frame.time_ns >= down_ns:
                continue
            opcode = frame.data[14]
            offset = int.from_bytes(frame.data[42:46], "big")
            if opcode in (transport.FIRST, transport.MIDDLE):
                last[key[:2]] = offset
            else:
                last.pop(key[:2], None)
        cut += [(monitor.port, queue, generation, offset)
                for (queue, generation), offset in sorted(last.items())]
    return cut


@cocotb.test(timeout_time=20, timeout_unit="ms")
async def test_link_drop_between_frames(dut):
    """The host drops the link after a frame of a multi-frame message has left and before the
    message ends: no partial frame, LINK_DOWN in every running queue, a retrain without any
    register written, and a new START opens a new generation."""
    seed = 22

    # The drop comes with the next piece that the host serves after the first frame of a
    # multi-frame message has reached the wire.
    async def trigger(harness):
        deadline = now_ns() + 2_000_000
        while not any(frame.data[14] in (transport.FIRST, transport.MIDDLE)
                      for monitor in harness.monitors for frame in monitor.frames
                      if frame_key(frame.data)):
            assert now_ns() < deadline, "no frame of a multi-frame message reached the wire"
            await Timer(200, "ns")
        harness.host.drop_after = harness.host.served_bytes

    harness, expectation = await fence_test(
        dut, "link_drop_between", seed, trigger, wait_first_frames=False,
        host_options=HostOptions(seed=seed), host_model_options={"stale_after_drop": True},
        reconfigure=False, lengths=(9000, 16000))

    cut = messages_cut(harness, harness.down_ns)
    dut._log.info("messages cut between frames by the link down at %.0f ns: %s",
                  harness.down_ns, cut)
    if not cut:
        harness.error(f"no message had a frame on the wire and its last frame not at the link "
                      f"down at {harness.down_ns:.0f} ns, so the case was not reached")
    for port, queue in sorted(harness.started_queues):
        status = await harness.queue_status(port, queue)
        want = expectation.adapter.ports[port].queue_status(queue)["generation"]
        if status["generation"] != want or want < 2:
            harness.error(f"port {port} queue {queue} generation {status['generation']}, "
                          f"expected {want}")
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

    # A posted register write can wait in the bridge behind completions, and a link down
    # there drops it, so the value is read back before the reset.
    async def traced_trigger(harness):
        if PLANT != "scratch-unwritten":
            await harness.driver.write(regmap.GLOBAL_SCRATCH, 0x5CA7_C4ED)
        value = await harness.driver.read(regmap.GLOBAL_SCRATCH)
        if value != 0x5CA7_C4ED:
            harness.error(f"SCRATCH reads {value:#x} before the {domain} reset, expected "
                          f"0x5ca7c4ed")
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
# Weighted round-robin
# ----------------------------------------------------------------------------

# The host round trip is longer than the wire time of the 4,096-byte read window, so the
# reads set the pace. A port then holds few frames between grant and acknowledgement, and
# no queue meets its WINDOW while the others wait.
# Open in the specification: whether a queue at its WINDOW counts as ready, so it is avoided.
WRR_ROUND_TRIP_NS = 40_000


def weighted_context(scenario, queue, weight, port=0):
    scenario.context(queue, port=port)
    scenario.steps[-1]["weight"] = weight


def backlog(scenario, tables, data, rng, seed, messages):
    """Messages of two or three frames from two segments each, and their START window."""
    requests = [message(scenario.memory, data, rng,
                        4096 * rng.choice((1, 1, 2)) + rng.randint(64, 1500), 2, seed)
                for _ in range(messages)]
    return requests, hostmodel.chain_of(scenario.memory, tables, requests)


def frame_addresses(requests):
    """Host address of the first byte of every frame of the requests, in PSN order."""
    out = []
    for request in requests:
        for offset in range(0, request.message_length, 4096):
            position = offset
            for address, length in request.segments:
                if position < length:
                    out.append(address + position)
                    break
                position -= length
    return out


def port_grants(harness, port):
    """(queue, PSN) of the port's data frames in wire order, which is the grant order
    while no frame is replayed. A replay fails the test, because the order then says
    nothing about the grants."""
    frames = [frame_key(frame.data) for frame in harness.monitors[port].frames]
    frames = [(key[0] - 16 * port, key[2]) for key in frames if key]
    repeated = [frame for frame, count in Counter(frames).items() if count > 1]
    if repeated:
        harness.error(f"port {port}: frames {repeated[:8]} were sent more than once")
    return frames


@cocotb.test(timeout_time=20, timeout_unit="ms")
async def test_wrr_weights_share(dut):
    """Three queues of weights 3, 1 and 2 with long backlogs, started together: turns of up
    to the weight in frames, in ascending queue order, and shares of 3:1:2."""
    seed = 80
    weights = {1: 3, 6: 1, 11: 2}
    messages = {1: 10, 6: 6, 11: 8}
    scenario, rng, tables, data = new_scenario("wrr_share", seed, ports=1)
    for queue, weight in weights.items():
        window = backlog(scenario, tables, data, rng, seed, messages[queue])[1]
        weighted_context(scenario, queue, weight)
        scenario.start(queue, window)
    scenario.run()
    expectation = expect_scenario(scenario, seed)
    harness = await bring_up(dut, scenario, seed,
                             HostOptions(round_trip_ns=WRR_ROUND_TRIP_NS, seed=seed))
    harness.expect_frames(expectation)

    # every START is taken before any descriptor returns
    harness.driver.hold()
    await harness.run_scenario(scenario, expectation, steps=scenario.steps[:-1])
    harness.driver.release()
    await harness.run_scenario(scenario, expectation, timeout_ns=6_000_000,
                               steps=scenario.steps[-1:])

    grants = [queue for queue, psn in port_grants(harness, 0)]
    start, end = common_window(grants, list(weights))
    dut._log.info("port 0 grants %s, all three queues ready from grant %d to %d", grants,
                  start, end)
    if end - start < 24:
        harness.error(f"only {end - start} grants while all three queues had frames, "
                      f"fewer than four rounds")
    for problem in wrr_problems(grants[start:end], weights, "port 0"):
        harness.error(problem)
    harness.check_writes(expectation)
    await harness.check_queue_status(expectation)
    harness.finish()


@cocotb.test(timeout_time=20, timeout_unit="ms")
async def test_wrr_weight_zero_and_restart(dut):
    """Weights 0 and 1 alternate. A START held as pending with weight 2 changes the share to
    2:1 at once, and a rejected START with weight 4 changes nothing."""
    seed = 81
    first, second = 3, 8
    scenario, rng, tables, data = new_scenario("wrr_restart", seed, ports=1)
    old_chain, window = backlog(scenario, tables, data, rng, seed, 9)
    weighted_context(scenario, first, 0)
    scenario.start(first, window)
    other_chain, window = backlog(scenario, tables, data, rng, seed, 18)
    weighted_context(scenario, second, 1)
    scenario.start(second, window)
    head = len(scenario.steps)
    new_chain, window = backlog(scenario, tables, data, rng, seed, 3)
    weighted_context(scenario, first, 2)
    scenario.start(first, window)
    window = backlog(scenario, tables, data, rng, seed, 2)[1]
    weighted_context(scenario, first, 4)
    scenario.start(first, window)
    scenario.run()
    expectation = expect_scenario(scenario, seed)
    assert expectation.results == ["started", "started", "pending", "rejected"], \
        expectation.results

    harness = await bring_up(dut, scenario, seed,
                             HostOptions(round_trip_ns=WRR_ROUND_TRIP_NS, seed=seed))
    harness.expect_frames(expectation)
    harness.driver.hold()
    await harness.run_scenario(scenario, expectation, steps=scenario.steps[:head])
    harness.driver.release()
    deadline = now_ns() + 2_000_000
    while len(harness.monitors[0].frames) < 10:
        assert now_ns() < deadline, "fewer than 10 frames before the second START"
        await Timer(1000, "ns")

    # pending START with weight 2, then a rejected one with weight 4
    changed_ns = now_ns()
    await harness.run_scenario(scenario, expectation, steps=scenario.steps[head:head + 2])
    status = await harness.queue_status(0, first)
    taken_ns = now_ns()
    if not (status["running"] and status["pending"]) or status["start_rejected"]:
        harness.error(f"after the second START queue {first} reads {status}, expected RUNNING "
                      f"and PENDING")
    await harness.run_scenario(scenario, expectation, steps=scenario.steps[head + 2:head + 4])
    status = await harness.queue_status(0, first)
    if not (status["running"] and status["pending"] and status["start_rejected"]):
        harness.error(f"after the third START queue {first} reads {status}, expected RUNNING, "
                      f"PENDING and START_REJECTED")
    rejects = await harness.driver.read(regmap.port_register(0, regmap.PORT_REJECTS))
    if rejects != 1:
        harness.error(f"PORT_REJECTS reads {rejects} after one rejected START")
    await harness.run_scenario(scenario, expectation, timeout_ns=6_000_000,
                               steps=scenario.steps[-1:])

    # A frame's first read request is issued after its grant, and at most one grant made
    # before the START can still be issuing then.
    addresses = {first: frame_addresses(old_chain + new_chain),
                 second: frame_addresses(other_chain)}
    requested = {}
    for request in harness.driver.data_requests(0):
        requested.setdefault(request.address, request.time_ns)
    frames = port_grants(harness, 0)
    grants = [queue for queue, psn in frames]
    times = [requested.get(addresses[queue][psn], float("inf")) for queue, psn in frames]
    old_frames = len(frame_addresses(old_chain))
    old_end = next((k + 1 for k, (queue, psn) in enumerate(frames)
                    if queue == first and psn == old_frames - 1), 0)
    start, end = common_window(grants[:old_end], [first, second])
    before = [grants[k] for k in range(start, end) if times[k] < changed_ns]
    after_start = next((k for k in range(start, end) if times[k] > taken_ns), end) + 1
    after_start = next((k + 1 for k in range(after_start, end) if grants[k] == second), end)
    after = grants[after_start:old_end]
    dut._log.info("port 0 grants %s; weights 0 and 1 up to grant %d, weight 2 from grant %d to "
                  "%d", grants, start + len(before), after_start, old_end)
    for name, window, weights, opening in (
            ("before the second START", before, {first: 0, second: 1}, None),
            ("after the second START", after, {first: 2, second: 1}, first)):
        if len(window) < 6:
            harness.error(f"port 0 {name}: only {len(window)} grants with both queues ready")
        for problem in wrr_problems(window, weights, f"port 0 {name}", first=opening):
            harness.error(problem)
    harness.check_writes(expectation)
    await harness.check_queue_status(expectation)
    harness.finish()


# Each port writes its START after the first read of a different frame of a turn, from
# the first to the fourth, once four turns of its heavy queue have been read.
CHANGE_POSITIONS = (1, 2, 3, 4)


@cocotb.test(timeout_time=20, timeout_unit="ms")
async def test_wrr_weight_change_in_turn(dut):
    """A START held as pending changes the weight of a running queue from 4 to 2 inside one
    of its turns, on each port after a different frame of the turn. The turn under way
    keeps its 4 frames and the later turns take 2 (Spec. 6.1)."""
    seed = 82
    heavy, light = 2, 9
    scenario, rng, tables, data = new_scenario("wrr_change", seed)
    chains = {}
    for port in range(PORTS):
        old_chain, window = backlog(scenario, tables, data, rng, seed, 14)
        weighted_context(scenario, heavy, 4, port=port)
        scenario.start(heavy, window, port=port)
        other_chain, window = backlog(scenario, tables, data, rng, seed, 12)
        weighted_context(scenario, light, 1, port=port)
        scenario.start(light, window, port=port)
        chains[port] = (old_chain, other_chain)
    head = len(scenario.steps)
    for port in range(PORTS):
        new_chain, window = backlog(scenario, tables, data, rng, seed, 1)
        weighted_context(scenario, heavy, 2, port=port)
        scenario.start(heavy, window, port=port)
        chains[port] += (new_chain,)
    scenario.run()
    expectation = expect_scenario(scenario, seed)
    assert expectation.results == ["started", "started"] * PORTS + ["pending"] * PORTS, \
        expectation.results

    harness = await bring_up(dut, scenario, seed,
                             HostOptions(round_trip_ns=WRR_ROUND_TRIP_NS, seed=seed))
    harness.expect_frames(expectation)
    harness.driver.hold()
    await harness.run_scenario(scenario, expectation, steps=scenario.steps[:head])
    harness.driver.release()

    # the first read of each frame, in the order of the grants
    addresses = {}
    for port, (old_chain, other_chain, new_chain) in chains.items():
        for queue, chain in ((heavy, old_chain + new_chain), (light, other_chain)):
            for psn, address in enumerate(frame_addresses(chain)):
                addresses[port, address] = (queue, psn)

    def frame_reads(port):
        reads, seen = [], set()
        for request in harness.driver.data_requests(port):
            frame = addresses.get((port, request.address))
            if frame and frame not in seen:
                seen.add(frame)
                reads.append((request.time_ns, frame))
        return reads

    # pending START once the turn under way has had its position of frames read
    written, confirmed = {}, {}
    deadline = now_ns() + 6_000_000
    while len(written) < PORTS:
        assert now_ns() < deadline, f"STARTs written only on ports {sorted(written)}"
        await Timer(500, "ns")
        for port in range(PORTS):
            if port in written:
                continue
            queues = [frame[0] for time_ns, frame in frame_reads(port)]
            runs = turn_runs(queues)
            if queues.count(heavy) >= 16 and runs[-1] == (heavy, CHANGE_POSITIONS[port]):
                written[port] = now_ns()
                steps = scenario.steps[head + 2 * port:head + 2 * port + 2]
                await harness.run_scenario(scenario, expectation, steps=steps)
                status = await harness.queue_status(port, heavy)
                confirmed[port] = now_ns()
                if not (status["running"] and status["pending"]) or status["start_rejected"]:
                    harness.error(f"port {port}: after the second START queue {heavy} reads "
                                  f"{status}, expected RUNNING and PENDING")
    await harness.run_scenario(scenario, expectation, timeout_ns=8_000_000,
                               steps=scenario.steps[-1:])

    # A turn whose first frame was read before the write began under the old weight. One
    # grant made before the START can still be waiting for its first read at the status
    # read, so the new weight is judged from the turn after the first frame read later.
    for port in range(PORTS):
        old_chain, other_chain, new_chain = chains[port]
        read_at = {frame: time_ns for time_ns, frame in frame_reads(port)}
        frames = port_grants(harness, port)
        old_frames = len(frame_addresses(old_chain))
        old_end = next((k for k, frame in enumerate(frames) if frame == (heavy, old_frames - 1)),
                       len(frames) - 1) + 1
        start, end = common_window([queue for queue, psn in frames[:old_end]], [heavy, light])
        later = next((k for k in range(start, end) if read_at.get(frames[k], 0) >
                      confirmed[port]), end) + 1
        position = turn_start = 0
        before, after, unjudged = [], [], 0
        for k, (queue, frames_in_turn) in enumerate(turn_runs([q for q, psn in
                                                                frames[start:end]])):
            first_read = read_at.get(frames[start + turn_start], float("inf"))
            if queue == heavy and first_read < written[port]:
                position = sum(1 for n in range(frames_in_turn)
                               if read_at.get(frames[start + turn_start + n],
                                              float("inf")) < written[port])
                before.append(frames_in_turn)
            elif queue == heavy and start + turn_start >= later:
                after.append(frames_in_turn)
            elif queue == heavy:
                unjudged += 1
            turn_start += frames_in_turn
        dut._log.info("port %d grants %s; START written at %d ns after %d frames of a turn, "
                      "confirmed at %d ns; heavy turns before %s, after %s, %d not judged",
                      port, [queue for queue, psn in frames], written[port], position,
                      confirmed[port], before, after, unjudged)
        if position != CHANGE_POSITIONS[port]:
            harness.error(f"port {port}: the START was written after {position} frames of "
                          f"the turn, not {CHANGE_POSITIONS[port]}")
        if before[-3:] != [4, 4, 4]:
            harness.error(f"port {port}: heavy turns up to the weight change {before}, "
                          f"expected whole turns of 4 and the one under way among them")
        if len(after) < 2 or any(frames_in_turn != 2 for frames_in_turn in after[:-1]):
            harness.error(f"port {port}: heavy turns after the weight change {after}, "
                          f"expected turns of 2")
    harness.check_writes(expectation)
    await harness.check_queue_status(expectation)
    harness.finish()


# ----------------------------------------------------------------------------
# Interrupt moderation
# ----------------------------------------------------------------------------

def moderation_value(threshold, ticks=0):
    return ticks << 16 | threshold


def table_chain(scenario, tables, data, rng, seed, count, quiet=(), control=0,
                lengths=(64, 600)):
    """count linked tables of one single-segment work request each.

    Tables whose index is in quiet have their no-interrupt bit set. Returns the START
    window and the table bases.
    """
    bases = [tables.take(0x240, align=0x1000) for _ in range(count)]
    for k, base in enumerate(bases):
        request = message(scenario.memory, data, rng, rng.randint(*lengths), 1, seed)
        entries = request.descriptors(first_id=2 * k)
        if k + 1 < count:
            entries[-1] = link_descriptor(entries[-1], bases[k + 1], 1,
                                          no_interrupt=k + 1 in quiet,
                                          done_all=bool(control & CONTROL_DONE_ALL))
        build_table(scenario.memory, base, entries)
    first_control = control | (CONTROL_NO_INTERRUPT if 0 in quiet else 0)
    return (bases[0], 0, 1, first_control), bases


def spoil_magic(scenario, table, index=0):
    scenario.memory.write(table + 0x200 + 32 * index + 0x16, b"\x4c\xad")


def expect_steps(scenario, seed, **host_options):
    """Model run that also takes the moderation, interrupt-timer and fence steps."""
    counts = []

    def count_frames(adapter):
        frames = defaultdict(int)
        for port, engine in adapter.ports.items():
            for queue, generation, psn, frame in engine.frame_records():
                frames[(port, port * 16 + queue)] += 1
        counts.append(dict(frames))

    if PLANT == "moderation-off":
        scenario = replace(scenario, steps=[{key: value for key, value in step.items()
                                             if key != "moderation"}
                                            for step in scenario.steps])
    adapter, results = hostmodel.run_scenario(scenario, seed, after_run=count_frames,
                                              **host_options)
    return Expectation(adapter, results, counts, [])


async def retrain_by_alert(harness, timeout_ns=3_000_000):
    """link_alert_n for 3 us, then the link down and the retrain. Returns the time of the
    link down."""
    downs = harness.driver.link_downs
    await harness.driver.alert(3000)
    deadline = now_ns() + timeout_ns
    while harness.driver.link_downs == downs:
        assert now_ns() < deadline, "the link did not go down"
        await Timer(1000, "ns")
    await harness.driver.wait_up()
    return harness.driver.down_times[downs]


async def carry_out(harness, scenario, expectation, timeout_ns=2_000_000):
    """The scenario's steps on the adapter, with INTR_MODERATION, waits for the
    moderation timers and link fences."""
    runs, longest_timer = 0, 0
    for step in scenario.steps:
        op = step["op"]
        if op == "context":
            await harness.set_context(step)
            if "moderation" in step:
                await harness.driver.write(
                    regmap.context(step["port"], step["queue"], regmap.INTR_MODERATION),
                    step["moderation"])
                longest_timer = max(longest_timer, step["moderation"] >> 16)
        elif op == "start":
            await harness.start_queue(step)
        elif op == "write":
            harness.memory.write(step["address"], bytes.fromhex(step["data"]))
        elif op == "run":
            await harness.wait_frames(expectation.run_counts[runs], timeout_ns)
            await harness.wait_idle(timeout_ns)
            runs += 1
        elif op == "interrupt_timers":
            await Timer(round((longest_timer + 1) * MODERATION_TICK_NS + 5000), "ns")
        elif op == "fence":
            await retrain_by_alert(harness)
        else:
            raise ValueError(f"unknown step {op!r}")


def check_write_order(harness, expectation):
    seen = [(write.address, write.value) for write in harness.driver.writes]
    for port, engine in expectation.adapter.ports.items():
        for problem in write_order_problems(engine.host_writes, seen):
            harness.error(f"port {port} {problem}")


def timed_writes(harness):
    return [(write.time_ns, write.address, write.value) for write in harness.driver.writes]


def check_interrupt_delay(harness, entry_address, port, queue, ticks):
    writes = timed_writes(harness)
    address = interrupt_address(port, queue)
    delay = interrupt_delay(writes, entry_address, address)
    if delay is not None:
        harness.log.info("port %d queue %d: interrupt %.0f ns (%.2f ticks) after the entry at "
                         "%#x", port, queue, delay, delay / MODERATION_TICK_NS, entry_address)
    for problem in interrupt_delay_problems(writes, entry_address, address, ticks):
        harness.error(f"port {port} queue {queue}: {problem}")


def interrupt_address(port, queue):
    return hostmodel.INTERRUPT_BASE + 0x40 * (16 * port + queue)


async def moderation_test(dut, scenario, seed, timeout_ns=2_000_000):
    expectation = expect_steps(scenario, seed)
    harness = await bring_up(dut, scenario, seed, HostOptions(round_trip_ns=500, seed=seed))
    harness.expect_frames(expectation)
    await carry_out(harness, scenario, expectation, timeout_ns)
    harness.check_writes(expectation)
    check_write_order(harness, expectation)
    await harness.check_queue_status(expectation)
    interrupts = defaultdict(int)
    for port, engine in expectation.adapter.ports.items():
        for kind, address, value, queue in engine.host_writes:
            interrupts[(port, queue)] += kind == "interrupt"
    dut._log.info("model interrupts per port and queue: %s", dict(interrupts))
    return harness, expectation


@cocotb.test(timeout_time=10, timeout_unit="ms")
async def test_moderation_threshold_0_and_1(dut):
    """Thresholds 0 and 1 send the interrupt of every table end at once."""
    seed = 60
    scenario, rng, tables, data = new_scenario("moderation_0_1", seed)
    for queue, threshold in enumerate((0, 1, 0)):
        window, bases = table_chain(scenario, tables, data, rng, seed, 4,
                                    control=CONTROL_DONE_ALL if queue == 2 else 0)
        scenario.context(queue, moderation=moderation_value(threshold, 40 if queue < 2 else 0))
        scenario.start(queue, window)
    scenario.run()
    harness, expectation = await moderation_test(dut, scenario, seed)
    harness.finish()


@cocotb.test(timeout_time=10, timeout_unit="ms")
async def test_moderation_threshold_3(dut):
    """Threshold 3: one interrupt per three table ends, the rest by the timer, or held for
    good with a timer of 0."""
    seed = 61
    ticks = 30
    scenario, rng, tables, data = new_scenario("moderation_3", seed)
    window, timed_bases = table_chain(scenario, tables, data, rng, seed, 7)
    scenario.context(0, moderation=moderation_value(3, ticks))
    scenario.start(0, window)
    window, untimed_bases = table_chain(scenario, tables, data, rng, seed, 4)
    scenario.context(1, moderation=moderation_value(3, 0))
    scenario.start(1, window)
    scenario.run()
    scenario.interrupt_timers()
    harness, expectation = await moderation_test(dut, scenario, seed)
    check_interrupt_delay(harness, timed_bases[-1] + 4, 0, 0, ticks)
    harness.finish()


@cocotb.test(timeout_time=10, timeout_unit="ms")
async def test_moderation_timer_alone(dut):
    """One table end under a threshold of 4 is written by the timer alone."""
    seed = 62
    ticks = 4
    scenario, rng, tables, data = new_scenario("moderation_timer", seed)
    window, bases = table_chain(scenario, tables, data, rng, seed, 1)
    scenario.context(0, moderation=moderation_value(4, ticks))
    scenario.start(0, window)
    scenario.run()
    scenario.interrupt_timers()
    harness, expectation = await moderation_test(dut, scenario, seed)
    check_interrupt_delay(harness, bases[0] + 4, 0, 0, ticks)
    harness.finish()


@cocotb.test(timeout_time=10, timeout_unit="ms")
async def test_moderation_error_flushes_held(dut):
    """An error entry writes one interrupt at once and clears the count, or only clears it
    when the table holding the entry has its no-interrupt bit set."""
    seed = 63
    scenario, rng, tables, data = new_scenario("moderation_error", seed)
    for queue, quiet in enumerate(((), (2,))):
        window, bases = table_chain(scenario, tables, data, rng, seed, 3, quiet=quiet)
        spoil_magic(scenario, bases[2])
        scenario.context(queue, moderation=moderation_value(5))
        scenario.start(queue, window)
    scenario.run()

    # a count that survived the error would reach 2 at the first table end
    for queue in range(2):
        window, bases = table_chain(scenario, tables, data, rng, seed, 1)
        scenario.context(queue, moderation=moderation_value(2))
        scenario.start(queue, window)
    scenario.run()
    harness, expectation = await moderation_test(dut, scenario, seed)
    harness.finish()


@cocotb.test(timeout_time=10, timeout_unit="ms")
async def test_moderation_start_keeps_count(dut):
    """START keeps the held count, and a new threshold applies from the next table end."""
    seed = 64
    scenario, rng, tables, data = new_scenario("moderation_start", seed)
    for queue, threshold in enumerate((3, 4)):
        window, bases = table_chain(scenario, tables, data, rng, seed, 2)
        scenario.context(queue, moderation=moderation_value(threshold))
        scenario.start(queue, window)
    scenario.run()
    for queue in range(2):
        window, bases = table_chain(scenario, tables, data, rng, seed, 2)
        scenario.context(queue, moderation=moderation_value(3))
        scenario.start(queue, window)
    scenario.run()
    harness, expectation = await moderation_test(dut, scenario, seed)
    harness.finish()


@cocotb.test(timeout_time=10, timeout_unit="ms")
async def test_moderation_fence_drops_held(dut):
    """A link down drops held interrupts, so the next chain counts from zero."""
    seed = 65
    ticks = 20
    scenario, rng, tables, data = new_scenario("moderation_fence", seed)
    window, bases = table_chain(scenario, tables, data, rng, seed, 2)
    scenario.context(0, moderation=moderation_value(3, ticks))
    scenario.start(0, window)
    scenario.run()
    scenario.steps.append({"op": "fence"})
    window, later = table_chain(scenario, tables, data, rng, seed, 2)
    scenario.start(0, window)
    scenario.run()
    scenario.interrupt_timers()
    harness, expectation = await moderation_test(dut, scenario, seed)
    check_interrupt_delay(harness, later[0] + 4, 0, 0, ticks)
    harness.finish()


# ----------------------------------------------------------------------------
# Go-back-N and replay
# ----------------------------------------------------------------------------

# The model decides every distinct frame and every posted write, but it keeps no time,
# so it cannot say how many frames were already on the wire when a NAK or a timeout
# came. Repeated frames are therefore checked as exact copies and by where each replay
# starts, and the stream that the peer accepted in order is compared with the model's.

def wire_sequences(harness):
    return queue_sequences({monitor.port: [frame.data for frame in monitor.frames]
                            for monitor in harness.monitors})


def check_delivered(harness, expectation):
    for port, queue in sorted(harness.started_queues):
        source_queue = port * 16 + queue
        seen = harness.monitors[port].peer.received(source_queue)
        want = expectation.adapter.ports[port].peer.received(source_queue)
        for problem in delivered_problems(seen, want, f"port {port} queue {queue}"):
            harness.error(problem)


def check_replays(harness, port, queue, **expected):
    psns = wire_sequences(harness).get((port, port * 16 + queue), [])
    if PLANT == "replay-expectation" and expected.get("starts"):
        expected["starts"] = [psn + 1 for psn in expected["starts"]]
    problems = replay_problems(psns, **expected)
    harness.log.info("port %d queue %d PSNs on the wire: %s", port, queue, psns)
    for problem in problems:
        harness.error(f"port {port} queue {queue}: {problem}")
    return psns


async def replay_test(dut, scenario, seed, gbn_ticks=None, host_options=None,
                      timeout_ns=3_000_000, prepare=None, window=None, model_host_options=None):
    """Frames, writes, status and the peer's in-order stream against the model.

    prepare(harness), if given, runs after bring-up and before the first START.
    model_host_options go to the model run only, not to the host that serves the adapter.
    """
    expectation = expect_scenario(scenario, seed, window=window, **(model_host_options or {}))
    harness = await bring_up(dut, scenario, seed,
                             host_options or HostOptions(round_trip_ns=800, seed=seed))
    for port in scenario.port_macs:
        if gbn_ticks is not None:
            await harness.driver.write(regmap.port_register(port, regmap.PORT_GBN_TIMEOUT),
                                       gbn_ticks)
        if window is not None and port in window:
            await harness.driver.write(regmap.port_register(port, regmap.PORT_WINDOW),
                                       window[port])
    if prepare is not None:
        await prepare(harness)
    harness.expect_frames(expectation)
    try:
        await harness.run_scenario(scenario, expectation, timeout_ns)
    finally:
        for (port, source_queue), psns in sorted(wire_sequences(harness).items()):
            delivered = [psn for generation, psn, frame in
                         harness.monitors[port].peer.received(source_queue)]
            harness.log.info("port %d source queue %d: PSNs on the wire %s, delivered %s",
                             port, source_queue, psns, delivered)
    harness.check_writes(expectation)
    check_write_order(harness, expectation)
    await harness.check_queue_status(expectation)
    check_delivered(harness, expectation)
    return harness, expectation


def replay_scenario(name, seed, lengths, segments=2, port=0, queue=0, good_queue=5):
    """One queue whose messages have the given lengths, beside a good queue of two short
    messages on the same port."""
    scenario, rng, tables, data = new_scenario(name, seed)
    requests = [message(scenario.memory, data, rng, length, segments if length > 1000 else 1,
                        seed) for length in lengths]
    scenario.context(queue, port=port)
    scenario.start(queue, hostmodel.chain_of(scenario.memory, tables, requests,
                                             control=CONTROL_DONE_ALL), port=port)
    good = [message(scenario.memory, data, rng, rng.randint(200, 1500), 2, seed)
            for _ in range(2)]
    scenario.context(good_queue, port=port)
    scenario.start(good_queue, hostmodel.chain_of(scenario.memory, tables, good), port=port)
    scenario.run()
    return scenario


@cocotb.test(timeout_time=15, timeout_unit="ms")
async def test_replay_nak_mid_message(dut):
    """A frame lost inside a message is asked for again by one NAK and replayed once."""
    seed = 70
    scenario = replay_scenario("replay_nak", seed, [18000, 900])
    scenario.peer = {"drop_psns": {(0, 2): 1}}
    harness, expectation = await replay_test(dut, scenario, seed)
    check_replays(harness, 0, 0, starts=[2], copies={2: 2}, once=[0, 1])
    check_replays(harness, 0, 5, starts=[])
    harness.finish()


@cocotb.test(timeout_time=15, timeout_unit="ms")
async def test_replay_timeout(dut):
    """The last frames of a message are lost with nothing after them, so no NAK comes and
    the go-back-N timer replays them."""
    seed = 71
    ticks = 100
    scenario = replay_scenario("replay_timeout", seed, [14000])
    scenario.peer = {"drop_psns": {(0, 2): 1, (0, 3): 1}}
    harness, expectation = await replay_test(dut, scenario, seed, gbn_ticks=ticks)
    check_replays(harness, 0, 0, starts=[2], copies={2: 2, 3: 2}, once=[0, 1])

    # The replay waits for the timer, counted from the send of the oldest lost frame, and
    # may be late by up to three frames on the wire.
    ends = [frame.time_ns for frame in harness.monitors[0].frames
            if frame_key(frame.data) and frame_key(frame.data)[0] == 0
            and frame_key(frame.data)[2] == 2]
    timeout_ns = ticks * GBN_TICK_NS * (2 if PLANT == "replay-expectation" else 1)
    for problem in replay_delay_problems(ends, timeout_ns, 110_000):
        harness.error(f"port 0 queue 0 PSN 2: {problem}")
    harness.finish()


@cocotb.test(timeout_time=15, timeout_unit="ms")
async def test_replay_across_table_link(dut):
    """A replay that restarts inside one table and follows its links is no chain loop."""
    seed = 72
    scenario, rng, tables, data = new_scenario("replay_tables", seed)
    request = message(scenario.memory, data, rng, 18000, 6, seed)
    entries = request.descriptors()
    layout = [entries[0:2]] + [[entry] for entry in entries[2:]]
    bases = [tables.take(0x220, align=0x1000) for _ in layout]
    for k, table_entries in enumerate(layout):
        if k + 1 < len(layout):
            table_entries[-1] = link_descriptor(table_entries[-1], bases[k + 1],
                                                len(layout[k + 1]) - 1, done_all=True)
        build_table(scenario.memory, bases[k], table_entries)
    scenario.context(0)
    scenario.start(0, (bases[0], 0, 1, CONTROL_DONE_ALL))
    scenario.run()
    scenario.peer = {"drop_psns": {(0, 1): 1}}
    harness, expectation = await replay_test(dut, scenario, seed)
    check_replays(harness, 0, 0, starts=[1], copies={1: 2}, once=[0])
    harness.finish()


class HeldAcks(PeerModel):
    """Peer whose ACKs for one source queue are kept back until release()."""

    def __init__(self, source_queue):
        super().__init__()
        self.source_queue = source_queue
        self.holding = True
        self.held = []

    def receive(self, frame):
        answers = super().receive(frame)
        if self.holding and frame_key(frame) and frame_key(frame)[0] == self.source_queue:
            self.held += answers
            return []
        return answers

    def release(self):
        self.holding = False
        held, self.held = self.held, []
        return held


@cocotb.test(timeout_time=15, timeout_unit="ms")
async def test_replay_ack_during_replay(dut):
    """The ACKs of a six-frame message are held back until the timer has started a replay
    and its reads are in flight; the cumulative ACK then cancels the replay, and no status
    is posted before the replay's reads have returned (S2)."""
    seed = 73
    frames = 6
    round_trip_ns = 3000
    scenario = replay_scenario("replay_ack", seed, [4096 * frames], good_queue=6)
    start = next(step for step in scenario.steps if step["op"] == "start")
    gathers = [Descriptor.unpack(scenario.memory.read(start["table"] + 0x200 + 32 * k, 32))
               for k in range(1, start["last"] + 1)]
    released = []

    async def hold_acks(harness):
        monitor = harness.monitors[0]
        monitor.peer = HeldAcks(0)

        async def release_in_replay():
            # The replay's first read is the second request for the first gather address.
            while sum(1 for r in harness.driver.data_requests(0)
                      if r.address == gathers[0].src) < 2:
                await Timer(100, "ns")
            held = monitor.peer.release()
            if held:
                monitor.send(held[-1])
            released.append((now_ns(), len(held)))

        cocotb.start_soon(release_in_replay())

    harness, expectation = await replay_test(dut, scenario, seed, gbn_ticks=300,
                                             host_options=HostOptions(round_trip_ns=round_trip_ns,
                                                                      seed=seed),
                                             prepare=hold_acks)
    if not released:
        harness.error("the go-back-N timer never started a replay, so no ACK was released")
    else:
        dut._log.info("cumulative ACK released at %.0f ns, %d ACKs were held", *released[0])
    psns = check_replays(harness, 0, 0, once=list(range(2, frames)))
    dut._log.info("the replay sent %d frames again", len(psns) - frames)

    # A completion cannot reach the adapter before its request plus the round trip, so a
    # status entry earlier than that for a read of its own message was posted too soon.
    reads = [r.time_ns for r in harness.driver.data_requests(0)
             if any(g.src <= r.address < g.src + g.length for g in gathers)]
    if PLANT == "replay-expectation":
        round_trip_ns *= 1000
    entries = {address for kind, address, value, queue in
               expectation.adapter.ports[0].host_writes if queue == 0 and kind == "status"}
    for write in harness.driver.writes:
        if write.address in entries:
            earlier = [t for t in reads if t <= write.time_ns]
            if earlier and write.time_ns < max(earlier) + round_trip_ns:
                harness.error(f"status entry at {write.address:#x} written at "
                              f"{write.time_ns:.0f} ns, while a read issued at "
                              f"{max(earlier):.0f} ns could not yet have returned")
    harness.finish()


@cocotb.test(timeout_time=15, timeout_unit="ms")
async def test_replay_lost_first_frame(dut):
    """The lost frame is the first of a message, so the replay restarts at its header."""
    seed = 74
    scenario = replay_scenario("replay_first", seed, [700, 9000, 500])
    scenario.peer = {"drop_psns": {(0, 1): 1}}
    harness, expectation = await replay_test(dut, scenario, seed)
    check_replays(harness, 0, 0, starts=[1], copies={1: 2}, once=[0])
    harness.finish()


@cocotb.test(timeout_time=20, timeout_unit="ms")
async def test_replay_retry_limit(dut):
    """A frame that never gets through is sent eight times, then the queue stops with
    RETRY_LIMIT at the header of its work request, and the good queue finishes."""
    seed = 75
    scenario = replay_scenario("replay_limit", seed, [600, 600, 600])
    scenario.peer = {"drop_psns": {(0, 1): -1}}
    expectation = expect_scenario(scenario, seed)
    assert expectation.adapter.ports[0].queue_status(0)["error_code"] == codes.RETRY_LIMIT
    harness, expectation = await replay_test(dut, scenario, seed, gbn_ticks=50)
    check_replays(harness, 0, 0, starts=[1] * 7, copies={1: 8}, once=[0])
    status = await harness.queue_status(0, 0)
    if not status["stopped"] or status["error_code"] != codes.RETRY_LIMIT:
        harness.error(f"queue 0 should stop with RETRY_LIMIT, reads {status}")
    harness.finish()


def abort_scenario(seed):
    """Port 0: a one-frame message, then one whose second gather overruns its header inside
    the next frame. Port 1: a two-frame message with a read error in its second frame. The
    first frame of each port is lost once, and nothing follows the aborted frame."""
    scenario, rng, tables, data = new_scenario("abort_timer", seed, ports=2)

    segment = segment_maker(scenario.memory, data, rng, seed)

    first = WorkRequest(rng.getrandbits(48) << 4, rng.getrandbits(32), [segment(1500)])
    overrun = WorkRequest(rng.getrandbits(48) << 4, rng.getrandbits(32),
                          [segment(1000), segment(2500)])
    entries = first.descriptors(0) + overrun.descriptors(2)
    entries[2] = replace(entries[2], length=3000)
    table = tables.take(0x200 + 32 * len(entries), align=0x1000)
    build_table(scenario.memory, table, entries)
    scenario.context(0, port=0)
    scenario.start(0, (table, 0, len(entries) - 1, CONTROL_DONE_ALL), port=0)

    parts = [segment(4500), segment(1500)]
    request = WorkRequest(rng.getrandbits(48) << 4, rng.getrandbits(32), parts)
    scenario.host = {"error_addresses": {parts[1][0] + 700: linkmodel.STATUS_CA}}
    scenario.context(0, port=1)
    scenario.start(0, hostmodel.chain_of(scenario.memory, tables, [request],
                                         control=CONTROL_DONE_ALL), port=1)
    scenario.run()
    scenario.peer = {"drop_psns": {(0, 0): 1, (16, 0): 1}}
    return scenario


@cocotb.test(timeout_time=15, timeout_unit="ms")
async def test_replay_timer_after_abort(dut):
    """An error inside a frame while the frame before it is lost and none follows: the timer
    replays the lost frame, then its status, the error entry and the interrupt are written."""
    seed = 76
    ticks = 100
    scenario = abort_scenario(seed)
    expectation = expect_scenario(scenario, seed)
    codes_wanted = {0: codes.LENGTH_MISMATCH, 1: codes.READ_ERROR}
    for port, code in codes_wanted.items():
        status = expectation.adapter.ports[port].queue_status(0)
        assert status["error_code"] == code and status["replays"] == 1, \
            f"the model run of port {port} is not the intended one: {status}"
    harness, expectation = await replay_test(dut, scenario, seed, gbn_ticks=ticks)

    timeout_ns = ticks * GBN_TICK_NS * (2 if PLANT == "replay-expectation" else 1)
    for port, code in codes_wanted.items():
        check_replays(harness, port, 0, starts=[0], copies={0: 2})

        # No NAK can come, so only the timer replays PSN 0, and nothing of the queue is
        # written before the replayed copy has reached the peer.
        copies = [frame for frame in harness.monitors[port].frames
                  if frame_key(frame.data) and frame_key(frame.data)[0] == 16 * port
                  and frame_key(frame.data)[2] == 0]
        ends = [frame.time_ns for frame in copies]
        dut._log.info("port %d PSN 0 copies end at %s ns", port, ends)

        # The timer starts when the first copy has been sent, and the replayed copy is
        # read again and sent whole, so its own wire time adds to the 40 us of reads.
        late_ns = 40_000 + (wire_ns(copies[0]) if copies else 0)
        for problem in replay_delay_problems(ends, timeout_ns, late_ns):
            harness.error(f"port {port} queue 0 PSN 0: {problem}")
        addresses = {address for kind, address, value, queue in
                     expectation.adapter.ports[port].host_writes}
        replayed_ns = ends[min(1, len(ends) - 1)] if ends else float("inf")
        for problem in early_write_problems(timed_writes(harness), addresses, replayed_ns,
                                            f"port {port}"):
            harness.error(problem)

        status = await harness.queue_status(port, 0)
        if not status["stopped"] or status["error_code"] != code:
            harness.error(f"port {port} queue 0 should stop with {codes.NAMES[code]}, reads "
                          f"{status}")
    harness.finish()


def lost_frame_error_scenario(seed):
    """Port 0, queue 0: a three-frame message with PSN 1 lost, so a NAK replays it, then a
    header with a bad magic right after the message's last frame. Queue 1: a one-frame
    message, then a message whose first gather ends at the frame boundary, a zero-length
    gather after it, and the frame before the boundary lost with nothing after it, so only
    the timer replays it."""
    scenario, rng, tables, data = new_scenario("error_after_loss", seed, ports=1)

    segment = segment_maker(scenario.memory, data, rng, seed)

    def request(*lengths):
        return WorkRequest(rng.getrandbits(48) << 4, rng.getrandbits(32),
                           [segment(length) for length in lengths])

    error_entries = {}
    entries = request(5000, 4000).descriptors(0) + request(700).descriptors(3)
    entries[3] = replace(entries[3], magic=0xAD4C)
    table = tables.take(0x200 + 32 * len(entries), align=0x1000)
    build_table(scenario.memory, table, entries)
    error_entries[0] = table + 4 * 3
    scenario.context(0)
    scenario.start(0, (table, 0, len(entries) - 1, CONTROL_DONE_ALL))

    entries = request(600).descriptors(0) + request(4096, 1200).descriptors(2)
    entries.insert(4, Descriptor(src=data.take(16), length=0, desc_id=0x40))
    table = tables.take(0x200 + 32 * len(entries), align=0x1000)
    build_table(scenario.memory, table, entries)
    error_entries[1] = table + 4 * 4
    scenario.context(1)
    scenario.start(1, (table, 0, len(entries) - 1, CONTROL_DONE_ALL))
    scenario.run()
    scenario.peer = {"drop_psns": {(0, 1): 1, (1, 1): 1}}
    return scenario, error_entries


@cocotb.test(timeout_time=15, timeout_unit="ms")
async def test_desc_error_after_lost_frame(dut):
    """A frame is lost before a bad descriptor that follows a frame boundary: the lost frame
    is replayed and acknowledged, then the descriptor's own error entry is written, and the
    queue stops with its code, not with RETRY_LIMIT."""
    seed = 82
    ticks = 200
    scenario, error_entries = lost_frame_error_scenario(seed)
    expectation = expect_scenario(scenario, seed)
    codes_wanted = {0: codes.BAD_MAGIC, 1: codes.ZERO_LENGTH}
    for queue, code in codes_wanted.items():
        status = expectation.adapter.ports[0].queue_status(queue)
        assert status["error_code"] == code and status["replays"] == 1, \
            f"the model run of queue {queue} is not the intended one: {status}"
    harness, expectation = await replay_test(dut, scenario, seed, gbn_ticks=ticks)

    check_replays(harness, 0, 0, starts=[1], copies={1: 2, 2: 2}, once=[0])
    check_replays(harness, 0, 1, starts=[1], copies={1: 2}, once=[0])
    for queue, code in codes_wanted.items():
        copies = [frame.time_ns for frame in harness.monitors[0].frames
                  if frame_key(frame.data) and frame_key(frame.data)[0] == queue
                  and frame_key(frame.data)[2] == 1]
        replayed_ns = copies[1] if len(copies) > 1 else float("inf")
        addresses = {error_entries[queue], interrupt_address(0, queue)}
        for problem in early_write_problems(timed_writes(harness), addresses, replayed_ns,
                                            f"queue {queue}"):
            harness.error(problem)
        status = await harness.queue_status(0, queue)
        if not status["stopped"] or status["error_code"] != code:
            harness.error(f"queue {queue} should stop with {codes.NAMES[code]} after its replay, "
                          f"reads {status}")
        replays = await harness.driver.read(regmap.queue_counter(0, queue, regmap.QUEUE_REPLAYS))
        if replays != 1:
            harness.error(f"queue {queue}: QUEUE_REPLAYS reads {replays}, expected 1")
    harness.finish()


def hold_fault_scenario(seed):
    """Port 0: a work request of exactly three frames from eight descriptors on each of
    queues 0 and 1, with PSN 1 lost. On queue 0 the header after it opens the table's second
    256-byte fetch group, whose read fails. On queue 1 the last gather links back to its
    own table. Each fault lies at a frame boundary, so it holds its queue until the replay
    of PSN 1 is acknowledged."""
    scenario, rng, tables, data = new_scenario("hold_faults", seed, ports=1)

    segment = segment_maker(scenario.memory, data, rng, seed)

    def request(*lengths):
        return WorkRequest(rng.getrandbits(48) << 4, rng.getrandbits(32),
                           [segment(length) for length in lengths])

    lengths = [2048] * 5 + [1024] * 2
    entries = request(*lengths).descriptors(0) + request(700).descriptors(8)
    table = tables.take(0x200 + 32 * len(entries), align=0x1000)
    build_table(scenario.memory, table, entries)
    scenario.host = {"error_addresses": {table + 0x200 + 32 * 8 + 8: linkmodel.STATUS_CA}}
    scenario.context(0)
    scenario.start(0, (table, 0, len(entries) - 1, CONTROL_DONE_ALL))

    entries = request(*lengths).descriptors(0)
    table = tables.take(0x200 + 32 * len(entries), align=0x1000)
    entries[-1] = link_descriptor(entries[-1], table, len(entries) - 1)
    build_table(scenario.memory, table, entries)
    scenario.context(1)
    scenario.start(1, (table, 0, len(entries) - 1, CONTROL_DONE_ALL))
    scenario.run()
    scenario.peer = {"drop_psns": {(0, 1): 1, (1, 1): 1}}
    return scenario


@cocotb.test(timeout_time=15, timeout_unit="ms")
async def test_hold_desc_read_error_and_chain_loop(dut):
    """A DESC_READ_ERROR and a CHAIN_LOOP at a frame boundary, each after a lost frame: the
    replay of PSN 1 resumes inside the first fetch group and must not read the failed group
    with it, so it is sent and acknowledged, and each queue then writes its entries and
    stops with its own code, not with RETRY_LIMIT."""
    seed = 83
    scenario = hold_fault_scenario(seed)
    expectation = expect_scenario(scenario, seed)
    codes_wanted = {0: codes.DESC_READ_ERROR, 1: codes.CHAIN_LOOP}
    for queue, code in codes_wanted.items():
        status = expectation.adapter.ports[0].queue_status(queue)
        assert status["error_code"] == code and status["replays"] == 1, \
            f"the model run of queue {queue} is not the intended one: {status}"
    harness, expectation = await replay_test(dut, scenario, seed, gbn_ticks=200)
    for queue, code in codes_wanted.items():
        check_replays(harness, 0, queue, starts=[1], copies={1: 2, 2: 2}, once=[0])
        status = await harness.queue_status(0, queue)
        if not status["stopped"] or status["error_code"] != code:
            harness.error(f"queue {queue} should stop with {codes.NAMES[code]} after its replay, "
                          f"reads {status}")
    harness.finish()


def hold_error_scenario(seed):
    """Port 0, PSN 1 lost on both queues. Queue 0: a work request of three frames whose
    last gather links to a misaligned table. Queue 1: the same work request with a read
    error in its third frame, then a header with a bad magic, so the frame error comes
    while the descriptor error holds the queue."""
    scenario, rng, tables, data = new_scenario("hold_errors", seed, ports=1)

    segment = segment_maker(scenario.memory, data, rng, seed)

    def request(*lengths):
        return WorkRequest(rng.getrandbits(48) << 4, rng.getrandbits(32),
                           [segment(length) for length in lengths])

    entries = request(6144, 6144).descriptors(0)
    table = tables.take(0x200 + 32 * len(entries), align=0x1000)
    entries[-1] = link_descriptor(entries[-1], table + 0x10, 0)
    build_table(scenario.memory, table, entries)
    scenario.context(0)
    scenario.start(0, (table, 0, len(entries) - 1, CONTROL_DONE_ALL))

    failing = request(6144, 6144)
    entries = failing.descriptors(0) + request(700).descriptors(3)
    entries[3] = replace(entries[3], magic=0xAD4C)
    table = tables.take(0x200 + 32 * len(entries), align=0x1000)
    build_table(scenario.memory, table, entries)
    address, length = failing.segments[1]
    scenario.host = {"error_addresses": {address + length - 100: linkmodel.STATUS_CA}}
    scenario.context(1)
    scenario.start(1, (table, 0, len(entries) - 1, CONTROL_DONE_ALL))
    scenario.run()
    scenario.peer = {"drop_psns": {(0, 1): 1, (1, 1): 1}}
    return scenario


@cocotb.test(timeout_time=15, timeout_unit="ms")
async def test_hold_bad_pointer_and_frame_error(dut):
    """A BAD_POINTER at a frame boundary after a lost frame stops its queue with its own code
    once the replay is acknowledged. A read error in the last frame before a held BAD_MAGIC
    is the earlier fault: the timer replays the lost frame, and the queue stops with
    READ_ERROR at the work request's header and no DONE entry."""
    seed = 84
    scenario = hold_error_scenario(seed)
    expectation = expect_scenario(scenario, seed)
    codes_wanted = {0: codes.BAD_POINTER, 1: codes.READ_ERROR}
    for queue, code in codes_wanted.items():
        status = expectation.adapter.ports[0].queue_status(queue)
        assert status["error_code"] == code and status["replays"] == 1, \
            f"the model run of queue {queue} is not the intended one: {status}"
    harness, expectation = await replay_test(dut, scenario, seed, gbn_ticks=200)
    check_replays(harness, 0, 0, starts=[1], copies={1: 2, 2: 2}, once=[0])
    check_replays(harness, 0, 1, starts=[1], copies={1: 2}, once=[0])
    for queue, code in codes_wanted.items():
        status = await harness.queue_status(0, queue)
        if not status["stopped"] or status["error_code"] != code:
            harness.error(f"queue {queue} should stop with {codes.NAMES[code]} after its replay, "
                          f"reads {status}")
    harness.finish()


@cocotb.test(timeout_time=15, timeout_unit="ms")
async def test_hold_link_down(dut):
    """A link down while a BAD_MAGIC after a work request of three frames holds its queue,
    the ACKs of those frames being held back by the peer. The queue is fenced as a running
    one: it reads STOPPED with LINK_DOWN, and neither the work request's entries nor the
    BAD_MAGIC entry are ever written (Spec. 8.1, 8.2)."""
    seed = 85
    scenario, rng, tables, data = new_scenario("hold_link_down", seed, ports=1)

    segment = segment_maker(scenario.memory, data, rng, seed)

    request = WorkRequest(rng.getrandbits(48) << 4, rng.getrandbits(32),
                          [segment(6144), segment(6144)])
    entries = request.descriptors(0)
    entries.append(replace(request.descriptors(3)[0], magic=0xAD4C))
    table = tables.take(0x200 + 32 * len(entries), align=0x1000)
    build_table(scenario.memory, table, entries)
    scenario.context(0)
    scenario.start(0, (table, 0, len(entries) - 1, CONTROL_DONE_ALL))
    scenario.run()
    partial = expect_scenario(scenario, seed)
    assert partial.adapter.ports[0].queue_status(0)["error_code"] == codes.BAD_MAGIC

    harness = await bring_up(dut, scenario, seed, HostOptions(round_trip_ns=800, seed=seed))
    monitor = harness.monitors[0]
    monitor.peer = HeldAcks(0)
    harness.expect_frames(partial, optional=True)
    await harness.run_scenario(scenario, partial,
                               steps=[step for step in scenario.steps if step["op"] != "run"])
    deadline = now_ns() + 1_000_000
    while sum(1 for frame in monitor.frames
              if frame_key(frame.data) and frame_key(frame.data)[0] == 0) < 3:
        assert now_ns() < deadline, "the three frames were not sent"
        await Timer(1000, "ns")
    await Timer(20_000, "ns")
    held = await harness.queue_status(0, 0)
    if not held["running"] or held["stopped"]:
        harness.error(f"queue 0 is not held before the link down: {held}")

    downs = harness.driver.link_downs
    await harness.driver.alert(3000)
    deadline = now_ns() + 3_000_000
    while harness.driver.link_downs == downs:
        assert now_ns() < deadline, "the link did not go down"
        await Timer(1000, "ns")
    await harness.driver.wait_up()
    await Timer(50_000, "ns")

    status = await harness.queue_status(0, 0)
    if status["running"] or not status["stopped"] or status["error_code"] != codes.LINK_DOWN:
        harness.error(f"queue 0 after the link down reads {status}, expected STOPPED with "
                      f"LINK_DOWN")
    written = [(hex(write.address), hex(write.value)) for write in harness.driver.writes
               if table <= write.address < table + 0x200 or
               write.address == interrupt_address(0, 0)]
    if written:
        harness.error(f"status written for the held queue: {written}")
    harness.finish()


class LateAckPeer(PeerModel):
    """Peer that keeps back every answer of one generation once it has sent a NAK in it.
    The test sends the kept answers itself, late."""

    def __init__(self, generation, **options):
        super().__init__(**options)
        self.generation = generation
        self.holding = False
        self.held = []

    def receive(self, frame):
        answers = super().receive(frame)
        key = frame_key(frame)
        if key is None or key[1] != self.generation:
            return answers
        if self.holding:
            self.held += answers
            return []
        self.holding = any(answer[14] == transport.NAK for answer in answers)
        return answers


@cocotb.test(timeout_time=20, timeout_unit="ms")
async def test_late_ack_after_fence(dut):
    """A NAK replays generation 1, the link goes down with frames unacknowledged, and the
    ACKs of generation 1 arrive after the retrain, before and during generation 2. They are
    ignored: the lost last frame of generation 2 is replayed by the timer, and no status is
    written before its copy has reached the peer."""
    seed = 83
    ticks = 150
    queue = 0
    scenario, rng, tables, data = new_scenario("late_ack", seed, ports=1)
    scenario.context(queue)
    old = [message(scenario.memory, data, rng, 4096 * 4 + 900, 3, seed)]
    scenario.start(queue, hostmodel.chain_of(scenario.memory, tables, old,
                                             control=CONTROL_DONE_ALL))
    first = list(scenario.steps)
    new = [message(scenario.memory, data, rng, 4096 * 2 + 800, 2, seed)]
    scenario.start(queue, hostmodel.chain_of(scenario.memory, tables, new,
                                             control=CONTROL_DONE_ALL))
    second = scenario.steps[len(first):]
    peer = {"drop_psns": {(queue, 1, 1): 1, (queue, 2, 2): 1}}
    whole = hostmodel.Scenario("late_ack", scenario.memory, scenario.port_macs,
                               steps=first + [{"op": "fence"}] + second + [{"op": "run"}],
                               peer=peer)
    cut_off = hostmodel.Scenario("late_ack_cut", scenario.memory, scenario.port_macs,
                                 steps=first + [{"op": "run"}], peer=peer)
    expectation = expect_scenario(whole, seed)
    partial = expect_scenario(cut_off, seed)
    assert expectation.adapter.ports[0].queue_status(queue)["generation"] == 2

    harness = await bring_up(dut, whole, seed, HostOptions(round_trip_ns=800, seed=seed))
    await harness.driver.write(regmap.port_register(0, regmap.PORT_GBN_TIMEOUT), ticks)
    monitor = harness.monitors[0]
    monitor.peer = LateAckPeer(1, **peer)
    harness.expect_frames(partial, optional=True)
    harness.expect_frames(expectation)

    def copies(generation, psn):
        return [frame.time_ns for frame in monitor.frames
                if frame_key(frame.data) == (queue, generation, psn)]

    async def wait_copies(generation, psn, count, timeout_ns=1_500_000):
        deadline = now_ns() + timeout_ns
        while len(copies(generation, psn)) < count:
            assert now_ns() < deadline, \
                f"generation {generation} PSN {psn} not sent {count} times in {timeout_ns} ns"
            await Timer(500, "ns")

    def late(opcode, psn):
        return transport.ack_frame(whole.port_macs[0], PEER_MAC, opcode, 1, queue, psn)

    # generation 1 replays after the NAK, and the link goes down with its ACKs held
    await harness.run_scenario(whole, expectation, steps=first)
    await wait_copies(1, 1, 2)
    downs = harness.driver.link_downs
    await harness.driver.alert(3000)
    deadline = now_ns() + 3_000_000
    while harness.driver.link_downs == downs:
        assert now_ns() < deadline, "the link did not go down"
        await Timer(1000, "ns")
    down_ns = harness.driver.down_times[downs]
    await harness.driver.wait_up()
    dut._log.info("link down at %.0f ns, generation 1 PSNs on the wire %s, %d answers held",
                  down_ns, [frame_key(frame.data)[2] for frame in monitor.frames
                            if frame_key(frame.data)], len(monitor.peer.held))

    # late answers while the queue is fenced
    held = list(monitor.peer.held)
    for frame in held:
        monitor.send(frame)
    status = await harness.queue_status(0, queue)
    if not status["stopped"] or status["error_code"] != codes.LINK_DOWN \
            or status["generation"] != 1:
        harness.error(f"queue {queue} after the fence reads {status}, expected STOPPED with "
                      f"LINK_DOWN in generation 1")

    # Generation 2 loses its last frame, and an ACK and a NAK of that PSN in generation 1
    # arrive before the timer runs out.
    await harness.run_scenario(whole, expectation, steps=second)
    await wait_copies(2, 2, 1)
    for frame in [late(transport.ACK, 2), late(transport.NAK, 2)] + held:
        monitor.send(frame)
    injected_ns = now_ns()
    await harness.run_scenario(whole, expectation, steps=[{"op": "run"}])

    psns = [frame_key(frame.data)[2] for frame in monitor.frames
            if frame_key(frame.data) and frame_key(frame.data)[1] == 2]
    dut._log.info("generation 2 PSNs on the wire %s, late answers sent at %.0f ns", psns,
                  injected_ns)
    for problem in replay_problems(psns, starts=[2], copies={2: 2}, once=[0, 1]):
        harness.error(f"generation 2: {problem}")
    ends = copies(2, 2)
    timeout_ns = ticks * GBN_TICK_NS
    for problem in replay_delay_problems(ends, timeout_ns, 40_000 + 4096 * WIRE_NS_PER_BYTE):
        harness.error(f"generation 2 PSN 2: {problem}")
    replayed_ns = ends[1] if len(ends) > 1 else float("inf")
    addresses = {address for kind, address, value, owner in
                 expectation.adapter.ports[0].host_writes}
    for problem in early_write_problems(timed_writes(harness), addresses, replayed_ns,
                                        "generation 2"):
        harness.error(problem)
    seen = [entry for entry in monitor.peer.received(queue) if entry[0] == 2]
    want = expectation.adapter.ports[0].peer.received(queue)
    for problem in delivered_problems(seen, want, "generation 2"):
        harness.error(problem)
    harness.check_writes(expectation, cut_off=partial, fenced_ns=down_ns)
    check_write_order(harness, expectation)
    await harness.check_queue_status(expectation)

    # the late answers must have reached the go-back-N unit, not been dropped on receipt
    drops = [await harness.driver.read(regmap.port_counter(0, offset)) for offset in
             (regmap.RX_DROP_FCS, regmap.RX_DROP_DESTINATION, regmap.RX_DROP_ETHERTYPE,
              regmap.RX_DROP_OPCODE, regmap.RX_ACK_OVERFLOW)]
    if any(drops):
        harness.error(f"port 0 receive drops {drops}, so some late answers never reached the "
                      f"go-back-N unit")
    harness.finish()


class NakAtFullWindow(PeerModel):
    """Peer that keeps back the answers of one source queue from its lost PSN on, and
    sends them when the frame that fills the window has arrived."""

    def __init__(self, source_queue, lost, window, **options):
        super().__init__(**options)
        self.source_queue = source_queue
        self.last = lost + window - 1
        self.lost = lost
        self.holding = True
        self.held = []
        self.released_ns = None

    def receive(self, frame):
        answers = super().receive(frame)
        key = frame_key(frame)
        if not self.holding or key is None or key[0] != self.source_queue or key[2] < self.lost:
            return answers
        self.held += answers
        if key[2] != self.last:
            return []
        self.holding = False
        self.released_ns = now_ns()
        held, self.held = self.held, []
        return held


@cocotb.test(timeout_time=20, timeout_unit="ms")
async def test_replay_window_full(dut):
    """A lost frame while the queue's window is full. Port 0 at WINDOW 1 loses PSN 1 of a
    three-frame message, and only the timer can replay it. Port 1 at WINDOW 8 loses PSN 3
    of fourteen 4,096-byte messages, and the NAK comes back only once PSNs 3 to 10 are on
    the wire. Each queue replays once and completes without RETRY_LIMIT."""
    seed = 84
    ticks = 100
    lost, window, count = 3, 8, 14
    scenario, rng, tables, data = new_scenario("replay_window", seed, ports=2)
    scenario.context(0, port=0)
    scenario.start(0, hostmodel.chain_of(scenario.memory, tables,
                                         [message(scenario.memory, data, rng, 10000, 3, seed)],
                                         control=CONTROL_DONE_ALL), port=0)
    requests = [message(scenario.memory, data, rng, 4096, rng.randint(1, 4), seed)
                for _ in range(count)]
    scenario.context(2, port=1)
    scenario.start(2, hostmodel.chain_of(scenario.memory, tables, requests,
                                         control=CONTROL_DONE_ALL), port=1)
    scenario.run()
    scenario.peer = {"drop_psns": {(0, 1): 1, (18, lost): 1}}
    windows = {0: 1, 1: window}
    expectation = expect_scenario(scenario, seed, window=windows)
    for port, queue in ((0, 0), (1, 2)):
        status = expectation.adapter.ports[port].queue_status(queue)
        assert status["error_code"] == 0 and status["replays"] == 1, \
            f"the model run of port {port} is not the intended one: {status}"

    async def prepare(harness):
        await harness.driver.write(regmap.port_register(0, regmap.PORT_GBN_TIMEOUT), ticks)
        harness.monitors[1].peer = NakAtFullWindow(18, lost, window, **scenario.peer)

    harness, expectation = await replay_test(dut, scenario, seed, prepare=prepare,
                                             window=windows)

    # WINDOW 1: nothing reveals the loss, so the timer replays PSN 1 before PSN 2 is sent
    psns = check_replays(harness, 0, 0, starts=[1], copies={1: 2}, once=[0, 2])
    if psns != [0, 1, 1, 2]:
        harness.error(f"port 0 queue 0 sent PSNs {psns}, expected [0, 1, 1, 2] at WINDOW 1")
    copies = [frame for frame in harness.monitors[0].frames
              if frame_key(frame.data) and frame_key(frame.data)[0] == 0
              and frame_key(frame.data)[2] == 1]
    timeout_ns = ticks * GBN_TICK_NS * (2 if PLANT == "replay-expectation" else 1)
    late_ns = 40_000 + (wire_ns(copies[0]) if copies else 0)
    for problem in replay_delay_problems([frame.time_ns for frame in copies], timeout_ns,
                                         late_ns):
        harness.error(f"port 0 queue 0 PSN 1: {problem}")

    # WINDOW 8: the NAK arrives with eight frames counted, and PSN 11 waits for the replay
    peer = harness.monitors[1].peer
    if peer.released_ns is None:
        harness.error(f"port 1 queue 2 never filled its window of {window} after PSN {lost}")
    filled = list(range(lost + window))
    check_replays(harness, 1, 2, starts=[lost], copies={psn: 2 for psn in filled[lost:]},
                  once=filled[:lost] + list(range(lost + window, count)))
    psns = wire_sequences(harness).get((1, 18), [])
    want = filled + list(range(lost, count))
    if psns != want:
        harness.error(f"port 1 queue 2 sent PSNs {psns}, expected {want} at WINDOW {window}")

    for port, queue in ((0, 0), (1, 2)):
        status = await harness.queue_status(port, queue)
        if status["stopped"] or status["error_code"] or status["running"]:
            harness.error(f"port {port} queue {queue} reads {status}, expected idle without "
                          f"an error")
        replays = await harness.driver.read(regmap.queue_counter(port, queue,
                                                                 regmap.QUEUE_REPLAYS))
        if replays != 1:
            harness.error(f"port {port} queue {queue}: QUEUE_REPLAYS reads {replays}, "
                          f"expected 1")
    harness.finish()


class HeldRereads:
    """Keeps the write-back re-reads (descriptor slot 7) back from the host until release."""

    def __init__(self, driver):
        self.request = driver.server.request
        self.held = []
        self.count = 0
        self.holding = True
        driver.server.request = self.take

    def take(self, now_ns, read):
        if (self.holding and read.pool == linkmodel.POOL_DESCRIPTOR
                and linkmodel.tag_decode(read.tag)[3] == 7):
            self.held.append(read)
            self.count += 1
        else:
            self.request(now_ns, read)

    def release(self, now_ns):
        self.holding = False
        held, self.held = self.held, []
        for read in held:
            self.request(now_ns, read)


async def full_ring_replay_test(dut, seed, name, lost, round_trip_ns, timeout_ns):
    """Twenty single-frame messages with done-all on port 0 queue 0 at WINDOW 8, with the
    write-back re-reads held until the peer has PSNs 0 to 16, and PSN lost lost once. The
    NAK's replay must send every copy of its span on that one request. Returns the harness
    and the PSNs on the wire."""
    ticks = 200
    port, queue, count = 0, 0, 20
    scenario, rng, tables, data = new_scenario(name, seed, ports=1)
    requests = [message(scenario.memory, data, rng, rng.randint(600, 1500), 1, seed)
                for _ in range(count)]
    scenario.context(queue, port=port)
    scenario.start(queue, hostmodel.chain_of(scenario.memory, tables, requests,
                                             control=CONTROL_DONE_ALL), port=port)
    scenario.run()
    scenario.peer = {"drop_psns": {(queue, lost): 1}}
    gbn_ns = ticks * GBN_TICK_NS
    held = {}

    async def release_rereads(harness, rereads):
        peer = harness.monitors[port].peer
        deadline = now_ns() + timeout_ns
        while len(peer.received(queue)) < 17 and now_ns() < deadline:
            await Timer(1000, "ns")
        held["count"], held["until_ns"] = rereads.count, now_ns()
        rereads.release(now_ns())

    async def prepare(harness):
        held["log"] = EventLog(Probe(dut, port), ["request", "full_restore", "full_start"]).start()
        cocotb.start_soon(release_rereads(harness, HeldRereads(harness.driver)))

    harness, expectation = await replay_test(
        dut, scenario, seed, gbn_ticks=ticks, prepare=prepare, window={port: 8},
        timeout_ns=timeout_ns, host_options=HostOptions(round_trip_ns=round_trip_ns, seed=seed))
    log = held["log"]
    log.stop()
    harness.log.info("re-reads held: %d until %.0f ns; replay requests %s, full-ring restores "
                     "%s, work requests started with the ring full and frames behind %s",
                     held["count"], held["until_ns"], log.events["request"],
                     log.events["full_restore"], log.events["full_start"])
    model = expectation.adapter.ports[port].queue_status(queue)
    if model["replays"] != 1:
        harness.error(f"the model run is not the intended one: {model}")
    if not held["count"]:
        harness.error("no write-back re-read was held, so the ring was never full")
    if not log.of("full_restore", queue):
        harness.error("no restore found 16 completion records in use with two frames behind, "
                      "so the case was not made")
    later = 16 - lost
    if len(log.of("full_start", queue)) < later:
        harness.error(f"{len(log.of('full_start', queue))} work requests started with 16 records "
                      f"in use and frames behind, expected {later}")
    requests_seen = log.of("request", queue)
    if len(requests_seen) != 1:
        harness.error(f"{len(requests_seen)} replay requests at cycles {requests_seen}, "
                      f"expected the NAK's alone")

    ends = {}
    for frame in harness.monitors[port].frames:
        key = frame_key(frame.data)
        if key and key[0] == queue and key[2] in (lost, lost + 1):
            ends.setdefault(key[2], []).append(frame.time_ns)
    copies = [times[1] for psn, times in sorted(ends.items()) if len(times) == 2]
    if len(copies) == 2 and copies[1] - copies[0] > gbn_ns / 2:
        harness.error(f"the copy of PSN {lost + 1} ended {copies[1] - copies[0]:.0f} ns after "
                      f"the copy of PSN {lost}, more than half the go-back-N timeout")
    if harness.driver.link_downs:
        harness.error(f"{harness.driver.link_downs} link downs, expected none")
    replays = await harness.driver.read(regmap.queue_counter(port, queue, regmap.QUEUE_REPLAYS))
    if replays != 1:
        harness.error(f"QUEUE_REPLAYS reads {replays}, expected 1")
    return harness, wire_sequences(harness).get((port, queue), [])


@cocotb.test(timeout_time=20, timeout_unit="ms")
async def test_replay_with_full_completion_ring(dut):
    """PSN 15 lost with the completion ring full, so the NAK's replay spans messages 15 and
    16: both copies go out on that one request, with no link down, and every status entry
    follows (review K1)."""
    lost = 15
    harness, psns = await full_ring_replay_test(dut, 112, "replay_full_ring", lost, 800,
                                                3_000_000)
    check_replays(harness, 0, 0, starts=[lost], copies={lost: 2, lost + 1: 2},
                  once=[psn for psn in range(20) if psn not in (lost, lost + 1)])
    harness.finish()


@cocotb.test(timeout_time=40, timeout_unit="ms")
async def test_replay_with_full_ring_tail_dropped(dut):
    """The same chain at a 150 us round trip with PSN 14 lost. The span holds messages 14 to
    16, and the frame of 16 is still in the pipeline when the replay moves the epoch, so it
    is dropped before it is numbered. The copies of 14 and 15 and the first copy of 16 must
    follow the one request (review K1)."""
    lost = 14
    harness, psns = await full_ring_replay_test(dut, 112, "replay_full_ring_tail", lost,
                                                150_000, 6_000_000)
    if lost + 2 in psns and psns.index(lost + 2) < len(psns) - 1 - psns[::-1].index(lost):
        harness.error(f"PSN {lost + 2} reached the wire before the replay, so the last frame "
                      f"of the span was not dropped: {psns}")
    check_replays(harness, 0, 0, starts=[lost], copies={lost: 2, lost + 1: 2},
                  once=[psn for psn in range(20) if psn not in (lost, lost + 1)])
    harness.finish()


# ----------------------------------------------------------------------------
# START racing a link down
# ----------------------------------------------------------------------------

# Outcome of each racing START, by the QUEUE_STATUS that the queue reads after the retrain
# while no completion has been served. A START taken before the fence leaves the queue
# STOPPED with LINK_DOWN in the generation of its earlier chain. One processed after the
# fence opens the next generation and runs. One still in the link at the link down is
# lost with the link FIFOs and leaves the queue idle. Which of the three a START racing the
# fence gets is not fixed by the specification, so only the arrival order is checked.
START_OUTCOMES = ("before", "after", "lost")


def start_race_scenarios(seed, queues=4):
    """A finished chain on every queue, then racing windows and new windows.

    Returns the scenario of the finished chains alone, one scenario per outcome, the
    racing START steps in the order they are written, and the new START steps.
    """
    scenario, rng, tables, data = new_scenario("start_race", seed)
    chosen = {port: sorted(rng.sample(range(16), queues)) for port in range(PORTS)}

    def chain(lengths):
        requests = [message(scenario.memory, data, rng, length, rng.randint(1, 3), seed)
                    for length in lengths]
        return hostmodel.chain_of(scenario.memory, tables, requests,
                                  control=rng.choice([0, CONTROL_DONE_ALL]))

    for port in range(PORTS):
        for queue in chosen[port]:
            scenario.context(queue, port=port)
            scenario.start(queue, chain([rng.randint(64, 900)]), port=port)
    scenario.run()
    prefix = list(scenario.steps)
    racing, fresh = [], []
    for k in range(queues):
        for port in range(PORTS):
            table, first, last, control = chain([rng.randint(600, 5000) for _ in range(2)])
            racing.append({"op": "start", "port": port, "queue": chosen[port][k],
                           "table": table, "first": first, "last": last, "control": control})
            table, first, last, control = chain([rng.randint(64, 3000)])
            fresh.append({"op": "start", "port": port, "queue": chosen[port][k],
                          "table": table, "first": first, "last": last, "control": control})

    def make(name, steps):
        return hostmodel.Scenario(f"start_race_{name}", scenario.memory, scenario.port_macs,
                                  steps=prefix + steps + [{"op": "run"}])

    fence, run = [{"op": "fence"}], [{"op": "run"}]
    outcomes = {"before": make("before", racing + fence + fresh),
                "after": make("after", fence + racing + run + fresh),
                "lost": make("lost", fence + fresh)}
    return make("finished", []), outcomes, racing, fresh


def start_outcome(status, generation):
    """The racing START's outcome from QUEUE_STATUS, or None for a state the rules give
    no START."""
    state = (status["running"], status["pending"], status["stopped"], status["start_rejected"],
             status["error_code"], status["generation"])
    if state == (False, False, True, False, codes.LINK_DOWN, generation):
        return "before"
    if state == (True, False, False, False, 0, (generation + 1) & 0xFF):
        return "after"
    if state == (False, False, False, False, 0, generation):
        return "lost"
    return None


@cocotb.test(timeout_time=20, timeout_unit="ms")
async def test_start_at_link_down(dut):
    """STARTs written back to back while link_alert_n takes the link down. Each queue must
    read the state of a START taken before the fence, after it, or lost with the link, and
    the STARTs taken before the fence must precede the others. After the retrain a START
    processed late runs its chain, and a new START on every queue works."""
    seed = 85
    spacing_ns = 100
    alert_at = 8
    finished, scenarios, racing, fresh = start_race_scenarios(seed)
    expectations = {name: expect_scenario(scenario, seed) for name, scenario in scenarios.items()}
    done = expect_scenario(finished, seed)
    harness = await bring_up(dut, finished, seed, HostOptions(round_trip_ns=800, seed=seed))
    driver = harness.driver

    # finished chains, generation 1 on every queue
    harness.expect_frames(done)
    await harness.run_scenario(finished, done)
    generations = {}
    for port, queue in sorted(harness.started_queues):
        generations[(port, queue)] = (await harness.queue_status(port, queue))["generation"]

    # racing windows, every register but START
    for step in racing:
        port, queue = step["port"], step["queue"]
        await driver.write(regmap.window(port, queue, regmap.TABLE_LO), step["table"] & 0xFFFFFFFF)
        await driver.write(regmap.window(port, queue, regmap.TABLE_HI), step["table"] >> 32)
        await driver.write(regmap.window(port, queue, regmap.FIRST_PTR), step["first"])
        await driver.write(regmap.window(port, queue, regmap.LAST_PTR), step["last"])
        await driver.write(regmap.window(port, queue, regmap.CONTROL), step["control"])
    rejects = [await driver.read(regmap.port_register(port, regmap.PORT_REJECTS))
               for port in range(PORTS)]
    dropped = await driver.read(regmap.GLOBAL_DROPPED)

    # STARTs straddling the alert, with no completion served so that no chain can end
    driver.hold()
    downs = driver.link_downs
    written = []
    for k, step in enumerate(racing):
        if k == alert_at:
            cocotb.start_soon(driver.alert(3000))
        await driver.write(regmap.window(step["port"], step["queue"], regmap.START), 1)
        written.append(now_ns())
        await Timer(spacing_ns, "ns")
    deadline = now_ns() + 3_000_000
    while driver.link_downs == downs:
        assert now_ns() < deadline, "the link did not go down"
        await Timer(1000, "ns")
    down_ns = driver.down_times[downs]
    await driver.wait_up()
    up_ns = now_ns()

    # outcome of each START, in the order written
    outcomes = []
    for step, written_ns in zip(racing, written):
        port, queue = step["port"], step["queue"]
        status = await harness.queue_status(port, queue)
        outcome = start_outcome(status, generations[(port, queue)])
        dut._log.info("START of port %d queue %d written at %.0f ns (link down at %.0f ns, up "
                      "at %.0f ns): %s, %s", port, queue, written_ns, down_ns, up_ns, outcome,
                      status)
        if outcome is None:
            harness.error(f"port {port} queue {queue} reads {status} after a START written at "
                          f"{written_ns:.0f} ns and a link down at {down_ns:.0f} ns, a state "
                          f"no START outcome gives")
        elif outcomes and outcome == "before" and outcomes[-1] != "before":
            harness.error(f"port {port} queue {queue}: its START was taken before the fence, "
                          f"after a START written earlier that was not")
        elif written_ns > up_ns and outcome != "after":
            harness.error(f"port {port} queue {queue}: START written after the retrain reads "
                          f"{status}")
        outcomes.append(outcome)
    counts = Counter(outcomes)
    dut._log.info("racing STARTs: %s", dict(counts))
    if not counts["before"] or counts["before"] == len(outcomes):
        harness.error(f"the STARTs did not straddle the fence: {dict(counts)}")
    for port in range(PORTS):
        seen = await driver.read(regmap.port_register(port, regmap.PORT_REJECTS))
        if seen != rejects[port]:
            harness.error(f"port {port} START_REJECTS moved from {rejects[port]} to {seen}, "
                          f"while no queue held a pending START")
    seen = await driver.read(regmap.GLOBAL_DROPPED)
    if seen != dropped:
        harness.error(f"DROPPED_WRITES moved from {dropped} to {seen}")

    # expectations of each queue from the model run of its outcome
    chosen = {}
    for step, outcome in zip(racing, outcomes):
        key = (step["port"], step["queue"])
        chosen[key] = expectations[outcome or "lost"]
        engine = chosen[key].adapter.ports[key[0]]
        already = sum(1 for record in done.adapter.ports[key[0]].frame_records()
                      if record[0] == key[1])
        frames = [record[3] for record in engine.frame_records() if record[0] == key[1]]
        harness.scoreboard.expect(key[0], frames[already:])
    driver.release()

    # chains of late STARTs, then a new START on every queue
    late = [key for key, outcome in zip(((s["port"], s["queue"]) for s in racing), outcomes)
            if outcome == "after"]
    await harness.wait_idle(2_000_000, queues=late)
    for step in fresh:
        await harness.start_queue(step)
    counts = {(port, port * 16 + queue): sum(1 for record in
                                            chosen[(port, queue)].adapter.ports[port]
                                            .frame_records() if record[0] == queue)
              for port, queue in chosen}
    await harness.wait_frames(counts, 2_000_000)
    await harness.wait_idle(2_000_000)

    # writes, status and delivered stream of each queue against its own model run
    want, owner = defaultdict(list), {}
    for (port, queue), expectation in chosen.items():
        for kind, address, value, source in expectation.adapter.ports[port].host_writes:
            if source == queue:
                want[address].append(value)
                owner[address] = (port, queue)
    seen = defaultdict(list)
    for write in driver.writes:
        seen[write.address].append(write.value)
    for address in sorted(set(want) | set(seen)):
        if want[address] != seen[address]:
            harness.error(f"{address:#x} ({owner.get(address)}): expected "
                          f"{[hex(v) for v in want[address]]}, seen "
                          f"{[hex(v) for v in seen[address]]}")
    for (port, queue), expectation in sorted(chosen.items()):
        await harness.check_queue_status(expectation, queues=[(port, queue)])
        source_queue = port * 16 + queue
        for problem in delivered_problems(harness.monitors[port].peer.received(source_queue),
                                          expectation.adapter.ports[port].peer.received(
                                              source_queue), f"port {port} queue {queue}"):
            harness.error(problem)
    harness.finish()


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
    # Rate runs in parallel share the file, so each update holds a lock to keep the
    # runs of the others.
    path = BUILD / "rates.json"
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path.with_suffix(".lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        data = json.loads(path.read_text()) if path.exists() else {}
        data[name] = figures
        data["line_rate_mb_s"] = round(LINE_RATE_MB_S, 3)
        data["tolerance"] = RATE_TOLERANCE
        path.write_text(json.dumps(data, indent=2, sort_keys=True) + "\n")


def wire_ns(frame):
    """Wire time of a frame with its preamble, SFD and the minimum IFG."""
    return (len(frame.data) + 8 + MIN_GAP_BYTES) * WIRE_NS_PER_BYTE


def port_rates(harness):
    """Payload rate of each port between the end of its first and its last frame, the
    longest time between two frame ends, and every such time that exceeds the wire time
    of the frame that ends it."""
    figures = {}
    for monitor in harness.monitors:
        frames = monitor.frames
        if len(frames) < 2:
            figures[monitor.port] = None
            continue
        span = frames[-1].time_ns - frames[0].time_ns
        payload = sum(int.from_bytes(f.data[38:40], "big") for f in frames[1:])
        intervals = [(b.time_ns - a.time_ns, b.time_ns, wire_ns(b))
                     for a, b in zip(frames, frames[1:])]
        gap, at, _ = max(intervals)
        late = [(round(gap_ns, 1), round(end_ns, 1)) for gap_ns, end_ns, wire in intervals
                if gap_ns > wire * (1 + RATE_TOLERANCE)]
        figures[monitor.port] = {
            "mb_s": payload * 1000.0 / span,
            "first_end_ns": round(frames[0].time_ns, 1),
            "last_end_ns": round(frames[-1].time_ns, 1),
            "longest": {"ns": round(gap, 1), "ended_at_ns": round(at, 1)},
            "late_intervals": len(late),
            "late_first": late[:8],
        }
    return figures


def uniform_rate_scenario(seed, queues, messages, segment):
    """Rate load whose gather segments all have one length, so a message carries the most
    descriptors that segments of that length allow."""
    scenario, rng, tables, data = new_scenario("rate_uniform", seed)
    scenario.host = {"cut": "64"}
    for port in range(PORTS):
        for queue in range(queues):
            requests = []
            for _ in range(messages):
                segments = []
                for _ in range(4096 // segment):
                    address = data.take(segment + 16, align=16, offset=rng.randrange(16))
                    scenario.memory.fill_pattern(address, segment, seed)
                    segments.append((address, segment))
                requests.append(WorkRequest(rng.getrandbits(48), rng.getrandbits(32), segments))
            scenario.context(queue, port=port)
            scenario.start(queue, hostmodel.chain_of(scenario.memory, tables, requests), port=port)
    scenario.run()
    return scenario


async def rate_test(dut, name, seed, queues, messages, shortest, promised, scenario=None):
    if scenario is None:
        scenario = hostmodel.scenario_rate(seed, ports=PORTS, queues=queues, messages=messages,
                                           shortest=shortest)
    options = HostOptions(round_trip_ns=10_000, seed=seed)
    started = now_ns()
    harness, expectation = await run_and_check(dut, scenario, seed, options, {"cut": "64"},
                                               timeout_ns=20_000_000)
    ports = port_rates(harness)
    figures = {"queues_per_port": queues, "messages_per_queue": messages,
               "shortest_segment": shortest, "round_trip_ns": 10_000,
               **rate_figures(harness, ports, started), "promised": promised}
    record_rate(name, figures)
    dut._log.info("%s: %s", name, figures)
    if promised:
        problem = line_rate_problem(ports)
        assert not problem, problem


def rate_figures(harness, ports, started):
    """The figures of rates.json common to every rate run."""
    return {"ports_mb_s": {str(p): (round(f["mb_s"], 3) if f else None)
                           for p, f in ports.items()},
            "longest_frame_to_frame": {str(p): f["longest"] for p, f in ports.items() if f},
            "late_intervals": {str(p): f["late_intervals"] for p, f in ports.items() if f},
            "late_first": {str(p): f["late_first"] for p, f in ports.items() if f},
            "measured_from_ns": {str(p): f["first_end_ns"] for p, f in ports.items() if f},
            "measured_to_ns": {str(p): f["last_end_ns"] for p, f in ports.items() if f},
            "frames_per_port": {str(m.port): len(m.frames) for m in harness.monitors},
            "simulated_ns": now_ns() - started}


def line_rate_problem(ports):
    """The judgement of a promised run: every port at line rate, no interval late."""
    floor = LINE_RATE_MB_S * (1 - RATE_TOLERANCE)
    slow = {p: (round(f["mb_s"], 3) if f else None) for p, f in ports.items()
            if f is None or f["mb_s"] < floor}
    late = {p: f["late_first"] for p, f in ports.items() if f and f["late_intervals"]}
    if slow or late:
        return f"ports below {floor:.3f} MB/s: {slow}, frame intervals above the wire time: {late}"
    return ""


# Every rate run sends 128 frames on each port, about 4.3 ms at line rate, and counts
# every frame after the first.
@cocotb.test(timeout_time=60, timeout_unit="ms")
async def test_rate_all_queues(dut):
    """All four ports at line rate, 16 queues each, 4,096-byte messages of 256 B+ segments (R8)."""
    await rate_test(dut, "all_queues", 31, queues=16, messages=8, shortest=256, promised=True)


@cocotb.test(timeout_time=60, timeout_unit="ms")
async def test_rate_one_queue_per_port(dut):
    """One active queue per port holds line rate with continuous descriptor refill (R8)."""
    await rate_test(dut, "one_queue_per_port", 32, queues=1, messages=128, shortest=256,
                    promised=True)


@cocotb.test(timeout_time=60, timeout_unit="ms")
async def test_rate_one_queue_256(dut):
    """One queue per port with every segment 256 bytes, 17 descriptors per message (R8)."""
    seed = 35
    await rate_test(dut, "one_queue_256", seed, queues=1, messages=128, shortest=256,
                    promised=True, scenario=uniform_rate_scenario(seed, 1, 128, 256))


@cocotb.test(timeout_time=60, timeout_unit="ms")
async def test_rate_segments_128(dut):
    """Segments of 128 bytes and more, measured and listed, not promised."""
    await rate_test(dut, "segments_128", 33, queues=4, messages=32, shortest=128, promised=False)


@cocotb.test(timeout_time=60, timeout_unit="ms")
async def test_rate_segments_64(dut):
    """Segments of 64 bytes and more, measured and listed, not promised."""
    await rate_test(dut, "segments_64", 34, queues=4, messages=32, shortest=64, promised=False)


# ----------------------------------------------------------------------------
# Receive eye and frame lane timing
# ----------------------------------------------------------------------------

# The eye is closed 200 ps either side of every receive transition, which
# leaves 1,267 ps of the 1,667 ps unit interval. A sample inside the closure
# reads either bit at random.
NOMINAL_UI_PS = 1.0e6 / 600.0
EYE_CLOSURE_PS = 200
EYE_TRAINING_LIMIT_NS = 1_000_000


def lane_skews(value):
    """Signed skews of the 12 data lanes from the packed bridge setting."""
    skews = []
    for lane in range(12):
        field = (value >> (16 * lane)) & 0xFFFF
        skews.append(field - 0x10000 if field & 0x8000 else field)
    return skews


def packed_skews(skews):
    return sum((skew & 0xFFFF) << (16 * lane) for lane, skew in enumerate(skews))


async def eye_test(dut, name, seed, frame_skew_ui=0.0, edge_aligned=False,
                   closure_ps=EYE_CLOSURE_PS, jitter_ps=0, shift_ps=0):
    """Train through the closed eye, carry one message per port and stay up.

    The frame lane is moved by frame_skew_ui against its centred position. With
    edge_aligned the forwarded clock is moved by half a UI and every data lane to
    a whole number of UI, so every transition meets a clock edge. The clock
    edges move by half of jitter_ps either way, and shift_ps delays all 13
    lanes on top of their skews.
    """
    await Timer(1, "ns")
    bridge = dut.bridge
    settings = {"eye_closure_ps": closure_ps, "eye_seed": seed, "clock_jitter_ps": jitter_ps,
                "frame_skew_ps": round(frame_skew_ui * NOMINAL_UI_PS) + shift_ps,
                "clock_skew_ps": 0, "lane_skew_ps": int(bridge.lane_skew_ps.value)}
    skews = lane_skews(settings["lane_skew_ps"])
    if edge_aligned:
        settings["clock_skew_ps"] = round(NOMINAL_UI_PS / 2)
        skews = [round(round(skew / NOMINAL_UI_PS) * NOMINAL_UI_PS) for skew in skews]
    settings["lane_skew_ps"] = packed_skews([skew + shift_ps for skew in skews])
    for field, value in settings.items():
        getattr(bridge, field).value = value
    if PLANT == "eye-off":
        dut._log.warning("planted fault: eye left open")
        bridge.eye_closure_ps.value = 0
    if PLANT == "jitter-off":
        dut._log.warning("planted fault: clock jitter left off")
        bridge.clock_jitter_ps.value = 0
    dut._log.info("%s: eye closure %d ps, clock jitter %d ps, frame lane %+d ps, clock %+d ps, "
                  "data lanes %s ps", name, closure_ps, jitter_ps, settings["frame_skew_ps"],
                  settings["clock_skew_ps"], lane_skews(settings["lane_skew_ps"]))

    scenario = short_message_scenario(name, seed, queues=1, messages=1, lengths=(1500, 4096))
    expectation = expect_scenario(scenario, seed)
    harness = Harness(dut, seed=seed, host_options=HostOptions(seed=seed),
                      model_host_options=dict(scenario.host), peer_options=dict(scenario.peer))
    await harness.power_up(scenario.memory.copy(), link_timeout_ns=EYE_TRAINING_LIMIT_NS)
    trained_ns = now_ns()
    harness.start_monitors()
    await harness.release_phys()
    await harness.configure_ports(scenario.port_macs)
    harness.expect_frames(expectation)
    await harness.run_scenario(scenario, expectation, 1_000_000)
    harness.check_writes(expectation)
    await harness.check_queue_status(expectation)

    if PLANT == "retrain-after-traffic":
        dut._log.warning("planted fault: retrain requested after the traffic")
        await harness.driver.alert()
        await Timer(10_000, "ns")
        await harness.driver.wait_up(EYE_TRAINING_LIMIT_NS)

    # no link down once trained
    link_downs = await harness.driver.read(regmap.LINK_DOWNS)
    crc_errors = await harness.driver.read(regmap.LINK_CRC_ERRORS)
    dut._log.info("%s: trained at %.0f ns, ended at %.0f ns, LINK_DOWNS %d, LINK_CRC_ERRORS %d",
                  name, trained_ns, now_ns(), link_downs, crc_errors)
    if harness.driver.link_downs:
        harness.error(f"link down at {[round(t) for t in harness.driver.down_times]} ns after "
                      f"training at {trained_ns:.0f} ns")
    if link_downs or crc_errors:
        harness.error(f"LINK_DOWNS reads {link_downs} and LINK_CRC_ERRORS {crc_errors}, "
                      f"expected 0 and 0")

    # the eye was applied as set
    for field, value in settings.items():
        if int(getattr(bridge, field).value) != value:
            harness.error(f"bridge {field} reads {int(getattr(bridge, field).value)}, set to {value}")
    moves = [int(bridge.eye_moves[lane].value) for lane in range(13)]
    dut._log.info("%s: transitions moved by the eye, data lanes 0 to 11 and frame lane: %s",
                  name, moves)
    if min(moves) == 0:
        harness.error(f"eye moved no transition on some lane: {moves}")
    clock_moves = int(bridge.clock_moves.value)
    dut._log.info("%s: clock edges moved by the jitter: %d", name, clock_moves)
    if jitter_ps and not clock_moves:
        harness.error("jitter moved no edge of the forwarded clock")
    harness.finish()


@cocotb.test(timeout_time=4, timeout_unit="ms")
async def test_eye_frame_lane_skew_0_3_ui(dut):
    """Frame lane 0.3 UI late against the centred clock, eye closed 200 ps each side."""
    await eye_test(dut, "eye_frame_0_3", 61, frame_skew_ui=0.3)


@cocotb.test(timeout_time=4, timeout_unit="ms")
async def test_eye_frame_lane_skew_0_5_ui(dut):
    """Frame lane 0.5 UI late, its transitions at the clock edges, eye closed 200 ps each side."""
    await eye_test(dut, "eye_frame_0_5", 62, frame_skew_ui=0.5)


@cocotb.test(timeout_time=4, timeout_unit="ms")
async def test_eye_frame_lane_skew_0_7_ui(dut):
    """Frame lane 0.7 UI late against the centred clock, eye closed 200 ps each side."""
    await eye_test(dut, "eye_frame_0_7", 63, frame_skew_ui=0.7)


@cocotb.test(timeout_time=4, timeout_unit="ms")
async def test_eye_clock_edge_aligned(dut):
    """Forwarded clock edge aligned with every lane, eye closed 200 ps each side."""
    await eye_test(dut, "eye_edge_aligned", 64, edge_aligned=True)


# Receive eye at the link budget
# ----------------------------------------------------------------------------

# Section 12.1 of the specification assumes a 700 ps eye at the pins, measured
# against the forwarded clock, so its 150 ps of clock jitter lie inside it.
# The closure is therefore what is left for the lanes once the clock edges
# move by half the jitter. The IDDRX2F model samples ideally, so the sampling
# cases also take the setup (284 ps) and hold (98 ps) out of the eye, which
# leaves the passing window of 318 ps. Setup and hold are unequal, so those
# cases delay all 13 lanes by half their difference.
BUDGET_EYE_PS = 700
BUDGET_JITTER_PS = 150
IDDR_SETUP_PS = 284
IDDR_HOLD_PS = 98
BUDGET_WINDOW_PS = BUDGET_EYE_PS - IDDR_SETUP_PS - IDDR_HOLD_PS
BUDGET_SEEDS = (1, 2, 3)


def budget_closure(eye_ps):
    """Closure either side of a transition that leaves at most eye_ps against the clock."""
    return math.ceil((NOMINAL_UI_PS - eye_ps) / 2 - BUDGET_JITTER_PS / 2)


BUDGET_EYES = {
    "pins": dict(closure_ps=budget_closure(BUDGET_EYE_PS), jitter_ps=BUDGET_JITTER_PS),
    "sampling": dict(closure_ps=budget_closure(BUDGET_WINDOW_PS), jitter_ps=BUDGET_JITTER_PS,
                     shift_ps=(IDDR_SETUP_PS - IDDR_HOLD_PS) // 2),
}
BUDGET_SKEWS = {
    "frame_0_3_ui": dict(frame_skew_ui=0.3),
    "frame_0_5_ui": dict(frame_skew_ui=0.5),
    "frame_0_7_ui": dict(frame_skew_ui=0.7),
    "edge_aligned": dict(edge_aligned=True),
}


def budget_eye_test(eye, skew, seed):
    name = f"test_eye_budget_{eye}_{skew}_seed_{seed}"

    async def run(dut):
        await eye_test(dut, name[5:], seed, **BUDGET_SKEWS[skew], **BUDGET_EYES[eye])
    run.__name__ = run.__qualname__ = name
    run.__doc__ = f"Eye of the link budget ({eye}), {skew.replace('_', ' ')}, seed {seed}."
    return name, cocotb.test(timeout_time=4, timeout_unit="ms")(run)


globals().update(budget_eye_test(eye, skew, seed)
                 for eye in BUDGET_EYES for skew in BUDGET_SKEWS for seed in BUDGET_SEEDS)


# Replay behind a heavy weight
# ----------------------------------------------------------------------------

HEAVY_TICKS = 300
HEAVY_RETRY_LIMIT = 1
HEAVY_BACKLOG = 60


@cocotb.test(timeout_time=20, timeout_unit="ms")
async def test_replay_waits_heavy_weight(dut):
    """Port 0, queue 0 of weight 1 and queue 1 of weight 255. The one frame of queue 0 (PSN 0,
    3,000 bytes) is lost once, and queue 1 is started once that frame has left, with 60
    messages of 4,096 bytes.

    GBN_TIMEOUT is 300 ticks (307.2 us) and RETRY_LIMIT 1, so on a queue whose waiting
    replay counts against the limit the retries are used up (RETRY_LIMIT + 1) x 307.2 =
    614.4 us after the lost frame was sent. The timeout is above the 0.3 ms that the
    specification leaves for the pipeline, so with a weight of 1 for queue 1 the replay
    gets through. The host round trip of 40 us makes the reads set the pace, about 44 us
    a frame, so queue 1 stays below its WINDOW and ready for its whole turn. That turn
    holds its whole backlog, because 60 is below its weight, so its last frame ends about
    60 x 44 = 2,600 us after the lost one, more than four times the 614.4 us. The queue
    must recover, and every frame and posted write of both queues must match the model.
    The model runs at RETRY_LIMIT 7 and keeps no time, so it replays the lost frame once,
    which a limit of 1 also allows.
    """
    seed = 86
    scenario, rng, tables, data = new_scenario("replay_heavy_weight", seed, ports=1)
    weighted_context(scenario, 0, 1)
    scenario.start(0, hostmodel.chain_of(scenario.memory, tables,
                                         [message(scenario.memory, data, rng, 3000, 2, seed)],
                                         control=CONTROL_DONE_ALL))
    requests = [message(scenario.memory, data, rng, 4096, 2, seed)
                for _ in range(HEAVY_BACKLOG)]
    weighted_context(scenario, 1, 1 if PLANT == "heavy-weight-off" else 255)
    scenario.start(1, hostmodel.chain_of(scenario.memory, tables, requests))
    scenario.run()
    scenario.peer = {"drop_psns": {(0, 0): 1}}
    expectation = expect_scenario(scenario, seed)
    for queue, replays in ((0, 1), (1, 0)):
        status = expectation.adapter.ports[0].queue_status(queue)
        assert status["error_code"] == 0 and status["replays"] == replays, \
            f"the model run of queue {queue} is not the intended one: {status}"

    harness = await bring_up(dut, scenario, seed,
                             HostOptions(round_trip_ns=WRR_ROUND_TRIP_NS, seed=seed))
    driver = harness.driver
    await driver.write(regmap.port_register(0, regmap.PORT_GBN_TIMEOUT), HEAVY_TICKS)
    await driver.write(regmap.port_register(0, regmap.PORT_RETRY_LIMIT), HEAVY_RETRY_LIMIT)
    harness.expect_frames(expectation)
    context_0, start_0, context_1, start_1, run = scenario.steps

    # queue 1 starts only once the frame of queue 0 has left
    await harness.run_scenario(scenario, expectation, steps=[context_0, context_1, start_0])
    deadline = now_ns() + 200_000
    while not any(frame_key(frame.data) and frame_key(frame.data)[0] == 0
                  for frame in harness.monitors[0].frames):
        assert now_ns() < deadline, "queue 0 sent no frame within 200 us of its START"
        await Timer(200, "ns")
    await harness.run_scenario(scenario, expectation, steps=[start_1])
    try:
        await harness.run_scenario(scenario, expectation, timeout_ns=5_000_000, steps=[run])
    finally:
        status = await harness.queue_status(0, 0)
        replays = await driver.read(regmap.queue_counter(0, 0, regmap.QUEUE_REPLAYS))
        psns = wire_sequences(harness)
        dut._log.info("queue 0 reads %s, QUEUE_REPLAYS %d; PSNs on the wire: queue 0 %s, "
                      "queue 1 %s", status, replays, psns.get((0, 0), []), psns.get((0, 1), []))
        if status["stopped"] and status["error_code"] == codes.RETRY_LIMIT:
            lost_ns = next(frame.time_ns for frame in harness.monitors[0].frames
                           if frame_key(frame.data) and frame_key(frame.data)[0] == 0)
            entry_ns = next((write.time_ns for write in driver.writes
                             if write.value & 2 and write.value >> 8 & 0xFF == codes.RETRY_LIMIT),
                            float("nan"))
            behind = sum(1 for frame in harness.monitors[0].frames
                         if frame_key(frame.data) and frame_key(frame.data)[0] == 1
                         and frame.time_ns < entry_ns)
            harness.error(f"queue 0 stopped with RETRY_LIMIT while its replay waited for a "
                          f"turn: the error entry was written {entry_ns - lost_ns:.0f} ns after "
                          f"the lost frame ended, with {behind} of the {HEAVY_BACKLOG} frames of "
                          f"queue 1 sent")

    # The case is made only if the replay waited longer than the retries last.
    copies = [frame.time_ns for frame in harness.monitors[0].frames
              if frame_key(frame.data) and frame_key(frame.data)[0] == 0]
    limit_ns = (HEAVY_RETRY_LIMIT + 1) * HEAVY_TICKS * GBN_TICK_NS
    ahead = [frame.time_ns - copies[0] for frame in harness.monitors[0].frames
             if frame_key(frame.data) and frame_key(frame.data)[0] == 1]
    dut._log.info("queue 1 frames ended %d within one GBN_TIMEOUT of the lost frame, %d within "
                  "two, the last %.0f ns after it", sum(t < limit_ns / 2 for t in ahead),
                  sum(t < limit_ns for t in ahead), max(ahead, default=0))
    if len(copies) == 2:
        waited = copies[1] - copies[0]
        dut._log.info("the replay of queue 0 left %.0f ns after its first copy, %.1f times the "
                      "%.0f ns of the retries", waited, waited / limit_ns, limit_ns)
        if waited < 3 * limit_ns:
            harness.error(f"the replay of queue 0 left {waited:.0f} ns after its first copy, "
                          f"less than three times the {limit_ns:.0f} ns of the retries, so the "
                          f"test did not make the case")
    check_replays(harness, 0, 0, starts=[0], copies={0: 2})
    check_replays(harness, 0, 1, starts=[], once=list(range(HEAVY_BACKLOG)))
    harness.check_writes(expectation)
    check_write_order(harness, expectation)
    await harness.check_queue_status(expectation)
    check_delivered(harness, expectation)


# Read window and link-state fences
# ----------------------------------------------------------------------------

LINK_CAUSE_ALERT = 0xC


def repeated_fence_scenarios(name, seed, rounds, queues, lengths, segments, align=512):
    """Windows of each round on queues of their own, a fence after every round, then one
    short message on every queue used.

    Returns the whole scenario, the cut-off scenario of each round (its frames are
    optional), the steps of each round and the last steps.
    """
    scenario, rng, tables, data = new_scenario(name, seed)
    parts, used = [], []
    for round_index in range(rounds):
        begin = len(scenario.steps)
        for port in range(PORTS):
            for queue in range(round_index * queues, (round_index + 1) * queues):
                requests = [message(scenario.memory, data, rng, rng.randint(*lengths),
                                    rng.randint(*segments), seed, align=align)
                            for _ in range(3)]
                scenario.context(queue, port=port)
                scenario.start(queue, hostmodel.chain_of(scenario.memory, tables, requests),
                               port=port)
                used.append((port, queue))
        parts.append(scenario.steps[begin:])
    begin = len(scenario.steps)
    for port, queue in used:
        request = message(scenario.memory, data, rng, rng.randint(64, 2000), rng.randint(1, 3),
                          seed)
        scenario.start(queue, hostmodel.chain_of(scenario.memory, tables, [request]), port=port)
    last = scenario.steps[begin:] + [{"op": "run"}]

    steps, cut_offs = [], []
    for round_index, part in enumerate(parts):
        cut_offs.append(hostmodel.Scenario(f"{name}_cut{round_index}", scenario.memory,
                                           scenario.port_macs, steps=steps + part + [{"op": "run"}]))
        steps = steps + part + [{"op": "fence"}]
    whole = hostmodel.Scenario(name, scenario.memory, scenario.port_macs, steps=steps + last)
    return whole, cut_offs, parts, last


async def repeated_fence_test(dut, name, seed, rounds, lengths, segments, host_options,
                              model_host_options=None, queues=2, align=512, count_check=False):
    """Link downs by link_alert_n in dense traffic, each at another phase, then a short
    message on every queue, compared byte for byte.

    Every port must read and send again after each retrain. With count_check, each link
    down must count once in LINK_DOWNS and report the alert as its cause.
    """
    whole, cut_offs, parts, last = repeated_fence_scenarios(name, seed, rounds, queues, lengths,
                                                            segments, align)
    expectation = expect_scenario(whole, seed, **(model_host_options or {}))
    harness = await bring_up(dut, whole, seed, host_options, model_host_options)
    for cut_off in cut_offs:
        harness.expect_frames(expect_scenario(cut_off, seed, **(model_host_options or {})),
                              optional=True)
    harness.expect_frames(expectation)
    driver = harness.driver

    for round_index, part in enumerate(parts):
        driver.hold()
        await harness.run_scenario(whole, expectation, steps=part)
        reads_before = [len(driver.data_requests(port)) for port in range(PORTS)]
        frames_before = [len(monitor.frames) for monitor in harness.monitors]
        driver.release()

        # every port reads and sends again after the previous retrain
        deadline = now_ns() + 1_000_000
        while not all(len(monitor.frames) > frames_before[monitor.port]
                      for monitor in harness.monitors):
            if now_ns() > deadline:
                silent = [port for port in range(PORTS)
                          if len(harness.monitors[port].frames) == frames_before[port]]
                reads = {port: len(driver.data_requests(port)) - reads_before[port]
                         for port in silent}
                harness.error(f"round {round_index}: ports {silent} sent no frame within 1 ms "
                              f"of their new STARTs after {round_index} link downs, data reads "
                              f"issued since: {reads}")
                harness.finish()
            await Timer(200, "ns")

        # link down at a phase of its own
        downs_before = await driver.read(regmap.LINK_DOWNS)
        await Timer(311 * round_index + 7, "ns")
        downs = driver.link_downs
        cocotb.start_soon(driver.alert(3000))
        deadline = now_ns() + 3_000_000
        while driver.link_downs == downs:
            assert now_ns() < deadline, f"round {round_index}: the link did not go down"
            await Timer(100, "ns")
        await driver.wait_up()
        downs_after = await driver.read(regmap.LINK_DOWNS)
        cause = (await driver.read(regmap.LINK_STATUS)) >> 8 & 0xF
        dut._log.info("round %d: link down at %.0f ns, LINK_DOWNS %d to %d, cause %#x, "
                      "LINK_STALE_CPL %d", round_index, driver.down_times[downs], downs_before,
                      downs_after, cause, await driver.read(regmap.LINK_STALE_CPL))
        if count_check and (downs_after - downs_before != 1 or cause != LINK_CAUSE_ALERT):
            harness.error(f"round {round_index}: one alert moved LINK_DOWNS from {downs_before} "
                          f"to {downs_after} and left cause {cause:#x}, expected one link "
                          f"down with cause {LINK_CAUSE_ALERT:#x}")

    await harness.run_scenario(whole, expectation, steps=last)
    await harness.check_queue_status(expectation)
    harness.finish()


@cocotb.test(timeout_time=40, timeout_unit="ms")
async def test_fence_window_recovers(dut):
    """Eight link downs in dense traffic of short requests and 64-byte pieces, each at another
    phase against the slot completions. A round trip of 8,000 ns keeps each port's read window
    near full at the fence. The fence must leave the window and the tag ring empty, so every port
    reads and sends again after each retrain (V1)."""
    seed = 91
    await repeated_fence_test(dut, "fence_window", seed, rounds=8, lengths=(1500, 4000),
                              segments=(8, 16), host_options=HostOptions(round_trip_ns=8000,
                                                                         seed=seed),
                              model_host_options={"cut": "64"}, queues=1, align=64)


@cocotb.test(timeout_time=40, timeout_unit="ms")
async def test_fence_counts_once(dut):
    """Six link downs by link_alert_n while completions of 1 to 8 bytes queue in the RX FIFO.
    A completion read between the link down and the epoch change must not count as current,
    so each alert moves LINK_DOWNS by one and leaves cause 0xC (V2)."""
    seed = 92
    await repeated_fence_test(dut, "fence_counts", seed, rounds=6, lengths=(2000, 6000),
                              segments=(1, 3), host_options=HostOptions(piece_sizes=(1, 8),
                                                                        seed=seed),
                              model_host_options={"cut": "random"}, count_check=True)


@cocotb.test(timeout_time=40, timeout_unit="ms")
async def test_fence_no_stale_word(dut):
    """Eight link downs while whole 512-byte slots retire, each at another phase. No word read
    from a ROB before the fence may reach a frame after the retrain, so every frame that
    follows matches the model byte for byte (V5)."""
    seed = 93
    await repeated_fence_test(dut, "fence_stale_word", seed, rounds=8, lengths=(6000, 12000),
                              segments=(1, 2), host_options=HostOptions(round_trip_ns=500,
                                                                         seed=seed),
                              model_host_options={"cut": "none"}, queues=1)


class HeldData:
    """Keeps data reads back from the host while descriptor reads are answered."""

    def __init__(self, driver):
        self.request = driver.server.request
        self.held = []
        self.holding = True
        driver.server.request = self.take

    def take(self, now_ns, read):
        if self.holding and read.pool == linkmodel.POOL_DATA:
            self.held.append(read)
        else:
            self.request(now_ns, read)

    def release(self, now_ns):
        self.holding = False
        for read in self.held:
            self.request(now_ns, read)


WINDOW_BYTES = 4096
REQUEST_BYTES = 512


@cocotb.test(timeout_time=10, timeout_unit="ms")
async def test_read_window_bound(dut):
    """With no data completion served, each port issues requests while fewer than 4,096 bytes
    are incomplete and then stops. Messages of 3,000 bytes at host offset 212 make requests of
    300, 512 and 140 bytes, so the window closes at 4,324 bytes by the specification's rule
    and at 3,812 if a request must fit below 4,096 (V4)."""
    seed = 94
    scenario, rng, tables, data = new_scenario("read_window", seed)
    for port in range(PORTS):
        requests = []
        for index in range(3):
            address = data.take(3000 + 512, align=512, offset=212)
            scenario.memory.fill_pattern(address, 3000, seed)
            requests.append(WorkRequest(0x9000_0000 + 0x10000 * port + 0x1000 * index,
                                        port * 4 + index, [(address, 3000)]))
        scenario.context(0, port=port)
        scenario.start(0, hostmodel.chain_of(scenario.memory, tables, requests), port=port)
    scenario.run()
    expectation = expect_scenario(scenario, seed)
    harness = await bring_up(dut, scenario, seed, HostOptions(round_trip_ns=500, seed=seed))
    harness.expect_frames(expectation)
    driver = harness.driver
    held = HeldData(driver)
    await harness.run_scenario(scenario, expectation,
                               steps=[s for s in scenario.steps if s["op"] != "run"])

    # the window fills and closes on every port
    previous, stable_since = None, now_ns()
    while now_ns() - stable_since < 20_000:
        seen = len(held.held)
        if seen != previous:
            previous, stable_since = seen, now_ns()
        await Timer(1000, "ns")
    for port in range(PORTS):
        lengths = [read.length for read in held.held if read.port == port]
        total = sum(lengths)
        dut._log.info("port %d: %d data requests held, %d bytes: %s", port, len(lengths), total,
                      lengths)
        if not lengths:
            harness.error(f"port {port} issued no data request")
        elif total < WINDOW_BYTES:
            harness.error(f"port {port} stopped at {total} bytes incomplete, while the window "
                          f"admits requests until {WINDOW_BYTES} bytes or more are incomplete")
        elif total - lengths[-1] >= WINDOW_BYTES:
            harness.error(f"port {port} issued a request of {lengths[-1]} bytes with "
                          f"{total - lengths[-1]} bytes already incomplete, against a window "
                          f"of {WINDOW_BYTES}")
        elif total > WINDOW_BYTES + REQUEST_BYTES - 1:
            harness.error(f"port {port} has {total} bytes incomplete, above the "
                          f"{WINDOW_BYTES + REQUEST_BYTES - 1} that the window allows")

    # then every frame, byte for byte
    held.release(now_ns())
    driver.wake.set()
    await harness.run_scenario(scenario, expectation, steps=[{"op": "run"}])
    harness.check_writes(expectation)
    await harness.check_queue_status(expectation)


# Rates with weights, a bound window and host stalls
# ----------------------------------------------------------------------------

HOST_ROUND_TRIP_NS = 10_000


def rate_request(scenario, data, rng, seed, shortest=256):
    """A 4,096-byte work request gathered from segments of shortest bytes or more."""
    segments, remaining = [], 4096
    while remaining:
        length = remaining if remaining < 2 * shortest else \
            rng.randint(shortest, min(4 * shortest, remaining - shortest))
        address = data.take(length + 16, align=16, offset=rng.randrange(16))
        scenario.memory.fill_pattern(address, length, seed)
        segments.append((address, length))
        remaining -= length
    return WorkRequest(rng.getrandbits(48), rng.getrandbits(32), segments)


def weighted_rate_scenario(name, seed, plan):
    """Rate load of plan[port][queue] = (weight, messages)."""
    scenario, rng, tables, data = new_scenario(name, seed)
    scenario.host = {"cut": "64"}
    for port, queues in sorted(plan.items()):
        for queue, (weight, messages) in sorted(queues.items()):
            requests = [rate_request(scenario, data, rng, seed) for _ in range(messages)]
            weighted_context(scenario, queue, weight, port=port)
            scenario.start(queue, hostmodel.chain_of(scenario.memory, tables, requests),
                           port=port)
    scenario.run()
    return scenario


def longest_turn(grants, queue):
    longest = run = 0
    for granted in grants:
        run = run + 1 if granted == queue else 0
        longest = max(longest, run)
    return longest


def settled_from(grants, weights):
    """Index of the first grant that opens a whole round in weighted round-robin order."""
    total = sum(max(1, weight) for weight in weights.values())
    for k in range(len(grants) - total + 1):
        if (k == 0 or grants[k - 1] != grants[k]) and \
                grants[k:k + total] == wrr_order(grants[k], weights, total):
            return k
    return len(grants)


def span_rate(frames):
    """Payload rate from the end of the first frame to the end of the last, or None."""
    if len(frames) < 2:
        return None
    payload = sum(int.from_bytes(frame.data[38:40], "big") for frame in frames[1:])
    return round(payload * 1000.0 / (frames[-1].time_ns - frames[0].time_ns), 3)


def grant_shares(harness, plan, settle=False):
    """Grants of each queue while every queue of the port had frames left, with settle
    from the first whole round in order, and the port rate over those grants."""
    shares, windows = {}, {}
    for port, queues in sorted(plan.items()):
        grants = [queue for queue, psn in port_grants(harness, port)]
        frames = [frame for frame in harness.monitors[port].frames if frame_key(frame.data)]
        start, end = common_window(grants, list(queues))
        common = start
        if settle:
            weights = {queue: weight for queue, (weight, messages) in queues.items()}
            start += settled_from(grants[start:end], weights)
        windows[port] = grants[start:end]
        counts = Counter(windows[port])
        harness.log.info("port %d grants %s, every queue with frames left from grant %d to %d, "
                         "shares counted from grant %d", port, grants, common, end, start)
        shares[str(port)] = {
            "grants": len(windows[port]), "common_from": common, "first_grant": start,
            "mb_s": span_rate(frames[start:end]),
            "queues": {str(queue): {"weight": weight, "granted": counts[queue],
                                    "longest_turn": longest_turn(windows[port], queue)}
                       for queue, (weight, messages) in sorted(queues.items())}}
    return shares, windows


async def weighted_rate_test(dut, name, seed, plan, host_options, prepare=None, settle=False):
    """Rate run of a weighted plan whose STARTs are all taken before any descriptor
    returns, so every queue is ready from the first turn."""
    scenario = weighted_rate_scenario(name, seed, plan)
    expectation = expect_scenario(scenario, seed)
    started = now_ns()
    harness = await bring_up(dut, scenario, seed, host_options)
    if prepare is not None:
        await prepare(harness)
    harness.expect_frames(expectation)
    harness.driver.hold()
    await harness.run_scenario(scenario, expectation, steps=scenario.steps[:-1])
    harness.driver.release()
    await harness.run_scenario(scenario, expectation, timeout_ns=20_000_000,
                               steps=scenario.steps[-1:])
    harness.check_writes(expectation)
    await harness.check_queue_status(expectation)
    ports = port_rates(harness)
    shares, windows = grant_shares(harness, plan, settle)
    figures = {"queues_per_port": len(plan[0]), "shortest_segment": 256,
               "round_trip_ns": host_options.round_trip_ns,
               **rate_figures(harness, ports, started), "shares": shares}
    return harness, ports, figures, windows


def rate_plan(seed, weights, messages):
    """Queues of the given weights at random queue numbers and in a random order on each
    port, messages(weight) messages each."""
    rng = random.Random(seed)
    plan = {}
    for port in range(PORTS):
        queues = sorted(rng.sample(range(16), len(weights)))
        order = list(weights)
        rng.shuffle(order)
        plan[port] = {queue: (weight, messages(weight)) for queue, weight in zip(queues, order)}
    return plan


@cocotb.test(timeout_time=60, timeout_unit="ms")
async def test_rate_weights(dut):
    """Four queues of weights 1, 2, 4 and 8 per port with backlogs in proportion: line rate
    on every port, and the weighted round-robin order and shares of Spec. 6.1 (R8)."""
    seed = 36
    plan = rate_plan(seed, (1, 2, 4, 8), lambda weight: 8 * weight + 8)
    harness, ports, figures, windows = await weighted_rate_test(
        dut, "weights", seed, plan, HostOptions(round_trip_ns=HOST_ROUND_TRIP_NS, seed=seed),
        settle=True)

    # The STARTs open every queue at once with an empty descriptor cache, so a turn of the
    # first rounds can end short while its queue waits for descriptors. The order is
    # judged from the first whole round, which must come within three rounds.
    order = {}
    for port, queues in sorted(plan.items()):
        weights = {queue: weight for queue, (weight, messages) in queues.items()}
        total = sum(weights.values())
        figures_port = figures["shares"][str(port)]
        order[str(port)] = wrr_problems(windows[port], weights, f"port {port}")
        if figures_port["first_grant"] - figures_port["common_from"] > 3 * total:
            grants = [queue for queue, psn in port_grants(harness, port)]
            order[str(port)] += wrr_problems(grants[figures_port["common_from"]:],
                                             weights, f"port {port} without a whole round")
        if len(windows[port]) < 4 * total:
            order[str(port)].append(f"port {port}: only {len(windows[port])} grants in order "
                                    f"while every queue had frames, fewer than four rounds")
    figures.update({"order_problems": order, "promised": True})
    record_rate("weights", figures)
    dut._log.info("weights: %s", figures)
    for problem in [line_rate_problem(ports)] + sum(order.values(), []):
        if problem:
            harness.error(problem)
    harness.finish()


class DelayedAcks(PeerModel):
    """Peer whose answers reach the adapter some time after their frame, in order. The
    delay in ns is fixed, or drawn for each answer from a (low, high) range. Every answer
    is kept in sent with the time it was sent."""

    def __init__(self, monitor, delay_ns, seed=1):
        super().__init__()
        self.monitor = monitor
        self.delay_ns = delay_ns
        self.random = random.Random(seed)
        self.due_ns = 0
        self.sent = []

    def receive(self, frame):
        answers = super().receive(frame)
        if answers:
            delay = (self.random.randint(*self.delay_ns) if isinstance(self.delay_ns, tuple)
                     else self.delay_ns)
            self.due_ns = max(self.due_ns, now_ns() + delay)
            cocotb.start_soon(self._send_later(answers, max(1, round(self.due_ns - now_ns()))))
        return []

    async def _send_later(self, answers, delay_ns):
        await Timer(delay_ns, "ns")
        for answer in answers:
            self.monitor.send(answer)
            self.sent.append((now_ns(), answer))


# The ACK delay keeps eight frames of the heavy queue unacknowledged for longer than
# eight frame times, so that queue meets its WINDOW within every turn. It stays well
# below the 1 ms go-back-N timeout, so nothing is replayed.
WINDOW_BOUND_ACK_DELAY_NS = 300_000


@cocotb.test(timeout_time=60, timeout_unit="ms")
async def test_rate_window_bound(dut):
    """One queue of weight 255 at WINDOW 8 beside three of weight 1, with every ACK 300 us
    late: shares and port rates measured and listed (Spec. 6.1 limit, review W3)."""
    seed = 37
    window = 8
    plan = rate_plan(seed, (255, 1, 1, 1), lambda weight: 96 if weight > 1 else 24)

    async def prepare(harness):
        for port in range(PORTS):
            await harness.driver.write(regmap.port_register(port, regmap.PORT_WINDOW), window)
            monitor = harness.monitors[port]
            monitor.peer = DelayedAcks(monitor, WINDOW_BOUND_ACK_DELAY_NS)

    harness, ports, figures, windows = await weighted_rate_test(
        dut, "window_bound", seed, plan,
        HostOptions(round_trip_ns=HOST_ROUND_TRIP_NS, seed=seed), prepare)
    figures.update({"window": window, "ack_delay_ns": WINDOW_BOUND_ACK_DELAY_NS,
                    "promised": False})
    record_rate("window_bound", figures)
    dut._log.info("window_bound: %s", figures)
    harness.finish()


class StallingServer(CompletionServer):
    """Completion server whose host stalls now and then for a random time. A stalled
    request holds back every request behind it, and no request is answered later than
    bound_ns after it arrived."""

    def __init__(self, host, options, bound_ns, probability, stall_ns):
        super().__init__(host, options)
        self.bound_ns = bound_ns
        self.probability = probability
        self.stall_ns = stall_ns
        self.arrivals = deque()
        self.stalls = []
        self.round_trips = []

    def request(self, now_ns, read):
        waiting = len(self.waiting)
        super().request(now_ns, read)
        if len(self.waiting) == waiting:
            return
        due = self.waiting[-1][0]
        if self.random.random() < self.probability:
            stall = self.random.randint(*self.stall_ns)
            self.stalls.append(stall)
            # the serve loop polls, so the answer leaves up to one interval after it is due
            due = due + stall if PLANT == "stall-unbounded" else \
                min(due + stall, now_ns + self.bound_ns - SERVE_INTERVAL_NS)
        self.waiting[-1] = (due, read)
        self.arrivals.append(now_ns)

    def serve(self, now_ns):
        waiting = len(self.waiting)
        count = super().serve(now_ns)
        for _ in range(waiting - len(self.waiting)):
            self.round_trips.append(now_ns - self.arrivals.popleft())
        return count

    def flush(self):
        super().flush()
        self.arrivals.clear()


# One request in four stalls for 0.5 to 3 us on top of a 7 us round trip, and every
# request behind it waits with it.
STALL_ROUND_TRIP_NS = 7_000
STALL_PROBABILITY = 0.25
STALL_NS = (500, 3_000)


@cocotb.test(timeout_time=60, timeout_unit="ms")
async def test_rate_host_stalls(dut):
    """The load of test_rate_all_queues with random host stalls, every request answered
    within the 10 us host round trip: line rate on every port (R8)."""
    seed = 38
    scenario = hostmodel.scenario_rate(seed, ports=PORTS, queues=16, messages=8, shortest=256)
    expectation = expect_scenario(scenario, seed, cut="64")
    started = now_ns()
    options = HostOptions(round_trip_ns=STALL_ROUND_TRIP_NS, seed=seed)
    harness = await bring_up(dut, scenario, seed, options, {"cut": "64"})
    server = StallingServer(harness.driver.host, options, HOST_ROUND_TRIP_NS,
                            STALL_PROBABILITY, STALL_NS)
    harness.driver.server = server
    harness.expect_frames(expectation)
    await harness.run_scenario(scenario, expectation, timeout_ns=20_000_000)
    harness.check_writes(expectation)
    await harness.check_queue_status(expectation)
    ports = port_rates(harness)
    trips = server.round_trips
    figures = {"queues_per_port": 16, "messages_per_queue": 8, "shortest_segment": 256,
               "round_trip_ns": STALL_ROUND_TRIP_NS, "round_trip_bound_ns": HOST_ROUND_TRIP_NS,
               "stall_probability": STALL_PROBABILITY, "stall_ns": list(STALL_NS),
               "stalls": len(server.stalls), "requests": len(trips),
               "round_trip_max_ns": round(max(trips), 1) if trips else None,
               "round_trip_mean_ns": round(sum(trips) / len(trips), 1) if trips else None,
               **rate_figures(harness, ports, started), "promised": True}
    record_rate("host_stalls", figures)
    dut._log.info("host_stalls: %s", figures)
    if not trips or not server.stalls:
        harness.error(f"{len(trips)} requests answered with {len(server.stalls)} stalls")
    elif max(trips) > HOST_ROUND_TRIP_NS:
        harness.error(f"a request waited {max(trips):.0f} ns for its answer, beyond the "
                      f"{HOST_ROUND_TRIP_NS} ns round trip")
    problem = line_rate_problem(ports)
    if problem:
        harness.error(problem)
    harness.finish()


# Weights other than 1, 2, 4 and 8
# ----------------------------------------------------------------------------

@cocotb.test(timeout_time=60, timeout_unit="ms")
async def test_rate_weights_odd(dut):
    """Four queues of weights 1, 3, 5 and 7 per port, each below its WINDOW: line rate on
    every port, and the weighted round-robin order and shares of Spec. 6.1 (R8)."""
    seed = 39
    plan = rate_plan(seed, (1, 3, 5, 7), lambda weight: 8 * weight + 8)
    harness, ports, figures, windows = await weighted_rate_test(
        dut, "weights_odd", seed, plan, HostOptions(round_trip_ns=HOST_ROUND_TRIP_NS, seed=seed),
        settle=True)
    order = {}
    for port, queues in sorted(plan.items()):
        weights = {queue: weight for queue, (weight, messages) in queues.items()}
        total = sum(weights.values())
        figures_port = figures["shares"][str(port)]
        order[str(port)] = wrr_problems(windows[port], weights, f"port {port}")
        if figures_port["first_grant"] - figures_port["common_from"] > 3 * total:
            order[str(port)].append(f"port {port}: the first whole round came at grant "
                                    f"{figures_port['first_grant']}, more than three rounds "
                                    f"after grant {figures_port['common_from']}")
        if len(windows[port]) < 4 * total:
            order[str(port)].append(f"port {port}: only {len(windows[port])} grants in order "
                                    f"while every queue had frames, fewer than four rounds")
    figures.update({"order_problems": order, "promised": True})
    record_rate("weights_odd", figures)
    dut._log.info("weights_odd: %s", figures)
    for problem in [line_rate_problem(ports)] + sum(order.values(), []):
        if problem:
            harness.error(problem)
    harness.finish()


@cocotb.test(timeout_time=80, timeout_unit="ms")
async def test_rate_weights_heavy(dut):
    """Four queues of weights 1, 3, 17 and 255 per port with ACKs at once: line rate on
    every port, turns in ascending order with the weight-1 and weight-3 queues granted
    their weight, and the turns of the two heavy queues, which meet WINDOW, measured
    (Spec. 6.1, R8)."""
    seed = 40
    backlog = {1: 10, 3: 30, 17: 90, 255: 90}
    plan = rate_plan(seed, (1, 3, 17, 255), lambda weight: backlog[weight])
    harness, ports, figures, windows = await weighted_rate_test(
        dut, "weights_heavy", seed, plan,
        HostOptions(round_trip_ns=HOST_ROUND_TRIP_NS, seed=seed))
    order, turns_seen = {}, {}
    for port, queues in sorted(plan.items()):
        weights = {queue: weight for queue, (weight, messages) in queues.items()}
        grants = windows[port]
        settled = heavy_settled_from(grants, weights)
        turns = turn_runs(grants[settled:])
        order[str(port)] = heavy_turn_problems(turns, weights, f"port {port}") \
            if turns else [f"port {port}: no grant to check"]
        rounds = sum(1 for queue, frames in turns if queue == min(weights, key=weights.get))
        # three rounds, the heavy turns ending at about 8 frames
        if settled > 3 * (1 + 3 + 2 * 8):
            order[str(port)].append(f"port {port}: the first whole round came {settled} grants "
                                    f"after every queue had frames")
        if rounds < 4:
            order[str(port)].append(f"port {port}: only {rounds} rounds in order while every "
                                    f"queue had frames, fewer than four")
        turns_seen[str(port)] = {str(queue): sorted(frames for q, frames in turns[:-1]
                                                    if q == queue) for queue in weights}
        figures["shares"][str(port)]["settled_after"] = settled
    figures.update({"order_problems": order, "turns": turns_seen, "promised": True,
                    "spare_weight": SPARE_WEIGHT})
    record_rate("weights_heavy", figures)
    dut._log.info("weights_heavy: %s", figures)
    for problem in [line_rate_problem(ports)] + sum(order.values(), []):
        if problem:
            harness.error(problem)
    harness.finish()


# Pending doorbell at rate
# ----------------------------------------------------------------------------

# Software posts batch k + 1 as a table of its own and writes START once the adapter
# reads the descriptor group that holds descriptor n / 2 of batch k. Batch k is then
# running and holds no doorbell, so the START is captured as pending. With 8
# descriptors that group is the whole batch.
DOORBELL_QUEUE = 0
DOORBELL_FRAMES = 128
DOORBELL_POLL_NS = 500
DOORBELL_TIMEOUT_NS = 60_000_000


def batch_span(window):
    """Host addresses of a batch's descriptors."""
    table, first, last, control = window
    return table + 0x200 + 32 * first, table + 0x200 + 32 * (last + 1)


def window_step(port, window):
    table, first, last, control = window
    return {"port": port, "queue": DOORBELL_QUEUE, "table": table, "first": first,
            "last": last, "control": control}


async def post_batches(harness, port, windows, posts):
    driver = harness.driver
    seen = 0
    for index in range(1, len(windows)):
        low, high = batch_span(windows[index - 1])
        middle = low + (high - low) // 64 * 32
        found = False
        while not found:
            requests = driver.requests
            found = any(read.pool == linkmodel.POOL_DESCRIPTOR and read.port == port
                        and read.address <= middle < read.address + read.length
                        for read in requests[seen:])
            seen = len(requests)
            if not found:
                await Timer(DOORBELL_POLL_NS, "ns")
        if PLANT == "doorbell-late":
            while (await harness.queue_status(port, DOORBELL_QUEUE))["running"]:
                await Timer(DOORBELL_POLL_NS, "ns")
        posted = now_ns()
        await harness.start_queue(window_step(port, windows[index]))
        status = await harness.queue_status(port, DOORBELL_QUEUE)
        posts.append({"batch": index, "posted_ns": round(posted, 1),
                      "running": bool(status["running"]), "pending": bool(status["pending"]),
                      "rejected": bool(status["start_rejected"])})


def spread(values):
    if not values:
        return {"count": 0}
    return {"count": len(values), "min_ns": round(min(values), 1),
            "mean_ns": round(sum(values) / len(values), 1), "max_ns": round(max(values), 1)}


def doorbell_figures(harness, windows, batch, posts):
    """Per port: intervals between frame ends at each chain boundary and inside the
    chains, the first descriptor read of each chain after the last frame of the one
    before, and how early each START was posted."""
    per_chain = batch // 8
    spans = sorted((*batch_span(window), port, index)
                   for port, port_windows in windows.items()
                   for index, window in enumerate(port_windows))
    lows = [span[0] for span in spans]
    first_read = {}
    for read in harness.driver.requests:
        if read.pool != linkmodel.POOL_DESCRIPTOR:
            continue
        at = bisect.bisect_right(lows, read.address) - 1
        if at >= 0 and read.address < spans[at][1]:
            first_read.setdefault(spans[at][2:], read.time_ns)

    figures, problems = {}, []
    for port, port_windows in sorted(windows.items()):
        frames = [frame for frame in harness.monitors[port].frames if frame_key(frame.data)]
        psns = [frame_key(frame.data)[2] for frame in frames]
        if psns != list(range(len(port_windows) * per_chain)):
            problems.append(f"port {port}: PSNs {psns[:4]}...{psns[-4:]} of {len(psns)} frames "
                            f"are not one pass over the chains")
            continue
        ends = [frame.time_ns for frame in frames]
        chains = range(1, len(port_windows))
        boundary = [ends[c * per_chain] - ends[c * per_chain - 1] for c in chains]
        inside = [ends[k] - ends[k - 1] for k in range(1, len(ends)) if k % per_chain]
        fetch = [first_read[(port, c)] - ends[c * per_chain - 1] for c in chains
                 if (port, c) in first_read]
        lead = []
        for post in posts[port]:
            c = post["batch"]
            lead.append(ends[c * per_chain - 1] - post["posted_ns"])
            if not post["pending"] or post["rejected"]:
                problems.append(f"port {port}: the START of batch {c} was "
                                f"{'rejected' if post['rejected'] else 'not held as pending'}"
                                f" (QUEUE_STATUS running {post['running']}, pending "
                                f"{post['pending']})")
        if len(posts[port]) != len(chains) or len(fetch) != len(chains):
            problems.append(f"port {port}: {len(posts[port])} STARTs posted and {len(fetch)} "
                            f"chains read for {len(chains)} boundaries")
        figures[str(port)] = {"boundary": spread(boundary), "inside": spread(inside),
                              "fetch_after_last_frame": spread(fetch),
                              "posted_before_chain_end": spread(lead),
                              "starts_pending": sum(1 for post in posts[port]
                                                    if post["pending"] and not post["rejected"]),
                              "boundary_first": [round(gap, 1) for gap in boundary[:8]]}
    return figures, problems


async def doorbell_rate_test(dut, name, seed, batch, ack_delay_ns):
    scenario = hostmodel.scenario_doorbell(seed, ports=PORTS, queue=DOORBELL_QUEUE, batch=batch,
                                           frames=DOORBELL_FRAMES)
    expectation = expect_scenario(scenario, seed)
    started = now_ns()
    harness = await bring_up(dut, scenario, seed,
                             HostOptions(round_trip_ns=HOST_ROUND_TRIP_NS, seed=seed))
    for monitor in harness.monitors:
        monitor.peer = DelayedAcks(monitor, ack_delay_ns)
    harness.expect_frames(expectation)
    for step in scenario.steps:
        if step["op"] == "context":
            await harness.set_context(step)

    posts = {port: [] for port in range(PORTS)}
    for port in range(PORTS):
        await harness.start_queue(window_step(port, scenario.batches[port][0]))
    posters = [cocotb.start_soon(post_batches(harness, port, scenario.batches[port], posts[port]))
               for port in range(PORTS)]
    await harness.wait_frames(expectation.run_counts[-1], DOORBELL_TIMEOUT_NS)
    await harness.wait_idle(DOORBELL_TIMEOUT_NS)
    for port, poster in enumerate(posters):
        if not poster.done():
            harness.error(f"port {port}: {len(posts[port])} batches posted when the queue "
                          f"went idle")
            poster.cancel()
    harness.check_writes(expectation)
    await harness.check_queue_status(expectation)

    ports = port_rates(harness)
    chains, problems = doorbell_figures(harness, scenario.batches, batch, posts)
    figures = {"queues_per_port": 1, "batch_descriptors": batch,
               "messages_per_batch": batch // 8, "batches": len(scenario.batches[0]),
               "shortest_segment": 256, "round_trip_ns": HOST_ROUND_TRIP_NS,
               "ack_delay_ns": ack_delay_ns, **rate_figures(harness, ports, started),
               "chains": chains, "doorbell_problems": problems, "promised": False}
    record_rate(name, figures)
    dut._log.info("%s: %s", name, figures)
    for problem in problems:
        harness.error(problem)
    harness.finish()


@cocotb.test(timeout_time=80, timeout_unit="ms")
async def test_rate_doorbell_8_ack_10(dut):
    """Batches of 8 descriptors posted by START while the queue runs, ACKs after 10 us:
    rate and chain-boundary gaps measured (Spec. 8.4)."""
    await doorbell_rate_test(dut, "doorbell_8_ack_10", 41, batch=8, ack_delay_ns=10_000)


@cocotb.test(timeout_time=80, timeout_unit="ms")
async def test_rate_doorbell_8_ack_40(dut):
    """Batches of 8 descriptors posted by START while the queue runs, ACKs after 40 us:
    rate and chain-boundary gaps measured (Spec. 8.4)."""
    await doorbell_rate_test(dut, "doorbell_8_ack_40", 42, batch=8, ack_delay_ns=40_000)


@cocotb.test(timeout_time=80, timeout_unit="ms")
async def test_rate_doorbell_32_ack_10(dut):
    """Batches of 32 descriptors posted by START while the queue runs, ACKs after 10 us:
    rate and chain-boundary gaps measured (Spec. 8.4)."""
    await doorbell_rate_test(dut, "doorbell_32_ack_10", 43, batch=32, ack_delay_ns=10_000)


@cocotb.test(timeout_time=80, timeout_unit="ms")
async def test_rate_doorbell_32_ack_40(dut):
    """Batches of 32 descriptors posted by START while the queue runs, ACKs after 40 us:
    rate and chain-boundary gaps measured (Spec. 8.4)."""
    await doorbell_rate_test(dut, "doorbell_32_ack_40", 44, batch=32, ack_delay_ns=40_000)


# Pending doorbell on one port
# ----------------------------------------------------------------------------

# Software on port 0 posts batch k + 1 once the first frame of batch k has left the MAC,
# an event it can see, where the runs above time their STARTs from descriptor reads.
ONE_PORT_BATCHES = 8
ONE_PORT_BATCH = 32
ONE_PORT_ACK_NS = 10_000
ONE_PORT_TIMEOUT_NS = 10_000_000


def frame_start_ns(frame):
    """Start of the preamble, from the time the monitor took the frame end."""
    return frame.time_ns - (len(frame.data) + 8) * WIRE_NS_PER_BYTE


def data_frames(monitor):
    return [frame for frame in monitor.frames if frame_key(frame.data)]


async def post_after_first_frame(harness, port, windows, per_chain, posts):
    monitor = harness.monitors[port]
    for index in range(1, len(windows)):
        while len(data_frames(monitor)) <= (index - 1) * per_chain:
            await Timer(DOORBELL_POLL_NS, "ns")
        if PLANT == "doorbell-late":
            while (await harness.queue_status(port, DOORBELL_QUEUE))["running"]:
                await Timer(DOORBELL_POLL_NS, "ns")

        posted = now_ns()
        await harness.start_queue(window_step(port, windows[index]))
        queue = DOORBELL_QUEUE + 1 if PLANT == "doorbell-other-queue" else DOORBELL_QUEUE
        status = await harness.queue_status(port, queue)
        posts.append({"batch": index, "posted_ns": round(posted, 1),
                      "running": bool(status["running"]), "pending": bool(status["pending"]),
                      "rejected": bool(status["start_rejected"])})


def one_port_figures(harness, port, windows, per_chain, posts):
    """The doorbell figures of one port, with every chain boundary and every interval
    inside a batch taken from frame start to frame start."""
    chains, problems = doorbell_figures(harness, {port: windows}, per_chain * 8, {port: posts})
    for post in posts:
        if not post["running"]:
            problems.append(f"port {port}: QUEUE_STATUS did not read RUNNING after the START "
                            f"of batch {post['batch']}")
    for other, monitor in enumerate(harness.monitors):
        if other != port and monitor.frames:
            problems.append(f"port {other}: {len(monitor.frames)} frames on an idle port")

    frames = data_frames(harness.monitors[port])
    if str(port) in chains and len(frames) == len(windows) * per_chain:
        starts = [frame_start_ns(frame) for frame in frames]
        chains[str(port)]["boundary_starts_ns"] = [
            round(starts[c * per_chain] - starts[c * per_chain - 1], 1)
            for c in range(1, len(windows))]
        chains[str(port)]["inside_starts_ns"] = [
            [round(starts[k] - starts[k - 1], 1)
             for k in range(c * per_chain + 1, (c + 1) * per_chain)]
            for c in range(len(windows))]
    return chains, problems


async def one_port_doorbell_test(dut, seed, name, zero_piece_reads=0):
    per_chain = ONE_PORT_BATCH // 8
    scenario = hostmodel.scenario_doorbell(seed, ports=1, queue=DOORBELL_QUEUE,
                                           batch=ONE_PORT_BATCH,
                                           frames=ONE_PORT_BATCHES * per_chain)
    for step in scenario.steps:
        if step["op"] == "context":
            step["weight"] = 1
    expectation = expect_scenario(scenario, seed)
    started = now_ns()
    harness = await bring_up(dut, scenario, seed,
                             HostOptions(round_trip_ns=HOST_ROUND_TRIP_NS, seed=seed,
                                         zero_piece_reads=zero_piece_reads))
    monitor = harness.monitors[0]
    monitor.peer = DelayedAcks(monitor, ONE_PORT_ACK_NS)
    harness.expect_frames(expectation)
    for step in scenario.steps:
        if step["op"] == "context":
            await harness.set_context(step)

    windows = scenario.batches[0]
    posts = []
    await harness.start_queue(window_step(0, windows[0]))
    poster = cocotb.start_soon(post_after_first_frame(harness, 0, windows, per_chain, posts))
    await harness.wait_frames(expectation.run_counts[-1], ONE_PORT_TIMEOUT_NS)
    await harness.wait_idle(ONE_PORT_TIMEOUT_NS)
    if not poster.done():
        harness.error(f"port 0: {len(posts)} batches posted when the queue went idle")
        poster.cancel()
    harness.check_writes(expectation)
    await harness.check_queue_status(expectation)

    ports = port_rates(harness)
    chains, problems = one_port_figures(harness, 0, windows, per_chain, posts)
    figures = {"queues_per_port": 1, "batch_descriptors": ONE_PORT_BATCH,
               "messages_per_batch": per_chain, "batches": len(windows),
               "shortest_segment": 256, "round_trip_ns": HOST_ROUND_TRIP_NS,
               "ack_delay_ns": ONE_PORT_ACK_NS, "posted_after": "first frame of the batch before",
               **rate_figures(harness, ports, started),
               "chains": chains, "doorbell_problems": problems, "promised": False}

    # zero pieces on the wire
    if zero_piece_reads:
        driver = harness.driver
        problems += zero_piece_problems(driver.requests, driver.sent_pieces, zero_piece_reads)
        if driver.link_downs:
            problems.append(f"{driver.link_downs} link downs in the run")
        figures["zero_piece_reads"] = zero_piece_reads
        figures["zero_pieces_sent"] = sum(1 for tag, low, length, status, last
                                          in driver.sent_pieces
                                          if not length and status == linkmodel.STATUS_OK)
    record_rate(name, figures)
    dut._log.info("%s: %s", name, figures)
    for problem in problems:
        harness.error(problem)

    # A zero-piece run also judges its rate and boundaries by the rule of check_rates.py,
    # so that a piece of length 0 that slows the port fails the test itself.
    if zero_piece_reads:
        seen = {f"{name}: {problem}" for problem in problems}
        rows, block, listed, verdicts = doorbell_rows(name, json.loads(json.dumps(figures)))
        for verdict in verdicts:
            if verdict not in seen:
                harness.error(verdict)
    harness.finish()


def make_one_port_doorbell_test(test, run, seed, doc, zero_piece_reads=0):
    async def one_port_doorbell(dut):
        await one_port_doorbell_test(dut, seed, run, zero_piece_reads)
    one_port_doorbell.__doc__ = doc
    one_port_doorbell.__name__ = one_port_doorbell.__qualname__ = test
    globals()[test] = cocotb.test(timeout_time=20, timeout_unit="ms")(one_port_doorbell)


# The zero-piece runs send an OK piece of length 0 ahead of the data of the first data
# reads, which has no effect on the slot (Spec. 4.4).
for _seed in range(1, 5):
    make_one_port_doorbell_test(
        f"test_rate_doorbell_one_port_seed_{_seed}", f"doorbell_one_port_{_seed}", _seed,
        f"Seed {_seed}: port 0 alone posts eight batches of 32 descriptors, each by START "
        f"once the first frame of the batch before has left the MAC, ACKs after 10 us: rate "
        f"and chain boundaries judged against release 1.3 (Spec. 8.4)")
    make_one_port_doorbell_test(
        f"test_rate_doorbell_zero_piece_seed_{_seed}", f"zero_piece_{_seed}", _seed,
        f"Seed {_seed}: the one-port doorbell run with an OK piece of length 0 ahead of the "
        f"data of each of the first {ZERO_PIECE_READS} data reads: rate and chain boundaries "
        f"judged against release 1.3 (Spec. 4.4, 8.4)", ZERO_PIECE_READS)


# Rates with completions in any order
# ----------------------------------------------------------------------------

# Every read is ready 9 to 10 us after it reaches the bridge, and the bridge sends one
# ready piece at a time, chosen at random among all of them, whatever the port, tag or
# pool. The round trip is the host model's own, so the server adds none.
ANY_ORDER_NS = (9_000, 10_000)
ANY_ORDER_HOST = {"cut": "64", "any_order_ns": ANY_ORDER_NS}
ANY_ORDER_MESSAGES = 18
ANY_ORDER_ACK_NS = (500, 2_000)
REREAD_SLOT = 7

# host_order of rates.json for each piece order of the host model
HOST_ORDERS = {"random": "any", "interleave": "interleave"}


class RandomDelayedAcks(PeerModel):
    """Peer whose answers reach the adapter a random time after their frame, in order."""

    def __init__(self, monitor, delay_ns, seed):
        super().__init__()
        self.monitor = monitor
        self.delay_ns = delay_ns
        self.random = random.Random(seed)
        self.last_ns = 0.0

    def receive(self, frame):
        answers = super().receive(frame)
        if answers:
            self.last_ns = max(self.last_ns, now_ns() + self.random.uniform(*self.delay_ns))
            cocotb.start_soon(self._send_at(self.last_ns, answers))
        return []

    async def _send_at(self, at_ns, answers):
        await Timer(max(1, math.ceil(at_ns - now_ns())), "ns")
        for answer in answers:
            self.monitor.send(answer)


def gather_chain(memory, tables, requests, done_all_every=3):
    """Descriptors over linked tables of 128, with done-all set on every third table."""
    entries, next_id = [], 0
    for request in requests:
        entries += request.descriptors(next_id)
        next_id += 1 + len(request.segments)
    chunks = [entries[k:k + 128] for k in range(0, len(entries), 128)]
    bases = [tables.take(0x200 + 32 * 128, align=0x1000) for _ in chunks]
    done_all = [k % done_all_every == done_all_every - 1 for k in range(len(chunks))]
    for k, chunk in enumerate(chunks):
        if k + 1 < len(chunks):
            chunk[-1] = link_descriptor(chunk[-1], bases[k + 1], len(chunks[k + 1]) - 1,
                                        done_all=done_all[k + 1])
        build_table(memory, bases[k], chunk)
    return bases[0], 0, len(chunks[0]) - 1, CONTROL_DONE_ALL if done_all[0] else 0


def any_order_scenario(seed, messages=ANY_ORDER_MESSAGES):
    """One queue per port, each a chain of 4,096-byte messages of a header and sixteen
    256-byte gathers, every gather 0 to 15 bytes after the end of the one before."""
    scenario, rng, tables, data = new_scenario(f"any_order_{seed}", seed)
    scenario.host = dict(ANY_ORDER_HOST)
    windows = []
    for port in range(PORTS):
        requests = []
        for _ in range(messages):
            segments = []
            address = data.take(16 * 272, align=16, offset=rng.randrange(16))
            for _ in range(16):
                scenario.memory.fill_pattern(address, 256, seed)
                segments.append((address, 256))
                address += 256 + rng.randint(0, 15)
            requests.append(WorkRequest(rng.getrandbits(48), rng.getrandbits(32), segments))
        windows.append(gather_chain(scenario.memory, tables, requests))
        scenario.context(0, port=port)
    for port, window in enumerate(windows):
        scenario.start(0, window, port=port)
    scenario.run()
    return scenario


def wire_frame(frame, port, first_frame):
    key = frame_key(frame.data)
    return {"queue": key[0] - 16 * port, "psn": key[2],
            "start_ns": round(frame.time_ns - (len(frame.data) + 8) * WIRE_NS_PER_BYTE, 1),
            "end_ns": round(frame.time_ns, 1), "bytes": len(frame.data),
            "payload": int.from_bytes(frame.data[38:40], "big"), "first_frame": first_frame}


def judged_intervals(harness, round_trip_ns):
    """Per port, every interval above the wire time as (queue and PSN before, queue and
    PSN after, interval in us, end in ns, excused), the payload rate over the intervals
    that are judged, and every data frame. An interval is excused here only by the
    first-frame rule of Spec. 11.9: it ends in the first frame of a queue whose START was
    written less than the lead before the interval began."""
    lead = first_frame_lead_ns(round_trip_ns)
    late, rates, wire = {}, {}, {}
    for monitor in harness.monitors:
        starts = start_writes(harness, monitor.port)
        frames = [frame for frame in monitor.frames if frame_key(frame.data)]
        rows, seen, payload, span = [], {frame_key(frames[0].data)[0]} if frames else set(), 0, 0.0
        wire[str(monitor.port)] = [wire_frame(frame, monitor.port, False) for frame in frames[:1]]
        for a, b in zip(frames, frames[1:]):
            gap = b.time_ns - a.time_ns
            before, after = frame_key(a.data), frame_key(b.data)
            excused = after[0] not in seen and \
                a.time_ns - starts.get(after[0], float("-inf")) < lead
            seen.add(after[0])
            wire[str(monitor.port)].append(wire_frame(b, monitor.port, excused))
            if not excused:
                payload += int.from_bytes(b.data[38:40], "big")
                span += gap
            if gap > wire_ns(b) * (1 + RATE_TOLERANCE):
                rows.append([before[0] - 16 * monitor.port, before[2],
                             after[0] - 16 * monitor.port, after[2], round(gap / 1000, 2),
                             round(b.time_ns, 1), excused])
        late[str(monitor.port)] = rows
        rates[str(monitor.port)] = round(payload * 1000.0 / span, 3) if span else None
    return late, rates, wire


def descriptor_reads(harness, ends):
    """Every descriptor-pool read with the time from its MRD to its final piece sent, from
    the read ends of read_ends."""
    driver = harness.driver
    reads = []
    for read, end in zip(driver.requests, ends):
        if read.pool != linkmodel.POOL_DESCRIPTOR or end is None:
            continue
        slot = linkmodel.tag_decode(read.tag)[3]
        reads.append({"port": read.port, "tag": read.tag, "reread": slot == REREAD_SLOT,
                      "bytes": read.length, "issued_ns": round(read.time_ns, 1),
                      "last_piece_ns": round(end, 1),
                      "us": round((end - read.time_ns) / 1000, 2)})
    return reads


def frame_ranges(expectation):
    """Per port, the host address ranges of every frame of the model as sorted (start,
    end, queue, PSN), and the running maximum of their ends."""
    ranges = {}
    for port, engine in expectation.adapter.ports.items():
        parts = sorted((address, address + length, state.queue, plan.psn)
                       for state in engine.queues for plan in state.frames
                       for address, length, offset, record in plan.parts)
        ends = [part[1] for part in parts]
        for k in range(1, len(ends)):
            ends[k] = max(ends[k], ends[k - 1])
        ranges[port] = (parts, ends)
    return ranges


def read_records(harness, expectation, ends):
    """Every read with its port, pool, MRD and final piece sent, and for data reads the
    (queue, PSN) of each frame it carries bytes of."""
    ranges = frame_ranges(expectation)
    records = []
    for read, end in zip(harness.driver.requests, ends):
        record = {"port": read.port, "address": read.address, "bytes": read.length,
                  "mrd_ns": round(read.time_ns, 1),
                  "last_piece_ns": round(end, 1) if end is not None else None}
        if read.pool == linkmodel.POOL_DESCRIPTOR:
            slot = linkmodel.tag_decode(read.tag)[3]
            records.append({**record, "pool": "descriptor", "reread": slot == REREAD_SLOT,
                            "frames": []})
            continue
        parts, ends = ranges[read.port]
        keys = set()
        k = bisect.bisect_left(parts, (read.address + read.length,)) - 1
        while k >= 0 and ends[k] > read.address:
            if parts[k][1] > read.address:
                keys.add(parts[k][2:])
            k -= 1
        records.append({**record, "pool": "data", "frames": [list(key) for key in sorted(keys)]})
    return records


def fetch_figures(reads):
    fetches = [read for read in reads if not read["reread"]]
    longest = sorted(fetches, key=lambda read: -read["us"])[:6]
    return {"fetches": spread([read["us"] * 1000 for read in fetches]),
            "rereads": spread([read["us"] * 1000 for read in reads if read["reread"]]),
            "longest_fetches": longest}


async def any_order_rate_test(dut, name, seed, scenario, acks, figures, order="random"):
    scenario.host = {**scenario.host, "order": order}
    expectation = expect_scenario(scenario, seed)
    started = now_ns()
    harness = await bring_up(dut, scenario, seed, HostOptions(round_trip_ns=0, seed=seed))
    if acks is not None:
        for monitor in harness.monitors:
            monitor.peer = RandomDelayedAcks(monitor, acks, seed * 8 + monitor.port)
    harness.expect_frames(expectation)
    await harness.run_scenario(scenario, expectation, timeout_ns=20_000_000)
    harness.check_writes(expectation)
    await harness.check_queue_status(expectation)

    ports = port_rates(harness)
    late, judged_rates, wire = judged_intervals(harness, ANY_ORDER_NS[1])
    driver = harness.driver
    ends = read_ends(driver.requests, driver.sent_pieces, driver.sent_times)
    figures = {**figures, "host_order": HOST_ORDERS[order], "any_order_ns": list(ANY_ORDER_NS),
               "ack_delay_ns": list(acks) if acks else None, "round_trip_ns": ANY_ORDER_NS[1],
               **rate_figures(harness, ports, started), "late_frames": late,
               "judged_mb_s": judged_rates,
               "descriptor_reads": fetch_figures(descriptor_reads(harness, ends)),
               "wire_frames": wire, "reads": read_records(harness, expectation, ends),
               "promised": True}
    figures["late_intervals"] = {port: sum(not row[-1] for row in rows)
                                 for port, rows in late.items()}
    record_rate(name, figures)
    dut._log.info("%s: %s", name, {key: value for key, value in figures.items()
                                   if key not in ("wire_frames", "reads")})
    floor = LINE_RATE_MB_S * (1 - RATE_TOLERANCE)
    judged = {port: [row for row in rows if not row[-1]] for port, rows in late.items()}

    # The random order also excuses an interval whose frame waited for a read slower than
    # Spec. 11.6 bounds, by the rule of check_rates.py.
    if order == "random":
        verdicts, judged_rates, problems = random_order_judgement(figures)
        if problems:
            harness.error(f"late intervals cannot be judged: {problems}")
        judged = {str(port): [row for row, verdict, excused in entries if not excused]
                  for port, entries in verdicts.items()}
        for port, entries in verdicts.items():
            for row, verdict, excused in entries:
                dut._log.info("%s: port %d interval %s: %s", name, port, row, verdict)
    slow = {port: rate for port, rate in judged_rates.items() if rate is None or rate < floor}
    if slow or any(judged.values()):
        harness.error(f"ports below {floor:.3f} MB/s over the judged intervals: {slow}, "
                      f"intervals above the wire time (queue, PSN, queue, PSN, us, end ns): "
                      f"{ {port: rows[:8] for port, rows in judged.items() if rows} }")
    harness.finish()


def make_any_order_test(seed):
    async def any_order(dut):
        scenario = any_order_scenario(seed)
        await any_order_rate_test(dut, f"any_order_{seed}", seed, scenario,
                                  ANY_ORDER_ACK_NS,
                                  {"queues_per_port": 1, "messages_per_queue": ANY_ORDER_MESSAGES,
                                   "shortest_segment": 256})
    any_order.__doc__ = (f"Seed {seed}: one queue per port, 18 messages of sixteen 256-byte "
                         f"gathers, reads ready 9 to 10 us after arrival and pieces of every "
                         f"port sent in random order, ACKs 0.5 to 2 us late (R8)")
    name = f"test_rate_any_order_seed_{seed}"
    any_order.__name__ = any_order.__qualname__ = name
    globals()[name] = cocotb.test(timeout_time=60, timeout_unit="ms")(any_order)


for _seed in range(1, 5):
    make_any_order_test(_seed)


# The fair bridge gives every ready read one piece in turn, in the order its MRD arrived,
# and sends the pieces of one read in address order.
def make_interleaved_test(seed):
    async def interleaved(dut):
        scenario = any_order_scenario(seed)
        await any_order_rate_test(dut, f"interleaved_{seed}", seed, scenario,
                                  ANY_ORDER_ACK_NS,
                                  {"queues_per_port": 1, "messages_per_queue": ANY_ORDER_MESSAGES,
                                   "shortest_segment": 256}, order="interleave")
    interleaved.__doc__ = (f"Seed {seed}: the load of the any-order runs, reads ready 9 to 10 us "
                           f"after arrival and served in turn in issue order across every port, "
                           f"one piece each in address order, ACKs 0.5 to 2 us late (R8)")
    name = f"test_rate_interleaved_seed_{seed}"
    interleaved.__name__ = interleaved.__qualname__ = name
    globals()[name] = cocotb.test(timeout_time=60, timeout_unit="ms")(interleaved)


for _seed in range(1, 7):
    make_interleaved_test(_seed)


async def any_order_load(dut, name, seed, queues, messages):
    """A load of the promised rate runs, 256-byte segments, with completions in any order."""
    scenario = hostmodel.scenario_rate(seed, ports=PORTS, queues=queues, messages=messages,
                                       shortest=256)
    scenario.host = dict(ANY_ORDER_HOST)
    await any_order_rate_test(dut, name, seed, scenario, None,
                              {"queues_per_port": queues, "messages_per_queue": messages,
                               "shortest_segment": 256})


@cocotb.test(timeout_time=60, timeout_unit="ms")
async def test_rate_any_order_all_queues(dut):
    """The load of test_rate_all_queues with completions in any order (R8)."""
    await any_order_load(dut, "any_all_queues", 31, queues=16, messages=8)


@cocotb.test(timeout_time=60, timeout_unit="ms")
async def test_rate_any_order_one_queue_per_port(dut):
    """The load of test_rate_one_queue_per_port with completions in any order (R8)."""
    await any_order_load(dut, "any_queue_per_port", 32, queues=1, messages=128)


# Start-up reserve
# ----------------------------------------------------------------------------

# A frame is seen whole and starts in the MAC's own clock, so a start with no wait, or
# one ended by a second whole frame, comes within RESERVE_START_SLACK cycles. The fill
# level reaches the MAC through a core_clk register and a two-flop synchronizer, the few
# cycles of Spec. 7.7, so a start at the fill level may come one core_clk and three
# eth_tx_clk cycles late, and a start at the limit three cycles late.
ETH_TX_NS = 8.0
CORE_NS = 1000 / 93.75
RESERVE_HOLD_CYCLES = 6464
RESERVE_SPREAD_NS = 4608 * CORE_NS
RESERVE_START_SLACK = 2
RESERVE_LIMIT_SLACK = 3
RESERVE_SYNC_SLACK_NS = CORE_NS + 3 * ETH_TX_NS
RESERVE_SEED = 71
INTERLEAVE_HOST = {"cut": "64", "any_order_ns": ANY_ORDER_NS, "order": "interleave"}

# Held well inside the completion timeout of Spec. 6.5, 999 us at the LINK_TIMEOUT
# reset value, so the link stays up.
RESERVE_HELD_NS = 60_000
RESERVE_HELD_BYTE = 1024

# event: count, eth_tx_clk cycle (None if not kept) and time in ps of the reserve probe
RESERVE_EVENTS = {
    "whole":       ("wholes", "whole_cycle", "whole_ps"),
    "take":        ("takes", "take_cycle", "take_ps"),
    "fill":        ("fills", None, "fill_ps"),
    "spread_rise": ("spread_rises", None, "spread_rise_ps"),
    "spread_fall": ("spread_falls", None, "spread_fall_ps"),
}


class ReserveProbe:
    """One port's frames as its MAC sees them, from the reserve probe of tb_top. Each
    event is kept as (eth_tx_clk cycle or None, time in ns)."""

    def __init__(self, dut, port):
        self.block = dut[f"reserve[{port}]"]
        self.events = {event: [] for event in RESERVE_EVENTS}
        self.tasks = [cocotb.start_soon(self._watch(event)) for event in RESERVE_EVENTS]

    async def _watch(self, event):
        count, cycle, time = (getattr(self.block, name) if name else None
                              for name in RESERVE_EVENTS[event])
        seen = int(count.value)
        while True:
            await ValueChange(count)
            now = int(count.value)
            stamp = (int(cycle.value) if cycle is not None else None, int(time.value) / 1000)
            self.events[event] += [stamp] * (now - seen)
            seen = now

    def stop(self):
        for task in self.tasks:
            task.cancel()

    def times(self, event):
        return [ns for cycle, ns in self.events[event]]

    def wait_cycles(self, index):
        return self.events["take"][index][0] - self.events["whole"][index][0]

    def spread_quiet_ns(self, at_ns):
        """Time since reads_spread was last high at at_ns, or None if it never was."""
        rises = [ns for ns in self.times("spread_rise") if ns <= at_ns]
        if not rises:
            return None
        falls = [ns for ns in self.times("spread_fall") if rises[-1] < ns <= at_ns]
        return at_ns - falls[0] if falls else 0.0


def reserve_scenario(seed, lengths, host):
    """Port 0, queue 0: one chain of messages of the given lengths, each gathered from
    256-byte segments 0 to 15 bytes apart. Returns the scenario and the work requests."""
    scenario, rng, tables, data = new_scenario(f"reserve_{seed}", seed, ports=1)
    scenario.host = dict(host)
    requests = []
    for length in lengths:
        address = data.take(length + 16 * (length // 256 + 1), align=16,
                            offset=rng.randrange(16))
        segments = []
        for start in range(0, length, 256):
            size = min(256, length - start)
            scenario.memory.fill_pattern(address, size, seed)
            segments.append((address, size))
            address += size + rng.randint(0, 15)
        requests.append(WorkRequest(rng.getrandbits(48), rng.getrandbits(32), segments))
    scenario.context(0)
    scenario.start(0, gather_chain(scenario.memory, tables, requests))
    scenario.run()
    return scenario, requests


def payload_address(request, offset):
    """Host address of byte offset of a work request's payload."""
    for address, length in request.segments:
        if offset < length:
            return address + offset
        offset -= length
    raise ValueError(f"offset beyond the {request.message_length} bytes of the work request")


async def reserve_test(dut, scenario, options):
    """Runs the chain from reset with the reserve probe on port 0 and every usual check.
    Returns the harness, the probe and the data frames of port 0."""
    expectation = expect_scenario(scenario, RESERVE_SEED)
    harness = await bring_up(dut, scenario, RESERVE_SEED, options)
    probe = ReserveProbe(dut, 0)
    harness.expect_frames(expectation)
    await harness.run_scenario(scenario, expectation)
    harness.check_writes(expectation)
    await harness.check_queue_status(expectation)
    probe.stop()

    frames = data_frames(harness.monitors[0])
    wholes, takes = probe.events["whole"], probe.events["take"]
    for k, (frame, whole, take) in enumerate(zip(frames, wholes, takes)):
        dut._log.info("frame %d: whole at cycle %d (%.1f ns), taken at cycle %d (%.1f ns), on "
                      "the wire from %.1f to %.1f ns", k, *whole, *take, frame_start_ns(frame),
                      frame.time_ns)
    dut._log.info("FIFO at 496 beats at %s ns, reads_spread rose at %s and fell at %s ns",
                  probe.times("fill"), probe.times("spread_rise")[:8],
                  probe.times("spread_fall")[-8:])
    if len(wholes) < len(frames) or len(takes) < len(frames):
        harness.error(f"the probe saw {len(wholes)} frames whole and {len(takes)} taken for "
                      f"{len(frames)} frames on the wire")
    if harness.driver.link_downs:
        harness.error(f"{harness.driver.link_downs} link downs")
    return harness, probe, frames


def check_spread_before(harness, probe, at_ns):
    rises = [ns for ns in probe.times("spread_rise") if ns <= at_ns]
    if not rises:
        harness.error(f"reads_spread never rose before the first frame was whole at "
                      f"{at_ns:.1f} ns, so the reserve could not apply and the case was not made")


def check_follows(harness, probe, frames):
    """The second frame starts one minimum gap after the end of the first."""
    wire_cycles = len(frames[0].data) + 8 + MIN_GAP_BYTES
    started = probe.events["take"][1][0] - probe.events["take"][0][0]
    if started != wire_cycles:
        harness.error(f"frames 0 and 1 taken {started} cycles apart, expected the "
                      f"{wire_cycles} cycles of frame 0 on the wire")
    interval = frames[1].time_ns - frames[0].time_ns
    if interval > wire_ns(frames[1]) * (1 + RATE_TOLERANCE) or frames[1].gap_bytes != MIN_GAP_BYTES:
        harness.error(f"frame 1 ended {interval:.1f} ns after frame 0 with a gap of "
                      f"{frames[1].gap_bytes} bytes, expected its wire time of "
                      f"{wire_ns(frames[1]):.1f} ns and {MIN_GAP_BYTES} bytes")


@cocotb.test(timeout_time=4, timeout_unit="ms")
async def test_reserve_waits_for_frame_behind(dut):
    """From reset, one port, a bridge that gives its ready reads one piece each in turn, and
    a chain of two 4,096-byte messages: the first frame waits while the second is written,
    starts once the frame FIFO holds 496 beats, and the second follows it at the minimum
    gap (Spec. 7.7)."""
    scenario, requests = reserve_scenario(RESERVE_SEED, [4096, 4096], INTERLEAVE_HOST)
    harness, probe, frames = await reserve_test(dut, scenario, HostOptions(seed=RESERVE_SEED))
    if len(frames) == 2 and len(probe.events["take"]) >= 2:
        whole, taken = probe.times("whole"), probe.times("take")
        check_spread_before(harness, probe, whole[0])
        fills = [ns for ns in probe.times("fill") if whole[0] < ns <= taken[0]]
        dut._log.info("frame 0 waited %d cycles (%.2f us), frame 1 whole %.1f ns after its "
                      "start", probe.wait_cycles(0), (taken[0] - whole[0]) / 1000,
                      whole[1] - taken[0])
        if not fills:
            harness.error(f"frame 0 started {probe.wait_cycles(0)} cycles after it was whole "
                          f"without the FIFO reaching 496 beats")
        elif not 0 < taken[0] - fills[0] <= RESERVE_SYNC_SLACK_NS:
            harness.error(f"frame 0 started {taken[0] - fills[0]:.1f} ns after the FIFO reached "
                          f"496 beats, expected within {RESERVE_SYNC_SLACK_NS:.1f} ns")
        if whole[1] <= taken[0]:
            harness.error(f"frame 1 was whole at {whole[1]:.1f} ns, before frame 0 started at "
                          f"{taken[0]:.1f} ns, so the fill level did not end the wait")
        check_follows(harness, probe, frames)
    harness.finish()


@cocotb.test(timeout_time=4, timeout_unit="ms")
async def test_reserve_ends_at_two_whole_frames(dut):
    """The load of test_reserve_waits_for_frame_behind with a chain of 4,096, 1,000 and
    4,096 bytes: the first frame waits until the short frame behind it is whole, while the
    third is written and the FIFO stays below 496 beats, and the second follows it at the
    minimum gap (Spec. 7.7)."""
    scenario, requests = reserve_scenario(RESERVE_SEED, [4096, 1000, 4096], INTERLEAVE_HOST)
    harness, probe, frames = await reserve_test(dut, scenario, HostOptions(seed=RESERVE_SEED))
    if len(frames) == 3 and len(probe.events["take"]) >= 2:
        whole, taken = probe.times("whole"), probe.times("take")
        check_spread_before(harness, probe, whole[0])
        released = probe.events["take"][0][0] - probe.events["whole"][1][0]
        dut._log.info("frame 0 waited %d cycles (%.2f us) and started %d cycles after frame 1 "
                      "was whole", probe.wait_cycles(0), (taken[0] - whole[0]) / 1000, released)
        if not 0 <= released <= RESERVE_START_SLACK:
            harness.error(f"frame 0 started at {taken[0]:.1f} ns, {released} cycles from frame 1 "
                          f"whole at {whole[1]:.1f} ns, expected 0 to {RESERVE_START_SLACK} "
                          f"cycles after it")
        if any(ns <= taken[0] for ns in probe.times("fill")):
            harness.error("the FIFO reached 496 beats before frame 0 started, so the case "
                          "was not made")
        check_follows(harness, probe, frames)
    harness.finish()


@cocotb.test(timeout_time=4, timeout_unit="ms")
async def test_reserve_ends_at_hold_limit(dut):
    """The interleaving load with a chain of three 4,096-byte messages, and the piece that
    carries byte 1,024 of the second held back 60 us: the first frame waits 6,464 cycles
    of eth_tx_clk from being whole, the limit of Spec. 7.7, and no longer."""
    scenario, requests = reserve_scenario(RESERVE_SEED, [4096, 4096, 4096], INTERLEAVE_HOST)
    held = payload_address(requests[1], RESERVE_HELD_BYTE)
    options = HostOptions(hold_pieces=((held, RESERVE_HELD_NS),), seed=RESERVE_SEED)
    harness, probe, frames = await reserve_test(dut, scenario, options)
    holds = harness.driver.server.holds
    dut._log.info("held pieces: %s", holds)
    if len(frames) == 3 and len(probe.events["take"]) >= 2:
        whole, taken = probe.times("whole"), probe.times("take")
        check_spread_before(harness, probe, whole[0])
        waited = probe.wait_cycles(0)
        quiet = probe.spread_quiet_ns(taken[0])
        dut._log.info("frame 0 waited %d cycles (%.2f us), reads_spread last high %.1f ns "
                      "before its start", waited, (taken[0] - whole[0]) / 1000, quiet or 0.0)
        if not RESERVE_HOLD_CYCLES <= waited <= RESERVE_HOLD_CYCLES + RESERVE_LIMIT_SLACK:
            harness.error(f"frame 0 waited {waited} cycles, expected {RESERVE_HOLD_CYCLES} "
                          f"to {RESERVE_HOLD_CYCLES + RESERVE_LIMIT_SLACK}")

        # the other conditions still held at the limit
        made = []
        if len(holds) != 1 or holds[0]["released_ns"] is None or \
                holds[0]["released_ns"] <= taken[0]:
            made.append(f"the held piece {holds} was not held past the start at "
                        f"{taken[0]:.1f} ns")
        if whole[1] <= taken[0]:
            made.append(f"frame 1 was whole at {whole[1]:.1f} ns")
        if any(ns <= taken[0] for ns in probe.times("fill")):
            made.append("the FIFO reached 496 beats")
        if quiet is None or quiet >= RESERVE_SPREAD_NS - RESERVE_SYNC_SLACK_NS:
            made.append(f"reads_spread was last high {quiet} ns before the start")
        if made:
            harness.error(f"the case was not made: {', '.join(made)}")
    harness.finish()


@cocotb.test(timeout_time=4, timeout_unit="ms")
async def test_reserve_not_with_reads_together(dut):
    """The chain of test_reserve_waits_for_frame_behind with the bridge of the rate runs,
    which answers each read's pieces together 10 us after its request: the ROB never holds
    eight slots partly received, and the first frame starts as soon as it is whole
    (Spec. 7.7)."""
    scenario, requests = reserve_scenario(RESERVE_SEED, [4096, 4096], {"cut": "64"})
    harness, probe, frames = await reserve_test(
        dut, scenario, HostOptions(round_trip_ns=HOST_ROUND_TRIP_NS, seed=RESERVE_SEED))
    if len(frames) == 2 and len(probe.events["take"]) >= 2:
        taken = probe.times("take")
        waited = probe.wait_cycles(0)
        dut._log.info("frame 0 waited %d cycles", waited)
        if any(ns <= taken[0] for ns in probe.times("spread_rise")):
            harness.error(f"reads_spread rose at {probe.times('spread_rise')[0]:.1f} ns, "
                          f"before frame 0 started, so the case was not made")
        if not 0 <= waited <= RESERVE_START_SLACK:
            harness.error(f"frame 0 started {waited} cycles after it was whole, expected 0 "
                          f"to {RESERVE_START_SLACK}")
    harness.finish()


# Late framing at the frame lane scan
# ----------------------------------------------------------------------------

# The bridge model holds its frame lane low for this long after every release
# of link_reset_n, as a bridge does whose transmitter starts late after reset.
LATE_FRAMING_NS = 30_000
LATE_FRAMING_LIMIT_NS = 1_500_000


@cocotb.test(timeout_time=6, timeout_unit="ms")
async def test_train_late_framing(dut):
    """The bridge starts framing 30 us after every release of link_reset_n.

    The 30 us are more than the first frame-lane wait (3.4 us) and the 32 scan
    steps (about 20 us) together, and far less than the training timeout. The
    link must come up within 1.5 ms of power-up, carry one message per port and
    stay up. Every release of link_reset_n is counted, so a link that fails each
    attempt and pulses link_reset_n again shows as many releases.
    """
    seed = 91
    await Timer(1, "ns")
    dut.bridge.framing_delay_ns.value = LATE_FRAMING_NS
    releases = []

    async def count_releases():
        while True:
            await RisingEdge(dut.link_reset_n)
            releases.append(now_ns())
    counter = cocotb.start_soon(count_releases())

    scenario = short_message_scenario("late_framing", seed, queues=1, messages=1,
                                      lengths=(500, 2000))
    expectation = expect_scenario(scenario, seed)
    harness = Harness(dut, seed=seed, host_options=HostOptions(seed=seed),
                      model_host_options=dict(scenario.host), peer_options=dict(scenario.peer))
    try:
        await harness.power_up(scenario.memory.copy(), link_timeout_ns=LATE_FRAMING_LIMIT_NS)
    finally:
        counter.kill()
        dut._log.info("late_framing: link_reset_n released %d times, at %s ns", len(releases),
                      [round(t) for t in releases[:12]])
    trained_ns = now_ns()
    if int(dut.bridge.framing_delay_ns.value) != LATE_FRAMING_NS:
        harness.error("the bridge model did not keep its framing delay")

    harness.start_monitors()
    await harness.release_phys()
    await harness.configure_ports(scenario.port_macs)
    harness.expect_frames(expectation)
    await harness.run_scenario(scenario, expectation, 1_000_000)
    harness.check_writes(expectation)
    await harness.check_queue_status(expectation)

    link_downs = await harness.driver.read(regmap.LINK_DOWNS)
    attempts = await harness.driver.read(regmap.LINK_TRAINING_ATTEMPTS)
    dut._log.info("late_framing: trained at %.0f ns after %d releases, LINK_DOWNS %d, "
                  "LINK_TRAINING_ATTEMPTS %d", trained_ns, len(releases), link_downs, attempts)
    if harness.driver.link_downs:
        harness.error(f"link down at {[round(t) for t in harness.driver.down_times]} ns after "
                      f"training at {trained_ns:.0f} ns")
    harness.finish()


# Late framing at its bound
# ----------------------------------------------------------------------------

# Section 4.2 assumes that the bridge frames within 700 us of the release of
# link_reset_n and promises training within the first attempt only then.
# Past it the attempt ends at the training timeout (93,750 core_clk cycles),
# is counted in LINK_TRAINING_ATTEMPTS with cause 0xA, and training restarts.
LATE_FRAMING_BOUND_NS = 700_000
LATE_FRAMING_PAST_NS = 850_000
TRAINING_TIMEOUT_NS = 93_750 * 1000 / 93.75
CAUSE_TRAINING = 0xA


async def late_framing_test(dut, name, seed, delay_ns, late_releases, either=False):
    """Frame late after each of the first late_releases releases, then at once.

    late_releases 0 holds the frame lane after every release. The receive eye is
    the budget's eye at the pins with the frame lane 0.5 UI late, so the wait
    must step the frame lane's tap before it can lock. With either set, the
    first attempt may also train, since Section 4.2 leaves its outcome open
    for framing between 700 us and the training timeout.
    """
    await Timer(1, "ns")
    bridge = dut.bridge
    eye = BUDGET_EYES["pins"]
    bridge.eye_closure_ps.value = eye["closure_ps"]
    bridge.clock_jitter_ps.value = eye["jitter_ps"]
    bridge.eye_seed.value = seed
    bridge.frame_skew_ps.value = round(0.5 * NOMINAL_UI_PS)
    bridge.framing_delay_ns.value = delay_ns
    releases = []
    falls = []

    async def follow_link_reset():
        while True:
            await RisingEdge(dut.link_reset_n)
            releases.append(now_ns())
            await FallingEdge(dut.link_reset_n)
            falls.append(now_ns())
            if late_releases and len(falls) == late_releases:
                bridge.framing_delay_ns.value = 0
    follower = cocotb.start_soon(follow_link_reset())

    scenario = short_message_scenario(name, seed, queues=1, messages=1, lengths=(500, 2000))
    expectation = expect_scenario(scenario, seed)
    harness = Harness(dut, seed=seed, host_options=HostOptions(seed=seed),
                      model_host_options=dict(scenario.host), peer_options=dict(scenario.peer))
    limit_ns = (late_releases + 1) * (TRAINING_TIMEOUT_NS + 100_000)
    try:
        await harness.power_up(scenario.memory.copy(), link_timeout_ns=limit_ns)
    finally:
        follower.kill()
        dut._log.info("%s: link_reset_n released at %s ns, lowered at %s ns", name,
                      [round(t) for t in releases[:8]], [round(t) for t in falls[:8]])
    trained_ns = now_ns()
    attempts = await harness.driver.read(regmap.LINK_TRAINING_ATTEMPTS)
    cause = (await harness.driver.read(regmap.LINK_STATUS) >> 8) & 0xF
    dut._log.info("%s: framing %d ns late, trained at %.0f ns, %.0f ns after the last release "
                  "(%.0f ns before its timeout), LINK_TRAINING_ATTEMPTS %d, last cause 0x%X",
                  name, delay_ns, trained_ns, trained_ns - releases[-1],
                  releases[-1] + TRAINING_TIMEOUT_NS - trained_ns, attempts, cause)

    # every late attempt ends at the timeout, counted, and the next one trains
    if either and len(releases) == 1 and attempts == 0:
        late_releases = 0
        dut._log.info("%s: the first attempt trained", name)
    if len(releases) != late_releases + 1 or attempts != late_releases:
        harness.error(f"link_reset_n released {len(releases)} times and LINK_TRAINING_ATTEMPTS "
                      f"{attempts}, expected {late_releases + 1} and {late_releases}")
    for release, fall in zip(releases, falls):
        if abs(fall - release - TRAINING_TIMEOUT_NS) > 1000:
            harness.error(f"attempt from {release:.0f} ns ended at {fall:.0f} ns, expected "
                          f"the training timeout of {TRAINING_TIMEOUT_NS:.0f} ns")
    if late_releases and cause != CAUSE_TRAINING:
        harness.error(f"last link-down cause 0x{cause:X}, expected 0x{CAUSE_TRAINING:X}")

    harness.start_monitors()
    await harness.release_phys()
    await harness.configure_ports(scenario.port_macs)
    harness.expect_frames(expectation)
    await harness.run_scenario(scenario, expectation, 1_000_000)
    harness.check_writes(expectation)
    await harness.check_queue_status(expectation)
    if harness.driver.link_downs:
        harness.error(f"link down at {[round(t) for t in harness.driver.down_times]} ns after "
                      f"training at {trained_ns:.0f} ns")
    harness.finish()


@cocotb.test(timeout_time=4, timeout_unit="ms")
async def test_train_late_framing_at_bound(dut):
    """The bridge frames 700 us after every release of link_reset_n: the first attempt trains."""
    await late_framing_test(dut, "late_framing_at_bound", 93, LATE_FRAMING_BOUND_NS, 0)


@cocotb.test(timeout_time=6, timeout_unit="ms")
async def test_train_late_framing_past_bound(dut):
    """The bridge frames 850 us late after the first two releases, then at once.

    Both late attempts must end at the training timeout and be counted, and the
    third must train.
    """
    await late_framing_test(dut, "late_framing_past_bound", 94, LATE_FRAMING_PAST_NS, 2)


# Framing between the bound and the timeout
# ----------------------------------------------------------------------------

# The link takes about 165 us from the start of framing to UP, so framing
# about 835 us late brings UP and the training timeout within a few
# microseconds of each other. Either outcome is allowed, but a trained first
# attempt must not be counted, and a timed-out one must end cleanly.
LATE_FRAMING_EDGE_NS = (760_000, 830_000, 834_000, 838_000)


def make_late_framing_edge_test(delay_ns):
    async def late_framing_edge(dut):
        await late_framing_test(dut, f"late_framing_{delay_ns // 1000}_us", 95, delay_ns, 1,
                                either=True)
    late_framing_edge.__doc__ = (f"The bridge frames {delay_ns // 1000} us late after the first "
                                 "release, then at once.")
    name = f"test_train_late_framing_{delay_ns // 1000}_us"
    late_framing_edge.__name__ = late_framing_edge.__qualname__ = name
    globals()[name] = cocotb.test(timeout_time=5, timeout_unit="ms")(late_framing_edge)


for _delay in LATE_FRAMING_EDGE_NS:
    make_late_framing_edge_test(_delay)


# Clock loss inside the frame lane scan
# ----------------------------------------------------------------------------

SCAN_CUT_AT_NS = 8_000
SCAN_CUT_NS = 6_000


@cocotb.test(timeout_time=6, timeout_unit="ms")
async def test_train_after_scan_cut(dut):
    """The forwarded clock stops 8 us into the first frame lane scan, for 6 us.

    The eye is closed 200 ps each side and the frame lane sits 0.5 UI late, so
    tap 0 is on its edge. The watchdog takes the attempt down inside the scan,
    which leaves the frame lane's DELAYF on a scan tap. The next attempt must
    scan from tap 0 again and centre the lane. That attempt must bring the link
    up, so link_reset_n is released exactly twice and the last link-down cause
    is the clock loss (0x1), and the link must carry one message per port and
    take no CRC error or link down after training.
    """
    seed = 92
    await Timer(1, "ns")
    bridge = dut.bridge
    bridge.eye_closure_ps.value = EYE_CLOSURE_PS
    bridge.eye_seed.value = seed
    bridge.frame_skew_ps.value = round(0.5 * NOMINAL_UI_PS)
    cuts = []
    releases = []

    async def count_releases():
        while True:
            await RisingEdge(dut.link_reset_n)
            releases.append(now_ns())
    counter = cocotb.start_soon(count_releases())

    async def cut_first_scan():
        await RisingEdge(dut.link_reset_n)
        await Timer(SCAN_CUT_AT_NS, "ns")
        cuts.append(now_ns())
        dut.link_clock_stop.value = 1
        await Timer(SCAN_CUT_NS, "ns")
        dut.link_clock_stop.value = 0
    cutter = cocotb.start_soon(cut_first_scan())

    scenario = short_message_scenario("scan_cut", seed, queues=1, messages=1, lengths=(500, 2000))
    expectation = expect_scenario(scenario, seed)
    harness = Harness(dut, seed=seed, host_options=HostOptions(seed=seed),
                      model_host_options=dict(scenario.host), peer_options=dict(scenario.peer))
    # power_up clears link_clock_stop, so the cut starts only after it
    await harness.power_up(scenario.memory.copy(), link_timeout_ns=EYE_TRAINING_LIMIT_NS)
    await cutter
    counter.kill()
    trained_ns = now_ns()
    if not cuts:
        harness.error("the forwarded clock was never stopped")

    harness.start_monitors()
    await harness.release_phys()
    downs_before = await harness.driver.read(regmap.LINK_DOWNS)
    crc_before = await harness.driver.read(regmap.LINK_CRC_ERRORS)
    await harness.configure_ports(scenario.port_macs)
    harness.expect_frames(expectation)
    await harness.run_scenario(scenario, expectation, 1_000_000)
    harness.check_writes(expectation)
    await harness.check_queue_status(expectation)

    link_downs = await harness.driver.read(regmap.LINK_DOWNS) - downs_before
    crc_errors = await harness.driver.read(regmap.LINK_CRC_ERRORS) - crc_before
    status = await harness.driver.read(regmap.LINK_STATUS)
    cause = (status >> 8) & 0xF
    dut._log.info("scan_cut: clock stopped at %s ns, link_reset_n released at %s ns, trained "
                  "at %.0f ns, LINK_DOWNS %d, LINK_CRC_ERRORS %d, last cause 0x%X",
                  [round(t) for t in cuts], [round(t) for t in releases], trained_ns,
                  link_downs, crc_errors, cause)
    if len(releases) != 2 or cause != 0x1:
        harness.error(f"link_reset_n released {len(releases)} times and last cause 0x{cause:X}, "
                      f"expected 2 and 0x1: the attempt after the cut did not train")
    if harness.driver.link_downs:
        harness.error(f"link down at {[round(t) for t in harness.driver.down_times]} ns after "
                      f"training at {trained_ns:.0f} ns")
    if link_downs or crc_errors:
        harness.error(f"LINK_DOWNS reads {link_downs} and LINK_CRC_ERRORS {crc_errors} after "
                      f"training, expected 0 and 0")
    harness.finish()


# ----------------------------------------------------------------------------
# Protocol errors: a bad completion takes the link down
# ----------------------------------------------------------------------------

LINK_CAUSE_PROTOCOL = 0x8


def session_reads(driver, port):
    """Data reads of port in the current link session, in issue order."""
    since = driver.down_times[-1] if driver.down_times else 0
    return [read for read in driver.data_requests(port) if read.time_ns > since]


async def wait_traffic(harness, frames, reads=2, served_ns=3000, timeout_ns=500_000):
    """Wait until every port has issued data reads, the first of them has had served_ns to
    be answered and, with frames, every port has sent a frame."""
    driver = harness.driver
    deadline = now_ns() + timeout_ns
    while True:
        issued = [session_reads(driver, port) for port in range(PORTS)]
        if (all(len(reads_of) >= reads and now_ns() - reads_of[0].time_ns > served_ns
                for reads_of in issued)
                and (not frames or all(monitor.frames for monitor in harness.monitors))):
            return
        assert now_ns() < deadline, (f"data reads per port {[len(i) for i in issued]}, frames "
                                     f"per port {[len(m.frames) for m in harness.monitors]} "
                                     f"after {timeout_ns} ns, no traffic on every port")
        await Timer(100, "ns")


def server_packet(piece):
    tag, address_low, data, status, last = piece
    return linkmodel.encode_packet("CPL", "rx", tag=tag, address_low=address_low, data=data,
                                   status=status, last=last)


async def send_extra(driver, packet, piece):
    """Put one CPL packet of the test's own at the head of the host's queue.

    The send loop takes every credit as soon as it is granted, so a packet that waited
    for credits beside it could wait until the host's queue drains.
    """
    entry = (packet, piece)
    driver.server.packets.appendleft(entry)
    driver.wake.set()
    while any(queued is entry for queued in driver.server.packets):
        await Timer(20, "ns")
    driver.log.info("link: extra CPL %s sent at %.0f ns", packet[:6].hex(), now_ns())


async def protocol_test(dut, name, seed, inject, frames=True, host_model_options=None):
    """A bad completion in traffic on every port must take the link down once with cause
    0x8, and the traffic after the retrain must match the model byte for byte."""
    before = {}

    async def trigger(harness):
        await wait_traffic(harness, frames)
        before["register"] = await harness.driver.read(regmap.LINK_DOWNS)
        before["driver"] = harness.driver.link_downs
        dut._log.info("%s: injection at %.0f ns, data reads per port %s, frames per port %s",
                      name, now_ns(), [len(session_reads(harness.driver, port))
                                       for port in range(PORTS)],
                      [len(monitor.frames) for monitor in harness.monitors])
        await inject(harness)

    harness, expectation = await fence_test(
        dut, name, seed, trigger, wait_first_frames=False, host_options=HostOptions(seed=seed),
        host_model_options=dict({"round_trip_ns": 2000}, **(host_model_options or {})))

    # one link down, cause PROTOCOL
    driver = harness.driver
    downs = await driver.read(regmap.LINK_DOWNS) - before["register"]
    cause = (await driver.read(regmap.LINK_STATUS)) >> 8 & 0xF
    dut._log.info("%s: link down at %.0f ns, LINK_DOWNS +%d, cause %#x, LINK_STALE_CPL %d", name,
                  harness.down_ns, downs, cause, await driver.read(regmap.LINK_STALE_CPL))
    if downs != 1 or driver.link_downs - before["driver"] != 1:
        harness.error(f"LINK_DOWNS moved by {downs} and the bridge saw "
                      f"{driver.link_downs - before['driver']} link downs, expected 1 and 1")
    if cause != LINK_CAUSE_PROTOCOL:
        harness.error(f"LINK_STATUS cause {cause:#x}, expected {LINK_CAUSE_PROTOCOL:#x}")
    return harness


@cocotb.test(timeout_time=20, timeout_unit="ms")
async def test_protocol_unallocated_slot(dut):
    """A well-formed CPL of the current epoch for a ROB slot that no read has been given takes
    the link down with cause 0x8 (Sections 4.4 and 8.1)."""
    seed = 31
    chosen = {}

    # The tag ring starts at slot 0 after every training, so slot 63 of a port that has
    # issued few reads cannot be allocated before the piece arrives. The piece is sent
    # while completions flow on every port but before any frame is whole, because by then
    # a port has issued too many reads to tell a free slot from the bridge side.
    async def inject(harness):
        driver = harness.driver
        port = min(range(PORTS), key=lambda p: len(session_reads(driver, p)))
        issued = session_reads(driver, port)
        slots = [linkmodel.tag_decode(read.tag)[3] for read in issued]
        if slots != [index % 64 for index in range(len(slots))]:
            harness.error(f"port {port} data slots {slots} do not follow the tag ring from 0")
        if len(issued) > 16:
            harness.error(f"port {port} had issued {len(issued)} data reads, more than 16, so "
                          f"slot 63 may be allocated before the piece arrives")
        chosen.update(port=port, issued=len(issued))
        tag = linkmodel.tag_encode(driver.session_epoch, port, linkmodel.POOL_DATA, 63)
        piece = (tag, 0, bytes(range(64)), linkmodel.STATUS_OK, True)
        await send_extra(driver, server_packet(piece), piece)

    harness = await protocol_test(dut, "protocol_unallocated", seed, inject, frames=False)
    late = [read for read in harness.driver.data_requests(chosen["port"])
            if linkmodel.tag_decode(read.tag)[3] == 63 and read.time_ns < harness.down_ns]
    dut._log.info("piece sent to port %d slot 63 after %d data reads of that port",
                  chosen["port"], chosen["issued"])
    if late:
        harness.error(f"port {chosen['port']} read into slot 63 at {late[0].time_ns:.0f} ns, "
                      f"before the link down, so the slot may have been allocated")
    harness.finish()


@cocotb.test(timeout_time=20, timeout_unit="ms")
async def test_protocol_slot_overfill(dut):
    """After the first piece of a read cut into several, a piece covering the whole request
    takes the byte count of the slot above the request length, which takes the link down
    with cause 0x8 (Sections 4.4, 6.5 and 8.1)."""
    seed = 32
    chosen = []

    # The extra piece follows the first piece of its read and comes before the others, so
    # the slot is open and not complete when it arrives.
    async def inject(harness):
        driver = harness.driver
        server = driver.server
        plain = server.recut
        started = now_ns()
        first_seen = set()

        def recut(piece):
            pieces = plain(piece)
            tag, address_low, data, status, last = pieces[0]
            epoch, port, pool, slot = linkmodel.tag_decode(tag)
            if chosen or pool != linkmodel.POOL_DATA or epoch != driver.session_epoch:
                return pieces
            reads = [read for read in driver.requests if read.tag == tag]
            read = reads[-1] if reads else None
            if read is None or read.time_ns < started or id(read) in first_seen:
                return pieces
            first_seen.add(id(read))
            if status != linkmodel.STATUS_OK or not 0 < len(data) < read.length:
                return pieces
            chosen.append((read, len(data)))
            whole = (tag, read.address % 512, bytes(read.length), linkmodel.STATUS_OK, True)
            return pieces[:1] + [whole] + pieces[1:]

        server.recut = recut
        deadline = now_ns() + 500_000
        while not chosen:
            assert now_ns() < deadline, "no read was cut into pieces in 500 us"
            await Timer(100, "ns")
        read, first = chosen[0]
        dut._log.info("whole-request piece of %d bytes queued after a first piece of %d bytes, "
                      "tag %#05x", read.length, first, read.tag)

    harness = await protocol_test(dut, "protocol_overfill", seed, inject)
    harness.finish()


@cocotb.test(timeout_time=20, timeout_unit="ms")
async def test_protocol_bad_header(dut):
    """A CPL whose length field reads 520, above the 512 the router accepts, with a word count
    that matches it, passes the link receiver and takes the link down with cause 0x8
    (Sections 4.6 and 8.1)."""
    seed = 33

    async def inject(harness):
        driver = harness.driver
        read = session_reads(driver, 0)[-1]
        piece = (read.tag, 0, bytes(520), linkmodel.STATUS_OK, True)
        await send_extra(driver, server_packet(piece), piece)

    harness = await protocol_test(dut, "protocol_bad_header", seed, inject)
    harness.finish()


# ----------------------------------------------------------------------------
# Fault isolation between the queues of a port
# ----------------------------------------------------------------------------

ISOLATION_QUEUES = range(1, 16)
ISOLATION_MESSAGES = 3


def isolation_scenario(seed, ports=1):
    """On each port, queue 0: a one-frame message whose frame is lost once, then a message
    whose second gather overruns its header inside the next frame. Queues 1 to 15 each send
    three 4,096-byte messages gathered from segments of 256 bytes or more."""
    scenario, rng, tables, data = new_scenario("fault_isolation", seed, ports=ports)

    segment = segment_maker(scenario.memory, data, rng, seed)

    for port in range(ports):
        first = WorkRequest(rng.getrandbits(48) << 4, rng.getrandbits(32), [segment(1500)])
        overrun = WorkRequest(rng.getrandbits(48) << 4, rng.getrandbits(32),
                              [segment(1000), segment(2500)])
        entries = first.descriptors(0) + overrun.descriptors(2)
        entries[2] = replace(entries[2], length=3000)
        table = tables.take(0x200 + 32 * len(entries), align=0x1000)
        build_table(scenario.memory, table, entries)
        scenario.context(0, port=port)
        scenario.start(0, (table, 0, len(entries) - 1, CONTROL_DONE_ALL), port=port)

        for queue in ISOLATION_QUEUES:
            requests = [rate_request(scenario, data, rng, seed)
                        for _ in range(ISOLATION_MESSAGES)]
            scenario.context(queue, port=port)
            scenario.start(queue, hostmodel.chain_of(scenario.memory, tables, requests,
                                                     control=CONTROL_DONE_ALL), port=port)
    scenario.run()
    scenario.peer = {"drop_psns": {(16 * port, 0): 1 for port in range(ports)}}
    return scenario


def first_frame_lead_ns(round_trip_ns):
    """Least time from a queue's START to the start of the interval that ends in its
    first frame for that interval to be held to the wire time (Spec. 11.9)."""
    return 2 * (round_trip_ns + 38_900) + 2_700


def start_writes(harness, port):
    """Time of the first START write of every source queue of the port."""
    times = {}
    for time_ns, kind, address, value in harness.driver.register_log:
        for queue in range(16):
            if kind == "write" and address == regmap.window(port, queue, regmap.START):
                times.setdefault(16 * port + queue, time_ns)
    return times


def isolation_intervals(frames, queues, starts, round_trip_ns=800):
    """Longest time between two frame ends on the wire up to the last frame of the given
    queues, every such time above the wire time of the frame that ends it, and the
    intervals left unjudged by the first-frame rule of Spec. 11.9: those that end in the
    first frame of a queue whose START was written less than the lead before the
    interval began."""
    own = [frame for frame in frames
           if frame_key(frame.data) and frame_key(frame.data)[0] in queues]
    if not own:
        return None, [], []
    window = frames[:frames.index(own[-1]) + 1]
    lead = first_frame_lead_ns(round_trip_ns)
    opening = frame_key(window[0].data)
    seen, late, exempt = {opening[0] if opening else None}, [], []
    for a, b in zip(window, window[1:]):
        gap, end = round(b.time_ns - a.time_ns, 1), round(b.time_ns, 1)
        source = frame_key(b.data)[0] if frame_key(b.data) else None
        first = source is not None and source not in seen
        seen.add(source)
        if first and a.time_ns - starts.get(source, float("-inf")) < lead:
            exempt.append((gap, end, source))
        elif gap > wire_ns(b) * (1 + RATE_TOLERANCE):
            late.append((gap, end))
    intervals = [(round(b.time_ns - a.time_ns, 1), round(b.time_ns, 1))
                 for a, b in zip(window, window[1:])]
    return max(intervals, default=None), late, exempt


@cocotb.test(timeout_time=40, timeout_unit="ms")
async def test_fault_holds_own_queue(dut):
    """A descriptor error inside a frame of queue 0, after its earlier frame was lost, stops
    neither the port nor its queues 1 to 15: every frame interval of the port stays at the
    wire time but for the first frames of Spec. 11.9, while queue 0 replays the lost frame
    on its timer and then posts its status entries and its error in order (Section 8.2)."""
    seed = 91
    scenario = isolation_scenario(seed)
    expectation = expect_scenario(scenario, seed)
    status = expectation.adapter.ports[0].queue_status(0)
    assert status["error_code"] == codes.LENGTH_MISMATCH and status["replays"] == 1, \
        f"the model run of queue 0 is not the intended one: {status}"
    harness, expectation = await replay_test(dut, scenario, seed, timeout_ns=6_000_000)

    check_replays(harness, 0, 0, starts=[0], copies={0: 2})
    for queue in ISOLATION_QUEUES:
        check_replays(harness, 0, queue, starts=[], once=list(range(ISOLATION_MESSAGES)))

    # nothing of queue 0 is written before its replayed frame has reached the peer
    frames = harness.monitors[0].frames
    copies = [frame.time_ns for frame in frames
              if frame_key(frame.data) and frame_key(frame.data)[0] == 0
              and frame_key(frame.data)[2] == 0]
    replayed_ns = copies[1] if len(copies) > 1 else float("inf")
    addresses = {address for kind, address, value, queue in
                 expectation.adapter.ports[0].host_writes if queue == 0}
    for problem in early_write_problems(timed_writes(harness), addresses, replayed_ns,
                                        "queue 0"):
        harness.error(problem)
    status = await harness.queue_status(0, 0)
    if not status["stopped"] or status["error_code"] != codes.LENGTH_MISMATCH:
        harness.error(f"queue 0 should stop with LENGTH_MISMATCH, reads {status}")

    longest, late, exempt = isolation_intervals(frames, set(ISOLATION_QUEUES),
                                                start_writes(harness, 0))
    dut._log.info("queue 0 PSN 0 copies end at %s ns; longest frame interval up to the last "
                  "frame of queues 1 to 15 (ns, end ns): %s; late intervals: %s; first "
                  "frames left unjudged (ns, end ns, queue): %s",
                  [round(t, 1) for t in copies], longest, late[:8], exempt)
    if longest is None:
        harness.error("queues 1 to 15 sent no frame")
    if late:
        harness.error(f"{len(late)} frame intervals above the wire time, the longest "
                      f"{max(late)[0]:.0f} ns ending at {max(late)[1]:.0f} ns")
    harness.finish()


@cocotb.test(timeout_time=15, timeout_unit="ms")
async def test_fault_at_oldest_replayed_copy(dut):
    """A message of two frames whose first frame ends in descriptor 8, the first of the
    table's second fetch group. Both frames are lost, and that group fails only at its
    re-read, inside the timer's replayed copy of PSN 0. With frame 1 still counted the copy
    is cancelled, so the transport unit must ask for the replay again, and the queue then
    stops with DESC_READ_ERROR instead of holding for good (Spec. 7.4, 8.2)."""
    seed = 93
    scenario, rng, tables, data = new_scenario("oldest_copy_fault", seed, ports=1)

    segment = segment_maker(scenario.memory, data, rng, seed)

    request = WorkRequest(rng.getrandbits(48) << 4, rng.getrandbits(32),
                          [segment(length) for length in [512] * 7 + [2048]])
    entries = request.descriptors(0)
    table = tables.take(0x200 + 32 * len(entries), align=0x1000)
    build_table(scenario.memory, table, entries)
    failing = table + 0x200 + 32 * 8 + 8
    scenario.host = {"error_addresses": {failing: linkmodel.STATUS_CA}, "good_reads": {failing: 1}}
    scenario.context(0)
    scenario.start(0, (table, 0, len(entries) - 1, CONTROL_DONE_ALL))
    scenario.run()
    scenario.peer = {"drop_psns": {(0, 0): 1, (0, 1): 1}}
    partial = expect_scenario(scenario, seed)

    harness = await bring_up(dut, scenario, seed, HostOptions(round_trip_ns=800, seed=seed))
    await harness.driver.write(regmap.port_register(0, regmap.PORT_GBN_TIMEOUT), 200)
    harness.expect_frames(partial, optional=True)
    await harness.run_scenario(scenario, partial,
                               steps=[step for step in scenario.steps if step["op"] != "run"])

    deadline = now_ns() + 3_000_000
    status = await harness.queue_status(0, 0)
    while not status["stopped"] and now_ns() < deadline:
        await Timer(20_000, "ns")
        status = await harness.queue_status(0, 0)
    # both replayed copies of PSN 0 are dropped, the first at its cancel and the second as stale
    psns = check_replays(harness, 0, 0, starts=[], once=[0, 1])
    replays = await harness.driver.read(regmap.queue_counter(0, 0, regmap.QUEUE_REPLAYS))
    reads = 1 - harness.host.good_reads.get(failing, 1)
    dut._log.info("queue 0 PSNs on the wire %s, reads of descriptor 8: %d, replays %d, "
                  "status %s", psns, reads, replays, status)
    if reads < 2:
        harness.error(f"descriptor 8 was read {reads} times, so the fault never met a replay")
    if replays != 2:
        harness.error(f"QUEUE_REPLAYS reads {replays}, expected 2 (the second after the cancel)")
    if not status["stopped"] or status["error_code"] != codes.DESC_READ_ERROR:
        harness.error(f"queue 0 should stop with DESC_READ_ERROR after its replays, reads {status}")
    harness.finish()


# ----------------------------------------------------------------------------
# Per-queue fault isolation: faults in replayed copies, cancels and restarts
# ----------------------------------------------------------------------------

def one_table_scenario(name, seed, requests, ports=1):
    """Port 0, queue 0: work requests of the given segment lengths in one done-all table.
    Returns the scenario, the table and the address of each descriptor's second quadword."""
    scenario, rng, tables, data = new_scenario(name, seed, ports=ports)
    entries = []
    for lengths in requests:
        segments = []
        for length in lengths:
            address = data.take(length + 16, align=512, offset=rng.randrange(512))
            scenario.memory.fill_pattern(address, length, seed)
            segments.append((address, length))
        request = WorkRequest(rng.getrandbits(48) << 4, rng.getrandbits(32), segments)
        entries += request.descriptors(len(entries))
    table = tables.take(0x200 + 32 * len(entries), align=0x1000)
    build_table(scenario.memory, table, entries)
    scenario.context(0)
    scenario.start(0, (table, 0, len(entries) - 1, CONTROL_DONE_ALL))
    scenario.run()
    return scenario, table, [table + 0x200 + 32 * index + 8 for index in range(len(entries))]


def reads_of(harness, address):
    return sum(1 for read in harness.driver.requests
               if read.address <= address < read.address + read.length)


async def wait_stopped(harness, port, queue, timeout_ns):
    deadline = now_ns() + timeout_ns
    status = await harness.queue_status(port, queue)
    while not status["stopped"] and now_ns() < deadline:
        await Timer(20_000, "ns")
        status = await harness.queue_status(port, queue)
    return status


async def replayed_fault_run(dut, scenario, seed, failing, gbn_ticks=200, timeout_ns=3_000_000,
                             prepare=None):
    """The adapter run of a fault found only at a re-read. The model run with the
    descriptor good at every read gives the frames, which are optional, and the run with
    it failing from its first read gives the writes that Spec. 8.2 asks for."""
    delivered = expect_scenario(scenario, seed)
    stopped = expect_scenario(scenario, seed, good_reads={})
    assert stopped.adapter.ports[0].queue_status(0)["error_code"] == codes.DESC_READ_ERROR, \
        "the model run with the failing read is not the intended one"
    harness = await bring_up(dut, scenario, seed, HostOptions(round_trip_ns=800, seed=seed))
    if prepare is not None:
        await prepare(harness)
    await harness.driver.write(regmap.port_register(0, regmap.PORT_GBN_TIMEOUT), gbn_ticks)
    harness.expect_frames(delivered, optional=True)
    await harness.run_scenario(scenario, delivered,
                               steps=[step for step in scenario.steps if step["op"] != "run"])
    status = await wait_stopped(harness, 0, 0, timeout_ns)
    # Up to two whole frames can still be in the frame FIFO when the queue stops, and
    # after a quiet wire the first of them can wait for the second (Spec. 7.7).
    await Timer(70_000, "ns")
    replays = await harness.driver.read(regmap.queue_counter(0, 0, regmap.QUEUE_REPLAYS))
    psns = check_replays(harness, 0, 0)
    reads = reads_of(harness, failing)
    dut._log.info("queue 0 PSNs on the wire %s, delivered %s, reads of the failing descriptor "
                  "%d, replays %d, status %s", psns,
                  [psn for generation, psn, frame in harness.monitors[0].peer.received(0)],
                  reads, replays, status)
    if not status["stopped"] or status["error_code"] != codes.DESC_READ_ERROR:
        harness.error(f"queue 0 should stop with DESC_READ_ERROR within {timeout_ns} ns, "
                      f"reads {status}")
    else:
        harness.check_writes(stopped)
        check_write_order(harness, stopped)
    return harness, psns, replays, reads


@cocotb.test(timeout_time=15, timeout_unit="ms")
async def test_fault_at_later_replayed_copy(dut):
    """PSNs 0 to 3 are sent, 0 is lost and the peer discards 1 to 3. The NAK's replay
    resends 0, and frame 1 faults at the re-read of descriptor 8 and is cancelled with
    frames 2 and 3 still counted. Each later timer replay of PSN 1 finds the fault again
    with one frame fewer counted, so the queue stops with DESC_READ_ERROR after the
    entries of the delivered message (Spec. 7.4, 8.2)."""
    seed = 94
    scenario, table, quads = one_table_scenario("later_copy_fault", seed,
                                                [[4096], [512] * 5 + [9728]])
    failing = quads[8]
    scenario.host = {"error_addresses": {failing: linkmodel.STATUS_CA},
                     "good_reads": {failing: 1}}
    scenario.peer = {"drop_psns": {(0, 0): 1}}
    harness, psns, replays, reads = await replayed_fault_run(dut, scenario, seed, failing)

    counted = Counter(psns)
    for problem in replay_problems(psns, copies={0: 2, 1: 1}):
        harness.error(f"queue 0: {problem}")
    if counted[2] > 1 or counted[3] > 1:
        harness.error(f"PSNs 2 and 3 sent {counted[2]} and {counted[3]} times, at most once "
                      f"each")
    if replays != 3:
        harness.error(f"QUEUE_REPLAYS reads {replays}, expected 3 (the NAK's and two timer "
                      f"replays of PSN 1)")
    if reads < 4:
        harness.error(f"descriptor 8 was read {reads} times, expected at least 4")
    harness.finish()


@cocotb.test(timeout_time=15, timeout_unit="ms")
async def test_fault_after_delivered_copies(dut):
    """PSNs 0 to 3 (two messages of two frames) are delivered and their ACKs lost, so the
    timer replays from PSN 0. Frame 2, the first of the second message, faults at the
    re-read of descriptor 8 and is cancelled. The duplicate of PSN 0 brings ACK 3, which
    reports frames 2 and 3 that were given back. The queue must then write the entries of
    the first message, then the error entry, and stop with DESC_READ_ERROR (Spec. 8.2)."""
    seed = 95
    scenario, table, quads = one_table_scenario("delivered_copies_fault", seed,
                                                [[2048] * 4, [1024, 1024, 6144]])
    failing = quads[8]
    scenario.host = {"error_addresses": {failing: linkmodel.STATUS_CA},
                     "good_reads": {failing: 1}}
    scenario.peer = {"ack_loss": {(0, psn): 1 for psn in range(4)}}
    harness, psns, replays, reads = await replayed_fault_run(dut, scenario, seed, failing)

    for problem in replay_problems(psns, starts=[0], copies={0: 2, 1: 2}, once=[2, 3]):
        harness.error(f"queue 0: {problem}")
    delivered = [psn for generation, psn, frame in harness.monitors[0].peer.received(0)]
    if delivered != [0, 1, 2, 3]:
        harness.error(f"the peer accepted PSNs {delivered}, expected [0, 1, 2, 3]")
    if replays != 1:
        harness.error(f"QUEUE_REPLAYS reads {replays}, expected 1")
    if reads < 2:
        harness.error(f"descriptor 8 was read {reads} times, so the fault never met a replay")
    harness.finish()


@cocotb.test(timeout_time=15, timeout_unit="ms")
async def test_cancel_over_read_error(dut):
    """A one-frame message, then a message whose first gather has a read error and whose
    second gather overruns its header inside the same frame. The first frame is still
    unacknowledged at the fault, so the frame is cancelled, and its last beat carries the
    abort. The cancel wins: no READ_ERROR, and the queue stops with LENGTH_MISMATCH after
    the first message's entries (Spec. 10.6)."""
    seed = 96
    scenario, rng, tables, data = new_scenario("cancel_over_abort", seed, ports=1)

    segment = segment_maker(scenario.memory, data, rng, seed)

    first = WorkRequest(rng.getrandbits(48) << 4, rng.getrandbits(32), [segment(4096)])
    overrun = WorkRequest(rng.getrandbits(48) << 4, rng.getrandbits(32),
                          [segment(1000), segment(2500)])
    entries = first.descriptors(0) + overrun.descriptors(2)
    entries[2] = replace(entries[2], length=3000)
    table = tables.take(0x200 + 32 * len(entries), align=0x1000)
    build_table(scenario.memory, table, entries)
    address, length = overrun.segments[0]
    scenario.host = {"error_addresses": {address + 700: linkmodel.STATUS_CA}}
    scenario.context(0)
    scenario.start(0, (table, 0, len(entries) - 1, CONTROL_DONE_ALL))
    scenario.run()
    expectation = expect_scenario(scenario, seed)
    assert expectation.adapter.ports[0].queue_status(0)["error_code"] == codes.LENGTH_MISMATCH

    harness, expectation = await replay_test(dut, scenario, seed)
    check_replays(harness, 0, 0, starts=[], once=[0])
    status = await harness.queue_status(0, 0)
    if not status["stopped"] or status["error_code"] != codes.LENGTH_MISMATCH:
        harness.error(f"queue 0 should stop with LENGTH_MISMATCH, reads {status}")

    # the cancel path needs frame 0 counted at the fault, so before its ACK
    frames = [frame.time_ns for frame in harness.monitors[0].frames if frame_key(frame.data)]
    served = [read.time_ns for read in harness.driver.data_requests(0)
              if address <= read.address < address + length]
    dut._log.info("frame 0 ends at %s ns, reads of the failing gather at %s ns, errors served "
                  "%d", frames[:1], served, harness.host.counters["errors"])
    if not served or not frames or served[-1] >= frames[0]:
        harness.error("the failing gather was not read before frame 0 left the MAC, so the "
                      "fault may have taken the epoch path")
    if harness.host.counters["errors"] < 1:
        harness.error("the host served no error completion")
    harness.finish()


@cocotb.test(timeout_time=15, timeout_unit="ms")
async def test_window_one_restart_after_fault(dut):
    """WINDOW 1: a one-frame message, then a message whose second gather overruns its
    header inside the next frame, which takes the epoch path and stops the queue with
    LENGTH_MISMATCH. A START of two new messages must then run them to the end, which it
    cannot if the frame was left in the count, and so must a START after a link down has
    fenced the port (Spec. 8.2, 8.4)."""
    seed = 97
    scenario, rng, tables, data = new_scenario("window_one_restart", seed, ports=1)

    segment = segment_maker(scenario.memory, data, rng, seed)

    def restart():
        requests = [message(scenario.memory, data, rng, length, 2, seed)
                    for length in (6000, 2500)]
        scenario.start(0, hostmodel.chain_of(scenario.memory, tables, requests,
                                             control=CONTROL_DONE_ALL))
        scenario.run()

    first = WorkRequest(rng.getrandbits(48) << 4, rng.getrandbits(32), [segment(1500)])
    overrun = WorkRequest(rng.getrandbits(48) << 4, rng.getrandbits(32),
                          [segment(1000), segment(2500)])
    entries = first.descriptors(0) + overrun.descriptors(2)
    entries[2] = replace(entries[2], length=3000)
    table = tables.take(0x200 + 32 * len(entries), align=0x1000)
    build_table(scenario.memory, table, entries)
    scenario.context(0)
    scenario.start(0, (table, 0, len(entries) - 1, CONTROL_DONE_ALL))
    scenario.run()
    stopped = len(scenario.steps)
    restart()
    before = list(scenario.steps)
    scenario.steps.append({"op": "fence"})
    restart()
    after = scenario.steps[len(before) + 1:]
    expectation = expect_scenario(scenario, seed, window={0: 1})
    fenced = expectation.fence_status[0][(0, 0)]
    assert fenced["error_code"] == 0 and not fenced["running"], fenced

    harness = await bring_up(dut, scenario, seed, HostOptions(round_trip_ns=800, seed=seed))
    await harness.driver.write(regmap.port_register(0, regmap.PORT_WINDOW), 1)
    harness.expect_frames(expectation)
    await harness.run_scenario(scenario, expectation, steps=before[:stopped])
    status = await harness.queue_status(0, 0)
    if not status["stopped"] or status["error_code"] != codes.LENGTH_MISMATCH:
        harness.error(f"queue 0 should stop with LENGTH_MISMATCH, reads {status}")

    # START on the stopped queue, then a fence and a START on the idle queue
    for part, (steps, runs) in enumerate([(before[stopped:], 1), (after, 2)]):
        if part:
            downs = harness.driver.link_downs
            await harness.driver.alert(3000)
            deadline = now_ns() + 3_000_000
            while harness.driver.link_downs == downs:
                assert now_ns() < deadline, "the link did not go down"
                await Timer(1000, "ns")
            await harness.driver.wait_up()
            await harness.check_queue_status(expectation, want_status={(0, 0): fenced})
            await harness.configure_ports(scenario.port_macs)
            await harness.driver.write(regmap.port_register(0, regmap.PORT_WINDOW), 1)
        for step in steps:
            if step["op"] == "start":
                await harness.start_queue(step)
        try:
            await harness.wait_frames(expectation.run_counts[runs], 2_000_000)
            await harness.wait_idle(2_000_000)
        except AssertionError as failure:
            harness.error(f"the queue restarted {'after the fence' if part else 'by START'} "
                          f"did not finish: {failure}")
            break
    harness.log.info("port 0 queue 0 PSNs on the wire: %s", wire_sequences(harness).get((0, 0)))
    harness.check_writes(expectation)
    check_write_order(harness, expectation)
    await harness.check_queue_status(expectation)
    harness.finish()


def reread_scenario(seed):
    """Port 0, PSN 1 lost on queues 0 and 1, and descriptor 8 of each table fails at its
    first read only. On queue 0 it is the header after a work request of three frames, so
    the fault lies at a frame boundary. On queue 1 the frame that ends in it begins in
    descriptor 7, so the fault lies inside that frame and cancels it."""
    scenario, rng, tables, data = new_scenario("reread_good", seed, ports=1)

    segment = segment_maker(scenario.memory, data, rng, seed)

    def request(*lengths):
        return WorkRequest(rng.getrandbits(48) << 4, rng.getrandbits(32),
                           [segment(length) for length in lengths])

    shapes = {0: [[2048] * 5 + [1024] * 2, [700]], 1: [[2048] * 5 + [1024, 512, 4608]]}
    failing = {}
    for queue, shape in shapes.items():
        entries = []
        for lengths in shape:
            entries += request(*lengths).descriptors(len(entries))
        table = tables.take(0x200 + 32 * len(entries), align=0x1000)
        build_table(scenario.memory, table, entries)
        failing[queue] = table + 0x200 + 32 * 8 + 8
        scenario.context(queue)
        scenario.start(queue, (table, 0, len(entries) - 1, CONTROL_DONE_ALL))
    scenario.run()
    scenario.host = {"error_addresses": {address: linkmodel.STATUS_CA
                                         for address in failing.values()},
                     "bad_reads": {address: 1 for address in failing.values()}}
    scenario.peer = {"drop_psns": {(0, 1): 1, (1, 1): 1}}
    return scenario, failing


@cocotb.test(timeout_time=15, timeout_unit="ms")
async def test_fault_gone_at_reread(dut):
    """A descriptor read that fails once, after a lost frame: the fault holds the queue,
    the replay of PSN 1 ends the hold, and the re-read succeeds, so each queue goes on and
    completes every work request without an error (Spec. 8.2)."""
    seed = 98
    scenario, failing = reread_scenario(seed)
    harness, expectation = await replay_test(dut, scenario, seed, gbn_ticks=200,
                                             model_host_options={"error_addresses": {}})
    check_replays(harness, 0, 0, starts=[1], copies={1: 2, 2: 2}, once=[0, 3])
    check_replays(harness, 0, 1, starts=[1], copies={1: 2}, once=[0, 2, 3])
    for queue, address in failing.items():
        status = await harness.queue_status(0, queue)
        reads = reads_of(harness, address)
        harness.log.info("queue %d: descriptor 8 read %d times, failed reads left %d, "
                         "status %s", queue, reads, harness.host.bad_reads[address], status)
        if harness.host.bad_reads[address] != 0 or reads < 2:
            harness.error(f"queue {queue}: descriptor 8 read {reads} times with "
                          f"{harness.host.bad_reads[address]} failures left, so the fault "
                          f"never met a re-read")
        if status["stopped"] or status["running"]:
            harness.error(f"queue {queue} should end its chain without an error, reads {status}")
    harness.finish()


async def isolation_all_ports_test(dut, midstream):
    """The isolation load on every port. With midstream set, queue 0 of each port is started
    only once every port has sent three frames of its queues 1 to 15."""
    seed = 92
    scenario = isolation_scenario(seed, ports=PORTS)
    expectation = expect_scenario(scenario, seed)
    for port in range(PORTS):
        status = expectation.adapter.ports[port].queue_status(0)
        assert status["error_code"] == codes.LENGTH_MISMATCH and status["replays"] == 1, \
            f"the model run of port {port} queue 0 is not the intended one: {status}"
    if not midstream:
        harness, expectation = await replay_test(dut, scenario, seed, timeout_ns=8_000_000)
    else:
        faulty = [step for step in scenario.steps
                  if step["op"] in ("context", "start") and step["queue"] == 0]
        others = [step for step in scenario.steps if step not in faulty and step["op"] != "run"]
        harness = await bring_up(dut, scenario, seed, HostOptions(round_trip_ns=800, seed=seed))
        harness.expect_frames(expectation)
        await harness.run_scenario(scenario, expectation, steps=others)
        deadline = now_ns() + 2_000_000
        while min(len(monitor.frames) for monitor in harness.monitors) < 3:
            assert now_ns() < deadline, "the ports did not start streaming"
            await Timer(1000, "ns")
        await harness.run_scenario(scenario, expectation, 8_000_000,
                                   steps=faulty + [{"op": "run"}])
        harness.check_writes(expectation)
        check_write_order(harness, expectation)
        await harness.check_queue_status(expectation)
        check_delivered(harness, expectation)

    for port in range(PORTS):
        check_replays(harness, port, 0, starts=[0], copies={0: 2})
        for queue in ISOLATION_QUEUES:
            check_replays(harness, port, queue, starts=[],
                          once=list(range(ISOLATION_MESSAGES)))
        frames = harness.monitors[port].frames
        copies = [frame.time_ns for frame in frames
                  if frame_key(frame.data) and frame_key(frame.data)[0] == 16 * port
                  and frame_key(frame.data)[2] == 0]
        replayed_ns = copies[1] if len(copies) > 1 else float("inf")
        addresses = {address for kind, address, value, queue in
                     expectation.adapter.ports[port].host_writes if queue == 0}
        for problem in early_write_problems(timed_writes(harness), addresses, replayed_ns,
                                            f"port {port} queue 0"):
            harness.error(problem)
        status = await harness.queue_status(port, 0)
        if not status["stopped"] or status["error_code"] != codes.LENGTH_MISMATCH:
            harness.error(f"port {port} queue 0 should stop with LENGTH_MISMATCH, reads {status}")

        longest, late, exempt = isolation_intervals(
            frames, {16 * port + q for q in ISOLATION_QUEUES}, start_writes(harness, port))
        dut._log.info("port %d: queue 0 PSN 0 copies end at %s ns; longest frame interval up "
                      "to the last frame of queues 1 to 15 (ns, end ns): %s; late intervals: "
                      "%s; first frames left unjudged (ns, end ns, queue): %s",
                      port, [round(t, 1) for t in copies], longest, late[:8], exempt)
        if longest is None:
            harness.error(f"port {port}: queues 1 to 15 sent no frame")
        if late:
            ends = {round(frame.time_ns, 1): index for index, frame in enumerate(frames)}
            for gap, end in late[:4]:
                index = ends[end]
                source_queue = frame_key(frames[index].data)[0]
                started = [time_ns for time_ns, kind, address, value in
                           harness.driver.register_log if kind == "write" and
                           address == regmap.window(port, source_queue % 16, regmap.START)]
                dut._log.info("port %d: %.0f ns from %s to %s, the START of queue %d written "
                              "at %s ns", port, gap, frame_key(frames[index - 1].data),
                              frame_key(frames[index].data), source_queue % 16, started)
            harness.error(f"port {port}: {len(late)} frame intervals above the wire time, the "
                          f"longest {max(late)[0]:.0f} ns ending at {max(late)[1]:.0f} ns")
    harness.finish()


@cocotb.test(timeout_time=60, timeout_unit="ms")
async def test_fault_holds_own_queue_all_ports(dut):
    """The load of test_fault_holds_own_queue on all four ports at once: queue 0 of every
    port loses its first frame and faults inside its next one, while queues 1 to 15 of
    every port stream. Every port's frame intervals must stay at the wire time up to the
    last frame of its queues 1 to 15, except one that ends in the first frame of a queue
    started less than the lead of Spec. 11.9 before it began (review Q8, Q14)."""
    await isolation_all_ports_test(dut, midstream=False)


@cocotb.test(timeout_time=60, timeout_unit="ms")
async def test_fault_holds_own_queue_all_ports_midstream(dut):
    """The same load with queue 0 of every port started once every port streams, so the
    faults meet ports already at line rate (review Q8)."""
    await isolation_all_ports_test(dut, midstream=True)


@cocotb.test(timeout_time=15, timeout_unit="ms")
async def test_fault_at_replayed_frame_start(dut):
    """Q1 with the fault at a frame boundary: frame 0 ends with descriptor 6, the header of
    the next message is descriptor 7, and frame 1 begins at the gather in descriptor 8,
    which fails from its second read. PSNs 0 to 3 are sent, 0 is lost and the peer
    discards 1 to 3. The NAK's replay resends 0 and finds the fault before any byte of
    frame 1, with the copy of 0 still counted. Its ACK leaves only frames at or after the
    fault, so the queue stops there with DESC_READ_ERROR and writes the first message's
    entries before the error entry, with no further replay (Spec. 8.2, review Q12)."""
    seed = 99
    scenario, table, quads = one_table_scenario("frame_start_fault", seed,
                                                [[512] * 5 + [1536], [12288]])
    failing = quads[8]
    scenario.host = {"error_addresses": {failing: linkmodel.STATUS_CA},
                     "good_reads": {failing: 1}}
    scenario.peer = {"drop_psns": {(0, 0): 1}}
    harness, psns, replays, reads = await replayed_fault_run(dut, scenario, seed, failing)

    counted = Counter(psns)
    for problem in replay_problems(psns, starts=[0], copies={0: 2}):
        harness.error(f"queue 0: {problem}")
    if any(counted[psn] > 1 for psn in (1, 2, 3)):
        harness.error(f"PSNs 1 to 3 sent {[counted[psn] for psn in (1, 2, 3)]} times, at most "
                      f"once each")
    if replays != 1:
        harness.error(f"QUEUE_REPLAYS reads {replays} at the stop, expected 1 (the NAK's)")
    if reads != 2:
        harness.error(f"descriptor 8 was read {reads} times, expected 2")
    harness.finish()


class LostAcks(PeerModel):
    """Peer that loses its answers to the first frames of one source queue."""

    def __init__(self, source_queue, count):
        super().__init__()
        self.source_queue = source_queue
        self.left = count

    def receive(self, frame):
        answers = super().receive(frame)
        key = frame_key(frame)
        if self.left and key and key[0] == self.source_queue:
            self.left -= 1
            return []
        return answers


@cocotb.test(timeout_time=15, timeout_unit="ms")
async def test_fault_at_replayed_frame_start_acks_lost(dut):
    """The tables of test_fault_at_replayed_frame_start with every frame delivered and the
    ACKs of PSNs 0 to 3 lost. The timer replays from PSN 0, and the re-read of descriptor 8
    fails before any byte of frame 1. The copy of PSN 0 needs 33 us on the wire, so its ACK 3
    comes after the walk has found the fault. The queue stops at the report of PSN 0 with
    DESC_READ_ERROR after the first message's entries, and the reports of PSNs 1 to 3 that
    follow must not complete the second message (Spec. 6.7.1, 8.2, review Q17)."""
    seed = 99
    scenario, table, quads = one_table_scenario("frame_start_fault_acks_lost", seed,
                                                [[512] * 5 + [1536], [12288]])
    failing = quads[8]
    scenario.host = {"error_addresses": {failing: linkmodel.STATUS_CA},
                     "good_reads": {failing: 1}}

    async def lose_acks(harness):
        harness.monitors[0].peer = LostAcks(0, 4)

    harness, psns, replays, reads = await replayed_fault_run(dut, scenario, seed, failing,
                                                             prepare=lose_acks)
    counted = Counter(psns)
    if counted[0] != 2 or any(counted[psn] != 1 for psn in (1, 2, 3)):
        harness.error(f"PSNs sent {sorted(counted.items())}, expected 0 twice and 1 to 3 once")
    if replays != 1:
        harness.error(f"QUEUE_REPLAYS reads {replays} at the stop, expected 1 (the timer's)")
    if reads != 2:
        harness.error(f"descriptor 8 was read {reads} times, expected 2")
    harness.finish()


@cocotb.test(timeout_time=15, timeout_unit="ms")
async def test_fault_at_replayed_frame_start_delivered(dut):
    """The tables of test_fault_at_replayed_frame_start with PSNs 0 to 3 delivered and
    their ACKs lost. The timer's replay resends 0 and finds the fault at descriptor 8 with
    the copy of 0 counted. The duplicate brings the ACK of PSN 3, whose first report stops
    the queue. The reports of frames 1 to 3 come after the stop and must be ignored, so the
    second message, which was not complete at the stop, writes nothing (Spec. 8.2)."""
    seed = 99
    scenario, table, quads = one_table_scenario("frame_start_fault_delivered", seed,
                                                [[512] * 5 + [1536], [12288]])
    failing = quads[8]
    scenario.host = {"error_addresses": {failing: linkmodel.STATUS_CA},
                     "good_reads": {failing: 1}}
    scenario.peer = {"ack_loss": {(0, psn): 1 for psn in range(4)}}
    harness, psns, replays, reads = await replayed_fault_run(dut, scenario, seed, failing)

    for problem in replay_problems(psns, starts=[0], copies={0: 2}, once=[1, 2, 3]):
        harness.error(f"queue 0: {problem}")
    delivered = [psn for generation, psn, frame in harness.monitors[0].peer.received(0)]
    if delivered != [0, 1, 2, 3]:
        harness.error(f"the peer accepted PSNs {delivered}, expected [0, 1, 2, 3]")
    if replays != 1:
        harness.error(f"QUEUE_REPLAYS reads {replays} at the stop, expected 1")
    if reads != 2:
        harness.error(f"descriptor 8 was read {reads} times, expected 2")
    harness.finish()


@cocotb.test(timeout_time=15, timeout_unit="ms")
async def test_fault_at_replayed_frame_start_oldest(dut):
    """The tables of test_fault_at_replayed_frame_start with PSN 1 lost instead of 0. PSN 0
    is delivered and acknowledged, and the NAK's replay starts at PSN 1, whose walk finds
    the fault at descriptor 8 before any byte of frame 1. Every counted frame lies at or
    after the fault, so the queue stops there with DESC_READ_ERROR, while the transport
    unit's replay still waits for the copy of PSN 1 (Spec. 8.2, review Q12)."""
    seed = 99
    scenario, table, quads = one_table_scenario("frame_start_fault_oldest", seed,
                                                [[512] * 5 + [1536], [12288]])
    failing = quads[8]
    scenario.host = {"error_addresses": {failing: linkmodel.STATUS_CA},
                     "good_reads": {failing: 1}}
    scenario.peer = {"drop_psns": {(0, 1): 1}}
    harness, psns, replays, reads = await replayed_fault_run(dut, scenario, seed, failing)

    counted = Counter(psns)
    for problem in replay_problems(psns, starts=[], once=[0, 1]):
        harness.error(f"queue 0: {problem}")
    if counted[2] > 1 or counted[3] > 1:
        harness.error(f"PSNs 2 and 3 sent {counted[2]} and {counted[3]} times, at most once "
                      f"each")
    if replays != 1:
        harness.error(f"QUEUE_REPLAYS reads {replays} at the stop, expected 1 (the NAK's)")
    if reads != 2:
        harness.error(f"descriptor 8 was read {reads} times, expected 2")
    harness.finish()


# ----------------------------------------------------------------------------
# First descriptor after a fence or a board reset
# ----------------------------------------------------------------------------

# Port 0 queue 3 at WINDOW 1 opens a work request of a header and one gather of
# 40,000 bytes, which is cut once the port has issued CUT_READS data reads, about
# 10 KB into the gather.
CUT_QUEUE = 3
CUT_TABLE = 0x10_C000_0000
CUT_SEGMENT = 0x10_C080_0000
CUT_LENGTH = 40_000
CUT_READS = 20
NEXT_TABLE = 0x10_C100_0000
NEXT_SEGMENT = 0x10_C180_0000
NEXT_LENGTH = 64
NEXT_ID = 0x35


def next_chain_head(kind):
    """Descriptor 0 of the chain started after the cut, and the code it must stop with."""
    gather = Descriptor(src=NEXT_SEGMENT, length=NEXT_LENGTH, desc_id=NEXT_ID)
    header = Descriptor(src=0x2468, dest=0x7700_0000, length=NEXT_LENGTH, header=True,
                        desc_id=NEXT_ID)
    heads = {"gather": (gather, codes.MISSING_HEADER),
             "bad_magic": (replace(header, magic=0xAD4C), codes.BAD_MAGIC),
             "zero_length": (replace(header, length=0), codes.ZERO_LENGTH)}
    return heads[kind]


def cut_scenario(name, seed, kind):
    """The work request to be cut, a chain whose descriptor 0 is no valid header, and a
    good chain started after its stop. Returns the scenario, the steps of the three parts
    and the stop code of the second."""
    scenario, rng, tables, data = new_scenario(name, seed, ports=1)
    memory = scenario.memory
    memory.fill_pattern(CUT_SEGMENT, CUT_LENGTH, seed)
    request = WorkRequest(0x7700_0000_0000, 0x1357, [(CUT_SEGMENT, CUT_LENGTH)])
    build_table(memory, CUT_TABLE, request.descriptors())
    scenario.context(CUT_QUEUE)
    scenario.start(CUT_QUEUE, (CUT_TABLE, 0, 1, 0))
    first = list(scenario.steps)

    head, code = next_chain_head(kind)
    memory.fill_pattern(NEXT_SEGMENT, 2 * NEXT_LENGTH, seed)
    gather = Descriptor(src=NEXT_SEGMENT + NEXT_LENGTH, length=NEXT_LENGTH,
                        desc_id=NEXT_ID + 1)
    build_table(memory, NEXT_TABLE, [head, gather])
    scenario.start(CUT_QUEUE, (NEXT_TABLE, 0, 1, 0))
    scenario.run()
    second = scenario.steps[len(first):]

    request = message(memory, data, rng, 3000, 2, seed)
    scenario.start(CUT_QUEUE, hostmodel.chain_of(memory, tables, [request]))
    scenario.run()
    third = scenario.steps[len(first) + len(second):]
    return scenario, (first, second, third), code


async def restart_after_cut_test(dut, name, seed, kind, cut):
    """The work request cut by a bridge alert or a board reset (reset_n low for 2 us),
    then a START of the chain of kind: no data read, the error entry at descriptor 0 and
    the interrupt, STOPPED with the code in a new generation, and then a good chain."""
    scenario, (first, second, third), code = cut_scenario(name, seed, kind)
    memory, macs = scenario.memory, scenario.port_macs
    restart = first + [{"op": "fence"}] + second if cut == "alert" else first[:1] + second

    def model(steps):
        return expect_scenario(hostmodel.Scenario(name, memory, macs, steps=steps), seed,
                               window={0: 1})
    partial = model(first + [{"op": "run"}])
    stopped = model(restart)
    expectation = model(restart + third)
    want = stopped.adapter.ports[0].queue_status(CUT_QUEUE)
    assert want["stopped"] and want["error_code"] == code, \
        f"the model run is not the intended one: {want}"

    # the work request, cut inside its gather
    options = HostOptions(round_trip_ns=800, seed=seed)
    harness = await bring_up(dut, scenario, seed, options)
    await harness.driver.write(regmap.port_register(0, regmap.PORT_WINDOW), 1)
    harness.expect_frames(partial, optional=True)
    if cut == "alert":
        harness.expect_frames(expectation)
    await harness.run_scenario(scenario, expectation, steps=first)
    wanted_reads = 200 if PLANT == "cut-late" else CUT_READS
    deadline = now_ns() + 2_000_000
    while len(harness.driver.data_requests(0)) < wanted_reads and now_ns() < deadline:
        await Timer(100, "ns")
    reads = harness.driver.data_requests(0)
    sent = [frame for frame in harness.monitors[0].frames if frame_key(frame.data)]
    dut._log.info("%s at %.0f ns after %d data reads up to %#x, %d frames of the work "
                  "request on the wire", cut, now_ns(), len(reads),
                  max((read.address + read.length for read in reads), default=0), len(sent))
    if not reads or len(sent) >= len(partial.adapter.ports[0].frame_records()):
        harness.error(f"the {cut} came after {len(reads)} data reads and {len(sent)} frames, "
                      f"so it did not cut the work request")

    if cut == "alert":
        down_ns = await retrain_by_alert(harness)
        await harness.check_queue_status(expectation, want_status=expectation.fence_status[0])
    else:
        earlier = harness

        def prepare(harness):
            harness.expect_frames(partial, optional=True)
            harness.expect_frames(expectation)
            harness.cut_window = (now_ns(), now_ns() + 5000)
        harness = await bring_up(dut, scenario, seed, options, prepare=prepare)
        for text in earlier.errors + earlier.scoreboard.errors + earlier.driver.faults:
            harness.error(f"before the board reset: {text}")
        await harness.driver.write(regmap.port_register(0, regmap.PORT_WINDOW), 1)
        await harness.set_context(first[0])

    # the chain whose descriptor 0 is no valid header
    started_ns = now_ns()
    for step in second:
        if step["op"] == "start":
            await harness.start_queue(step)
    stopping = True
    try:
        await harness.wait_idle(1_000_000)
    except AssertionError as failure:
        harness.error(f"the chain started after the {cut} did not stop: {failure}")
        stopping = False
    reads = [read for read in harness.driver.data_requests(0) if read.time_ns >= started_ns]
    if reads:
        harness.error(f"{len(reads)} data reads after the START of the chain whose descriptor "
                      f"0 is a {kind.replace('_', ' ')} descriptor, the first of "
                      f"{reads[0].length} bytes at {reads[0].address:#x}")
    seen = [(write.address, write.value) for write in harness.driver.writes
            if write.time_ns >= started_ns]
    wanted = [(address, value) for write_kind, address, value, queue
              in stopped.adapter.ports[0].host_writes]
    if seen != wanted:
        harness.error("writes after the START: expected "
                      + ", ".join(f"{value:#x} at {address:#x}" for address, value in wanted)
                      + "; seen " + (", ".join(f"{value:#x} at {address:#x}"
                                               for address, value in seen) or "none"))
    await harness.check_queue_status(stopped)
    if not stopping:
        harness.finish()

    # a good chain after the stop
    for step in third:
        if step["op"] == "start":
            await harness.start_queue(step)
    await harness.wait_frames(expectation.run_counts[-1], 2_000_000)
    await harness.wait_idle(2_000_000)
    if cut == "alert":
        harness.check_writes(expectation, cut_off=partial, fenced_ns=down_ns)
    else:
        harness.check_writes(expectation)
    check_write_order(harness, expectation)
    await harness.check_queue_status(expectation)
    harness.finish()


@cocotb.test(timeout_time=10, timeout_unit="ms")
async def test_restart_after_fence_missing_header(dut):
    """A bridge alert inside a work request, then a chain that begins with a gather: the
    queue stops at descriptor 0 with MISSING_HEADER before any data read, and a good chain
    then runs (Spec. 8.2, interface 3.3)."""
    await restart_after_cut_test(dut, "restart_fence_gather", 101, "gather", "alert")


@cocotb.test(timeout_time=10, timeout_unit="ms")
async def test_restart_after_fence_bad_magic(dut):
    """The same with a header of bad magic as descriptor 0: BAD_MAGIC at descriptor 0."""
    await restart_after_cut_test(dut, "restart_fence_magic", 102, "bad_magic", "alert")


@cocotb.test(timeout_time=10, timeout_unit="ms")
async def test_restart_after_fence_zero_length(dut):
    """The same with a header of zero length as descriptor 0: ZERO_LENGTH at descriptor 0."""
    await restart_after_cut_test(dut, "restart_fence_zero", 103, "zero_length", "alert")


@cocotb.test(timeout_time=10, timeout_unit="ms")
async def test_restart_after_board_reset_missing_header(dut):
    """A board reset inside a work request, then a chain that begins with a gather:
    MISSING_HEADER at descriptor 0 in generation 1, and a good chain then runs (Spec. 3.2,
    7.6, interface 4.4)."""
    await restart_after_cut_test(dut, "restart_reset_gather", 104, "gather", "reset")


@cocotb.test(timeout_time=10, timeout_unit="ms")
async def test_restart_after_board_reset_bad_magic(dut):
    """The same with a header of bad magic as descriptor 0: BAD_MAGIC at descriptor 0."""
    await restart_after_cut_test(dut, "restart_reset_magic", 105, "bad_magic", "reset")


@cocotb.test(timeout_time=10, timeout_unit="ms")
async def test_restart_after_board_reset_zero_length(dut):
    """The same with a header of zero length as descriptor 0: ZERO_LENGTH at descriptor 0."""
    await restart_after_cut_test(dut, "restart_reset_zero", 106, "zero_length", "reset")


# ----------------------------------------------------------------------------
# Round-robin and status write-back while reads stream
# ----------------------------------------------------------------------------

# Reads are answered 0.3 to 0.8 us after they arrive, and ACKs come 0.2 to 0.4 us
# after each frame.
QUICK_ROUND_TRIP_NS = (300, 800)
QUICK_ACK_NS = (200, 400)

# A status entry needs one host read after the ACK of its work request, the re-read of
# its descriptors. Spec. 11.9 lets a read wait the round trip and 38.9 us behind the
# completions queued in the bridge, and 2 us more cover the ACK's receive path and the
# posted write. A descriptor fetch lands within the same wait.
QUEUED_READ_NS = QUICK_ROUND_TRIP_NS[1] + 38_900
STATUS_WAIT_NS = QUEUED_READ_NS + 2_000

# An ACK counts as reported this long after it was sent, about four times the latency
# seen from an ACK to its frame_done report.
FRAME_DONE_NS = 5_000


def quick_host(harness, port, seed):
    """The round trip and ACK delays above on one port, and the peer that keeps its ACKs."""
    low, high = QUICK_ROUND_TRIP_NS
    harness.driver.server = StallingServer(
        harness.driver.host, HostOptions(round_trip_ns=low, seed=seed),
        high + SERVE_INTERVAL_NS, 1.0, (0, high - low))
    monitor = harness.monitors[port]
    monitor.peer = DelayedAcks(monitor, QUICK_ACK_NS, seed)
    return monitor.peer


def single_frame_chain(scenario, tables, data, rng, seed, messages, control):
    """One table of messages of 1,500 bytes, each a header and one gather. Returns the
    START window."""
    requests = [message(scenario.memory, data, rng, 1500, 1, seed) for _ in range(messages)]
    return hostmodel.chain_of(scenario.memory, tables, requests, control=control)


def acked_from(peer, port):
    """Per queue of the port, the time of the first ACK that covers each PSN."""
    out = defaultdict(list)
    for time_ns, answer in peer.sent:
        key = frame_key(answer)
        if key is None or answer[14] != transport.ACK:
            continue
        times = out[key[0] - 16 * port]
        times += [time_ns] * (key[2] + 1 - len(times))
    return out


def status_wait_problems(harness, expectation, port, tables, acked):
    """Each status entry of single-frame messages of a header and one gather, descriptors
    2 n and 2 n + 1 of frame n, against STATUS_WAIT_NS after the ACK of its frame."""
    writes = {}
    for write in harness.driver.writes:
        writes.setdefault((write.address, write.value), write.time_ns)
    bases = {table: queue for queue, table in tables.items()}
    problems, waits = [], []
    for kind, address, value, queue in expectation.adapter.ports[port].host_writes:
        if kind != "status":
            continue
        table = max(base for base in bases if base <= address)
        psn = (address - table) // 4 // 2
        seen = writes.get((address, value))
        acks = acked.get(queue, [])
        if seen is None or psn >= len(acks):
            problems.append(f"queue {queue}: status entry {value:#x} at {address:#x} or the ACK "
                            f"of PSN {psn} not seen")
            continue
        waits.append(seen - acks[psn])
        if seen - acks[psn] > STATUS_WAIT_NS:
            problems.append(f"queue {queue}: status entry at {address:#x} written {seen:.0f} ns, "
                            f"{seen - acks[psn]:.0f} ns after the ACK of PSN {psn}, beyond "
                            f"{STATUS_WAIT_NS} ns")
    harness.log.info("port %d: %d status entries, %.0f to %.0f ns after their ACK", port,
                     len(waits), min(waits, default=0), max(waits, default=0))
    if not waits:
        problems.append(f"port {port}: no status entry to judge")
    if len(problems) > 8:
        problems = problems[:8] + [f"port {port}: {len(problems)} status entries late or "
                                   f"missing in all"]
    return problems


@cocotb.test(timeout_time=20, timeout_unit="ms")
async def test_round_robin_while_status_waits(dut):
    """Port 1 at WINDOW 8, four queues of weight 1 with one table each of 18 single-frame
    messages of 1,500 bytes, done-all clear and no-interrupt set, reads answered in 0.3 to
    0.8 us and ACKs 0.2 to 0.4 us after each frame. No grant may pass over a queue that
    was ready at its choice, and each LAST_PTR entry follows the ACK of its frame within
    STATUS_WAIT_NS (Spec. 5.4, 6.1, 7.5)."""
    seed = 110
    port, queues, messages, window = 1, (1, 5, 10, 14), 18, 8
    scenario, rng, tables, data = new_scenario("round_robin_status", seed, ports=2)
    bases = {}
    for queue in queues:
        start = single_frame_chain(scenario, tables, data, rng, seed, messages,
                                   CONTROL_NO_INTERRUPT)
        bases[queue] = start[0]
        weighted_context(scenario, queue, 1, port=port)
        scenario.start(queue, start, port=port)
    scenario.run()
    expectation = expect_scenario(scenario, seed)
    harness = await bring_up(dut, scenario, seed)
    peer = quick_host(harness, port, seed)
    await harness.driver.write(regmap.port_register(port, regmap.PORT_WINDOW), window)
    log = EventLog(Probe(dut, port), ["command"]).start()
    harness.expect_frames(expectation)
    await harness.run_scenario(scenario, expectation, timeout_ns=4_000_000)
    log.stop()
    harness.check_writes(expectation)
    await harness.check_queue_status(expectation)

    # A grant is chosen once the port has taken the grant before it, which waits until
    # the frame before that has been commanded, one segment command per frame here.
    frames = port_grants(harness, port)
    grants = [queue for queue, psn in frames]
    commands = {queue: log.times_of("command", queue) for queue in queues}
    for queue in queues:
        if len(commands[queue]) != grants.count(queue):
            harness.error(f"queue {queue}: {len(commands[queue])} segment commands for "
                          f"{grants.count(queue)} frames, so grants cannot be timed")
    chosen_after = [commands[frames[k - 2][0]][frames[k - 2][1]]
                    if k >= 2 and frames[k - 2][1] < len(commands[frames[k - 2][0]]) else None
                    for k in range(len(frames))]

    # descriptors 2 n and 2 n + 1 of frame n, cached once a fetch of both has landed
    cached_from = {}
    fetches = [read for read in harness.driver.requests if read.port == port
               and read.pool == linkmodel.POOL_DESCRIPTOR and read.tag & 0x3F != 7]
    for queue in queues:
        cached_from[queue] = []
        for psn in range(messages):
            first = bases[queue] + 0x200 + 64 * psn
            times = [read.time_ns for read in fetches
                     if read.address <= first and first + 64 <= read.address + read.length]
            landed = min(times, default=float("inf")) + QUEUED_READ_NS
            cached_from[queue].append(float("inf") if PLANT == "never-ready" else landed)
    acked = acked_from(peer, port)
    done_at = {queue: [time_ns + FRAME_DONE_NS for time_ns in acked.get(queue, [])]
               for queue in queues}
    skips, ready = round_robin_skips(grants, chosen_after, cached_from, done_at,
                                     {queue: messages for queue in queues}, window)
    dut._log.info("port %d grants %s; %d other queues found ready at a choice, %d skipped",
                  port, grants, ready, len(skips))
    for k, queue, other in skips[:8]:
        psn = grants[:k].count(other)
        harness.error(f"port {port}: grant {k} went to queue {queue} after queue "
                      f"{grants[k - 1]} while queue {other} was ready, its PSN {psn} cached "
                      f"from {cached_from[other][psn]:.0f} ns and the grant chosen after "
                      f"{chosen_after[k]:.0f} ns")
    if skips:
        harness.error(f"port {port}: {len(skips)} grants passed over a ready queue")
    if not ready:
        harness.error(f"port {port}: no queue was found ready at any choice, so no skip "
                      f"could be seen")
    for problem in status_wait_problems(harness, expectation, port, bases, acked):
        harness.error(problem)
    harness.finish()


@cocotb.test(timeout_time=20, timeout_unit="ms")
async def test_status_after_ack_streaming(dut):
    """One queue streaming 40 single-frame messages of 1,500 bytes with done-all set, with
    the round trip and ACK delays of test_round_robin_while_status_waits: every status
    entry follows the ACK of its frame within STATUS_WAIT_NS, while the reads of later
    work requests are outstanding (Spec. 5.4, 7.5)."""
    seed = 111
    port, queue = 0, 0
    scenario, rng, tables, data = new_scenario("status_streaming", seed, ports=1)
    start = single_frame_chain(scenario, tables, data, rng, seed, 40,
                               CONTROL_DONE_ALL | CONTROL_NO_INTERRUPT)
    scenario.context(queue, port=port)
    scenario.start(queue, start, port=port)
    scenario.run()
    expectation = expect_scenario(scenario, seed)
    harness = await bring_up(dut, scenario, seed)
    peer = quick_host(harness, port, seed)
    harness.expect_frames(expectation)
    await harness.run_scenario(scenario, expectation, timeout_ns=4_000_000)
    harness.check_writes(expectation)
    check_write_order(harness, expectation)
    await harness.check_queue_status(expectation)
    for problem in status_wait_problems(harness, expectation, port, {queue: start[0]},
                                        acked_from(peer, port)):
        harness.error(problem)
    harness.finish()
