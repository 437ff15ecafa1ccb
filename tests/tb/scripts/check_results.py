#!/usr/bin/env python3
# ============================================================================
# check_results.py : every named cocotb test ran and passed
# ============================================================================

import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path


def outcome_of(path, name):
    """passed, failed, skipped or the reason the test did not run."""
    if not path.is_file():
        return "not run (no results file)"
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        return f"not run (results file does not parse: {error})"
    for case in root.iter("testcase"):
        if case.get("name", "") != name:
            continue
        if case.find("failure") is not None or case.find("error") is not None:
            return "failed"
        if case.find("skipped") is not None:
            return "skipped"
        return "passed"
    return "not run (absent from the results file)"


def main(argv):
    # A listed miss is a known failing test that stays in the run. It must fail
    # as listed, and one that passes or does not run fails the check, so the
    # list is kept current.
    args = argv[1:]
    misses = []
    if "--misses" in args:
        at = args.index("--misses")
        args, misses = args[:at], args[at + 1:]
    if len(args) < 2:
        print("usage: check_results.py RESULTS_DIR TEST... [--misses TEST...]", file=sys.stderr)
        return 2
    folder, wanted = Path(args[0]), args[1:]
    unknown = [name for name in misses if name not in wanted]
    for name in unknown:
        print(f"  {name:45s} listed as a miss but not among the tests run")
    passed = failed = missed = 0
    for name in wanted:
        state = outcome_of(folder / name / "results.xml", name)
        if name in misses:
            if state == "failed":
                missed += 1
                print(f"  {name:45s} failed, a listed miss")
            else:
                failed += 1
                print(f"  {name:45s} {state}, but listed as a miss")
            continue
        print(f"  {name:45s} {state}")
        if state == "passed":
            passed += 1
        else:
            failed += 1
            log = folder / name / "run.log"
            if log.is_file():
                lines = [line for line in log.read_text(errors="replace").splitlines()
                         if "Error" in line or "ERROR" in line]
                for line in lines[:6]:
                    print(f"      {line.strip()[:200]}")
    summary = f"{passed} passed, {failed} failed"
    if misses:
        summary += f", {missed} listed misses failed as listed"
    print(summary)
    return 0 if failed == 0 and not unknown else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
