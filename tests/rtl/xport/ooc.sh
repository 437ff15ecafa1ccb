#!/usr/bin/env bash
# ============================================================================
# ooc.sh : out-of-context synthesis and timing of the transport unit
# ============================================================================
# usage: tests/rtl/xport/ooc.sh seed [label]
# Exits non-zero if core_clk misses 125 MHz or an Ethernet clock misses 167 MHz.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
label=${2:-static}
out=$root/build/xport/ooc/$label-seed$seed
mkdir -p "$out"
cd "$root"

common="rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/gray_counter_sync.sv
        rtl/common/fifo_reset_handshake.sv"
sources=$(sed -e 's/#.*//' rtl/xport/files.f)

# The RGMII cells need a pin, so they are removed and their fabric side made ports.
yosys -q -l "$out/yosys.log" -p "read_slang $(yosys-config --datdir)/ecp5/cells_bb.v $(echo $common $sources) --top xport;
    hierarchy -top xport; synth_ecp5 -nowidelut -top xport;
    expose w:tx_data w:tx_enable; expose -input w:rgmii_rx.rise w:rgmii_rx.fall;
    delete t:ODDRX1F t:IDDRX1F t:DELAYG; opt_clean; write_json $out/xport_ooc.json;
    tee -q -o $out/stat.txt stat"

# nextpnr stops with an error when a clock misses; its figures are still read
status=0
nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 125 --placer static \
    --seed "$seed" --pre-pack tests/rtl/xport/ooc_clocks.py --json "$out/xport_ooc.json" \
    --report "$out/report.json" --log "$out/nextpnr.log" > /dev/null 2>&1 || status=1
grep -q "Program finished normally\|Max frequency for clock" "$out/nextpnr.log" ||
    { echo "ooc.sh: nextpnr did not run, see $out/nextpnr.log"; exit 1; }

# the last figure of each clock, after routing
for clock in core_clk eth_tx_clk eth_rx_clk; do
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
