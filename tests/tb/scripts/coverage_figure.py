#!/usr/bin/env python3
# ============================================================================
# coverage_figure.py : RTL line coverage from a Verilator info file
# ============================================================================

import argparse
import sys
from collections import defaultdict
from pathlib import Path


def parse_info(path):
    """Hit count per (file, line) from an lcov tracefile; any line it cannot read is an error."""
    lines = defaultdict(int)
    current = None
    for number, text in enumerate(path.read_text().splitlines(), 1):
        text = text.strip()
        if not text:
            continue
        if text.startswith("SF:"):
            current = str(Path(text[3:]).resolve())
        elif text.startswith("DA:"):
            if current is None:
                raise ValueError(f"{path}:{number}: DA record outside a file")
            fields = text[3:].split(",")
            if len(fields) < 2:
                raise ValueError(f"{path}:{number}: malformed DA record {text!r}")
            line, hits = int(fields[0]), int(fields[1])
            key = (current, line)
            lines[key] = max(lines[key], hits)
        elif text == "end_of_record":
            current = None
        elif text.split(":")[0] in ("TN", "FN", "FNDA", "FNF", "FNH", "BRDA", "BRF", "BRH",
                                    "LF", "LH"):
            continue
        else:
            raise ValueError(f"{path}:{number}: unrecognised record {text!r}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info", type=Path)
    parser.add_argument("rtl", type=Path, help="only files under this folder count")
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    if not args.info.is_file():
        print(f"coverage: {args.info} does not exist", file=sys.stderr)
        return 1
    try:
        lines = parse_info(args.info)
    except (ValueError, OSError) as error:
        print(f"coverage: {error}", file=sys.stderr)
        return 1

    root = str(args.rtl.resolve()) + "/"
    per_file = defaultdict(lambda: [0, 0])
    for (name, line), hits in lines.items():
        if name.startswith(root):
            per_file[name][0] += 1
            per_file[name][1] += hits > 0
    total = sum(count for count, hit in per_file.values())
    covered = sum(hit for count, hit in per_file.values())
    if total == 0:
        print(f"coverage: no RTL line under {root} in {args.info}", file=sys.stderr)
        return 1

    figure = 100.0 * covered / total
    report = [f"{'file':60s} {'lines':>7s} {'hit':>7s} {'%':>7s}"]
    for name in sorted(per_file):
        count, hit = per_file[name]
        report.append(f"{name[len(root):]:60s} {count:7d} {hit:7d} {100.0 * hit / count:7.1f}")
    report.append(f"{'total':60s} {total:7d} {covered:7d} {figure:7.1f}")
    verdict = "meets" if figure >= args.target else "is below"
    report.append(f"line coverage {figure:.1f} % {verdict} the {args.target:.0f} % target")
    text = "\n".join(report)
    print(text)
    if args.out:
        args.out.write_text(text + "\n")
    return 0 if figure >= args.target else 2


if __name__ == "__main__":
    sys.exit(main())
