#!/usr/bin/env python3
# ============================================================================
# sdf_paths.py : worst endpoints of one clock from routed SDF
# ============================================================================
"""Lists the worst setup endpoints of one clock from the SDF that nextpnr
writes for a routed design, one path per endpoint, with the source lines of
the launching and capturing registers taken from the routed JSON.

The SDF is written without placing or routing again:

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json routed.json \\
        --sdc constraints/rnic_top.sdc --no-pack --no-place --no-route --sdf routed.sdf

Delays are the maximum of each triple, with no clock skew, as in nextpnr's
own critical path report."""

import argparse
import json
import re
import sys
from collections import defaultdict, deque

TRIPLE = re.compile(r"\((-?\d+):(-?\d+):(-?\d+)\)")
CLOCK_PINS = {"CLK", "WCK", "CLKA", "CLKB", "CLKI", "CLKW", "CLKR"}


class SdfError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def worst(text):
    values = [int(match.group(3)) for match in TRIPLE.finditer(text)]
    if not values:
        raise SdfError(f"no delay triple in: {text.strip()}")
    return max(values)


# ----------------------------------------------------------------------------
# SDF reader
# ----------------------------------------------------------------------------
def read_sdf(path, clock_buffer):
    wires = defaultdict(list)     # (cell, pin) -> [((cell, pin), ps)]
    arcs = defaultdict(list)      # (cell, pin) -> [((cell, pin), ps)]
    launches = {}                 # (cell, clock pin) -> [(out pin, ps)]
    setups = {}                   # (cell, pin) -> (clock pin, ps)
    clocked = set()               # (cell, clock pin) on the clock
    cell = None
    with open(path) as sdf:
        for number, line in enumerate(sdf, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            try:
                if key == "(INTERCONNECT":
                    source, sink = words[1], words[2]
                    source_cell, source_pin = unescape(source).rsplit("/", 1)
                    sink_cell, sink_pin = unescape(sink).rsplit("/", 1)
                    if source_cell == clock_buffer:
                        clocked.add((sink_cell, sink_pin))
                    wires[(source_cell, source_pin)].append(((sink_cell, sink_pin), worst(line)))
                elif key == "(INSTANCE":
                    cell = unescape(line.strip()[len("(INSTANCE"):-1].strip())
                elif key == "(IOPATH":
                    start, end = words[1], words[2]
                    # nextpnr times the carry between the two halves of one CCU2C as
                    # free, while the SDF repeats the slice step there
                    if cell.endswith("$CCU2_COMB1") and (start, end) == ("FCI", "FCO"):
                        arcs[(cell, start)].append(((cell, end), 0))
                    elif start in CLOCK_PINS:
                        launches.setdefault((cell, start), []).append((end, worst(line)))
                    else:
                        arcs[(cell, start)].append(((cell, end), worst(line)))
                elif key == "(SETUPHOLD":
                    data = words[2].rstrip(")")
                    clock = words[4].rstrip(")")
                    triples = TRIPLE.findall(line)
                    if len(triples) != 2:
                        raise SdfError("SETUPHOLD without setup and hold")
                    setup = int(triples[0][2])
                    previous = setups.get((cell, data))
                    if previous is None or setup > previous[1]:
                        setups[(cell, data)] = (clock, setup)
                elif key.startswith("(") and key.rstrip(")") not in {
                        "(DELAYFILE", "(SDFVERSION", "(DESIGN", "(VENDOR", "(PROGRAM",
                        "(DIVIDER", "(TIMESCALE", "(CELL", "(CELLTYPE", "(DELAY",
                        "(ABSOLUTE", "(TIMINGCHECK"}:
                    raise SdfError(f"unknown entry {key}")
                elif not key.startswith("(") and key.strip(")"):
                    raise SdfError("unparsed line")
            except (SdfError, ValueError, IndexError) as error:
                raise SdfError(f"{path}:{number}: {error}: {line.strip()[:160]}")
    if not clocked:
        raise SdfError(f"{path}: no pin is driven by {clock_buffer}")
    return wires, arcs, launches, setups, clocked


# ----------------------------------------------------------------------------
# Register names and source lines
# ----------------------------------------------------------------------------
GENERATED = re.compile(r"(_TRELLIS_|_LUT4_|_CCU2C_|\$)")


def read_names(path):
    """Names each register cell by the RTL signal on its Q net, with its line."""
    with open(path) as routed:
        design = json.load(routed)
    module = design["modules"]["top"]

    signals = {}
    for name, net in module["netnames"].items():
        if GENERATED.search(name):
            continue
        bits = net["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, int) and bit not in signals:
                signals[bit] = name if len(bits) == 1 else f"{name}[{index}]"

    names = {}
    for name, cell in module["cells"].items():
        text = cell.get("attributes", {}).get("src", "")
        own = [part for part in text.split("|") if "share/yosys" not in part]
        line = own[0].rsplit(".", 1)[0] if own else "?"
        signal = name
        q = cell.get("connections", {}).get("Q")
        if cell["type"] == "TRELLIS_FF" and q and q[0] in signals:
            signal = signals[q[0]]
        names[name] = f"{signal} ({line})"
    return names


# ----------------------------------------------------------------------------
# Arrival times
# ----------------------------------------------------------------------------
def propagate(wires, arcs, launches, clocked):
    arrival = {}
    before = {}
    fanin = defaultdict(int)
    for graph in (wires, arcs):
        for source, sinks in graph.items():
            for sink, _ in sinks:
                fanin[sink] += 1

    ready = deque()
    for (cell, clock_pin), outputs in launches.items():
        if (cell, clock_pin) not in clocked:
            continue
        for pin, delay in outputs:
            node = (cell, pin)
            if delay > arrival.get(node, -1):
                arrival[node] = delay
                before[node] = None
            if fanin[node] == 0:
                ready.append(node)

    # every node is visited once its fan-in is counted down; loops are left out
    pending = dict(fanin)
    for graph in (wires, arcs):
        for node in graph:
            if fanin[node] == 0:
                ready.append(node)
    seen = set()
    while ready:
        node = ready.popleft()
        if node in seen:
            continue
        seen.add(node)
        time = arrival.get(node)
        for graph in (wires, arcs):
            for sink, delay in graph.get(node, ()):
                if time is not None and time + delay > arrival.get(sink, -1):
                    arrival[sink] = time + delay
                    before[sink] = node
                pending[sink] -= 1
                if pending[sink] == 0:
                    ready.append(sink)
    looped = sum(1 for node, count in pending.items() if count > 0)
    return arrival, before, looped


def trace(node, before):
    path = [node]
    while before.get(path[-1]) is not None:
        path.append(before[path[-1]])
    return list(reversed(path))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("routed", help="routed JSON of the same run, for source lines")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--period", type=float, required=True, help="ns")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--json", help="write the endpoints here as well")
    args = parser.parse_args()

    try:
        wires, arcs, launches, setups, clocked = read_sdf(args.sdf, "$gbuf$" + args.clock)
        names = read_names(args.routed)
    except (SdfError, OSError, ValueError, KeyError) as error:
        print(f"sdf_paths: {error}")
        return 1
    if not names:
        print(f"sdf_paths: no cells in {args.routed}")
        return 1

    arrival, before, looped = propagate(wires, arcs, launches, clocked)
    period = round(args.period * 1000)

    endpoints = []
    for (cell, pin), (clock_pin, setup) in setups.items():
        if (cell, clock_pin) not in clocked or (cell, pin) not in arrival:
            continue
        required = period - setup
        path = trace((cell, pin), before)
        routing = sum(delay for a, b in zip(path, path[1:])
                      for sink, delay in wires.get(a, ()) if sink == b)
        endpoints.append({
            "slack_ns": (required - arrival[(cell, pin)]) / 1000,
            "delay_ns": (arrival[(cell, pin)] + setup) / 1000,
            "routing_ns": routing / 1000,
            "levels": sum(1 for a, b in zip(path, path[1:]) if a[0] == b[0]),
            "from": path[0][0],
            "from_name": names.get(path[0][0], "?"),
            "to": f"{cell}.{pin}",
            "to_name": names.get(cell, "?") + f" {pin}",
            "path": [[f"{node[0]}.{node[1]}", arrival[node] / 1000] for node in path],
        })
    if not endpoints:
        print(f"sdf_paths: no endpoint of {args.clock} reached")
        return 1
    endpoints.sort(key=lambda entry: entry["slack_ns"])

    print(f"clock {args.clock}, period {args.period:.3f} ns, {len(endpoints)} endpoints, "
          f"{looped} pins in loops left out")
    print(f"{'slack':>6} {'delay':>6} {'route':>6} {'cells':>5}  from / to")
    for entry in endpoints[:args.count]:
        print(f"{entry['slack_ns']:6.2f} {entry['delay_ns']:6.2f} {entry['routing_ns']:6.2f} "
              f"{entry['levels']:5d}  {entry['from_name']}")
        print(f"{'':28} {entry['to_name']}")
    if args.json:
        with open(args.json, "w") as out:
            json.dump(endpoints[:args.count], out, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
