# ============================================================================
# env.py : harness control, frame monitors and scenario runs
# ============================================================================

import os
import random
from collections import defaultdict
from dataclasses import dataclass

import cocotb
from cocotb.triggers import Timer, ValueChange
from cocotb.utils import get_sim_time

from rnicmodel import codes, descriptors, host as hostmodel
from rnicmodel.memory import HostMemory
from rnicmodel.engine import Adapter
from rnicmodel.host import HostModel
from rnicmodel.peer import PeerModel

import regmap
from link import HostOptions, LinkDriver
from placement import Probe
from scoreboard import Scoreboard, describe, fcs_good
from wire_checks import fenced_write_problems

PORTS = 4
MIN_GAP_BYTES = 12

# TB_PLANT names a fault planted in the harness to show that a check fails
PLANT = os.environ.get("TB_PLANT", "")
PORT_MACS = {port: hostmodel.PORT_MAC + port for port in range(PORTS)}


def now_ns():
    return get_sim_time("ns")


def planted(frames, log):
    """With TB_PLANT=expected-byte, one byte of the first expected frame is changed."""
    if PLANT != "expected-byte" or not frames:
        return frames
    frame = bytearray(frames[0])
    frame[min(50, len(frame) - 5)] ^= 0x10
    log.warning("planted fault: byte %d of an expected frame changed", min(50, len(frame) - 5))
    return [bytes(frame)] + list(frames[1:])


# ----------------------------------------------------------------------------
# Frames on the wire
# ----------------------------------------------------------------------------

@dataclass
class WireFrame:
    port: int
    time_ns: float
    data: bytes
    fcs_ok: bool
    preamble_ok: bool
    tx_error: bool
    gap_bytes: int


class PortMonitor:
    """Takes every frame the PHY model reassembles, checks it and answers with the peer."""

    def __init__(self, harness, port):
        self.harness = harness
        self.port = port
        # a generate block is reached by its full name when the design is not all public
        self.phy = harness.dut[f"phy[{port}]"]
        self.sink = self.phy.frames
        self.source = self.phy.acks
        self.sink_lines = len(self.sink.line_data)
        self.sink_records = len(self.sink.record_line)
        self.source_lines = len(self.source.line_data)
        self.source_records = len(self.source.record_line)
        self.consumed = int(self.sink.records_captured.value)
        self.sink.records_consumed.value = self.consumed
        self.sink.lines_consumed.value = int(self.sink.line_next.value)
        self.frames = []
        self.acks_sent = int(self.source.records_written.value)
        self.acks_before = self.acks_sent
        self.ack_lines = 0
        self.peer = None
        self.task = None

    def start(self, peer):
        self.peer = peer
        self.task = cocotb.start_soon(self._loop())

    def stop(self):
        if self.task is not None:
            self.task.cancel()
            self.task = None

    async def _loop(self):
        while True:
            await ValueChange(self.sink.records_captured)
            for frame in self._take():
                self._check(frame)

    def _take(self):
        captured = int(self.sink.records_captured.value)
        if int(self.sink.overflow.value):
            self.harness.error(f"port {self.port}: frame sink overflow in the harness")
        out = []
        while self.consumed < captured:
            record = self.consumed % self.sink_records
            first = int(self.sink.record_line[record].value)
            length = int(self.sink.record_bytes[record].value)
            flags = int(self.sink.record_flags[record].value)
            lines = -(-length // 64)
            data = b"".join(int(self.sink.line_data[(first + k) % self.sink_lines].value)
                            .to_bytes(64, "little") for k in range(lines))[:length]
            out.append(WireFrame(self.port, now_ns(), data, bool(flags >> 16 & 1),
                                 bool(flags >> 17 & 1), bool(flags >> 18 & 1), flags & 0xFFFF))
            self.consumed += 1
            self.sink.lines_consumed.value = first + lines
        self.sink.records_consumed.value = self.consumed
        return out

    def _check(self, frame):
        harness = self.harness
        self.frames.append(frame)
        where = f"port {self.port} at {frame.time_ns:.0f} ns"
        start, end = harness.cut_window
        if start <= frame.time_ns <= end and not frame.fcs_ok:
            # The Ethernet transmit clock stops with its PLL, so the frame on the
            # wire at that moment ends early. It must be a clean prefix.
            if harness.scoreboard.is_cut(self.port, frame.data[:-4]) or \
                    harness.scoreboard.is_cut(self.port, frame.data):
                harness.cut_frames.append(frame)
                harness.log.info("%s: frame cut by the clock stop (%s)", where, describe(frame.data))
                return
        if not frame.preamble_ok:
            harness.error(f"{where}: bad preamble or SFD ({describe(frame.data)})")
        if frame.tx_error:
            harness.error(f"{where}: TX_ER asserted in a frame ({describe(frame.data)})")
        if not frame.fcs_ok or not fcs_good(frame.data):
            harness.error(f"{where}: bad FCS ({describe(frame.data)})")
        if len(self.frames) > 1 and frame.gap_bytes < MIN_GAP_BYTES:
            harness.error(f"{where}: IFG of {frame.gap_bytes} bytes")
        harness.scoreboard.observe(self.port, frame.data, frame.time_ns)
        if self.peer is not None and frame.fcs_ok:
            for answer in self.peer.receive(frame.data):
                self.send(answer)

    def send(self, frame):
        """Queue one frame for the adapter's receive side."""
        lines = -(-len(frame) // 64)
        read = int(self.source.records_read.value)
        if self.acks_sent - read >= self.source_records or lines * (self.acks_sent - read + 1) \
                > self.source_lines:
            self.harness.error(f"port {self.port}: acknowledgement queue full in the harness")
            return
        first = self.ack_lines
        for k in range(lines):
            self.source.line_data[(first + k) % self.source_lines].value = \
                int.from_bytes(frame[64 * k:64 * k + 64], "little")
        record = self.acks_sent % self.source_records
        self.source.record_line[record].value = first
        self.source.record_bytes[record].value = len(frame)
        self.ack_lines += lines
        self.acks_sent += 1
        self.source.records_written.value = self.acks_sent

    def payload_bytes(self, since_ns=0):
        return sum(int.from_bytes(f.data[38:40], "big") for f in self.frames
                   if f.time_ns >= since_ns)


# ----------------------------------------------------------------------------
# Model expectations
# ----------------------------------------------------------------------------

@dataclass
class Expectation:
    adapter: Adapter
    results: list
    run_counts: list
    fence_status: list


def expect_scenario(scenario, host_seed=1, window=None, **host_options):
    """Model run of a scenario, with the frame count of each queue after each run step.

    Besides the model's own steps, "fence" takes the link down and "reset" resets the
    core, each recording every queue's status just after. A window, if given, maps each
    port to its WINDOW.
    """
    memory = scenario.memory.copy()
    adapter = Adapter(memory, scenario.port_macs)
    for port, engine in adapter.ports.items():
        engine.peer = PeerModel(**scenario.peer)
        if window is not None and port in window:
            engine.window = window[port]
        engine.parity_addresses.update(scenario.parity_addresses)
    options = dict(scenario.host)
    options.update(host_options)
    host = HostModel(memory, host_seed, **options)
    results, run_counts, fence_status = [], [], []
    for step in scenario.steps:
        op = step["op"]
        if op == "context":
            adapter.ports[step["port"]].set_queue_context(
                step["queue"], step["dest_mac"], step["queue_pair"], step["interrupt_address"],
                step["interrupt_data"])
        elif op == "start":
            results.append(adapter.ports[step["port"]].start(
                step["queue"], step["table"], step["first"], step["last"], step["control"]))
        elif op == "write":
            memory.write(step["address"], bytes.fromhex(step["data"]))
        elif op == "run":
            adapter.run(host)
            counts = defaultdict(int)
            for port, engine in adapter.ports.items():
                for queue, generation, psn, frame in engine.frame_records():
                    counts[(port, port * 16 + queue)] += 1
            run_counts.append(dict(counts))
        elif op in ("fence", "reset"):
            if op == "fence":
                adapter.link.down("fence in the test")
            else:
                adapter.reset()
            fence_status.append({(port, queue): engine.queue_status(queue)
                                 for port, engine in adapter.ports.items()
                                 for queue in range(16)})
    return Expectation(adapter, results, run_counts, fence_status)


# ----------------------------------------------------------------------------
# Harness
# ----------------------------------------------------------------------------

class Harness:
    # the harness that owns the simulation; a new one stops it at power-up
    active = None

    def __init__(self, dut, seed=1, host_options=None, model_host_options=None, peer_options=None,
                 fail_fast=False):
        self.dut = dut
        self.log = dut._log
        self.seed = seed
        self.random = random.Random(seed)
        self.host_options = host_options or HostOptions(seed=seed)
        self.model_host_options = dict(model_host_options or {})
        self.peer_options = peer_options
        self.scoreboard = Scoreboard(self.log, fail_fast=fail_fast)
        self.errors = []
        self.monitors = [PortMonitor(self, port) for port in range(PORTS)]
        self.driver = None
        self.memory = None
        self.host = None
        self.started_queues = set()
        self.cut_window = (float("inf"), float("-inf"))
        self.cut_frames = []
        self.probe_tasks = []

    def error(self, text):
        self.errors.append(text)
        self.log.error(text)

    # ------------------------------------------------------------------------
    # Bring-up
    # ------------------------------------------------------------------------

    async def power_up(self, memory, host_model_options=None, reset_ns=2000, link_timeout_ns=3_000_000):
        if Harness.active is not None and Harness.active is not self:
            Harness.active.stop()
        Harness.active = self
        dut = self.dut
        dut.reset_n.value = 0
        dut.link_alert.value = 0
        dut.link_clock_stop.value = 0
        dut.link_manual_credits.value = 0
        dut.link_ppm_offset.value = 0
        dut.rxc_stop.value = 0
        self.memory = memory
        options = dict(self.model_host_options)
        options.update(host_model_options or {})
        self.host = HostModel(memory, self.seed, **options)
        self.driver = LinkDriver(dut, self.host, self.host_options, self.log)
        await Timer(reset_ns, "ns")
        dut.reset_n.value = 1
        self.driver.start()
        await self.driver.wait_up(link_timeout_ns)

    def stop(self):
        """End every task of this harness, before another takes over the same simulation."""
        for monitor in self.monitors:
            monitor.stop()
        for task in self.probe_tasks:
            task.cancel()
        self.probe_tasks = []
        if self.driver is not None:
            self.driver.stop()

    def start_monitors(self, peer_options=None):
        options = peer_options if peer_options is not None else (self.peer_options or {})
        for monitor in self.monitors:
            monitor.start(PeerModel(**options))
        if not self.probe_tasks:
            self.probe_tasks = [cocotb.start_soon(self._watch_unfit(port))
                                for port in range(PORTS)]

    async def _watch_unfit(self, port):
        """Logs an unfit replay request as it happens, so that a test which then hangs
        shows it; check_probes fails the test on it."""
        try:
            probe = Probe(self.dut, port)
        except (AttributeError, KeyError, IndexError):
            return
        while True:
            await ValueChange(probe.block.unfit)
            cycle, queue = probe.last("unfit")
            self.log.error("port %d: replay request for queue %d failed the restore bound at "
                           "core cycle %d", port, queue, cycle)

    async def release_phys(self, cycles=100, timeout_ns=200_000):
        """End the PHYs' timed reset early, because the board reset holds them for 10 ms."""
        await self.driver.write(regmap.PHY_RESET_TIME, cycles)
        await self.driver.write(regmap.PHY_RESET, regmap.PHY_RESET_PULSE)
        deadline = now_ns() + timeout_ns
        while True:
            value = await self.driver.read(regmap.PHY_RESET)
            if not (value >> regmap.PHY_RESET_ASSERTED_SHIFT) & 0xF:
                return
            if now_ns() > deadline:
                raise AssertionError(f"PHYs still in reset after {timeout_ns} ns, PHY_RESET "
                                     f"reads {value:#x}")
            await Timer(2000, "ns")

    async def configure_ports(self, port_macs=PORT_MACS):
        for port, mac in port_macs.items():
            await self.driver.write(regmap.port_register(port, regmap.PORT_MAC_LO), mac & 0xFFFFFFFF)
            await self.driver.write(regmap.port_register(port, regmap.PORT_MAC_HI), mac >> 32)

    # ------------------------------------------------------------------------
    # Scenario steps on the adapter
    # ------------------------------------------------------------------------

    async def set_context(self, step):
        port, queue = step["port"], step["queue"]
        write = self.driver.write
        await write(regmap.context(port, queue, regmap.DEST_MAC_LO), step["dest_mac"] & 0xFFFFFFFF)
        await write(regmap.context(port, queue, regmap.DEST_MAC_HI), step["dest_mac"] >> 32)
        await write(regmap.context(port, queue, regmap.INTR_ADDR_LO),
                    step["interrupt_address"] & 0xFFFFFFFF)
        await write(regmap.context(port, queue, regmap.INTR_ADDR_HI), step["interrupt_address"] >> 32)
        await write(regmap.context(port, queue, regmap.INTR_DATA), step["interrupt_data"])
        await write(regmap.window(port, queue, regmap.QUEUE_PARAM),
                    regmap.queue_param(step["queue_pair"], step.get("weight", 0)))

    async def start_queue(self, step):
        port, queue = step["port"], step["queue"]
        write = self.driver.write
        await write(regmap.window(port, queue, regmap.TABLE_LO), step["table"] & 0xFFFFFFFF)
        await write(regmap.window(port, queue, regmap.TABLE_HI), step["table"] >> 32)
        await write(regmap.window(port, queue, regmap.FIRST_PTR), step["first"])
        await write(regmap.window(port, queue, regmap.LAST_PTR), step["last"])
        await write(regmap.window(port, queue, regmap.CONTROL), step["control"])
        await write(regmap.window(port, queue, regmap.START), 1)
        self.started_queues.add((port, queue))

    async def queue_status(self, port, queue):
        value = await self.driver.read(regmap.window(port, queue, regmap.QUEUE_STATUS))
        return regmap.decode_queue_status(value)

    async def wait_frames(self, counts, timeout_ns):
        """Wait until each (port, source queue) has matched at least its count."""
        deadline = now_ns() + timeout_ns
        while True:
            short = {key: (self._matched(key), count) for key, count in counts.items()
                     if self._matched(key) < count}
            if not short:
                return
            if self.errors or self.scoreboard.errors:
                raise AssertionError("stopping on the first errors:\n"
                                     + "\n".join((self.errors + self.scoreboard.errors)[:10]))
            if now_ns() > deadline:
                text = ", ".join(f"port {p} queue {q}: {seen}/{want}"
                                 for (p, q), (seen, want) in sorted(short.items()))
                raise AssertionError(f"frames missing after {timeout_ns} ns: {text}\n"
                                     f"link: {self.driver.traffic_text()}\n"
                                     + self.scoreboard.report())
            await Timer(1000, "ns")

    def _matched(self, key):
        record = self.scoreboard.queues.get(key)
        return record.position if record else 0

    async def wait_idle(self, timeout_ns, queues=None):
        """Poll QUEUE_STATUS until no started queue is running or pending."""
        deadline = now_ns() + timeout_ns
        queues = sorted(queues if queues is not None else self.started_queues)
        while True:
            busy = []
            for port, queue in queues:
                status = await self.queue_status(port, queue)
                if status["running"] or status["pending"]:
                    busy.append((port, queue, status))
            if not busy and self.driver.idle:
                return
            if now_ns() > deadline:
                raise AssertionError(f"queues still busy after {timeout_ns} ns: {busy[:8]}\n"
                                     f"link: {self.driver.traffic_text()}")
            await Timer(5000, "ns")

    async def run_scenario(self, scenario, expectation, timeout_ns=2_000_000, steps=None):
        """Carry out the register, memory and run steps; fences are left to the test."""
        runs = 0
        for step in (scenario.steps if steps is None else steps):
            op = step["op"]
            if op == "context":
                await self.set_context(step)
            elif op == "start":
                await self.start_queue(step)
            elif op == "write":
                self.memory.write(step["address"], bytes.fromhex(step["data"]))
            elif op == "run":
                await self.wait_frames(expectation.run_counts[runs], timeout_ns)
                await self.wait_idle(timeout_ns)
                runs += 1

    # ------------------------------------------------------------------------
    # Checks
    # ------------------------------------------------------------------------

    def expect_frames(self, expectation, optional=False):
        for port, engine in expectation.adapter.ports.items():
            frames = [record[3] for record in engine.frame_records()]
            self.scoreboard.expect(port, frames if optional else planted(frames, self.log),
                                   optional=optional)

    def check_writes(self, expectation, cut_off=None, fenced_ns=None):
        """Posted writes per address, in order, against the model.

        With a cut-off expectation (work cut short by a link down at fenced_ns), each
        address holds a prefix of that expectation's values before the link down and
        exactly the main expectation's values after it.
        """
        def by_address(engines):
            out = defaultdict(list)
            for engine in engines:
                for kind, address, value, queue in engine.host_writes:
                    out[address].append(value)
            return out

        want = by_address(expectation.adapter.ports.values())
        if cut_off is not None:
            seen = [(write.time_ns, write.address, write.value) for write in self.driver.writes]
            problems = fenced_write_problems(seen, want, by_address(cut_off.adapter.ports.values()),
                                             fenced_ns)
            if problems:
                self.error(f"{len(problems)} posted-write addresses differ from the model:\n"
                           + "\n".join(problems[:20]))
            return
        seen = defaultdict(list)
        for write in self.driver.writes:
            seen[write.address].append(write.value)
        problems = []
        for address in sorted(set(want) | set(seen)):
            if want[address] != seen[address]:
                problems.append(f"  {address:#x}: expected {[hex(v) for v in want[address]]}, "
                                f"seen {[hex(v) for v in seen[address]]}")
        if problems:
            self.error(f"{len(problems)} posted-write addresses differ from the model:\n"
                       + "\n".join(problems[:20]))

    async def check_queue_status(self, expectation, want_status=None, queues=None):
        for port, queue in sorted(queues if queues is not None else self.started_queues):
            want = (want_status[(port, queue)] if want_status is not None
                    else expectation.adapter.ports[port].queue_status(queue))
            seen = await self.queue_status(port, queue)
            for name in ("running", "pending", "stopped", "start_rejected", "error_code",
                         "generation"):
                if int(want[name]) != int(seen[name]):
                    self.error(f"port {port} queue {queue} QUEUE_STATUS {name}: expected "
                               f"{want[name]}, seen {seen[name]}")

    def check_link(self):
        for text in self.driver.faults:
            self.error(text)

    def check_probes(self):
        """No frame count of a descriptor unit written across zero, and no replay request
        that failed the restore bound on a running queue. The netlist and the stand-in
        have no probes."""
        for port in range(PORTS):
            try:
                probe = Probe(self.dut, port)
            except (AttributeError, KeyError, IndexError):
                self.log.info("port %d: no descriptor unit probes in this build", port)
                return
            fault = probe.frame_count_fault()
            if fault is not None:
                self.error(fault)
            if probe.count("unfit"):
                cycle, queue = probe.last("unfit")
                self.error(f"port {port}: {probe.count('unfit')} replay requests failed the "
                           f"restore bound on a running queue, the last for queue {queue} "
                           f"at core cycle {cycle}")

        releases = int(self.dut.release_count.value)
        self.log.info("link releases checked against fence_done: %d", releases)
        if int(self.dut.release_fault.value):
            fence = int(self.dut.release_fault_fence.value)
            self.error(f"link_reset_n released at core cycle "
                       f"{int(self.dut.release_fault_cycle.value)} without a finished fence: "
                       f"finished {fence >> 8:04b}, fence_done two cycles before "
                       f"{(fence >> 4) & 0xF:04b}, one cycle before {fence & 0xF:04b}")

    def finish(self):
        """Raise with every error found by the harness, the driver and the scoreboard."""
        self.check_link()
        self.check_probes()
        problems = list(self.errors)
        try:
            self.scoreboard.check()
        except AssertionError as failure:
            problems.append(str(failure))
        self.log.info("%s", self.scoreboard.report())
        if problems:
            raise AssertionError("\n".join(problems))


# ----------------------------------------------------------------------------
# Scenario building
# ----------------------------------------------------------------------------

def message(memory, arena, rng, length, segments, seed, align=512):
    """A work request of the given length gathered from that many segments at random offsets."""
    cuts = sorted(rng.sample(range(1, length), segments - 1)) if segments > 1 else []
    edges = [0] + cuts + [length]
    parts = []
    for start, end in zip(edges, edges[1:]):
        size = end - start
        address = arena.take(size + 16, align=align, offset=rng.randrange(align))
        memory.fill_pattern(address, size, seed)
        parts.append((address, size))
    return descriptors.WorkRequest(rng.getrandbits(48) << 4 | rng.randrange(16),
                                   rng.getrandbits(32), parts)


def segment_maker(memory, arena, rng, seed, align=512):
    """A function that places one filled segment of a given length at a random offset."""
    def segment(length):
        address = arena.take(length + 16, align=align, offset=rng.randrange(align))
        memory.fill_pattern(address, length, seed)
        return address, length
    return segment


def new_scenario(name, seed, ports=PORTS):
    memory = HostMemory()
    scenario = hostmodel.Scenario(name, memory,
                                  port_macs={port: PORT_MACS[port] for port in range(ports)})
    return (scenario, random.Random(seed), hostmodel.Arena(hostmodel.TABLE_BASE),
            hostmodel.Arena(hostmodel.DATA_BASE))


def error_name(code):
    return codes.NAMES.get(code, f"{code:#04x}")
