#!/usr/bin/env bash
# ============================================================================
# mutate.sh : runs the port unit smoke tests on planted bugs
# ============================================================================
# Each mutant is a copy of the sources with one sed edit, run on the smoke
# test of its unit with one seed. Every mutant must fail; the script exits
# non-zero if one passes or if an edit does not apply.
# usage: tests/rtl/port/mutate.sh [name ...]
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/port/mutants

mutants=(
    "rob|rob_bank_merge|rtl/port/rob_ram.sv|s/bank_data\[0\] | bank_data\[1\] | bank_data\[2\] | bank_data\[3\]/bank_data[0] | bank_data[1] | bank_data[2]/"
    "rob|rob_last_lane|rtl/port/rob.sv|s/issue_last_lane  <= current_end_lane;/issue_last_lane  <= 4'd15;/"
    "rob|rob_error_flag|rtl/port/rob.sv|s/next_error      <= state_flags\[sequence_slot\]\[FLAG_ERROR\];/next_error      <= 1'b0;/"
    "rob|rob_parity|rtl/port/rob.sv|s/assign word_parity_error = |(word_lane_bad \& word_lanes) \&\& !word_error;/assign word_parity_error = 1'b0;/"
    "rob|rob_bubble|rtl/port/rob.sv|s/assign sequence_advance   = sequence_ready \&\& (!next_valid || (stage_enable \&\& current_take));/assign sequence_advance   = sequence_ready \&\& !next_valid;/"
    "rob|rob_flush_output|rtl/port/rob.sv|0,/        end else if (link_down) begin\n            out_valid  <= 1'b0;/s//        end else if (1'b0) begin\n            out_valid  <= 1'b0;/"
    "rob|rob_overflow|rtl/port/rob.sv|s/assign piece_overflow = !piece_q_failed \&\& piece_sum > {1'b0, piece_q_length};/assign piece_overflow = 1'b0;/"
    "rob|rob_write_range|rtl/port/rob.sv|s/(!check_open || check_first < check_start || check_last > check_end)/(!check_open || check_last > check_end)/"
    "rob|rob_timeout|rtl/port/rob.sv|s/wait_cycles == timeout_limit;/wait_cycles == timeout_limit + 24'd30;/"
    "rob|rob_timeout_taken|rtl/port/rob.sv|s/head_waiting_q \&\& !sequence_ready;/head_waiting_q;/"
    "rob|rob_bypass|rtl/port/rob.sv|s/assign piece_bypass = piece_q_valid \&\& piece_q_slot == piece_p_slot;/assign piece_bypass = 1'b0;/"
    "rob|rob_fence|rtl/port/rob.sv|s/fence_done <= used_count == 7'd0 \&\&/fence_done <= used_count == 7'd1 \&\&/"
    "rob|rob_spread_threshold_7|rtl/port/rob.sv|s/localparam int SPREAD_READS = 8;/localparam int SPREAD_READS = 7;/"
    "rob|rob_spread_threshold_9|rtl/port/rob.sv|s/localparam int SPREAD_READS = 8;/localparam int SPREAD_READS = 9;/"
    "rob|rob_spread_error_close|rtl/port/rob.sv|s/partial_close <= piece_done \&\& piece_q_received != 10'd0;/partial_close <= piece_done \&\& !piece_q_failed \&\& piece_q_received != 10'd0;/"
    "rob|rob_spread_link_down|rtl/port/rob.sv|s/        end else if (link_down) begin\n            partial_open  <= 1'b0;\n            partial_close <= 1'b0;\n            partial_reads <= 7'd0;/        end else if (link_down) begin\n            partial_open  <= 1'b0;\n            partial_close <= 1'b0;/"
    "rob|rob_spread_single_open|rtl/port/rob.sv|s/partial_open  <= piece_update \&\& piece_q_received == 10'd0 \&\& !piece_complete;/partial_open  <= piece_update \&\& piece_q_received == 10'd0;/"
    "rob|rob_spread_single_close|rtl/port/rob.sv|s/partial_close <= piece_done \&\& piece_q_received != 10'd0;/partial_close <= piece_done;/"
    "pack|pack_rotate|rtl/port/pack.sv|s/count_rotate       <= residue_count - retire_first_byte;/count_rotate       <= residue_count + retire_first_byte;/"
    "pack|pack_last|rtl/port/pack.sv|s/count_last         <= retire_frame_last \&\& word_total <= 5'd16;/count_last         <= retire_frame_last \&\& word_total < 5'd16;/"
    "pack|pack_code|rtl/port/pack.sv|s/localparam logic \[7:0\] PARITY     = 8'h09;/localparam logic [7:0] PARITY     = 8'h0A;/"
    "pack|pack_rate|rtl/port/pack.sv|s/assign retire_ready = accepting \&\& stage_enable \&\& !flush_pending;/assign retire_ready = accepting \&\& stage_enable \&\& !flush_pending \&\& !count_valid;/"
    "pack|pack_flush_residue|rtl/port/pack.sv|0,/            residue_count <= '0;\n            frame_code    <= '0;\n            count_valid   <= 1'b0;\n        end else begin/s//            frame_code    <= '0;\n            count_valid   <= 1'b0;\n        end else begin/"
    "split|split_block|rtl/port/split.sv|s/assign block_left = 10'd512 - {1'b0, address\[8:0\]};/assign block_left = 10'd511 - {1'b0, address[8:0]};/"
    "split|split_tag_pool|rtl/port/split.sv|s/{link_epoch, PORT_ID, 1'b0, ring_tail\[5:0\]}/{link_epoch, PORT_ID, 1'b1, ring_tail[5:0]}/"
    "split|split_message_end|rtl/port/split.sv|s/(cut_message_ends \&\& segment_fits)/1'b0/"
    "split|split_remote|rtl/port/split.sv|s/frame_remote_address   <= remote_address + {36'd0, message_offset};/frame_remote_address   <= remote_address;/"
    "split|split_slot_limit|rtl/port/split.sv|s/request_pending \&\& !ring_used\[6\]/request_pending \&\& ring_used != 7'd65/"
    "split|split_response|rtl/port/split.sv|s/response_frame_end <= request_frame_last;/response_frame_end <= request_segment_last;/"
    "split|split_ring_reset|rtl/port/split.sv|0,/            ring_tail <= '0;\n            ring_used <= '0;\n        end else begin/s//            ring_used <= '0;\n        end else begin/"
    "split|split_alloc|rtl/port/split.sv|s/assign alloc_valid      = issued;/assign alloc_valid      = host_request_valid;/"
    "cpl_router|router_parity|rtl/hlink/cpl_router.sv|s/step_parity\[b\] <= ^entry_data\[8\*b +: 8\];/step_parity[b] <= ~^entry_data[8*b +: 8];/"
    "cpl_router|router_flush_word|rtl/hlink/cpl_router.sv|s/flush_word        <= 5'(current_position\[8:4\] + 5'd1);/flush_word        <= 5'(current_position[8:4] + 5'd2);/"
    "cpl_router|router_piece_early|rtl/hlink/cpl_router.sv|s/step_piece  <= step \&\& entry_piece_end \&\& !entry_flush;/step_piece  <= step \&\& entry_piece_end;/"
    "cpl_router|router_extra_stall|rtl/hlink/cpl_router.sv|s/{1'b0, current_left\[3:0\]} > 5'd16;/{1'b0, current_left[3:0]} > 5'd15;/"
    "cpl_router|router_stale|rtl/hlink/cpl_router.sv|s/assign current_discard  = entry_first ? header_tag\[11:9\] != link_epoch : discard;/assign current_discard  = entry_first ? 1'b0 : discard;/"
    "cpl_router|router_length_check|rtl/hlink/cpl_router.sv|s/{1'b0, check_length} + 11'd16 <= check_bytes;/{1'b0, check_length} + 11'd22 <= check_bytes;/"
    "cpl_router|router_link_down|rtl/hlink/cpl_router.sv|0,/        else if (link_down)\n            entry_valid <= 1'b0;/s//        else if (1'b0)\n            entry_valid <= 1'b0;/"
)

declare -A sources=(
    [rob]="rtl/port/rob_ram.sv rtl/port/rob.sv"
    [pack]="rtl/port/pack.sv"
    [split]="rtl/port/split.sv"
    [cpl_router]="rtl/hlink/cpl_router.sv"
)

status=0
for mutant in "${mutants[@]}"; do
    IFS='|' read -r unit name file edit <<< "$mutant"
    if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
        continue
    fi
    copy=$work/$name
    rm -rf "$copy"
    mkdir -p "$copy/rtl/port" "$copy/rtl/hlink" "$copy/tests"
    cp "$root"/rtl/port/*.sv "$copy/rtl/port/"
    cp "$root"/rtl/hlink/cpl_router.sv "$copy/rtl/hlink/"
    sed -z -i "$edit" "$copy/$file"
    if cmp -s "$root/$file" "$copy/$file"; then
        echo "mutant $name: edit did not apply"
        status=1
        continue
    fi
    files=""
    for source in ${sources[$unit]}; do files="$files $copy/$source"; done
    if ! iverilog -g2012 -s ${unit}_tb -o "$copy/tb.vvp" $files "$root/tests/rtl/port/${unit}_tb.sv" \
            > "$copy/build.log" 2>&1; then
        echo "mutant $name: does not build"
        status=1
        continue
    fi
    if timeout 600 vvp -n "$copy/tb.vvp" +seed=1 > "$copy/run.log" 2>&1; then
        echo "mutant $name: smoke test passed, bug not caught"
        status=1
    else
        echo "mutant $name: caught ($(grep -m1 -E 'ERROR|FAIL' "$copy/run.log" | cut -c1-110))"
    fi
done
exit $status
