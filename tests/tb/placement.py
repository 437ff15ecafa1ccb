# ============================================================================
# placement.py : ACK and NAK placed against descriptor unit events
# ============================================================================

import cocotb
from cocotb.triggers import ValueChange
from cocotb.utils import get_sim_time

from rnicmodel import transport
from rnicmodel.peer import PEER_MAC, PeerModel

# event name: counter, cycle and queue of the probe block in tb_top (queue None if not kept)
EVENTS = {
    "request": ("requests", "request_cycle", "request_queue"),
    "judge":   ("judges", "judge_cycle", "judge_queue"),
    "unfit":   ("unfit", "unfit_cycle", "unfit_queue"),
    "restore": ("restores", "restore_cycle", "restore_queue"),
    "park":    ("parks", "park_cycle", None),
    "report":  ("reports", "report_cycle", "report_queue"),
    "command": ("commands", "command_cycle", "command_queue"),
    "filler":  ("fillers", "filler_cycle", "filler_queue"),
    "expiry":  ("expiries", "expiry_cycle", "expiry_queue"),
    "start":   ("starts", "start_cycle", "start_queue"),
    "full_restore": ("full_restores", "full_restore_cycle", "full_restore_queue"),
    "full_start":   ("full_starts", "full_start_cycle", "full_start_queue"),
}

COUNT_PATHS = {1: "filler drop", 2: "cancel at the filler's response", 3: "write below zero",
               4: "write past 127"}


def answer_frame(port_mac, source_queue, generation, psn, nak=False):
    """An ACK or NAK frame of the peer, as PeerModel would send it."""
    return transport.ack_frame(port_mac, PEER_MAC, transport.NAK if nak else transport.ACK,
                               generation, source_queue, psn)


def frame_source_queue(frame):
    """Source queue of a data frame, or None."""
    if len(frame) < transport.PAYLOAD_OFFSET + 4:
        return None
    if int.from_bytes(frame[12:14], "big") != transport.ETHERTYPE:
        return None
    return frame[18]


# ----------------------------------------------------------------------------
# Peer with a gate
# ----------------------------------------------------------------------------

class GatedPeer(PeerModel):
    """Peer whose answers for one source queue wait behind a gate.

    While the gate is closed, answers of that queue are held in order, or counted as lost
    when lose is set. Answers of other queues pass at once.
    """

    def __init__(self, source_queue, lose=False, **options):
        super().__init__(**options)
        self.source_queue = source_queue
        self.lose = lose
        self.closed = True
        self.held = []
        self.lost = []

    def receive(self, frame):
        answers = super().receive(frame)
        if not self.closed or frame_source_queue(frame) != self.source_queue:
            return answers
        if self.lose:
            self.lost += answers
        else:
            self.held += answers
        return []

    def open(self):
        """Opens the gate and returns the answers held so far."""
        self.closed = False
        held, self.held = self.held, []
        return held

    def close(self, lose=None):
        self.closed = True
        if lose is not None:
            self.lose = lose


# ----------------------------------------------------------------------------
# Descriptor unit probe
# ----------------------------------------------------------------------------

class Probe:
    """Events of one port's descriptor engine, counted in tb_top."""

    def __init__(self, dut, port):
        self.dut = dut
        self.port = port
        self.block = dut[f"probe[{port}]"]
        self.clock = dut.core_cycle

    def now(self):
        return int(self.clock.value)

    def count(self, event):
        return int(getattr(self.block, EVENTS[event][0]).value)

    def last(self, event):
        """(cycle, queue) of the latest event of that kind."""
        name, cycle, queue = EVENTS[event]
        return (int(getattr(self.block, cycle).value),
                None if queue is None else int(getattr(self.block, queue).value))

    async def wait(self, event, queue=None, timeout_ns=5_000_000):
        """Core cycle of the next event of that kind for the queue (any queue if None)."""
        counter = getattr(self.block, EVENTS[event][0])
        deadline = get_sim_time("ns") + timeout_ns
        seen = int(counter.value)
        while True:
            await ValueChange(counter)
            now = int(counter.value)
            if now == seen:
                continue
            seen = now
            cycle, which = self.last(event)
            if queue is None or which == queue:
                return cycle
            if get_sim_time("ns") > deadline:
                raise AssertionError(f"port {self.port}: no {event} event of queue {queue} "
                                     f"within {timeout_ns} ns")

    async def until(self, cycle):
        """Returns in the first core cycle at or after the given one."""
        while self.now() < cycle:
            await ValueChange(self.clock)

    def frame_count_fault(self):
        """The first frame count write across zero, as text, or None."""
        block = self.block
        if not int(block.count_wrapped.value):
            return None
        path = int(block.count_path.value)
        return (f"port {self.port} queue {int(block.count_queue.value)}: frame count written "
                f"from {int(block.count_before.value)} to {int(block.count_after.value)} by the "
                f"{COUNT_PATHS.get(path, path)} in state {int(block.count_state.value)} at "
                f"cycle {int(block.count_cycle.value)}")


async def place(monitor, frame, probe, event, queue, offset, timeout_ns=5_000_000):
    """Sends frame into the port's receive side offset core cycles after the next event.

    The probe sees an event one cycle after it, so the offset is at least 1. Returns the cycles of the event and of the send. A send that misses its cycle fails,
    so a sweep never runs at an offset other than the one it names.
    """
    at = await probe.wait(event, queue, timeout_ns)
    await probe.until(at + offset)
    sent = probe.now()
    if sent != at + offset:
        raise AssertionError(f"{event} at cycle {at}: frame placed at {sent}, not at "
                             f"{at + offset}")
    monitor.send(frame)
    return at, sent


class EventLog:
    """Every event of the chosen kinds on one port, as (cycle, queue) per kind, and the
    simulation time in ns at which the probe showed it."""

    def __init__(self, probe, events):
        self.probe = probe
        self.events = {event: [] for event in events}
        self.seen_ns = {event: [] for event in events}
        self.tasks = []

    def start(self):
        for event in self.events:
            self.tasks.append(cocotb.start_soon(self._watch(event)))
        return self

    def stop(self):
        for task in self.tasks:
            task.cancel()
        self.tasks = []

    async def _watch(self, event):
        counter = getattr(self.probe.block, EVENTS[event][0])
        seen = int(counter.value)
        while True:
            await ValueChange(counter)
            now = int(counter.value)
            if now != seen:
                seen = now
                self.events[event].append(self.probe.last(event))
                self.seen_ns[event].append(get_sim_time("ns"))

    def of(self, event, queue=None):
        return [cycle for cycle, which in self.events[event] if queue is None or which == queue]

    def times_of(self, event, queue=None):
        return [time_ns for time_ns, (cycle, which) in zip(self.seen_ns[event], self.events[event])
                if queue is None or which == queue]
