// ============================================================================
// desc_rows.sv : per-queue rows and their summary flags
// ============================================================================

module desc_rows
    import desc_pkg::*;
(
    input  logic        clk,
    input  logic        reset,
    input  logic        link_down,
    input  logic [3:0]  window,

    // current queue and the row the sequencer forms for it
    input  logic [3:0]  queue,
    input  logic [3:0]  queue_next,
    input  logic        queue_switch,
    input  logic        row_write,
    input  queue_row_t  next_row,
    input  logic        frame_here,
    output queue_row_t  current_row,
    output logic        flag_write,
    output logic        flag_settle,

    // summary of every queue
    output logic [15:0] ready_row,
    output logic [15:0] need_row,
    output logic [15:0] near_row,
    output logic [15:0] back_row,
    output logic [15:0] clean_row,
    output logic [15:0] idle_row,
    output logic [15:0] busy_row,
    output logic [15:0] settled_row,

    // QUEUE_STATUS fields
    input  logic [3:0]  status_queue,
    output logic [7:0]  status_generation,
    output logic [3:0]  status_code
);

    // ------------------------------------------------------------------------
    // Rows in LUT RAM
    // ------------------------------------------------------------------------
    // The rows have no reset. A core reset sweeps them and keeps the generations
    // (Section 7.6), and a row whose queue was active makes that queue read STOPPED with
    // code RESET. Their power-up contents are those after configuration.
    queue_row_t rows         [0:15];
    logic [7:0] generations  [0:15];
    logic [3:0] codes        [0:15];

    initial begin
        for (int q = 0; q < 16; q++) begin
            rows[q]        = '0;
            generations[q] = 8'd0;
            codes[q]       = 4'd0;
        end
    end

    // A row is written one cycle after it is formed, from the last-row register, which
    // is loaded in every cycle. The current row is held in registers and loaded from the
    // next queue's row one cycle ahead. Only a fence can load the row being written:
    // S_DISPATCH follows an idle cycle that writes no row, and the sweep never loads the
    // row it wrote the cycle before, so the fence takes the last-row register instead.
    queue_row_t last_row;
    logic [3:0] last_queue;
    logic       last_frame_here;
    logic       load_bypass;

    always_ff @(posedge clk) begin
        last_row        <= next_row;
        last_queue      <= queue;
        last_frame_here <= frame_here;
    end

    assign load_bypass = link_down && flag_write && last_queue == 4'd0;

    always_ff @(posedge clk) begin
        if (!queue_switch)    current_row <= next_row;
        else if (load_bypass) current_row <= last_row;
        else                  current_row <= rows[queue_next];
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            flag_write  <= 1'b0;
            flag_settle <= 1'b0;
        end else begin
            flag_write  <= row_write && !link_down;
            flag_settle <= flag_write;
        end
    end

    always_ff @(posedge clk) begin
        if (flag_write) begin
            rows[last_queue]        <= last_row;
            generations[last_queue] <= last_row.generation;
            codes[last_queue]       <= last_row.code;
        end
    end

    assign status_generation = generations[status_queue];
    assign status_code       = codes[status_queue];

    // ------------------------------------------------------------------------
    // Summary flags of the row written
    // ------------------------------------------------------------------------
    logic drained, wr_done_zero, finished;
    logic ready_next, need_next, near_next, back_next, clean_next, idle_next, busy_next;

    // WINDOW limits the unacknowledged frames of a queue, 0 acts as 1 and the transport
    // unit holds no more than 8
    logic [3:0] window_limit;
    always_ff @(posedge clk)
        window_limit <= window == 4'd0 ? 4'd1 : window > 4'd8 ? 4'd8 : window;

    assign drained      = last_row.frames == 7'd0 && last_row.reserved == 7'd0 && !last_frame_here;
    assign wr_done_zero = last_row.wr_done == 5'd0;
    assign finished     = !last_row.fetch[0] && last_row.reserved == 7'd0;

    assign busy_next  = last_row.ring_count != 5'd0 || last_row.frames != 7'd0 ||
                        last_row.flags[F_CLEANUP] || last_row.flags[F_BACK_BUSY];
    // A frame that starts a work request needs a free completion record, except a copy
    // commanded again after a replay, whose work request holds its record already.
    assign ready_next = (last_row.frames < {3'b000, window_limit} || last_row.behind != 4'd0) &&
                        (!last_row.flags[F_FRAME_ERROR] || last_row.behind != 4'd0) &&
                        !last_row.flags[F_DESCRIPTOR_ERROR] &&
                        (last_row.flags[F_IN_WR] || last_row.ring_count != 5'd16 ||
                         last_row.behind != 4'd0) &&
                        (last_row.filled >= 7'd2 ||
                         (last_row.filled == 7'd1 && (last_row.flags[F_IN_WR] || finished)) ||
                         (last_row.filled == 7'd0 && finished));
    // a fetch of up to 8 is wanted once 8 of the 64 entries are free
    assign need_next  = last_row.fetch[0] && !last_row.fetch[1] && last_row.fetch[3:2] == WALK_NONE &&
                        last_row.filled + last_row.reserved <= 7'd56;
    assign near_next  = last_row.filled + last_row.reserved < 7'd16;
    // no status is written while frames already reported may still be commanded again
    assign back_next  = last_row.behind == 4'd0 &&
                        (last_row.flags[F_BACK_BUSY] ||
                         (last_row.flags[F_CLEANUP] && drained && wr_done_zero) ||
                         (last_row.ring_count != 5'd0 && (!last_row.flags[F_BLOCKED] || !wr_done_zero)));
    assign clean_next = drained && !last_row.flags[F_CLEANUP];
    // A doorbell is taken only once every frame of the chain before it is acknowledged,
    // so a replay never reaches back across a take.
    assign idle_next  = last_row.ring_count <= 5'd10 && last_row.reserved == 7'd0 && !last_frame_here &&
                        last_row.frames == 7'd0;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            ready_row   <= 16'h0;
            need_row    <= 16'h0;
            near_row    <= 16'h0;
            back_row    <= 16'h0;
            clean_row   <= 16'h0;
            idle_row    <= 16'h0;
            busy_row    <= 16'h0;
            settled_row <= 16'h0;
        end else if (flag_write) begin
            ready_row[last_queue]   <= ready_next;
            need_row[last_queue]    <= need_next;
            near_row[last_queue]    <= near_next;
            back_row[last_queue]    <= back_next;
            clean_row[last_queue]   <= clean_next;
            idle_row[last_queue]    <= idle_next;
            busy_row[last_queue]    <= busy_next;
            settled_row[last_queue] <= last_row.reserved == 7'd0;
        end
    end

endmodule
