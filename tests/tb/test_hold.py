# ============================================================================
# test_hold.py : ACK and NAK placed against the replay restore
# ============================================================================


import json
from pathlib import Path

import cocotb
from cocotb.triggers import Timer

from rnicmodel import codes, link as linkmodel
from rnicmodel.descriptors import CONTROL_DONE_ALL, WorkRequest, build_table

import regmap
from env import PORT_MACS, expect_scenario, new_scenario, now_ns
from link import HostOptions
from placement import EventLog, GatedPeer, Probe, answer_frame, place
from test_top import bring_up, check_replays, check_write_order, reads_of, wait_stopped


# ----------------------------------------------------------------------------
# Common flow
# ----------------------------------------------------------------------------

WATCHED = ("request", "judge", "unfit", "restore", "park", "report", "command", "filler",
           "start")
BUSY_LENGTH = 2048


def gather_scenario(name, seed, sizes, busy=()):
    """Port 0, queue 0: one work request gathered from segments of the given sizes, and
    each busy queue a one-frame work request of its own. Returns the scenario and the
    address of each of queue 0's descriptors' second quadword."""
    scenario, rng, tables, data = new_scenario(name, seed, ports=1)
    segments = []
    for length in sizes:
        address = data.take(length + 16, align=512, offset=rng.randrange(512))
        scenario.memory.fill_pattern(address, length, seed)
        segments.append((address, length))
    request = WorkRequest(rng.getrandbits(48) << 4, rng.getrandbits(32), segments)
    entries = request.descriptors(0)
    table = tables.take(0x200 + 32 * len(entries), align=0x1000)
    build_table(scenario.memory, table, entries)
    scenario.context(0)
    scenario.start(0, (table, 0, len(entries) - 1, CONTROL_DONE_ALL))

    for queue in busy:
        address = data.take(BUSY_LENGTH, align=512)
        scenario.memory.fill_pattern(address, BUSY_LENGTH, seed + queue)
        busy_request = WorkRequest(rng.getrandbits(48) << 4, rng.getrandbits(32),
                                   [(address, BUSY_LENGTH)])
        busy_entries = busy_request.descriptors(0)
        busy_table = tables.take(0x200 + 32 * len(busy_entries), align=0x1000)
        build_table(scenario.memory, busy_table, busy_entries)
        scenario.context(queue)
        scenario.start(queue, (busy_table, 0, len(busy_entries) - 1, CONTROL_DONE_ALL))

    scenario.run()
    return scenario, [table + 0x200 + 32 * index + 8 for index in range(len(entries))]


def transient_fault(scenario, address):
    """The descriptor read that covers address fails at its second read only."""
    scenario.host = {"error_addresses": {address: linkmodel.STATUS_CA},
                     "good_reads": {address: 1}, "bad_reads": {address: 1}}


async def hold_bring_up(dut, scenario, seed, window, gbn_ticks, lose=True):
    harness = await bring_up(dut, scenario, seed, HostOptions(round_trip_ns=800, seed=seed))
    await harness.driver.write(regmap.port_register(0, regmap.PORT_GBN_TIMEOUT), gbn_ticks)
    await harness.driver.write(regmap.port_register(0, regmap.PORT_WINDOW), window)
    peer = GatedPeer(0, lose=lose)
    harness.monitors[0].peer = peer
    probe = Probe(dut, 0)
    log = EventLog(probe, WATCHED).start()
    return harness, peer, probe, log


async def wait_settled(harness, port, queue, timeout_ns):
    """QUEUE_STATUS once the queue has stopped or gone idle, or at the timeout."""
    deadline = now_ns() + timeout_ns
    status = await harness.queue_status(port, queue)
    while (status["running"] or status["pending"]) and now_ns() < deadline:
        await Timer(20_000, "ns")
        status = await harness.queue_status(port, queue)
    return status


def record_side(sweep, point, side):
    """The side of the race a sweep point reached, for check_sides.py. Each test runs in
    its own results folder."""
    Path("placement.json").write_text(json.dumps({"sweep": sweep, "point": point,
                                                  "side": side}))


def log_events(dut, log, since):
    for event, records in log.events.items():
        dut._log.info("%s: %s", event, [(cycle - since, queue) for cycle, queue in records
                                        if cycle >= since][:24])


# ----------------------------------------------------------------------------
# Fault in a copy of acknowledged frames (review Q11)
# ----------------------------------------------------------------------------
COPY_WINDOW = 4


def copy_fault_scenario(name, seed, busy=()):
    """Six frames from segments of 1,536 bytes, so frame 2 spans descriptors 6 to 8, with
    the read of descriptor 8 failing at its second read only. Returns the scenario, the
    failing address and the model runs with the read good and failing."""
    scenario, quads = gather_scenario(name, seed, [1536] * 16, busy)
    failing = quads[8]
    transient_fault(scenario, failing)
    window = {0: COPY_WINDOW}
    delivered = expect_scenario(scenario, seed, window=window)
    stopped = expect_scenario(scenario, seed, window=window, good_reads={}, bad_reads={})
    assert stopped.adapter.ports[0].queue_status(0)["error_code"] == codes.DESC_READ_ERROR
    return scenario, failing, delivered, stopped


async def acked_copy_fault(dut, offset):
    """Six frames at WINDOW 4 from segments of 1,536 bytes, so frame 2 spans descriptors
    6 to 8. Frames 0 to 3 are delivered and every ACK is lost, so the timer replays from
    PSN 0. The read of descriptor 8 fails only at its second read, inside the copy of
    frame 2. ACK 3 is placed offset core cycles after the descriptor unit takes the
    replay request, so its four reports reach the unit before or after the copy's filler.
    The count must never go below zero, and the queue must stop with DESC_READ_ERROR and
    its entry at descriptor 8 (Spec. 7.5, 8.2)."""
    seed = 1400
    scenario, failing, delivered, stopped = copy_fault_scenario("acked_copy_fault", seed)

    harness, peer, probe, log = await hold_bring_up(dut, scenario, seed, COPY_WINDOW, 200)
    harness.expect_frames(delivered, optional=True)
    ack = answer_frame(PORT_MACS[0], 0, 1, 3)
    placing = cocotb.start_soon(place(harness.monitors[0], ack, probe, "request", 0, offset))
    await harness.run_scenario(scenario, delivered,
                               steps=[step for step in scenario.steps if step["op"] != "run"])
    status = await wait_stopped(harness, 0, 0, 3_000_000)
    await Timer(20_000, "ns")

    request_at, placed_at = placing.result() if placing.done() else (None, None)
    if request_at is None:
        placing.cancel()
        harness.error("the descriptor unit never took a replay request, so no ACK was placed")
        request_at = 0
    reports = [cycle for cycle in log.of("report", 0) if cycle > request_at]
    fillers = [record for record in log.events["filler"] if record[0] > request_at]
    filler_at = fillers[0][0] if fillers else None
    cancelled = bool(fillers) and bool(int(probe.block.filler_cancel.value))
    early = bool(reports) and filler_at is not None and reports[0] < filler_at
    harness.log.info("offset %d: request at %d, ACK placed at %d, reports at %s, filler at %s "
                     "(%s), side %s", offset, request_at, placed_at or -1,
                     [cycle - request_at for cycle in reports],
                     None if filler_at is None else filler_at - request_at,
                     "cancel" if cancelled else "drop", "reports first" if early else
                     "filler first")
    log_events(dut, log, request_at)
    record_side("acked_copy_fault_at", offset, early)

    replays = await harness.driver.read(regmap.queue_counter(0, 0, regmap.QUEUE_REPLAYS))
    psns = check_replays(harness, 0, 0)
    reads = reads_of(harness, failing)
    harness.log.info("PSNs on the wire %s, reads of descriptor 8: %d, replays %d, status %s",
                     psns, reads, replays, status)
    if reads < 2:
        harness.error(f"descriptor 8 was read {reads} times, so the fault never met a copy")
    if filler_at is None:
        harness.error("no copy was closed with the filler")
    if not status["stopped"] or status["error_code"] != codes.DESC_READ_ERROR:
        harness.error(f"queue 0 should stop with DESC_READ_ERROR, reads {status}")
    else:
        harness.check_writes(stopped)
        check_write_order(harness, stopped)
    log.stop()
    harness.finish()


# ----------------------------------------------------------------------------
# ACK taken between a replay request and its restore
# ----------------------------------------------------------------------------

async def ack_around_request(dut, offset):
    """The case of acked_copy_fault with ACK 3 placed offset core cycles after queue 0's
    go-back-N timer comes within two ticks of running out, so that the transport unit
    takes it before the replay request, between the request and the restore, or after
    the restore. Taken before the request, it retires every frame and no replay comes, so
    the queue completes. Taken after the request with its reports ahead of the restore,
    they take the frame count to zero and the restore still fits, so every copy is walked
    with a count of zero and the fault in the copy of frame 2 meets a count of zero.
    Taken later, it is the case of acked_copy_fault. The count must never go below zero,
    and the queue must complete or stop with DESC_READ_ERROR (Spec. 7.5, 8.2)."""
    seed = 1400
    scenario, failing, delivered, stopped = copy_fault_scenario("ack_around_request", seed)

    harness, peer, probe, log = await hold_bring_up(dut, scenario, seed, COPY_WINDOW, 200)
    harness.expect_frames(delivered, optional=True)
    ack = answer_frame(PORT_MACS[0], 0, 1, 3)
    placing = cocotb.start_soon(place(harness.monitors[0], ack, probe, "expiry", 0, offset))

    # Later answers pass, so a queue whose frames were all acknowledged before the request
    # completes instead of running into RETRY_LIMIT. The write-back re-reads descriptor 8
    # too, so the fault is armed only at the replay request.
    async def open_after_placing():
        await placing
        peer.open()

    async def arm_at_request():
        await probe.wait("request", 0)
        harness.host.good_reads[failing] = 0

    harness.host.good_reads[failing] = 1 << 30
    cocotb.start_soon(open_after_placing())
    cocotb.start_soon(arm_at_request())
    await harness.run_scenario(scenario, delivered,
                               steps=[step for step in scenario.steps if step["op"] != "run"])
    status = await wait_settled(harness, 0, 0, 3_000_000)
    await Timer(20_000, "ns")

    expiry_at, placed_at = placing.result() if placing.done() else (None, None)
    if expiry_at is None:
        placing.cancel()
        harness.error("queue 0's timer never neared its deadline, so no ACK was placed")
        expiry_at = 0
    requests = [cycle for cycle in log.of("request", 0) if cycle > expiry_at]
    request_at = requests[0] if requests else None
    reports = [cycle for cycle in log.of("report", 0) if cycle > expiry_at]
    judges = [cycle for cycle in log.of("judge", 0) if request_at and cycle > request_at]
    if request_at is None:
        side = "before the request"
    elif len(reports) >= COPY_WINDOW and reports[0] > request_at and judges and \
            reports[COPY_WINDOW - 1] < judges[0]:
        side = "between the request and the restore"
    else:
        side = "after the restore"
    harness.log.info("offset %d: timer near its deadline at %d, ACK placed at %d, request at "
                     "%s, reports at %s, judge at %s: %s", offset, expiry_at, placed_at or -1,
                     request_at, reports, judges[:1], side)
    log_events(dut, log, expiry_at)
    record_side("ack_around_request_at", offset, side == "between the request and the restore")

    psns = check_replays(harness, 0, 0)
    table_reads = [(f"{read.address:#x}", read.length, round(read.time_ns))
                   for read in harness.driver.requests
                   if failing - 0x200 - 8 * 32 - 8 <= read.address < failing + 0x200]
    harness.log.info("PSNs on the wire %s, descriptor reads %s, status %s", psns, table_reads,
                     status)
    if request_at is None:
        if status["running"] or status["stopped"] or status["error_code"]:
            harness.error(f"queue 0 should complete without a replay, reads {status}")
        harness.check_writes(delivered)
        check_write_order(harness, delivered)
    elif not status["stopped"] or status["error_code"] != codes.DESC_READ_ERROR:
        harness.error(f"queue 0 should stop with DESC_READ_ERROR, reads {status}")
    else:
        harness.check_writes(stopped)
        check_write_order(harness, stopped)
    log.stop()
    harness.finish()


# ----------------------------------------------------------------------------
# ACK around the request with the descriptor unit busy
# ----------------------------------------------------------------------------
BUSY_QUEUES = (1, 2)

# The request comes 196 cycles after the expiry event and a START is taken 36 cycles after
# its write, so this lead has the unit take the first START in the cycle of the request.
START_LEAD = 161


async def busy_ack_around_request(dut, offset):
    """ack_around_request with the STARTs of queues 1 and 2 written START_LEAD core cycles
    after the expiry event, so that the descriptor unit serves them (DOOR and TAKE, about
    32 cycles each) while queue 0's replay request waits. Taken after the request, ACK 3
    then has its reports served ahead of the replay judge, which is the second route to a
    count of zero. Queue 0 must complete or stop with DESC_READ_ERROR as there, queues 1
    and 2 must complete, and no count may cross zero (Spec. 7.5, 8.2)."""
    seed = 1400
    scenario, failing, delivered, stopped = copy_fault_scenario("busy_ack_around_request", seed,
                                                                BUSY_QUEUES)
    busy_steps = [step for step in scenario.steps
                  if step["op"] == "start" and step["queue"] in BUSY_QUEUES]

    harness, peer, probe, log = await hold_bring_up(dut, scenario, seed, COPY_WINDOW, 200)
    harness.expect_frames(delivered, optional=True)
    ack = answer_frame(PORT_MACS[0], 0, 1, 3)
    placing = cocotb.start_soon(place(harness.monitors[0], ack, probe, "expiry", 0, offset))

    async def open_after_placing():
        await placing
        peer.open()

    async def arm_at_request():
        await probe.wait("request", 0)
        harness.host.good_reads[failing] = 0

    # Every register of the busy queues but START is written ahead, so that only the
    # two START writes cross the link near the request.
    async def start_busy_queues():
        at = await probe.wait("expiry", 0)
        await probe.until(at + START_LEAD)
        for step in busy_steps:
            await harness.driver.write(regmap.window(0, step["queue"], regmap.START), 1)
            harness.started_queues.add((0, step["queue"]))

    async def count_at_judge():
        await probe.wait("request", 0)
        await probe.wait("judge", 0)
        return int(probe.block.judge_frames.value)

    harness.host.good_reads[failing] = 1 << 30
    cocotb.start_soon(open_after_placing())
    cocotb.start_soon(arm_at_request())
    starting = cocotb.start_soon(start_busy_queues())
    judging = cocotb.start_soon(count_at_judge())
    steps = [step for step in scenario.steps if step["op"] != "run" and step not in busy_steps]
    await harness.run_scenario(scenario, delivered, steps=steps)
    for step in busy_steps:
        write = harness.driver.write
        await write(regmap.window(0, step["queue"], regmap.TABLE_LO), step["table"] & 0xFFFFFFFF)
        await write(regmap.window(0, step["queue"], regmap.TABLE_HI), step["table"] >> 32)
        await write(regmap.window(0, step["queue"], regmap.FIRST_PTR), step["first"])
        await write(regmap.window(0, step["queue"], regmap.LAST_PTR), step["last"])
        await write(regmap.window(0, step["queue"], regmap.CONTROL), step["control"])
    status = await wait_settled(harness, 0, 0, 3_000_000)
    busy_status = {queue: await wait_settled(harness, 0, queue, 1_000_000)
                   for queue in BUSY_QUEUES}
    await Timer(20_000, "ns")

    expiry_at, placed_at = placing.result() if placing.done() else (None, None)
    if expiry_at is None:
        placing.cancel()
        harness.error("queue 0's timer never neared its deadline, so no ACK was placed")
        expiry_at = 0
    if not starting.done():
        starting.cancel()
        harness.error("the STARTs of the busy queues were never written")
    requests = [cycle for cycle in log.of("request", 0) if cycle > expiry_at]
    request_at = requests[0] if requests else None
    reports = [cycle for cycle in log.of("report", 0) if cycle > expiry_at]
    judges = [cycle for cycle in log.of("judge", 0) if request_at and cycle > request_at]
    starts = [(cycle, queue) for cycle, queue in log.events["start"] if cycle > expiry_at]
    judged_count = judging.result() if judging.done() else None
    if not judging.done():
        judging.cancel()
    if request_at is None:
        side = "before the request"
    elif len(reports) >= COPY_WINDOW and reports[0] > request_at and judges and \
            reports[COPY_WINDOW - 1] < judges[0] and judged_count == 0:
        side = "between the request and the restore"
    else:
        side = "after the restore"
    since = request_at if request_at is not None else expiry_at
    harness.log.info("offset %d: timer near its deadline at %d, ACK placed at %d, request at "
                     "%s, busy STARTs at %s, reports at %s, judge at %s (from the %s) with a "
                     "frame count of %s: %s", offset, expiry_at, placed_at or -1, request_at,
                     [(cycle - since, queue) for cycle, queue in starts],
                     [cycle - since for cycle in reports], [cycle - since for cycle in judges[:1]],
                     "request" if request_at is not None else "expiry", judged_count, side)
    log_events(dut, log, expiry_at)
    record_side("busy_ack_around_request_at", offset,
                side == "between the request and the restore")

    psns = check_replays(harness, 0, 0)
    harness.log.info("PSNs on the wire %s, status %s, busy queues %s", psns, status, busy_status)
    for queue, busy in busy_status.items():
        if busy["running"] or busy["pending"] or busy["stopped"] or busy["error_code"]:
            harness.error(f"queue {queue} should complete, reads {busy}")
    if request_at is None:
        if status["running"] or status["stopped"] or status["error_code"]:
            harness.error(f"queue 0 should complete without a replay, reads {status}")
        harness.check_writes(delivered)
        check_write_order(harness, delivered)
    elif not status["stopped"] or status["error_code"] != codes.DESC_READ_ERROR:
        harness.error(f"queue 0 should stop with DESC_READ_ERROR, reads {status}")
    else:
        harness.check_writes(stopped)
        check_write_order(harness, stopped)
    log.stop()
    harness.finish()


# ----------------------------------------------------------------------------
# Sweeps
# ----------------------------------------------------------------------------
# name, runner, points; the Makefile picks the CI sample and the full sweep
SWEEPS = [
    ("acked_copy_fault_at", acked_copy_fault,
     [1, 100, 400, 800, 1000, *range(1060, 1220, 4), 1250, 1300, 1500, 2000]),
    ("ack_around_request_at", ack_around_request,
     [1, 40, 60, *range(76, 100, 2), 100, 120, 160, 200, 300]),
    ("busy_ack_around_request_at", busy_ack_around_request,
     [1, 40, 60, *range(76, 130, 2), 140, 160, 200, 300]),
]


def sweep_test(name, runner, point):
    async def run(dut):
        await runner(dut, point)
    run.__name__ = run.__qualname__ = f"{name}_{point}"
    return cocotb.test(timeout_time=15, timeout_unit="ms")(run)


for _name, _runner, _points in SWEEPS:
    for _point in _points:
        globals()[f"{_name}_{_point}"] = sweep_test(_name, _runner, _point)
del _name, _runner, _points, _point
