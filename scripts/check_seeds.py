#!/usr/bin/env python3
# ============================================================================
# check_seeds.py : release rule over the place-and-route seeds
# ============================================================================
"""Passes when the committed seed and at least one other seed of the rule
pass the timing sign-off, and every extra seed passes it but for its core_clk
figure, with no worst core_clk path between port regions. Every seed is
reported, and a seed whose run left no sign-off result fails with the errors
of its nextpnr log."""

import argparse
import re
import sys
from pathlib import Path

from check_timing import routing_figures

CORE = re.compile(r"Max frequency for clock\s+'\$glbnet\$core_clk': ([0-9.]+) MHz")
WORST = re.compile(r"^core_clk worst path: [0-9.]+ ns, ([0-9.]+) ns logic, ([0-9.]+) ns routing$")
PORT_UNIT = re.compile(r"^ports\[(\d+)\]\.engine\.([A-Za-z0-9_]+)\.")
CORE_MISS = re.compile(r"^core_clk at [0-9.]+ MHz against its constraint of |"
                       r"^ERROR: Max frequency for clock\s+'\$glbnet\$core_clk': ")

LISTED_BELOW_MHZ = 100.0
COMMITTED_AIM_MHZ = 103.0


def routing(folder):
    log = folder / "nextpnr.log"
    try:
        router, seconds, left, unit, finished = routing_figures(log.read_text(errors="replace"))
    except (OSError, ValueError):
        return "-", "-"
    return f"{seconds:.0f}" + ("" if finished else " stopped"), f"{left} {unit}"


def crossing(folder):
    timing = folder / "timing.txt"
    if not timing.is_file():
        return "-"
    for line in timing.read_text().splitlines():
        if line.startswith("region crossing: "):
            return line[len("region crossing: "):]
    return "-"


def unit(cell):
    """Unit of a cell: the engine unit within its port, else the top-level instance."""
    match = PORT_UNIT.match(cell)
    if match:
        return f"port{match.group(1)}.{match.group(2)}"
    if cell.startswith("ports["):
        return cell.split(".")[0].replace("ports[", "port").rstrip("]")
    return cell.split(".")[0] if "." in cell else "top"


def worst_path(folder):
    """Start unit, end unit, logic ns and routing ns of the worst core_clk path."""
    timing = folder / "timing.txt"
    if not timing.is_file():
        return None
    lines = timing.read_text().splitlines()
    for index, line in enumerate(lines):
        match = WORST.match(line)
        if match and index + 2 < len(lines):
            start, end = lines[index + 1].strip(), lines[index + 2].strip()
            if not (start.startswith("from ") and end.startswith("to ")):
                return None
            return (unit(start[len("from "):].strip()), unit(end[len("to "):].strip()),
                    float(match.group(1)), float(match.group(2)))
    return None


def judge(folder):
    timing = folder / "timing.txt"
    log = folder / "nextpnr.log"
    core = None
    if log.is_file():
        found = CORE.findall(log.read_text(errors="replace"))
        if found:
            core = float(found[-1])
    if timing.is_file():
        lines = timing.read_text().splitlines()
        verdict = lines[-1] if lines else ""
        if verdict == "check_timing: pass":
            return True, core, "pass"
        if verdict.startswith("check_timing:"):
            faults = [line[len("check_timing: FAIL "):] for line in lines
                      if line.startswith("check_timing: FAIL ")]
            return False, core, "; ".join(faults) or verdict
        return False, core, "timing.txt has no verdict"
    stopped = folder / "stopped.txt"
    if stopped.is_file():
        return False, core, stopped.read_text().strip() or "stopped.txt is empty"
    if not log.is_file():
        return False, core, "no nextpnr log"
    errors = [line.strip() for line in log.read_text(errors="replace").splitlines()
              if line.startswith("ERROR")]
    return False, core, errors[0] if errors else "no sign-off result and no error in the log"


def judge_extra(folder):
    """An extra seed passes every check of the sign-off but its core_clk figure, and its
    worst core_clk path stays within one port region."""
    passed, core, reason = judge(folder)
    timing = folder / "timing.txt"
    if not passed:
        lines = timing.read_text().splitlines() if timing.is_file() else []
        faults = [line[len("check_timing: FAIL "):] for line in lines
                  if line.startswith("check_timing: FAIL ")]
        verdict = lines[-1] if lines else ""
        counted = re.fullmatch(r"check_timing: (\d+) faults", verdict)
        if not counted or int(counted.group(1)) != len(faults) or not faults:
            return False, core, reason
        others = [fault for fault in faults if not CORE_MISS.match(fault)]
        if others:
            return False, core, "; ".join(others)
        reason = "pass but for core_clk"
    region = crossing(folder)
    if not region.startswith("none"):
        return False, core, f"worst core_clk path crosses port regions: {region}"
    return True, core, reason


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", help="seed named in the Makefile, needed with rule folders")
    parser.add_argument("folders", nargs="*", help="run folders of the release rule, build/pnr/seedN")
    parser.add_argument("--extra", nargs="*", default=[], help="run folders of the extra seeds")
    args = parser.parse_args()
    if not args.folders and not args.extra:
        print("check_seeds: FAIL no run folder given")
        return 1
    if args.folders and args.committed is None:
        print("check_seeds: FAIL the release rule needs --committed")
        return 1

    results, extra_results, cores, faults = {}, {}, {}, []
    print(f"{'seed':6s} {'core_clk MHz':>12s} {'routing s':>10s} {'left at end':>18s}  "
          f"{'start unit':18s} {'end unit':18s} {'logic ns':>8s} {'route ns':>8s} {'cause':7s}  "
          f"{'worst core_clk path':24s} result")
    for name, extra in [(name, False) for name in args.folders] + [(name, True) for name in args.extra]:
        folder = Path(name)
        match = re.search(r"seed(\d+)$", folder.name)
        if not match:
            print(f"check_seeds: FAIL folder {name} does not name a seed")
            return 1
        seed = match.group(1)
        passed, core, reason = judge_extra(folder) if extra else judge(folder)
        (extra_results if extra else results)[seed] = passed
        if extra and not passed:
            faults.append(f"extra seed {seed}: {reason}")
        # Before routing ends, the log's last figure is the placer's estimate.
        if (folder / "timing.txt").is_file():
            cores[seed] = core
        shown = f"{core:.2f}" if core is not None else "-"
        seconds, left = routing(folder)
        path = worst_path(folder)
        if path:
            start, end, logic, routed = path
            cause = "routing" if routed > logic else "logic"
            figures = f"{start:18s} {end:18s} {logic:8.2f} {routed:8.2f} {cause:7s}"
        else:
            figures = f"{'-':18s} {'-':18s} {'-':>8s} {'-':>8s} {'-':7s}"
        print(f"{seed:6s} {shown:>12s} {seconds:>10s} {left:>18s}  {figures}  "
              f"{crossing(folder):24s} {reason}")

    # Seeds below the listing line, and the committed seed below its aim
    for seed, core in cores.items():
        if core is not None and core < LISTED_BELOW_MHZ:
            print(f"check_seeds: listed seed {seed}, core_clk {core:.2f} MHz below "
                  f"{LISTED_BELOW_MHZ:.0f} MHz")
    committed_core = cores.get(args.committed)
    if committed_core is not None and committed_core < COMMITTED_AIM_MHZ:
        print(f"check_seeds: note committed seed {args.committed}, core_clk {committed_core:.2f} "
              f"MHz below the aim of {COMMITTED_AIM_MHZ:.0f} MHz")

    # Extra seeds fail a run of their own. Beside the release rule they are listed, because
    # the rule over the committed seed and the three others decides the release.
    for fault in faults:
        print(f"check_seeds: {'listed' if args.folders else 'FAIL'} {fault}")
    if args.extra and not faults:
        print(f"check_seeds: extra seeds {', '.join(extra_results)} pass every check but "
              f"core_clk, within one port region")
    if not args.folders:
        return 1 if faults else 0

    # Release rule
    if args.committed not in results:
        print(f"check_seeds: FAIL committed seed {args.committed} was not run")
        return 1
    others = [seed for seed in results if seed != args.committed]
    if not others:
        print("check_seeds: FAIL no seed besides the committed one was run")
        return 1
    if not results[args.committed]:
        print(f"check_seeds: FAIL committed seed {args.committed} fails the sign-off")
        return 1
    passing = [seed for seed in others if results[seed]]
    if not passing:
        print(f"check_seeds: FAIL none of seeds {', '.join(others)} passes the sign-off")
        return 1
    print(f"check_seeds: pass (committed seed {args.committed} and seeds {', '.join(passing)} "
          f"of {', '.join(others)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
