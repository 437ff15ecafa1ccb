#!/usr/bin/env python3
# ============================================================================
# check_timing.py : sign-off check of a routed nextpnr-ecp5 run
# ============================================================================
"""Fails unless every clock of the specification is constrained and met,
nextpnr reports no hold (min-delay) violation, routing completed, and every
path between two clock domains is shorter than the faster clock's period.
Also reports the routing time, what the router left at its end, and which
ports the worst core_clk path passes through."""

import argparse
import json
import re
import sys

# ----------------------------------------------------------------------------
# Clocks of the specification (Section 2) and how nextpnr names their nets
# ----------------------------------------------------------------------------
CLOCKS = {
    "clk_ref":     (25.0,   r"clk_ref"),
    "link_rx_clk": (150.0,  r"link_rx_clk$"),
    "link_tx_clk": (150.0,  r"link_tx_clk$"),
    "core_clk":    (93.75,  r"core_clk$"),
    "eth_tx_clk":  (125.0,  r"eth_tx_clk$"),
    "eth_rx_clk0": (125.0,  r"eth_rxc\[0\]"),
    "eth_rx_clk1": (125.0,  r"eth_rxc\[1\]"),
    "eth_rx_clk2": (125.0,  r"eth_rxc\[2\]"),
    "eth_rx_clk3": (125.0,  r"eth_rxc\[3\]"),
}
FORBIDDEN_FLAGS = ("--timing-allow-fail", "--lpf-allow-unconstrained")

# ----------------------------------------------------------------------------
# Router progress lines
# ----------------------------------------------------------------------------
ROUTER_TIME = re.compile(r"^Info: Router([12]) time ([0-9.]+)s$", re.MULTILINE)
ROUTER1_ROW = re.compile(r"^Info:\s+\d+ \|\s+\d+\s+\d+ \|\s+-?\d+\s+-?\d+ \|\s+(\d+)\|"
                         r"\s+[0-9.]+\s+([0-9.]+)\|$", re.MULTILINE)
ROUTER2_ROW = re.compile(r"^Info:\s+iter=\d+ wires=\d+ overused=(\d+) overuse=\d+ ", re.MULTILINE)
PORT_CELL = re.compile(r"^ports\[(\d+)\]\.")


def routing_figures(log):
    """Router, routing time in s and what was left at the last progress line:
    unrouted arcs for router1, which rips up rather than share a wire, and
    overused wires for router2. Raises ValueError when a line is missing."""
    times = ROUTER_TIME.findall(log)
    rows1, rows2 = ROUTER1_ROW.findall(log), ROUTER2_ROW.findall(log)
    if rows2:
        router, left, unit = "router2", int(rows2[-1]), "overused wires"
    elif rows1:
        router, left, unit = "router1", int(rows1[-1][0]), "arcs left"
    else:
        raise ValueError("log has no router progress line")
    if times:
        return router, float(times[-1][1]), left, unit, True
    if router == "router1":
        return router, float(rows1[-1][1]), left, unit, False
    raise ValueError("log has no router time line")


def path_ports(path):
    """Ports whose cells a critical path visits, in order, repeats merged."""
    ports = []
    for step in path["path"]:
        for end in ("from", "to"):
            match = PORT_CELL.match(step[end]["cell"])
            if match and (not ports or ports[-1] != int(match.group(1))):
                ports.append(int(match.group(1)))
    return ports


def clock_name(net):
    net = net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    for name, (_, pattern) in CLOCKS.items():
        if re.search(pattern, net):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("log", help="nextpnr --log file")
    parser.add_argument("command", help="file holding the nextpnr command line of the run")
    args = parser.parse_args()
    faults = []

    # ------------------------------------------------------------------------
    # Log
    # ------------------------------------------------------------------------
    try:
        log = open(args.log).read()
    except OSError as error:
        print(f"check_timing: cannot read log: {error}")
        return 1
    if "Routing complete." not in log:
        faults.append("log has no 'Routing complete.'")
    if "Program finished normally." not in log:
        faults.append("nextpnr did not finish normally")
    try:
        command = open(args.command).read()
    except OSError as error:
        print(f"check_timing: cannot read command line: {error}")
        return 1
    if "nextpnr-ecp5" not in command:
        faults.append("command file holds no nextpnr-ecp5 command")
    for flag in FORBIDDEN_FLAGS:
        if flag in command:
            faults.append(f"run used {flag}")
    try:
        router, seconds, left, unit, finished = routing_figures(log)
        print(f"routing: {router}, {seconds:.0f} s, {left} {unit} at the end of routing")
        if not finished:
            faults.append(f"{router} did not finish")
    except ValueError as error:
        faults.append(str(error))
    holds = re.findall(r"(\d+) Hold/min time violations", log)
    if holds:
        faults.append(f"{holds[-1]} hold/min-delay violations reported")
    for line in log.splitlines():
        if line.startswith("ERROR"):
            faults.append(line.strip())

    # ------------------------------------------------------------------------
    # Clock frequencies
    # ------------------------------------------------------------------------
    try:
        report = json.load(open(args.report))
        fmax = report["fmax"]
        paths = report["critical_paths"]
    except (OSError, ValueError, KeyError) as error:
        print(f"check_timing: cannot read report: {error}")
        return 1

    seen = {}
    print(f"{'clock':14s} {'target MHz':>10s} {'constraint':>10s} {'achieved':>10s}  result")
    for net, figures in sorted(fmax.items()):
        name = clock_name(net)
        if name is None:
            faults.append(f"clock net {net} is not a clock of the specification")
            continue
        target = CLOCKS[name][0]
        seen[name] = figures
        achieved, constraint = figures["achieved"], figures["constraint"]
        met = achieved >= constraint
        covered = constraint >= target - 0.01
        print(f"{name:14s} {target:10.2f} {constraint:10.2f} {achieved:10.2f}  "
              f"{'pass' if met and covered else 'FAIL'}")
        if not met:
            faults.append(f"{name} at {achieved:.2f} MHz against its constraint of "
                          f"{constraint:.2f} MHz (target {target:.2f} MHz)")
        if not covered:
            faults.append(f"{name} constrained at {constraint:.2f} MHz, below its target of "
                          f"{target:.2f} MHz")
    for name in CLOCKS:
        if name not in seen:
            faults.append(f"{name} has no timing figure in the report")

    # ------------------------------------------------------------------------
    # Paths between clock domains
    # ------------------------------------------------------------------------
    print(f"\n{'from':14s} {'to':14s} {'delay ns':>9s} {'bound ns':>9s}  result")
    for path in paths:
        source = clock_name(path["from"]) if path["from"] != "<async>" else "async"
        sink = clock_name(path["to"]) if path["to"] != "<async>" else "async"
        if source == sink:
            continue
        delay = sum(step["delay"] for step in path["path"])
        periods = [1000.0 / CLOCKS[name][0] for name in (source, sink) if name in CLOCKS]
        bound = min(periods) if periods else None
        if "async" in (source, sink):
            # A path from or to a pin with no clock ends at a reset synchronizer
            # or an output pad, so it is listed but has no single-period bound.
            print(f"{source:14s} {sink:14s} {delay:9.2f} {'-':>9s}  listed (pin without a clock)")
            continue
        ok = delay < bound
        print(f"{source:14s} {sink:14s} {delay:9.2f} {bound:9.2f}  {'pass' if ok else 'FAIL'}")
        if not ok:
            faults.append(f"crossing {source} -> {sink} routes in {delay:.2f} ns, over {bound:.2f} ns")

    # ------------------------------------------------------------------------
    # Worst core_clk path and the ports it passes through
    # ------------------------------------------------------------------------
    # nextpnr reports the worst path of each pair of clocks, so this sees one
    # core_clk path. Cells keep their port's instance path through synthesis,
    # and a path with cells of two ports crosses from one region into another.
    core = [path for path in paths
            if clock_name(path["from"]) == "core_clk" == clock_name(path["to"])]
    if not core:
        faults.append("report has no core_clk to core_clk path")
    for path in core:
        try:
            steps = path["path"]
            logic = sum(step["delay"] for step in steps if step["type"] != "routing")
            routing = sum(step["delay"] for step in steps if step["type"] == "routing")
            ports = path_ports(path)
            start, end = steps[0]["from"]["cell"], steps[-1]["to"]["cell"]
        except (KeyError, IndexError, TypeError) as error:
            faults.append(f"core_clk path cannot be read: {error!r}")
            continue
        print(f"\ncore_clk worst path: {logic + routing:.2f} ns, {logic:.2f} ns logic, "
              f"{routing:.2f} ns routing")
        print(f"  from {start}")
        print(f"  to   {end}")
        shown = " -> ".join(f"port {port}" for port in ports) or "no port cell"
        if len(set(ports)) > 1:
            print(f"region crossing: {shown}")
        else:
            print(f"region crossing: none ({shown})")

    for fault in faults:
        print(f"check_timing: FAIL {fault}")
    print("check_timing: " + ("pass" if not faults else f"{len(faults)} faults"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
