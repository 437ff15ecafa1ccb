# ============================================================================
# host.py : host memory server and scenario builders
# ============================================================================

import heapq
import math
import random
from collections import Counter, deque
from dataclasses import dataclass, field

from . import link
from .descriptors import (CONTROL_DONE_ALL, Descriptor, WorkRequest, build_chain, build_table,
                          descriptor_address, link_descriptor)
from .memory import HostMemory, pattern_bytes

PIECE_CUT = 64
MAX_STALL = 4
ORDERS = ("random", "interleave")


@dataclass(eq=False)
class PendingRead:
    issue: int
    ready_ns: float
    pieces: deque


# ----------------------------------------------------------------------------
# Host model
# ----------------------------------------------------------------------------

class HostModel:
    """Serves read requests (tag, address, length) with completion pieces
    (tag, address_low, data, status, last).

    With any_order_ns = (low, high) every request becomes ready a random low to high ns
    after it arrives, and next_piece() takes one piece at random among all ready pieces,
    whatever their tag. Without a clock, complete() returns every piece at once in a
    random order. With order "interleave" next_piece() instead serves the ready reads in
    turn, in issue order, one piece each in address order.
    """

    def __init__(self, memory, seed=0, round_trip_ns=10000, cut="random", reorder=True,
                 error_addresses=(), drop_link_after_bytes=None, stall_probability=0.0,
                 hold_probability=None, small_pieces=0.1, stale_after_drop=True,
                 good_reads=None, bad_reads=None, any_order_ns=None, order="random"):
        if cut not in ("random", "64", "none"):
            raise ValueError(f"cut must be 'random', '64' or 'none', not {cut!r}")
        if order not in ORDERS:
            raise ValueError(f"order must be 'random' or 'interleave', not {order!r}")
        if order != "random" and any_order_ns is None:
            raise ValueError(f"order {order!r} needs any_order_ns")
        if any_order_ns is not None:
            low, high = any_order_ns
            if not 0 <= low <= high:
                raise ValueError(f"any_order_ns must be (low, high) with 0 <= low <= high, "
                                 f"not {any_order_ns!r}")
            if stall_probability:
                raise ValueError("host stalls are not modelled with any_order_ns")
        self.memory = memory
        self.random = random.Random(seed)
        self.round_trip_ns = round_trip_ns
        self.cut = cut
        self.reorder = reorder
        self.errors = (dict(error_addresses) if isinstance(error_addresses, dict)
                       else {address: link.STATUS_UR for address in error_addresses})
        self.good_reads = dict(good_reads or {})
        self.bad_reads = dict(bad_reads or {})
        self.drop_after = drop_link_after_bytes
        self.stall_probability = stall_probability
        self.hold = hold_probability if hold_probability is not None else (0.5 if reorder else 0.0)
        self.small_pieces = small_pieces
        self.stale_after_drop = stale_after_drop
        self.any_order_ns = tuple(any_order_ns) if any_order_ns is not None else None
        self.order = order
        self.pending = []
        self.stale = []
        self.waiting = []
        self.ready = []
        self.arrivals = 0
        self.unsent = Counter()
        self.rotation = []
        self.issued = 0
        self.served = -1
        self.link_dropped = False
        self.stall_run = 0
        self.served_bytes = 0
        self.writes = []
        self.counters = {"requests": 0, "pieces": 0, "stalls": 0, "errors": 0,
                         "stale_pieces": 0, "link_drops": 0}

    @property
    def busy(self):
        return bool(self.pending or self.stale or self.waiting or self.ready or self.rotation)

    def take_link_down(self):
        dropped, self.link_dropped = self.link_dropped, False
        return dropped

    def post_write(self, address, value):
        self.memory.write_dword(address, value)
        self.writes.append((address, value))

    # serving
    def complete(self, requests, now_ns=None):
        if self.any_order_ns is not None:
            return self._arrive(requests, now_ns)
        for request in requests:
            self.pending.append(tuple(request))
            self.counters["requests"] += 1
        if not self.busy:
            return []
        if self.stall_run < MAX_STALL and self.random.random() < self.stall_probability:
            self.stall_run += 1
            self.counters["stalls"] += 1
            return []
        self.stall_run = 0

        pieces = self.stale
        self.stale = []
        self.counters["stale_pieces"] += len(pieces)
        chosen = self._choose()
        pieces += self._interleave([self.pieces_of(*request) for request in chosen])
        pieces = self._apply_drop(pieces)
        self.counters["pieces"] += len(pieces)
        return pieces

    # any order
    def _arrive(self, requests, now_ns):
        low, high = self.any_order_ns
        for request in requests:
            self.counters["requests"] += 1
            ready_ns = 0 if now_ns is None else now_ns + self.random.uniform(low, high)
            if self.order == "interleave":
                self._join(request, ready_ns)
                continue
            for piece in self.pieces_of(*request):
                heapq.heappush(self.waiting, (ready_ns, self.arrivals, piece))
                self.arrivals += 1
                self.unsent[piece[0]] += 1
        if now_ns is not None:
            return []

        # Without a clock every piece is ready, so all of them go out at once.
        pieces = self.stale
        self.stale = []
        self.counters["stale_pieces"] += len(pieces)
        if self.order == "interleave":
            pieces += self._drain_rotation()
            pieces = self._apply_drop(pieces)
            self.counters["pieces"] += len(pieces)
            return pieces
        while self.waiting:
            self.ready.append(heapq.heappop(self.waiting)[2])
        self.random.shuffle(self.ready)
        pieces += sorted(self.ready, key=lambda piece: piece[3] != link.STATUS_OK)
        self.ready = []
        self.unsent.clear()
        pieces = self._apply_drop(pieces)
        self.counters["pieces"] += len(pieces)
        return pieces

    def ready_count(self, now_ns):
        if self.order == "interleave":
            return len(self.stale) + sum(len(read.pieces) for read in self.rotation
                                         if read.ready_ns <= now_ns)
        self._ripen(now_ns)
        return len(self.ready) + len(self.stale)

    def next_ready_ns(self):
        """Time at which the next waiting piece becomes ready, or None."""
        if self.order == "interleave":
            # A read that is ready stays in the rotation, so this is exact only while
            # nothing is ready, which is when the link driver asks.
            return min((read.ready_ns for read in self.rotation), default=None)
        return self.waiting[0][0] if self.waiting else None

    def _ripen(self, now_ns):
        while self.waiting and self.waiting[0][0] <= now_ns:
            self.ready.append(heapq.heappop(self.waiting)[2])

    def next_piece(self, now_ns):
        """One piece among those ready at now_ns, in the host order, or None."""
        if self.stale:
            self.counters["stale_pieces"] += 1
            pieces = [self.stale.pop(0)]
        elif self.order == "interleave":
            piece = self._rotate(now_ns)
            if piece is None:
                return None
            pieces = [piece]
        else:
            self._ripen(now_ns)
            k = self._pick()
            if k is None:
                return None
            tag = self.ready[k][0]
            self.ready[k], self.ready[-1] = self.ready[-1], self.ready[k]
            pieces = [self.ready.pop()]
            self.unsent[tag] -= 1
        pieces = self._apply_drop(pieces)
        self.counters["pieces"] += len(pieces)
        return pieces[0] if pieces else None

    def _pick(self):
        # An error piece ends its tag, so it waits until the other pieces of the tag
        # are sent. They share its ready time, so a retry nearly always finds one.
        sendable = lambda piece: piece[3] == link.STATUS_OK or self.unsent[piece[0]] == 1
        for _ in range(16):
            if not self.ready:
                return None
            k = self.random.randrange(len(self.ready))
            if sendable(self.ready[k]):
                return k
        choices = [k for k, piece in enumerate(self.ready) if sendable(piece)]
        return self.random.choice(choices) if choices else None

    # interleave
    def _join(self, request, ready_ns):
        # The error piece ends its tag, so it stays behind the data pieces of its read.
        tag, address, length = request
        pieces = self.pieces_of(tag, address, length)
        pieces.sort(key=lambda piece: (piece[3] != link.STATUS_OK, (piece[1] - address) % 512))
        self.rotation.append(PendingRead(self.issued, ready_ns, deque(pieces)))
        self.issued += 1

    def _rotate(self, now_ns):
        first = None
        for read in self.rotation:
            if read.ready_ns > now_ns:
                continue
            if first is None:
                first = read
            if read.issue > self.served:
                break
        else:
            read = first
        if read is None:
            return None
        self.served = read.issue
        piece = read.pieces.popleft()
        if not read.pieces:
            self.rotation.remove(read)
        return piece

    def _drain_rotation(self):
        pieces = []
        while self.rotation:
            pieces.append(self._rotate(math.inf))
        return pieces

    def _choose(self):
        if not self.pending:
            return []
        if self.reorder:
            chosen = [r for r in self.pending if self.random.random() >= self.hold]
            if not chosen:
                chosen = [self.random.choice(self.pending)]
        else:
            chosen = self.pending[:self.random.randint(1, len(self.pending))]
        kept = set(map(id, chosen))
        self.pending = [r for r in self.pending if id(r) not in kept]
        return chosen

    def _interleave(self, lists):
        if not self.reorder:
            return [piece for pieces in lists for piece in pieces]
        lists = [list(pieces) for pieces in lists if pieces]
        merged = []
        while lists:
            k = self.random.randrange(len(lists))
            merged.append(lists[k].pop(0))
            if not lists[k]:
                lists.pop(k)
        return merged

    def _apply_drop(self, pieces):
        if self.drop_after is None:
            return pieces
        for k, piece in enumerate(pieces):
            if self.served_bytes + len(piece[2]) > self.drop_after:
                # The link fails inside this piece, so it and everything after are lost.
                self.drop_after = None
                self.link_dropped = True
                self.counters["link_drops"] += 1
                if self.stale_after_drop:
                    self.stale = pieces[k:]
                    for request in self.pending:
                        self.stale += self.pieces_of(*request)
                    self.stale += self.ready + [entry[2] for entry in sorted(self.waiting)]
                    self.stale += self._drain_rotation()
                self.pending = []
                self.ready = []
                self.waiting = []
                self.rotation = []
                self.unsent.clear()
                return pieces[:k]
            self.served_bytes += len(piece[2])
        return pieces

    # pieces of one request
    def cuts(self, address, length):
        if self.cut == "none" or length == 1:
            return [(0, length)]
        if self.cut == "64":
            edges = [0] + [a - address for a in range(address - address % PIECE_CUT + PIECE_CUT,
                                                       address + length, PIECE_CUT)] + [length]
            return list(zip(edges, edges[1:]))
        if self.random.random() < 0.3:
            return [(0, length)]
        points = set(self.random.sample(range(1, length), min(length - 1, self.random.randint(1, 8))))
        if self.random.random() < self.small_pieces:
            start = self.random.randrange(length)
            points.update(range(start, min(length, start + self.random.randint(2, 24))))
        edges = [0] + sorted(p for p in points if 0 < p < length) + [length]
        return list(zip(edges, edges[1:]))

    def pieces_of(self, tag, address, length):
        low = address % 512
        covered = [a for a in self.errors if address <= a < address + length]
        failing = [a for a in covered
                   if self.good_reads.get(a, 0) <= 0 and self.bad_reads.get(a, 1) > 0]
        for a in covered:
            self.good_reads[a] = self.good_reads.get(a, 0) - 1
        for a in failing:
            if a in self.bad_reads:
                self.bad_reads[a] -= 1
        if failing:
            self.counters["errors"] += 1
            first_bad = min(failing)
            good = self.random.randint(0, first_bad - address)
            pieces = self._data_pieces(tag, address, good, final=False)
            if self.reorder:
                self.random.shuffle(pieces)
            return pieces + [(tag, low, b"", self.errors[first_bad], True)]
        pieces = self._data_pieces(tag, address, length, final=True)
        if self.reorder:
            self.random.shuffle(pieces)
        return pieces

    def _data_pieces(self, tag, address, length, final):
        if length == 0:
            return []
        data = self.memory.read(address, length)
        pieces = []
        for start, end in self.cuts(address, length):
            pieces.append((tag, (address + start) % 512, data[start:end], link.STATUS_OK,
                           final and end == length))
        return pieces


# ----------------------------------------------------------------------------
# Scenario records
# ----------------------------------------------------------------------------

PORT_MAC = 0x02_5A_00_00_00_10
DEST_MAC = 0x02_5A_00_00_0A_01
TABLE_BASE = 0x0100_0000
DATA_BASE = 0x0800_0000
INTERRUPT_BASE = 0x00F0_0000


@dataclass
class Scenario:
    name: str
    memory: HostMemory
    port_macs: dict = field(default_factory=lambda: {0: PORT_MAC})
    steps: list = field(default_factory=list)
    host: dict = field(default_factory=dict)
    peer: dict = field(default_factory=dict)
    parity_addresses: list = field(default_factory=list)
    batches: dict = field(default_factory=dict)
    note: str = ""

    def context(self, queue, port=0, dest_mac=DEST_MAC, queue_pair=None,
                interrupt_address=None, interrupt_data=None, moderation=None):
        step = {"op": "context", "port": port, "queue": queue, "dest_mac": dest_mac,
                "queue_pair": 0x100 + 16 * port + queue if queue_pair is None else queue_pair,
                "interrupt_address": (INTERRUPT_BASE + 0x40 * (16 * port + queue)
                                      if interrupt_address is None else interrupt_address),
                "interrupt_data": (0x1000 + 16 * port + queue
                                   if interrupt_data is None else interrupt_data)}
        if moderation is not None:
            step["moderation"] = moderation
        self.steps.append(step)

    def start(self, queue, window, port=0):
        table, first, last, control = window
        self.steps.append({"op": "start", "port": port, "queue": queue, "table": table,
                           "first": first, "last": last, "control": control})

    def run(self):
        self.steps.append({"op": "run"})

    def interrupt_timers(self):
        """Every moderation timer runs out before the next step."""
        self.steps.append({"op": "interrupt_timers"})

    def write(self, address, data):
        self.steps.append({"op": "write", "address": address, "data": bytes(data).hex()})


class Arena:
    """Bump allocator for tables and buffers."""

    def __init__(self, base):
        self.next = base

    def take(self, length, align=512, offset=0):
        address = -(-self.next // align) * align + offset
        self.next = address + length
        return address


def random_work_requests(memory, arena, rng, count, lengths=(1, 9000), segment=(1, 3000),
                         seed=1):
    """Work requests with random lengths and segments at random alignments."""
    requests = []
    for _ in range(count):
        remaining = rng.randint(*lengths)
        segments = []
        while remaining:
            length = min(remaining, rng.randint(*segment))
            address = arena.take(length + 16, align=512, offset=rng.randrange(512))
            memory.fill_pattern(address, length, seed)
            segments.append((address, length))
            remaining -= length
        requests.append(WorkRequest(rng.getrandbits(48) << 4 | rng.randrange(16),
                                    rng.getrandbits(32), segments))
    return requests


def chain_of(memory, arena, requests, per_table=128, control=0, first_id=0):
    """Descriptors of the work requests over as many linked tables as needed."""
    entries, next_id = [], first_id
    for request in requests:
        entries += request.descriptors(next_id)
        next_id += 1 + len(request.segments)
    tables = [arena.take(0x200 + 32 * per_table, align=0x1000)
              for _ in range(-(-len(entries) // per_table))]
    return build_chain(memory, tables, entries, per_table=per_table, control=control)


def _fresh(name, seed):
    memory = HostMemory()
    scenario = Scenario(name, memory)
    return scenario, random.Random(seed), Arena(TABLE_BASE), Arena(DATA_BASE)


# ----------------------------------------------------------------------------
# Queue builders
# ----------------------------------------------------------------------------

# Each builder lays out one queue's tables and buffers and returns its START window.

def _flat(scenario, tables, requests, edit=None):
    entries = [d for request in requests for d in request.descriptors()]
    if edit is not None:
        edit(entries)
    table = tables.take(0x200 + 32 * len(entries), align=0x1000)
    build_table(scenario.memory, table, entries)
    return table, 0, len(entries) - 1, 0


def build_good(scenario, rng, tables, data, seed, count=3, per_table=None, control=0):
    requests = random_work_requests(scenario.memory, data, rng, count, seed=seed)
    return chain_of(scenario.memory, tables, requests,
                    per_table=per_table or rng.choice([3, 5, 128]), control=control)


def build_bad_magic(scenario, rng, tables, data, seed):
    requests = random_work_requests(scenario.memory, data, rng, 3, seed=seed)

    def edit(entries):
        entries[len(requests[0].segments) + 2].magic = 0xAD4C
    return _flat(scenario, tables, requests, edit)


def build_zero_length(scenario, rng, tables, data, seed):
    requests = random_work_requests(scenario.memory, data, rng, 2, seed=seed)

    def edit(entries):
        entries.insert(len(entries) - 1, Descriptor(src=data.take(16), length=0))
    return _flat(scenario, tables, requests, edit)


def build_length_mismatch(scenario, rng, tables, data, seed, short=True):
    requests = random_work_requests(scenario.memory, data, rng, 3, lengths=(5000, 9000),
                                    seed=seed)

    def edit(entries):
        entries[1 + len(requests[0].segments)].length += 3 if short else -3
    return _flat(scenario, tables, requests, edit)


def build_missing_header(scenario, rng, tables, data, seed):
    requests = random_work_requests(scenario.memory, data, rng, 2, seed=seed)

    def edit(entries):
        entries.insert(1 + len(requests[0].segments), Descriptor(src=data.take(64), length=64))
    return _flat(scenario, tables, requests, edit)


def build_bad_pointer(scenario, rng, tables, data, seed):
    table, first, last, control = build_good(scenario, rng, tables, data, seed, count=1,
                                             per_table=128)
    return table, last + 1, last, control


def build_read_error(scenario, rng, tables, data, seed):
    requests = random_work_requests(scenario.memory, data, rng, 3, lengths=(3000, 9000),
                                    seed=seed)
    address, length = requests[1].segments[-1]
    errors = scenario.host.setdefault("error_addresses", {})
    errors[address + length // 2] = link.STATUS_CA
    return _flat(scenario, tables, requests)


def build_chain_loop(scenario, rng, tables, data, seed, before, loop):
    bases = [tables.take(0x1000, align=0x1000) for _ in range(before + loop)]
    tables_entries = []
    for k in range(len(bases)):
        request = random_work_requests(scenario.memory, data, rng, 1, lengths=(1, 600),
                                       seed=seed)[0]
        tables_entries.append(request.descriptors(first_id=4 * k))
    for k, (base, entries) in enumerate(zip(bases, tables_entries)):
        target = k + 1 if k + 1 < len(bases) else before
        entries[-1] = link_descriptor(entries[-1], bases[target], len(tables_entries[target]) - 1)
        build_table(scenario.memory, base, entries)
    return bases[0], 0, len(tables_entries[0]) - 1, 0


def loop_shape(kind, tables_before=2, loop_tables=3):
    """(tables before the loop, tables in the loop) of a loop kind."""
    if kind == "first":
        return 0, tables_before + loop_tables
    if kind == "later":
        return tables_before, loop_tables
    if kind == "self":
        return tables_before + loop_tables - 1, 1
    raise ValueError(f"unknown loop kind {kind!r}")


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

def _one_queue(name, seed, build, **options):
    scenario, rng, tables, data = _fresh(name, seed)
    window = build(scenario, rng, tables, data, seed, **options)
    scenario.context(0)
    scenario.start(0, window)
    scenario.run()
    return scenario


def scenario_basic(seed=1, queues=4, messages=3):
    scenario, rng, tables, data = _fresh("basic", seed)
    for queue in range(queues):
        window = build_good(scenario, rng, tables, data, seed, count=messages,
                            control=CONTROL_DONE_ALL if queue % 2 else 0)
        scenario.context(queue)
        scenario.start(queue, window)
    scenario.run()
    scenario.note = "random messages on several queues, tables of 3, 5 or 128 descriptors"
    return scenario


def scenario_bad_magic(seed=1):
    return _one_queue("bad_magic", seed, build_bad_magic)


def scenario_zero_length(seed=1):
    return _one_queue("zero_length", seed, build_zero_length)


def scenario_length_mismatch(seed=1, short=True):
    return _one_queue("length_short" if short else "length_long", seed, build_length_mismatch,
                      short=short)


def scenario_chain_loop(seed=1, kind="first", tables_before=2, loop_tables=3):
    """Tables of one message each whose last link closes a loop.

    kind "first" loops to the first table, "later" to a table after it, "self" links the
    last table to itself.
    """
    before, loop = loop_shape(kind, tables_before, loop_tables)
    scenario = _one_queue(f"loop_{kind}", seed, build_chain_loop, before=before, loop=loop)
    scenario.note = f"{before} tables before a loop of {loop}"
    return scenario


ERROR_QUEUES = [
    ("good", build_good, {}),
    ("bad_magic", build_bad_magic, {}),
    ("zero_length", build_zero_length, {}),
    ("length_short", build_length_mismatch, {"short": True}),
    ("length_long", build_length_mismatch, {"short": False}),
    ("missing_header", build_missing_header, {}),
    ("loop_first", build_chain_loop, dict(zip(("before", "loop"), loop_shape("first")))),
    ("loop_later", build_chain_loop, dict(zip(("before", "loop"), loop_shape("later")))),
    ("loop_self", build_chain_loop, dict(zip(("before", "loop"), loop_shape("self")))),
    ("read_error", build_read_error, {}),
    ("bad_pointer", build_bad_pointer, {}),
    ("good_done_all", build_good, {"control": CONTROL_DONE_ALL}),
]


def scenario_errors(seed=1):
    """One port whose queues each meet a different fault, beside two good queues."""
    scenario, rng, tables, data = _fresh("errors", seed)
    for queue, (name, build, options) in enumerate(ERROR_QUEUES):
        window = build(scenario, rng, tables, data, seed, **options)
        scenario.context(queue)
        scenario.start(queue, window)
    scenario.run()
    scenario.note = "queues 0 to 11: " + ", ".join(name for name, build, options in ERROR_QUEUES)
    return scenario


def scenario_table_ring(seed=1, rounds=6, ring=2):
    """A ring of tables refilled by software and restarted with START.

    Each round refills one table and writes START. A START while the queue runs is held
    as the pending doorbell, so rounds are written in pairs between runs.
    """
    scenario, rng, tables, data = _fresh("table_ring", seed)
    bases = [tables.take(0x1000, align=0x1000) for _ in range(ring)]
    scenario.context(0)
    for round_index in range(rounds):
        base = bases[round_index % ring]
        requests = random_work_requests(HostMemory(), data, rng, rng.randint(1, 3),
                                        lengths=(1, 5000), seed=seed)
        for request in requests:
            for address, length in request.segments:
                scenario.write(address, pattern_bytes(address, length, seed))
        entries = [d for request in requests for d in request.descriptors(first_id=round_index)]
        for index, entry in enumerate(entries):
            scenario.write(descriptor_address(base, index), entry.pack())
        scenario.start(0, (base, 0, len(entries) - 1, 0))
        if round_index % 2:
            scenario.run()
    scenario.run()
    scenario.note = f"{ring} tables reused over {rounds} STARTs, every second one pending"
    return scenario


def scenario_pending_doorbell(seed=1):
    """A START while running is held as pending, and a third START is rejected."""
    scenario, rng, tables, data = _fresh("pending_doorbell", seed)
    scenario.context(0)
    for _ in range(3):
        scenario.start(0, build_good(scenario, rng, tables, data, seed, count=2))
    scenario.run()
    scenario.start(0, build_good(scenario, rng, tables, data, seed, count=1))
    scenario.run()
    scenario.note = "STARTs give started, pending, rejected, then started after the run"
    return scenario


def scenario_segments(seed=1):
    """Segment shapes that stress the realigner and the cuts."""
    scenario, rng, tables, data = _fresh("segments", seed)
    memory = scenario.memory
    requests = []

    # one-byte segments at every lane
    segments = []
    for lane in range(16):
        address = data.take(1, align=16, offset=lane)
        memory.fill_pattern(address, 1, seed)
        segments.append((address, 1))
    requests.append(WorkRequest(0x1000, 1, segments))

    # exactly one MTU from a misaligned buffer, then a frame and one byte
    for length, offset in ((4096, 0x1F9), (4097, 0x1F0), (8192, 7)):
        address = data.take(length, offset=offset)
        memory.fill_pattern(address, length, seed)
        requests.append(WorkRequest(0x2000 + length, 2, [(address, length)]))

    # segments of 512 bytes and more at every offset across a page boundary
    segments = []
    for offset in range(16):
        address = data.take(700, align=0x1000, offset=0x1000 - 300 + offset)
        memory.fill_pattern(address, 512 + offset, seed)
        segments.append((address, 512 + offset))
    requests.append(WorkRequest(0x3000, 3, segments))

    scenario.context(0)
    scenario.start(0, chain_of(memory, tables, requests, per_table=7,
                               control=CONTROL_DONE_ALL))
    scenario.run()
    scenario.note = "1-byte segments on every lane, MTU edges, 512 B segments across a page"
    return scenario


def scenario_go_back_n(seed=1):
    """Frames lost, refused with NAK, and ACKs lost, on four queues."""
    scenario = scenario_basic(seed, queues=4, messages=4)
    scenario.name = "go_back_n"
    scenario.peer = {"drop_psns": {(0, 1): 1, (1, 0): 2, (3, 4): 1},
                     "nak_psns": {(2, 2): 1}, "ack_loss": {(0, 3): 1, (2, 5): 1}}
    scenario.note = "peer drops, NAKs and lost ACKs; distinct frames match the run without"
    return scenario


def scenario_rate(seed=1, ports=4, queues=16, messages=4, shortest=256):
    """Line-rate load: 4,096-byte messages from segments of `shortest` bytes or more."""
    scenario, rng, tables, data = _fresh("rate", seed)
    scenario.port_macs = {port: PORT_MAC + port for port in range(ports)}
    scenario.host = {"cut": "64"}
    for port in range(ports):
        for queue in range(queues):
            requests = []
            for _ in range(messages):
                segments, remaining = [], 4096
                while remaining:
                    length = remaining if remaining < 2 * shortest else \
                        rng.randint(shortest, min(4 * shortest, remaining - shortest))
                    address = data.take(length + 16, align=16, offset=rng.randrange(16))
                    scenario.memory.fill_pattern(address, length, seed)
                    segments.append((address, length))
                    remaining -= length
                requests.append(WorkRequest(rng.getrandbits(48), rng.getrandbits(32), segments))
            scenario.context(queue, port=port)
            scenario.start(queue, chain_of(scenario.memory, tables, requests), port=port)
    scenario.run()
    scenario.note = f"{ports} ports x {queues} queues x {messages} messages of 4,096 bytes"
    return scenario


def message_of_segments(memory, arena, rng, seed, count, shortest=256, length=4096):
    """A message of `count` gather segments of `shortest` bytes or more at random
    alignments."""
    spare = length - count * shortest
    if spare < 0:
        raise ValueError(f"{count} segments of {shortest} bytes exceed {length} bytes")
    cuts = sorted(rng.randint(0, spare) for _ in range(count - 1))
    extra = [b - a for a, b in zip([0] + cuts, cuts + [spare])]
    segments = []
    for more in extra:
        address = arena.take(shortest + more + 16, align=16, offset=rng.randrange(16))
        memory.fill_pattern(address, shortest + more, seed)
        segments.append((address, shortest + more))
    return WorkRequest(rng.getrandbits(48), rng.getrandbits(32), segments)


def scenario_doorbell(seed=1, ports=4, queue=0, batch=8, frames=128, shortest=256):
    """Work posted in batches of `batch` descriptors, one table and one START each.

    Every message is a header and seven gather segments, so a batch holds batch / 8
    messages of 4,096 bytes. The model takes the second START of a port as pending and
    every later one on an idle queue, which gives the frames and writes of any order in
    which the adapter takes them. The windows of each port are kept in `batches`.
    """
    if batch % 8:
        raise ValueError(f"a batch of {batch} descriptors is not whole messages")
    per_batch = batch // 8
    if frames % per_batch:
        raise ValueError(f"{frames} frames are not whole batches of {per_batch}")
    scenario, rng, tables, data = _fresh(f"doorbell_{batch}", seed)
    scenario.port_macs = {port: PORT_MAC + port for port in range(ports)}
    scenario.host = {"cut": "64"}
    for port in range(ports):
        windows = []
        for _ in range(frames // per_batch):
            requests = [message_of_segments(scenario.memory, data, rng, seed, 7, shortest)
                        for _ in range(per_batch)]
            windows.append(chain_of(scenario.memory, tables, requests, per_table=batch))
        scenario.batches[port] = windows
        scenario.context(queue, port=port)
    for index in range(frames // per_batch):
        for port in range(ports):
            scenario.start(queue, scenario.batches[port][index], port=port)
        if index:
            scenario.run()
    if frames == per_batch:
        scenario.run()
    scenario.note = (f"{ports} ports, queue {queue}, {frames // per_batch} batches of "
                     f"{batch} descriptors")
    return scenario


SCENARIOS = {
    "basic": scenario_basic,
    "errors": scenario_errors,
    "segments": scenario_segments,
    "table_ring": scenario_table_ring,
    "pending_doorbell": scenario_pending_doorbell,
    "go_back_n": scenario_go_back_n,
    "rate": scenario_rate,
    "bad_magic": scenario_bad_magic,
    "zero_length": scenario_zero_length,
    "length_mismatch": scenario_length_mismatch,
    "loop_first": lambda seed=1: scenario_chain_loop(seed, "first"),
    "loop_later": lambda seed=1: scenario_chain_loop(seed, "later"),
    "loop_self": lambda seed=1: scenario_chain_loop(seed, "self"),
}


# ----------------------------------------------------------------------------
# Running a scenario
# ----------------------------------------------------------------------------

def run_scenario(scenario, host_seed=1, after_run=None, **host_options):
    """Run on a copy of the scenario memory; returns (adapter, start results).

    after_run(adapter), if given, is called at the end of every run step.
    """
    from .engine import Adapter
    from .peer import PeerModel

    memory = scenario.memory.copy()
    adapter = Adapter(memory, scenario.port_macs)
    for port in adapter.ports.values():
        port.peer = PeerModel(**scenario.peer)
        port.parity_addresses.update(scenario.parity_addresses)
    options = dict(scenario.host)
    options.update(host_options)
    host = HostModel(memory, host_seed, **options)

    results = []
    for step in scenario.steps:
        op = step["op"]
        if op == "context":
            adapter.ports[step["port"]].set_queue_context(
                step["queue"], step["dest_mac"], step["queue_pair"], step["interrupt_address"],
                step["interrupt_data"], step.get("moderation", 0))
        elif op == "start":
            results.append(adapter.ports[step["port"]].start(
                step["queue"], step["table"], step["first"], step["last"], step["control"]))
        elif op == "write":
            memory.write(step["address"], bytes.fromhex(step["data"]))
        elif op == "run":
            adapter.run(host)
            if after_run is not None:
                after_run(adapter)
        elif op == "interrupt_timers":
            adapter.expire_interrupt_timers()
        elif op == "fence":
            adapter.link.down("fence in the scenario")
        else:
            raise ValueError(f"unknown step {op!r}")
    return adapter, results
