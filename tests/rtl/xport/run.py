#!/usr/bin/env python3
# ============================================================================
# run.py : build and run the transport unit smoke tests
# ============================================================================

import os
import sys
from pathlib import Path

from cocotb_tools.runner import get_results, get_runner

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent


def sources():
    common = ["sync_bit.sv", "reset_sync.sv", "gray_counter_sync.sv", "fifo_reset_handshake.sv"]
    models = ["PDPW16KD.v", "ODDRX1F.v", "IDDRX1F.v", "DELAYG.v"]
    files = [ROOT / "sim" / "ecp5" / name for name in models]
    files += [ROOT / "rtl" / "common" / name for name in common]
    files += [ROOT / line.strip() for line in (ROOT / "rtl" / "xport" / "files.f").read_text().split()
              if line.strip()]
    files += [ROOT / "tests" / "tb" / "models" / "rgmii_phy.sv", HERE / "xport_tb.sv"]
    missing = [str(f) for f in files if not f.exists()]
    if missing:
        sys.exit("missing sources: " + ", ".join(missing))
    return files


def main():
    simulator = sys.argv[1] if len(sys.argv) > 1 else "icarus"
    build_dir = Path(os.environ.get("XPORT_BUILD", ROOT / "build" / "xport")) / f"sim_{simulator}"
    runner = get_runner(simulator)
    build_args = ["--timing"] if simulator == "verilator" else []
    runner.build(sources=sources(), hdl_toplevel="xport_tb", build_dir=build_dir,
                 build_args=build_args, timescale=("1ps", "1fs"), always=True)
    selected = sys.argv[2].split(",") if len(sys.argv) > 2 else None
    results = runner.test(test_module="test_xport", hdl_toplevel="xport_tb", testcase=selected,
                          build_dir=build_dir, test_dir=build_dir,
                          results_xml=str(build_dir / "results.xml"),
                          extra_env={"PYTHONPATH": str(HERE)})
    total, failed = get_results(results)
    print(f"{total - failed} passed, {failed} failed")
    return 1 if failed or total == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
