#!/usr/bin/env python3
# ============================================================================
# check_timing.py : sign-off check of a routed nextpnr-ecp5 run
# ============================================================================
"""Fails unless every clock of the specification is constrained and met,
nextpnr reports no hold (min-delay) violation, routing completed, and every
path between two clock domains is shorter than the faster clock's period."""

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
        ok = figures["achieved"] >= figures["constraint"] and figures["constraint"] >= target - 0.01
        print(f"{name:14s} {target:10.2f} {figures['constraint']:10.2f} {figures['achieved']:10.2f}  "
              f"{'pass' if ok else 'FAIL'}")
        if not ok:
            faults.append(f"{name} at {figures['achieved']:.2f} MHz against {target:.2f} MHz")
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

    for fault in faults:
        print(f"check_timing: FAIL {fault}")
    print("check_timing: " + ("pass" if not faults else f"{len(faults)} faults"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
