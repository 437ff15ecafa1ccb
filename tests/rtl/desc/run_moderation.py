#!/usr/bin/env python3
# ============================================================================
# run_moderation.py : runs the moderation tests on the desc smoke testbench
# ============================================================================

import os
import sys
from pathlib import Path

from cocotb_tools.runner import get_runner

from run import all_passed, here, root, sources


def main():
    build = root / "build" / "desc" / os.environ.get("DESC_BUILD", "tb_moderation_icarus")
    if "DESC_BUILD_DIR" in os.environ:
        build = Path(os.environ["DESC_BUILD_DIR"])
    runner = get_runner("icarus")
    runner.build(sources=sources(), hdl_toplevel="tb_desc", build_dir=build, always=True,
                 timescale=("1ns", "1ps"), build_args=["-g2012"])
    results = runner.test(hdl_toplevel="tb_desc", test_module="test_moderation",
                          build_dir=build, test_dir=here, testcase=sys.argv[1:] or None,
                          results_xml=str(build / "results.xml"))
    return 0 if results and all_passed(results) else 1


if __name__ == "__main__":
    sys.exit(main())
