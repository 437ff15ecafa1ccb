#!/usr/bin/env bash
# ============================================================================
# unguarded.sh : transport bench on a timer scan without its guard
# ============================================================================
# usage: tests/rtl/xport/unguarded.sh [simulator]
# Exits zero only if the expiry check of the bench fails on the planted copy.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
simulator=${1:-verilator}
work=$root/build/xport/unguarded
rm -rf "$work"
mkdir -p "$work/tree"
cd "$root"
git ls-files -co --exclude-standard | grep -v '^build' | tar cf - -T - | tar xf - -C "$work/tree"

# planted fault: the verdict ignores engine writes and link down
target=$work/tree/rtl/xport/xport_gbn.sv
grep -q "^ *!scan_hazard;$" "$target" || { echo "unguarded.sh: guard line not found"; exit 1; }
sed -i -e "s/scan_age < 16'h8000 &&\$/scan_age < 16'h8000;/" -e "/^ *!scan_hazard;\$/d" "$target"
grep -q "scan_age < 16'h8000;\$" "$target" || { echo "unguarded.sh: guard not removed"; exit 1; }

status=0
XPORT_BUILD=$work "${PYTHON:-python3}" "$work/tree/tests/rtl/xport/run.py" "$simulator" \
    new_generation_at_expiry_scan > "$work/run.log" 2>&1 || status=$?
grep -E "expiries taken|timer expiries taken on a queue changed" "$work/run.log" | head -2 || true
if [ $status -eq 0 ]; then
    echo "unguarded.sh: the bench passed without the guard"
    exit 1
fi
if ! grep -q "timer expiries taken on a queue changed since its scan" "$work/run.log"; then
    echo "unguarded.sh: the bench failed for another reason, see $work/run.log"
    exit 1
fi
echo "unguarded.sh: expiry check failed on the planted copy, as it must"
