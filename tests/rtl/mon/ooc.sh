#!/usr/bin/env bash
# ============================================================================
# ooc.sh : out-of-context synthesis and timing of the counters
# ============================================================================
# usage: tests/rtl/mon/ooc.sh seed [placer]
# Exits non-zero if core_clk misses 125 MHz or a receive clock misses 167 MHz.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
placer=${2:-heap}
out=$root/build/mon/ooc/$placer-seed$seed
mkdir -p "$out"
cd "$root"

sources="rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/gray_counter_sync.sv
         rtl/mon/counters_fifo.sv rtl/mon/counters_rx_crossing.sv rtl/mon/counters_bank.sv
         rtl/mon/counters.sv"

yosys -q -l "$out/yosys.log" -p "read_slang $(echo $sources); hierarchy -check -top counters;
    synth_ecp5 -nowidelut -top counters -json $out/counters.json; tee -q -o $out/stat.txt stat"

# nextpnr stops with an error when a clock misses; its figures are still read
status=0
nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 125 --placer "$placer" \
    --seed "$seed" --pre-pack tests/rtl/mon/ooc_clocks.py --json "$out/counters.json" \
    --report "$out/report.json" --log "$out/nextpnr.log" > /dev/null 2>&1 || status=1
grep -q "Program finished normally\|Max frequency for clock" "$out/nextpnr.log" ||
    { echo "ooc.sh: nextpnr did not run, see $out/nextpnr.log"; exit 1; }

# the last figure of each clock, after routing
for clock in "core_clk" "eth_rx_clk\[0\]" "eth_rx_clk\[1\]" "eth_rx_clk\[2\]" "eth_rx_clk\[3\]"; do
    line=$(grep "Max frequency for clock *'$clock'" "$out/nextpnr.log" | tail -1 || true)
    if [ -z "$line" ]; then
        echo "ooc.sh: no figure for $clock"
        status=1
        continue
    fi
    echo "$line"
    echo "$line" | grep -q "(PASS at" || status=1
done
exit $status
