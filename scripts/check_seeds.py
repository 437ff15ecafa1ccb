#!/usr/bin/env python3
# ============================================================================
# check_seeds.py : release rule over the place-and-route seeds
# ============================================================================
"""Passes when the committed seed and at least one other seed pass the timing
sign-off. Every seed is reported, and a seed whose run left no sign-off
result fails with the errors of its nextpnr log."""

import argparse
import re
import sys
from pathlib import Path

from check_timing import routing_figures

CORE = re.compile(r"Max frequency for clock\s+'\$glbnet\$core_clk': ([0-9.]+) MHz")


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
    if not log.is_file():
        return False, core, "no nextpnr log"
    errors = [line.strip() for line in log.read_text(errors="replace").splitlines()
              if line.startswith("ERROR")]
    return False, core, errors[0] if errors else "no sign-off result and no error in the log"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", required=True, help="seed named in the Makefile")
    parser.add_argument("folders", nargs="+", help="run folders, build/pnr/seedN")
    args = parser.parse_args()

    results = {}
    print(f"{'seed':6s} {'core_clk MHz':>12s} {'routing s':>10s} {'left at end':>18s}  "
          f"{'worst core_clk path':24s} result")
    for name in args.folders:
        folder = Path(name)
        match = re.search(r"seed(\d+)$", folder.name)
        if not match:
            print(f"check_seeds: FAIL folder {name} does not name a seed")
            return 1
        seed = match.group(1)
        passed, core, reason = judge(folder)
        results[seed] = passed
        shown = f"{core:.2f}" if core is not None else "-"
        seconds, left = routing(folder)
        print(f"{seed:6s} {shown:>12s} {seconds:>10s} {left:>18s}  {crossing(folder):24s} {reason}")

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
