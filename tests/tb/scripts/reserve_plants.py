#!/usr/bin/env python3
# ============================================================================
# reserve_plants.py : top-level start-up reserve tests on planted faults
# ============================================================================
# usage: tests/tb/scripts/reserve_plants.py [--parallel N] [PLANT...]
# Exits zero only if every plant fails exactly its listed tests.

import argparse
import re
import subprocess
import sys
from pathlib import Path

from check_results import outcome_of

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts"))
from planted_tree import planted_tree  # noqa: E402

WORK = ROOT / "build" / "tb-plants" / "reserve"

WAITS = "test_reserve_waits_for_frame_behind"
TWO_WHOLE = "test_reserve_ends_at_two_whole_frames"
LIMIT = "test_reserve_ends_at_hold_limit"
TOGETHER = "test_reserve_not_with_reads_together"
TESTS = [WAITS, TWO_WHOLE, LIMIT, TOGETHER]

XPORT = "rtl/xport/xport.sv"
MAC = "rtl/xport/xport_mac_tx.sv"
FIFO = "rtl/xport/xport_frame_fifo.sv"
LINK = "tests/tb/link.py"
FOLLOWING = ".frame_following  ((!framer_idle || !info_empty) && spread_count != 13'd0),"
HOLD = "assign hold       = wire_quiet && filling && !frame_behind && "

# The first frame comes after link training, long after the quiet count would have
# filled from zero, so quiet_at_reset cannot fail at the top level and must pass.
#
# name, file, text, replacement, tests that must fail
PLANTS = [
    ("reserve_off",    XPORT, FOLLOWING, ".frame_following  (1'b0),", {WAITS, TWO_WHOLE, LIMIT}),
    ("spread_ignored", XPORT, FOLLOWING, ".frame_following  (!framer_idle || !info_empty),",
     {TOGETHER}),
    ("hold_short",     MAC,   "HOLD_CYCLES  = 6464;", "HOLD_CYCLES  = 6448;", {LIMIT}),
    ("hold_long",      MAC,   "HOLD_CYCLES  = 6464;", "HOLD_CYCLES  = 6480;", {LIMIT}),
    ("no_two_whole",   MAC,   HOLD, "assign hold       = wire_quiet && filling && ", {TWO_WHOLE}),
    ("fill_early",     FIFO,  "NEARLY_FULL = DEPTH - 16;", "NEARLY_FULL = DEPTH - 64;", {WAITS}),
    ("quiet_at_reset", MAC,   "quiet_count <= 13'(QUIET_CYCLES);", "quiet_count <= 13'd0;", set()),
    ("held_piece_off", LINK,  "self.hold_left = dict(self.options.hold_pieces)",
     "self.hold_left = {}", {LIMIT}),
]


def run_plant(plant, parallel):
    name, path, text, replacement, must_fail = plant
    work = WORK / name
    tree, reason = planted_tree(ROOT, work, path, text, replacement)
    if tree is None:
        return False, reason

    log = work / "run.log"
    with log.open("w") as output:
        subprocess.run(["make", "-C", str(tree / "tests/tb"), "all", f"ALL_TESTS={' '.join(TESTS)}",
                        f"TB_PARALLEL={parallel}", f"TB_JOBS={parallel}", f"PYTHON={sys.executable}"],
                       stdout=output, stderr=subprocess.STDOUT)
    results = tree / "build" / "tb" / "all" / "results"
    outcomes = {test: outcome_of(results / test / "results.xml", test) for test in TESTS}
    unknown = {test: state for test, state in outcomes.items() if state not in ("passed", "failed")}
    if unknown:
        return False, f"{unknown}, see {log}"
    failed = {test for test, state in outcomes.items() if state == "failed"}
    reasons = []
    for test in sorted(failed):
        text = (results / test / "run.log").read_text(errors="replace")
        lines = re.findall(r" ERROR +\S+ +(.*)", text)
        reasons.append(f"{test}: {lines[:2]}")
    return failed == must_fail, f"failed {sorted(failed)}: {reasons}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--parallel", type=int, default=4)
    parser.add_argument("plants", nargs="*")
    args = parser.parse_args()

    chosen = [plant for plant in PLANTS if not args.plants or plant[0] in args.plants]
    missed = 0
    for plant in chosen:
        good, summary = run_plant(plant, args.parallel)
        print(f"{plant[0]:16s} {'caught' if good else 'MISSED'}  expected {sorted(plant[4])}")
        print(f"{'':16s} {summary}", flush=True)
        missed += not good
    print(f"reserve_plants.py: {len(chosen) - missed} of {len(chosen)} plants failed exactly "
          f"their listed tests")
    return 1 if missed or not chosen else 0


if __name__ == "__main__":
    sys.exit(main())
