#!/usr/bin/env python3
# ============================================================================
# check_sides.py : each swept race reached on both sides
# ============================================================================

import json
import sys
from collections import defaultdict
from pathlib import Path


def main(argv):
    # A sweep listed as unreached is one whose race the bench cannot reach yet. Every point
    # must then be on the second side, and one on the first fails, so the list is kept
    # current.
    args = argv[1:]
    unreached = []
    if "--unreached" in args:
        at = args.index("--unreached")
        args, unreached = args[:at], args[at + 1:]
    if len(args) < 2:
        print("usage: check_sides.py RESULTS_DIR TEST... [--unreached SWEEP...]",
              file=sys.stderr)
        return 2
    results = Path(args[0])
    sides = defaultdict(dict)
    problems = []
    for test in args[1:]:
        path = results / test / "placement.json"
        if not path.is_file():
            problems.append(f"{test}: no placement.json, so the test did not reach its race")
            continue
        record = json.loads(path.read_text())
        sides[record["sweep"]][record["point"]] = record["side"]
    for sweep, points in sorted(sides.items()):
        first = sorted(point for point, side in points.items() if side)
        print(f"check_sides: {sweep}: {len(points)} points, first side at {first}")
        if sweep in unreached:
            if first:
                problems.append(f"{sweep}: listed as unreached, but reached at {first}")
        elif len(points) > 1 and len(set(points.values())) < 2:
            problems.append(f"{sweep}: every point on one side ({next(iter(points.values()))})")
    for problem in problems:
        print(f"check_sides: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
