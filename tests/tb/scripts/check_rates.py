#!/usr/bin/env python3
# ============================================================================
# check_rates.py : table of measured port rates against line rate
# ============================================================================

import json
import sys
from pathlib import Path

PROMISED = ("all_queues", "one_queue_per_port")
MEASURED = ("segments_128", "segments_64")
TOLERANCE = 200e-6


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
    print(f"{'run':22s} {'port 0':>9s} {'port 1':>9s} {'port 2':>9s} {'port 3':>9s}  verdict")
    for name in PROMISED + MEASURED:
        run = data.get(name)
        if run is None:
            print(f"{name:22s} {'not run':>9s}")
            failed += name in PROMISED
            continue
        rates = [run["ports_mb_s"].get(str(port)) for port in range(4)]
        cells = " ".join(f"{r:9.2f}" if r is not None else f"{'none':>9s}" for r in rates)
        if name in PROMISED:
            ok = all(r is not None and r >= line_rate * (1 - TOLERANCE) for r in rates)
            failed += not ok
            verdict = "meets line rate" if ok else f"below {line_rate:.2f} MB/s"
        else:
            verdict = "measured"
        print(f"{name:22s} {cells}  {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
