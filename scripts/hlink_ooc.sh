#!/usr/bin/env bash
# ============================================================================
# hlink_ooc.sh : out-of-context synthesis and timing of the link domains
# ============================================================================
# usage: scripts/hlink_ooc.sh [seed]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
seed=${1:-1}
out=build/hlink/ooc-seed$seed
mkdir -p "$out"
status=0
sources="$(cat rtl/common/files.f rtl/hlink/files.f | tr '\n' ' ')"
cells=/usr/local/share/yosys/ecp5/cells_bb.v

# link_rx_clk: training, deframing and the RX FIFO
yosys -q -l "$out/hlink_rx_link.synth.log" -p "read_slang -I rtl/hlink -v $cells --top hlink_rx_link $sources; \
    hierarchy -top hlink_rx_link; synth_ecp5 -nowidelut -top hlink_rx_link -json $out/hlink_rx_link.json"
nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 200 --seed "$seed" \
    --pre-pack scripts/hlink_ooc_clocks.py \
    --json "$out/hlink_rx_link.json" --report "$out/hlink_rx_link.report.json" \
    -l "$out/hlink_rx_link.pnr.log" || status=1

# link_tx_clk: arbiter, TX FIFO and framer
yosys -q -l "$out/hlink_tx_link.synth.log" -p "read_slang -I rtl/hlink -v $cells --top hlink_tx_link $sources; \
    hierarchy -top hlink_tx_link; synth_ecp5 -nowidelut -top hlink_tx_link -json $out/hlink_tx_link.json"
nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 200 --seed "$seed" \
    --pre-pack scripts/hlink_ooc_clocks.py \
    --json "$out/hlink_tx_link.json" --report "$out/hlink_tx_link.report.json" \
    -l "$out/hlink_tx_link.pnr.log" || status=1

grep -h "Max frequency for clock" "$out"/hlink_rx_link.pnr.log "$out"/hlink_tx_link.pnr.log
exit $status
