// ============================================================================
// split_tb.sv : gather splitter smoke test
// ============================================================================

`timescale 1ns / 1ps

module split_tb;

    localparam int PORT   = 2;
    localparam int WINDOW = 4096;

    // ------------------------------------------------------------------------
    // Clock, reset and unit under test
    // ------------------------------------------------------------------------
    logic clk = 1'b0;
    logic reset = 1'b1;
    always #5 clk = ~clk;

    logic         link_up = 1'b1;
    logic         link_down = 1'b0;
    logic [2:0]   link_epoch = 3'd5;
    logic         segment_valid = 1'b0;
    logic         segment_ready;
    logic [3:0]   segment_queue = '0;
    logic [63:0]  segment_address = '0;
    logic [27:0]  segment_length = '0;
    logic [27:0]  segment_message_offset = '0;
    logic [27:0]  segment_message_length = '0;
    logic [63:0]  segment_remote_address = '0;
    logic [31:0]  segment_remote_key = '0;
    logic [47:0]  segment_dest_mac = '0;
    logic [15:0]  segment_queue_pair = '0;
    logic [7:0]   segment_generation = '0;
    logic [3:0]   segment_replay_epoch = '0;
    logic [7:0]   segment_request_id = '0;
    logic         response_valid;
    logic [12:0]  response_consumed;
    logic         response_frame_end;
    logic         host_request_valid;
    logic         host_request_ready = 1'b0;
    logic         host_request_write;
    logic [11:0]  host_request_tag;
    logic [63:0]  host_request_address;
    logic [9:0]   host_request_length;
    logic [31:0]  host_request_data;
    logic         alloc_valid;
    logic [5:0]   alloc_slot;
    logic [8:0]   alloc_start;
    logic [9:0]   alloc_length;
    logic         alloc_frame_last;
    logic [3:0]   alloc_queue;
    logic         retire_free = 1'b0;
    logic         slot_complete = 1'b0;
    logic [9:0]   slot_complete_length = '0;
    logic         frame_valid;
    logic         frame_ready = 1'b0;
    logic [3:0]   frame_queue;
    logic [63:0]  frame_remote_address;
    logic [31:0]  frame_remote_key;
    logic [27:0]  frame_message_length;
    logic [27:0]  frame_message_offset;
    logic [12:0]  frame_payload_length;
    logic [47:0]  frame_dest_mac;
    logic [15:0]  frame_queue_pair;
    logic [7:0]   frame_generation;
    logic [3:0]   frame_replay_epoch;
    logic [7:0]   frame_request_id;

    split #(.PORT(PORT), .READ_WINDOW(WINDOW)) dut (.*);

    // ------------------------------------------------------------------------
    // Reference cuts
    // ------------------------------------------------------------------------
    localparam int MAX_REQUESTS = 40000;

    int unsigned seed;
    int unsigned random_state;
    int          errors;

    longint unsigned expect_address [MAX_REQUESTS];
    int          expect_length  [MAX_REQUESTS];
    int          expect_offset  [MAX_REQUESTS];
    logic        expect_last    [MAX_REQUESTS];
    int          expect_count;
    int          request_seen;
    int          frame_seen;
    int          frames_expected;

    // message under way
    int          queue;
    longint unsigned remote_address;
    int          remote_key;
    int          message_length;
    int          request_id;

    // ring as seen by the test
    int          ring_tail;
    int          outstanding;
    int          max_outstanding;
    int          free_percent;
    int          complete_percent;

    // read window as seen by the test, requests complete in issue order and are
    // kept by issue number, because the ring restarts at a link down
    int          slot_length [64];
    int          issued_total;
    int          completed_total;
    int          window_bytes;
    int          max_window;
    int          ready_percent;
    int          frame_percent;

    function automatic int random_range(int low, int high);
        random_range = low + int'($urandom % (high - low + 1));
    endfunction

    function automatic int min3(int a, int b, int c);
        min3 = a < b ? a : b;
        min3 = min3 < c ? min3 : c;
    endfunction

    task automatic cut_segment(input longint unsigned address, input int length, input int offset);
        int size;
        while (length > 0) begin
            size = min3(length, 512 - int'(address % 512), 4096 - offset % 4096);
            expect_address[expect_count] = address;
            expect_length[expect_count]  = size;
            expect_offset[expect_count]  = offset;
            expect_last[expect_count]    = (offset + size) % 4096 == 0 || offset + size == message_length;
            if (offset % 4096 == 0) frames_expected++;
            expect_count++;
            address += size;
            offset  += size;
            length  -= size;
        end
    endtask

    // ------------------------------------------------------------------------
    // Request, allocation and frame checks
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!reset && host_request_valid && outstanding >= 64) begin
            $display("ERROR %0t: request offered with 64 slots in use", $time);
            errors++;
        end
        if (!reset && host_request_valid && window_bytes >= WINDOW) begin
            $display("ERROR %0t: request offered with %0d bytes outstanding", $time, window_bytes);
            errors++;
        end
        if (!reset && slot_complete && !link_down) begin
            window_bytes -= slot_complete_length;
            completed_total++;
        end
        if (!reset && alloc_valid !== (host_request_valid && host_request_ready)) begin
            $display("ERROR %0t: alloc_valid %b does not match the request transfer", $time, alloc_valid);
            errors++;
        end
        if (!reset && host_request_valid && host_request_ready) begin
            if (request_seen >= expect_count) begin
                $display("ERROR %0t: unexpected request at %h", $time, host_request_address);
                errors++;
            end else if (host_request_address !== 64'(expect_address[request_seen]) ||
                         host_request_length !== 10'(expect_length[request_seen]) ||
                         host_request_write !== 1'b0 ||
                         host_request_tag !== {link_epoch, 2'(PORT), 1'b0, 6'(ring_tail)} ||
                         alloc_slot !== 6'(ring_tail) ||
                         alloc_start !== 9'(expect_address[request_seen]) ||
                         alloc_length !== 10'(expect_length[request_seen]) ||
                         alloc_frame_last !== expect_last[request_seen] ||
                         alloc_queue !== 4'(queue)) begin
                $display("ERROR %0t: request %0d address %h length %0d tag %h frame_last %b, expected %h %0d last %b",
                         $time, request_seen, host_request_address, host_request_length,
                         host_request_tag, alloc_frame_last, expect_address[request_seen],
                         expect_length[request_seen], expect_last[request_seen]);
                errors++;
            end
            // a request taken in the cycle of a link down is dropped with the window
            if (!link_down) begin
                slot_length[issued_total % 64] = expect_length[request_seen];
                window_bytes += expect_length[request_seen];
                if (window_bytes > max_window) max_window = window_bytes;
                issued_total++;
            end
            request_seen++;
            ring_tail = (ring_tail + 1) % 64;
            outstanding++;
            if (outstanding > max_outstanding) max_outstanding = outstanding;
        end
        if (!reset && retire_free) outstanding--;
        if (!reset && frame_valid && frame_ready) begin
            int offset;
            offset = frame_seen * 4096;
            if (frame_message_offset !== 28'(offset) ||
                frame_remote_address !== 64'(remote_address + offset) ||
                frame_payload_length !== 13'(message_length - offset < 4096 ? message_length - offset : 4096) ||
                frame_message_length !== 28'(message_length) ||
                frame_queue !== 4'(queue) || frame_remote_key !== remote_key ||
                frame_request_id !== 8'(request_id)) begin
                $display("ERROR %0t: frame %0d offset %0d remote %h payload %0d", $time,
                         frame_seen, frame_message_offset, frame_remote_address, frame_payload_length);
                errors++;
            end
            frame_seen++;
        end
    end

    // complete and free slots in order, at random, never freeing one not yet complete
    always @(posedge clk) begin
        #1;
        slot_complete = completed_total < issued_total && ($urandom % 100) < complete_percent;
        slot_complete_length = 10'(slot_length[completed_total % 64]);
        retire_free = outstanding > 0 && issued_total - outstanding < completed_total &&
                      ($urandom % 100) < free_percent && !retire_free;
        host_request_ready = ($urandom % 100) < ready_percent;
        frame_ready = ($urandom % 100) < frame_percent;
    end

    // ------------------------------------------------------------------------
    // Descriptor unit model
    // ------------------------------------------------------------------------
    // Sends each segment as commands and advances by the bytes each response
    // reports, as the descriptor unit does.
    task automatic send_message(input int segments, input int boundary_bias);
        longint unsigned addresses [16];
        int     lengths   [16];
        int     offset;
        int     frame_bytes;
        message_length = 0;
        for (int n = 0; n < segments; n++) begin
            case (boundary_bias ? $urandom % 4 : 3)
                0: addresses[n] = 64'h1_0000_0000 * random_range(0, 3) + 4096 * random_range(1, 100) - random_range(1, 20);
                1: addresses[n] = 64'h7FFF_F000 + 512 * random_range(0, 8) - random_range(0, 16);
                2: addresses[n] = 64'hFFFF_FFFF_FFFF_F000 - 4096 * random_range(1, 4) + random_range(0, 511);
                default: addresses[n] = {$urandom, $urandom} & 64'h0000_0FFF_FFFF_FFFF;
            endcase
            case ($urandom % 4)
                0: lengths[n] = random_range(1, 16);
                1: lengths[n] = random_range(256, 1100);
                2: lengths[n] = 4096 - random_range(0, 3) + random_range(0, 3);
                default: lengths[n] = random_range(1, 9000);
            endcase
            message_length += lengths[n];
        end
        queue          = random_range(0, 15);
        remote_address = {$urandom, $urandom};
        remote_key     = $urandom;
        request_id     = random_range(0, 255);
        frame_seen     = 0;
        offset = 0;
        for (int n = 0; n < segments; n++) begin
            cut_segment(addresses[n], lengths[n], offset);
            offset += lengths[n];
        end

        offset = 0;
        frame_bytes = 0;
        for (int n = 0; n < segments; n++) begin
            longint unsigned address;
            int     left;
            address = addresses[n];
            left    = lengths[n];
            while (left > 0) begin
                segment_valid          = 1'b1;
                segment_queue          = 4'(queue);
                segment_address        = 64'(address);
                segment_length         = 28'(left);
                segment_message_offset = 28'(offset);
                segment_message_length = 28'(message_length);
                segment_remote_address = 64'(remote_address);
                segment_remote_key     = remote_key;
                segment_request_id     = 8'(request_id);
                segment_dest_mac       = {$urandom, $urandom};
                do @(posedge clk); while (!segment_ready);
                #1;
                segment_valid = 1'b0;
                do @(posedge clk); while (!response_valid);
                if (response_consumed == 0 || response_consumed > left ||
                    response_frame_end !== ((offset + response_consumed) % 4096 == 0 ||
                                            offset + response_consumed == message_length) ||
                    (!response_frame_end && response_consumed != left)) begin
                    $display("ERROR %0t: response consumed %0d frame_end %b for %0d bytes at offset %0d",
                             $time, response_consumed, response_frame_end, left, offset);
                    errors++;
                end
                address += response_consumed;
                offset  += response_consumed;
                left    -= response_consumed;
                #1;
            end
        end
        repeat (4) @(posedge clk);
        #1;
        if (frame_seen * 4096 < message_length) begin
            $display("ERROR %0t: %0d frames seen for %0d bytes", $time, frame_seen, message_length);
            errors++;
        end
    endtask

    // A hung handshake fails the test instead of running forever.
    initial begin
        #5ms;
        $fatal(1, "FAIL split_tb: time limit reached");
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        random_state = seed;
        void'($urandom(random_state));
        errors = 0;
        expect_count = 0;
        request_seen = 0;
        frames_expected = 0;
        ring_tail = 0;
        outstanding = 0;
        max_outstanding = 0;
        free_percent = 30;
        ready_percent = 70;
        frame_percent = 60;
        complete_percent = 20;
        issued_total = 0;
        completed_total = 0;
        window_bytes = 0;
        max_window = 0;

        repeat (4) @(posedge clk);
        #1 reset = 1'b0;

        // cuts around 512 and 4,096 boundaries, with stalls everywhere
        for (int message = 0; message < 300; message++)
            send_message(random_range(1, 6), 1);

        // slots freed slowly, so the ring fills to 64
        free_percent = 2;
        ready_percent = 100;
        complete_percent = 100;
        for (int message = 0; message < 20; message++)
            send_message(random_range(1, 3), 0);
        free_percent = 40;
        repeat (400) @(posedge clk);
        #1;

        // link down in the middle of a command: no response, ring restarts at 0
        message_length = 3000;
        queue = 1;
        remote_address = 64'h1000;
        request_id = 3;
        frame_seen = 0;
        cut_segment(64'h2000, 3000, 0);
        segment_valid = 1'b1;
        segment_queue = 4'(queue);
        segment_address = 64'h2000;
        segment_length = 28'd3000;
        segment_message_offset = 28'd0;
        segment_message_length = 28'd3000;
        segment_remote_address = 64'(remote_address);
        segment_request_id = 8'(request_id);
        do @(posedge clk); while (!segment_ready);
        #1 segment_valid = 1'b0;
        repeat (3) @(posedge clk);
        #1 free_percent = 0;
        complete_percent = 0;
        repeat (2) @(posedge clk);
        #1 link_down = 1'b1;
        link_up = 1'b0;
        outstanding = 0;
        completed_total = issued_total;
        window_bytes = 0;
        @(posedge clk);
        #1 link_down = 1'b0;
        repeat (2) @(posedge clk);
        if (host_request_valid || frame_valid || segment_ready) begin
            $display("ERROR %0t: splitter active while the link is down", $time);
            errors++;
        end
        repeat (20) begin
            @(posedge clk);
            if (response_valid) begin
                $display("ERROR %0t: response for a command dropped at link down", $time);
                errors++;
            end
        end
        #1;
        link_up = 1'b1;
        link_epoch = 3'd6;
        free_percent = 30;
        complete_percent = 30;
        request_seen = expect_count;
        ring_tail = 0;
        outstanding = 0;
        for (int message = 0; message < 50; message++)
            send_message(random_range(1, 5), 1);

        repeat (100) @(posedge clk);
        if (request_seen != expect_count) begin
            $display("ERROR: %0d of %0d requests seen", request_seen, expect_count);
            errors++;
        end
        $display("requests %0d, frames %0d, most slots in use %0d, most bytes outstanding %0d",
                 request_seen, frames_expected, max_outstanding, max_window);
        if (max_outstanding != 64) begin
            $display("ERROR: the ring never filled");
            errors++;
        end
        if (max_window < WINDOW) begin
            $display("ERROR: the read window never filled");
            errors++;
        end
        if (errors != 0)
            $fatal(1, "FAIL split_tb seed %0d: %0d errors", seed, errors);
        $display("PASS split_tb seed %0d: %0d requests", seed, request_seen);
        $finish;
    end

endmodule
