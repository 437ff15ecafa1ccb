#!/usr/bin/env bash
# ============================================================================
# run.sh : builds and runs the host link smoke test
# ============================================================================
# usage: tests/rtl/hlink/run.sh [verilator|icarus] [+trace]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
simulator=${1:-verilator}
out=$root/build/hlink/smoke-$simulator
mkdir -p "$out"
cd "$root"

sources="$(cat rtl/common/files.f rtl/hlink/files.f sim/ecp5/files.f) rtl/mon/link_monitor.sv tests/tb/models/bridge_phy.sv tests/rtl/hlink/hlink_tb.sv"

case $simulator in
    icarus)
        iverilog -g2012 -Irtl/hlink -s hlink_tb -o "$out/hlink_tb.vvp" $sources
        vvp -n "$out/hlink_tb.vvp" "${@:2}" | tee "$out/run.log"
        ;;
    verilator)
        verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1fs \
            -Irtl/hlink --top-module hlink_tb -Mdir "$out/obj" -o hlink_tb $sources > "$out/build.log"
        "$out/obj/hlink_tb" "${@:2}" | tee "$out/run.log"
        ;;
    *)
        echo "run.sh: unknown simulator $simulator" >&2
        exit 2
        ;;
esac

grep -q "^hlink smoke test: 1 passed, 0 failed" "$out/run.log"
