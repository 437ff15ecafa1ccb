#!/usr/bin/env bash
# ============================================================================
# run.sh : lint and smoke test of the counters
# ============================================================================
# usage: tests/rtl/mon/run.sh [icarus|verilator|lint] [seed ...]
# The smoke test runs +cycles=40000 per seed unless CYCLES is set.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
action=${1:-icarus}
shift || true
seeds=${*:-1 2 3}
cycles=${CYCLES:-40000}
out=$root/build/mon/$action
mkdir -p "$out"
cd "$root"

rtl=$(echo rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/gray_counter_sync.sv \
          rtl/mon/counters_fifo.sv rtl/mon/counters_rx_crossing.sv rtl/mon/counters_bank.sv \
          rtl/mon/counters.sv)
bench=tests/rtl/mon/counters_tb.sv

for file in $rtl; do
    grep -q "^$file\$" rtl/mon/files.f rtl/common/files.f || { echo "run.sh: $file not in a files.f"; exit 1; }
done

status=0
case $action in
    lint)
        verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --top-module counters $rtl \
            > "$out/verilator.log" 2>&1 || status=1
        iverilog -g2012 -s counters -o /dev/null $rtl > "$out/icarus.log" 2>&1 || status=1
        yosys -q -l "$out/yosys.log" -p "read_slang $rtl; hierarchy -check -top counters;
            synth_ecp5 -nowidelut -top counters -json $out/counters.json; tee -q -o $out/stat.txt stat" \
            > /dev/null 2>&1 || status=1
        if [ $status -ne 0 ] ||
           grep -q -E "%Warning|%Error" "$out/verilator.log" ||
           grep -q -i -E "warning|error|sorry" "$out/icarus.log" ||
           grep -q -E "^(Warning|ERROR)" "$out/yosys.log"; then
            cat "$out/verilator.log" "$out/icarus.log"
            grep -E "^(Warning|ERROR)" "$out/yosys.log" || true
            echo "counters lint: FAILED"
            exit 1
        fi
        echo "counters lint: clean"
        exit 0
        ;;
    icarus)
        iverilog -g2012 -s counters_tb -o "$out/counters_tb.vvp" $rtl $bench > "$out/build.log" 2>&1 ||
            { cat "$out/build.log"; exit 1; }
        command=(vvp -n "$out/counters_tb.vvp")
        ;;
    verilator)
        verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
            --top-module counters_tb -Mdir "$out/obj" -o counters_tb $rtl $bench > "$out/build.log" 2>&1 ||
            { cat "$out/build.log"; exit 1; }
        command=("$out/obj/counters_tb")
        ;;
    *)
        echo "run.sh: unknown action $action" >&2
        exit 2
        ;;
esac

for seed in $seeds; do
    log=$out/seed$seed.log
    if "${command[@]}" +seed=$seed +cycles=$cycles > "$log" 2>&1 && grep -q "^PASS counters_tb" "$log"; then
        grep "^counters_tb\|^PASS" "$log"
    else
        grep "FAIL" "$log" | head -5
        echo "FAIL counters_tb seed $seed (see $log)"
        status=1
    fi
done
exit $status
