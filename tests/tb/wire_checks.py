# ============================================================================
# wire_checks.py : replay, delivery and write-order checks of a run
# ============================================================================

import bisect
from collections import Counter, defaultdict

from scoreboard import frame_key

CORE_CLOCK_NS = 1000.0 / 93.75
MODERATION_TICK_NS = 1024 * CORE_CLOCK_NS
GBN_TICK_NS = 96 * CORE_CLOCK_NS


# ----------------------------------------------------------------------------
# Replays seen on the wire
# ----------------------------------------------------------------------------

def queue_sequences(frames_by_port):
    """PSNs of every (port, source queue), in wire order, from {port: [frame bytes]}."""
    out = defaultdict(list)
    for port, frames in frames_by_port.items():
        for frame in frames:
            key = frame_key(frame)
            if key is not None:
                out[(port, key[0])].append(key[2])
    return dict(out)


def replay_starts(psns):
    """PSNs at which the sequence goes back to a PSN already sent."""
    starts, high, previous = [], -1, None
    for psn in psns:
        if psn <= high and psn != (previous + 1 if previous is not None else None):
            starts.append(psn)
        high = max(high, psn)
        previous = psn
    return starts


def replay_problems(psns, starts=None, copies=None, once=()):
    """Differences from the replays a test expects.

    starts is the list of replay start PSNs, copies maps a PSN to the exact number of
    times it must be sent, and every PSN in once must be sent exactly once.
    """
    problems = []
    seen_starts = replay_starts(psns)
    counted = Counter(psns)
    if starts is not None and seen_starts != list(starts):
        problems.append(f"replays start at PSNs {seen_starts}, expected {list(starts)}")
    for psn, count in (copies or {}).items():
        if counted[psn] != count:
            problems.append(f"PSN {psn} sent {counted[psn]} times, expected {count}")
    for psn in once:
        if counted[psn] != 1:
            problems.append(f"PSN {psn} sent {counted[psn]} times, expected once")
    for psn in sorted(counted):
        if psn > 0 and psn - 1 not in counted:
            problems.append(f"PSN {psn} sent without PSN {psn - 1} before it")
    return problems


def replay_delay_problems(copies_ns, timeout_ns, late_ns):
    """A timer replay must come no earlier than the timeout after the first copy of its
    frame ended, and at most late_ns after that. copies_ns holds the end times of every
    copy of the frame."""
    if len(copies_ns) != 2:
        return [f"{len(copies_ns)} copies of the replayed frame, expected 2"]
    delay = copies_ns[1] - copies_ns[0]
    if not 0.95 * timeout_ns <= delay <= timeout_ns + late_ns:
        return [f"replayed {delay:.0f} ns after its first copy, expected {0.95 * timeout_ns:.0f} "
                f"to {timeout_ns + late_ns:.0f} ns"]
    return []


# ----------------------------------------------------------------------------
# Delivery and posted writes
# ----------------------------------------------------------------------------

def delivered_problems(seen, want, name):
    """In-order stream accepted by the peer against the model's, (generation, psn, frame)."""
    if seen == want:
        return []
    for index, (got, expected) in enumerate(zip(seen, want)):
        if got != expected:
            return [f"{name}: delivered frame {index} is generation {got[0]} PSN {got[1]}, "
                    f"expected generation {expected[0]} PSN {expected[1]}"
                    + ("" if got[:2] != expected[:2] else " with other bytes")]
    return [f"{name}: {len(seen)} frames delivered in order, expected {len(want)}"]


def write_order_problems(model_writes, seen_writes):
    """Order of each queue's posted writes against the model.

    model_writes holds (kind, address, value, queue) in the model's order and
    seen_writes (address, value) in arrival order. Only the addresses that the
    model writes for a queue are compared, so writes of other queues interleave
    freely.
    """
    by_queue = defaultdict(list)
    for kind, address, value, queue in model_writes:
        by_queue[queue].append((kind, address, value))
    problems = []
    for queue, want in sorted(by_queue.items()):
        addresses = {address for kind, address, value in want}
        seen = [(address, value) for address, value in seen_writes if address in addresses]
        expected = [(address, value) for kind, address, value in want]
        if seen != expected:
            first = next((k for k, (a, b) in enumerate(zip(seen, expected)) if a != b),
                         min(len(seen), len(expected)))
            kinds = [kind for kind, address, value in want]
            problems.append(
                f"queue {queue}: write {first} of {len(expected)} differs: expected "
                + (f"{kinds[first]} {expected[first][1]:#x} at {expected[first][0]:#x}"
                   if first < len(expected) else "nothing")
                + ", seen "
                + (f"{seen[first][1]:#x} at {seen[first][0]:#x}" if first < len(seen) else "nothing"))
    return problems


def interrupt_delay(writes, entry_address, interrupt_address):
    """Time from the last entry at entry_address to the first interrupt after it, or None."""
    entries = [time for time, address, value in writes if address == entry_address]
    after = [time for time, address, value in writes
             if entries and address == interrupt_address and time >= entries[-1]]
    return after[0] - entries[-1] if after else None


def interrupt_delay_problems(writes, entry_address, interrupt_address, ticks, slack_ns=3000.0):
    """The first interrupt after the entry at entry_address must come between ticks - 1
    and ticks moderation ticks after it, with slack_ns for the write path.

    writes holds (time_ns, address, value) in arrival order.
    """
    delay = interrupt_delay(writes, entry_address, interrupt_address)
    if delay is None:
        return [f"no status entry at {entry_address:#x} with an interrupt at "
                f"{interrupt_address:#x} after it"]
    low = (ticks - 1) * MODERATION_TICK_NS - slack_ns
    high = ticks * MODERATION_TICK_NS + slack_ns
    if not low <= delay <= high:
        return [f"interrupt {delay:.0f} ns after the entry at {entry_address:#x}, expected "
                f"{low:.0f} to {high:.0f} ns ({ticks} ticks)"]
    return []


# ----------------------------------------------------------------------------
# Writes around a link down
# ----------------------------------------------------------------------------

def fenced_write_problems(seen_writes, want, cut_off, fenced_ns):
    """Posted writes per address around one link down at fenced_ns.

    seen_writes holds (time_ns, address, value) in arrival order, want maps an address
    to the values of the work started after the link down, and cut_off to those of the
    work it cut short, run to its end. Before the link down an address holds a prefix
    of its cut-off values, and after it exactly the values of want, because nothing of
    the cut work is written once the link is down.
    """
    before, after = defaultdict(list), defaultdict(list)
    for time_ns, address, value in seen_writes:
        (before if time_ns < fenced_ns else after)[address].append(value)
    problems = []
    for address in sorted(set(want) | set(cut_off) | set(before) | set(after)):
        early, late = before.get(address, []), after.get(address, [])
        partial, wanted = cut_off.get(address, []), want.get(address, [])
        if early != partial[:len(early)]:
            problems.append(f"  {address:#x} before the link down: expected a prefix of "
                            f"{[hex(v) for v in partial]}, seen {[hex(v) for v in early]}")
        if late != wanted:
            problems.append(f"  {address:#x} after the link down: expected "
                            f"{[hex(v) for v in wanted]}, seen {[hex(v) for v in late]}")
    return problems


def chain_ended(model_writes, seen_writes, queue, before_ns):
    """True when every status entry that the model writes for the queue arrived before
    before_ns. RUNNING clears with the last entry of a chain, so the queue was idle then.

    model_writes holds (kind, address, value, queue) and seen_writes (time_ns, address,
    value).
    """
    wanted = Counter((address, value) for kind, address, value, owner in model_writes
                     if owner == queue and kind == "status")
    seen = Counter((address, value) for time_ns, address, value in seen_writes
                   if time_ns < before_ns and (address, value) in wanted)
    return bool(wanted) and all(seen[key] >= count for key, count in wanted.items())


def early_write_problems(seen_writes, addresses, not_before_ns, name):
    """Writes to the given addresses that arrived before not_before_ns."""
    return [f"{name}: {value:#x} written at {address:#x} at {time_ns:.0f} ns, before "
            f"{not_before_ns:.0f} ns" for time_ns, address, value in seen_writes
            if address in addresses and time_ns < not_before_ns]


# ----------------------------------------------------------------------------
# Weighted round-robin
# ----------------------------------------------------------------------------

def common_window(grants, queues):
    """Range (start, end) of grants made while every queue had frames left: from the
    first grant of the queue seen last to the last grant of the queue that ends first.
    The grant at start is that queue's first, so it opens a turn."""
    firsts = [grants.index(queue) for queue in queues if queue in grants]
    lasts = [len(grants) - 1 - grants[::-1].index(queue) for queue in queues if queue in grants]
    if len(firsts) < len(queues):
        return 0, 0
    return max(firsts), min(lasts) + 1


def wrr_order(first, weights, count):
    """Grants of weighted round-robin over the queues of weights, all ready, from a turn
    of first. A weight of 0 counts as 1."""
    order = sorted(weights)
    out, queue, used = [], first, 0
    while len(out) < count:
        if used >= max(1, weights[queue]):
            queue = order[(order.index(queue) + 1) % len(order)]
            used = 0
        out.append(queue)
        used += 1
    return out


def wrr_problems(grants, weights, name, first=None):
    """Grant order and shares against weighted round-robin, for grants made while every
    queue of weights stayed ready, the first of them opening a turn of first (by default
    the queue it went to)."""
    if not grants:
        return [f"{name}: no grant to check"]
    want = wrr_order(grants[0] if first is None else first, weights, len(grants))
    problems = []
    first = next((k for k, (seen, expected) in enumerate(zip(grants, want)) if seen != expected),
                 None)
    if first is not None:
        low = max(0, first - 6)
        problems.append(f"{name}: grant {first} of {len(grants)} went to queue {grants[first]}, "
                        f"expected queue {want[first]} (grants {low} on: seen "
                        f"{grants[low:first + 6]}, expected {want[low:first + 6]})")
    total = sum(max(1, weight) for weight in weights.values())
    counts = Counter(grants)
    for queue, weight in sorted(weights.items()):
        share = len(grants) * max(1, weight) / total
        if abs(counts[queue] - share) > max(1, weight):
            problems.append(f"{name}: queue {queue} was granted {counts[queue]} of "
                            f"{len(grants)} frames, expected {share:.1f} for weight {weight} "
                            f"of {total}")
    return problems


# At line rate about eight frames of a port lie between a grant and the frame_done of
# that frame, so a queue granted more than this in one turn meets a WINDOW of 8 even with
# ACKs at once. Weights up to this bound take their whole turn.
SPARE_WEIGHT = 7


def turn_runs(grants):
    """The grants as turns, (queue, frames), in order."""
    runs = []
    for queue in grants:
        if runs and runs[-1][0] == queue:
            runs[-1][1] += 1
        else:
            runs.append([queue, 1])
    return [tuple(run) for run in runs]


def heavy_turn_problems(turns, weights, name):
    """Turns in ascending queue order with every queue taking a turn in every round, and
    the queues of weight SPARE_WEIGHT or less granted their exact weight. The last turn
    can be cut by the end of the window and is not judged on its length."""
    order = sorted(weights)
    problems = []
    for k, (queue, frames) in enumerate(turns):
        if k and queue != order[(order.index(turns[k - 1][0]) + 1) % len(order)]:
            problems.append(f"{name}: turn {k} of {len(turns)} went to queue {queue} after "
                            f"queue {turns[k - 1][0]}")
            break
        light = max(1, weights[queue]) <= SPARE_WEIGHT
        if light and frames != max(1, weights[queue]) and k < len(turns) - 1:
            problems.append(f"{name}: turn {k} of {len(turns)} gave queue {queue} of weight "
                            f"{weights[queue]} {frames} frames")
            break
    return problems


def heavy_settled_from(grants, weights):
    """Index of the first grant that opens a whole round of heavy_turn_problems order."""
    turns = turn_runs(grants)
    start = 0
    for k in range(len(turns) - len(weights)):
        if not heavy_turn_problems(turns[k:k + len(weights) + 1], weights, ""):
            return start
        start += turns[k][1]
    return len(grants)


def round_robin_skips(grants, chosen_after, cached_from, done_at, frames, window):
    """Grants of plain round-robin that passed over a queue ready at their choice.

    grants holds the queue of every grant in order, chosen_after[k] a time before which
    grant k cannot have been chosen (None leaves the grant unjudged), cached_from[queue][n]
    the time from which the descriptors of the queue's frame n are cached, done_at[queue]
    the sorted times from which its frames count as reported, and frames[queue] its frame
    count. A queue is ready at the choice when it has frames left, its next frame was
    cached and fewer than window of its frames were unreported at chosen_after[k], because
    none of these can change against it before its own next grant. A ready queue between
    the previous grant and this one in ascending order, wrapping, was skipped. Returns
    (grant, granted queue, skipped queue) for each skip, and the number of times another
    queue than the granted one was found ready.
    """
    order = sorted(frames)
    granted = Counter()
    skips, ready = [], 0
    for k, queue in enumerate(grants):
        if k and chosen_after[k] is not None:
            start = order.index(grants[k - 1])
            between = True
            for step in range(1, len(order) + 1):
                other = order[(start + step) % len(order)]
                if other == queue:
                    between = False
                    continue
                count, time_ns = granted[other], chosen_after[k]
                if count < frames[other] and cached_from[other][count] <= time_ns and \
                        count - bisect.bisect_right(done_at[other], time_ns) < window:
                    ready += 1
                    if between:
                        skips.append((k, queue, other))
        granted[queue] += 1
    return skips, ready
