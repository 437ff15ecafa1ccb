# ============================================================================
# test_replay_restore.py : ACK between a replay request and its restore
# ============================================================================

import os

import cocotb
from cocotb.triggers import FallingEdge, ReadOnly

from desc_models import Environment, expected_writes, reference_walk, value, write_table
from test_desc import (check_status_after_reads, frame_starts, interrupt_address, start_plan,
                       table_address, work_request)

QUEUE       = 4
OTHER       = 9
HELD_FROM   = 2        # ACKs of QUEUE from this PSN on are lost until the late one
ACKED       = 2        # frames the late ACK retires, from HELD_FROM on
ACK_DELAY   = 40
SETTLE      = 200
QUIET_LIMIT = 6000

# desc_engine state codes
S_DONE         = 2
S_REPLAY_CHECK = 5
S_REPLAY_JUDGE = 7
S_REPLAY_SET   = 38

# placement of every offset run, for the coverage check at the end
placements = {}


class Sender:
    """Go-back-N state of one queue in the transport unit, and its peer."""

    def __init__(self, held_from):
        self.oldest = self.cursor = self.top = self.expected = 0
        self.records = {}
        self.stale = None
        self.held_from = held_from
        self.released = False
        self.ack_at = None
        self.ack_psn = None
        self.wire = []


class RestoreEnvironment(Environment):
    """Go-back-N transport and peer after Sections 7.4 and 7.5, with the replay request and
    the late ACKs placed at chosen cycles. It has no timer, so a queue that is never sent
    again stalls and fails the test."""

    def __init__(self, dut, seed):
        super().__init__(dut, seed=seed, frame_delay=(20, 60))
        # replayed copies pass the splitter again, so its window count does not apply
        self.gbn = True
        self.senders = {QUEUE: Sender(HELD_FROM), OTHER: Sender(0)}
        self.replay_at = None
        self.replay_psns = []
        self.problems = []
        self.trace = []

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
                reports.append((q, s.records.pop(p)))
            s.oldest = psn + 1

        while True:
            await FallingEdge(dut.clk)
            dut.frame_done_valid.value = 0
            dut.replay_valid.value = 0
            for q, s in self.senders.items():
                if s.stale is not None and epoch_now(q) != s.stale:
                    s.stale = None

            # The request names the PSN the transport unit chose, and the ACKs that
            # follow it in the same cycle are taken after it.
            if self.cycle == self.replay_at:
                s = self.senders[QUEUE]
                dut.replay_valid.value = 1
                dut.replay_queue.value = QUEUE
                dut.replay_psn.value = s.oldest
                self.replay_psns.append(s.oldest)
                s.cursor = s.oldest
                s.stale = epoch_now(QUEUE)
            for q, s in self.senders.items():
                if self.cycle == s.ack_at:
                    acknowledge(q, s.ack_psn)
                    s.released = True

            # framer: stale epochs dropped without a PSN, acknowledged copies with one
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
                    if psn < s.oldest:
                        self.dropped.append(frame)
                    else:
                        s.records[psn] = frame
                        s.top = max(s.top, psn + 1)
                        s.wire.append((self.cycle, psn, frame))
                        deliveries.append((self.cycle + ACK_DELAY // 2, q, psn))

            # peer
            for delivery in [d for d in deliveries if d[0] <= self.cycle]:
                deliveries.remove(delivery)
                _, q, psn = delivery
                s = self.senders[q]
                if psn == s.expected:
                    s.expected += 1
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
                q, frame = reports.pop(0)
                dut.frame_done_valid.value = 1
                dut.frame_done_queue.value = q
                dut.frame_done_request_id.value = frame["label"]
                dut.frame_done_message_last.value = int(frame["last"])
                dut.frame_done_error.value = 0
                self.frame_done.append((q, frame["request_id"], frame["last"], 0))
                self.trace.append((self.cycle, f"frame_done {q}", frame["number"]))

    async def watch(self):
        """Cycles of the unit's done and replay states, with the restore decision."""
        dut = self.dut
        engine = dut.port0.engine
        while True:
            await FallingEdge(dut.clk)
            await ReadOnly()
            state = value(engine.state)
            if state == S_DONE:
                self.trace.append((self.cycle, f"S_DONE {value(engine.queue)}",
                                   value(engine.c_frames)))
            elif state == S_REPLAY_CHECK:
                self.trace.append((self.cycle, "S_REPLAY_CHECK", value(engine.c_frames)))
            elif state == S_REPLAY_JUDGE:
                self.trace.append((self.cycle, "S_REPLAY_JUDGE",
                                   (value(engine.replay.restore_span_q), value(engine.c_frames),
                                    value(engine.replay.restore_fits))))
            elif state == S_REPLAY_SET:
                self.trace.append((self.cycle, "S_REPLAY_SET", value(engine.replay.restore_ok)))


def frames_of(commands):
    starts = frame_starts(commands) + [len(commands)]
    return [commands[a:b] for a, b in zip(starts, starts[1:])]


async def ack_at_offset(dut, offset, busy):
    """The replay request of QUEUE for PSN HELD_FROM, and the late ACK of its next ACKED
    frames offset cycles later. With busy, a cumulative ACK of OTHER's eight frames
    arrives a cycle before the request, so the unit is still taking their reports."""
    env = RestoreEnvironment(dut, seed=400 + offset + 100 * busy)
    await env.begin()
    cocotb.start_soon(env.watch())

    # QUEUE: three work requests of 4, 5 and 3 frames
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
    tables = [(base, 0, last)]
    await start_plan(env, QUEUE, tables, 0, last, 0b01)

    # OTHER: one work request of 8 frames, every ACK held
    other_base = table_address(OTHER, 0)
    other_walk = None
    if busy:
        other = work_request(env, 8 * 4096, 0, sizes=[8192] * 4)
        write_table(env.memory, other_base, other)
        other_walk = reference_walk(env.memory, other_base, 0, len(other) - 1, 0b01)
        tables.append((other_base, 0, len(other) - 1))
        await start_plan(env, OTHER, tables[1:], 0, len(other) - 1, 0b01)

    # the window of eight frames from HELD_FROM is sent and the unit settles
    sender = env.senders[QUEUE]
    held = HELD_FROM + 8
    engine = dut.port0.engine
    quiet = 0
    for _ in range(20000):
        await env.cycles(1)
        settled = (len(sender.wire) >= held and not env.frames and
                   not value(engine.frame_active) and not env.pending_pieces and
                   not env.router_items and (not busy or len(env.senders[OTHER].wire) >= 8))
        quiet = quiet + 1 if settled else 0
        if quiet >= SETTLE:
            break
    assert quiet >= SETTLE, f"the first {held} frames were not sent: {len(sender.wire)} sent"
    assert [psn for _, psn, _ in sender.wire] == list(range(held)), \
        f"more than WINDOW frames sent before any ACK of PSN {HELD_FROM}"
    env.replay_at = env.cycle + 4
    sender.ack_at = env.replay_at + offset
    sender.ack_psn = HELD_FROM + ACKED - 1
    if busy:
        env.senders[OTHER].ack_at = env.replay_at - 1
        env.senders[OTHER].ack_psn = 7

    problems = []
    try:
        await env.wait_quiet(limit=QUIET_LIMIT)
    except AssertionError as error:
        problems.append(str(error))

    # where the late ACK landed against the restore
    trace = [t for t in env.trace if t[0] >= env.replay_at - 1]
    dones = [c for c, kind, _ in trace if kind == f"S_DONE {QUEUE}"]
    judges = [(c, detail) for c, kind, detail in trace if kind == "S_REPLAY_JUDGE"]
    reports = [c for c, kind, _ in trace if kind == f"frame_done {QUEUE}"]
    first_report = reports[0] - env.replay_at if reports else None
    first_done = dones[0] - env.replay_at if dones else None
    judge = (judges[0][0] - env.replay_at, judges[0][1]) if judges else None
    inside = first_done is not None and judge is not None and first_done < judge[0]
    placements[(busy, offset)] = inside
    dut._log.info("offset %d: replay request at %d, late ACK %d at %+d; unit %s", offset,
                  env.replay_at, sender.ack_psn, offset,
                  [(c - env.replay_at, kind, detail) for c, kind, detail in trace[:40]])
    dut._log.info("offset %d%s: late ACK %s the restore (first report at %+s, first S_DONE "
                  "of queue %d at %+s, S_REPLAY_JUDGE at %+s, span, frames, fits %s)", offset,
                  " busy" if busy else "", "before" if inside else "after", first_report,
                  QUEUE, first_done, None if judge is None else judge[0],
                  None if judge is None else judge[1])

    # commands: the reference up to frame 9, then again from the replayed frame
    got = env.commands[QUEUE]
    sent_first = [c for f in reference[:held] for c in f]
    want = sent_first + [c for f in reference[HELD_FROM:] for c in f]
    if got != want:
        problems.append(f"commands after the request\n got {got[len(sent_first):]}\n"
                        f" exp {want[len(sent_first):]}")

    # wire: every PSN carries its own frame, the copies resume at the first PSN not
    # acknowledged and run on in order, and the later frames follow
    psns = [psn for _, psn, _ in sender.wire]
    wrong = [(psn, frame["number"]) for _, psn, frame in sender.wire
             if psn >= len(reference) or frame["commands"] != reference[psn]]
    if wrong:
        problems.append(f"frames sent with another frame's payload (PSN, frame): {wrong}")
    tail = psns[held:]
    copies = len(tail) - (len(reference) - held)
    first_copy = HELD_FROM + ACKED
    if not (copies >= 1 and tail == list(range(first_copy, first_copy + copies)) +
            list(range(held, len(reference)))):
        problems.append(f"PSNs sent after the replay request {tail}, expected copies from "
                        f"{first_copy} then {held} to {len(reference) - 1}")
    if env.replay_psns != [HELD_FROM]:
        problems.append(f"replay requests {env.replay_psns}")
    problems += env.problems
    if env.protocol_errors:
        problems.append(f"{env.protocol_errors} protocol errors")

    # status entries of both queues
    plans = [(QUEUE, base, walk)] + ([(OTHER, other_base, other_walk)] if busy else [])
    for q, table, chain in plans:
        count = len(chain["work_requests"])
        done = env.completed(q, 0, count)
        writes = env.writes_in(table, table + 0x100_0000, extra=(interrupt_address(q),))
        if done != set(range(count)) or writes != expected_writes(
                chain["work_requests"], done, None, interrupt_address(q), 0x1000 + q):
            problems.append(f"queue {q}: work requests completed {sorted(done)}, status "
                            f"writes {[(hex(a), hex(d)) for a, d in writes]}")
    if not problems:
        env.check_reads(tables)
        check_status_after_reads(env, QUEUE, walk)
        for q, _, _ in plans:
            status = await env.queue_status(q)
            if status["running"] or status["stopped"] or status["code"]:
                problems.append(f"queue {q}: QUEUE_STATUS {status}")
    assert not problems, f"offset {offset}:\n" + "\n".join(problems)


# Offsets count the cycles from the replay request to the late ACK at the transport. Its
# reports go out one a cycle, behind any that are already waiting.
# CI runs every fourth busy offset, make release all of them.
IDLE_OFFSETS = range(0, 4)
BUSY_OFFSETS = range(0, 60) if os.environ.get("DESC_RESTORE") == "full" else range(0, 60, 4)


def offset_test(offset, busy):
    name = f"{'busy' if busy else 'idle'}_ack_at_{offset}"

    async def run(dut):
        await ack_at_offset(dut, offset, busy)
    run.__name__ = run.__qualname__ = name
    return name, cocotb.test(run)


for _busy, _offsets in ((False, IDLE_OFFSETS), (True, BUSY_OFFSETS)):
    for _offset in _offsets:
        _name, _test = offset_test(_offset, _busy)
        globals()[_name] = _test
# a test left under a loop name would be collected a second time
del _name, _test


@cocotb.test()
async def window_covered(dut):
    """The sweeps reach across the window: the late ACK is taken before the restore at the
    first offsets and after it at the last ones."""
    missing = [(busy, offset) for busy, offsets in ((False, IDLE_OFFSETS), (True, BUSY_OFFSETS))
               for offset in offsets if (busy, offset) not in placements]
    assert not missing, f"offsets not run in this session: {missing}"
    for busy, offsets in ((False, IDLE_OFFSETS), (True, BUSY_OFFSETS)):
        inside = [offset for offset in offsets if placements[(busy, offset)]]
        dut._log.info("%s unit: late ACK taken before the restore at offsets %s",
                      "busy" if busy else "idle", inside)
        assert inside == list(offsets)[:len(inside)] and inside, \
            f"offsets before the restore are not a run from the first: {inside}"
        assert len(inside) < len(offsets), "no offset reached past the restore"
