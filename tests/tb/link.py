# ============================================================================
# link.py : bridge-side link driver for the top-level testbench
# ============================================================================

import math
import os
import random
from collections import deque
from dataclasses import dataclass

from rnicmodel import link as linkmodel

REGISTER_READ_TIMEOUT_NS = 200_000
SERVE_INTERVAL_NS = 200


class LinkFault(AssertionError):
    """A protocol rule broken by the adapter, seen at the bridge."""


# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

@dataclass
class HostOptions:
    """How the bridge and host answer read requests.

    round_trip_ns delays every request before the host model sees it.
    piece_sizes recuts every data piece into pieces of that many bytes
    (inclusive range), at whatever offset the piece had. stall_probability and
    stall_ns pause the completion stream. drop_requests lists indexes of data
    read requests (in arrival order) that are never answered.
    corrupt_packets lists indexes of CPL packets sent with one data bit
    flipped after the CRC was computed. zero_piece_reads sends an OK piece of
    length 0, last flag clear, ahead of the data of that many first data reads.
    hold_pieces lists (host address, ns): the first OK piece that carries the
    byte at that address waits that long after the host model gives it.
    """
    round_trip_ns: int = 0
    piece_sizes: tuple = None
    stall_probability: float = 0.0
    stall_ns: tuple = (200, 2000)
    drop_requests: tuple = ()
    corrupt_packets: tuple = ()
    zero_piece_reads: int = 0
    hold_pieces: tuple = ()
    alert_ns: int = 2000
    seed: int = 1


@dataclass
class ReadRequest:
    time_ns: float
    tag: int
    address: int
    length: int

    @property
    def pool(self):
        return linkmodel.tag_decode(self.tag)[2]

    @property
    def port(self):
        return linkmodel.tag_decode(self.tag)[1]

    @property
    def epoch(self):
        return linkmodel.tag_decode(self.tag)[0]


@dataclass
class PostedWrite:
    time_ns: float
    address: int
    value: int


# ----------------------------------------------------------------------------
# Completion server
# ----------------------------------------------------------------------------

class CompletionServer:
    """Read requests in, CPL packets out, as the bridge and host would answer.

    The host model chooses the order and the cuts. This class adds the round
    trip, the optional recut into small pieces, dropped requests and corrupted
    packets, and keeps everything free of simulator calls so that it can be
    checked against the reference model alone.
    """

    def __init__(self, host, options=None):
        self.host = host
        self.options = options or HostOptions()
        self.random = random.Random(self.options.seed)
        self.waiting = deque()
        self.packets = deque()
        self.requests_seen = 0
        self.data_requests_seen = 0
        self.packets_made = 0
        self.dropped = []
        self.corrupted = []
        self.zero_owed = {}
        self.read_base = {}
        self.hold_left = dict(self.options.hold_pieces)
        self.held = []
        self.holds = []

    def request(self, now_ns, read):
        index = self.data_requests_seen if read.pool == linkmodel.POOL_DATA else None
        self.requests_seen += 1
        if read.pool == linkmodel.POOL_DATA:
            self.data_requests_seen += 1
        if index is not None and index in self.options.drop_requests:
            self.dropped.append(read)
            return
        if index is not None and index < self.options.zero_piece_reads:
            self.zero_owed[read.tag] = read.address % 512
        self.read_base[read.tag] = read.address - read.address % 512
        self.waiting.append((now_ns + self.options.round_trip_ns, read))

    @property
    def any_order(self):
        return getattr(self.host, "any_order_ns", None) is not None

    def serve(self, now_ns):
        """Hand the due requests to the host model and queue the packets it answers with."""
        released = self.release_held(now_ns)
        if self.any_order:
            count = released
            while self.waiting and self.waiting[0][0] <= now_ns:
                due_ns, read = self.waiting.popleft()
                self.host.complete([(read.tag, read.address, read.length)], now_ns=due_ns)
                count += 1
            return count
        due = []
        while self.waiting and self.waiting[0][0] <= now_ns:
            due.append(self.waiting.popleft()[1])
        if not due and not self.host.busy:
            return released
        pieces = self.host.complete([(r.tag, r.address, r.length) for r in due])
        count = released
        for piece in pieces:
            if self.hold_back(now_ns, piece):
                continue
            for small in self.zero_ahead(piece) + self.recut(piece):
                self.packets.append(self.encode(small))
                count += 1
        return count

    def take_ready(self, now_ns):
        """Queue the packets of one piece chosen by the host model among those ready."""
        piece = self.host.next_piece(now_ns)
        while piece is not None and self.hold_back(now_ns, piece):
            piece = self.host.next_piece(now_ns)
        if piece is None:
            return 0
        smalls = self.zero_ahead(piece) + self.recut(piece)
        self.packets.extend(self.encode(small) for small in smalls)
        return len(smalls)

    def hold_back(self, now_ns, piece):
        """Keeps back a piece that carries an address of hold_pieces."""
        tag, address_low, data, status, last = piece
        if not self.hold_left or status != linkmodel.STATUS_OK or tag not in self.read_base:
            return False
        start = self.read_base[tag] + address_low
        for address in self.hold_left:
            if start <= address < start + len(data):
                hold = {"address": address, "tag": tag, "held_ns": now_ns,
                        "release_ns": now_ns + self.hold_left.pop(address), "released_ns": None}
                self.held.append((hold, piece))
                self.holds.append(hold)
                return True
        return False

    def release_held(self, now_ns):
        """Queues the held pieces whose time has come; returns the packets queued."""
        count = 0
        for hold, piece in [entry for entry in self.held if entry[0]["release_ns"] <= now_ns]:
            self.held.remove((hold, piece))
            hold["released_ns"] = now_ns
            for small in self.zero_ahead(piece) + self.recut(piece):
                self.packets.append(self.encode(small))
                count += 1
        return count

    def zero_ahead(self, piece):
        """The OK piece of length 0 owed ahead of the first piece of a read, if any."""
        tag = piece[0]
        if tag not in self.zero_owed:
            return []
        return [(tag, self.zero_owed.pop(tag), b"", linkmodel.STATUS_OK, False)]

    def recut(self, piece):
        tag, address_low, data, status, last = piece
        sizes = self.options.piece_sizes
        if sizes is None or status != linkmodel.STATUS_OK or len(data) <= sizes[0]:
            return [piece]
        out, start = [], 0
        while start < len(data):
            size = min(len(data) - start, self.random.randint(*sizes))
            out.append((tag, (address_low + start) % 512, data[start:start + size], status,
                        last and start + size == len(data)))
            start += size
        self.random.shuffle(out)
        return out

    def encode(self, piece):
        tag, address_low, data, status, last = piece
        packet = linkmodel.encode_packet("CPL", "rx", tag=tag, address_low=address_low,
                                         data=bytes(data), status=status, last=last)
        index = self.packets_made
        self.packets_made += 1
        if index in self.options.corrupt_packets and data:
            flipped = bytearray(packet)
            flipped[linkmodel.CPL_HEADER_BYTES] ^= 0x01
            self.corrupted.append(piece)
            packet = bytes(flipped)
        return packet, piece

    def flush(self):
        """Link down: everything queued is lost, the host model keeps its stale pieces."""
        self.waiting.clear()
        self.packets.clear()
        self.zero_owed.clear()
        self.held.clear()

    @property
    def idle(self):
        return not self.waiting and not self.packets and not self.held and not self.host.busy


def cpl_cost(packet):
    return linkmodel.completion_words(len(packet) // linkmodel.RX_WORD_BYTES)


LARGEST_PIECE_COST = cpl_cost(linkmodel.encode_packet(
    "CPL", "rx", tag=0, address_low=0, data=bytes(64), status=linkmodel.STATUS_OK, last=True))


def check_read_request(read):
    """Request rules of the specification's link packet format."""
    if not 1 <= read.length <= 512:
        raise LinkFault(f"MRD tag {read.tag:#05x} length {read.length} outside 1 to 512")
    if read.address // 512 != (read.address + read.length - 1) // 512:
        raise LinkFault(f"MRD tag {read.tag:#05x} at {read.address:#x} length {read.length} "
                        f"crosses a 512-byte boundary")


def read_ends(requests, sent, times):
    """The time at which each read request's final piece went to the link, or None.

    requests are ReadRequest in arrival order, sent holds (tag, address low, length,
    status, last) of every CPL in the order sent, and times the time of each. A read
    ends with the piece that brings its bytes to its length, or with an error piece.
    The host sends the pieces of one read in any order, so the piece that carries the
    last flag need not be the final one.
    """
    by_tag = {}
    for at, (tag, _, length, status, _) in zip(times, sent):
        by_tag.setdefault(tag, []).append((at, length, status))
    position = {}
    ends = []
    for read in requests:
        pieces = by_tag.get(read.tag, [])
        k = position.get(read.tag, 0)
        while k < len(pieces) and pieces[k][0] < read.time_ns:
            k += 1
        received, end = 0, None
        while k < len(pieces):
            at, length, status = pieces[k]
            k += 1
            received += length
            if status != linkmodel.STATUS_OK or received >= read.length:
                end = at
                break
        position[read.tag] = k
        ends.append(end)
    return ends


def zero_piece_problems(requests, sent, count):
    """Problems of the OK pieces of length 0 on the wire of a session without a link down.

    sent holds (tag, address low, length, status, last) of every CPL in the order sent.
    Each of the first count data reads must open with one such piece carrying its
    address low, last flag clear, and no other read may get one.
    """
    # A read ends at its last byte or at an error, and only then can its tag be reused.
    # The last flag can come earlier, because the host sends a read's pieces in any order.
    pieces_of = [[] for _ in requests]
    open_reads = {}
    for index, read in enumerate(requests):
        open_reads.setdefault(read.tag, deque()).append(index)
    problems = []
    for tag, address_low, length, status, last in sent:
        if not open_reads.get(tag):
            problems.append(f"a piece of tag {tag:#05x} with no read open")
            continue
        index = open_reads[tag][0]
        pieces = pieces_of[index]
        pieces.append((address_low, length, status, last))
        if sum(piece[1] for piece in pieces) >= requests[index].length \
                or status != linkmodel.STATUS_OK:
            open_reads[tag].popleft()

    data_reads = 0
    for read, pieces in zip(requests, pieces_of):
        data = read.pool == linkmodel.POOL_DATA
        empty = sum(1 for piece in pieces if piece[1] == 0 and piece[2] == linkmodel.STATUS_OK)
        name = f"{'data' if data else 'descriptor'} read tag {read.tag:#05x} at {read.address:#x}"
        if data and data_reads < count:
            ahead = (read.address % 512, 0, linkmodel.STATUS_OK, False)
            if empty != 1 or pieces[:1] != [ahead]:
                problems.append(f"{name} opened with {pieces[:1]} and got {empty} OK pieces "
                                f"of length 0, not one at {ahead[0]:#x} ahead of its data")
        elif empty:
            problems.append(f"{name} got {empty} OK pieces of length 0")
        data_reads += data
    if data_reads < count:
        problems.append(f"{data_reads} data reads, fewer than the {count} owed a piece of "
                        f"length 0")
    return problems[:8] + ([f"and {len(problems) - 8} more"] if len(problems) > 8 else [])


# ----------------------------------------------------------------------------
# Driver on the harness
# ----------------------------------------------------------------------------

class LinkDriver:
    """Bridge side of the link: register accesses, completions, posted writes.

    Packets go to the adapter through the link_source lines of tb_top and come
    back through link_sink. Training and request credits are done by the
    bridge model itself.
    """

    def __init__(self, dut, host, options=None, log=None):
        import cocotb
        self.cocotb = cocotb
        self.dut = dut
        self.log = log or dut._log
        self.host = host
        self.options = options or HostOptions()
        self.server = CompletionServer(host, self.options)
        self.random = random.Random(self.options.seed + 17)
        self.source = dut.link_source
        self.sink = dut.link_sink
        self.bridge = dut.bridge

        # Rings carry on from an earlier test in the same simulation.
        self.source_lines = len(self.source.line_data)
        self.source_records = len(self.source.record_line)
        self.lines_written = 0
        self.records_written = int(self.source.records_written.value)
        self.record_ends = deque()
        self.sink_lines = len(self.sink.line_data)
        self.sink_records = len(self.sink.record_line)
        self.records_consumed = int(self.sink.records_captured.value)
        self.sink.records_consumed.value = self.records_consumed
        self.sink.lines_consumed.value = int(self.sink.line_next.value)

        # credits granted by the adapter
        self.completion = linkmodel.CreditCounter()
        self.register = linkmodel.CreditCounter()
        self.crd_seen = 0

        # register reads in flight
        self.read_tag = 0
        self.reads = {}

        # records
        self.requests = []
        self.writes = []
        self.register_log = []
        self.faults = []
        self.cpl_packets_sent = 0
        self.cpl_bytes_sent = 0
        self.sent_pieces = []
        self.sent_times = []
        self.link_downs = 0
        self.down_times = []
        self.reset_losses = self._reset_losses()
        self.session_epoch = None
        self.known_epoch = None
        self.downs_since_known = 0
        self.up = False
        self.stall_until = 0
        self.held = False
        self.alerts = 0
        self.tasks = []
        self.wake = None
        self.credit_change = None
        self.trace = bool(os.environ.get("TB_TRACE"))

    # ------------------------------------------------------------------------
    # Time and start
    # ------------------------------------------------------------------------

    def now(self):
        from cocotb.utils import get_sim_time
        return get_sim_time("ns")

    def start(self):
        from cocotb.triggers import Event
        self.wake = Event()
        self.credit_change = Event()
        for coroutine in (self._receive_loop(), self._send_loop(), self._serve_loop(),
                          self._state_loop()):
            self.tasks.append(self.cocotb.start_soon(coroutine))

    def stop(self):
        for task in self.tasks:
            task.cancel()
        self.tasks = []

    def fault(self, text):
        self.faults.append(f"{self.now():.0f} ns: {text}")
        self.log.error("link: %s", text)

    # ------------------------------------------------------------------------
    # Link state
    # ------------------------------------------------------------------------

    def link_active(self):
        return int(self.bridge.link_active.value) == 1

    async def _state_loop(self):
        from cocotb.triggers import RisingEdge, FallingEdge
        while True:
            if not self.up:
                await RisingEdge(self.bridge.link_active)
                self._link_up()
            else:
                await FallingEdge(self.bridge.link_active)
                self._link_down()

    def _reset_losses(self):
        """Adapter packets the bridge has dropped at link resets, and those of them cut
        after part of the packet was already handed to the packet sink."""
        return (int(self.bridge.recv_dropped_packets.value),
                int(self.bridge.recv_cut_packets.value))

    def _link_up(self):
        self.up = True
        losses = self._reset_losses()
        self.log.info("link: up at %.0f ns, %d adapter packets dropped at the link reset, "
                      "%d of them partly received", self.now(),
                      losses[0] - self.reset_losses[0], losses[1] - self.reset_losses[1])
        self.reset_losses = losses
        self.wake.set()
        self.credit_change.set()

    def _link_down(self):
        # Credits restart with the link. They are cleared here rather than at link up,
        # because the adapter's first CRD can arrive before the bridge reports the
        # link active.
        self.completion = linkmodel.CreditCounter()
        self.register = linkmodel.CreditCounter()
        self.up = False
        self.link_downs += 1
        self.down_times.append(self.now())
        self.session_epoch = None
        self.downs_since_known += 1
        self.server.flush()
        for tag, (address, event, result) in list(self.reads.items()):
            result.append(None)
            event.set()
        self.reads.clear()
        self.log.info("link: down at %.0f ns", self.now())

    async def wait_up(self, timeout_ns=3_000_000):
        from cocotb.triggers import RisingEdge, Timer, First
        if self.up:
            return
        await First(RisingEdge(self.bridge.link_active), Timer(timeout_ns, "ns"))
        if not self.link_active():
            raise AssertionError(f"link not up after {timeout_ns} ns: {self.diagnose()}")
        # let the state loop see it first
        await Timer(1, "ns")

    def hold(self):
        """Keep every completion back until release()."""
        self.held = True

    def release(self):
        self.held = False
        self.wake.set()

    def traffic_text(self):
        """Request and completion state, to tell a stalled adapter from a stalled host."""
        last = self.requests[-1].time_ns if self.requests else None
        return (f"{len(self.requests)} read requests (last at {last} ns), "
                f"{len(self.server.waiting)} waiting on the round trip, "
                f"{len(self.host.pending)} held by the host model, "
                f"{len(self.server.packets)} packets queued, {len(self.server.held)} pieces "
                f"held back, {self.cpl_packets_sent} sent, "
                f"completion credits available {self.completion.available}, "
                f"{len(self.writes)} posted writes, link downs {self.link_downs}")

    def diagnose(self):
        """Link state at the pins and in the bridge model, for failure messages."""
        bridge = self.bridge
        parts = [f"link_reset_n={self.dut.link_reset_n.value}", f"led_n={self.dut.led_n.value}",
                 f"bridge rx_locked={bridge.rx_locked.value}",
                 f"tx_active={bridge.tx_active.value}", f"rx_active={bridge.rx_active.value}",
                 f"adapter TS flags={bridge.adapter_flags.value}",
                 f"bridge CRC errors={int(bridge.crc_errors.value)}",
                 f"framing errors={int(bridge.framing_errors.value)}"]
        try:
            parts.append(f"adapter core_reset={self.dut.dut.core_reset.value}")
        except AttributeError:
            pass
        return ", ".join(parts)

    async def alert(self, duration_ns=None):
        """Ask for a retrain through link_alert_n."""
        from cocotb.triggers import Timer
        self.alerts += 1
        self.dut.link_alert.value = 1
        await Timer(duration_ns or self.options.alert_ns, "ns")
        self.dut.link_alert.value = 0

    # ------------------------------------------------------------------------
    # Sending packets
    # ------------------------------------------------------------------------

    def _source_space(self, lines):
        read = int(self.source.records_read.value)
        while self.record_ends and self.record_ends[0][0] < read:
            self.record_ends.popleft()
        first_busy = self.record_ends[0][1] if self.record_ends else self.lines_written
        lines_busy = self.lines_written - first_busy
        return (lines_busy + lines <= self.source_lines
                and self.records_written - read < self.source_records)

    def _push(self, packet):
        """Copy one packet into the source ring; False when the ring is full."""
        lines = -(-len(packet) // 64)
        if not self._source_space(lines):
            return False
        if self.trace:
            self.log.info("link: to adapter %s", packet[:16].hex())
        first = self.lines_written
        for k in range(lines):
            chunk = packet[64 * k:64 * k + 64]
            self.source.line_data[(first + k) % self.source_lines].value = \
                int.from_bytes(chunk, "little")
        record = self.records_written % self.source_records
        self.source.record_line[record].value = first
        self.source.record_bytes[record].value = len(packet)
        self.record_ends.append((self.records_written, first))
        self.lines_written += lines
        self.records_written += 1
        self.source.records_written.value = self.records_written
        return True

    async def _push_wait(self, packet):
        from cocotb.triggers import Timer
        while not self._push(packet):
            await Timer(100, "ns")

    def _link_backlog(self):
        """Packets written to the source ring or queued in the bridge, not yet on the link."""
        return (self.records_written - int(self.source.records_read.value)
                + int(self.bridge.send_waiting.value))

    async def _choose_piece(self):
        """With completions in any order, the next piece is chosen only once at most one
        packet waits for the link and a full piece has credits, so that the choice is
        made at the link's pace and the link still never idles between pieces."""
        from cocotb.triggers import First, Timer, ValueChange
        self.wake.clear()
        if self._link_backlog() > 1 or self.completion.available < LARGEST_PIECE_COST:
            await First(ValueChange(self.bridge.send_waiting), self.wake.wait(),
                        Timer(200, "ns"))
            return
        now = self.now()
        if self.server.take_ready(now):
            return
        following = self.host.next_ready_ns()
        if following is None:
            await self.wake.wait()
        else:
            await First(self.wake.wait(), Timer(max(1, math.ceil(following - now)), "ns"))

    async def _send_loop(self):
        """Completions in the order the host model gave, within completion credits."""
        from cocotb.triggers import Timer
        while True:
            if self.up and not self.held and not self.server.packets and self.server.any_order:
                await self._choose_piece()
                continue
            if not self.up or not self.server.packets or self.held:
                self.wake.clear()
                await self.wake.wait()
                continue
            now = self.now()
            if now < self.stall_until:
                await Timer(self.stall_until - now, "ns")
                continue
            if self.options.stall_probability and \
                    self.random.random() < self.options.stall_probability:
                self.stall_until = now + self.random.randint(*self.options.stall_ns)
                continue
            packet, piece = self.server.packets[0]
            cost = cpl_cost(packet)
            if self.completion.available < cost:
                self.wake.clear()
                await self.wake.wait()
                continue
            self.server.packets.popleft()
            self.completion.consume(cost)
            await self._push_wait(packet)
            self.cpl_packets_sent += 1
            self.cpl_bytes_sent += len(piece[2])
            self.sent_pieces.append((piece[0], piece[1], len(piece[2]), piece[3], piece[4]))
            self.sent_times.append(self.now())
            # one packet per 2 ns keeps the Python side out of the way of the link
            await Timer(2, "ns")

    async def _serve_loop(self):
        from cocotb.triggers import Timer
        while True:
            await Timer(SERVE_INTERVAL_NS, "ns")
            if not self.up:
                continue
            if self.server.serve(self.now()):
                self.wake.set()
            if self.host.take_link_down():
                self.log.info("link: host model drops the link at %.0f ns", self.now())
                self.cocotb.start_soon(self.alert())

    # ------------------------------------------------------------------------
    # Register access
    # ------------------------------------------------------------------------

    async def _register_packet(self, packet, timeout_ns=REGISTER_READ_TIMEOUT_NS):
        """Send as soon as the link is up and a register credit is free."""
        from cocotb.triggers import Timer, First
        deadline = self.now() + timeout_ns
        while not self.up or self.register.available < 1:
            if self.now() > deadline:
                raise AssertionError(f"no register credit for {timeout_ns} ns "
                                     f"(granted {self.register.granted}, consumed "
                                     f"{self.register.consumed}, link up {self.up})")
            self.credit_change.clear()
            await First(self.credit_change.wait(), Timer(1000, "ns"))
        self.register.consume(1)
        await self._push_wait(packet)

    async def write(self, address, value):
        self.register_log.append((self.now(), "write", address, value))
        await self._register_packet(linkmodel.encode_packet(
            "RWR", "rx", register_address=address, data=value & 0xFFFFFFFF))

    async def read_status(self, address, timeout_ns=REGISTER_READ_TIMEOUT_NS):
        """(value, status) of a register read; status 1 is the RCPL error status."""
        from cocotb.triggers import Event, Timer, First
        tag = self.read_tag
        self.read_tag = (self.read_tag + 1) % 256
        event, result = Event(), []
        self.reads[tag] = (address, event, result)
        await self._register_packet(linkmodel.encode_packet(
            "RRD", "rx", read_tag=tag, register_address=address))
        await First(event.wait(), Timer(timeout_ns, "ns"))
        self.reads.pop(tag, None)
        if not result:
            raise AssertionError(f"register read of {address:#06x} (tag {tag}) not answered "
                                 f"in {timeout_ns} ns")
        if result[0] is None:
            raise AssertionError(f"register read of {address:#06x} lost to a link down")
        value, status = result[0]
        self.register_log.append((self.now(), "read", address, value))
        return value, status

    async def read(self, address):
        value, status = await self.read_status(address)
        if status:
            raise AssertionError(f"register read of {address:#06x} returned status {status}")
        return value

    # ------------------------------------------------------------------------
    # Receiving packets
    # ------------------------------------------------------------------------

    def _take_records(self):
        captured = int(self.sink.records_captured.value)
        if int(self.sink.overflow.value):
            self.fault("packet sink overflow in the harness")
        out = []
        while self.records_consumed < captured:
            record = self.records_consumed % self.sink_records
            first = int(self.sink.record_line[record].value)
            length = int(self.sink.record_bytes[record].value)
            flags = int(self.sink.record_flags[record].value)
            lines = -(-length // 64)
            data = b"".join(int(self.sink.line_data[(first + k) % self.sink_lines].value)
                            .to_bytes(64, "little") for k in range(lines))[:length]
            out.append((data, flags))
            self.records_consumed += 1
            self.sink.lines_consumed.value = first + lines
        self.sink.records_consumed.value = self.records_consumed
        return out

    async def _receive_loop(self):
        from cocotb.triggers import ValueChange
        while True:
            await ValueChange(self.sink.records_captured)
            for data, flags in self._take_records():
                self._dispatch(data, bool(flags & 1))

    def _dispatch(self, data, crc_ok):
        now = self.now()
        if self.trace:
            self.log.info("link: from adapter %s%s", data[:16].hex(), "" if crc_ok else " bad CRC")
        if not crc_ok:
            self.fault(f"packet with a bad CRC from the adapter: {data[:16].hex()}")
            return
        try:
            packet = linkmodel.decode_packet(data, "tx")
        except linkmodel.LinkError as error:
            self.fault(f"undecodable packet from the adapter ({error}): {data[:16].hex()}")
            return
        kind = packet["kind"]

        if kind == "MRD":
            read = ReadRequest(now, packet["tag"], packet["address"], packet["length"])
            try:
                check_read_request(read)
            except LinkFault as error:
                self.fault(str(error))
            self._check_epoch(read)
            self.requests.append(read)
            self.server.request(now, read)
        elif kind == "MWR":
            self.writes.append(PostedWrite(now, packet["address"], packet["data"]))
            if packet["address"] % 4:
                self.fault(f"MWR to {packet['address']:#x} is not dword aligned")
            self.host.post_write(packet["address"], packet["data"])
        elif kind == "RCPL":
            entry = self.reads.get(packet["read_tag"])
            if entry is None:
                self.fault(f"RCPL with unknown read tag {packet['read_tag']}")
                return
            entry[2].append((packet["data"], packet["status"]))
            entry[1].set()
        elif kind == "CRD":
            self.crd_seen += 1
            self.completion.grant(packet["completion_credits"])
            self.register.grant(packet["register_credits"])
            if self.completion.available > linkmodel.INITIAL_COMPLETION_CREDITS:
                self.fault(f"completion credits granted beyond the RX FIFO: "
                           f"{self.completion.available} available")
            if self.register.available > linkmodel.INITIAL_REGISTER_CREDITS:
                self.fault(f"register credits granted beyond the reserve: "
                           f"{self.register.available} available")
            self.wake.set()
            self.credit_change.set()
        else:
            self.fault(f"unexpected {kind} packet from the adapter after training")

    def _check_epoch(self, read):
        """One epoch per link session, one step further at every link down."""
        if self.session_epoch is None:
            if self.known_epoch is not None:
                want = (self.known_epoch + self.downs_since_known) % 8
                if read.epoch != want:
                    self.fault(f"MRD tag {read.tag:#05x} carries epoch {read.epoch} after "
                               f"{self.downs_since_known} link downs from epoch "
                               f"{self.known_epoch}, expected {want}")
            self.session_epoch = self.known_epoch = read.epoch
            self.downs_since_known = 0
        elif read.epoch != self.session_epoch:
            self.fault(f"MRD tag {read.tag:#05x} carries epoch {read.epoch} in a link session "
                       f"of epoch {self.session_epoch}")

    # ------------------------------------------------------------------------
    # Views
    # ------------------------------------------------------------------------

    def data_requests(self, port=None):
        return [r for r in self.requests if r.pool == linkmodel.POOL_DATA
                and (port is None or r.port == port)]

    @property
    def idle(self):
        return self.server.idle
