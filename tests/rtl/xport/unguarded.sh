#!/usr/bin/env bash
# ============================================================================
# unguarded.sh : transport bench on a timer scan without its guard
# ============================================================================
# usage: tests/rtl/xport/unguarded.sh [simulator]
# Exits zero only if both scan tests fail on the expiry check of the planted copy.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
simulator=${1:-verilator}
work=$root/build/xport/unguarded
rm -rf "$work"
mkdir -p "$work/tree"
cd "$root"
git ls-files -co --exclude-standard | grep -v '^build' | tar cf - -T - | tar xf - -C "$work/tree"

# planted fault: the compare is used even when the engine was busy with the scanned queue
target=$work/tree/rtl/xport/xport_gbn.sv
grep -q "scan_late && scan_fresh && " "$target" || { echo "unguarded.sh: guard not found"; exit 1; }
sed -i -e "s/scan_late && scan_fresh && /scan_late \&\& /" "$target"
! grep -q "scan_late && scan_fresh" "$target" || { echo "unguarded.sh: guard not removed"; exit 1; }

tests=new_generation_at_expiry_scan,partial_acknowledgement_at_expiry_scan
XPORT_BUILD=$work "${PYTHON:-python3}" "$work/tree/tests/rtl/xport/run.py" "$simulator" "$tests" \
    > "$work/run.log" 2>&1 || true

# every test must fail, and on the expiry check
failures=$(grep -c "AssertionError: [0-9]* timer expiries taken on a queue changed since its scan" \
    "$work/run.log" || true)
grep -E "AssertionError: [0-9]* timer expiries|TESTS=" "$work/run.log" || true
if ! grep -q "TESTS=2 PASS=0 FAIL=2" "$work/run.log" || [ "$failures" -ne 2 ]; then
    echo "unguarded.sh: expected both tests to fail on the expiry check, see $work/run.log"
    exit 1
fi
echo "unguarded.sh: expiry check failed in both tests on the planted copy, as it must"
