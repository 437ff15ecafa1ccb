#!/usr/bin/env python3
# ============================================================================
# reserve-spread-trace.py : start-up figures from a traced rate run
# ============================================================================
# usage: runs/reserve-spread-trace.py RUN_LOG...
# The logs come from rate tests run with reserve-spread-trace.patch applied.

import collections
import re
import sys

WIRE_US = 33.33
QUIET_US = 32.8


def events(path):
    found = collections.defaultdict(lambda: collections.defaultdict(list))
    partial = {}
    for line in open(path):
        if "TRACE" not in line:
            continue
        match = re.search(r"TRACE (info|commit|take) port=(\d) t=(\d+)", line)
        if match:
            found[int(match.group(2))][match.group(1)].append(int(match.group(3)) / 1e9)
            continue
        match = re.search(r"TRACE partialmax .*ports\[(\d)\].* n=(\d+)", line)
        if match:
            partial[int(match.group(1))] = int(match.group(2))
    return found, partial


def main(paths):
    for path in paths:
        found, partial = events(path)
        starts = []
        for port, kinds in sorted(found.items()):
            info, commit, take = kinds["info"], kinds["commit"], kinds["take"]
            for k in range(min(len(info), len(commit) - 1, len(take))):
                if k and take[k] - take[k - 1] - WIRE_US <= QUIET_US:
                    continue
                starts.append((commit[k] - info[k], commit[k + 1] - commit[k],
                               take[k] - commit[k]))
        name = path.split("/")[-2]
        if not starts:
            print(f"{name}: no start after a quiet wire")
            continue
        fetch, behind, wait = zip(*starts)
        print(f"{name}: {len(starts)} starts after a quiet wire, fetch {min(fetch):.1f} to "
              f"{max(fetch):.1f} us, frame behind whole {min(behind):.1f} to {max(behind):.1f} us "
              f"later, wait {min(wait):.1f} to {max(wait):.1f} us; most slots partly received "
              + " ".join(f"p{port} {count}" for port, count in sorted(partial.items())))


if __name__ == "__main__":
    main(sys.argv[1:])
