#!/usr/bin/env bash
# ============================================================================
# run.sh : lint and smoke test of the management unit
# ============================================================================
# usage: tests/rtl/mgmt/run.sh [lint|icarus|verilator]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
action=${1:-icarus}
out=$root/build/mgmt/$action
mkdir -p "$out"
cd "$root"

rtl="rtl/common/sync_bit.sv $(sed -e 's/#.*//' rtl/mgmt/files.f | tr '\n' ' ')"
models="sim/ecp5/USRMCLK.v tests/tb/models/spi_flash.sv tests/tb/tb_clock.sv rtl/common/reset_sync.sv"
bench="tests/rtl/mgmt/mdio_phy.sv tests/rtl/mgmt/mgmt_tb.sv"

case $action in
    lint)
        # The USRMCLK model carries a timescale, so the RTL gets the same one
        # on the Verilator command line instead of a TIMESCALEMOD warning.
        verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --timescale 1ps/1fs \
            --top-module mgmt $rtl sim/ecp5/USRMCLK.v 2>&1 | tee "$out/verilator.log"
        iverilog -g2012 -s mgmt -o "$out/mgmt.vvp" $rtl sim/ecp5/USRMCLK.v 2>&1 | tee "$out/icarus.log"
        yosys -q -l "$out/yosys.log" -p "read_verilog -lib +/ecp5/cells_bb.v; read_slang $rtl; \
hierarchy -check -top mgmt; synth_ecp5 -nowidelut -top mgmt -json $out/mgmt.json; \
tee -q -o $out/stat.txt stat"
        if grep -q -E "%Warning|%Error" "$out/verilator.log" ||
           grep -q -i -E "warning|error|sorry" "$out/icarus.log" ||
           grep -q -E "^(Warning|ERROR)" "$out/yosys.log"; then
            echo "mgmt lint: FAILED"
            exit 1
        fi
        echo "mgmt lint: clean"
        ;;
    icarus)
        iverilog -g2012 -s mgmt_tb -o "$out/mgmt_tb.vvp" $rtl $models $bench
        vvp -n "$out/mgmt_tb.vvp" | tee "$out/run.log"
        grep -q "^mgmt smoke test: [1-9][0-9]* passed, 0 failed" "$out/run.log"
        ;;
    verilator)
        verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1fs \
            --top-module mgmt_tb -Mdir "$out/obj" -o mgmt_tb $rtl $models $bench > "$out/build.log"
        "$out/obj/mgmt_tb" | tee "$out/run.log"
        grep -q "^mgmt smoke test: [1-9][0-9]* passed, 0 failed" "$out/run.log"
        ;;
    *)
        echo "run.sh: unknown action $action" >&2
        exit 2
        ;;
esac
