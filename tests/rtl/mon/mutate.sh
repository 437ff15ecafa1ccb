#!/usr/bin/env bash
# ============================================================================
# mutate.sh : runs the counters smoke test on planted bugs
# ============================================================================
# usage: tests/rtl/mon/mutate.sh [icarus|verilator] [mutant]
# Each mutant is a copy of the sources with one sed edit, run on one seed.
# Every mutant must fail; the script exits non-zero if one passes or if an
# edit does not apply.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/mon/mutants
simulator=${1:-icarus}
only=${2:-}

mutants=(
    "bypass_newest|rtl/mon/counters_bank.sv|s/s3_from_w1 <= write_enable \&\& s3_address == s2_address;/s3_from_w1 <= 1'b0;/"
    "bypass_older|rtl/mon/counters_bank.sv|s/s3_from_w2 <= w1_valid \&\& w1_address == s2_address;/s3_from_w2 <= 1'b0;/"
    "bypass_unknown|rtl/mon/counters_bank.sv|s/w2_data    <= w1_data;/w2_data    <= 32'bx;/"
    "byte_carry|rtl/mon/counters_bank.sv|s/s2_carry ? {12'd0, sum\[32\]} : s2_amount/s2_carry ? 13'd0 : s2_amount/"
    "done_word|rtl/mon/counters_bank.sv|s/done_error ? WORD_ERRORS : WORD_MESSAGES/done_error ? WORD_MESSAGES : WORD_ERRORS/"
    "receive_stale|rtl/mon/counters_bank.sv|s/assign stale_next\[k\] = (rx_in_reset \&\& k >= 2) ||/assign stale_next[k] = (1'b0 \&\& k >= 2) ||/"
    "receive_take|rtl/mon/counters_rx_crossing.sv|s/assign total = take\[t\] ? {3'd0, delta} : {1'b0, waiting} + {3'd0, delta};/assign total = {1'b0, waiting} + {3'd0, delta};/"
    "receive_delta|rtl/mon/counters_rx_crossing.sv|s/assign delta = synced_count - previous_count;/assign delta = {1'b0, synced_count != previous_count};/"
    "sweep_length|rtl/mon/counters_bank.sv|s/if (sweep_index == 7'd127)/if (sweep_index == 7'd63)/"
    "port_frames|rtl/mon/counters_bank.sv|s/2'd1:    op_address = PORT_FRAMES;/2'd1:    op_address = PORT_FRAMES + 8'd1;/"
    "barrier_gate|rtl/mon/counters_bank.sv|s/assign done_ready    = !sweeping \&\& (barrier ? done_next != barrier_done     : !done_empty);/assign done_ready    = !sweeping \&\& !done_empty;/"
    "access_take|rtl/mon/counters_bank.sv|s/assign rx_take = access_valid ? access_receive : receive_taken ? receive_pick : 6'd0;/assign rx_take = receive_taken ? receive_pick : 6'd0;/"
    "refuse_in_reset|rtl/mon/counters.sv|s/assign refused      = request_receive \&\& (reset_seen || rx_in_reset\[access_port\]);/assign refused      = 1'b0;/"
    "snapshot|rtl/mon/counters.sv|s/snapshot_valid \&\& snapshot_queue == address\[10:5\];/1'b0;/"
)

status=0
for mutant in "${mutants[@]}"; do
    IFS='|' read -r name file edit <<< "$mutant"
    if [ -n "$only" ] && [ "$only" != "$name" ]; then continue; fi
    copy=$work/$name
    rm -rf "$copy"
    mkdir -p "$copy/tests/rtl"
    cp -r "$root/rtl" "$copy/"
    cp -r "$root/tests/rtl/mon" "$copy/tests/rtl/"
    sed -i "$edit" "$copy/$file"
    if cmp -s "$root/$file" "$copy/$file"; then
        echo "mutant $name: edit did not apply"
        status=1
        continue
    fi
    if CYCLES=${CYCLES:-20000} "$copy/tests/rtl/mon/run.sh" "$simulator" 1 > "$copy/run.out" 2>&1; then
        echo "mutant $name: smoke test passed, bug not caught"
        status=1
    else
        echo "mutant $name: caught ($(grep -m1 'FAIL' "$copy/run.out" | sed 's/^[0-9]* ps //'))"
    fi
done
exit $status
