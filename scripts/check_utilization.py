#!/usr/bin/env python3
# ============================================================================
# check_utilization.py : device fit and ROB block RAM mapping
# ============================================================================
"""Reads Yosys's stat -json of the whole design, prints the figures against
the device and the requirements' estimates, and fails when the design does
not fit the LFE5U-85F. With --rob-log it also checks the synthesis log of
the ROB alone for 16 block RAMs in 512 x 36 pseudo-dual-port mode."""

import argparse
import json
import re
import sys

DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "EBR": 208, "PLL": 4}
ESTIMATE = {"LUT4": 51800, "EBR": 142}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat", help="Yosys stat -json output of the whole design")
    parser.add_argument("--rob-log", help="Yosys log of the ROB synthesized alone")
    args = parser.parse_args()
    faults = []

    # ------------------------------------------------------------------------
    # Whole design
    # ------------------------------------------------------------------------
    try:
        cells = json.load(open(args.stat))["design"]["num_cells_by_type"]
    except (OSError, ValueError, KeyError) as error:
        print(f"check_utilization: cannot read {args.stat}: {error}")
        return 1

    luts = cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0) + 4 * cells.get("TRELLIS_DPR16X4", 0)
    ebr = cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0)
    figures = {
        "LUT4": luts,
        "TRELLIS_FF": cells.get("TRELLIS_FF", 0),
        "EBR": ebr,
        "PLL": cells.get("EHXPLLL", 0),
    }
    if cells.get("MULT18X18D", 0) or cells.get("ALU54B", 0):
        faults.append("design uses multipliers, which the requirements exclude")

    print(f"{'resource':12s} {'used':>8s} {'device':>8s} {'share':>7s} {'estimate':>9s}")
    for name, used in figures.items():
        share = 100.0 * used / DEVICE[name]
        estimate = ESTIMATE.get(name)
        print(f"{name:12s} {used:8d} {DEVICE[name]:8d} {share:6.1f}% "
              f"{estimate if estimate else '':>9}")
        if used > DEVICE[name]:
            faults.append(f"{name} {used} exceeds the device's {DEVICE[name]}")
    print("LUT4 counts LUT4 cells, two per CCU2C carry cell and four per LUT-RAM cell.")

    # ------------------------------------------------------------------------
    # ROB block RAM mapping (design review R7)
    # ------------------------------------------------------------------------
    if args.rob_log:
        try:
            log = open(args.rob_log).read()
        except OSError as error:
            print(f"check_utilization: cannot read {args.rob_log}: {error}")
            return 1
        mapped = re.findall(r"mapping memory .* via \$__PDPW16KD_", log)
        counts = re.findall(r"^\s+(\d+)\s+(?:DP16KD|PDPW16KD)\s*$", log, re.MULTILINE)
        total = int(counts[-1]) if counts else 0
        print(f"ROB alone: {total} block RAMs, {len(mapped)} memories mapped through PDPW16KD")
        if total != 16 or not mapped:
            faults.append(f"ROB uses {total} block RAMs, or not in PDPW16KD mode; 16 are required")

    for fault in faults:
        print(f"check_utilization: FAIL {fault}")
    print("check_utilization: " + ("pass" if not faults else f"{len(faults)} faults"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
