// ============================================================================
// desc_replay.sv : replay points, replay requests and the restore span
// ============================================================================

module desc_replay (
    input  logic         clk,
    input  logic         reset,
    input  logic         link_down,

    // sequencer state
    input  logic [3:0]   queue,
    input  logic [15:0]  queue_hot,
    input  logic [4:0]   step,
    input  logic         pointers_step,      // restore step of the fetch pointers
    input  logic         use_pointers_step,  // restore step of the consume pointers
    input  logic         storing,        // S_FRAME_STORE
    input  logic         replay_check,   // S_REPLAY_CHECK
    input  logic         replay_span,    // S_REPLAY_SPAN
    input  logic         replay_judge,   // S_REPLAY_JUDGE
    input  logic         replay_copy,    // S_REPLAY_COPY

    // current row
    input  logic [7:0]   row_psn,
    input  logic [7:0]   row_next_request,
    input  logic [6:0]   row_frames,
    input  logic [3:0]   row_behind,
    input  logic         row_frame_error,
    input  logic         queue_stopped,

    // frame context written to a point
    input  logic         point_start,
    input  logic         table_write,
    input  logic [1:0]   table_write_address,
    input  logic [31:0]  table_write_data,
    input  logic         table_slot,
    input  logic         check_slot,
    input  logic [1:0]   use_control,
    input  logic [6:0]   use_last,
    input  logic [6:0]   use_index,
    input  logic [63:0]  remote_address,
    input  logic [31:0]  remote_key,
    input  logic [27:0]  message_length,
    input  logic [27:0]  message_offset,
    input  logic [27:0]  segment_offset,
    input  logic [28:0]  count,
    input  logic [15:0]  use_power,
    input  logic [15:0]  use_hops,
    output logic         point_active,
    output logic [35:0]  point_write_data,

    // replay requests and reports
    input  logic         replay_valid,
    input  logic [3:0]   replay_queue,
    input  logic [7:0]   replay_psn,
    input  logic         done_pop,
    input  logic         done_retires,
    input  logic [7:0]   done_write,
    input  logic [7:0]   done_read,

    // restore
    output logic         restore_fits,
    output logic         restore_ok,
    output logic [7:0]   restore_psn,
    output logic [3:0]   restore_behind,
    output logic [7:0]   restore_request,
    output logic [35:0]  restore_word
);

    // ------------------------------------------------------------------------
    // Point writer
    // ------------------------------------------------------------------------
    // A frame's point is written while its first segment command is with the splitter.
    // Its response waits for the last word, and nothing the point holds changes before.
    logic        point_write;
    logic [3:0]  point_step;
    logic [3:0]  point_queue;
    logic [2:0]  point_psn;
    logic [7:0]  point_request;
    logic [10:0] point_write_address;
    logic [10:0] point_read_address;
    logic [35:0] point_read_data;
    logic [35:0] point_read_q;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            point_active <= 1'b0;
            point_write  <= 1'b0;
            point_step   <= 4'd0;
        end else begin
            point_write <= point_active && !link_down;
            if (link_down) begin
                point_active <= 1'b0;
            end else if (point_start) begin
                point_active <= 1'b1;
                point_step   <= 4'd0;
            end else if (point_active) begin
                point_step <= point_step + 4'd1;
                if (point_step == 4'd12) point_active <= 1'b0;
            end
        end
    end

    // The frame store writes words 3 to 12 of the same list from this register, one
    // step after it selects them. The store never runs while a point is written, and
    // nothing it reads changes during the store. Its select counts step + 3 in a register
    // of its own, because every entry to S_FRAME_STORE starts at step 0.
    logic [3:0] context_select;
    logic [3:0] store_select;
    assign context_select = point_active ? point_step : store_select;

    // consumed table and checkpoint, words 0, 1, 10 and 11
    logic [31:0] table_words [0:3];
    logic [31:0] table_word;

    always_ff @(posedge clk) begin
        if (table_write) table_words[table_write_address] <= table_write_data;
    end

    assign table_word = table_words[{context_select[3] ? check_slot : table_slot, context_select[0]}];

    always_ff @(posedge clk) begin
        store_select <= storing ? store_select + 4'd1 : 4'd3;
        if (point_start) begin
            point_queue   <= queue;
            point_psn     <= row_psn[2:0];
            point_request <= row_next_request;
        end
        point_write_address <= {point_queue, point_psn, point_step};
        case (context_select)
            4'd0, 4'd1, 4'd10, 4'd11:
                     point_write_data <= {4'h0, table_word};
            4'd2:    point_write_data <= {12'h0, point_request, use_control, use_last, use_index};
            4'd3:    point_write_data <= {4'h0, remote_address[31:0]};
            4'd4:    point_write_data <= {4'h0, remote_address[63:32]};
            4'd5:    point_write_data <= {4'h0, remote_key};
            4'd6:    point_write_data <= {8'h0, message_length};
            4'd7:    point_write_data <= {8'h0, message_offset};
            4'd8:    point_write_data <= {8'h0, segment_offset};
            4'd9:    point_write_data <= {7'h0, count};
            default: point_write_data <= {4'h0, use_power, use_hops};
        endcase
    end

    desc_ram #(.ADDRESS_WIDTH(11)) points (
        .clk           (clk),
        .write_valid   (point_write),
        .write_address (point_write_address),
        .write_data    (point_write_data),
        .read_address  (point_read_address),
        .read_data     (point_read_data)
    );

    always_ff @(posedge clk) point_read_q <= point_read_data;

    // ------------------------------------------------------------------------
    // Restore reads
    // ------------------------------------------------------------------------
    // A restore reads point word restore_source(k) at step k, and the sequencer writes
    // it to the fetch and consume words at step k + 2.
    function automatic logic [3:0] restore_source(input logic [4:0] k);
        case (k)
            5'd0, 5'd6:  restore_source = 4'd0;
            5'd1, 5'd7:  restore_source = 4'd1;
            5'd2, 5'd8:  restore_source = 4'd2;
            5'd3, 5'd16: restore_source = 4'd10;
            5'd4, 5'd17: restore_source = 4'd11;
            5'd5, 5'd18: restore_source = 4'd12;
            5'd9:        restore_source = 4'd3;
            5'd10:       restore_source = 4'd4;
            5'd11:       restore_source = 4'd5;
            5'd12:       restore_source = 4'd6;
            5'd13:       restore_source = 4'd7;
            5'd14:       restore_source = 4'd8;
            default:     restore_source = 4'd9;
        endcase
    endfunction

    assign point_read_address = {queue, restore_psn[2:0], restore_source(step)};

    assign restore_word = pointers_step     ? {22'h0, point_read_q[13:0]} :
                          use_pointers_step ? {20'h0, point_read_q[15:0]} : point_read_q;

    always_ff @(posedge clk) begin
        if (replay_copy && pointers_step) restore_request <= point_read_q[23:16];
    end

    // ------------------------------------------------------------------------
    // Reports taken after a replay request
    // ------------------------------------------------------------------------
    // An ACK that the transport unit takes after its request can retire frames before the
    // restore, and the transport unit then drops their copies by count. Such reports are
    // counted here and added back to the frame count, so the restore still starts at the
    // requested PSN. A report is counted once its FIFO entry lies at or after the write
    // pointer of the request, because reports of earlier ACKs can still be waiting there.
    // Every queue compares its mark with the read pointer at each pop, so the marks stay
    // in flip-flops.
    logic [7:0]  replay_target  [0:15];
    logic [7:0]  replay_mark    [0:15];
    logic [3:0]  replay_retired [0:15];
    logic [15:0] replay_counting;
    logic [3:0]  restore_retired;

    always_ff @(posedge clk) begin
        if (replay_valid) replay_target[replay_queue] <= replay_psn;
    end

    always_ff @(posedge clk) begin
        for (int q = 0; q < 16; q++) begin
            if (replay_valid && replay_queue == q[3:0]) begin
                replay_mark[q]     <= done_write;
                replay_retired[q]  <= 4'd0;
                replay_counting[q] <= 1'b0;
            end else if (done_pop) begin
                if (done_read == replay_mark[q]) replay_counting[q] <= 1'b1;
                if (done_retires && queue_hot[q] && replay_retired[q] != 4'hf &&
                    (replay_counting[q] || done_read == replay_mark[q]))
                    replay_retired[q] <= replay_retired[q] + 4'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Restore span
    // ------------------------------------------------------------------------
    // The frames from the replayed PSN to the highest commanded are sent again. They must
    // all still have their replay points (at most 8) and must all have been outstanding
    // when the request came, which a request left over from an earlier state of the queue
    // fails. Frames from an aborted one on are dropped by the transport unit, so a pending
    // frame error commands again only the frames before it.
    logic [7:0] restore_span;
    logic [7:0] restore_span_q;
    logic [7:0] restore_outstanding;
    logic [7:0] restore_outstanding_q;

    assign restore_outstanding = {1'b0, row_frames} + {4'h0, restore_retired};
    assign restore_span = row_frame_error ? restore_outstanding :
                                            row_psn + {4'h0, row_behind} - restore_psn;
    // the span is registered in S_REPLAY_SPAN, so that its adders and compares take two cycles
    assign restore_fits = !queue_stopped && restore_span_q != 8'd0 && restore_span_q <= 8'd8 &&
                          restore_span_q <= restore_outstanding_q;

    always_ff @(posedge clk) begin
        if (replay_check) begin
            restore_psn     <= replay_target[queue];
            restore_retired <= replay_retired[queue];
        end
        if (replay_span) begin
            restore_span_q        <= restore_span;
            restore_outstanding_q <= restore_outstanding;
        end
        if (replay_judge) begin
            restore_ok     <= restore_fits;
            restore_behind <= restore_span_q[3:0];
        end
    end

endmodule
