#!/usr/bin/env bash
# ============================================================================
# run.sh : builds and runs the port unit smoke tests
# ============================================================================
# usage: tests/rtl/port/run.sh [icarus|verilator] [seed ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
simulator=${1:-icarus}
shift || true
seeds=${*:-1 2 3}
out=$root/build/port/smoke-$simulator
mkdir -p "$out"
cd "$root"

declare -A sources=(
    [rob]="rtl/port/rob_ram.sv rtl/port/rob.sv"
    [pack]="rtl/port/pack.sv"
    [split]="rtl/port/split.sv"
    [cpl_router]="rtl/hlink/cpl_router.sv"
    [host_request_arbiter]="rtl/top/host_request_arbiter.sv"
)

status=0
for unit in rob pack split cpl_router host_request_arbiter; do
    bench=tests/rtl/port/${unit}_tb.sv
    case $simulator in
        icarus)
            iverilog -g2012 -s ${unit}_tb -o "$out/${unit}_tb.vvp" ${sources[$unit]} $bench
            command=(vvp -n "$out/${unit}_tb.vvp")
            ;;
        verilator)
            verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module ${unit}_tb \
                -Mdir "$out/$unit" -o ${unit}_tb ${sources[$unit]} $bench > "$out/$unit.build.log" 2>&1
            command=("$out/$unit/${unit}_tb")
            ;;
        *)
            echo "run.sh: unknown simulator $simulator" >&2
            exit 2
            ;;
    esac
    for seed in $seeds; do
        log=$out/${unit}_seed$seed.log
        if "${command[@]}" +seed=$seed > "$log" 2>&1 && grep -q "^PASS ${unit}_tb" "$log"; then
            grep "^PASS" "$log"
        else
            echo "FAIL ${unit}_tb seed $seed (see $log)"
            status=1
        fi
    done
done
exit $status
