# ============================================================================
# engine.py : transaction-level model of the port send engine
# ============================================================================

from collections import deque
from dataclasses import dataclass, field, replace
from functools import partial

from . import codes, link, transport
from .descriptors import (DESCRIPTOR_BYTES, ChainWalk, Descriptor, WalkEntry, WalkError,
                          descriptor_address, status_entry)
from .packer import Packer
from .peer import PeerModel
from .rob import ProtocolError, Rob
from .splitter import (ADDRESS_MASK, HOST_BLOCK, FrameInfo, data_tag, descriptor_tag,
                       frame_count, frame_end, frame_remote_address, split_segment)

QUEUES = 16
WINDOW = 8
RETRY_LIMIT = 7
FETCH_DESCRIPTORS = 8
FETCH_BLOCK = 256
DESCRIPTOR_TAGS = 8
ACK_DELAY_FRAMES = 2
PSN_MASK = 0xFFFFFF
PSN_HALF = 1 << 23
MAX_STEPS = 5_000_000


class ModelError(Exception):
    pass


class _LinkDown(Exception):
    pass


# ----------------------------------------------------------------------------
# Queue records
# ----------------------------------------------------------------------------

@dataclass
class QueueContext:
    dest_mac: int = 0
    queue_pair: int = 0
    interrupt_address: int = 0
    interrupt_data: int = 0
    moderation: int = 0

    @property
    def threshold(self):
        return self.moderation & 0xFF

    @property
    def timer_ticks(self):
        return self.moderation >> 16 & 0xFFFF


@dataclass
class Window:
    table: int
    first_ptr: int
    last_ptr: int
    control: int
    context: QueueContext


@dataclass
class Work:
    request_id: int
    header: object
    remote_address: int
    remote_key: int
    message_length: int
    context: QueueContext
    records: list = field(default_factory=list)
    offset: int = 0
    gather: list = None
    outstanding: int = 0


@dataclass
class FramePlan:
    work: Work
    position: int
    index: int
    message_offset: int
    payload_length: int
    parts: list
    psn: int
    generation: int
    incarnation: int

    @property
    def message_last(self):
        return self.message_offset + self.payload_length == self.work.message_length


@dataclass
class PipelineFrame:
    queue: int
    work: Work
    plan: FramePlan
    info: FrameInfo
    requests: list
    replay_epoch: int
    incarnation: int
    partial: bool = False
    position: int = 0
    marker_issued: bool = False
    payload: bytearray = field(default_factory=bytearray)

    @property
    def issued(self):
        return self.position == len(self.requests) and (self.marker_issued or not self.partial)


@dataclass
class PendingError:
    code: int
    record: object
    at: int
    forced: bool = False
    context: QueueContext = None


@dataclass
class Fetch:
    address: int
    length: int
    data: bytearray
    count: int = 0
    status: int = 0

    @property
    def done(self):
        return self.status != 0 or self.count == self.length


class QueueState:
    def __init__(self, queue):
        self.queue = queue
        self.context = QueueContext()
        self.context_registers = QueueContext()
        self.window = None
        self.pending = None
        self.walk = None
        self.work = None
        self.last_record = None
        self.cache = {}
        self.generation = 0
        self.incarnation = 0
        self.new_generation_due = True
        self.frames = []
        self.acked = 0
        self.next_new = 0
        self.replay_next = 0
        self.sent_high = 0
        self.replay_epoch = 0
        self.retry_count = 0
        self.replay_unsent = False
        self.replays = 0
        self.error = None
        self.stopped = False
        self.error_code = 0
        self.start_rejected = False
        self.rejected = 0
        self.in_pipeline = 0
        self.completing = deque()
        self.done_keys = set()
        self.request_id = 0

        # interrupt moderation, from the latest accepted START
        self.moderation = QueueContext()
        self.held_interrupts = 0


# ----------------------------------------------------------------------------
# Link state shared by the ports
# ----------------------------------------------------------------------------

class LinkState:
    def __init__(self):
        self.epoch = 0
        self.ports = {}
        self.downs = 0
        self.stale_completions = 0
        self.causes = []

    def down(self, cause):
        self.downs += 1
        self.causes.append(cause)
        self.epoch = (self.epoch + 1) & 7
        for port in self.ports.values():
            port.fence()

    def route(self, pieces):
        for piece in pieces:
            tag, address_low, data, status, last = piece
            epoch, port, pool, slot = link.tag_decode(tag)
            if epoch != self.epoch:
                self.stale_completions += 1
                continue
            engine = self.ports.get(port)
            try:
                if engine is None:
                    raise ProtocolError(f"completion for port {port}, which is not modelled")
                engine.accept_piece(pool, slot, address_low, bytes(data), status)
            except ProtocolError as fault:
                self.down(f"unexpected completion: {fault}")
                raise _LinkDown() from fault


# ----------------------------------------------------------------------------
# Port engine
# ----------------------------------------------------------------------------

class PortEngine:
    def __init__(self, port, port_mac, memory, link_state=None, window=WINDOW,
                 retry_limit=RETRY_LIMIT, ack_delay=ACK_DELAY_FRAMES):
        self.port = port
        self.port_mac = port_mac
        self.memory = memory
        self.window = window
        self.retry_limit = retry_limit
        self.ack_delay = ack_delay
        self.link = link_state if link_state is not None else LinkState()
        self.link.ports[port] = self
        self.queues = [QueueState(q) for q in range(QUEUES)]
        self.host = None
        self.peer = PeerModel()
        self.parity_addresses = set()

        # datapath
        self.rob = Rob()
        self.packer = Packer()
        self.frame_fifo = deque()
        self.issuing = None
        self.slot_owner = {}
        self.fetches = {}
        self.descriptor_slot = 0
        self.grant = QUEUES - 1

        # transport
        self.acks_in_flight = deque()
        self.frames_sent = 0

        # observations
        self.frames = []
        self.sent = []
        self.requests = []
        self.status_writes = []
        self.interrupts = []
        self.host_writes = []
        self.counters = {"acks_dropped": 0, "acks_ignored": 0, "frames_dropped": 0,
                         "frames_aborted": 0, "replays": 0, "starts_rejected": 0,
                         "completion_timeouts": 0}

    # ------------------------------------------------------------------------
    # Register side
    # ------------------------------------------------------------------------

    def set_queue_context(self, queue, dest_mac, queue_pair, interrupt_address=0,
                          interrupt_data=0, moderation=0):
        self.queues[queue].context_registers = QueueContext(dest_mac, queue_pair,
                                                            interrupt_address, interrupt_data,
                                                            moderation & 0xFFFF00FF)

    def start(self, queue, table, first_ptr, last_ptr, control):
        state = self.queues[queue]
        window = Window(table, first_ptr & 0x7F, last_ptr & 0x7F, control & 3,
                        replace(state.context_registers))
        if self._running(state):
            if state.pending is None:
                state.pending = window
                state.start_rejected = False
                state.moderation = window.context
                return "pending"
            state.start_rejected = True
            state.rejected += 1
            self.counters["starts_rejected"] += 1
            return "rejected"
        state.start_rejected = False
        state.moderation = window.context
        self._begin(state, window, fresh=True)
        return "started"

    def queue_status(self, queue):
        state = self.queues[queue]
        return {"running": self._running(state), "pending": state.pending is not None,
                "stopped": state.stopped, "start_rejected": state.start_rejected,
                "error_code": state.error_code, "generation": state.generation,
                "next_psn": state.next_new & PSN_MASK, "replays": state.replays,
                "rejected": state.rejected, "held_interrupts": state.held_interrupts}

    def status_word(self, queue):
        status = self.queue_status(queue)
        return (int(status["running"]) | int(status["pending"]) << 1
                | int(status["stopped"]) << 2 | int(status["start_rejected"]) << 3
                | status["error_code"] << 8 | status["generation"] << 16)

    def inject_parity(self, address):
        """Corrupt the ROB copy of this host byte every time it is read."""
        self.parity_addresses.add(address)

    def _running(self, state):
        if state.stopped:
            return False
        return bool(state.walk is not None or state.work is not None
                    or state.acked < state.next_new or state.in_pipeline
                    or state.error is not None or state.completing)

    def _begin(self, state, window, fresh):
        if fresh and (state.stopped or state.new_generation_due):
            state.generation = (state.generation + 1) & 0xFF
            state.incarnation += 1
            state.frames = []
            state.acked = state.next_new = state.replay_next = state.sent_high = 0
            state.retry_count = 0
            state.replay_unsent = False
            state.replay_epoch += 1
            state.request_id = 0
            state.completing.clear()
            state.stopped = False
            state.error_code = 0
            state.new_generation_due = False
        state.window = window
        state.context = window.context
        state.walk = ChainWalk(window.table, window.first_ptr, window.last_ptr, window.control,
                               partial(self._fetch, state))
        state.cache.clear()
        state.done_keys.clear()
        state.last_record = None

    # ------------------------------------------------------------------------
    # Link down and reset
    # ------------------------------------------------------------------------

    def fence(self, code=codes.LINK_DOWN):
        for state in self.queues:
            if self._running(state) or state.pending is not None:
                state.stopped = True
                state.error_code = code
            state.new_generation_due = True
            state.pending = None
            state.walk = None
            state.work = None
            state.error = None
            state.cache.clear()
            state.completing.clear()
            state.in_pipeline = 0
            state.replay_epoch += 1
            state.held_interrupts = 0
        self.rob.flush()
        self.packer.flush()
        self.frame_fifo.clear()
        self.issuing = None
        self.slot_owner.clear()
        self.fetches.clear()
        self.acks_in_flight.clear()

    def reset(self, epoch=True):
        """Core reset: queues return to reset values, except that a running or pending queue
        reads STOPPED with code RESET.

        The generation of each queue is kept, and the next START opens a new one. A
        generation that restarted from its reset value could repeat the one the peer saw
        last, and the peer would then take the new PSN 0 as a duplicate and drop it.
        """
        was_running = [self._running(s) or s.pending is not None for s in self.queues]
        self.fence()
        if epoch:
            self.link.epoch = (self.link.epoch + 1) & 7
        old = self.queues
        self.queues = [QueueState(q) for q in range(QUEUES)]
        for state, previous, running in zip(self.queues, old, was_running):
            state.generation = previous.generation
            state.incarnation = previous.incarnation
            if running:
                state.stopped = True
                state.error_code = codes.RESET
        self.grant = QUEUES - 1
        self.descriptor_slot = 0

    # ------------------------------------------------------------------------
    # Host exchange
    # ------------------------------------------------------------------------

    def _exchange(self, requests):
        pieces = self.host.complete(requests)
        take = getattr(self.host, "take_link_down", None)
        if take is not None and take():
            self.link.down("link dropped by host")
            raise _LinkDown()
        self.link.route(pieces)
        return len(pieces)

    def _issue_request(self, tag, address, length):
        self.requests.append((tag, address, length))
        return tag, address, length

    def accept_piece(self, pool, slot, address_low, data, status):
        if pool == link.POOL_DESCRIPTOR:
            self._accept_descriptor_piece(slot, address_low, data, status)
            return
        if status:
            self.rob.error(slot, status)
            return
        self.rob.write_piece(slot, address_low, data)
        owner = self.slot_owner.get(slot)
        if owner is not None and self.parity_addresses:
            base = owner[2].address & ~(HOST_BLOCK - 1)
            for offset in range(len(data)):
                if base + address_low + offset in self.parity_addresses:
                    self.rob.corrupt(slot, address_low + offset)

    def _accept_descriptor_piece(self, slot, address_low, data, status):
        fetch = self.fetches.get(slot)
        if fetch is None or fetch.done:
            raise ProtocolError(f"descriptor slot {slot} has no outstanding fetch")
        if status:
            fetch.status = status
            return
        offset = address_low - fetch.address % HOST_BLOCK
        if offset < 0 or offset + len(data) > fetch.length or fetch.count + len(data) > fetch.length:
            raise ProtocolError(f"descriptor piece outside fetch slot {slot}")
        fetch.data[offset:offset + len(data)] = data
        fetch.count += len(data)

    # ------------------------------------------------------------------------
    # Descriptor fetch
    # ------------------------------------------------------------------------

    def _fetch_ranges(self, table, index, last_ptr):
        start = descriptor_address(table, index)
        room = (HOST_BLOCK - start % HOST_BLOCK) // DESCRIPTOR_BYTES
        if room == 0:
            # A descriptor across a 512-byte boundary is fetched alone, in two reads.
            first = HOST_BLOCK - start % HOST_BLOCK
            return 1, [(start, first), (start + first, DESCRIPTOR_BYTES - first)]
        # a fetch never crosses a 256-byte boundary, so its groups do not depend on where
        # the walk resumed
        room = min(room, (FETCH_BLOCK - start % FETCH_BLOCK) // DESCRIPTOR_BYTES)
        count = min(FETCH_DESCRIPTORS, last_ptr - index + 1, room)
        return count, [(start, DESCRIPTOR_BYTES * count)]

    def _fetch(self, state, table, index, last_ptr):
        key = (table, index)
        if key not in state.cache:
            count, ranges = self._fetch_ranges(table, index, last_ptr)
            slots, new = [], []
            for address, length in ranges:
                slot = self.descriptor_slot
                self.descriptor_slot = (slot + 1) % DESCRIPTOR_TAGS
                self.fetches[slot] = Fetch(address, length, bytearray(length))
                slots.append(slot)
                tag = descriptor_tag(self.link.epoch, self.port, slot)
                new.append(self._issue_request(tag, address, length))
            self._exchange(new)
            guard = 0
            while not all(self.fetches[s].done for s in slots):
                guard += 1
                if guard > 100_000:
                    raise ModelError("descriptor fetch never completed")
                self._exchange([])
            fetched = [self.fetches.pop(s) for s in slots]
            failed = any(f.status for f in fetched)
            data = b"".join(bytes(f.data) for f in fetched)
            for i in range(count):
                state.cache[(table, index + i)] = (
                    None if failed else
                    Descriptor.unpack(data[DESCRIPTOR_BYTES * i:DESCRIPTOR_BYTES * (i + 1)]))
        return state.cache.pop(key)

    # ------------------------------------------------------------------------
    # Walk and frame building
    # ------------------------------------------------------------------------

    def _walk_next(self, state, in_work):
        while state.walk is not None:
            entry = state.walk.next()
            if entry is not None:
                if isinstance(entry, WalkEntry):
                    state.last_record = entry.record
                return entry

            # chain end; a work request may not run on into the next START's chain
            state.walk = None
            if not in_work and state.pending is not None:
                window, state.pending = state.pending, None
                self._begin(state, window, fresh=False)
        return None

    def _open_work(self, state, entry):
        descriptor = entry.descriptor
        work = Work(state.request_id & 0xFF, entry.record, descriptor.remote_address,
                    descriptor.remote_key, descriptor.length, state.context,
                    records=[entry.record])
        state.request_id += 1
        return work

    def _build_frame(self, state):
        parts = []
        while True:
            work = state.work

            # header expected
            if work is None:
                entry = self._walk_next(state, in_work=False)
                if entry is None:
                    return None
                if isinstance(entry, WalkError):
                    return self._walk_error(state, entry.code, entry.record, parts)
                if not entry.descriptor.header:
                    return self._walk_error(state, codes.MISSING_HEADER, entry.record, parts)
                state.work = self._open_work(state, entry)
                continue

            # gather expected
            if work.gather is None:
                entry = self._walk_next(state, in_work=True)
                if entry is None:
                    return self._walk_error(state, codes.LENGTH_MISMATCH, state.last_record, parts)
                if isinstance(entry, WalkError):
                    return self._walk_error(state, entry.code, entry.record, parts)
                descriptor = entry.descriptor
                if descriptor.header or work.offset + descriptor.length > work.message_length:
                    return self._walk_error(state, codes.LENGTH_MISMATCH, entry.record, parts)
                work.gather = [descriptor.src, descriptor.length, entry.record]
                work.records.append(entry.record)

            # bytes up to the segment end or the frame end
            address, remaining, record = work.gather
            end = frame_end(work.offset, work.message_length)
            take = min(remaining, end - work.offset)
            parts.append((address, take, work.offset, record))
            work.offset += take
            work.gather = ([(address + take) & ADDRESS_MASK, remaining - take, record]
                           if remaining > take else None)
            if work.offset == end:
                if end == work.message_length:
                    state.work = None
                return self._plan(state, work, parts)

    def _plan(self, state, work, parts):
        offset = parts[0][2]
        position = len(state.frames)
        return FramePlan(work, position, offset // 4096, offset,
                         sum(part[1] for part in parts), parts, position & PSN_MASK,
                         state.generation, state.incarnation)

    def _walk_error(self, state, code, record, parts):
        work = state.work
        self._set_error(state, code, record, len(state.frames), drop_pipeline=False)
        if not parts:
            return None

        # The frame in progress is closed by an error slot so that it never leaves.
        plan = self._plan(state, work, parts)
        return ("partial", plan)

    # ------------------------------------------------------------------------
    # Scheduler and issue
    # ------------------------------------------------------------------------

    def _item(self, state, plan, partial_frame=False):
        work = plan.work
        requests = []
        for address, length, offset, record in plan.parts:
            for request in split_segment(address, length, offset, work.message_length):
                requests.append((request, record))
        info = FrameInfo(state.queue, frame_remote_address(work.remote_address, plan.message_offset),
                         work.remote_key, work.message_length, plan.message_offset,
                         plan.payload_length, work.context.dest_mac, work.context.queue_pair,
                         plan.generation, state.replay_epoch & 0xF, work.request_id)
        work.outstanding += 1
        state.in_pipeline += 1
        return PipelineFrame(state.queue, work, plan, info, requests, state.replay_epoch,
                             state.incarnation, partial=partial_frame)

    def _next_frame(self, state):
        if state.stopped:
            return None
        if state.replay_next < state.next_new:
            plan = state.frames[state.replay_next]
            state.replay_next += 1
            return self._item(state, plan)
        if state.error is not None or state.next_new - state.acked >= self.window:
            return None
        built = self._build_frame(state)
        if built is None:
            return None
        if isinstance(built, tuple):
            return self._item(state, built[1], partial_frame=True)
        state.frames.append(built)
        state.next_new += 1
        state.replay_next = state.next_new
        return self._item(state, built)

    def _schedule(self):
        for k in range(1, QUEUES + 1):
            queue = (self.grant + k) % QUEUES
            item = self._next_frame(self.queues[queue])
            if item is not None:
                self.grant = queue
                return item
        return None

    def _issue(self):
        new = []
        while True:
            if self.issuing is None:
                item = self._schedule()
                if item is None:
                    break
                self.issuing = item
                self.frame_fifo.append(item)
            if self.rob.full:
                break
            item = self.issuing
            if item.position < len(item.requests):
                request, record = item.requests[item.position]
                slot = self.rob.allocate(request.address, request.length, request.frame_last,
                                         item.queue)
                self.slot_owner[slot] = (item, record, request)
                tag = data_tag(self.link.epoch, self.port, slot)
                new.append(self._issue_request(tag, request.address, request.length))
                item.position += 1
            elif item.partial and not item.marker_issued:
                slot = self.rob.allocate_marker(item.queue)
                self.slot_owner[slot] = (item, None, None)
                item.marker_issued = True
            if item.issued:
                self.issuing = None
        return new

    # ------------------------------------------------------------------------
    # Retirement and transport
    # ------------------------------------------------------------------------

    def _retire(self):
        words = self.rob.retire()
        for word in words:
            item = self.slot_owner[word.slot][0]
            if word.slot_last:
                del self.slot_owner[word.slot]
            for beat in self.packer.push(word):
                item.payload += beat.data
                if beat.last:
                    if self.frame_fifo.popleft() is not item:
                        raise ModelError("frame order lost between ROB and transport")
                    self._transport(item, beat)
        return bool(words)

    def _transport(self, item, beat):
        state = self.queues[item.queue]
        item.work.outstanding -= 1
        state.in_pipeline -= 1
        if (item.incarnation != state.incarnation or state.stopped
                or item.replay_epoch != state.replay_epoch or item.partial):
            self.counters["frames_dropped"] += 1
            return
        if beat.abort:
            self.counters["frames_aborted"] += 1
            self._set_error(state, beat.error_code, item.work.header, item.plan.position,
                            context=item.work.context)
            return
        self._send(state, item)

    def _send(self, state, item):
        plan, work = item.plan, item.work
        expected = b"".join(self.memory.read(address, length)
                            for address, length, offset, record in plan.parts)
        if bytes(item.payload) != expected:
            raise ModelError(f"queue {state.queue} PSN {plan.psn}: payload differs from memory")

        frame = transport.data_frame(
            work.context.dest_mac, self.port_mac,
            transport.opcode_for(plan.index, frame_count(work.message_length)),
            plan.generation, work.context.queue_pair, self.port * QUEUES + state.queue,
            plan.psn, item.info.remote_address, work.remote_key, work.message_length,
            plan.message_offset, bytes(item.payload))
        self.frames.append(frame)
        self.sent.append({"queue": state.queue, "incarnation": plan.incarnation,
                          "position": plan.position, "generation": plan.generation,
                          "psn": plan.psn, "frame": frame})
        state.sent_high = max(state.sent_high, plan.position + 1)
        if plan.position == state.acked:
            state.replay_unsent = False
        self.frames_sent += 1
        for answer in self.peer.receive(frame):
            self.acks_in_flight.append((self.frames_sent + self.ack_delay, answer))

    # ------------------------------------------------------------------------
    # Acknowledgements and go-back-N
    # ------------------------------------------------------------------------

    def _deliver_acks(self, force):
        delivered = False
        while self.acks_in_flight and (force or self.acks_in_flight[0][0] <= self.frames_sent):
            self._receive_ack(self.acks_in_flight.popleft()[1])
            delivered = True
        return delivered

    def _psn_index(self, state, psn):
        delta = (psn - state.acked) & PSN_MASK
        if delta >= PSN_HALF:
            delta -= PSN_MASK + 1
        return state.acked + delta

    def _receive_ack(self, frame):
        fields = transport.parse_frame(frame)
        queue = fields["source_queue"] - self.port * QUEUES
        if (not fields["fcs_ok"] or fields["ethertype"] != transport.ETHERTYPE
                or fields["dest_mac"] != self.port_mac
                or fields["opcode"] not in (transport.ACK, transport.NAK)
                or not 0 <= queue < QUEUES):
            self.counters["acks_dropped"] += 1
            return
        state = self.queues[queue]
        if state.stopped or fields["generation"] != state.generation:
            self.counters["acks_ignored"] += 1
            return

        index = self._psn_index(state, fields["psn"])
        if fields["opcode"] == transport.ACK:
            if not self._advance(state, index + 1):
                self.counters["acks_ignored"] += 1
            return
        if not state.acked <= index < state.sent_high:
            self.counters["acks_ignored"] += 1
            return
        self._advance(state, index)
        self._replay(state)

    def _advance(self, state, upto):
        if upto <= state.acked or upto > state.sent_high:
            return False
        for plan in state.frames[state.acked:upto]:
            if plan.message_last:
                state.completing.append(plan.work)
        state.acked = upto
        state.retry_count = 0
        state.replay_next = max(state.replay_next, upto)
        return True

    def _replay(self, state):
        if state.stopped or state.acked >= state.next_new:
            return False

        # An expiry or NAK before a copy of the oldest frame has left since the
        # last replay asks for nothing, because that replay resends it anyway.
        if state.replay_unsent:
            return False
        if state.retry_count >= self.retry_limit:
            work = state.frames[state.acked].work
            self._set_error(state, codes.RETRY_LIMIT, work.header, state.acked, forced=True,
                            context=work.context)
            return True
        state.retry_count += 1
        state.replay_unsent = True
        state.replays += 1
        self.counters["replays"] += 1
        state.replay_epoch += 1
        state.replay_next = state.acked
        return True

    def _expire_timers(self):
        expired = False
        for state in self.queues:
            if state.stopped or (state.error is not None and state.error.forced):
                continue
            if state.acked < state.sent_high:
                expired |= self._replay(state)
        return expired

    # ------------------------------------------------------------------------
    # Errors, completion and write-back
    # ------------------------------------------------------------------------

    def _set_error(self, state, code, record, at, forced=False, drop_pipeline=True,
                   context=None):
        current = state.error
        if current is not None and (current.forced or (current.at <= at and not forced)):
            return
        state.error = PendingError(code, record, at, forced,
                                   context if context is not None else state.context)
        del state.frames[at:]
        state.next_new = min(state.next_new, at)
        state.replay_next = min(state.replay_next, at)
        state.sent_high = min(state.sent_high, at)
        state.walk = None
        state.work = None
        state.pending = None

        # After an abort the queue's frames still in the pipeline all lie beyond the
        # error, and after the retry limit none may leave, so the replay epoch drops them.
        if drop_pipeline:
            state.replay_epoch += 1

    def _post_write(self, state, address, value, kind):
        writer = getattr(self.host, "post_write", None)
        if writer is not None:
            writer(address, value)
        else:
            self.memory.write_dword(address, value)
        self.host_writes.append((kind, address, value, state.queue))
        (self.status_writes if kind == "status" else self.interrupts).append((address, value))

    def _interrupt(self, state, context):
        self._post_write(state, context.interrupt_address, context.interrupt_data, "interrupt")

    def _table_end_interrupt(self, state, context):
        threshold = state.moderation.threshold
        if threshold <= 1:
            state.held_interrupts = 0
            self._interrupt(state, context)
        elif state.held_interrupts + 1 < threshold:
            state.held_interrupts += 1
        else:
            state.held_interrupts = 0
            self._interrupt(state, state.moderation)

    def expire_interrupt_timers(self):
        """Every running moderation timer expires: each queue with held interrupts and a
        timer other than 0 writes one interrupt. The model keeps no time, so a scenario
        calls this where the adapter's timer has certainly run out."""
        written = False
        for state in self.queues:
            if state.held_interrupts and state.moderation.timer_ticks:
                state.held_interrupts = 0
                self._interrupt(state, state.moderation)
                written = True
        return written

    def _complete_work(self, state, work):
        for record in work.records:
            if record.done_all or record.last:
                self._post_write(state, record.status_address,
                                 status_entry(True, False, 0, record.desc_id), "status")
                state.done_keys.add(record.key)
            if record.last and not record.no_interrupt:
                self._table_end_interrupt(state, work.context)

    def _post_error(self, state):
        error, state.error = state.error, None
        state.stopped = True
        state.error_code = error.code
        state.new_generation_due = True
        state.pending = None
        state.walk = None
        state.work = None
        if error.record is not None:
            done = error.record.key in state.done_keys
            self._post_write(state, error.record.status_address,
                             status_entry(done, True, error.code, error.record.desc_id), "status")

            # The error interrupt is never held, and it ends any moderation in progress
            # even when the entry's table suppresses it.
            state.held_interrupts = 0
            if not error.record.no_interrupt:
                self._interrupt(state, error.context)

    def _finish(self):
        progress = False
        for state in self.queues:
            while state.completing and state.completing[0].outstanding == 0:
                self._complete_work(state, state.completing.popleft())
                progress = True
            error = state.error
            if (error is not None and state.in_pipeline == 0 and not state.completing
                    and (error.forced or state.acked >= error.at)):
                self._post_error(state)
                progress = True
        return progress

    # ------------------------------------------------------------------------
    # Run loop
    # ------------------------------------------------------------------------

    def step(self):
        try:
            progress = self._deliver_acks(False)
            new = self._issue()
            progress |= bool(new) | (self._exchange(new) > 0)
            progress |= self._retire()
            progress |= self._finish()
        except _LinkDown:
            progress = True
        return progress

    def idle_step(self):
        """Actions taken only when no port made progress: late ACKs, then timers."""
        try:
            if self._deliver_acks(True) or self._finish():
                return True
            return self._expire_timers()
        except _LinkDown:
            return True

    @property
    def waiting_on_host(self):
        return self.rob.in_use > 0 or bool(self.fetches)

    def run(self, host, peer=None, max_steps=MAX_STEPS):
        self.host = host
        if peer is not None:
            self.peer = peer
        run_ports([self], host, max_steps)

    # ------------------------------------------------------------------------
    # Views
    # ------------------------------------------------------------------------

    def frames_by_queue(self):
        """Distinct frames of each queue in generation and PSN order."""
        views = {}
        for record in self.sent:
            frames = views.setdefault(record["queue"], {})
            key = (record["incarnation"], record["position"])
            if key in frames and frames[key] != record["frame"]:
                raise ModelError(f"queue {record['queue']} PSN {record['psn']} resent with other bytes")
            frames[key] = record["frame"]
        return {queue: [frames[key] for key in sorted(frames)] for queue, frames in sorted(views.items())}

    def writes_by_queue(self):
        """Posted writes of each queue, as (kind, address, value), in issue order."""
        views = {}
        for kind, address, value, queue in self.host_writes:
            views.setdefault(queue, []).append((kind, address, value))
        return dict(sorted(views.items()))

    def frame_records(self):
        """(queue, generation, psn, frame) of every distinct frame, per queue in PSN order."""
        out, seen = [], set()
        for record in sorted(self.sent, key=lambda r: (r["queue"], r["incarnation"], r["position"])):
            key = (record["queue"], record["incarnation"], record["position"])
            if key not in seen:
                seen.add(key)
                out.append((record["queue"], record["generation"], record["psn"], record["frame"]))
        return out


# ----------------------------------------------------------------------------
# Several ports on one link
# ----------------------------------------------------------------------------

def run_ports(ports, host, max_steps=MAX_STEPS):
    for port in ports:
        port.host = host
    link_state = ports[0].link
    for _ in range(max_steps):
        if any([port.step() for port in ports]):
            continue
        if getattr(host, "busy", False):
            continue
        if any([port.idle_step() for port in ports]):
            continue
        if any(port.waiting_on_host for port in ports):
            # Nothing will ever answer these reads, so the completion timeout fires.
            for port in ports:
                port.counters["completion_timeouts"] += int(port.waiting_on_host)
            link_state.down("completion timeout")
            continue
        return
    raise ModelError("model made no progress towards idle")


class Adapter:
    def __init__(self, memory, port_macs):
        macs = dict(enumerate(port_macs)) if isinstance(port_macs, (list, tuple)) else port_macs
        self.memory = memory
        self.link = LinkState()
        self.ports = {port: PortEngine(port, mac, memory, self.link) for port, mac in macs.items()}

    def run(self, host, peers=None, max_steps=MAX_STEPS):
        for port, engine in self.ports.items():
            if peers and port in peers:
                engine.peer = peers[port]
        run_ports(list(self.ports.values()), host, max_steps)

    def reset(self):
        self.link.epoch = (self.link.epoch + 1) & 7
        for engine in self.ports.values():
            engine.reset(epoch=False)

    def expire_interrupt_timers(self):
        return any([engine.expire_interrupt_timers() for engine in self.ports.values()])
