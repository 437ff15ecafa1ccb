#!/usr/bin/env python3
# ============================================================================
# run.py : builds the desc smoke testbench and runs it under Icarus
# ============================================================================

import os
import sys
from pathlib import Path

from cocotb_tools.runner import get_runner

here = Path(__file__).resolve().parent
root = here.parents[2]


def sources():
    # DESC_RTL_ROOT points at a copy of the tree, used to check that planted faults are caught
    rtl_root = Path(os.environ.get("DESC_RTL_ROOT", root))
    files = []
    for area in ("common", "desc", "regbus"):
        for line in (rtl_root / "rtl" / area / "files.f").read_text().split():
            files.append(rtl_root / line)
    return files + [Path(os.environ.get("DESC_TB", here / "tb_desc.sv"))]


def main():
    simulator = os.environ.get("SIM", "icarus")
    build = root / "build" / "desc" / os.environ.get("DESC_BUILD", f"tb_{simulator}")
    if "DESC_BUILD_DIR" in os.environ:
        build = Path(os.environ["DESC_BUILD_DIR"])
    runner = get_runner(simulator)
    runner.build(sources=sources(), hdl_toplevel="tb_desc", build_dir=build, always=True,
                 timescale=("1ns", "1ps"), build_args=["-g2012"] if simulator == "icarus" else [])
    tests = sys.argv[1:] or None
    results = runner.test(hdl_toplevel="tb_desc",
                          test_module=os.environ.get("DESC_TESTS", "test_desc"), build_dir=build,
                          test_dir=here, testcase=tests, results_xml=str(build / "results.xml"),
                          test_filter=os.environ.get("DESC_FILTER"))
    return 0 if results and all_passed(results, os.environ.get("DESC_MISSES", "").split()) else 1


def all_passed(results_file, misses=()):
    # A listed miss must fail, and one that passes fails the run, so the list is kept current.
    import xml.etree.ElementTree as tree
    suite = tree.parse(results_file).getroot()
    cases = suite.findall(".//testcase")
    failed = {c.get("name") for c in cases
              if c.find("failure") is not None or c.find("error") is not None}
    names = {c.get("name") for c in cases}
    missed = failed & set(misses)
    passed_misses = sorted(names & set(misses) - failed)
    for name in passed_misses:
        print(f"{name} passed, but is listed as a miss")
    for name in sorted(missed):
        print(f"{name} failed, a listed miss")
    summary = f"{len(cases) - len(failed)} passed, {len(failed - missed)} failed"
    if misses:
        summary += f", {len(missed)} listed misses failed as listed"
    print(summary)
    return bool(cases) and not failed - missed and not passed_misses


if __name__ == "__main__":
    sys.exit(main())
