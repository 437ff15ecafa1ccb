#!/usr/bin/env bash
# ============================================================================
# port_ooc.sh : out-of-context timing of one whole port
# ============================================================================
# usage: tests/rtl/port/port_ooc.sh seed [seed ...]
# Seeds run side by side. Exits non-zero if any clock of any seed misses.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/port/ooc/port_engine
mkdir -p "$out"
cd "$root"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
sources=$(cat rtl/common/files.f rtl/desc/files.f rtl/port/files.f rtl/xport/files.f |
          sed -e 's/#.*//' | grep -v '^\s*$' | tr '\n' ' ')
sources="$sources rtl/top/host_request_arbiter.sv rtl/top/host_request_slice.sv rtl/top/port_engine.sv"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
boxes=""
for model in sim/ecp5/*.v; do
    boxes="$boxes --blackboxed-module $(basename "$model" .v)"
done

# The RGMII DDR and delay cells must sit at a pin, which an out-of-context run
# does not have, so they are deleted and their fabric side becomes ports.
yosys -q -l "$out/yosys.log" -p "read_slang --top port_engine $boxes $sources $cells;
    hierarchy -check -top port_engine;
    synth_ecp5 -nowidelut -top port_engine;
    expose w:xport_unit.tx_data w:xport_unit.tx_enable;
    expose -input w:xport_unit.rgmii_rx.rise w:xport_unit.rgmii_rx.fall;
    delete t:ODDRX1F t:IDDRX1F t:DELAYG; opt_clean;
    tee -q -o $out/stat.txt stat; write_json $out/port_engine.json"

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# Each clock is checked a third above its rate.
cat > "$out/clocks.py" << 'EOF'
ctx.addClock("core_clk", 125)
ctx.addClock("eth_tx_clk", 167)
ctx.addClock("eth_rx_clk", 167)
EOF

for seed in "$@"; do
    nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 125 \
        --placer static --seed "$seed" --json "$out/port_engine.json" \
        --pre-pack "$out/clocks.py" --report "$out/report-seed$seed.json" \
        --log "$out/nextpnr-seed$seed.log" > /dev/null 2>&1 &
done
wait || true

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# A seed passes only with a post-route PASS line for each of the three clocks.
status=0
for seed in "$@"; do
    lines=$(grep "Max frequency for clock" "$out/nextpnr-seed$seed.log" | tail -3 || true)
    echo "seed $seed:"
    echo "$lines"
    if ! grep -q "Routing complete" "$out/nextpnr-seed$seed.log" ||
       [ "$(grep -c "(PASS at" <<< "$lines")" -ne 3 ]; then
        status=1
    fi
done
exit $status
