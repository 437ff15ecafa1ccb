#!/usr/bin/env bash
# ============================================================================
# desc_ooc.sh : out-of-context size and timing of one descriptor unit
# ============================================================================
# usage: tests/rtl/desc/desc_ooc.sh out_folder seed [seed ...]
# Run from the root of the tree to be measured. Seeds run side by side.
# Exits non-zero if any seed misses 125 MHz or does not route.
set -euo pipefail

out=$1
shift
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
sources=$(cat rtl/common/files.f rtl/desc/files.f | sed -e 's/#.*//' | grep -v '^\s*$' | tr '\n' ' ')
cells=$(yosys-config --datdir)/ecp5/cells_bb.v

yosys -q -l "$out/yosys.log" -p "read_slang --top desc $sources $cells;
    hierarchy -check -top desc;
    synth_ecp5 -nowidelut -top desc -json $out/desc.json;
    tee -q -o $out/stat.txt stat"

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
for seed in "$@"; do
    nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --freq 125 \
        --placer static --seed "$seed" --json "$out/desc.json" \
        --report "$out/report-seed$seed.json" \
        --log "$out/nextpnr-seed$seed.log" > /dev/null 2>&1 &
done
wait || true

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# A seed passes only with a routed design and a post-route PASS line.
status=0
for seed in "$@"; do
    line=$(grep "Max frequency for clock" "$out/nextpnr-seed$seed.log" | tail -1 || true)
    echo "seed $seed: ${line:-no Fmax line}"
    if ! grep -q "Routing complete" "$out/nextpnr-seed$seed.log" || ! grep -q "(PASS at" <<< "$line"; then
        status=1
    fi
done
exit $status
