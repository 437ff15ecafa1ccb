# ============================================================================
# test_races.py : replay restore and descriptor-error hold races
# ============================================================================

import os

import cocotb
from cocotb.triggers import FallingEdge

from desc_models import (BAD_MAGIC, BAD_POINTER, CHAIN_LOOP, DESC_READ_ERROR, LINK_DOWN,
                         READ_ERROR, Environment, descriptor, expected_writes, reference_walk,
                         value, write_table)
from test_desc import (TABLE_REGION, check_status_after_reads, frame_starts, interrupt_address,
                       link, start_plan, table_address, work_request)

# The full sweeps run in make release. CI runs the sample offsets.
FULL = os.environ.get("DESC_RACES", "") == "full"

QUEUE       = 4
OTHER       = 9
ACK_DELAY   = 40
SETTLE      = 200
QUIET_LIMIT = 12000

# desc_engine state codes
S_DONE         = 2
S_REPLAY_JUDGE = 7


def frames_of(commands):
    starts = frame_starts(commands) + [len(commands)]
    return [commands[a:b] for a, b in zip(starts, starts[1:])]


def flat(frames):
    return [c for f in frames for c in f]


def queue_writes(env, q):
    lo = TABLE_REGION + q * 0x100_0000
    return env.writes_in(lo, lo + 0x100_0000, extra=(interrupt_address(q),))


def show(writes):
    return [(hex(a), hex(d)) for a, d in writes]


async def settle(env, queues, limit=QUIET_LIMIT):
    """Waits until the models are idle and QUEUE_STATUS shows every queue not running."""
    dut = env.dut
    quiet = 0
    for _ in range(limit):
        await FallingEdge(dut.clk)
        idle = (not env.frames and not env.pending_pieces and not env.router_items and
                not env.gbn_pending and not value(dut.host_request_valid) and
                not value(dut.segment_valid) and
                all(read["returned"] is not None for read in env.data_reads))
        quiet = quiet + 1 if idle else 0
        if quiet >= 100:
            statuses = {q: await env.queue_status(q) for q in queues}
            if not any(s["running"] for s in statuses.values()):
                return statuses
            quiet = 0
    statuses = {q: await env.queue_status(q) for q in queues}
    raise AssertionError(f"queues still running: {statuses}, {len(env.frames)} frames and "
                         f"{len(env.pending_pieces)} completions in the models")


async def settle_problems(env, queues):
    """settle, with a failure to go idle returned as a problem to report beside the others."""
    try:
        await settle(env, queues)
    except AssertionError as error:
        return [str(error)]
    return []


# ----------------------------------------------------------------------------
# Go-back-N transport with placed replay requests, ACKs and aborts
# ----------------------------------------------------------------------------
# where the last run fell in its race, read by sweeps_cross_the_race
current = {}


class Sender:
    def __init__(self, held_from, reference):
        self.oldest = self.cursor = self.top = self.expected = 0
        self.records = {}
        self.stale = None
        self.closed = None
        self.held_from = held_from
        self.released = False
        self.acks = []
        self.wire = []
        self.received = []
        self.reference = reference
        self.aborts = set()
        self.lose = set()


class RaceEnvironment(Environment):
    """Transport and peer after Sections 7.4 and 7.5 with the replay request and the ACKs
    placed at chosen cycles. A frame whose reference index is in aborts is aborted at the
    framer, which closes the queue at its PSN. It has no timer, so a queue that is never
    sent again stalls and fails the test."""

    def __init__(self, dut, seed):
        super().__init__(dut, seed=seed, frame_delay=(20, 60))
        self.gbn = True
        self.senders = {}
        self.replay_at = None
        self.replay_psn = None
        self.replay_psns = []
        self.problems = []
        self.trace = []

    def index_of(self, s, frame):
        for k, reference in enumerate(s.reference):
            if frame["commands"] == reference:
                return k
        return None

    async def transport(self):
        dut = self.dut
        reports = []
        deliveries = []
        acks = []

        def epoch_now(q):
            return value(dut.queue_replay_epoch) >> (4 * q) & 15

        def acknowledge(q, psn):
            s = self.senders[q]
            if psn < s.oldest or psn >= s.top:
                return
            for p in range(s.oldest, psn + 1):
                reports.append((q, s.records.pop(p), 0))
            s.oldest = psn + 1

        while True:
            await FallingEdge(dut.clk)
            dut.frame_done_valid.value = 0
            dut.replay_valid.value = 0
            for q, s in self.senders.items():
                if s.stale is not None and epoch_now(q) != s.stale:
                    s.stale = None

            # the request comes ahead of ACKs taken in the same cycle
            if self.cycle == self.replay_at:
                s = self.senders[QUEUE]
                psn = s.oldest if self.replay_psn is None else self.replay_psn
                dut.replay_valid.value = 1
                dut.replay_queue.value = QUEUE
                dut.replay_psn.value = psn
                self.replay_psns.append(psn)
                s.cursor = s.oldest
                s.stale = epoch_now(QUEUE)
                self.trace.append((self.cycle, "replay", psn))
            for q, s in self.senders.items():
                for at, psn in s.acks:
                    if self.cycle == at:
                        acknowledge(q, s.expected - 1 if psn is None else psn)
                        s.released = True
                        self.trace.append((self.cycle, f"ack {q}", psn))

            # framer
            if self.frames and self.frames[0]["due"] <= self.cycle:
                frame = self.frames.pop(0)
                q = frame["queue"]
                self.unacknowledged[q] -= 1
                s = self.senders.get(q)
                if s is None:
                    self.problems.append(f"frame of queue {q}")
                elif frame["epoch"] != epoch_now(q) or frame["epoch"] == s.stale:
                    self.dropped.append(frame)
                else:
                    psn = s.cursor
                    s.cursor += 1
                    index = self.index_of(s, frame)
                    if psn < s.oldest or (s.closed is not None and psn >= s.closed):
                        self.dropped.append(frame)
                    elif index in s.aborts:
                        s.closed = psn
                        s.top = min(s.top, psn)
                        reports.append((q, frame, READ_ERROR))
                        s.wire.append((self.cycle, psn, frame, "abort"))
                    else:
                        s.records[psn] = frame
                        s.top = max(s.top, psn + 1)
                        s.wire.append((self.cycle, psn, frame, "sent"))
                        if psn in s.lose:
                            s.lose.discard(psn)
                        else:
                            deliveries.append((self.cycle + ACK_DELAY // 2, q, psn))

            # peer
            for delivery in [d for d in deliveries if d[0] <= self.cycle]:
                deliveries.remove(delivery)
                _, q, psn = delivery
                s = self.senders[q]
                if psn not in s.records:
                    continue
                if psn == s.expected:
                    s.expected += 1
                    s.received.append(s.records[psn])
                    if psn < s.held_from or s.released:
                        acks.append((self.cycle + ACK_DELAY // 2, q, psn))
                elif psn < s.expected:
                    if s.released:
                        acks.append((self.cycle + ACK_DELAY // 2, q, s.expected - 1))
                else:
                    self.problems.append(f"peer of queue {q} expected PSN {s.expected}, "
                                         f"received {psn}")
            for ack in [a for a in acks if a[0] <= self.cycle]:
                acks.remove(ack)
                acknowledge(ack[1], ack[2])

            self.gbn_pending = bool(reports or deliveries or acks or
                                    any(s.oldest < s.top for s in self.senders.values()))
            if reports:
                q, frame, error = reports.pop(0)
                dut.frame_done_valid.value = 1
                dut.frame_done_queue.value = q
                dut.frame_done_request_id.value = frame["label"]
                dut.frame_done_message_last.value = int(frame["last"])
                dut.frame_done_error.value = error
                self.frame_done.append((q, frame["request_id"], frame["last"], error))
                self.trace.append((self.cycle, f"frame_done {q}", error))

    async def watch_commands(self):
        """Cycle of every segment command of QUEUE that the splitter model takes."""
        seen = 0
        while True:
            await FallingEdge(self.dut.clk)
            commands = self.commands[QUEUE]
            for command in commands[seen:]:
                self.trace.append((self.cycle, "command", command[2]))
            seen = len(commands)


async def other_queue(env):
    """OTHER sends one work request of 8 frames, every ACK held until its late ACK."""
    base = table_address(OTHER, 0)
    descs = work_request(env, 8 * 4096, 0, sizes=[8192] * 4)
    write_table(env.memory, base, descs)
    walk = reference_walk(env.memory, base, 0, len(descs) - 1, 0b01)
    env.senders[OTHER] = Sender(0, frames_of(walk["commands"]))
    await start_plan(env, OTHER, [(base, 0, len(descs) - 1)], 0, len(descs) - 1, 0b01)
    return base, walk


async def wait_sent(env, count, other=True):
    """Waits until QUEUE has sent count frames (aborts included) and the unit is still."""
    sender = env.senders[QUEUE]
    quiet = 0
    for _ in range(20000):
        await env.cycles(1)
        settled = (len(sender.wire) >= count and not env.frames and
                   not value(env.dut.segment_valid) and not env.pending_pieces and
                   not env.router_items and
                   (not other or len(env.senders[OTHER].wire) >= 8))
        quiet = quiet + 1 if settled else 0
        if quiet >= SETTLE:
            return
    raise AssertionError(f"the first {count} frames were not sent: {len(sender.wire)} sent")


def placement(env, kind):
    """Cycle of the first trace entry of a kind after the request, relative to it."""
    cycles = [c for c, k, _ in env.trace if k == kind and c >= env.replay_at]
    return cycles[0] - env.replay_at if cycles else None


def wire_problems(sender):
    """Every PSN on the wire carries its own frame."""
    problems = []
    wrong = [(psn, sender.reference.index(frame["commands"])
              if frame["commands"] in sender.reference else None)
             for _, psn, frame, _ in sender.wire
             if psn >= len(sender.reference) or frame["commands"] != sender.reference[psn]]
    if wrong:
        problems.append(f"frames sent with another frame's payload (PSN, frame): {wrong}")
    return problems


async def status_problems(env, q, walk, done, error, code):
    problems = []
    writes = queue_writes(env, q)
    want = expected_writes(walk["work_requests"], done, error, interrupt_address(q), 0x1000 + q)
    if writes != want:
        problems.append(f"queue {q} status writes\n got {show(writes)}\n exp {show(want)}")
    status = await env.queue_status(q)
    if status["running"] or status["pending"] or status["code"] != code or \
            status["stopped"] != int(code != 0):
        problems.append(f"queue {q}: QUEUE_STATUS {status}, expected code {code:#x}")
    return problems


# ----------------------------------------------------------------------------
# Replay restore with a frame error pending
# ----------------------------------------------------------------------------
FAILED_FRAME = 7       # the abort closes the queue at PSN 7, in the second work request


async def frame_error_restore(dut, offset):
    """Frames 2 to 9 of QUEUE are out with their ACKs lost, PSN 6 is lost on the wire and
    frame 7 aborts, so a frame error is pending with frames 2 to 6 unacknowledged. The
    transport asks for a replay from PSN 2 and takes a late ACK of PSN 3 offset cycles
    later, while the unit is still taking the reports of OTHER. The restore must send
    frames 2 to 6 again, of which PSNs 4 to 6 reach the wire, and the queue then stops with
    READ_ERROR at the failed work request's header (Spec. 7.5, 8.2)."""
    env = RaceEnvironment(dut, seed=700 + offset)
    await env.begin()
    cocotb.start_soon(env.watch_commands())

    base = table_address(QUEUE, 0)
    descs = []
    descs += work_request(env, 3 * 4096 + 2000, len(descs), sizes=[5000, 5000, 4288])
    descs += work_request(env, 4 * 4096 + 100, len(descs), sizes=[3000] * 5 + [1484])
    descs += work_request(env, 3 * 4096, len(descs), sizes=[6144, 6144])
    write_table(env.memory, base, descs)
    last = len(descs) - 1
    walk = reference_walk(env.memory, base, 0, last, 0b01)
    reference = frames_of(walk["commands"])
    assert len(reference) == 12 and walk["error"] is None
    sender = Sender(2, reference)
    sender.aborts = {FAILED_FRAME}
    sender.lose = {FAILED_FRAME - 1}
    env.senders[QUEUE] = sender
    await start_plan(env, QUEUE, [(base, 0, last)], 0, last, 0b01)
    other_base, other_walk = await other_queue(env)

    await wait_sent(env, FAILED_FRAME + 1)
    assert [psn for _, psn, _, _ in sender.wire] == list(range(FAILED_FRAME + 1)), \
        [psn for _, psn, _, _ in sender.wire]
    commanded = len(env.commands[QUEUE])
    env.replay_at = env.cycle + 4
    # the peer's last ACK follows later, in case every copy was sent before the late one
    sender.acks = [(env.replay_at + offset, 3), (env.replay_at + offset + 400, None)]
    env.senders[OTHER].acks = [(env.replay_at - 1, 7)]

    problems = []
    try:
        await settle(env, [QUEUE, OTHER])
    except AssertionError as error:
        problems.append(str(error))

    first_report = placement(env, f"ack {QUEUE}")
    first_command = placement(env, "command")
    copy = [c - env.replay_at for c, psn, _, _ in sender.wire if c > env.replay_at and psn == 2]
    current["placement"] = (first_report, copy[0] if copy else None)
    dut._log.info("offset %d: late ACK at %+s, first command after the request at %+s, "
                  "trace %s", offset, first_report, first_command,
                  [(c - env.replay_at, k, d) for c, k, d in env.trace
                   if c >= env.replay_at - 2][:40])

    # commands: the frames up to the abort or a little past it, then frames 2 to 6 again
    got = env.commands[QUEUE]
    first = got[:commanded]
    if first != walk["commands"][:commanded] or \
            len(frames_of(first)) not in range(FAILED_FRAME + 1, 11):
        problems.append(f"commands before the request: {len(frames_of(first))} frames")
    if got[commanded:] != flat(reference[2:FAILED_FRAME]):
        problems.append(f"commands after the request\n got {got[commanded:]}\n"
                        f" exp {flat(reference[2:FAILED_FRAME])}")

    # wire and peer: frames 0 to 6 once each in order, no frame at or past the abort
    problems += wire_problems(sender)
    if [f["commands"] for f in sender.received] != reference[:FAILED_FRAME]:
        problems.append(f"peer received frames "
                        f"{[sender.reference.index(f['commands']) for f in sender.received]}")
    if env.replay_psns != [2]:
        problems.append(f"replay requests {env.replay_psns}")
    problems += env.problems

    # status: the first work request completes, the second fails at its header
    header = walk["work_requests"][1]["descs"][0]
    error = (READ_ERROR, header[0], header[1], header[2], header[3], False)
    problems += await status_problems(env, QUEUE, walk, {0}, error, READ_ERROR)
    problems += await status_problems(env, OTHER, other_walk, {0}, None, 0)
    if not problems:
        check_status_after_reads(env, QUEUE, walk)
    assert not problems, f"offset {offset}:\n" + "\n".join(problems)
    return env


# ----------------------------------------------------------------------------
# Replay request left over from an earlier chain
# ----------------------------------------------------------------------------
async def leftover_request(dut, offset):
    """QUEUE runs chain A (one work request of 4 frames) with chain B (3 frames) as its
    pending doorbell. PSNs 2 and 3 are out with their ACKs lost. The transport asks for a
    replay from PSN 2 and takes an ACK of PSN 3 offset cycles later, which acknowledges
    all of chain A, so the doorbell can be taken before the request is served. Chain B
    must then be sent whole and in order after chain A, the request must never reach
    back into chain A's walk once B has begun, and every entry must be written (Spec. 7.5,
    8.4)."""
    env = RaceEnvironment(dut, seed=800 + offset)
    await env.begin()
    cocotb.start_soon(env.watch_commands())

    a, b = table_address(QUEUE, 0), table_address(QUEUE, 1)
    chain_a = work_request(env, 4 * 4096, 0, sizes=[8192, 8192])
    chain_b = work_request(env, 3 * 4096 - 500, 10, sizes=[6000, 5788])
    write_table(env.memory, a, chain_a)
    write_table(env.memory, b, chain_b)
    walk_a = reference_walk(env.memory, a, 0, len(chain_a) - 1, 0b01)
    walk_b = reference_walk(env.memory, b, 0, len(chain_b) - 1, 0b01)
    reference = frames_of(walk_a["commands"]) + frames_of(walk_b["commands"])
    assert len(reference) == 7
    sender = Sender(2, reference)
    env.senders[QUEUE] = sender
    await start_plan(env, QUEUE, [(a, 0, len(chain_a) - 1)], 0, len(chain_a) - 1, 0b01)
    await env.setup_queue(QUEUE, b, 0, len(chain_b) - 1, 0b01, interrupt_address(QUEUE),
                          0x1000 + QUEUE)
    await env.start(QUEUE)
    other_base, other_walk = await other_queue(env)

    await wait_sent(env, 4)
    status = await env.queue_status(QUEUE)
    assert status["pending"] == 1 and status["running"] == 1, status
    commanded = len(env.commands[QUEUE])
    env.replay_at = env.cycle + 4
    # the peer's last ACK follows later, in case every copy was sent before the late one
    sender.acks = [(env.replay_at + offset, 3), (env.replay_at + offset + 400, None)]
    env.senders[OTHER].acks = [(env.replay_at - 1, 7)]

    problems = []
    try:
        await settle(env, [QUEUE, OTHER])
    except AssertionError as error:
        problems.append(str(error))

    first_report = placement(env, f"ack {QUEUE}")
    first_command = placement(env, "command")
    copy = [c - env.replay_at for c, psn, _, _ in sender.wire if c > env.replay_at and psn == 2]
    current["placement"] = (first_report, copy[0] if copy else None)
    dut._log.info("offset %d: ACK of chain A at %+s, first command after the request at %+s, "
                  "trace %s", offset, first_report, first_command,
                  [(c - env.replay_at, k, d) for c, k, d in env.trace
                   if c >= env.replay_at - 2][:40])

    # commands: chain A, at most its frames 2 and 3 again, then chain B once
    got = env.commands[QUEUE]
    tail = got[commanded:]
    b_commands = walk_b["commands"]
    copies = flat(reference[2:4])
    if got[:commanded] != walk_a["commands"] or tail not in (b_commands, copies + b_commands):
        problems.append(f"commands after the request\n got {tail}\n exp {b_commands}, "
                        f"optionally after chain A's frames 2 and 3")

    # wire and peer: PSNs 0 to 6 in order, each carrying its own frame
    problems += wire_problems(sender)
    received = [reference.index(f["commands"]) if f["commands"] in reference else None
                for f in sender.received]
    if received != list(range(7)):
        problems.append(f"peer received frames {received}")
    problems += env.problems

    # status: both chains complete in the same generation
    writes = queue_writes(env, QUEUE)
    want = (expected_writes(walk_a["work_requests"], {0}, None, interrupt_address(QUEUE),
                            0x1000 + QUEUE) +
            expected_writes(walk_b["work_requests"], {0}, None, interrupt_address(QUEUE),
                            0x1000 + QUEUE))
    if writes != want:
        problems.append(f"queue {QUEUE} status writes\n got {show(writes)}\n exp {show(want)}")
    status = await env.queue_status(QUEUE)
    if status != {"running": 0, "pending": 0, "stopped": 0, "rejected": 0, "code": 0,
                  "generation": 1}:
        problems.append(f"queue {QUEUE}: QUEUE_STATUS {status}")
    problems += await status_problems(env, OTHER, other_walk, {0}, None, 0)
    assert not problems, f"offset {offset}:\n" + "\n".join(problems)
    return env


# ----------------------------------------------------------------------------
# Replay with an earlier ACK still waiting in the report FIFO
# ----------------------------------------------------------------------------
async def earlier_ack(dut, lead):
    """PSNs 2 to 9 of QUEUE are out. The transport takes an ACK of PSN 3 lead cycles before
    it asks for a replay from PSN 4, the oldest unacknowledged. OTHER's eight reports enter
    the report FIFO 4 cycles before the request, so with a lead of 1 to 4 the reports of
    the earlier ACK are still waiting behind them at the request. The restore must start at
    PSN 4 and send frames 4 to 9 again, then frames 10 and 11 (Spec. 7.5)."""
    env = RaceEnvironment(dut, seed=900 + lead)
    await env.begin()
    cocotb.start_soon(env.watch_commands())

    base = table_address(QUEUE, 0)
    descs = []
    descs += work_request(env, 3 * 4096 + 2000, len(descs), sizes=[5000, 5000, 4288])
    descs += work_request(env, 4 * 4096 + 100, len(descs), sizes=[3000] * 5 + [1484])
    descs += work_request(env, 3 * 4096, len(descs), sizes=[6144, 6144])
    write_table(env.memory, base, descs)
    last = len(descs) - 1
    walk = reference_walk(env.memory, base, 0, last, 0b01)
    reference = frames_of(walk["commands"])
    sender = Sender(2, reference)
    env.senders[QUEUE] = sender
    await start_plan(env, QUEUE, [(base, 0, last)], 0, last, 0b01)
    other_base, other_walk = await other_queue(env)

    await wait_sent(env, 10)
    commanded = len(env.commands[QUEUE])
    env.replay_at = env.cycle + 12
    sender.acks = [(env.replay_at - lead, 3)]
    env.senders[OTHER].acks = [(env.replay_at - 4, 7)]

    problems = []
    try:
        await settle(env, [QUEUE, OTHER])
    except AssertionError as error:
        problems.append(str(error))

    reports = [c - env.replay_at for c, k, _ in env.trace
               if k == f"frame_done {QUEUE}" and c >= env.replay_at - lead]
    waiting = bool(reports) and reports[0] > 0
    current["placement"] = (waiting,)
    dut._log.info("lead %d: reports of the earlier ACK at %s, %s at the request", lead,
                  reports[:2], "waiting" if waiting else "taken")

    got = env.commands[QUEUE]
    want = flat(reference[4:])
    if got[:commanded] != walk["commands"][:commanded] or got[commanded:] != want:
        problems.append(f"commands after the request\n got {got[commanded:]}\n exp {want}")
    problems += wire_problems(sender)
    # the peer holds frames 4 to 9 already, so its answer to the first copy retires them
    psns = [psn for _, psn, _, _ in sender.wire][10:]
    copies = len(psns) - 2
    if not (copies >= 1 and psns == list(range(4, 4 + copies)) + [10, 11]):
        problems.append(f"PSNs sent after the request {psns}, expected copies from 4, "
                        f"then 10 and 11")
    if env.replay_psns != [4]:
        problems.append(f"replay requests {env.replay_psns}")
    problems += env.problems
    done = set(range(len(walk["work_requests"])))
    problems += await status_problems(env, QUEUE, walk, done, None, 0)
    problems += await status_problems(env, OTHER, other_walk, {0}, None, 0)
    assert not problems, f"lead {lead}:\n" + "\n".join(problems)
    return env


# ----------------------------------------------------------------------------
# Descriptor-error hold
# ----------------------------------------------------------------------------
HOLD_QUEUE = 2


def hold_chain(env, fault):
    """One work request of exactly three frames, then the fault at a frame boundary.
    Returns the table, its last index and the reference walk."""
    q = HOLD_QUEUE
    base = table_address(q, 0)
    if fault == "desc_read":
        # the header of the next work request opens the second fetch group, which fails
        descs = work_request(env, 3 * 4096, 0, sizes=[2048] * 5 + [1024] * 2)
        descs += work_request(env, 700, len(descs), sizes=[700])
        env.error_ranges.append((base + 0x200 + 32 * 8, base + 0x200 + 32 * 9))
    elif fault == "bad_magic":
        descs = work_request(env, 3 * 4096, 0, sizes=[6144, 6144])
        descs.append(descriptor(dest=0x9000, length=700, header=True, desc_id=3, magic=0x1234))
        descs.append(descriptor(src=0x2400_0000, length=700, desc_id=4))
    elif fault in ("chain_loop", "bad_pointer"):
        # the link sits in the work request's last gather, which ends the third frame
        descs = work_request(env, 3 * 4096, 0, sizes=[6144, 6144])
        target = base if fault == "chain_loop" else base + 0x10
        descs[-1] = link(descs[-1], target, 1)
    last = len(descs) - 1
    write_table(env.memory, base, descs)
    walk = reference_walk(env.memory, base, 0, last, 0b01, error_ranges=env.error_ranges)
    codes = {"desc_read": DESC_READ_ERROR, "bad_magic": BAD_MAGIC, "chain_loop": CHAIN_LOOP,
             "bad_pointer": BAD_POINTER}
    assert walk["error"][0] == codes[fault], walk["error"]
    assert len(frame_starts(walk["commands"])) == 3 and len(walk["work_requests"]) == 1
    return base, last, walk


def hold_environment(dut, seed, ack_delay=40, timer=1500):
    env = Environment(dut, seed=seed, frame_delay=(20, 60))
    env.gbn = True
    env.ack_delay = ack_delay
    env.timer = timer
    return env


async def watch_last_command(env, q, count):
    """Cycle in which q's segment command number count (from 1) is taken, or None."""
    dut = env.dut
    while len(env.commands[q]) < count:
        await FallingEdge(dut.clk)
    return env.cycle


def hold_frame_problems(env, q, walk):
    """The checks that hold whichever way a fault inside a frame is handled: the peer has
    every frame before the fault once and in order, and nothing past the fault was
    commanded."""
    problems = []
    whole = [f for f in frames_of(walk["commands"]) if f[-1][3] != f[-1][2] + 1]
    delivered = [f["commands"] for f in env.delivered.get(q, []) if f is not None]
    if delivered != whole:
        problems.append(f"peer received {len(delivered)} frames, not the {len(whole)} "
                        f"before the fault in order")
    got = env.commands[q]
    extra = [c for c in got if c not in walk["commands"]]
    if extra:
        problems.append(f"commands past the fault: {extra}")
    return problems


async def hold_outcome_problems(env, q, walk, code, done=None):
    """Status entries of the earlier work request, the error entry, and QUEUE_STATUS."""
    error = walk["error"] if code == walk["error"][0] else None
    if done is None:
        done = {0}
    if error is None:
        header = walk["work_requests"][0]["descs"][0]
        error = (code, header[0], header[1], header[2], header[3], False)
    problems = []
    writes = queue_writes(env, q)
    want = expected_writes(walk["work_requests"], done, error, interrupt_address(q), 0x1000 + q)
    if writes != want:
        problems.append(f"queue {q} status writes\n got {show(writes)}\n exp {show(want)}")
    status = await env.queue_status(q)
    if (status["running"], status["pending"], status["stopped"], status["code"]) != \
            (0, 0, 1, code):
        problems.append(f"queue {q}: QUEUE_STATUS {status}, expected STOPPED with {code:#x}")
    return problems


def early_problems(env, q):
    """No entry of the queue is written before its last frame is reported."""
    reported = [cycle for cycle, queue, number, error in env.report_cycles if queue == q]
    if not reported:
        return ["no frame of the queue was reported"]
    lo = TABLE_REGION + q * 0x100_0000
    early = [(hex(a), cycle) for a, d, cycle in env.writes
             if (lo <= a < lo + 0x100_0000 or a == interrupt_address(q)) and
             cycle < reported[-1]]
    return [f"written before the last report at {reported[-1]}: {early}"] if early else []


async def fault_hold(dut, fault, delay):
    """A fault between frames while frame 0 of the queue is lost: the NAK from frame 1
    comes delay cycles after the frame is sent, before or after the walk reaches the
    fault. The replay sends frames 0 to 2 again, the queue writes the work request's
    entries, then the error entry, and stops with the fault's code (Spec. 8.2)."""
    env = hold_environment(dut, seed=1000 + delay, ack_delay=2 * delay)
    env.frame_delay = (12, 12)
    await env.begin()
    q = HOLD_QUEUE
    base, last, walk = hold_chain(env, fault)
    env.lose = {(q, 0)}
    await start_plan(env, q, [(base, 0, last)], 0, last, 0b01)
    fault_at = cocotb.start_soon(watch_last_command(env, q, len(walk["commands"])))

    problems = await settle_problems(env, [q])
    replays = [(cycle, psn) for cycle, queue, psn in env.replays if queue == q]
    last_command = fault_at.result() if fault_at.done() else None
    before = bool(replays) and last_command is not None and replays[0][0] < last_command
    current["placement"] = (before,)
    dut._log.info("%s, delay %d: replay requests %s, last command of the work request at %s, "
                  "replay %s it", fault, delay, replays, last_command,
                  "before" if before else "after")
    if [psn for _, psn in replays] != [0]:
        problems.append(f"replay requests {replays}")
    dut._log.info("commands %s", env.commands[q])
    dut._log.info("reads %s", [(hex(t), hex(a), n, c) for t, a, n, c in env.reads])
    problems += hold_frame_problems(env, q, walk)
    problems += await hold_outcome_problems(env, q, walk, walk["error"][0])
    problems += early_problems(env, q)
    if env.protocol_errors:
        problems.append(f"{env.protocol_errors} protocol errors")
    assert not problems, f"{fault}, delay {delay}:\n" + "\n".join(problems)
    return env


async def frame_error_in_hold(dut, delay):
    """BAD_MAGIC after a work request of three frames, frame 1 lost, and frame 2 aborted
    with READ_ERROR delay cycles after it is commanded, before or after the walk reaches
    the fault. The abort is the earlier fault and replaces BAD_MAGIC: the timer replays
    frame 1, and the queue then writes READ_ERROR at the work request's header, no DONE
    entry, and stops with READ_ERROR (Spec. 8.2)."""
    env = hold_environment(dut, seed=1100 + delay)
    await env.begin()
    q = HOLD_QUEUE
    base, last, walk = hold_chain(env, "bad_magic")
    env.lose = {(q, 1)}
    env.frame_errors[q] = {2: READ_ERROR}
    env.frame_delays[(q, 2)] = delay
    await start_plan(env, q, [(base, 0, last)], 0, last, 0b01)
    fault_at = cocotb.start_soon(watch_last_command(env, q, len(walk["commands"])))

    problems = await settle_problems(env, [q])
    last_command = fault_at.result() if fault_at.done() else None
    dut._log.info("delay %d: aborts %s, replays %s, last command at %s", delay, env.aborted,
                  env.replays, last_command)
    current["placement"] = ()
    if [psn for _, queue, psn in env.aborted if queue == q] != [2]:
        problems.append(f"aborts {env.aborted}")
    if [psn for _, queue, psn in env.replays if queue == q][:1] != [1]:
        problems.append(f"replay requests {env.replays}")
    delivered = [f["commands"] for f in env.delivered.get(q, []) if f is not None]
    reference = frames_of(walk["commands"])
    if delivered != reference[:2]:
        problems.append(f"peer received {len(delivered)} frames, expected frames 0 and 1")
    extra = [c for c in env.commands[q] if c not in walk["commands"]]
    if extra:
        problems.append(f"commands past the fault: {extra}")
    problems += await hold_outcome_problems(env, q, walk, READ_ERROR, done=set())
    if env.protocol_errors:
        problems.append(f"{env.protocol_errors} protocol errors")
    assert not problems, f"delay {delay}:\n" + "\n".join(problems)
    return env


async def link_down_in_hold(dut, offset):
    """BAD_MAGIC after a work request of three frames with frame 1 lost and its NAK
    served, and the link down offset cycles after the replay request, inside the hold or
    around its end. Whatever was written before the fence is the start of the full
    sequence, the queue reads STOPPED with BAD_MAGIC if its error entry was written and
    with LINK_DOWN otherwise, and the next START runs in a new generation (Spec. 8.1, 8.2)."""
    env = hold_environment(dut, seed=1200 + offset)
    await env.begin()
    q = HOLD_QUEUE
    base, last, walk = hold_chain(env, "bad_magic")
    env.lose = {(q, 1)}
    await start_plan(env, q, [(base, 0, last)], 0, last, 0b01)
    for _ in range(20000):
        await env.cycles(1)
        if any(queue == q for _, queue, _ in env.replays):
            break
    assert env.replays, "no replay was requested"
    await env.cycles(offset)

    # link down: the transport drops the queue's frames, the peer forgets the generation,
    # and the ROB slots of the reads still out are emptied, so they are never reported
    dut.link_up.value = 0
    dut.link_down.value = 1
    writes_at_down = list(queue_writes(env, q))
    env.frames[:] = [f for f in env.frames if f["queue"] != q]
    env.open_frames.pop(q, None)
    env.open_commands.pop(q, None)
    env.forget.add(q)
    for read in env.data_reads:
        read["dropped"] = read["returned"] is None
    env.lose.clear()
    await env.cycles(1)
    # a frame whose first command was taken in the link-down cycle is dropped by the port too
    env.open_frames.pop(q, None)
    env.open_commands.pop(q, None)
    dut.link_down.value = 0
    dut.link_epoch.value = 1
    down_at = env.cycle
    await env.cycles(600)
    dut.link_up.value = 1
    await env.cycles(10)

    problems = await settle_problems(env, [q])
    full = expected_writes(walk["work_requests"], {0}, walk["error"], interrupt_address(q),
                           0x1000 + q)
    writes = queue_writes(env, q)
    error_entry = full[-2]
    written = error_entry in writes
    current["placement"] = (written,)
    dut._log.info("offset %d: link down at %d, writes at the link down %s, after %s", offset,
                  down_at, show(writes_at_down), show(writes))
    if writes != full[:len(writes)]:
        problems.append(f"writes are not the start of the sequence\n got {show(writes)}\n"
                        f" exp {show(full)}")
    if writes != writes_at_down:
        problems.append(f"written after the link down: {show(writes[len(writes_at_down):])}")
    status = await env.queue_status(q)
    code = BAD_MAGIC if written else LINK_DOWN
    if (status["running"], status["pending"], status["stopped"], status["code"]) != \
            (0, 0, 1, code):
        problems.append(f"QUEUE_STATUS {status}, expected STOPPED with {code:#x}")
    extra = [c for c in env.commands[q] if c not in walk["commands"]]
    if extra:
        problems.append(f"commands past the fault: {extra}")

    # the next START runs a new chain in the next generation
    if not problems:
        restart = table_address(q, 2)
        write_table(env.memory, restart, work_request(env, 5000, 40, sizes=[2500, 2500]))
        env.writes.clear()
        env.commands[q].clear()
        env.delivered.pop(q, None)
        await env.setup_queue(q, restart, 0, 2, 0b01, interrupt_address(q), 0x1000 + q)
        await env.start(q)
        await settle(env, [q])
        again = reference_walk(env.memory, restart, 0, 2, 0b01)
        status = await env.queue_status(q)
        if status["stopped"] or status["code"] or status["generation"] != 2:
            problems.append(f"after the restart QUEUE_STATUS {status}")
        if env.commands[q] != again["commands"]:
            problems.append(f"restart commands {env.commands[q]}")
        writes = env.writes_in(restart, restart + 0x200, extra=(interrupt_address(q),))
        if writes != expected_writes(again["work_requests"], {0}, None, interrupt_address(q),
                                     0x1000 + q):
            problems.append(f"restart writes {show(writes)}")
    assert not problems, f"offset {offset}:\n" + "\n".join(problems)
    return env


async def unfit_replay_in_hold(dut, offset):
    """BAD_MAGIC after a work request of three frames with frame 1 lost, and a replay
    request whose span does not fit (PSN 9 below the next one to be sent) offset cycles
    after the last command of the work request. It only moves the replay epoch. The lost
    frame is still replayed, and the queue writes the entries of the work request, the
    error entry and stops with BAD_MAGIC, and sends nothing past the fault (Spec. 7.5, 8.2)."""
    env = hold_environment(dut, seed=1300 + offset)
    await env.begin()
    q = HOLD_QUEUE
    base, last, walk = hold_chain(env, "bad_magic")
    env.lose = {(q, 1)}
    await start_plan(env, q, [(base, 0, last)], 0, last, 0b01)
    fault_at = await watch_last_command(env, q, len(walk["commands"]))
    env.stray_replays[fault_at + offset] = (q, (3 - 9) & 0xFFFFFF)

    problems = await settle_problems(env, [q])
    current["placement"] = ()
    dut._log.info("offset %d: last command at %d, stray request at %s, replays %s, reports "
                  "%s", offset, fault_at, env.stray_sent, env.replays,
                  [r for r in env.report_cycles if r[1] == q])
    if not env.stray_sent:
        problems.append("the stray request was never sent")
    problems += hold_frame_problems(env, q, walk)
    problems += await hold_outcome_problems(env, q, walk, BAD_MAGIC)
    if env.protocol_errors:
        problems.append(f"{env.protocol_errors} protocol errors")
    assert not problems, f"offset {offset}:\n" + "\n".join(problems)
    return env


# ----------------------------------------------------------------------------
# Fault in a copy of acknowledged frames
# ----------------------------------------------------------------------------
COPY_QUEUE  = 6
COPY_WINDOW = 4
COPY_FAULT  = 8        # first descriptor of the second fetch group, inside frame 2
BUSY_QUEUE  = 11


class TransientReadEnvironment(Environment):
    """Go-back-N transport and peer of desc_models. Once armed, the next descriptor read
    that covers a chosen range fails, and every later read of it succeeds."""

    def __init__(self, dut, seed):
        super().__init__(dut, seed=seed, frame_delay=(20, 60))
        self.gbn = True
        self.timer = 1500
        self.armed = None
        self.failed_reads = []
        self.failed_delay = None

    def schedule_completion(self, tag, address, length):
        armed = self.armed
        if armed is not None and address < armed[1] and armed[0] < address + length:
            self.armed = None
            self.failed_reads.append((self.cycle, address, length))
            self.error_ranges = [armed]
            host_delay = self.host_delay
            if self.failed_delay is not None:
                self.host_delay = (self.failed_delay, self.failed_delay)
            super().schedule_completion(tag, address, length)
            self.host_delay = host_delay
            self.error_ranges = []
            return
        super().schedule_completion(tag, address, length)


async def watch_command_cycles(env, q, cycles):
    while True:
        await FallingEdge(env.dut.clk)
        cycles += [env.cycle] * (len(env.commands[q]) - len(cycles))


async def watch_restore_order(env, q, seen):
    """Cycles of q's S_DONE and S_REPLAY_JUDGE states, and each judge's frame count."""
    engine = env.dut.port0.engine
    while True:
        await FallingEdge(env.dut.clk)
        state = value(engine.state)
        if value(engine.queue) != q:
            continue
        if state == S_DONE:
            seen.append((env.cycle, "done", value(engine.c_frames)))
        elif state == S_REPLAY_JUDGE:
            seen.append((env.cycle, "judge", (value(engine.c_frames),
                                              value(engine.replay.restore_fits))))


async def acked_copy_fault(dut, delay, ack_after_request=None, boundary=False):
    """A work request of six frames at WINDOW 4. Frames 0 to 3 are delivered and every ACK
    is lost, so the timer asks for a replay from PSN 0, and the peer answers the copy of
    PSN 0 with ACK 3 after a round trip of delay cycles. The replay reads descriptor 8
    again and that read fails, so the copy of frame 2 meets DESC_READ_ERROR after its
    first two segments. Whether the ACK's reports come before or after the fault, the
    copy leaves the count without taking it below zero, and the queue writes the
    DESC_READ_ERROR entry at descriptor 8, no DONE entry, and stops (Spec. 7.5, 8.2).

    With ack_after_request the transport instead takes ACK 3 that many cycles after the
    timer's request, so its reports can reach the unit before the restore. They take the
    count to zero, the restore still fits because they are added back for its bound, and
    every copy is walked with a count of zero.

    With boundary set, descriptor 8 begins frame 2, so the walk finds the fault before
    any byte of its copy with two frames still to command, and delay is that of the failed
    read's completion, with the ACK 40 cycles after the copy. The queue stops once the
    count is no more than those two, whether the reports come before the fault or after
    it, and the reports after the stop are ignored (Spec. 8.2, review Q16 and Q17)."""
    env = TransientReadEnvironment(dut, seed=1400)
    env.frame_count_fatal = False
    env.ack_delay = delay
    if ack_after_request is not None:
        # the reports of BUSY_QUEUE keep the unit from the replay job while q's come in
        env.acks_after_replay[COPY_QUEUE] = [(BUSY_QUEUE, COPY_WINDOW - 1, 0),
                                             (COPY_QUEUE, COPY_WINDOW - 1, ack_after_request)]
    if boundary:
        env.ack_delay = 40
        env.failed_delay = delay
    # the late cumulative ACK that ends the loss comes long after the race
    env.ack_hold = {(COPY_QUEUE, 0): 4 * env.timer, (BUSY_QUEUE, 0): 4 * env.timer}
    await env.begin()
    q = COPY_QUEUE
    await env.write_register(0x1218, COPY_WINDOW)
    env.window = COPY_WINDOW

    base = table_address(q, 0)
    sizes = [1024] * 6 + [2048] * 9 if boundary else [1536] * 16
    descs = work_request(env, 6 * 4096, 0, sizes=sizes)
    write_table(env.memory, base, descs)
    last = len(descs) - 1
    fault = (base + 0x200 + 32 * COPY_FAULT, base + 0x200 + 32 * (COPY_FAULT + 1))
    walk = reference_walk(env.memory, base, 0, last, 0b01)
    faulty = reference_walk(env.memory, base, 0, last, 0b01, error_ranges=[fault])
    assert faulty["error"][:3] == (DESC_READ_ERROR, base, COPY_FAULT), faulty["error"]
    reference = frames_of(walk["commands"])
    assert len(reference) == 6 and len(frames_of(faulty["commands"])) == (2 if boundary else 3)
    command_cycles = []
    cocotb.start_soon(watch_command_cycles(env, q, command_cycles))
    order = []
    cocotb.start_soon(watch_restore_order(env, q, order))
    await start_plan(env, q, [(base, 0, last)], 0, last, 0b01)
    if ack_after_request is not None:
        # started later, so that its own timer runs out after q's request
        await env.cycles(300)
        busy = table_address(BUSY_QUEUE, 0)
        busy_descs = work_request(env, COPY_WINDOW * 4096, 0, sizes=[4096] * COPY_WINDOW)
        write_table(env.memory, busy, busy_descs)
        await start_plan(env, BUSY_QUEUE, [(busy, 0, len(busy_descs) - 1)], 0,
                         len(busy_descs) - 1, 0b01)

    # the first walk reads descriptor 8 once, and the replay's read of it fails
    for _ in range(20000):
        await env.cycles(1)
        if any(a < fault[1] and fault[0] < a + n for _, a, n, _ in env.reads):
            break
    env.armed = fault

    problems = await settle_problems(env, [q])
    replays = [(cycle, psn) for cycle, queue, psn in env.replays if queue == q]
    reports = [cycle for cycle, queue, _, _ in env.report_cycles if queue == q]
    got = env.commands[q]
    filler = [k for k, command in enumerate(got) if command[1] == 1]
    filler_at = command_cycles[filler[0]] if filler else None
    if boundary:
        filler_at = env.failed_reads[0][0] + delay if env.failed_reads else None
    first_report = reports[0] if reports else None
    current["placement"] = (first_report is not None and filler_at is not None and
                            first_report < filler_at,)
    request = replays[0][0] if replays else 0
    judged = [cycle for cycle, kind, _ in order if kind == "judge" and cycle > request]
    dones = [cycle for cycle, kind, _ in order if kind == "done" and cycle > request]
    if ack_after_request is not None:
        current["placement"] = (bool(judged) and len(dones) >= COPY_WINDOW and
                                dones[COPY_WINDOW - 1] < judged[0],)
        dut._log.info("ACK %d cycles after the request: S_DONE at %s, S_REPLAY_JUDGE at %s "
                      "(frame count, fits) %s", ack_after_request,
                      [c - request for c in dones], [c - request for c in judged],
                      [detail for _, kind, detail in order if kind == "judge"])
    dut._log.info("delay %d: replay requests %s, failed reads %s, reports at %s, filler "
                  "command at %s, cancels %s, frame count %s", delay, replays,
                  env.failed_reads, [c - request for c in reports],
                  None if filler_at is None else filler_at - request,
                  [(f["number"], f["label"]) for f in env.cancelled], env.frame_count_fault)

    if env.frame_count_fault is not None:
        problems.append(env.frame_count_fault)
    if [psn for _, psn in replays] != [0]:
        problems.append(f"replay requests {replays}")
    if not env.failed_reads:
        problems.append("the replay never read descriptor 8 again")
    want = flat(reference[:COPY_WINDOW]) + faulty["commands"]
    if got != want:
        problems.append(f"commands\n got {got}\n exp {want}")
    delivered = [f["commands"] for f in env.delivered.get(q, []) if f is not None]
    if delivered != reference[:COPY_WINDOW]:
        problems.append(f"peer received {len(delivered)} frames, expected frames 0 to 3")
    writes = queue_writes(env, q)
    expect = expected_writes(walk["work_requests"], set(), faulty["error"],
                             interrupt_address(q), 0x1000 + q)
    if writes != expect:
        problems.append(f"queue {q} status writes\n got {show(writes)}\n exp {show(expect)}")
    status = await env.queue_status(q)
    if (status["running"], status["pending"], status["stopped"], status["code"]) != \
            (0, 0, 1, DESC_READ_ERROR):
        problems.append(f"QUEUE_STATUS {status}, expected STOPPED with DESC_READ_ERROR")
    if env.protocol_errors:
        problems.append(f"{env.protocol_errors} protocol errors")

    # a held queue is fenced, which must stop it with LINK_DOWN and let a START run again
    if status["running"]:
        problems += await fence_held_queue(env, q)
    assert not problems, f"delay {delay}:\n" + "\n".join(problems)
    return env


async def fence_held_queue(env, q):
    """Logs what a START does to the held queue, then fences it. The fence must stop it with
    LINK_DOWN, and the next START must run a chain in generation 2."""
    dut = env.dut
    problems = []
    restart = table_address(q, 2)
    write_table(env.memory, restart, work_request(env, 5000, 40, sizes=[2500, 2500]))
    await env.setup_queue(q, restart, 0, 2, 0b01, interrupt_address(q), 0x1000 + q)
    commands_before = len(env.commands[q])
    await env.start(q)
    await env.cycles(2000)
    dut._log.info("START on the held queue: QUEUE_STATUS %s, %d commands after it",
                  await env.queue_status(q), len(env.commands[q]) - commands_before)

    dut.link_up.value = 0
    dut.link_down.value = 1
    env.frames[:] = [f for f in env.frames if f["queue"] != q]
    env.open_frames.pop(q, None)
    env.open_commands.pop(q, None)
    env.forget.add(q)
    for read in env.data_reads:
        read["dropped"] = read["returned"] is None
    await env.cycles(1)
    dut.link_down.value = 0
    dut.link_epoch.value = 1
    await env.cycles(600)
    dut.link_up.value = 1
    await env.cycles(10)
    status = await env.queue_status(q)
    dut._log.info("after a fence QUEUE_STATUS %s", status)
    if (status["running"], status["stopped"], status["code"]) != (0, 1, LINK_DOWN):
        problems.append(f"after a fence QUEUE_STATUS {status}, expected STOPPED with LINK_DOWN")
        return problems
    writes_before = len(env.writes)
    env.commands[q].clear()
    await env.setup_queue(q, restart, 0, 2, 0b01, interrupt_address(q), 0x1000 + q)
    await env.start(q)
    await settle(env, [q])
    again = reference_walk(env.memory, restart, 0, 2, 0b01)
    status = await env.queue_status(q)
    writes = [(a, d) for a, d, _ in env.writes[writes_before:]]
    dut._log.info("restart after the fence: QUEUE_STATUS %s, writes %s", status, show(writes))
    if status["stopped"] or status["code"] or status["generation"] != 2:
        problems.append(f"after the restart QUEUE_STATUS {status}")
    if env.commands[q] != again["commands"]:
        problems.append(f"restart commands {env.commands[q]}")
    if writes != expected_writes(again["work_requests"], {0}, None, interrupt_address(q),
                                 0x1000 + q):
        problems.append(f"restart writes {show(writes)}")
    return problems


# ----------------------------------------------------------------------------
# Stop at a frame-start fault
# ----------------------------------------------------------------------------
START_QUEUE = 5
START_FAULT = 8        # header of the second work request, first of its fetch group
FAULT_DELAY = 150      # the failed re-read returns this much later than other reads


class ScriptedEnvironment(Environment):
    """A transport that keeps every frame of the current epoch and reports only the labels
    that the test queues, one a cycle. The next descriptor read over fault_range fails and
    returns fault_delay cycles late, and every later read of it succeeds."""

    def __init__(self, dut, seed):
        super().__init__(dut, seed=seed, frame_delay=(20, 40))
        self.sent = []
        self.to_report = []
        self.to_replay = []
        self.fault_range = None
        self.fault_delay = FAULT_DELAY
        self.failed_reads = []

    def schedule_completion(self, tag, address, length):
        fault = self.fault_range
        if fault is not None and address < fault[1] and fault[0] < address + length:
            self.fault_range = None
            due = self.cycle + self.host_delay[1] + self.fault_delay
            self.failed_reads.append((due, address, length))
            self.pending_pieces.append((due, tag, address, 0, 1, b""))
            return
        super().schedule_completion(tag, address, length)

    def report(self, frames):
        self.to_report += [(f["queue"], f["label"], f["last"]) for f in frames]

    async def transport(self):
        dut = self.dut
        while True:
            await FallingEdge(dut.clk)
            dut.frame_done_valid.value = 0
            dut.replay_valid.value = 0
            self.take_cancel()

            # framer
            if self.frames and self.frames[0]["due"] <= self.cycle:
                frame = self.frames.pop(0)
                q = frame["queue"]
                self.unacknowledged[q] -= 1
                epoch_now = value(dut.queue_replay_epoch) >> (4 * q) & 15
                if self.cancel_hit(frame) or epoch_now != frame["epoch"]:
                    self.dropped.append(frame)
                else:
                    frame["sent"] = self.cycle
                    self.sent.append(frame)

            # requests and reports placed by the test
            if self.to_replay:
                q, psn = self.to_replay.pop(0)
                dut.replay_valid.value = 1
                dut.replay_queue.value = q
                dut.replay_psn.value = psn
                self.replays.append((self.cycle, q, psn))
            if self.to_report:
                q, label, last = self.to_report.pop(0)
                dut.frame_done_valid.value = 1
                dut.frame_done_queue.value = q
                dut.frame_done_request_id.value = label
                dut.frame_done_message_last.value = int(last)
                dut.frame_done_error.value = 0
                self.report_cycles.append((self.cycle, q, label, 0))
            self.gbn_pending = bool(self.to_report or self.to_replay)


def start_fault_chain(env, q, frames_b):
    """Work request A of frames 0 and 1 in descriptors 0 to 7, and work request B of
    frames_b frames from descriptor 8, whose fetch group fails at the re-read."""
    base = table_address(q, 0)
    descs = work_request(env, 2 * 4096, 0, sizes=[2048] + [1024] * 6)
    descs += work_request(env, frames_b * 4096, len(descs), sizes=[4096] * frames_b)
    write_table(env.memory, base, descs)
    last = len(descs) - 1
    fault = (base + 0x200 + 32 * START_FAULT, base + 0x200 + 32 * (START_FAULT + 1))
    walk = reference_walk(env.memory, base, 0, last, 0b01)
    faulty = reference_walk(env.memory, base, 0, last, 0b01, error_ranges=[fault])
    assert faulty["error"][:4] == (DESC_READ_ERROR, base, START_FAULT, 0), faulty["error"]
    assert len(frames_of(walk["commands"])) == 2 + frames_b
    assert len(frames_of(faulty["commands"])) == 2
    return base, last, fault, walk, faulty


async def wait_for(env, condition, limit=20000, what="condition"):
    for _ in range(limit):
        if condition():
            return env.cycle
        await env.cycles(1)
    raise AssertionError(f"{what} not reached in {limit} cycles")


async def delivered_chain(env, q, frames_b=2):
    """Starts the chain and waits until frames 0 to 3 are on the wire, unreported."""
    base, last, fault, walk, faulty = start_fault_chain(env, q, frames_b)
    await start_plan(env, q, [(base, 0, last)], 0, last, 0b01)
    await wait_for(env, lambda: len(env.sent) >= 4 and not env.frames, what="four frames sent")
    await env.cycles(SETTLE)
    original = list(env.sent[:4])
    return base, last, fault, walk, faulty, original


def stop_problems(env, q, walk, faulty, original):
    """Frames 0 to 3, then the copies of frames 0 and 1 only."""
    problems = []
    got = env.commands[q]
    want = flat(frames_of(walk["commands"])[:4]) + faulty["commands"]
    if got != want:
        problems.append(f"commands\n got {got}\n exp {want}")
    if [f["label"] for f in env.sent[4:]] != [f["label"] for f in original[:len(env.sent) - 4]]:
        problems.append(f"copies sent with labels {[f['label'] for f in env.sent[4:]]}")
    if not env.failed_reads:
        problems.append("the replay never read descriptor 8 again")
    return problems


async def entry_problems(env, q, faulty, code=DESC_READ_ERROR):
    """Entries of work request A in order, the error entry last, STOPPED with the code."""
    problems = []
    writes = queue_writes(env, q)
    want = expected_writes(faulty["work_requests"], {0}, faulty["error"],
                           interrupt_address(q), 0x1000 + q)
    if writes != want:
        problems.append(f"queue {q} status writes\n got {show(writes)}\n exp {show(want)}")
    status = await env.queue_status(q)
    if (status["running"], status["pending"], status["stopped"], status["code"]) != \
            (0, 0, 1, code):
        problems.append(f"QUEUE_STATUS {status}, expected STOPPED with {code:#x}")
    return problems


async def boundary_stop(dut, offset, frames_b, seed):
    env = ScriptedEnvironment(dut, seed=seed)
    await env.begin()
    q = START_QUEUE
    if frames_b > 2:
        await env.write_register(0x1218, 4)
        env.window = 4
    base, last, fault, walk, faulty, original = await delivered_chain(env, q, frames_b)

    env.fault_range = fault
    env.to_replay.append((q, 0))
    request = await wait_for(env, lambda: env.replays, what="replay request")
    await env.cycles(offset)
    env.report(original)

    problems = await settle_problems(env, [q])
    reports = [c for c, queue, _, _ in env.report_cycles if queue == q]
    copies = [f["sent"] for f in env.sent[4:]]
    failed = env.failed_reads[0][0] if env.failed_reads else None
    current["placement"] = (bool(reports) and failed is not None and reports[-1] < failed,)
    dut._log.info("offset %d: reports at %s, copies sent at %s, failed read back at %s",
                  offset, [c - request for c in reports], [c - request for c in copies],
                  None if failed is None else failed - request)
    problems += stop_problems(env, q, walk, faulty, original)
    problems += await entry_problems(env, q, faulty)
    if env.protocol_errors:
        problems.append(f"{env.protocol_errors} protocol errors")
    assert not problems, f"offset {offset}:\n" + "\n".join(problems)
    return env


async def count_below_behind(dut, offset):
    """Work request B has three frames at WINDOW 4, so frames 0 to 3 are delivered, and
    every ACK is lost. The replay starts at PSN 0, and the four reports of ACK 3, the peer's
    answer to the copy of PSN 0, come offset cycles after the request, before or after the
    re-read of descriptor 8 fails. Before it, the count is 0 with frames 2 and 3 still to
    command again, and the queue must stop where the walk finds the fault. After it, the
    queue holds and stops at the report of frame 1. Either way it writes the entries of
    work request A, then the DESC_READ_ERROR entry at descriptor 8, and reads STOPPED
    (Spec. 7.5, 8.2)."""
    return await boundary_stop(dut, offset, 3, 1500 + offset)


async def acked_past_fault(dut, offset):
    """count_below_behind with work request B of frames 2 and 3 only, so that ACK 3 covers
    it whole. Its reports come before the re-read fails, while the restore holds the
    write-back, and work request B must still get no entry before or after the error entry
    at its own header."""
    return await boundary_stop(dut, offset, 2, 1550 + offset)


def restart_chain(env, q):
    restart = table_address(q, 2)
    descs = work_request(env, 2 * 4096, 40, sizes=[4096, 4096])
    write_table(env.memory, restart, descs)
    return restart, len(descs) - 1, reference_walk(env.memory, restart, 0, len(descs) - 1, 0b01)


async def restart_problems(env, q, old):
    """A START of a new chain, a report of an old label after its first command, and the
    new chain's own reports 400 cycles later. The new chain must run in generation 2, and
    its entries must follow its own reports."""
    dut = env.dut
    problems = []
    restart, last, again = restart_chain(env, q)
    sent_before = len(env.sent)
    commands_before = len(env.commands[q])
    writes_before = len(env.writes)
    await env.setup_queue(q, restart, 0, last, 0b01, interrupt_address(q), 0x1000 + q)
    await env.start(q)
    first = await wait_for(env, lambda: len(env.commands[q]) > commands_before,
                           what="first command of the new chain")
    env.report(old)
    await wait_for(env, lambda: len(env.sent) >= sent_before + 2 and not env.frames,
                   what="new chain sent")
    await env.cycles(400)
    new = env.sent[sent_before:]
    early = [(hex(a), cycle) for a, d, cycle in env.writes[writes_before:]]
    env.report(new)
    problems += await settle_problems(env, [q])
    own = [c for c, queue, label, _ in env.report_cycles if queue == q][-1]
    dut._log.info("restart: first command at %d, old labels %s, new labels %s, writes before "
                  "the new reports %s", first, [f["label"] for f in old],
                  [f["label"] for f in new], early)
    if early:
        problems.append(f"new chain written before its own reports: {early}")
    if env.commands[q][commands_before:] != again["commands"]:
        problems.append(f"restart commands {env.commands[q][commands_before:]}")
    writes = [(a, d) for a, d, cycle in env.writes[writes_before:]]
    want = expected_writes(again["work_requests"], {0}, None, interrupt_address(q), 0x1000 + q)
    if writes != want:
        problems.append(f"restart writes\n got {show(writes)}\n exp {show(want)}")
    late = [cycle for a, d, cycle in env.writes[writes_before:] if cycle < own]
    if late:
        problems.append(f"restart writes at {late}, before the last report at {own}")
    status = await env.queue_status(q)
    if status["running"] or status["stopped"] or status["code"] or status["generation"] != 2:
        problems.append(f"after the restart QUEUE_STATUS {status}")
    return problems


async def reports_after_stop(dut, gap):
    """The chain of count_below_behind with the reports of ACK 3 split. Frames 0 and 1 are
    reported after the walk has found the fault, which stops the queue, and frames 2 and 3
    gap cycles later. Neither report may complete work request B, whose first descriptor
    holds the error entry. A START then runs a new chain, and the reports of frames 2 and
    3 given again after its first command must not complete a new work request."""
    env = ScriptedEnvironment(dut, seed=1600 + gap)
    await env.begin()
    q = START_QUEUE
    base, last, fault, walk, faulty, original = await delivered_chain(env, q)

    env.fault_range = fault
    env.to_replay.append((q, 0))
    await wait_for(env, lambda: env.failed_reads and env.cycle > env.failed_reads[0][0] + 200,
                   what="failed re-read")
    held = await env.queue_status(q)
    env.report(original[:2])
    await env.cycles(2 + gap)
    env.report(original[2:])

    problems = await settle_problems(env, [q])
    current["placement"] = ()
    dut._log.info("gap %d: QUEUE_STATUS in the hold %s, reports %s, writes %s", gap, held,
                  [(c, label) for c, queue, label, _ in env.report_cycles if queue == q],
                  [(hex(a), cycle) for a, d, cycle in env.writes])
    if not held["running"]:
        problems.append(f"QUEUE_STATUS before the reports {held}, expected RUNNING")
    problems += stop_problems(env, q, walk, faulty, original)
    problems += await entry_problems(env, q, faulty)
    problems += await restart_problems(env, q, original[2:])
    assert not problems, f"gap {gap}:\n" + "\n".join(problems)
    return env


async def link_down_in_restore(dut, offset):
    """Frames 0 to 3 delivered and unreported, and a replay from PSN 0 without a fault. The
    link goes down offset cycles after the copy of PSN 0 is sent, so the restore is cut
    short. The queue reads STOPPED with LINK_DOWN, writes nothing, and the ACK 3 of the old
    generation, reported after the first command of the next START, must not complete a
    work request of the new chain (Spec. 6.7.1, 8.1)."""
    env = ScriptedEnvironment(dut, seed=1700 + offset)
    await env.begin()
    q = START_QUEUE
    base, last, fault, walk, faulty, original = await delivered_chain(env, q)

    env.to_replay.append((q, 0))
    await wait_for(env, lambda: len(env.sent) >= 5, what="copy of PSN 0")
    await env.cycles(offset)
    dut.link_up.value = 0
    dut.link_down.value = 1
    env.frames[:] = [f for f in env.frames if f["queue"] != q]
    env.open_frames.pop(q, None)
    env.open_commands.pop(q, None)
    for read in env.data_reads:
        read["dropped"] = read["returned"] is None
    await env.cycles(1)
    env.open_frames.pop(q, None)
    env.open_commands.pop(q, None)
    dut.link_down.value = 0
    dut.link_epoch.value = 1
    await env.cycles(600)
    dut.link_up.value = 1
    await env.cycles(10)

    problems = await settle_problems(env, [q])
    current["placement"] = ()
    copies = len(env.sent) - 4
    dut._log.info("offset %d: copies sent before the link down %d, labels %s", offset, copies,
                  [f["label"] for f in env.sent])
    if queue_writes(env, q):
        problems.append(f"written: {show(queue_writes(env, q))}")
    status = await env.queue_status(q)
    if (status["running"], status["stopped"], status["code"]) != (0, 1, LINK_DOWN):
        problems.append(f"QUEUE_STATUS {status}, expected STOPPED with LINK_DOWN")
    problems += await restart_problems(env, q, original)
    assert not problems, f"offset {offset}:\n" + "\n".join(problems)
    return env


# ----------------------------------------------------------------------------
# Sweeps
# ----------------------------------------------------------------------------
# name, runner, full sweep, CI sample
SWEEPS = [
    ("frame_error_ack_at", frame_error_restore, [*range(0, 60), *range(60, 400, 20)],
     (0, 40, 59, 380)),
    ("leftover_ack_at", leftover_request, [*range(0, 60), *range(60, 400, 20)],
     (0, 40, 59, 380)),
    ("earlier_ack_lead", earlier_ack, range(1, 9), (1, 4, 5, 8)),
    ("desc_read_hold_delay", lambda dut, d: fault_hold(dut, "desc_read", d),
     range(0, 120, 8), (0, 64)),
    ("chain_loop_hold_delay", lambda dut, d: fault_hold(dut, "chain_loop", d),
     range(0, 120, 8), (0, 64)),
    ("bad_pointer_hold_delay", lambda dut, d: fault_hold(dut, "bad_pointer", d),
     range(0, 120, 8), (0, 64)),
    ("frame_error_hold_delay", frame_error_in_hold, range(5, 305, 15), (5, 155)),
    ("link_down_hold_at", link_down_in_hold, range(0, 640, 20), (0, 200, 600)),
    ("unfit_replay_hold_at", unfit_replay_in_hold, range(0, 240, 16), (0, 96, 224)),
    ("acked_copy_fault_delay", acked_copy_fault,
     [40, 80, 120, 130, 132, 133, 134, 136, 138, 140, 142, 144, 145, 146, 148, 160, 200, 300],
     (40, 140, 200)),
    ("acked_before_restore_at", lambda dut, d: acked_copy_fault(dut, 40, ack_after_request=d),
     [1, 2, 4, 8, 16, 24, 25, 26, 27, 28, 32, 40, 48, 56, 64], (4, 24, 40)),
    ("count_below_behind", count_below_behind, range(0, 420, 20), (0, 200, 400)),
    ("acked_past_fault_at", acked_past_fault, (0, 100, 200), (0, 200)),
    ("reports_after_stop_gap", reports_after_stop, (0, 4, 40, 200), (0, 200)),
    ("link_down_in_restore", link_down_in_restore, (0, 10, 40, 120), (0, 40)),
    ("boundary_copy_fault_delay", lambda dut, delay: acked_copy_fault(dut, delay, boundary=True),
     [40, 100, 160, 200, 220, 240, 260, 300, 400], (40, 300)),
]

placements = {}


def sweep_test(name, runner, point):
    async def run(dut):
        current.clear()
        try:
            await runner(dut, point)
        finally:
            if "placement" in current:
                placements[(name, point)] = current["placement"]
    run.__name__ = run.__qualname__ = f"{name}_{point}"
    return cocotb.test(run)


for _name, _runner, _full, _sample in SWEEPS:
    for _point in (_full if FULL else _sample):
        globals()[f"{_name}_{_point}"] = sweep_test(_name, _runner, _point)
del _name, _runner, _full, _sample, _point


# Each sweep must have points on both sides: the late ACK before or after the first copy
# of PSN 2 reaches the wire, the earlier ACK's reports waiting at the request or not, the
# replay asked for before or after the walk reaches the fault, the error entry
# written before the link down or not, and the reports of the copy's ACK before or after
# the filler command.
SIDES = {"frame_error_ack_at": lambda p: p[1] is None or p[0] < p[1],
         "leftover_ack_at": lambda p: p[1] is None or p[0] < p[1],
         "earlier_ack_lead": lambda p: p[0],
         "desc_read_hold_delay": lambda p: p[0],
         "chain_loop_hold_delay": lambda p: p[0],
         "bad_pointer_hold_delay": lambda p: p[0],
         "link_down_hold_at": lambda p: not p[0],
         "acked_copy_fault_delay": lambda p: p[0],
         "acked_before_restore_at": lambda p: p[0],
         "count_below_behind": lambda p: p[0],
         "boundary_copy_fault_delay": lambda p: p[0]}


@cocotb.test()
async def sweeps_cross_the_race(dut):
    """Each sweep that has a race reaches both of its sides in this session."""
    problems = []
    for name, _, full, sample in SWEEPS:
        if name not in SIDES:
            continue
        points = full if FULL else sample
        missing = [p for p in points if (name, p) not in placements]
        if missing:
            problems.append(f"{name}: points not run in this session: {missing}")
            continue
        sides = [SIDES[name](placements[(name, p)]) for p in points]
        dut._log.info("%s: first side at %s", name, [p for p, s in zip(points, sides) if s])
        if all(sides) or not any(sides):
            problems.append(f"{name}: every point on one side ({sides[0]})")
    assert not problems, "\n".join(problems)
