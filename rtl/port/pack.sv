// ============================================================================
// pack.sv : byte-shift realigner and payload packer
// ============================================================================

module pack (
    input  logic         clk,
    input  logic         reset,
    input  logic         link_down,

    // retired words from the reorder buffer
    input  logic         retire_valid,
    output logic         retire_ready,
    input  logic [127:0] retire_data,
    input  logic [3:0]   retire_first_byte,
    input  logic [3:0]   retire_last_byte,
    /* verilator lint_off UNUSEDSIGNAL */
    // Slot boundaries and the queue do not change how bytes are packed.
    input  logic         retire_slot_last,
    input  logic [3:0]   retire_queue,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         retire_frame_last,
    input  logic         retire_error,
    input  logic         retire_parity_error,

    // payload beats to the transport unit
    output logic         payload_valid,
    input  logic         payload_ready,
    output logic [127:0] payload_data,
    output logic [4:0]   payload_count,
    output logic         payload_last,
    output logic         payload_abort,
    output logic [7:0]   payload_error_code
);

    localparam logic [7:0] READ_ERROR = 8'h07;
    localparam logic [7:0] PARITY     = 8'h09;

    function automatic logic [15:0] lanes_below(input logic [4:0] count);
        for (int lane = 0; lane < 16; lane++)
            lanes_below[lane] = 5'(lane) < count;
    endfunction

    // ------------------------------------------------------------------------
    // Count stage
    // ------------------------------------------------------------------------
    // Only byte counts are carried from word to word here: the residue count
    // gives the rotation and the lane masks of each word before its data is
    // touched, so the data stages below have no loop but the residue merge.
    logic        stage_enable;
    logic        accepting;
    logic        flush_pending;
    logic [3:0]  residue_count;
    logic [7:0]  frame_code;
    logic        take;

    logic [4:0]  word_bytes;
    logic [4:0]  word_total;
    logic        word_full;
    logic [7:0]  word_code;

    logic        count_valid;
    logic [127:0] count_data;
    logic [3:0]  count_rotate;
    logic [15:0] count_take_residue;
    logic [15:0] count_keep;
    logic        count_emit;
    logic [4:0]  count_beat_bytes;
    logic        count_last;
    logic [7:0]  count_code;

    assign retire_ready = accepting && stage_enable && !flush_pending;
    assign take         = retire_valid && retire_ready;

    assign word_bytes = 5'(retire_last_byte) - 5'(retire_first_byte) + 5'd1;
    assign word_total = 5'(residue_count) + word_bytes;
    assign word_full  = word_total[4];
    assign word_code  = frame_code != 8'h00 ? frame_code :
                        retire_error        ? READ_ERROR :
                        retire_parity_error ? PARITY     : 8'h00;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            accepting     <= 1'b0;
            flush_pending <= 1'b0;
            residue_count <= '0;
            frame_code    <= '0;
            count_valid   <= 1'b0;
        end else if (link_down) begin
            accepting     <= 1'b1;
            flush_pending <= 1'b0;
            residue_count <= '0;
            frame_code    <= '0;
            count_valid   <= 1'b0;
        end else begin
            accepting <= 1'b1;
            if (stage_enable) begin
                count_valid <= take || flush_pending;
                if (flush_pending) begin
                    flush_pending <= 1'b0;
                    residue_count <= '0;
                end else if (take) begin
                    flush_pending <= retire_frame_last && word_total > 5'd16;
                    residue_count <= retire_frame_last && word_total <= 5'd16 ? 4'd0 : word_total[3:0];
                    frame_code    <= retire_frame_last ? 8'h00 : word_code;
                end
            end
        end
    end

    // A frame whose last word leaves more than a beat gets a flush step in the
    // next cycle, which sends the rest of the residue as the short last beat.
    always_ff @(posedge clk)
        if (stage_enable) begin
            if (flush_pending) begin
                count_take_residue <= 16'hFFFF;
                count_emit         <= 1'b1;
                count_beat_bytes   <= 5'(residue_count);
                count_last         <= 1'b1;
            end else begin
                count_data         <= retire_data;
                count_rotate       <= residue_count - retire_first_byte;
                count_take_residue <= lanes_below(5'(residue_count));
                count_keep         <= word_full ? 16'h0000 : lanes_below(5'(residue_count));
                count_emit         <= word_full || retire_frame_last;
                count_beat_bytes   <= word_full ? 5'd16 : word_total;
                count_last         <= retire_frame_last && word_total <= 5'd16;
                count_code         <= word_code;
            end
        end

    // ------------------------------------------------------------------------
    // Rotate stage
    // ------------------------------------------------------------------------
    logic         rotate_valid;
    logic [127:0] rotate_data;
    logic [15:0]  rotate_take_residue;
    logic [15:0]  rotate_keep;
    logic         rotate_emit;
    logic [4:0]   rotate_beat_bytes;
    logic         rotate_last;
    logic [7:0]   rotate_code;

    // Byte i of the word moves to lane (i + amount) mod 16.
    function automatic logic [127:0] rotate_lanes(input logic [127:0] data, input logic [3:0] amount);
        rotate_lanes = data;
        if (amount[0]) rotate_lanes = {rotate_lanes[119:0], rotate_lanes[127:120]};
        if (amount[1]) rotate_lanes = {rotate_lanes[111:0], rotate_lanes[127:112]};
        if (amount[2]) rotate_lanes = {rotate_lanes[95:0],  rotate_lanes[127:96]};
        if (amount[3]) rotate_lanes = {rotate_lanes[63:0],  rotate_lanes[127:64]};
    endfunction

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            rotate_valid <= 1'b0;
        else if (link_down)
            rotate_valid <= 1'b0;
        else if (stage_enable)
            rotate_valid <= count_valid;
    end

    always_ff @(posedge clk)
        if (stage_enable) begin
            rotate_data         <= rotate_lanes(count_data, count_rotate);
            rotate_take_residue <= count_take_residue;
            rotate_keep         <= count_keep;
            rotate_emit         <= count_emit;
            rotate_beat_bytes   <= count_beat_bytes;
            rotate_last         <= count_last;
            rotate_code         <= count_code;
        end

    // ------------------------------------------------------------------------
    // Merge stage
    // ------------------------------------------------------------------------
    logic [127:0] residue;
    logic [127:0] beat_data;
    logic         beat_valid;

    for (genvar lane = 0; lane < 16; lane++) begin : g_merge
        assign beat_data[8*lane +: 8] = rotate_take_residue[lane] ? residue[8*lane +: 8] :
                                                                    rotate_data[8*lane +: 8];

        always_ff @(posedge clk)
            if (stage_enable && rotate_valid && !rotate_keep[lane])
                residue[8*lane +: 8] <= rotate_data[8*lane +: 8];
    end

    assign beat_valid = rotate_valid && rotate_emit;

    // ------------------------------------------------------------------------
    // Output register and skid
    // ------------------------------------------------------------------------
    localparam int OUT_BITS = 128 + 5 + 1 + 1 + 8;

    logic [OUT_BITS-1:0] beat_out;
    logic [OUT_BITS-1:0] out_q;
    logic [OUT_BITS-1:0] skid_q;
    logic                out_valid;
    logic                skid_valid;
    logic                beat_abort;

    assign beat_abort = rotate_last && rotate_code != 8'h00;
    assign beat_out   = {beat_data, rotate_beat_bytes, rotate_last, beat_abort,
                         beat_abort ? rotate_code : 8'h00};

    assign stage_enable = !skid_valid;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (link_down) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (!skid_valid) begin
            if (!out_valid || payload_ready)
                out_valid <= beat_valid;
            else if (beat_valid)
                skid_valid <= 1'b1;
        end else if (payload_ready) begin
            skid_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (!skid_valid) begin
            if (!out_valid || payload_ready)
                out_q <= beat_out;
            else
                skid_q <= beat_out;
        end else if (payload_ready) begin
            out_q <= skid_q;
        end
    end

    assign payload_valid = out_valid;
    assign {payload_data, payload_count, payload_last, payload_abort, payload_error_code} = out_q;

endmodule
