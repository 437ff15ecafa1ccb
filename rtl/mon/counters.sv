// ============================================================================
// counters.sv : per-queue and per-port event counters
// ============================================================================

module counters (
    input  logic         core_clk,
    input  logic         core_reset,

    // counter region 0x2000 to 0x3FFF
    input  logic         counter_request_valid,
    output logic         counter_request_ready,
    input  logic         counter_request_write,
    // registers are dwords and a write clears whatever its data
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [12:0]  counter_request_address,
    input  logic [31:0]  counter_request_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         counter_response_valid,
    output logic [31:0]  counter_response_data,
    output logic         counter_response_error,

    // transmit events, core_clk, port p in slice p
    input  logic [3:0]   frame_sent_valid,
    input  logic [15:0]  frame_sent_queue,
    input  logic [51:0]  frame_sent_bytes,
    input  logic [3:0]   frame_done_valid,
    input  logic [15:0]  frame_done_queue,
    input  logic [3:0]   frame_done_message_last,
    input  logic [31:0]  frame_done_error,
    input  logic [3:0]   replay_valid,
    input  logic [15:0]  replay_queue,
    input  logic [3:0]   start_rejected_valid,
    input  logic [15:0]  start_rejected_queue,
    input  logic [3:0]   completion_timeout,

    // receive events, bit p in eth_rx_clk[p]
    input  logic [3:0]   eth_rx_clk,
    input  logic [3:0]   eth_rx_reset,
    input  logic [3:0]   rx_ack_accepted,
    input  logic [3:0]   rx_drop_fcs,
    input  logic [3:0]   rx_drop_destination,
    input  logic [3:0]   rx_drop_ethertype,
    input  logic [3:0]   rx_drop_opcode,
    input  logic [3:0]   rx_ack_overflow
);

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    logic [3:0]  rx_in_reset;
    logic [3:0]  rx_lost;
    logic [3:0]  bank_lost;
    logic [3:0]  bank_sweeping;
    logic [3:0]  barrier_set;
    logic [3:0]  barrier_clear;
    logic [3:0]  bank_result_valid;
    logic [31:0] bank_result_data [4];

    logic        access_valid;
    logic        access_last;
    logic [1:0]  access_port;
    logic [7:0]  access_address;
    logic        access_clear;

    for (genvar p = 0; p < 4; p++) begin : g_port
        logic [23:0] rx_pending;
        logic [5:0]  rx_take;

        counters_rx_crossing rx_crossing (
            .eth_rx_clk   (eth_rx_clk[p]),
            .eth_rx_reset (eth_rx_reset[p]),
            .rx_event     ({rx_ack_overflow[p], rx_drop_opcode[p], rx_drop_ethertype[p],
                            rx_drop_destination[p], rx_drop_fcs[p], rx_ack_accepted[p]}),
            .core_clk     (core_clk),
            .core_reset   (core_reset),
            .rx_in_reset  (rx_in_reset[p]),
            .pending      (rx_pending),
            .take         (rx_take),
            .lost         (rx_lost[p])
        );

        counters_bank bank (
            .clk                     (core_clk),
            .reset                   (core_reset),
            .frame_sent_valid        (frame_sent_valid[p]),
            .frame_sent_queue        (frame_sent_queue[4*p +: 4]),
            .frame_sent_bytes        (frame_sent_bytes[13*p +: 13]),
            .frame_done_valid        (frame_done_valid[p]),
            .frame_done_queue        (frame_done_queue[4*p +: 4]),
            .frame_done_message_last (frame_done_message_last[p]),
            .frame_done_error        (frame_done_error[8*p +: 8]),
            .replay_valid            (replay_valid[p]),
            .replay_queue            (replay_queue[4*p +: 4]),
            .start_rejected_valid    (start_rejected_valid[p]),
            .start_rejected_queue    (start_rejected_queue[4*p +: 4]),
            .completion_timeout      (completion_timeout[p]),
            .rx_in_reset             (rx_in_reset[p]),
            .rx_pending              (rx_pending),
            .rx_take                 (rx_take),
            .sweeping                (bank_sweeping[p]),
            .barrier_set             (barrier_set[p]),
            .barrier_clear           (barrier_clear[p]),
            .access_valid            (access_valid && access_port == 2'(p)),
            .access_last             (access_last),
            .access_address          (access_address),
            .access_clear            (access_clear),
            .result_valid            (bank_result_valid[p]),
            .result_data             (bank_result_data[p]),
            .lost                    (bank_lost[p])
        );
    end

    // ------------------------------------------------------------------------
    // Request decode
    // ------------------------------------------------------------------------
    // queue counters at (port x 16 + queue) x 0x20 + word x 4, port counters
    // at 0x1000 + port x 0x100, receive counters from 0x80 in the port block
    localparam logic [12:0] COUNTER_STATUS = 13'h1F00;
    localparam logic [2:0]  WORD_BYTES_LO  = 3'd1;
    localparam logic [2:0]  WORD_BYTES_HI  = 3'd2;

    // the two byte-offset bits are not decoded
    /* verilator lint_off UNUSEDSIGNAL */
    logic [12:0] address;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        decode_queue;
    logic        decode_port;
    logic        decode_receive;
    logic        decode_status;
    logic        decode_bytes;
    logic [1:0]  decode_port_index;
    logic [7:0]  decode_word;

    assign address        = counter_request_address;
    assign decode_queue   = address[12:11] == 2'b00 && address[4:2] != 3'd7;
    assign decode_receive = address[12:10] == 3'b100 && address[7:5] == 3'b100 && address[4:2] <= 3'd5;
    assign decode_port    = address[12:10] == 3'b100 && address[7:3] == 5'd0 || decode_receive;
    assign decode_status  = address[12:2] == COUNTER_STATUS[12:2];
    assign decode_bytes   = decode_queue && (address[4:2] == WORD_BYTES_LO || address[4:2] == WORD_BYTES_HI);

    assign decode_port_index = decode_queue ? address[10:9] : address[9:8];
    assign decode_word       = decode_queue   ? {1'b0, address[8:5], address[4:2]} :
                               decode_receive ? 8'h82 + {5'd0, address[4:2]} :
                                                {7'b1000_000, address[2]};

    // ------------------------------------------------------------------------
    // Request sequencer
    // ------------------------------------------------------------------------
    // The bank counts the transmit events that were waiting when an access
    // was taken, then takes the access, so a read or clear falls between the
    // events before the transfer and those from the transfer cycle on.
    // Reading BYTES_LO also reads BYTES_HI in the next cycle and keeps it for
    // a BYTES_HI read that follows at once. An access to a receive counter is
    // refused if the port's receive domain is seen in reset while it is open.
    logic        busy;
    logic        request_write;
    logic        request_receive;
    logic        request_high;
    logic        request_pair;
    logic [5:0]  request_queue;
    logic        access_wait;
    logic        second_access;
    logic [1:0]  results_left;
    logic        reset_seen;
    logic        refused;
    logic        snapshot_valid;
    logic [5:0]  snapshot_queue;
    logic [15:0] snapshot_data;
    logic [3:0]  lost;
    logic        accept;
    logic        snapshot_hit;
    logic        result_valid;
    logic [31:0] result_data;

    assign counter_request_ready = !busy && bank_sweeping == 4'd0;
    assign accept = counter_request_valid && counter_request_ready;

    for (genvar p = 0; p < 4; p++) begin : g_barrier
        assign barrier_set[p] = accept && (decode_queue || decode_port) && !snapshot_hit &&
                                decode_port_index == 2'(p);
    end

    assign snapshot_hit = !counter_request_write && decode_bytes && address[4:2] == WORD_BYTES_HI &&
                          snapshot_valid && snapshot_queue == address[10:5];

    assign result_valid = bank_result_valid[access_port];
    assign result_data  = bank_result_data[access_port];
    assign refused      = request_receive && (reset_seen || rx_in_reset[access_port]);

    always_ff @(posedge core_clk or posedge core_reset) begin
        if (core_reset) begin
            busy                   <= 1'b0;
            request_write          <= 1'b0;
            request_receive        <= 1'b0;
            request_high           <= 1'b0;
            request_pair           <= 1'b0;
            request_queue          <= 6'd0;
            access_wait            <= 1'b0;
            second_access          <= 1'b0;
            results_left           <= 2'd0;
            reset_seen             <= 1'b0;
            snapshot_valid         <= 1'b0;
            snapshot_queue         <= 6'd0;
            snapshot_data          <= 16'h0;
            lost                   <= 4'h0;
            access_valid           <= 1'b0;
            access_last            <= 1'b0;
            access_port            <= 2'd0;
            access_address         <= 8'h00;
            access_clear           <= 1'b0;
            counter_response_valid <= 1'b0;
            counter_response_data  <= 32'h0;
            counter_response_error <= 1'b0;
        end else begin
            counter_response_valid <= 1'b0;
            access_valid           <= 1'b0;
            second_access          <= 1'b0;
            lost                   <= lost | bank_lost | rx_lost;

            // requests answered at once
            if (accept) begin
                request_write   <= counter_request_write;
                request_receive <= decode_receive;
                request_high    <= decode_bytes && address[4:2] == WORD_BYTES_HI;
                request_queue   <= address[10:5];
                access_port     <= decode_port_index;
                reset_seen      <= 1'b0;
                snapshot_valid  <= 1'b0;

                if (!(decode_queue || decode_port || decode_status)) begin
                    counter_response_valid <= 1'b1;
                    counter_response_data  <= 32'h0;
                    counter_response_error <= 1'b1;
                end else if (decode_status) begin
                    counter_response_valid <= 1'b1;
                    counter_response_data  <= counter_request_write ? 32'h0 : {28'h0, lost};
                    counter_response_error <= 1'b0;
                    if (counter_request_write)
                        lost <= bank_lost | rx_lost;
                end else if (snapshot_hit) begin
                    counter_response_valid <= 1'b1;
                    counter_response_data  <= {16'h0, snapshot_data};
                    counter_response_error <= 1'b0;

                // requests passed to the bank
                end else begin
                    busy         <= 1'b1;
                    access_wait  <= 1'b1;
                    access_clear <= counter_request_write;
                    if (decode_bytes && (counter_request_write || address[4:2] == WORD_BYTES_LO)) begin
                        access_address <= {1'b0, address[8:5], WORD_BYTES_LO};
                        request_pair   <= 1'b1;
                        results_left   <= 2'd2;
                    end else begin
                        access_address <= decode_word;
                        request_pair   <= 1'b0;
                        results_left   <= 2'd1;
                    end
                end
            end

            // the access, once the events before it are counted, and the
            // high word in the cycle after the low word
            if (access_wait && barrier_clear[access_port]) begin
                access_wait   <= 1'b0;
                access_valid  <= 1'b1;
                access_last   <= !request_pair;
                second_access <= request_pair;
            end
            if (second_access) begin
                access_valid   <= 1'b1;
                access_last    <= 1'b1;
                access_address <= {access_address[7:3], WORD_BYTES_HI};
            end

            if (busy && rx_in_reset[access_port])
                reset_seen <= 1'b1;

            // results: a pair answers with its low word and keeps the high word
            if (busy && result_valid) begin
                results_left <= results_left - 2'd1;
                if (results_left == 2'd1)
                    busy <= 1'b0;

                if (results_left == 2'd2 || !request_pair) begin
                    counter_response_valid <= 1'b1;
                    counter_response_error <= refused;
                    if (request_write || refused)
                        counter_response_data <= 32'h0;
                    else if (request_high)
                        counter_response_data <= {16'h0, result_data[15:0]};
                    else
                        counter_response_data <= result_data;
                end

                if (results_left == 2'd1 && request_pair && !request_write) begin
                    snapshot_valid <= 1'b1;
                    snapshot_queue <= request_queue;
                    snapshot_data  <= result_data[15:0];
                end
            end
        end
    end

endmodule
