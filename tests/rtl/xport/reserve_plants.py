#!/usr/bin/env python3
# ============================================================================
# reserve_plants.py : start-up reserve tests on planted faults
# ============================================================================
# usage: tests/rtl/xport/reserve_plants.py [simulator] [--jobs N]
# Exits zero only if every plant fails exactly its listed tests.

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts"))
from planted_tree import planted_tree  # noqa: E402

WORK = ROOT / "build" / "xport" / "reserve_plants"

TESTS = ["reserve_lone_jumbo_after_reset", "reserve_waits_for_nearly_full",
         "reserve_ends_at_hold_limit", "reserve_ends_at_two_whole_frames",
         "reserve_not_while_streaming", "reserve_after_quiet_gap",
         "reserve_without_spread_starts_at_once", "reserve_spread_window_ends",
         "reserve_spread_pulse_extends"]
SPREAD_TESTS = {"reserve_spread_window_ends", "reserve_spread_pulse_extends"}

MAC = "rtl/xport/xport_mac_tx.sv"
FIFO = "rtl/xport/xport_frame_fifo.sv"
XPORT = "rtl/xport/xport.sv"
HOLD = "assign hold       = wire_quiet && filling && !frame_behind && "

# name, file, text, replacement, tests that must fail
PLANTS = [
    ("hold_half",      MAC,  "HOLD_CYCLES  = 6464;", "HOLD_CYCLES  = 3232;",
     {"reserve_waits_for_nearly_full", "reserve_ends_at_hold_limit"} | SPREAD_TESTS),
    ("quiet_short",    MAC,  "QUIET_CYCLES = 4096;", "QUIET_CYCLES = 3584;",
     {"reserve_not_while_streaming"}),
    ("quiet_long",     MAC,  "QUIET_CYCLES = 4096;", "QUIET_CYCLES = 4608;",
     {"reserve_after_quiet_gap"}),
    ("quiet_at_reset", MAC,  "quiet_count <= 13'(QUIET_CYCLES);", "quiet_count <= 13'd0;",
     {"reserve_waits_for_nearly_full", "reserve_ends_at_hold_limit",
      "reserve_ends_at_two_whole_frames"} | SPREAD_TESTS),
    ("no_filling",     MAC,  HOLD, "assign hold       = wire_quiet && !frame_behind && ",
     {"reserve_lone_jumbo_after_reset", "reserve_waits_for_nearly_full",
      "reserve_without_spread_starts_at_once"} | SPREAD_TESTS),
    ("no_two_whole",   MAC,  HOLD, "assign hold       = wire_quiet && filling && ",
     {"reserve_ends_at_two_whole_frames", "reserve_after_quiet_gap"}),
    ("fill_early",     FIFO, "NEARLY_FULL = DEPTH - 16;", "NEARLY_FULL = DEPTH - 64;",
     {"reserve_waits_for_nearly_full"}),
    ("spread_ignored", XPORT, ".frame_following  ((!framer_idle || !info_empty) && spread_count != 13'd0),",
     ".frame_following  (!framer_idle || !info_empty),",
     {"reserve_without_spread_starts_at_once"} | SPREAD_TESTS),
    ("spread_short",   XPORT, "SPREAD_CYCLES = 4608;", "SPREAD_CYCLES = 4096;", SPREAD_TESTS),
    ("spread_never",   XPORT, "else if (reads_spread)", "else if (1'b0)",
     {"reserve_waits_for_nearly_full", "reserve_ends_at_hold_limit",
      "reserve_ends_at_two_whole_frames", "reserve_not_while_streaming",
      "reserve_after_quiet_gap"} | SPREAD_TESTS),
    ("spread_no_extend", XPORT, "else if (reads_spread)",
     "else if (reads_spread && spread_count == 13'd0)",
     {"reserve_ends_at_hold_limit", "reserve_spread_pulse_extends"}),
]


def run_plant(plant, simulator):
    name, path, text, replacement, must_fail = plant
    work = WORK / name
    tree, reason = planted_tree(ROOT, work, path, text, replacement)
    if tree is None:
        return name, False, reason

    log = work / "run.log"
    with log.open("w") as output:
        subprocess.run([sys.executable, str(tree / "tests/rtl/xport/run.py"), simulator,
                        ",".join(TESTS)], cwd=tree, stdout=output, stderr=subprocess.STDOUT,
                       env={**os.environ, "XPORT_BUILD": str(work)})
    results = work / f"sim_{simulator}" / "results.xml"
    if not results.exists():
        return name, False, f"no results, see {log}"
    failed, ran = set(), set()
    for case in ElementTree.parse(results).iter("testcase"):
        ran.add(case.get("name"))
        if case.find("failure") is not None or case.find("error") is not None:
            failed.add(case.get("name"))
    if ran != set(TESTS):
        return name, False, f"ran {sorted(ran)}, see {log}"
    reasons = [line.strip() for line in log.read_text().splitlines()
               if line.strip().startswith("AssertionError")]
    summary = f"failed {sorted(failed)}: {reasons}"
    return name, failed == must_fail, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("simulator", nargs="?", default="verilator")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda plant: run_plant(plant, args.simulator), PLANTS))
    missed = 0
    for (name, good, summary), plant in zip(outcomes, PLANTS):
        print(f"{name:16s} {'caught' if good else 'MISSED'}  expected {sorted(plant[4])}")
        print(f"{'':16s} {summary}")
        missed += not good
    print(f"reserve_plants.py: {len(PLANTS) - missed} of {len(PLANTS)} plants failed exactly "
          f"their listed tests")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
