#!/usr/bin/env python3
# ============================================================================
# check_rates.py : table of measured port rates against line rate
# ============================================================================

import json
import sys
from pathlib import Path

PROMISED = ("all_queues", "one_queue_per_port", "one_queue_256", "weights", "host_stalls",
            "weights_odd", "weights_heavy")
MEASURED = ("segments_128", "segments_64", "window_bound")

# Promised runs whose host sends completions in any order across tags and ports, chosen at
# random or in turn by read. Each is judged as a promised run and must show that its host
# served it in its own order.
RANDOM_ORDER = tuple(f"any_order_{seed}" for seed in range(1, 5)) + (
    "any_all_queues", "any_queue_per_port")
INTERLEAVED = tuple(f"interleaved_{seed}" for seed in range(1, 7))
ANY_ORDER = RANDOM_ORDER + INTERLEAVED
ANY_ORDER_NS = [9000, 10000]
TOLERANCE = 200e-6

# Wait of a read behind the completions queued in the bridge (Spec. 11.6)
QUEUED_WAIT_NS = 38_900
IFG_PREAMBLE_BYTES = 20
FRAME_FIELDS = ("queue", "psn", "start_ns", "end_ns", "bytes", "payload", "first_frame")
READ_FIELDS = ("port", "pool", "address", "bytes", "mrd_ns", "last_piece_ns", "frames")

# Pending doorbell runs must finish with every frame matched, every START held as pending
# and figures at every chain boundary. Each port's rate must be at least that of the
# slowest port of the same run on release 1.3 (rate run record 5). Those figures are
# given to 0.01 MB/s, so a rate is held to them at that precision.
DOORBELL_FLOORS = {"doorbell_8_ack_10":  55.10,
                   "doorbell_8_ack_40":  39.22,
                   "doorbell_32_ack_10": 93.20,
                   "doorbell_32_ack_40": 79.97}
FLOOR_PRECISION = 0.01

# Port 0 alone posts batches of 32 after the first frame of the batch before, with ACKs
# after 10 us. Its rate is held to the floor of the batches of 32 with the same ACK delay,
# and every chain boundary, from frame start to frame start, to the longest that the RTL
# of release 1.3 gave on the same seed, rounded up to 10 ns (judged doorbell run record).
ONE_PORT_FLOOR = DOORBELL_FLOORS["doorbell_32_ack_10"]
ONE_PORT_BOUND_US = {1: 73.92,
                     2: 75.93,
                     3: 76.24,
                     4: 74.51}
DOORBELL_ONE_PORT = {f"doorbell_one_port_{seed}": bound
                     for seed, bound in ONE_PORT_BOUND_US.items()}

# The same runs with an OK piece of length 0 ahead of the data of each of the first
# ZERO_PIECE_READS data reads, which must have no effect on its slot (Spec. 4.4). They keep
# the floor, and each boundary is held to the longest that the RTL of release 1.3 gave in
# this run on the same seed, rounded up to 10 ns (zero-piece doorbell run record).
ZERO_PIECE_READS = 12
ZERO_PIECE_BOUND_US = {1: 74.49,
                       2: 75.66,
                       3: 76.24,
                       4: 74.52}
ZERO_PIECE = {f"zero_piece_{seed}": bound for seed, bound in ZERO_PIECE_BOUND_US.items()}
ONE_PORT_RUNS = {**DOORBELL_ONE_PORT, **ZERO_PIECE}
DOORBELL = tuple(DOORBELL_FLOORS) + tuple(ONE_PORT_RUNS)

# Shares are judged in full, only among the queues that never meet their WINDOW
# ("spare"), or only listed.
SHARE_RUNS = {"weights": "all", "weights_odd": "all", "weights_heavy": "spare",
              "window_bound": None}
MINIMUM_ROUNDS = 4


def port_cells(run, port):
    """Rate, longest interval in microseconds and late intervals of one port, or None."""
    rate = run.get("ports_mb_s", {}).get(str(port))
    longest = run.get("longest_frame_to_frame", {}).get(str(port))
    late = run.get("late_intervals", {}).get(str(port))
    if rate is None or longest is None or late is None:
        return None
    return rate, longest["ns"] / 1000.0, late


def load(paths):
    """Runs of every file, which come from separate build folders when the tests are run
    in groups."""
    data = {}
    for path in paths:
        if not path.is_file():
            raise ValueError(f"{path} was not written")
        for name, value in json.loads(path.read_text()).items():
            if name in data and data[name] != value and name != "line_rate_mb_s":
                raise ValueError(f"{name} appears in more than one file")
            if name == "line_rate_mb_s" and data.get(name, value) != value:
                raise ValueError(f"line rates differ: {data[name]} and {value}")
            data[name] = value
    return data


# ----------------------------------------------------------------------------
# Shares
# ----------------------------------------------------------------------------

def share_rows(name, run, judged):
    """Printed rows and problems of a run's queue shares.

    The window of grants opens a turn and ends at any grant, so it holds whole rounds and
    one partial round. A queue of weight w has between 0 and w grants in that round, and
    its count may differ from the formula by up to w. With judged "spare" only the queues
    of weight spare_weight or less are judged, against their own sum of weights and
    grants, because the heavier ones end their turns at WINDOW (Spec. 6.1).
    """
    rows, problems = [], []
    shares = run.get("shares")
    if not isinstance(shares, dict) or sorted(shares) != [str(p) for p in range(4)]:
        return rows, [f"{name}: share figures missing for some ports"]
    for port in range(4):
        figures = shares[str(port)]
        grants = figures.get("grants", 0)
        queues = figures.get("queues", {})
        weights = {queue: max(1, entry.get("weight", 0)) for queue, entry in queues.items()}
        spare = run.get("spare_weight") if judged == "spare" else None
        if judged == "spare" and not isinstance(spare, int):
            problems.append(f"{name}: no spare weight")
            continue
        judged_queues = [queue for queue, weight in weights.items()
                         if judged == "all" or (spare is not None and weight <= spare)]
        total = sum(weights[queue] for queue in judged_queues)
        rate = figures.get("mb_s")
        if not grants or not queues or rate is None \
                or sum(q.get("granted", 0) for q in queues.values()) != grants:
            problems.append(f"{name}: port {port} shares cannot be computed ({grants} grants, "
                            f"{len(queues)} queues, rate {rate})")
            continue
        if judged and len(judged_queues) < 2:
            problems.append(f"{name}: port {port} has {len(judged_queues)} queues to judge")
            continue
        counted = sum(queues[queue]["granted"] for queue in judged_queues) if judged else grants
        if judged and counted < MINIMUM_ROUNDS * total:
            problems.append(f"{name}: port {port} has only {counted} grants with every queue "
                            f"ready, fewer than {MINIMUM_ROUNDS} rounds of {total}")
        for queue, entry in sorted(queues.items(), key=lambda item: int(item[0])):
            weight = weights[queue]
            expected = counted * weight / (total or 1)
            verdict = "listed"
            if queue in judged_queues:
                verdict = "within one turn"
                if abs(entry["granted"] - expected) > weight:
                    verdict = "outside one turn"
                    problems.append(f"{name}: port {port} queue {queue} granted "
                                    f"{entry['granted']} of {counted}, the formula gives "
                                    f"{expected:.1f} +/- {weight}")
            rows.append(f"{name:14s} {port:4d} {figures.get('first_grant', 0):5d} {grants:6d} "
                        f"{rate:7.2f} {int(queue):5d} "
                        f"{entry.get('weight', 0):6d} {entry['granted']:7d} "
                        f"{100.0 * entry['granted'] / grants:6.1f} % "
                        f"{100.0 * weight / sum(weights.values()):6.1f} % "
                        f"{entry.get('longest_turn', 0):7d}  {verdict}")
    if judged:
        order = run.get("order_problems")
        if not isinstance(order, dict):
            problems.append(f"{name}: no order figures")
        else:
            problems += [f"{name}: {text}" for texts in order.values() for text in texts]
    return rows, problems


# ----------------------------------------------------------------------------
# Chain boundaries
# ----------------------------------------------------------------------------

def spread_problem(figures, count):
    """None when a min/mean/max record holds count values in order."""
    if not isinstance(figures, dict) or figures.get("count") != count:
        return f"{figures.get('count') if isinstance(figures, dict) else None} of {count}"
    if count == 0:
        return None
    values = [figures.get(key) for key in ("min_ns", "mean_ns", "max_ns")]
    if not all(isinstance(value, (int, float)) for value in values) \
            or not values[0] <= values[1] <= values[2]:
        return f"min, mean and max {values}"
    return None


def numbers(values, count):
    return isinstance(values, list) and len(values) == count \
        and all(isinstance(value, (int, float)) for value in values)


def one_port_rows(name, run, batches, per_batch):
    """Printed rows, problems and judged misses of the boundaries and the intervals inside
    the batches of port 0 alone."""
    figures = run["chains"]["0"]
    bound = ONE_PORT_RUNS[name]
    boundaries = figures.get("boundary_starts_ns")
    inside = figures.get("inside_starts_ns")
    if not numbers(boundaries, batches - 1) or not isinstance(inside, list) \
            or len(inside) != batches or not all(numbers(row, per_batch - 1) for row in inside):
        return [], [f"{name}: port 0 has no boundaries or intervals from frame start"], []

    longest = max(boundaries) / 1000
    judged = [f"{name}: port 0 boundary of {longest:.2f} us, above the {bound:.2f} us of "
              f"release 1.3"] if longest > bound else []
    verdict = "above" if judged else "within"
    rows = [f"{name:20s} {'bound':>6s} {bound:7.2f}  boundaries "
            + " ".join(f"{value / 1000:6.2f}" for value in boundaries) + f"  {verdict}"]
    rows += [f"{name:20s} {'batch':>6s} {batch:7d}  inside     "
             + " ".join(f"{value / 1000:6.2f}" for value in row)
             for batch, row in enumerate(inside)]
    return rows, [], judged


def doorbell_rows(name, run, misses=()):
    """Table rows, rows of port 0 alone, listed misses and problems of a pending doorbell
    run.

    A rate below its floor or a boundary above its bound is a judged miss. A run listed
    as a miss must show one, and every other check still holds for it.
    """
    one_port = name in ONE_PORT_RUNS
    ports = (0,) if one_port else tuple(range(4))
    floor = ONE_PORT_FLOOR if one_port else DOORBELL_FLOORS[name]
    rows, block, listed = [], [], []
    problems = [f"{name}: {text}" for text in run.get("doorbell_problems", ["none"])]
    judged = []
    if "doorbell_problems" not in run:
        problems = [f"{name}: no doorbell problem list"]
    if name in ZERO_PIECE and (run.get("zero_piece_reads") != ZERO_PIECE_READS
                               or run.get("zero_pieces_sent") != ZERO_PIECE_READS):
        problems.append(f"{name}: {run.get('zero_pieces_sent')} OK pieces of length 0 sent "
                        f"for {run.get('zero_piece_reads')} reads, not one for each of the "
                        f"first {ZERO_PIECE_READS}")
    batches = run.get("batches")
    per_batch = run.get("messages_per_batch")
    chains = run.get("chains")
    if not isinstance(batches, int) or not isinstance(per_batch, int) or batches < 2 \
            or not isinstance(chains, dict) or sorted(chains) != [str(p) for p in ports]:
        return rows, block, listed, problems + [
            f"{name}: chain figures missing ({batches} batches, {per_batch} messages each, "
            f"ports {sorted(chains) if isinstance(chains, dict) else None})"]
    for port in range(4):
        frames = run.get("frames_per_port", {}).get(str(port))
        expected = batches * per_batch if port in ports else 0
        if frames != expected:
            problems.append(f"{name}: port {port} sent {frames} frames, expected {expected}")
        if port not in ports:
            continue
        figures = chains[str(port)]
        for key, count in (("boundary", batches - 1), ("fetch_after_last_frame", batches - 1),
                           ("posted_before_chain_end", batches - 1),
                           ("inside", batches * (per_batch - 1))):
            problem = spread_problem(figures.get(key), count)
            if problem:
                problems.append(f"{name}: port {port} {key}: {problem}")
        rate = run.get("ports_mb_s", {}).get(str(port))
        slow = isinstance(rate, (int, float)) and rate < floor - FLOOR_PRECISION / 2
        if not isinstance(rate, (int, float)):
            problems.append(f"{name}: port {port} has no rate")
        elif slow:
            judged.append(f"{name}: port {port} at {rate:.2f} MB/s, below the {floor:.2f} MB/s "
                          f"of release 1.3")
        if figures.get("starts_pending") != batches - 1:
            problems.append(f"{name}: port {port} had {figures.get('starts_pending')} of "
                            f"{batches - 1} STARTs held as pending")
        if any(problem.startswith(f"{name}: port {port} ") for problem in problems):
            continue
        boundary, fetch = figures["boundary"], figures["fetch_after_last_frame"]
        inside = f"{figures['inside']['max_ns'] / 1000:7.2f}" if per_batch > 1 else f"{'':>7s}"
        rows.append(f"{name:20s} {port:4d} {rate:7.2f} "
                    f"{batches:7d} {boundary['min_ns'] / 1000:7.2f} "
                    f"{boundary['mean_ns'] / 1000:7.2f} {boundary['max_ns'] / 1000:7.2f} "
                    f"{inside} {fetch['mean_ns'] / 1000:7.2f} "
                    f"{figures['posted_before_chain_end']['min_ns'] / 1000:7.2f} "
                    f"{floor:7.2f}  {'below' if slow else 'at least'}")
    if one_port and not any(problem.startswith(f"{name}: port 0 ") for problem in problems):
        block, extra_problems, extra_judged = one_port_rows(name, run, batches, per_batch)
        problems += extra_problems
        judged += extra_judged

    if name in misses:
        listed = [f"{text}, a listed miss" for text in judged]
        if not judged:
            problems.append(f"{name}: listed as a miss but meets its figures")
    else:
        problems += judged
    return rows, block, listed, problems


def round_trip_problems(name, run):
    """A stall run judges the adapter only if its host kept within the round trip."""
    bound = run.get("round_trip_bound_ns")
    longest = run.get("round_trip_max_ns")
    if bound is None or longest is None or not run.get("requests"):
        return [f"{name}: no round-trip figures"]
    problems = []
    if not run.get("stalls"):
        problems.append(f"{name}: the host never stalled")
    if longest > bound:
        problems.append(f"{name}: a request waited {longest:.0f} ns, beyond the {bound} ns "
                        f"round trip")
    return problems


# ----------------------------------------------------------------------------
# Completions in any order
# ----------------------------------------------------------------------------

def number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool)


def rule_records(run):
    """Read bound, frames and reads by port of a random-order run, or a list of problems."""
    problems = []
    round_trip = run.get("round_trip_ns")
    frames, reads = run.get("wire_frames"), run.get("reads")
    if not number(round_trip):
        problems.append(f"no round trip ({round_trip})")
    if not isinstance(frames, dict) or sorted(frames) != [str(p) for p in range(4)]:
        return problems + ["no frame list for every port"]
    if not isinstance(reads, list) or not reads:
        return problems + ["no read list"]
    for port, entries in sorted(frames.items()):
        if not isinstance(entries, list) or not entries or not all(
                isinstance(frame, dict) and all(key in frame for key in FRAME_FIELDS)
                and all(number(frame[key]) for key in FRAME_FIELDS[:-1])
                and isinstance(frame["first_frame"], bool) for frame in entries):
            problems.append(f"port {port} has an unreadable frame list")
    by_port = {port: [] for port in range(4)}
    for read in reads:
        if not isinstance(read, dict) or not all(key in read for key in READ_FIELDS) \
                or read["port"] not in by_port or read["pool"] not in ("data", "descriptor") \
                or not all(number(read[key]) for key in ("address", "bytes", "mrd_ns")) \
                or not isinstance(read["frames"], list) or not all(
                    isinstance(key, list) and len(key) == 2 for key in read["frames"]):
            problems.append(f"unreadable read {read}")
            continue
        if not number(read["last_piece_ns"]):
            problems.append(f"the read at {read['address']:#x} of port {read['port']} issued at "
                            f"{read['mrd_ns']} ns has no last piece")
        elif read["pool"] == "data" and not read["frames"]:
            problems.append(f"the data read at {read['address']:#x} of port {read['port']} "
                            f"carries no frame")
        else:
            by_port[read["port"]].append(read)
    if problems:
        return problems[:8] + ([f"and {len(problems) - 8} more"] if len(problems) > 8 else [])
    frames = {int(port): entries for port, entries in frames.items()}
    return round_trip + QUEUED_WAIT_NS, frames, by_port


def waited_reads(frames, index, reads):
    """Reads that frame index waited for: the data reads of it and of the frame before, and
    the port's descriptor reads that ended from the start of the frame before to the end
    of the frame."""
    before, frame = frames[index - 1], frames[index]
    keys = {(before["queue"], before["psn"]), (frame["queue"], frame["psn"])}
    return [read for read in reads
            if read["pool"] == "data" and any(tuple(key) in keys for key in read["frames"])
            or read["pool"] == "descriptor"
            and before["start_ns"] <= read["last_piece_ns"] <= frame["end_ns"]]


def read_text(read):
    return (f"{read['pool']} read of port {read['port']} at {read['address']:#x}, MRD at "
            f"{read['mrd_ns'] / 1000:.2f} us, {(read['last_piece_ns'] - read['mrd_ns']) / 1000:.2f} us")


def random_order_judgement(run):
    """Late intervals of a random-order run as {port: [(row, verdict, excused)]}, the port
    rates over the intervals left judged, and problems.

    An interval above the wire time is excused when it ends in a queue's first frame
    (Spec. 11.9), or when a read that its frame waited for took longer than T = R +
    38.9 us from its MRD to its last piece (Spec. 11.6), because Spec. 11.6 bounds a read
    at T only for a bridge that sends no piece ahead of one that was ready before it.
    """
    records = rule_records(run)
    if isinstance(records, list):
        return {}, {}, records
    bound, frames_by_port, reads_by_port = records
    late = run.get("late_frames")
    if not isinstance(late, dict) or not all(
            isinstance(late.get(str(port)), list) and all(
                isinstance(row, list) and len(row) == 7 for row in late[str(port)])
            for port in range(4)):
        return {}, {}, ["no readable late-interval list for every port"]
    verdicts, rates, problems = {}, {}, []
    for port in range(4):
        frames, rows = frames_by_port[port], late[str(port)]
        payload, span, plain_payload, plain_span, late_ends = 0, 0.0, 0, 0.0, set()
        verdicts[port] = []
        by_end = {row[5]: row for row in rows}
        for index in range(1, len(frames)):
            before, frame = frames[index - 1], frames[index]
            gap = frame["end_ns"] - before["end_ns"]
            excused = frame["first_frame"]
            if not excused:
                plain_payload += frame["payload"]
                plain_span += gap
            if gap > (frame["bytes"] + IFG_PREAMBLE_BYTES) * 8 * (1 + TOLERANCE):
                late_ends.add(frame["end_ns"])
                row = by_end.get(frame["end_ns"])
                if row is None or row[:4] != [before["queue"], before["psn"], frame["queue"],
                                              frame["psn"]] or row[-1] != excused:
                    problems.append(f"port {port}: the interval ending at {frame['end_ns']} ns "
                                    f"in the frame list is not in the late list as {row}")
                    continue
                slow = sorted((read for read in waited_reads(frames, index, reads_by_port[port])
                               if read["last_piece_ns"] - read["mrd_ns"] > bound),
                              key=lambda read: read["mrd_ns"] - read["last_piece_ns"])
                if excused:
                    verdict = "excused, first frame"
                elif slow:
                    verdict = f"excused, {read_text(slow[0])}"
                    excused = True
                else:
                    waited = sorted(waited_reads(frames, index, reads_by_port[port]),
                                    key=lambda read: read["mrd_ns"] - read["last_piece_ns"])
                    verdict = "late" + (f", slowest {read_text(waited[0])}" if waited else "")
                verdicts[port].append((row, verdict, excused))
            if not excused:
                payload += frame["payload"]
                span += gap
        missing = [row[5] for row in rows if row[5] not in late_ends]
        if missing:
            problems.append(f"port {port}: late intervals ending at {missing} ns are not in "
                            f"the frame list")
        judged = run.get("judged_mb_s", {}).get(str(port))
        plain = plain_payload * 1000.0 / plain_span if plain_span else None
        if not number(judged) or plain is None or abs(plain - judged) > 0.002:
            problems.append(f"port {port}: the frame list gives {plain} MB/s over the intervals "
                            f"that Spec. 11.9 does not excuse, the run {judged} MB/s")
        rates[str(port)] = payload * 1000.0 / span if span else None
    return verdicts, rates, problems


def any_order_rows(name, run):
    """Printed rows and problems of a run with completions in any order."""
    problems = []
    order = "interleave" if name in INTERLEAVED else "any"
    if run.get("host_order") != order or run.get("any_order_ns") != ANY_ORDER_NS:
        problems.append(f"{name}: host order {run.get('host_order')} with ready times "
                        f"{run.get('any_order_ns')}, not {order} order at {ANY_ORDER_NS} ns")
    late = run.get("late_frames")
    reads = run.get("descriptor_reads")
    fetches = reads.get("fetches") if isinstance(reads, dict) else None
    if not isinstance(late, dict) or sorted(late) != [str(p) for p in range(4)]:
        problems.append(f"{name}: no late-interval list for every port")
        late = {}
    for port, entries in sorted(late.items()):
        shapes = [isinstance(row, list) and len(row) == 7 and isinstance(row[-1], bool)
                  and all(isinstance(value, (int, float)) for value in row[:6])
                  for row in entries] if isinstance(entries, list) else [False]
        if not all(shapes):
            problems.append(f"{name}: port {port} has unreadable late intervals")
            late = {}
            break
    if not isinstance(fetches, dict) or not fetches.get("count") \
            or spread_problem(fetches, fetches["count"]):
        problems.append(f"{name}: no descriptor fetch figures")
        fetches = None
    for port, rows in sorted(late.items()):
        judged = sum(not row[-1] for row in rows)
        if judged != run.get("late_intervals", {}).get(port):
            problems.append(f"{name}: port {port} lists {judged} judged late intervals of "
                            f"{run.get('late_intervals', {}).get(port)}")
    verdicts = {int(port): [(row, "excused, first frame" if row[-1] else "late", row[-1])
                            for row in entries] for port, entries in late.items()}
    if name in RANDOM_ORDER:
        verdicts, _, rule_problems = random_order_judgement(run)
        problems += [f"{name}: {text}" for text in rule_problems]
    rows = [f"{name:20s} {port:4d} {queue_before:5d} {psn_before:5d} {queue:5d} {psn:5d} "
            f"{us:8.2f}  {verdict}"
            for port, entries in sorted(verdicts.items())
            for (queue_before, psn_before, queue, psn, us, end, first), verdict, excused
            in entries]
    if fetches:
        rows.append(f"{name:20s} descriptor fetch, MRD to last piece: "
                    f"{fetches['min_ns'] / 1000:.2f} to {fetches['max_ns'] / 1000:.2f} us, "
                    f"mean {fetches['mean_ns'] / 1000:.2f} us over {fetches['count']}")
    return rows, problems


def gather_rows(data, names, rows_of, notes):
    """Printed rows of the named runs that ran, with their problems added to notes."""
    lines = []
    for name in names:
        if name in data:
            rows, problems = rows_of(name, data[name])
            lines += rows
            notes += problems
    return lines


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def main(argv):
    # A listed miss is a promised run that is known to fail. It stays in the table and
    # must miss as listed, and one that meets line rate or does not run fails the check.
    args, misses = argv[1:], []
    if "--misses" in args:
        at = args.index("--misses")
        args, misses = args[:at], args[at + 1:]
    unknown = [name for name in misses if name not in PROMISED + ANY_ORDER + DOORBELL]
    if unknown:
        print(f"rates: {', '.join(unknown)} listed as a miss but not a judged run",
              file=sys.stderr)
        return 1
    paths = [Path(a) for a in args] or [Path("build/tb/rates.json")]
    try:
        data = load(paths)
    except ValueError as error:
        print(f"rates: {error}", file=sys.stderr)
        return 1
    line_rate = data.get("line_rate_mb_s")
    if line_rate is None:
        print(f"rates: {', '.join(map(str, paths))} has no line rate", file=sys.stderr)
        return 1

    failed = 0
    header = " ".join(f"{'port ' + str(port):>22s}" for port in range(4))
    print(f"{'run':20s} {'frames':>7s} {'ms':>6s} {header}  verdict")
    print(f"{'':20s} {'':>7s} {'':>6s} "
          + " ".join(f"{'MB/s  longest  late':>22s}" for _ in range(4)))
    for name in PROMISED + ANY_ORDER + MEASURED + DOORBELL:
        promised = name in PROMISED or name in ANY_ORDER
        run = data.get(name)
        if run is None:
            print(f"{name:20s} not run")
            failed += promised or name in SHARE_RUNS or name in DOORBELL
            continue
        cells = [port_cells(run, port) for port in range(4)]
        text = " ".join(f"{c[0]:9.2f} {c[1]:7.2f} {c[2]:5d}" if c else f"{'none':>22s}"
                        for c in cells)
        frames = min(run.get("frames_per_port", {"": 0}).values())
        simulated = run.get("simulated_ns", 0) / 1e6
        missing = [p for p, c in enumerate(cells) if c is None]
        if promised:
            slow = [p for p, c in enumerate(cells) if c and c[0] < line_rate * (1 - TOLERANCE)]
            late = [p for p, c in enumerate(cells) if c and c[2]]
            if name in ANY_ORDER:
                # The rate of an any-order run is judged over the intervals that are not
                # excused, and a random-order run counts only late intervals left judged.
                judged = run.get("judged_mb_s", {})
                if name in RANDOM_ORDER:
                    verdicts, judged, _ = random_order_judgement(run)
                    late = [p for p, entries in verdicts.items()
                            if any(not excused for row, verdict, excused in entries)]
                slow = [p for p in range(4) if not isinstance(judged.get(str(p)), (int, float))
                        or judged[str(p)] < line_rate * (1 - TOLERANCE)]
            problems = [text for text in (
                f"ports {missing} without figures" if missing else "",
                f"ports {slow} below {line_rate:.2f} MB/s" if slow else "",
                f"ports {late} with intervals above the wire time" if late else "") if text]
            verdict = "; ".join(problems) or "meets line rate"
            if name in misses:
                verdict = f"{verdict}, a listed miss" if problems and not missing \
                    else f"{verdict}, but listed as a miss"
                problems = [] if problems and not missing else [verdict]
        else:
            problems = [f"ports {missing} without figures"] \
                if missing and (name in SHARE_RUNS or name in DOORBELL_FLOORS) else []
            verdict = "; ".join(problems) or ("judged below" if name in DOORBELL else "measured")
        failed += bool(problems)
        print(f"{name:20s} {frames:7d} {simulated:6.2f} {text}  {verdict}")

    notes = []
    share_lines = []
    for name, judged in SHARE_RUNS.items():
        if name in data:
            rows, problems = share_rows(name, data[name], judged)
            share_lines += rows
            notes += problems
    if "host_stalls" in data:
        run = data["host_stalls"]
        notes += round_trip_problems("host_stalls", run)
        print(f"\nhost_stalls: {run.get('stalls')} stalls of {run.get('stall_ns')} ns in "
              f"{run.get('requests')} requests on a {run.get('round_trip_ns')} ns round trip, "
              f"longest wait {run.get('round_trip_max_ns')} ns against "
              f"{run.get('round_trip_bound_ns')} ns, mean {run.get('round_trip_mean_ns')} ns")
    doorbell_lines, one_port_lines, listed_lines = [], [], []
    for name in DOORBELL:
        if name in data:
            rows, block, listed, problems = doorbell_rows(name, data[name], misses)
            doorbell_lines += rows
            one_port_lines += block
            listed_lines += listed
            notes += problems
    if doorbell_lines:
        print("\nPending doorbell: frame-end intervals in us at the chain boundaries and inside "
              "the chains,\nfirst descriptor read of a chain after the last frame of the one "
              "before, START lead, and the rate\nagainst the floor of release 1.3")
        print(f"{'run':20s} {'port':>4s} {'MB/s':>7s} {'chains':>7s} {'min':>7s} {'mean':>7s} "
              f"{'max':>7s} {'inside':>7s} {'read':>7s} {'lead':>7s} {'floor':>7s}  verdict")
        print("\n".join(doorbell_lines + listed_lines))
    if one_port_lines:
        print("\nPending doorbell on port 0 alone: intervals in us from frame start to frame "
              "start, each chain\nboundary against the longest of release 1.3 on the same "
              "seed, and the intervals inside each batch")
        print("\n".join(one_port_lines))
    any_order_lines = gather_rows(data, ANY_ORDER, any_order_rows, notes)
    if any_order_lines:
        print("\nCompletions in any order: intervals above the wire time in us, from the frame "
              "before (queue, PSN)\nto the frame that ends it, excused when they end in a "
              "queue's first frame after a recent START\n(Spec. 11.9) or, in random order, "
              "when a read that the frame waited for took longer than\nR + 38.9 us "
              "(Spec. 11.6)")
        print(f"{'run':20s} {'port':>4s} {'queue':>5s} {'PSN':>5s} {'queue':>5s} {'PSN':>5s} "
              f"{'us':>8s}  verdict")
        print("\n".join(any_order_lines))
    if share_lines:
        print("\nShares and port rate while every queue had frames, from the grant given")
        print(f"{'run':14s} {'port':>4s} {'from':>5s} {'grants':>6s} {'MB/s':>7s} {'queue':>5s} "
              f"{'weight':>6s} {'granted':>7s} {'share':>8s} {'formula':>8s} {'longest':>7s}"
              "  verdict")
        print("\n".join(share_lines))
    for note in notes:
        print(f"rates: {note}")
    failed += len(notes)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
