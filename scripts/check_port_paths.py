#!/usr/bin/env python3
# ============================================================================
# check_port_paths.py : no gate path between two port engines
# ============================================================================
"""Reads the synthesized netlist and fails unless the four port engines are
kept as modules of their own and no path through top-level gates leads from
an output of one engine to an input of another. Such a path would run from
one port's placement region into another's within one clock cycle."""

import argparse
import json
import re
import sys
from collections import defaultdict

ENGINE = re.compile(r"^ports\[(\d+)\]\.engine$")
PORTS = 4

# ----------------------------------------------------------------------------
# Top-level cell types
# ----------------------------------------------------------------------------
# Input pins that reach an output in the same cycle, per gate type. The write
# side of a LUT RAM is stored, so only its read address reaches its outputs.
GATES = {
    "LUT4":            {"A", "B", "C", "D"},
    "CCU2C":           {"A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"},
    "TRELLIS_DPR16X4": {"RAD"},
    "$_TBUF_":         {"A", "E"},
    "DELAYF":          {"A"},
    "DELAYG":          {"A"},
}
# Cells that end a path: registers, block RAMs, I/O registers, clocking
STOPS = {"TRELLIS_FF", "DP16KD", "PDPW16KD", "IDDRX1F", "IDDRX2F", "ODDRX1F", "ODDRX2F",
         "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "DCCA", "DCSC", "USRMCLK",
         "$scopeinfo"}


def bits_of(connection):
    return [bit for bit in connection if isinstance(bit, int)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Yosys JSON netlist of the whole design")
    parser.add_argument("--top", default="rnic_top")
    args = parser.parse_args()
    faults = []

    try:
        modules = json.load(open(args.netlist))["modules"]
        top = modules[args.top]
        cells = top["cells"]
    except (OSError, ValueError, KeyError) as error:
        print(f"check_port_paths: cannot read {args.netlist}: {error}")
        return 1

    # ------------------------------------------------------------------------
    # Port engines
    # ------------------------------------------------------------------------
    engines = {}
    for name, cell in cells.items():
        match = ENGINE.match(name)
        if match:
            engines[name] = int(match.group(1))
    if sorted(engines.values()) != list(range(PORTS)):
        print(f"check_port_paths: FAIL found port engines {sorted(engines)}, "
              f"expected ports[0].engine to ports[{PORTS - 1}].engine as modules")
        return 1

    # ------------------------------------------------------------------------
    # Loads of every top-level net bit
    # ------------------------------------------------------------------------
    loads = defaultdict(list)
    for name, cell in cells.items():
        kind = cell["type"]
        if name not in engines and kind not in GATES and kind not in STOPS:
            faults.append(f"cell {name} of type {kind} is not known to the check")
            continue
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                continue
            for bit in bits_of(cell["connections"].get(pin, [])):
                loads[bit].append((name, pin))

    # ------------------------------------------------------------------------
    # Paths from each engine's outputs through gates
    # ------------------------------------------------------------------------
    crossings = []
    for source, port in sorted(engines.items(), key=lambda item: item[1]):
        directions = cells[source]["port_directions"]
        for pin in sorted(directions):
            if directions[pin] != "output":
                continue
            pending = bits_of(cells[source]["connections"][pin])
            seen = set(pending)
            while pending:
                bit = pending.pop()
                for name, load_pin in loads[bit]:
                    if name in engines:
                        if engines[name] != port:
                            crossings.append((source, pin, name, load_pin))
                        continue
                    kind = cells[name]["type"]
                    if kind not in GATES or load_pin not in GATES[kind]:
                        continue
                    outputs = [out for out, direction in cells[name]["port_directions"].items()
                               if direction == "output"]
                    for out in outputs:
                        for next_bit in bits_of(cells[name]["connections"].get(out, [])):
                            if next_bit not in seen:
                                seen.add(next_bit)
                                pending.append(next_bit)

    for source, pin, sink, sink_pin in sorted(set(crossings)):
        faults.append(f"gate path from {source}.{pin} to {sink}.{sink_pin}")
    print(f"check_port_paths: {len(engines)} port engines, "
          f"{len(set(crossings))} gate paths between them")
    for fault in faults:
        print(f"check_port_paths: FAIL {fault}")
    print("check_port_paths: " + ("pass" if not faults else f"{len(faults)} faults"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
