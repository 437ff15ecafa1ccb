// ============================================================================
// counters_tb.sv : counters smoke test with a reference model
// ============================================================================

`timescale 1ps / 1ps

module counters_tb;

    // ------------------------------------------------------------------------
    // Clocks and unit under test
    // ------------------------------------------------------------------------
    // core_clk at 93.75 MHz and four receive clocks near 125 MHz that drift
    // against it and against each other
    localparam int CORE_HALF = 5333;
    function automatic int rx_half(input int p);
        case (p)
            0:       return 4000;
            1:       return 3996;
            2:       return 4004;
            default: return 3998;
        endcase
    endfunction

    logic        core_clk = 1'b0;
    logic        core_reset = 1'b0;
    logic [3:0]  eth_rx_clk;
    logic [3:0]  eth_rx_reset = 4'h0;

    always #(CORE_HALF) core_clk = ~core_clk;

    logic        counter_request_valid = 1'b0;
    logic        counter_request_ready;
    logic        counter_request_write = 1'b0;
    logic [12:0] counter_request_address = 13'h0;
    logic [31:0] counter_request_data = 32'h0;
    logic        counter_response_valid;
    logic [31:0] counter_response_data;
    logic        counter_response_error;

    logic [3:0]  frame_sent_valid = 4'h0;
    logic [15:0] frame_sent_queue = 16'h0;
    logic [51:0] frame_sent_bytes = 52'h0;
    logic [3:0]  frame_done_valid = 4'h0;
    logic [15:0] frame_done_queue = 16'h0;
    logic [3:0]  frame_done_message_last = 4'h0;
    logic [31:0] frame_done_error = 32'h0;
    logic [3:0]  replay_valid = 4'h0;
    logic [15:0] replay_queue = 16'h0;
    logic [3:0]  start_rejected_valid = 4'h0;
    logic [15:0] start_rejected_queue = 16'h0;
    logic [3:0]  completion_timeout = 4'h0;

    logic [3:0]  rx_ack_accepted;
    logic [3:0]  rx_drop_fcs;
    logic [3:0]  rx_drop_destination;
    logic [3:0]  rx_drop_ethertype;
    logic [3:0]  rx_drop_opcode;
    logic [3:0]  rx_ack_overflow;

    counters dut (.*);

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------
    function automatic int unsigned xorshift(input int unsigned state);
        int unsigned next;
        next = state ^ (state << 13);
        next = next ^ (next >> 17);
        next = next ^ (next << 5);
        return next;
    endfunction

    int unsigned seed;
    int unsigned core_random;

    function automatic int unsigned pick(input int unsigned range);
        core_random = xorshift(core_random);
        return core_random % range;
    endfunction

    // ------------------------------------------------------------------------
    // Test control and reference state
    // ------------------------------------------------------------------------
    localparam realtime LATENCY_MIN = 20000.0;   // receive event to core, ps
    localparam realtime LATENCY_MAX = 100000.0;
    localparam int      MAX_EVENTS  = 32768;

    int          errors = 0;
    int          checks = 0;
    bit          traffic = 1'b0;          // transmit events on
    bit          receive_traffic = 1'b0;  // receive events on
    bit [3:0]    runt_storm = 4'h0;
    bit          requests_on = 1'b0;
    int          focus_port = -1;         // bias register traffic to one port
    longint      core_cycle = 0;

    // transmit side, exact
    logic [31:0] model_queue [64][7];
    logic [47:0] model_bytes [64];
    logic [31:0] model_port_frames [4];
    logic [31:0] model_timeouts [4];

    // receive side, one time stamp per event and the last clear as a window
    realtime     rx_time [4][6][MAX_EVENTS];
    int          rx_total [4][6];
    int          rx_first [4][6];
    realtime     rx_clear_low [4][6];
    realtime     rx_clear_high [4][6];
    realtime     rx_reset_start [4];
    realtime     rx_reset_end [4];
    bit [3:0]    rx_in_reset_now = 4'hF;

    // statistics
    int          max_done_queue = 0;
    int          max_replay_queue = 0;
    int          max_rx_waiting = 0;
    int          max_latency = 0;
    int          min_latency = 1000;
    int          responses = 0;
    int          nonzero_checks = 0;
    int          receive_checks = 0;
    int          refused_checks = 0;
    int          error_checks = 0;
    int          snapshot_checks = 0;
    int          high_checks = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("%0t ps FAIL %s", $time, message);
    endtask

    task automatic clear_model_transmit();
        for (int q = 0; q < 64; q++) begin
            for (int w = 0; w < 7; w++) model_queue[q][w] = 32'h0;
            model_bytes[q] = 48'h0;
        end
        for (int p = 0; p < 4; p++) begin
            model_port_frames[p] = 32'h0;
            model_timeouts[p]    = 32'h0;
        end
    endtask

    // a clear of one receive counter: events before low are gone, events
    // after high count, events between may go either way
    task automatic rx_clear(input int p, input int t, input realtime low, input realtime high);
        int first;
        rx_clear_low[p][t]  = low;
        rx_clear_high[p][t] = high;
        first = rx_total[p][t];
        while (first > 0 && rx_time[p][t][first-1] >= low) first--;
        rx_first[p][t] = first;
    endtask

    function automatic int rx_bound(input int p, input int t, input realtime at, input bit upper);
        int count;
        count = 0;
        for (int i = rx_first[p][t]; i < rx_total[p][t]; i++) begin
            if (upper) begin
                if (rx_time[p][t][i] >= rx_clear_low[p][t] && rx_time[p][t][i] + LATENCY_MIN < at)
                    count++;
            end else begin
                if (rx_time[p][t][i] >= rx_clear_high[p][t] && rx_time[p][t][i] + LATENCY_MAX < at)
                    count++;
            end
        end
        return count;
    endfunction

    // ------------------------------------------------------------------------
    // Receive events, one generator per port in its own clock
    // ------------------------------------------------------------------------
    for (genvar p = 0; p < 4; p++) begin : g_rx
        logic        clock = 1'b0;
        logic [5:0]  now = 6'h0;
        int unsigned random = 32'h9E37_79B9 + p;
        int          gap = 0;

        initial begin
            #1;
            random = xorshift(seed ^ (32'h51ED_270B * (p + 1)));
        end

        always #(rx_half(p)) clock = ~clock;
        assign eth_rx_clk[p] = clock;

        assign {rx_ack_overflow[p], rx_drop_opcode[p], rx_drop_ethertype[p],
                rx_drop_destination[p], rx_drop_fcs[p], rx_ack_accepted[p]} = now;

        always @(posedge clock) begin
            // record what the unit samples at this edge
            for (int t = 0; t < 6; t++) begin
                if (now[t]) begin
                    if (eth_rx_reset[p])
                        fail($sformatf("port %0d receive event driven in reset", p));
                    if (rx_total[p][t] < MAX_EVENTS) begin
                        rx_time[p][t][rx_total[p][t]] = $realtime;
                        rx_total[p][t]++;
                    end
                end
            end

            // one judged frame at most every 64 byte times, or runts
            now <= 6'h0;
            random = xorshift(random);
            if (eth_rx_reset[p] || !receive_traffic) begin
                gap <= 0;
            end else if (runt_storm[p]) begin
                // FCS drops in half the receive cycles, often back to back,
                // which is denser than the receiver can judge frames
                now <= {5'b0_0000, random[9]} << 1;
            end else if (gap > 0) begin
                gap <= gap - 1;
            end else begin
                case (random % 16)
                    0, 1, 2, 3, 4, 5, 6: now <= 6'b00_0001;
                    7, 8:                now <= 6'b10_0001;
                    9:                   now <= 6'b00_0010;
                    10:                  now <= 6'b00_0100;
                    11:                  now <= 6'b00_1000;
                    12:                  now <= 6'b01_0000;
                    // every type at once, beyond any real receiver
                    13:                  now <= 6'b11_1111;
                    default:             now <= 6'h0;
                endcase
                gap <= 63 + int'((random >> 8) % 24);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Transmit events
    // ------------------------------------------------------------------------
    // Frame done and replay follow the go-back-N engine: a burst of up to
    // eight frames of one queue per acknowledgement after three quiet cycles,
    // or a replay after two. A frame is sent every 48 cycles and a START is
    // rejected every 18 cycles on every port, and completion timeouts are at
    // least 32 cycles apart.
    int gbn_wait [4];
    int gbn_burst [4];
    int gbn_queue [4];
    int gbn_action [4];
    int sent_phase [4];
    int reject_phase [4];
    int timeout_phase [4];

    bit          inject = 1'b0;
    int          inject_queue;
    logic [12:0] inject_bytes;

    task automatic next_transmit_events();
        frame_sent_valid     <= 4'h0;
        frame_done_valid     <= 4'h0;
        replay_valid         <= 4'h0;
        start_rejected_valid <= 4'h0;
        completion_timeout   <= 4'h0;
        if (inject) begin
            frame_sent_valid[inject_queue / 16]                <= 1'b1;
            frame_sent_queue[4 * (inject_queue / 16) +: 4]     <= 4'(inject_queue % 16);
            frame_sent_bytes[13 * (inject_queue / 16) +: 13]   <= inject_bytes;
            inject = 1'b0;
        end
        if (!traffic) return;

        for (int p = 0; p < 4; p++) begin
            // go-back-N engine
            if (gbn_burst[p] > 0) begin
                frame_done_valid[p]          <= 1'b1;
                frame_done_queue[4*p +: 4]   <= 4'(gbn_queue[p]);
                frame_done_message_last[p]   <= pick(2) == 0;
                frame_done_error[8*p +: 8]   <= 8'h00;
                gbn_burst[p]--;
            end else if (gbn_wait[p] > 0) begin
                gbn_wait[p]--;
                if (gbn_wait[p] == 0) begin
                    case (gbn_action[p])
                        1: begin
                            replay_valid[p]        <= 1'b1;
                            replay_queue[4*p +: 4] <= 4'(gbn_queue[p]);
                        end
                        2: begin
                            frame_done_valid[p]        <= 1'b1;
                            frame_done_queue[4*p +: 4] <= 4'(gbn_queue[p]);
                            frame_done_message_last[p] <= 1'b0;
                            frame_done_error[8*p +: 8] <= 8'h0A;
                        end
                        default: gbn_burst[p] = 1 + pick(8);
                    endcase
                end
            end else begin
                case (pick(10))
                    0, 1, 2, 3, 4, 5, 6: begin
                        gbn_action[p] = 0;
                        gbn_wait[p]   = 3;
                    end
                    7, 8: begin
                        gbn_action[p] = 1;
                        gbn_wait[p]   = 2;
                    end
                    default: begin
                        gbn_action[p] = 2;
                        gbn_wait[p]   = 2;
                    end
                endcase
                // half of the acknowledgements hit the queue of the last one
                if (pick(2) == 0) gbn_queue[p] = pick(16);
            end

            // an aborted frame in a quiet engine cycle, alone or with a replay
            if (gbn_burst[p] == 0 && gbn_wait[p] != 1 && pick(64) == 0) begin
                frame_done_valid[p]        <= 1'b1;
                frame_done_queue[4*p +: 4] <= 4'(pick(16));
                frame_done_message_last[p] <= pick(2) == 0;
                frame_done_error[8*p +: 8] <= 8'h07;
                if (pick(2) == 0) begin
                    replay_valid[p]        <= 1'b1;
                    replay_queue[4*p +: 4] <= 4'(pick(16));
                end
            end

            // sent frames, rejected STARTs, timeouts
            sent_phase[p]++;
            if (sent_phase[p] >= 48) begin
                sent_phase[p] = 0;
                frame_sent_valid[p]         <= 1'b1;
                frame_sent_queue[4*p +: 4]  <= pick(2) == 0 ? 4'(gbn_queue[p]) : 4'(pick(16));
                frame_sent_bytes[13*p +: 13] <= pick(4) == 0 ? 13'd4096 : 13'(1 + pick(4096));
            end
            reject_phase[p]++;
            if (reject_phase[p] >= 18) begin
                reject_phase[p] = 0;
                start_rejected_valid[p]        <= 1'b1;
                start_rejected_queue[4*p +: 4] <= pick(2) == 0 ? 4'(gbn_queue[p]) : 4'(pick(16));
            end
            timeout_phase[p]++;
            if (timeout_phase[p] >= 32 && pick(100) == 0) begin
                timeout_phase[p]      = 0;
                completion_timeout[p] <= 1'b1;
            end
        end
    endtask

    // the events the unit samples at this edge, into the model
    task automatic apply_transmit_events();
        int q;
        for (int p = 0; p < 4; p++) begin
            if (frame_sent_valid[p]) begin
                q = p * 16 + int'(frame_sent_queue[4*p +: 4]);
                model_queue[q][0]++;
                model_bytes[q]    = model_bytes[q] + 48'(frame_sent_bytes[13*p +: 13]);
                model_port_frames[p]++;
            end
            if (frame_done_valid[p]) begin
                q = p * 16 + int'(frame_done_queue[4*p +: 4]);
                if (frame_done_error[8*p +: 8] != 8'h00)
                    model_queue[q][4]++;
                else if (frame_done_message_last[p])
                    model_queue[q][3]++;
            end
            if (replay_valid[p])
                model_queue[p * 16 + int'(replay_queue[4*p +: 4])][6]++;
            if (start_rejected_valid[p])
                model_queue[p * 16 + int'(start_rejected_queue[4*p +: 4])][5]++;
            if (completion_timeout[p])
                model_timeouts[p]++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Register requests
    // ------------------------------------------------------------------------
    // kind of an expected response
    localparam int EXPECT_VALUE   = 0;
    localparam int EXPECT_ERROR   = 1;
    localparam int EXPECT_RECEIVE = 2;

    int          request_state = 0;   // 0 gap, 1 offered, 2 waiting for the response
    int          request_gap = 0;
    int          latency = 0;
    int          expect_kind;
    bit          answered_at_once;
    logic [31:0] expect_value;
    int          expect_low, expect_high;
    int          expect_port, expect_type;
    bit          expect_error_may;
    bit          pair_next = 1'b0;
    int          pair_queue;
    bit          snapshot_valid = 1'b0;
    int          snapshot_queue;
    logic [31:0] snapshot_value;
    logic [12:0] next_address;
    bit          next_write;
    realtime     accept_time;
    bit          receive_clear = 1'b0;
    bit          directed = 1'b0;      // a request set up by the test sequence
    logic [12:0] directed_address;
    bit          directed_write;

    function automatic logic [12:0] queue_address(input int q, input int w);
        return 13'(q * 32 + w * 4);
    endfunction

    function automatic logic [12:0] port_address(input int p, input int k);
        return k < 2 ? 13'h1000 + 13'(p * 256 + k * 4) : 13'h1080 + 13'(p * 256 + (k - 2) * 4);
    endfunction

    // a random request, biased to the counters that are busy
    task automatic choose_request(output logic [12:0] address, output bit write);
        int p, q, choice;
        p = focus_port >= 0 && pick(2) == 0 ? focus_port : pick(4);
        q = p * 16 + (pick(2) == 0 ? gbn_queue[p] : pick(16));
        write  = pick(6) == 0;
        choice = pick(20);
        if (pair_next) begin
            address   = queue_address(pair_queue, 2);
            write     = 1'b0;
            pair_next = 1'b0;
        end else if (choice < 8) begin
            address = queue_address(q, pick(7));
        end else if (choice < 10) begin
            address = queue_address(q, 1);
            if (!write) begin
                pair_next  = 1'b1;
                pair_queue = q;
            end
        end else if (choice < 13) begin
            address = port_address(p, pick(2));
        end else if (choice < 17) begin
            address = port_address(p, 2 + pick(6));
        end else if (choice < 18) begin
            address = 13'h1F00;
            write   = 1'b0;
        end else begin
            case (pick(6))
                0: address = queue_address(pick(64), 7);
                1: address = 13'h0800 + 13'(4 * pick(512));
                2: address = 13'h1000 + 13'(p * 256 + 8);
                3: address = 13'h1098 + 13'(p * 256);
                4: address = 13'h1400 + 13'(4 * pick(64));
                default: address = 13'h1F04;
            endcase
        end
    endtask

    // expected outcome of the request the unit accepts at this edge
    task automatic expect_request(input logic [12:0] address, input bit write);
        int q, w, p, k;
        accept_time      = $realtime;
        answered_at_once = address == 13'h1F00 ||
                           (!write && address[12:11] == 2'b00 && address[4:2] == 3'd2 &&
                            snapshot_valid && snapshot_queue == int'(address[10:5]));
        receive_clear    = 1'b0;
        expect_port      = 0;
        expect_kind      = EXPECT_VALUE;
        expect_value     = 32'h0;
        expect_error_may = 1'b0;

        if (address[12:11] == 2'b00 && address[4:2] != 3'd7) begin
            q = int'(address[10:5]);
            w = int'(address[4:2]);
            if (write) begin
                if (w == 1 || w == 2) model_bytes[q] = 48'h0;
                else                  model_queue[q][w] = 32'h0;
                if (snapshot_valid && snapshot_queue == q) snapshot_valid = 1'b0;
            end else if (w == 1) begin
                expect_value   = model_bytes[q][31:0];
                snapshot_valid = 1'b1;
                snapshot_queue = q;
                snapshot_value = {16'h0, model_bytes[q][47:32]};
                return;
            end else if (w == 2) begin
                if (snapshot_valid && snapshot_queue == q) snapshot_checks++;
                expect_value = snapshot_valid && snapshot_queue == q ? snapshot_value
                                                                     : {16'h0, model_bytes[q][47:32]};
            end else begin
                expect_value = model_queue[q][w];
            end
        end else if (address[12:10] == 3'b100 && address[7:3] == 5'd0) begin
            p = int'(address[9:8]);
            k = int'(address[2]);
            if (write) begin
                if (k == 0) model_port_frames[p] = 32'h0;
                else        model_timeouts[p]    = 32'h0;
            end else begin
                expect_value = k == 0 ? model_port_frames[p] : model_timeouts[p];
            end
        end else if (address[12:10] == 3'b100 && address[7:5] == 3'b100 && address[4:2] <= 3'd5) begin
            p = int'(address[9:8]);
            k = int'(address[4:2]);
            expect_kind = EXPECT_RECEIVE;
            expect_port = p;
            expect_type = k;
            // the core sees the receive reset two or three cycles late
            if (rx_in_reset_now[p] && $realtime > rx_reset_start[p] + 4.0 * 2 * CORE_HALF) begin
                expect_kind = EXPECT_ERROR;
            end else if (rx_in_reset_now[p] ||
                         $realtime < rx_reset_end[p] + 4.0 * 2 * CORE_HALF) begin
                expect_error_may = 1'b1;
            end
            // receive events are not held back by the access, so the bounds
            // run from the transfer to the response
            if (write && expect_kind != EXPECT_ERROR) begin
                expect_kind = EXPECT_VALUE;
                receive_clear = 1'b1;
            end else if (expect_kind == EXPECT_RECEIVE) begin
                expect_low = rx_bound(p, k, $realtime, 1'b0);
            end
        end else if (address == 13'h1F00) begin
            expect_value = 32'h0;
        end else begin
            expect_kind = EXPECT_ERROR;
        end
        snapshot_valid = 1'b0;
    endtask

    task automatic check_response();
        responses++;
        checks++;
        // a receive reset that starts while the access is open refuses it
        if (rx_reset_start[expect_port] > accept_time - 4.0 * 2 * CORE_HALF &&
            (expect_kind == EXPECT_RECEIVE || receive_clear))
            expect_error_may = 1'b1;
        // a receive clear takes effect between the transfer and the response,
        // and a refused one clears nothing
        if (receive_clear && !counter_response_error)
            rx_clear(expect_port, expect_type, accept_time - LATENCY_MAX, $realtime - LATENCY_MIN);
        if (expect_kind == EXPECT_RECEIVE)
            expect_high = rx_bound(expect_port, expect_type, $realtime, 1'b1);
        case (expect_kind)
            EXPECT_ERROR: begin
                error_checks++;
                if (!counter_response_error || counter_response_data != 32'h0)
                    fail($sformatf("address %h: expected error, got %h error %b",
                                   counter_request_address, counter_response_data,
                                   counter_response_error));
            end
            EXPECT_RECEIVE: begin
                if (counter_response_error) refused_checks++;
                else if (expect_high > 0) receive_checks++;
                if (counter_response_error && expect_error_may) begin
                    if (counter_response_data != 32'h0)
                        fail($sformatf("address %h: refused with data %h",
                                       counter_request_address, counter_response_data));
                end else if (counter_response_error ||
                             int'(counter_response_data) < expect_low ||
                             int'(counter_response_data) > expect_high) begin
                    fail($sformatf("address %h: port %0d receive %0d read %0d error %b, expected %0d to %0d",
                                   counter_request_address, expect_port, expect_type,
                                   counter_response_data, counter_response_error,
                                   expect_low, expect_high));
                end
            end
            default: begin
                if (expect_value != 32'h0) nonzero_checks++;
                if (counter_request_address[12:11] == 2'b00 && counter_request_address[4:2] == 3'd2 &&
                    !counter_request_write && expect_value != 32'h0) high_checks++;
                if (counter_response_error && !expect_error_may)
                    fail($sformatf("address %h: unexpected error", counter_request_address));
                else if (!counter_response_error && counter_response_data != expect_value)
                    fail($sformatf("address %h write %b: read %h, expected %h",
                                   counter_request_address, counter_request_write,
                                   counter_response_data, expect_value));
            end
        endcase
    endtask

    // ------------------------------------------------------------------------
    // Core clock process
    // ------------------------------------------------------------------------
    always @(posedge core_clk) begin
        core_cycle++;

        if (core_reset) begin
            if (counter_request_ready !== 1'b0 || counter_response_valid !== 1'b0)
                fail("request ready or response valid during core reset");
        end else begin
            // No unknown value on the outputs once out of reset. A reduction is
            // used because Icarus misreads $isunknown of a concatenation.
            if ((^{counter_request_ready, counter_response_valid}) === 1'bx ||
                (counter_response_valid && (^{counter_response_data, counter_response_error}) === 1'bx))
                fail("unknown value on a counter output");

            // 1. a request taken at this edge sees the events before it
            if (request_state == 1) begin
                if (counter_request_valid && counter_request_ready) begin
                    expect_request(counter_request_address, counter_request_write);
                    counter_request_valid <= 1'b0;
                    latency       = -1;
                    request_state = 2;
                end
            end else if (request_state == 0 && counter_response_valid) begin
                fail("response without a request");
            end

            // 2. response
            if (request_state == 2)
                latency++;
            if (request_state == 2 && counter_response_valid) begin
                if (latency > max_latency) max_latency = latency;
                if (latency < min_latency && !counter_response_error && !answered_at_once)
                    min_latency = latency;
                check_response();
                request_state = 0;
                request_gap   = pick(4);
                if (directed && counter_response_error && expect_error_may) begin
                    // a refused read right after a receive reset is tried again
                    request_gap = 0;
                end else begin
                    directed = 1'b0;
                end
            end

            // 3. events sampled at this edge
            apply_transmit_events();

            // 4. next request
            if (request_state == 0) begin
                if (request_gap > 0) begin
                    request_gap--;
                end else if (directed || requests_on) begin
                    if (directed) begin
                        next_address = directed_address;
                        next_write   = directed_write;
                    end else begin
                        choose_request(next_address, next_write);
                    end
                    counter_request_valid   <= 1'b1;
                    counter_request_address <= next_address;
                    counter_request_write   <= next_write;
                    counter_request_data    <= pick(1 << 30);
                    request_state = 1;
                end
            end

            next_transmit_events();
        end
    end

    // queue depths seen inside the unit
    task automatic note_depths(input logic [4:0] done_write, input logic [4:0] done_read,
                               input logic [4:0] replay_write, input logic [4:0] replay_read,
                               input logic [23:0] pending);
        if (int'(5'(done_write - done_read)) > max_done_queue)
            max_done_queue = int'(5'(done_write - done_read));
        if (int'(5'(replay_write - replay_read)) > max_replay_queue)
            max_replay_queue = int'(5'(replay_write - replay_read));
        for (int t = 0; t < 6; t++)
            if (int'(pending[4*t +: 4]) > max_rx_waiting) max_rx_waiting = int'(pending[4*t +: 4]);
    endtask

    always @(posedge core_clk) begin
        note_depths(dut.g_port[0].bank.done_fifo.write_pointer, dut.g_port[0].bank.done_fifo.read_pointer,
                    dut.g_port[0].bank.replay_fifo.write_pointer, dut.g_port[0].bank.replay_fifo.read_pointer,
                    dut.g_port[0].rx_pending);
        note_depths(dut.g_port[1].bank.done_fifo.write_pointer, dut.g_port[1].bank.done_fifo.read_pointer,
                    dut.g_port[1].bank.replay_fifo.write_pointer, dut.g_port[1].bank.replay_fifo.read_pointer,
                    dut.g_port[1].rx_pending);
        note_depths(dut.g_port[2].bank.done_fifo.write_pointer, dut.g_port[2].bank.done_fifo.read_pointer,
                    dut.g_port[2].bank.replay_fifo.write_pointer, dut.g_port[2].bank.replay_fifo.read_pointer,
                    dut.g_port[2].rx_pending);
        note_depths(dut.g_port[3].bank.done_fifo.write_pointer, dut.g_port[3].bank.done_fifo.read_pointer,
                    dut.g_port[3].bank.replay_fifo.write_pointer, dut.g_port[3].bank.replay_fifo.read_pointer,
                    dut.g_port[3].rx_pending);
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    task automatic wait_idle_requests();
        requests_on = 1'b0;
        while (request_state != 0 || directed) @(posedge core_clk);
    endtask

    // a directed access, offered in the first cycle after the current edge
    task automatic directed_access(input logic [12:0] address, input bit write);
        directed_address = address;
        directed_write   = write;
        directed         = 1'b1;
        request_gap      = 0;
        while (directed) @(posedge core_clk);
    endtask

    // the access is offered in the first cycle after the release
    task automatic core_reset_pulse(input int cycles, input logic [12:0] address);
        #1234;
        core_reset            = 1'b1;
        traffic               = 1'b0;
        requests_on           = 1'b0;
        request_state         = 0;
        directed              = 1'b0;
        pair_next             = 1'b0;
        snapshot_valid        = 1'b0;
        counter_request_valid = 1'b0;
        frame_sent_valid      = 4'h0;
        frame_done_valid      = 4'h0;
        replay_valid          = 4'h0;
        start_rejected_valid  = 4'h0;
        completion_timeout    = 4'h0;
        clear_model_transmit();
        wait_core(cycles);
        @(posedge core_clk);
        core_reset              <= 1'b0;
        counter_request_valid   <= 1'b1;
        counter_request_address <= address;
        counter_request_write   <= 1'b0;
        directed_address = address;
        directed_write   = 1'b0;
        directed         = 1'b1;
        request_state    = 1;
        // the receive counts restart a few receive cycles after the release
        for (int p = 0; p < 4; p++)
            for (int t = 0; t < 6; t++)
                rx_clear(p, t, $realtime, $realtime + 40000.0);
        while (directed) @(posedge core_clk);
    endtask

    task automatic receive_reset(input int p, input int cycles);
        @(posedge eth_rx_clk[p]);
        #777;
        eth_rx_reset[p]    = 1'b1;
        rx_in_reset_now[p] = 1'b1;
        rx_reset_start[p]  = $realtime;
        for (int t = 0; t < 6; t++) rx_clear(p, t, $realtime, $realtime);
        repeat (cycles) @(posedge eth_rx_clk[p]);
        eth_rx_reset[p]  <= 1'b0;
        rx_reset_end[p]  = $realtime;
        #1;
        rx_in_reset_now[p] = 1'b0;
    endtask

    // every counter read back and compared
    task automatic read_everything();
        for (int q = 0; q < 64; q++)
            for (int w = 0; w < 8; w++)
                directed_access(queue_address(q, w), 1'b0);
        for (int p = 0; p < 4; p++)
            for (int k = 0; k < 8; k++)
                directed_access(port_address(p, k), 1'b0);
        directed_access(13'h1F00, 1'b0);
    endtask

    task automatic preload(input int q, input int w, input logic [31:0] value);
        case (q / 16)
            0: dut.g_port[0].bank.memory[{1'b0, 4'(q % 16), 3'(w)}] = value;
            1: dut.g_port[1].bank.memory[{1'b0, 4'(q % 16), 3'(w)}] = value;
            2: dut.g_port[2].bank.memory[{1'b0, 4'(q % 16), 3'(w)}] = value;
            default: dut.g_port[3].bank.memory[{1'b0, 4'(q % 16), 3'(w)}] = value;
        endcase
        if (w == 1)      model_bytes[q][31:0]  = value;
        else if (w == 2) model_bytes[q][47:32] = value[15:0];
        else             model_queue[q][w]     = value;
    endtask

    initial begin
        int cycles;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 40000;
        core_random = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
        for (int p = 0; p < 4; p++) begin
            gbn_wait[p]     = 0;
            gbn_burst[p]    = 0;
            gbn_queue[p]    = p * 3;
            gbn_action[p]   = 0;
            sent_phase[p]   = p * 11;
            reject_phase[p] = p * 5;
            timeout_phase[p] = 0;
            rx_reset_start[p] = 0.0;
            rx_reset_end[p]   = 0.0;
            for (int t = 0; t < 6; t++) begin
                rx_total[p][t] = 0;
                rx_clear(p, t, 0.0, 0.0);
            end
        end
        clear_model_transmit();

        // both resets asserted by an edge, so that every simulator sees it
        #1;
        core_reset   = 1'b1;
        eth_rx_reset = 4'hF;

        // release, then a read offered in the first cycle after the core
        // reset ends
        #50000;
        eth_rx_reset = 4'h0;
        rx_in_reset_now = 4'h0;
        for (int p = 0; p < 4; p++) rx_reset_end[p] = $realtime;
        core_reset_pulse(4, queue_address(5, 3));

        // counters near their wrap points
        preload(3, 1, 32'hFFFF_E000);
        preload(3, 2, 32'h0000_FFFF);
        preload(17, 1, 32'hFFFF_F800);
        preload(40, 1, 32'hFFFF_FF00);
        preload(40, 2, 32'h0000_1234);
        preload(9, 0, 32'hFFFF_FFF0);
        preload(50, 3, 32'hFFFF_FFFE);

        // full rate on every port with register traffic
        traffic         = 1'b1;
        receive_traffic = 1'b1;
        requests_on     = 1'b1;
        wait_core(cycles / 4);

        // receive reset of port 2 in mid traffic, reads of its receive
        // counters around it and in the first cycle after it ends
        focus_port = 2;
        wait_core(200);
        fork
            receive_reset(2, 300);
        join_none
        wait_core(100);
        wait_idle_requests();
        directed_access(port_address(2, 2), 1'b0);
        directed_access(port_address(2, 3), 1'b1);
        requests_on = 1'b1;
        wait_core(60);
        wait_idle_requests();
        wait (!eth_rx_reset[2]);
        directed_access(port_address(2, 2), 1'b0);
        directed_access(port_address(2, 7), 1'b0);
        requests_on = 1'b1;
        wait_core(cycles / 4);
        focus_port = -1;

        // FCS drops on port 1 at up to one per receive cycle
        runt_storm[1] = 1'b1;
        wait_core(2000);
        runt_storm[1] = 1'b0;
        wait_core(cycles / 4);

        // core reset in mid traffic, a read offered in the first cycle after
        // it, then traffic again
        core_reset_pulse(20, port_address(1, 0));
        traffic     = 1'b1;
        requests_on = 1'b1;
        wait_core(cycles / 4);

        // quiet, then every counter read back
        traffic         = 1'b0;
        receive_traffic = 1'b0;
        wait_idle_requests();
        wait_core(200);
        read_everything();

        // BYTES_HI as latched by the BYTES_LO read before it, although a
        // frame sent in between carried into it
        preload(20, 1, 32'hFFFF_FFF0);
        preload(20, 2, 32'h0000_0005);
        directed_access(queue_address(20, 1), 1'b0);
        inject_queue = 20;
        inject_bytes = 13'h100;
        inject       = 1'b1;
        wait_core(20);
        directed_access(queue_address(20, 2), 1'b0);
        directed_access(queue_address(20, 2), 1'b0);
        directed_access(queue_address(20, 1), 1'b0);
        if (snapshot_checks == 0) fail("no BYTES_HI read from the latched value");

        $display("counters_tb seed %0d: %0d responses, %0d nonzero values, %0d receive counts, %0d refused, %0d errors expected, %0d snapshots, %0d nonzero high words",
                 seed, responses, nonzero_checks, receive_checks, refused_checks, error_checks,
                 snapshot_checks, high_checks);
        $display("counters_tb seed %0d: done queue max %0d, replay queue max %0d, receive count max %0d, access latency %0d to %0d cycles",
                 seed, max_done_queue, max_replay_queue, max_rx_waiting, min_latency, max_latency);
        if (errors != 0)
            $fatal(1, "FAIL counters_tb seed %0d: %0d errors in %0d checks", seed, errors, checks);
        $display("PASS counters_tb seed %0d: %0d checks", seed, checks);
        $finish;
    end

    // about twice the time the sequence needs
    initial begin
        int limit;
        if (!$value$plusargs("cycles=%d", limit)) limit = 40000;
        #(longint'(limit) * 26000 + 1000000000);
        $fatal(1, "FAIL counters_tb: time limit reached");
    end

endmodule
