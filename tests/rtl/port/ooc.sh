#!/usr/bin/env bash
# ============================================================================
# ooc.sh : out-of-context synthesis and timing of the port units
# ============================================================================
# usage: tests/rtl/port/ooc.sh unit seed [placer]
# unit is rob, pack, split or cpl_router. Exits non-zero below 125 MHz.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
unit=$1
seed=$2
placer=${3:-heap}
out=$root/build/port/ooc/$unit/$placer-seed$seed
mkdir -p "$out"
cd "$root"

case $unit in
    rob)        sources="rtl/port/rob_ram.sv rtl/port/rob.sv" ;;
    pack)       sources="rtl/port/pack.sv" ;;
    split)      sources="rtl/port/split.sv" ;;
    cpl_router) sources="rtl/hlink/cpl_router.sv" ;;
    *)          echo "ooc.sh: unknown unit $unit" >&2; exit 2 ;;
esac

yosys -q -l "$out/yosys.log" -p "read_slang $sources; hierarchy -check -top $unit;
    synth_ecp5 -nowidelut -top $unit -json $out/$unit.json; tee -q -o $out/stat.txt stat"

nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 125 --placer "$placer" \
    --seed "$seed" --json "$out/$unit.json" --report "$out/report.json" --log "$out/nextpnr.log" \
    > /dev/null 2>&1

grep "Max frequency" "$out/nextpnr.log" | tail -1
grep -q "Max frequency for clock 'clk': .* (PASS at 125.00 MHz)" <(grep "Max frequency" "$out/nextpnr.log" | tail -1)
