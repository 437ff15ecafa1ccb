# ============================================================================
# desc_models.py : host, router, splitter and transport models for desc tests
# ============================================================================

import random
import struct

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import FallingEdge, RisingEdge

MAGIC = 0xAD4B
FRAME = 4096

ERROR_NONE = 0x00
BAD_MAGIC = 0x01
ZERO_LENGTH = 0x02
LENGTH_MISMATCH = 0x03
MISSING_HEADER = 0x04
CHAIN_LOOP = 0x05
BAD_POINTER = 0x06
READ_ERROR = 0x07
PARITY = 0x09
RETRY_LIMIT = 0x0A
DESC_READ_ERROR = 0x08
LINK_DOWN = 0x0B
RESET_CODE = 0x0C


# ----------------------------------------------------------------------------
# Host memory and descriptor layout
# ----------------------------------------------------------------------------
class Memory:
    def __init__(self):
        self.bytes = {}

    def write(self, address, data):
        for i, b in enumerate(data):
            self.bytes[address + i] = b

    def read(self, address, length):
        return bytes(self.bytes.get(address + i, 0) for i in range(length))


def descriptor(src=0, dest=0, length=0, header=False, next_valid=False,
               next_no_interrupt=False, next_done_all=False, next_last=0,
               desc_id=0, next_table=0, magic=MAGIC):
    length_word = ((length & 0x0FFFFFFF) | (int(header) << 28) | (int(next_done_all) << 29)
                   | (int(next_no_interrupt) << 30) | (int(next_valid) << 31))
    id_word = (magic << 16) | ((next_last & 0xFF) << 8) | (desc_id & 0x7F)
    return struct.pack("<QQIIQ", src, dest, length_word, id_word, next_table)


def unpack(data):
    src, dest, length_word, id_word, next_table = struct.unpack("<QQIIQ", data)
    return {
        "src": src, "dest": dest, "length": length_word & 0x0FFFFFFF,
        "header": bool(length_word >> 28 & 1), "next_done_all": bool(length_word >> 29 & 1),
        "next_no_interrupt": bool(length_word >> 30 & 1), "next_valid": bool(length_word >> 31),
        "magic": id_word >> 16, "next_last": id_word >> 8 & 0xFF, "id": id_word & 0x7F,
        "next_table": next_table,
    }


def write_table(memory, base, descriptors):
    for i, d in enumerate(descriptors):
        memory.write(base + 0x200 + 32 * i, d)


def fetch_chunk_start(base, first, index):
    # fetch boundaries follow from FIRST_PTR alone: up to the next 256-byte boundary
    start = first
    while True:
        address = base + 0x200 + 32 * start
        length = 8 - (address >> 5 & 7)
        if start <= index < start + length:
            return start, length
        start += length


# ----------------------------------------------------------------------------
# Reference walk of one START
# ----------------------------------------------------------------------------
def reference_walk(memory, table, first, last, control, error_ranges=()):
    """Commands, work requests and the error a START must produce."""
    def read_fails(base, tfirst, index):
        start, length = fetch_chunk_start(base, tfirst, index)
        lo = base + 0x200 + 32 * start
        hi = lo + 32 * length
        return any(lo < e_hi and e_lo < hi for e_lo, e_hi in error_ranges)

    t_base, t_first, t_last, t_ctl = table, first, last, control
    index = first
    checkpoint, power, hops = table, 1, 1
    commands, work_requests = [], []
    headers = 0
    current = None
    message_length = message_offset = 0
    last_byte = None  # the filler rereads the first byte of the last command
    error = None

    def close_frame():
        if current is not None and message_offset % FRAME != 0 and last_byte is not None:
            commands.append((last_byte, 1, message_offset, message_offset + 1))

    while True:
        if read_fails(t_base, t_first, index):
            close_frame()
            error = (DESC_READ_ERROR, t_base, index, 0, t_ctl, False)
            break
        d = unpack(memory.read(t_base + 0x200 + 32 * index, 32))
        at_last = index == t_last
        in_wr = current is not None
        code = ERROR_NONE
        walk_code = ERROR_NONE
        if at_last and d["next_valid"] and d["magic"] == MAGIC:
            n = d["next_table"]
            if n == checkpoint:
                walk_code = CHAIN_LOOP
            elif n & 31 or d["next_last"] > 127:
                walk_code = BAD_POINTER
            else:
                if hops == power:
                    checkpoint, power, hops = n, power * 2, 1
                else:
                    hops += 1
        if d["magic"] != MAGIC:
            code = BAD_MAGIC
        elif d["length"] == 0:
            code = ZERO_LENGTH
        elif d["header"] and in_wr:
            code = LENGTH_MISMATCH
        elif not d["header"] and not in_wr:
            code = MISSING_HEADER
        elif not d["header"] and message_offset + d["length"] > message_length:
            code = LENGTH_MISMATCH
        elif at_last and not d["next_valid"] and (
                d["header"] or message_offset + d["length"] != message_length):
            code = LENGTH_MISMATCH
        if code != ERROR_NONE:
            close_frame()
            error = (code, t_base, index, d["id"], t_ctl, False)
            break

        entry = (t_base, index, d["id"], t_ctl, t_last)
        if d["header"]:
            headers += 1
            current = {"descs": [entry], "length": d["length"], "remote": d["dest"],
                       "key": d["src"] & 0xFFFFFFFF}
            message_length, message_offset = d["length"], 0
        else:
            current["descs"].append(entry)
            offset = 0
            while offset < d["length"]:
                frame_end = min((message_offset // FRAME + 1) * FRAME, message_length)
                take = min(d["length"] - offset, frame_end - message_offset)
                commands.append((d["src"] + offset, d["length"] - offset, message_offset,
                                 message_length))
                last_byte = d["src"] + offset
                offset += take
                message_offset += take
            if message_offset == message_length:
                work_requests.append(current)
                current = None
        # a walk error is reported at the linking descriptor after its own transfer, with
        # DONE set too when its work request completed there
        if walk_code != ERROR_NONE:
            close_frame()
            error = (walk_code, t_base, index, d["id"], t_ctl, current is None)
            break
        if at_last:
            if d["next_valid"]:
                t_base, t_first, t_last = d["next_table"], 0, d["next_last"]
                t_ctl = (int(d["next_no_interrupt"]) << 1) | int(d["next_done_all"])
                index = 0
            else:
                break
        else:
            index += 1
    return {"commands": commands, "work_requests": work_requests, "error": error,
            "headers": headers}


def expected_writes(work_requests, completed, error, interrupt_addr, interrupt_data):
    """Posted writes of one queue, in order, for the completed work requests."""
    writes = []
    for n, wr in enumerate(work_requests):
        if n not in completed:
            continue
        for base, index, desc_id, ctl, last in wr["descs"]:
            if ctl & 1 or index == last:
                writes.append((base + 4 * index, desc_id << 16 | 1))
            if index == last and not ctl & 2:
                writes.append((interrupt_addr, interrupt_data))
    if error is not None:
        code, base, index, desc_id, ctl, done = error
        writes.append((base + 4 * index, desc_id << 16 | code << 8 | 2 | int(done)))
        if not ctl & 2:
            writes.append((interrupt_addr, interrupt_data))
    return writes


# ----------------------------------------------------------------------------
# Environment
# ----------------------------------------------------------------------------
def value(signal):
    return int(signal.value)


class Environment:
    def __init__(self, dut, seed=1, cut="random", host_delay=(20, 120), frame_delay=(20, 80),
                 ready_rate=0.8):
        self.dut = dut
        self.random = random.Random(seed)
        self.memory = Memory()
        self.cut = cut
        self.host_delay = host_delay
        self.frame_delay = frame_delay
        self.ready_rate = ready_rate
        self.cycle = 0
        self.reads = []
        self.writes = []
        self.commands = {q: [] for q in range(16)}
        self.frames = []
        self.frame_done = []
        self.pending_pieces = []
        self.router_items = []
        self.error_ranges = []
        self.protocol_errors = 0
        self.responses = []
        self.open_frames = {}
        self.reg_dones = 0
        self.tables = []
        self.unacknowledged = {}
        self.mgmt_accesses = []
        self.counter_accesses = []
        self.dropped = []
        self.window = 8
        # frame errors: queue -> {frame number: code}; READ_ERROR and PARITY abort the frame
        # and are reported at once, RETRY_LIMIT is reported when the frame is the oldest
        self.frame_errors = {}
        self.frame_numbers = {}
        # reports held back while set, then given one a cycle
        self.report_hold = False
        # completions of the write-back re-read (descriptor slot 7) held back while set
        self.reread_hold = False
        self.transport_stops = {}
        # go-back-N transport (gbn=True): PSNs, a peer that loses the PSNs in lose once
        # and NAKs a gap, ACKs after ack_delay, ACKs lost from ack_hold[(q, psn)] until one
        # late cumulative ACK, a timer, and replay requests to the unit
        self.gbn = False
        self.lose = set()
        self.ack_hold = {}
        self.ack_delay = 40
        self.timer = 4000
        self.open_commands = {}
        # work request of each frame label, counted from the unit's accepted headers
        self.work_next = {}
        self.work_of_label = {}
        self.label_high = {}
        self.report_cycles = []
        self.aborted = []
        # frame cancels of the unit, one per queue: queue -> (label, epoch)
        self.cancels = {}
        self.cancelled = []
        self.delivered = {}
        self.replays = []
        self.gbn_pending = False
        # race tests: a fixed delay for chosen frames (queue, frame number), replay requests
        # that change no transport state (cycle -> (queue, PSN)), and queues whose go-back-N
        # state the transport forgets, as at a link down
        self.frame_delays = {}
        self.stray_replays = {}
        self.stray_sent = []
        # q: [(queue, psn, delay), ...], cumulative ACKs taken delay cycles after q's next
        # replay request, once; a delay of 0 is taken in the cycle of the request, before it
        self.acks_after_replay = {}
        self.forget = set()
        # one data read per segment command, returned in issue order after data_delay; a
        # read marked dropped (its slot emptied by a fence) returns without a report
        self.data_reads = []
        self.data_delay = host_delay[1]
        # a port has 64 tags, which bounds the reads of one queue that the unit counts
        self.reads_out = {}
        # first write of a frame count across zero, which fails the test unless a test
        # clears frame_count_fatal to check the outcome itself
        self.frame_count_fault = None
        self.frame_count_fatal = True

    async def begin(self):
        dut = self.dut
        cocotb.start_soon(Clock(dut.clk, 10, unit="ns").start())
        for name in ("reg_request_valid", "reg_request_write", "reg_request_address",
                     "reg_request_data", "reg_request_tag", "link_down", "cpl_write_valid",
                     "cpl_write_pool", "cpl_write_slot", "cpl_write_word", "cpl_write_data",
                     "cpl_write_enable", "cpl_piece_valid", "cpl_piece_pool", "cpl_piece_slot",
                     "cpl_piece_bytes", "cpl_piece_status", "host_request_ready",
                     "segment_ready", "response_valid", "response_consumed",
                     "response_frame_end", "frame_done_valid", "frame_done_queue",
                     "frame_done_request_id", "frame_done_message_last", "frame_done_error",
                     "port_rx_reset", "link_epoch", "link_down_cause", "mgmt_request_ready",
                     "mgmt_response_valid", "mgmt_response_data", "mgmt_response_error",
                     "counter_request_ready", "counter_response_valid", "counter_response_data",
                     "counter_response_error", "replay_valid", "replay_queue", "replay_psn",
                     "read_issued_valid", "read_issued_queue", "read_returned_valid",
                     "read_returned_queue"):
            getattr(dut, name).value = 0
        dut.reg_response_ready.value = 1
        dut.link_up.value = 1
        await self.board_reset()
        for task in (self.clock_count, self.host, self.router, self.splitter, self.transport,
                     self.monitor, self.management, self.counters, self.data_returns,
                     self.frame_count_check):
            cocotb.start_soon(task())
        # the register RAM is cleared for 1,024 cycles after reset
        await self.cycles(1100)

    async def board_reset(self):
        """A board reset asserts the core reset and the board reset level together."""
        dut = self.dut
        dut.reset.value = 1
        dut.board_reset.value = 1
        for _ in range(5):
            await RisingEdge(dut.clk)
        await FallingEdge(dut.clk)
        dut.board_reset.value = 0
        dut.reset.value = 0

    async def cycles(self, n):
        for _ in range(n):
            await FallingEdge(self.dut.clk)

    async def clock_count(self):
        while True:
            await FallingEdge(self.dut.clk)
            self.cycle += 1

    async def monitor(self):
        dut = self.dut
        while True:
            await FallingEdge(dut.clk)
            if value(dut.protocol_error):
                self.protocol_errors += 1
            if value(dut.reg_done):
                self.reg_dones += 1

    async def frame_count_check(self):
        """Fails the test at the first write of a queue's frame count across zero, or only
        records it when frame_count_fatal is clear."""
        dut = self.dut
        if value(dut.frame_count_wrapped) == 0:
            await RisingEdge(dut.frame_count_wrapped)
        await FallingEdge(dut.clk)
        paths = {1: "filler drop", 2: "cancel at the filler's response",
                 3: "write below zero", 4: "write past 127"}
        path = value(dut.frame_count_path)
        self.frame_count_fault = (
            f"queue {value(dut.frame_count_queue)}: frame count written from "
            f"{value(dut.frame_count_before)} to {value(dut.frame_count_after)} by the "
            f"{paths.get(path, path)} in state {value(dut.frame_count_state)} at cycle "
            f"{self.cycle}")
        if self.frame_count_fatal:
            raise AssertionError(self.frame_count_fault)

    # ------------------------------------------------------------------------
    # Host requests and completions
    # ------------------------------------------------------------------------
    async def host(self):
        dut = self.dut
        while True:
            await FallingEdge(dut.clk)
            # ready driven now is sampled with valid at the next rising edge
            ready = int(self.random.random() < self.ready_rate)
            dut.host_request_ready.value = ready
            if value(dut.host_request_valid) and ready:
                tag = value(dut.host_request_tag)
                address = value(dut.host_request_address)
                if value(dut.host_request_write):
                    self.writes.append((address, value(dut.host_request_data), self.cycle))
                else:
                    length = value(dut.host_request_length)
                    self.reads.append((tag, address, length, self.cycle))
                    self.schedule_completion(tag, address, length)

    def schedule_completion(self, tag, address, length):
        due = self.cycle + self.random.randint(*self.host_delay)
        failed = any(address < hi and lo < address + length for lo, hi in self.error_ranges)
        if failed:
            self.pending_pieces.append((due, tag, address, 0, 1, b""))
            return
        cuts = [0, length]
        if self.cut == "random":
            for _ in range(self.random.randint(0, 4)):
                cuts.append(self.random.randint(1, length - 1) if length > 1 else 0)
        elif self.cut == "64":
            cuts += [a - address for a in range((address // 64 + 1) * 64, address + length, 64)]
        cuts = sorted(set(cuts))
        for lo, hi in zip(cuts, cuts[1:]):
            data = self.memory.read(address + lo, hi - lo)
            self.pending_pieces.append((due + self.random.randint(0, 30), tag, address + lo,
                                        hi - lo, 0, data))

    async def router(self):
        dut = self.dut
        while True:
            await FallingEdge(dut.clk)
            dut.cpl_write_valid.value = 0
            dut.cpl_piece_valid.value = 0
            if not self.router_items:
                ready = [p for p in self.pending_pieces if p[0] <= self.cycle and
                         not (self.reread_hold and p[1] & 0x7F == 0x47)]
                if ready:
                    piece = self.random.choice(ready)
                    self.pending_pieces.remove(piece)
                    self.router_items = self.piece_items(piece)
            if self.router_items:
                item = self.router_items.pop(0)
                # the router drops completions of an older link epoch
                if item[1] >> 9 != value(dut.link_epoch):
                    continue
                if item[0] == "write":
                    _, tag, word, data, enable = item
                    dut.cpl_write_valid.value = 1
                    dut.cpl_write_pool.value = tag >> 6 & 1
                    dut.cpl_write_slot.value = tag & 63
                    dut.cpl_write_word.value = word
                    dut.cpl_write_data.value = data
                    dut.cpl_write_enable.value = enable
                else:
                    _, tag, length, status = item
                    dut.cpl_piece_valid.value = 1
                    dut.cpl_piece_pool.value = tag >> 6 & 1
                    dut.cpl_piece_slot.value = tag & 63
                    dut.cpl_piece_bytes.value = length
                    dut.cpl_piece_status.value = status

    @staticmethod
    def piece_items(piece):
        _, tag, address, length, status, data = piece
        items = []
        a = address
        while a < address + length:
            word = a >> 4
            end = min((word + 1) * 16, address + length)
            value_bytes = bytearray(16)
            enable = 0
            for b in range(a, end):
                value_bytes[b & 15] = data[b - address]
                enable |= 1 << (b & 15)
            items.append(("write", tag, word & 31, int.from_bytes(value_bytes, "little"), enable))
            a = end
        items.append(("piece", tag, length, status))
        return items

    # ------------------------------------------------------------------------
    # Splitter and transport
    # ------------------------------------------------------------------------
    async def splitter(self):
        dut = self.dut
        respond_at = None
        response = None
        engine = dut.port0.engine
        while True:
            await FallingEdge(dut.clk)
            dut.response_valid.value = 0
            dut.read_issued_valid.value = 0
            if value(dut.reset):
                self.work_next.clear()
                self.work_of_label.clear()
            elif value(engine.header_taken):
                h = value(engine.frame_queue)
                self.work_next[h] = self.work_next.get(h, 0) + 1
            if respond_at is not None and self.cycle >= respond_at:
                dut.response_valid.value = 1
                dut.response_consumed.value = response[0]
                dut.response_frame_end.value = response[1]
                respond_at = None
            ready = int(respond_at is None and self.random.random() < self.ready_rate)
            dut.segment_ready.value = ready
            if value(dut.segment_valid) and ready:
                q = value(dut.segment_queue)
                address = value(dut.segment_address)
                length = value(dut.segment_length)
                offset = value(dut.segment_message_offset)
                total = value(dut.segment_message_length)
                label = value(dut.segment_request_id)
                epoch = value(dut.segment_replay_epoch)
                generation = value(dut.segment_generation)
                self.commands[q].append((address, length, offset, total))
                # A frame commanded again after a replay keeps its label and work request,
                # and the unit resumes numbering after it.
                labels = self.work_of_label.setdefault(q, {})
                if q not in self.open_frames:
                    high = self.label_high.get(q)
                    if label in labels and high is not None and (high - label) % 256 < 16:
                        self.work_next[q] = labels[label] + 1
                    else:
                        labels[label] = self.work_next.get(q, 0) - 1
                        self.label_high[q] = label
                request_id = labels[label]
                dut.read_issued_valid.value = 1
                dut.read_issued_queue.value = q
                self.reads_out[q] = self.reads_out.get(q, 0) + 1
                assert self.reads_out[q] <= 64, f"queue {q} has more than 64 data reads out"
                self.data_reads.append({"queue": q, "request_id": request_id,
                                        "issued": self.cycle, "returned": None})
                frame_end = min((offset // FRAME + 1) * FRAME, total)
                take = min(length, frame_end - offset)
                ends = offset + take == frame_end
                if q not in self.open_frames:
                    self.open_frames[q] = epoch
                    self.open_commands[q] = []
                    self.unacknowledged[q] = self.unacknowledged.get(q, 0) + 1
                    # a replayed frame is counted again here, so the bound is checked only
                    # without replays
                    assert self.gbn or self.unacknowledged[q] <= self.window, \
                        f"queue {q} has more than WINDOW frames unacknowledged"
                self.open_commands[q].append((address, length, offset, total))
                if ends:
                    number = self.frame_numbers.get(q, 0)
                    self.frame_numbers[q] = number + 1
                    code = self.frame_errors.get(q, {}).get(number, 0)
                    frame = {"queue": q, "request_id": request_id, "label": label,
                             "number": number,
                             "last": offset + take == total,
                             "epoch": self.open_frames.pop(q),
                             "generation": generation, "error": code,
                             "commands": self.open_commands.pop(q),
                             "due": self.cycle + self.frame_delays.get(
                                 (q, number), self.random.randint(*self.frame_delay))}
                    if code in (READ_ERROR, PARITY) and not self.gbn:
                        frame["due"] = self.cycle + 2
                        self.frames.insert(0, frame)
                    else:
                        self.frames.append(frame)
                response = (take, int(ends))
                respond_at = self.cycle + self.random.randint(1, 6)

    async def data_returns(self):
        dut = self.dut
        position = 0
        while True:
            await FallingEdge(dut.clk)
            dut.read_returned_valid.value = 0
            if position < len(self.data_reads):
                read = self.data_reads[position]
                if read.get("dropped"):
                    read["returned"] = self.cycle
                    self.reads_out[read["queue"]] -= 1
                    position += 1
                elif self.cycle >= read["issued"] + self.data_delay:
                    read["returned"] = self.cycle
                    self.reads_out[read["queue"]] -= 1
                    dut.read_returned_valid.value = 1
                    dut.read_returned_queue.value = read["queue"]
                    position += 1

    def take_cancel(self):
        dut = self.dut
        if value(dut.link_down):
            self.cancels.clear()
        if value(dut.cancel_valid):
            self.cancels[value(dut.cancel_queue)] = (value(dut.cancel_request_id),
                                                     value(dut.cancel_epoch))

    def cancel_hit(self, frame):
        """A frame whose label and epoch match its queue's cancel uses it up and is dropped."""
        if self.cancels.get(frame["queue"]) != (frame["label"], frame["epoch"]):
            return False
        del self.cancels[frame["queue"]]
        self.cancelled.append(frame)
        return True

    async def transport(self):
        # a frame of a stale replay epoch or a cancelled one is dropped and never reported
        if self.gbn:
            await self.transport_gbn()
        dut = self.dut
        while True:
            await FallingEdge(dut.clk)
            dut.frame_done_valid.value = 0
            self.take_cancel()
            if self.frames and self.frames[0]["due"] <= self.cycle and not self.report_hold:
                frame = self.frames.pop(0)
                q = frame["queue"]
                self.unacknowledged[q] -= 1
                epoch_now = value(dut.queue_replay_epoch) >> (4 * q) & 15
                error = frame.get("error", 0)
                if self.cancel_hit(frame) or epoch_now != frame["epoch"]:
                    self.dropped.append(frame)
                    continue
                # after an abort or a retry-limit stop at frame n, the frames after n are
                # dropped and the ones before n are still reported
                stop = self.transport_stops.get((q, frame["generation"]))
                if stop is not None and frame["number"] > stop:
                    self.dropped.append(frame)
                    continue
                if error:
                    self.transport_stops[(q, frame["generation"])] = \
                        frame["number"] if stop is None else min(stop, frame["number"])
                dut.frame_done_valid.value = 1
                dut.frame_done_queue.value = q
                dut.frame_done_request_id.value = frame["label"]
                dut.frame_done_message_last.value = int(frame["last"])
                dut.frame_done_error.value = error
                self.frame_done.append((q, frame["request_id"], frame["last"], error))

    async def transport_gbn(self):
        """Go-back-N sender and peer, after the transport unit's rules (Sections 7.4, 7.5)."""
        dut = self.dut
        state = {}
        events = []
        reports = []

        def queue_state(q):
            return state.setdefault(q, {"oldest": 0, "next": 0, "high": 0, "skip": 0,
                                        "records": {}, "drop": None, "deadline": None,
                                        "expected": 0, "nak_sent": False})

        def acknowledge(q, count):
            s = queue_state(q)
            if count <= 0 or count > s["high"]:
                return False
            for k in range(count):
                frame = s["records"].pop(s["oldest"] + k)
                reports.append(frame)
            s["oldest"] += count
            s["high"] -= count
            if s["next"] >= count:
                s["next"] -= count
            else:
                s["skip"] += count - s["next"]
                s["next"] = 0
            s["deadline"] = self.cycle + self.timer if s["high"] else None
            return True

        def replay(q):
            s = queue_state(q)
            epoch = value(dut.queue_replay_epoch) >> (4 * q) & 15
            s["next"], s["skip"], s["drop"] = 0, 0, epoch
            s["deadline"] = self.cycle + self.timer
            self.replays.append((self.cycle, q, s["oldest"]))
            events.append((self.cycle, "replay", q, s["oldest"]))
            for queue, psn, delay in self.acks_after_replay.pop(q, []):
                if delay:
                    events.append((self.cycle + delay, "ack", queue, psn))
                else:
                    events.insert(0, (self.cycle, "ack", queue, psn))

        while True:
            await FallingEdge(dut.clk)
            dut.frame_done_valid.value = 0
            dut.replay_valid.value = 0
            for q in list(self.forget):
                state.pop(q, None)
                events[:] = [e for e in events if e[2] != q]
                reports[:] = [r for r in reports if r["queue"] != q]
            self.forget.clear()
            self.take_cancel()
            for q, s in state.items():
                if s["drop"] is not None and value(dut.queue_replay_epoch) >> (4 * q) & 15 != s["drop"]:
                    s["drop"] = None

            # framer: stale and skipped frames are dropped without a PSN
            if self.frames and self.frames[0]["due"] <= self.cycle:
                frame = self.frames.pop(0)
                q = frame["queue"]
                s = queue_state(q)
                self.unacknowledged[q] -= 1
                epoch_now = value(dut.queue_replay_epoch) >> (4 * q) & 15
                if self.cancel_hit(frame) or epoch_now != frame["epoch"] \
                        or s["drop"] == frame["epoch"]:
                    self.dropped.append(frame)
                elif s["skip"]:
                    s["skip"] -= 1
                    self.dropped.append(frame)
                elif s.get("closed") is not None and s["oldest"] + s["next"] >= s["closed"]:
                    self.dropped.append(frame)
                elif frame["error"] in (READ_ERROR, PARITY):
                    # an abort closes the queue at its PSN and is reported at once, and
                    # the frames below it keep their timer
                    psn = s["oldest"] + s["next"]
                    s["next"] += 1
                    s["closed"] = psn
                    s["high"] = min(s["high"], psn - s["oldest"])
                    if not s["high"]:
                        s["deadline"] = None
                    self.aborted.append((self.cycle, q, psn))
                    reports.insert(0, dict(frame, report_error=frame["error"]))
                else:
                    psn = s["oldest"] + s["next"]
                    s["next"] += 1
                    s["high"] = max(s["high"], s["next"])
                    s["records"][psn] = frame
                    if s["deadline"] is None:
                        s["deadline"] = self.cycle + self.timer
                    if (q, psn) in self.lose:
                        self.lose.discard((q, psn))
                    else:
                        events.append((self.cycle + self.ack_delay // 2, "deliver", q, psn))

            # peer and ACKs
            requested = False
            for event in [e for e in events if e[0] <= self.cycle]:
                events.remove(event)
                _, kind, q, psn = event
                s = queue_state(q)
                if kind == "deliver":
                    if psn == s["expected"]:
                        self.delivered.setdefault(q, []).append(s["records"].get(psn))
                        s["expected"] += 1
                        s["nak_sent"] = False
                        if (q, psn) in self.ack_hold:
                            # ACKs from here on are lost until one late cumulative ACK
                            s["hold_until"] = self.cycle + self.ack_hold.pop((q, psn))
                            events.append((s["hold_until"], "release", q, 0))
                        if self.cycle >= s.get("hold_until", 0):
                            events.append((self.cycle + self.ack_delay // 2, "ack", q, psn))
                    elif psn > s["expected"] and not s["nak_sent"]:
                        s["nak_sent"] = True
                        events.append((self.cycle + self.ack_delay // 2, "nak", q, s["expected"]))
                    elif psn < s["expected"]:
                        events.append((self.cycle + self.ack_delay // 2, "ack", q, s["expected"] - 1))
                elif kind == "ack":
                    acknowledge(q, psn - s["oldest"] + 1)
                elif kind == "release":
                    events.append((self.cycle, "ack", q, s["expected"] - 1))
                elif kind == "nak":
                    if s["oldest"] <= psn < s["oldest"] + s["high"]:
                        acknowledge(q, psn - s["oldest"])
                        replay(q)
                elif kind == "replay":
                    requested = True
                    dut.replay_valid.value = 1
                    dut.replay_queue.value = q
                    dut.replay_psn.value = psn & 0xFFFFFF
                    break
            for q, s in state.items():
                if s["deadline"] is not None and self.cycle >= s["deadline"] and s["high"]:
                    replay(q)
            due = [c for c in self.stray_replays if c <= self.cycle]
            stray = self.stray_replays.pop(min(due)) if due else None
            if stray is not None and requested:
                self.stray_replays[self.cycle + 1] = stray
            elif stray is not None:
                dut.replay_valid.value = 1
                dut.replay_queue.value = stray[0]
                dut.replay_psn.value = stray[1] & 0xFFFFFF
                self.stray_sent.append((self.cycle, stray[0], stray[1]))

            self.gbn_pending = bool(events or reports or any(s["high"] for s in state.values()))
            if reports:
                frame = reports.pop(0)
                dut.frame_done_valid.value = 1
                dut.frame_done_queue.value = frame["queue"]
                error = frame.get("report_error", 0)
                dut.frame_done_request_id.value = frame["label"]
                dut.frame_done_message_last.value = int(frame["last"])
                dut.frame_done_error.value = error
                self.frame_done.append((frame["queue"], frame["request_id"], frame["last"], error))
                self.report_cycles.append((self.cycle, frame["queue"], frame["number"], error))

    async def management(self):
        # MDIO and flash registers: reads return the address, offset 0x7C refuses access
        await self.sub_bus("mgmt", 40, 0xA5000000, 0x7C, self.mgmt_accesses)

    async def counters(self):
        # counter registers: reads return the address, offset 0x1FFC refuses access
        await self.sub_bus("counter", 6, 0xC0000000, 0x1FFC, self.counter_accesses)

    async def sub_bus(self, prefix, delay, pattern, refused, log):
        dut = self.dut
        request_valid = getattr(dut, prefix + "_request_valid")
        request_ready = getattr(dut, prefix + "_request_ready")
        request_write = getattr(dut, prefix + "_request_write")
        request_address = getattr(dut, prefix + "_request_address")
        request_data = getattr(dut, prefix + "_request_data")
        response_valid = getattr(dut, prefix + "_response_valid")
        response_data = getattr(dut, prefix + "_response_data")
        response_error = getattr(dut, prefix + "_response_error")
        pending = None
        while True:
            await FallingEdge(dut.clk)
            response_valid.value = 0
            if pending is not None and self.cycle >= pending[0]:
                _, write, address, data = pending
                response_valid.value = 1
                response_data.value = 0 if write or address == refused else pattern | address
                response_error.value = int(address == refused)
                log.append((write, address, data))
                pending = None
            ready = int(pending is None)
            request_ready.value = ready
            if ready and value(request_valid):
                pending = (self.cycle + delay, value(request_write), value(request_address),
                           value(request_data))

    async def register(self, write, address, data=0):
        dut = self.dut
        await FallingEdge(dut.clk)
        dut.reg_request_valid.value = 1
        dut.reg_request_write.value = int(write)
        dut.reg_request_address.value = address
        dut.reg_request_data.value = data
        dut.reg_request_tag.value = address & 0xFF
        for _ in range(5000):
            accepted = value(dut.reg_request_ready)
            await FallingEdge(dut.clk)
            if accepted:
                break
        else:
            raise AssertionError(f"register request {address:#06x} not accepted")
        dut.reg_request_valid.value = 0
        if write:
            return None
        for _ in range(200):
            if value(dut.reg_response_valid):
                result = (value(dut.reg_response_data), value(dut.reg_response_error))
                assert value(dut.reg_response_tag) == address & 0xFF
                await FallingEdge(dut.clk)
                return result
            await FallingEdge(dut.clk)
        raise AssertionError(f"no register response for {address:#06x}")

    async def write_register(self, address, data):
        await self.register(True, address, data)

    async def read_register(self, address):
        return await self.register(False, address)

    async def queue_status(self, q):
        data, error = await self.read_register(q * 0x20 + 0x08)
        assert error == 0
        return {"running": data & 1, "pending": data >> 1 & 1, "stopped": data >> 2 & 1,
                "rejected": data >> 3 & 1, "code": data >> 8 & 0xFF,
                "generation": data >> 16 & 0xFF}

    async def setup_queue(self, q, table, first, last, control, interrupt_addr,
                          interrupt_data, dest_mac=0x0200_0000_0000, queue_pair=0):
        window = q * 0x20
        context = 0x800 + q * 0x20
        await self.write_register(window + 0x00, table & 0xFFFFFFFF)
        await self.write_register(window + 0x04, table >> 32)
        await self.write_register(window + 0x0C, queue_pair)
        await self.write_register(window + 0x10, last)
        await self.write_register(window + 0x14, first)
        await self.write_register(window + 0x18, control)
        await self.write_register(context + 0x00, (dest_mac + q) & 0xFFFFFFFF)
        await self.write_register(context + 0x04, (dest_mac + q) >> 32)
        await self.write_register(context + 0x08, interrupt_addr & 0xFFFFFFFF)
        await self.write_register(context + 0x0C, interrupt_addr >> 32)
        await self.write_register(context + 0x10, interrupt_data)

    async def start(self, q):
        await self.write_register(q * 0x20 + 0x1C, 1)

    # ------------------------------------------------------------------------
    # Waiting
    # ------------------------------------------------------------------------
    def quiet(self):
        engine = self.dut.port0.engine
        return (value(engine.state) == 1 and value(engine.running) == 0 and
                value(engine.pending) == 0 and value(engine.back_row) == 0 and
                value(engine.frame_active) == 0 and value(engine.back_waiting) == 0 and
                value(engine.done_write) == value(engine.done_read) and
                value(self.dut.port0.slots.empty) == 1 and not self.frames and
                not self.pending_pieces and not self.router_items and not self.gbn_pending and
                all(read["returned"] is not None for read in self.data_reads) and
                value(self.dut.host_request_valid) == 0)

    async def wait_quiet(self, limit=60000):
        stable = 0
        for _ in range(limit):
            await FallingEdge(self.dut.clk)
            stable = stable + 1 if self.quiet() else 0
            if stable >= 50:
                return
        engine = self.dut.port0.engine
        names = ("state", "running", "pending", "stopped", "back_row", "need_row", "ready_row",
                 "clean_row", "idle_row", "frame_active", "frame_queue", "frame_wait",
                 "back_waiting", "done_write", "done_read")
        state = {n: hex(value(getattr(engine, n))) for n in names}
        state["slots_busy"] = hex(value(self.dut.port0.slots.busy))
        state["frames"] = len(self.frames)
        state["pieces"] = len(self.pending_pieces)
        state["reads"] = [(hex(t), hex(a), n) for t, a, n, _ in self.reads[-6:]]
        state["writes"] = len(self.writes)
        raise AssertionError(f"unit did not go idle: {state}")

    # ------------------------------------------------------------------------
    # Checks
    # ------------------------------------------------------------------------
    def check_reads(self, tables):
        """Every descriptor read stays inside one 512-byte window and one table."""
        for tag, address, length, _ in self.reads:
            assert tag >> 6 & 1, f"descriptor read on the data pool: {tag:#x}"
            slot = tag & 63
            assert slot < 8
            limit = 256 if slot < 7 else 512
            assert 0 < length <= limit, f"read length {length}"
            assert length % 32 == 0
            assert address // 512 == (address + length - 1) // 512, \
                f"read {address:#x}+{length} crosses 512 bytes"
            inside = any(base + 0x200 + 32 * first <= address and
                         address + length <= base + 0x200 + 32 * (last + 1)
                         for base, first, last in tables)
            assert inside, f"read {address:#x}+{length} outside every table's pointers"

    def completed(self, q, first_id, count):
        done = set()
        for queue, request_id, last, error in self.frame_done:
            if queue == q and last and error == 0:
                n = (request_id - first_id) % 256
                if n < count:
                    done.add(n)
        return done

    def writes_in(self, lo, hi, extra=()):
        return [(a, d) for a, d, _ in self.writes if lo <= a < hi or a in extra]
