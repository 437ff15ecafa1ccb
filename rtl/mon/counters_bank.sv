// ============================================================================
// counters_bank.sv : counter RAM and update pipeline of one port
// ============================================================================

// Every counter is a word of one block RAM, and every event is a
// read-modify-write of one word. One update enters the pipeline per cycle and
// is written back three cycles later. The two updates behind it read the RAM
// before that write lands, so they take the value from the bypass registers.
module counters_bank (
    input  logic        clk,
    input  logic        reset,

    // transmit events of the port
    input  logic        frame_sent_valid,
    input  logic [3:0]  frame_sent_queue,
    input  logic [12:0] frame_sent_bytes,
    input  logic        frame_done_valid,
    input  logic [3:0]  frame_done_queue,
    input  logic        frame_done_message_last,
    input  logic [7:0]  frame_done_error,
    input  logic        replay_valid,
    input  logic [3:0]  replay_queue,
    input  logic        start_rejected_valid,
    input  logic [3:0]  start_rejected_queue,
    input  logic        completion_timeout,

    // receive events, already in clk
    input  logic        rx_in_reset,
    input  logic [23:0] rx_pending,
    output logic [5:0]  rx_take,

    // register accesses
    output logic        sweeping,
    input  logic        barrier_set,
    output logic        barrier_clear,
    input  logic        access_valid,
    input  logic        access_last,
    input  logic [7:0]  access_address,
    input  logic        access_clear,
    output logic        result_valid,
    output logic [31:0] result_data,
    output logic        lost
);

    // ------------------------------------------------------------------------
    // Word addresses
    // ------------------------------------------------------------------------
    // queue q word w at {0, q, w}, port word k at {1, 0000, k}
    localparam logic [2:0] WORD_FRAMES   = 3'd0;
    localparam logic [2:0] WORD_BYTES_LO = 3'd1;
    localparam logic [2:0] WORD_BYTES_HI = 3'd2;
    localparam logic [2:0] WORD_MESSAGES = 3'd3;
    localparam logic [2:0] WORD_ERRORS   = 3'd4;
    localparam logic [2:0] WORD_REJECTS  = 3'd5;
    localparam logic [2:0] WORD_REPLAYS  = 3'd6;

    localparam logic [7:0] PORT_FRAMES   = 8'h80;
    localparam logic [7:0] PORT_TIMEOUTS = 8'h81;

    // ------------------------------------------------------------------------
    // Event queues
    // ------------------------------------------------------------------------
    // Frame done and replay events come in bursts from the go-back-N engine,
    // so they wait in queues. A sent frame, a rejected START and a completion
    // timeout are far apart, and one holding register each is enough.
    logic        done_push;
    logic        done_pop;
    logic        done_empty;
    logic [4:0]  done_tail;
    logic [4:0]  done_next;
    logic [4:0]  done_head;
    logic        done_overflow;
    logic [3:0]  done_queue;
    logic        done_error;
    logic        replay_pop;
    logic        replay_empty;
    logic [4:0]  replay_tail;
    logic [4:0]  replay_next;
    logic [3:0]  replay_head;
    logic        replay_overflow;

    // only frames that end a message or carry an error are counted
    assign done_push = frame_done_valid && (frame_done_message_last || frame_done_error != 8'h00);

    counters_fifo #(.WIDTH(5)) done_fifo (
        .clk           (clk),
        .reset         (reset),
        .push          (done_push),
        .push_data     ({frame_done_error != 8'h00, frame_done_queue}),
        .pop           (done_pop),
        .empty         (done_empty),
        .head          (done_head),
        .write_pointer (done_tail),
        .read_pointer  (done_next),
        .overflow      (done_overflow)
    );

    assign {done_error, done_queue} = done_head;

    counters_fifo #(.WIDTH(4)) replay_fifo (
        .clk           (clk),
        .reset         (reset),
        .push          (replay_valid),
        .push_data     (replay_queue),
        .pop           (replay_pop),
        .empty         (replay_empty),
        .head          (replay_head),
        .write_pointer (replay_tail),
        .read_pointer  (replay_next),
        .overflow      (replay_overflow)
    );

    // sent frame, rejected START, completion timeout
    logic        sent_held;
    logic        sent_pop;
    logic [3:0]  sent_queue;
    logic [12:0] sent_bytes;
    logic        reject_held;
    logic        reject_pop;
    logic [3:0]  reject_queue;
    logic        timeout_held;
    logic        timeout_pop;
    logic        held_overflow;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            sent_held     <= 1'b0;
            reject_held   <= 1'b0;
            timeout_held  <= 1'b0;
            held_overflow <= 1'b0;
        end else begin
            sent_held     <= frame_sent_valid || (sent_held && !sent_pop);
            reject_held   <= start_rejected_valid || (reject_held && !reject_pop);
            timeout_held  <= completion_timeout || (timeout_held && !timeout_pop);
            held_overflow <= (frame_sent_valid && sent_held && !sent_pop) ||
                             (start_rejected_valid && reject_held && !reject_pop) ||
                             (completion_timeout && timeout_held && !timeout_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (frame_sent_valid && (!sent_held || sent_pop)) begin
            sent_queue <= frame_sent_queue;
            sent_bytes <= frame_sent_bytes;
        end
        if (start_rejected_valid && (!reject_held || reject_pop))
            reject_queue <= start_rejected_queue;
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) lost <= 1'b0;
        else       lost <= done_overflow || replay_overflow || held_overflow;
    end

    // ------------------------------------------------------------------------
    // Access barrier
    // ------------------------------------------------------------------------
    // When an access is taken, the transmit events already waiting are
    // marked: the queues by their write pointers. Until the access has
    // entered the pipeline only those are counted, so the access falls
    // exactly between the events before its transfer cycle and the events
    // from that cycle on. Receive counts are not held back.
    logic        barrier;
    logic [4:0]  barrier_done;
    logic [4:0]  barrier_replay;
    logic        barrier_sent;
    logic        barrier_reject;
    logic        barrier_timeout;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            barrier         <= 1'b0;
            barrier_done    <= 5'd0;
            barrier_replay  <= 5'd0;
            barrier_sent    <= 1'b0;
            barrier_reject  <= 1'b0;
            barrier_timeout <= 1'b0;
        end else if (barrier_set) begin
            barrier         <= 1'b1;
            barrier_done    <= done_tail;
            barrier_replay  <= replay_tail;
            barrier_sent    <= sent_held && !sent_pop;
            barrier_reject  <= reject_held && !reject_pop;
            barrier_timeout <= timeout_held && !timeout_pop;
        end else begin
            if (access_valid && access_last)
                barrier <= 1'b0;
            if (sent_pop)
                barrier_sent <= 1'b0;
            if (reject_pop)
                barrier_reject <= 1'b0;
            if (timeout_pop)
                barrier_timeout <= 1'b0;
        end
    end

    assign barrier_clear = barrier && done_next == barrier_done && replay_next == barrier_replay &&
                           !barrier_sent && !barrier_reject && !barrier_timeout;

    // ------------------------------------------------------------------------
    // Update selection
    // ------------------------------------------------------------------------
    // Priority: register access, high byte word of a sent frame, frame done,
    // replay, START rejected, completion timeout, sent frame, then the six
    // receive counts in turn, then the clearing sweep after reset. The high
    // byte word always follows its low word in the next cycle, so a register
    // read never sees one half updated without the other.
    logic        done_ready;
    logic        replay_ready;
    logic        sent_ready;
    logic        reject_ready;
    logic        timeout_ready;

    assign done_ready    = !sweeping && (barrier ? done_next != barrier_done     : !done_empty);
    assign replay_ready  = !sweeping && (barrier ? replay_next != barrier_replay : !replay_empty);
    assign sent_ready    = !sweeping && (barrier ? barrier_sent    : sent_held);
    assign reject_ready  = !sweeping && (barrier ? barrier_reject  : reject_held);
    assign timeout_ready = !sweeping && (barrier ? barrier_timeout : timeout_held);

    logic [1:0]  sent_step;
    logic [6:0]  sweep_index;
    logic [5:0]  receive_request;
    logic [5:0]  receive_mask;
    logic [5:0]  receive_choice;
    logic [5:0]  receive_grant;
    logic [5:0]  receive_above;
    logic [5:0]  receive_pick;
    logic [5:0]  receive_pick_above;
    logic [2:0]  receive_pick_word;
    logic        receive_ready;
    logic [3:0]  receive_amount;
    logic        receive_taken;

    logic        op_valid;
    logic [7:0]  op_address;
    logic [12:0] op_amount;
    logic        op_clear;
    logic        op_carry;
    logic        op_result;
    logic        sent_advance;
    logic        sweep_advance;

    for (genvar t = 0; t < 6; t++) begin : g_receive
        assign receive_request[t] = rx_pending[4*t +: 4] != 4'd0;
    end

    // Round robin, chosen a cycle ahead: the lowest request above the last
    // one taken, else the lowest. The pick is issued only while its count is
    // still waiting, and it takes the whole count of that cycle. The mask
    // follows a take one cycle late, which can cost one idle slot.
    assign receive_choice = (receive_request & receive_mask) != 6'd0 ? receive_request & receive_mask : receive_request;
    for (genvar m = 0; m < 6; m++) begin : g_receive_grant
        if (m == 0) begin : g_first
            assign receive_grant[m] = receive_choice[m];
            assign receive_above[m] = 1'b0;
        end else begin : g_next
            assign receive_grant[m] = receive_choice[m] && receive_choice[m-1:0] == '0;
            assign receive_above[m] = receive_choice[m-1:0] != '0;
        end
    end

    assign receive_ready = (receive_pick & receive_request) != 6'd0;

    logic [3:0] receive_masked [6];

    for (genvar m = 0; m < 6; m++) begin : g_receive_amount
        assign receive_masked[m] = receive_pick[m] ? rx_pending[4*m +: 4] : 4'd0;
    end
    assign receive_amount = receive_masked[0] | receive_masked[1] | receive_masked[2] |
                         receive_masked[3] | receive_masked[4] | receive_masked[5];

    // An access to a receive word takes the count still waiting for it, so
    // a read includes every event that has reached this clock and a clear
    // drops them.
    logic [5:0] access_receive;
    logic [3:0] access_masked [6];
    logic [3:0] access_amount;

    for (genvar m = 0; m < 6; m++) begin : g_access_amount
        assign access_receive[m] = access_address == 8'h82 + 8'(m);
        assign access_masked[m]  = access_receive[m] ? rx_pending[4*m +: 4] : 4'd0;
    end
    assign access_amount = access_masked[0] | access_masked[1] | access_masked[2] |
                           access_masked[3] | access_masked[4] | access_masked[5];

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            receive_mask       <= 6'h3F;
            receive_pick       <= 6'd0;
            receive_pick_above <= 6'h3F;
            receive_pick_word  <= 3'd2;
        end else begin
            if (receive_taken)
                receive_mask <= receive_pick_above;
            receive_pick       <= receive_grant;
            receive_pick_above <= receive_above;
            // receive type m is port word m + 2
            receive_pick_word  <= {receive_grant[2] | receive_grant[3] | receive_grant[4] | receive_grant[5],
                                receive_grant[0] | receive_grant[1] | receive_grant[4] | receive_grant[5],
                                receive_grant[1] | receive_grant[3] | receive_grant[5]};
        end
    end

    always_comb begin
        op_valid      = 1'b1;
        op_address    = 8'h00;
        op_amount     = 13'd1;
        op_clear      = 1'b0;
        op_carry      = 1'b0;
        op_result     = 1'b0;
        done_pop      = 1'b0;
        replay_pop    = 1'b0;
        sent_pop      = 1'b0;
        reject_pop    = 1'b0;
        timeout_pop   = 1'b0;
        sent_advance  = 1'b0;
        sweep_advance = 1'b0;
        receive_taken    = 1'b0;

        if (access_valid) begin
            op_address = access_address;
            op_amount  = {9'd0, access_amount};
            op_clear   = access_clear;
            op_result  = 1'b1;
        end else if (sent_step == 2'd3) begin
            op_address   = {1'b0, sent_queue, WORD_BYTES_HI};
            op_carry     = 1'b1;
            sent_pop     = 1'b1;
            sent_advance = 1'b1;
        end else if (done_ready) begin
            op_address = {1'b0, done_queue, done_error ? WORD_ERRORS : WORD_MESSAGES};
            done_pop   = 1'b1;
        end else if (replay_ready) begin
            op_address = {1'b0, replay_head, WORD_REPLAYS};
            replay_pop = 1'b1;
        end else if (reject_ready) begin
            op_address = {1'b0, reject_queue, WORD_REJECTS};
            reject_pop = 1'b1;
        end else if (timeout_ready) begin
            op_address  = PORT_TIMEOUTS;
            timeout_pop = 1'b1;
        end else if (sent_ready) begin
            case (sent_step)
                2'd0:    op_address = {1'b0, sent_queue, WORD_FRAMES};
                2'd1:    op_address = PORT_FRAMES;
                default: begin
                    op_address = {1'b0, sent_queue, WORD_BYTES_LO};
                    op_amount  = sent_bytes;
                end
            endcase
            sent_advance = 1'b1;
        end else if (receive_ready) begin
            op_address = {5'b1000_0, receive_pick_word};
            op_amount  = {9'd0, receive_amount};
            receive_taken = 1'b1;
        end else if (sweeping) begin
            op_address    = {1'b0, sweep_index};
            op_clear      = 1'b1;
            sweep_advance = 1'b1;
        end else begin
            op_valid = 1'b0;
        end
    end

    assign rx_take = access_valid ? access_receive : receive_taken ? receive_pick : 6'd0;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            sent_step   <= 2'd0;
            sweep_index <= 7'd0;
            sweeping    <= 1'b1;
        end else begin
            if (sent_advance)
                sent_step <= sent_step + 2'd1;
            if (sweep_advance) begin
                sweep_index <= sweep_index + 7'd1;
                if (sweep_index == 7'd127)
                    sweeping <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pipeline
    // ------------------------------------------------------------------------
    // Stage 1 addresses the RAM, stage 2 holds its output, stage 3 adds and
    // writes back. A register read is an add too: it writes back what it
    // returns, which differs from the word only by a receive count it takes.
    logic        s1_valid, s2_valid, s3_valid;
    logic [7:0]  s1_address, s2_address, s3_address;
    logic [12:0] s1_amount, s2_amount;
    logic        s1_clear, s2_clear;
    logic        s1_carry, s2_carry;
    logic        s1_result, s2_result, s3_result;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            s1_valid  <= 1'b0;
            s1_clear  <= 1'b0;
            s1_carry  <= 1'b0;
            s1_result <= 1'b0;
            s2_valid  <= 1'b0;
            s2_clear  <= 1'b0;
            s2_carry  <= 1'b0;
            s2_result <= 1'b0;
            s3_valid  <= 1'b0;
            s3_result <= 1'b0;
        end else begin
            s1_valid  <= op_valid;
            s1_clear  <= op_clear;
            s1_carry  <= op_carry;
            s1_result <= op_result;
            s2_valid  <= s1_valid;
            s2_clear  <= s1_clear;
            s2_carry  <= s1_carry;
            s2_result <= s1_result;
            s3_valid  <= s2_valid;
            s3_result <= s2_result;
        end
    end

    always_ff @(posedge clk) begin
        s1_address <= op_address;
        s1_amount  <= op_amount;
        s2_address <= s1_address;
        s2_amount  <= s1_amount;
        s3_address <= s2_address;
    end

    // ------------------------------------------------------------------------
    // Counter RAM
    // ------------------------------------------------------------------------
    (* no_rw_check *) logic [31:0] memory [256];

    logic        write_enable;
    logic [31:0] write_data;
    logic [31:0] ram_word;
    logic [31:0] read_word;

    always_ff @(posedge clk)
        if (write_enable) memory[s3_address] <= write_data;

    always_ff @(posedge clk) begin
        ram_word  <= memory[s1_address];
        read_word <= ram_word;
    end

    // ------------------------------------------------------------------------
    // Add and write back
    // ------------------------------------------------------------------------
    // A port word marked stale reads as zero. Every port word is stale after
    // a core reset, which lets the sweep skip them. The receive words are
    // marked stale in every cycle in which the receive domain is seen in
    // reset, ahead of any write, so a receive update still in flight when
    // that reset begins is written but never read.
    logic        w1_valid;
    logic [7:0]  w1_address;
    logic [31:0] w1_data, w2_data;
    logic [7:0]  stale;
    logic [7:0]  stale_next;
    logic        s3_zero;
    logic        s3_from_w1;
    logic        s3_from_w2;
    logic [12:0] s3_increment;
    logic [31:0] base;
    logic [32:0] sum;

    for (genvar k = 0; k < 8; k++) begin : g_stale
        assign stale_next[k] = (rx_in_reset && k >= 2) ||
                               (stale[k] && !(write_enable && s3_address == 8'h80 + 8'(k)));
    end

    // The choice of base and increment is made a cycle early, against the
    // write now in stage 3 and the newest bypass register, to keep it out of
    // the add. A high byte word takes the carry of the low word in stage 3.
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            s3_zero    <= 1'b0;
            s3_from_w1 <= 1'b0;
            s3_from_w2 <= 1'b0;
            stale      <= 8'hFF;
            w1_valid   <= 1'b0;
        end else begin
            s3_zero    <= s2_clear || (s2_address[7] && stale_next[s2_address[2:0]]);
            s3_from_w1 <= write_enable && s3_address == s2_address;
            s3_from_w2 <= w1_valid && w1_address == s2_address;
            stale      <= stale_next;
            w1_valid   <= write_enable;
        end
    end

    always_ff @(posedge clk)
        s3_increment <= s2_clear ? 13'd0 : s2_carry ? {12'd0, sum[32]} : s2_amount;

    assign base = s3_zero    ? 32'h0   :
                  s3_from_w1 ? w1_data :
                  s3_from_w2 ? w2_data : read_word;

    assign sum          = {1'b0, base} + {20'd0, s3_increment};
    assign write_data   = sum[31:0];
    assign write_enable = s3_valid;

    always_ff @(posedge clk) begin
        w1_address <= s3_address;
        w1_data    <= write_data;
        w2_data    <= w1_data;
    end

    assign result_valid = s3_valid && s3_result;
    assign result_data  = sum[31:0];

endmodule
