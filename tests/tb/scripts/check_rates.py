#!/usr/bin/env python3
# ============================================================================
# check_rates.py : table of measured port rates against line rate
# ============================================================================

import json
import sys
from pathlib import Path

PROMISED = ("all_queues", "one_queue_per_port", "one_queue_256")
MEASURED = ("segments_128", "segments_64")
TOLERANCE = 200e-6


def port_cells(run, port):
    """Rate, longest interval in microseconds and late intervals of one port, or None."""
    rate = run.get("ports_mb_s", {}).get(str(port))
    longest = run.get("longest_frame_to_frame", {}).get(str(port))
    late = run.get("late_intervals", {}).get(str(port))
    if rate is None or longest is None or late is None:
        return None
    return rate, longest["ns"] / 1000.0, late


def main(argv):
    path = Path(argv[1]) if len(argv) > 1 else Path("build/tb/rates.json")
    if not path.is_file():
        print(f"rates: {path} was not written", file=sys.stderr)
        return 1
    data = json.loads(path.read_text())
    line_rate = data.get("line_rate_mb_s")
    if line_rate is None:
        print(f"rates: {path} has no line rate", file=sys.stderr)
        return 1

    failed = 0
    header = " ".join(f"{'port ' + str(port):>22s}" for port in range(4))
    print(f"{'run':20s} {'frames':>7s} {'ms':>6s} {header}  verdict")
    print(f"{'':20s} {'':>7s} {'':>6s} "
          + " ".join(f"{'MB/s  longest  late':>22s}" for _ in range(4)))
    for name in PROMISED + MEASURED:
        run = data.get(name)
        if run is None:
            print(f"{name:20s} not run")
            failed += name in PROMISED
            continue
        cells = [port_cells(run, port) for port in range(4)]
        text = " ".join(f"{c[0]:9.2f} {c[1]:7.2f} {c[2]:5d}" if c else f"{'none':>22s}"
                        for c in cells)
        frames = min(run.get("frames_per_port", {"": 0}).values())
        simulated = run.get("simulated_ns", 0) / 1e6
        if name in PROMISED:
            missing = [p for p, c in enumerate(cells) if c is None]
            slow = [p for p, c in enumerate(cells) if c and c[0] < line_rate * (1 - TOLERANCE)]
            late = [p for p, c in enumerate(cells) if c and c[2]]
            problems = [text for text in (
                f"ports {missing} without figures" if missing else "",
                f"ports {slow} below {line_rate:.2f} MB/s" if slow else "",
                f"ports {late} with intervals above the wire time" if late else "") if text]
            failed += bool(problems)
            verdict = "; ".join(problems) or "meets line rate"
        else:
            verdict = "measured"
        print(f"{name:20s} {frames:7d} {simulated:6.2f} {text}  {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
