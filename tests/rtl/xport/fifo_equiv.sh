#!/usr/bin/env bash
# ============================================================================
# fifo_equiv.sh : frame FIFO against an earlier version of itself
# ============================================================================
# usage: tests/rtl/xport/fifo_equiv.sh COMMIT
# Exits zero only if Yosys proves every output and register of
# xport_frame_fifo.sv equal to that of COMMIT.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/xport/fifo_equiv
mkdir -p "$work"
cd "$root"

git show "$1:rtl/xport/xport_frame_fifo.sv" | sed 's/module xport_frame_fifo/module fifo_gold/' \
    > "$work/gold.sv"
sed 's/module xport_frame_fifo/module fifo_gate/' rtl/xport/xport_frame_fifo.sv > "$work/gate.sv"

sources="rtl/common/*.sv rtl/xport/xport_ram.sv $work/gold.sv $work/gate.sv $(yosys-config --datdir)/ecp5/cells_bb.v"
yosys -l "$work/equiv.log" -q -p "read_slang --blackboxed-module DP16KD --blackboxed-module PDPW16KD $sources --top fifo_gold --top fifo_gate; proc; async2sync; equiv_make fifo_gold fifo_gate equiv; hierarchy -top equiv; equiv_simple -seq 2; equiv_induct; equiv_status -assert" ||
    { echo "fifo_equiv.sh: no proof, see $work/equiv.log"; exit 1; }
grep -q "Equivalence successfully proven" "$work/equiv.log" ||
    { echo "fifo_equiv.sh: no proof, see $work/equiv.log"; exit 1; }
echo "fifo_equiv.sh: xport_frame_fifo.sv equal to $1"
