// ============================================================================
// rob_tb.sv : reorder buffer smoke test
// ============================================================================

`timescale 1ns / 1ps

module rob_tb;

    // ------------------------------------------------------------------------
    // Clock, reset and unit under test
    // ------------------------------------------------------------------------
    logic clk = 1'b0;
    logic reset = 1'b1;
    always #5 clk = ~clk;

    logic         link_down = 1'b0;
    logic         fence_done;
    logic         alloc_valid = 1'b0;
    logic [5:0]   alloc_slot = '0;
    logic [8:0]   alloc_start = '0;
    logic [9:0]   alloc_length = '0;
    logic         alloc_frame_last = 1'b0;
    logic [3:0]   alloc_queue = '0;
    logic         retire_free;
    logic         slot_complete;
    logic [9:0]   slot_complete_length;
    logic         reads_spread;
    logic         cpl_write_valid = 1'b0;
    logic         cpl_write_pool = 1'b0;
    logic [5:0]   cpl_write_slot = '0;
    logic [4:0]   cpl_write_word = '0;
    logic [127:0] cpl_write_data = '0;
    logic [15:0]  cpl_write_enable = '0;
    logic [15:0]  cpl_write_parity = '0;
    logic         cpl_piece_valid = 1'b0;
    logic         cpl_piece_pool = 1'b0;
    logic [5:0]   cpl_piece_slot = '0;
    logic [9:0]   cpl_piece_bytes = '0;
    logic [1:0]   cpl_piece_status = '0;
    logic         retire_valid;
    logic         retire_ready = 1'b0;
    logic [127:0] retire_data;
    logic [3:0]   retire_first_byte;
    logic [3:0]   retire_last_byte;
    logic         retire_slot_last;
    logic         retire_frame_last;
    logic         retire_error;
    logic         retire_parity_error;
    logic [3:0]   retire_queue;
    logic [23:0]  timeout_cycles = 24'd20000;
    logic         protocol_error;
    logic         completion_timeout;

    rob dut (.*);

    // ------------------------------------------------------------------------
    // Reference state
    // ------------------------------------------------------------------------
    localparam int MAX_PIECES = 64 * 40;

    int unsigned seed;
    int          timeout_limits [2] = '{50, 128};
    int unsigned random_state;
    int          errors;

    // ring as the splitter keeps it
    int ring_tail;
    int ring_head;
    int in_use;

    // Requests are kept by allocation number, because a slot can be allocated
    // again while the last words of its previous request are still in flight.
    localparam int HISTORY = 256;

    int          request_start   [HISTORY];
    int          request_length  [HISTORY];
    int          request_frame   [HISTORY];
    int          request_queue   [HISTORY];
    int          request_error   [HISTORY];
    int          request_left    [HISTORY];   // pieces not yet sent
    logic [7:0]  request_bytes   [HISTORY*512];
    logic        request_corrupt [HISTORY*512];

    // expected retirement order
    int order_head;
    int order_tail;
    int expected_word;

    // pieces waiting to be sent, by allocation number
    int pool_slot   [MAX_PIECES];
    int pool_offset [MAX_PIECES];
    int pool_bytes  [MAX_PIECES];
    int pool_status [MAX_PIECES];
    int pool_count;

    // piece being written
    int active;
    int active_slot;
    int active_request;
    int active_offset;
    int active_bytes;
    int active_status;
    int active_position;
    int corrupt_rate;

    // bytes of allocated requests not yet reported complete
    int window_bytes;
    int completes;
    int retired_since_clear;

    int retired_words;
    int retired_slots;
    int parity_words;
    int error_words;
    int flushes;
    int protocol_errors;
    int timeouts;
    int timeout_cycle;
    int timeout_checks;
    int cycle_count;
    int ready_percent;

    function automatic int random_range(int low, int high);
        random_range = low + int'($urandom % (high - low + 1));
    endfunction

    function automatic logic parity8(logic [7:0] value);
        parity8 = ^value;
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus helpers
    // ------------------------------------------------------------------------
    task automatic allocate(input int start, input int length, input int frame_last,
                            input int queue, input int failing);
        int request;
        int cuts;
        int offset;
        int bytes;
        request = order_tail % HISTORY;
        alloc_valid      = 1'b1;
        alloc_slot       = 6'(ring_tail % 64);
        alloc_start      = 9'(start);
        alloc_length     = 10'(length);
        alloc_frame_last = frame_last[0];
        alloc_queue      = 4'(queue);
        request_start[request]  = start;
        request_length[request] = length;
        request_frame[request]  = frame_last;
        request_queue[request]  = queue;
        request_error[request]  = failing;
        window_bytes += length;
        for (int i = start; i < start + length; i++) begin
            request_bytes[request*512 + i]   = 8'($urandom);
            request_corrupt[request*512 + i] = 1'b0;
        end
        ring_tail = (ring_tail + 1) % 128;
        in_use++;
        order_tail++;

        // random cuts; a failing request never sends its last piece, and sends
        // the error after the pieces it does send
        cuts = 0;
        offset = 0;
        while (offset < length) begin
            bytes = random_range(1, length - offset);
            if ($urandom % 3 == 0) bytes = random_range(1, (length - offset) < 20 ? length - offset : 20);
            if (!failing || ($urandom % 2 == 0 && offset + bytes < length)) begin
                pool_slot[pool_count]   = request;
                pool_offset[pool_count] = offset;
                pool_bytes[pool_count]  = bytes;
                pool_status[pool_count] = 0;
                pool_count++;
                cuts++;
            end
            offset += bytes;
        end
        request_left[request] = cuts;
        if (failing && cuts == 0) begin
            pool_slot[pool_count]   = request;
            pool_offset[pool_count] = 0;
            pool_bytes[pool_count]  = 0;
            pool_status[pool_count] = random_range(1, 3);
            pool_count++;
        end
    endtask

    task automatic pick_piece();
        int index;
        int tries;
        active = 0;
        if (pool_count == 0) return;
        for (tries = 0; tries < 8 && !active; tries++) begin
            index = random_range(0, pool_count - 1);
            active         = 1;
            active_request = pool_slot[index];
            active_slot    = active_request % 64;
            active_offset = pool_offset[index];
            active_bytes  = pool_bytes[index];
            active_status = pool_status[index];
            pool_count--;
            pool_slot[index]   = pool_slot[pool_count];
            pool_offset[index] = pool_offset[pool_count];
            pool_bytes[index]  = pool_bytes[pool_count];
            pool_status[index] = pool_status[pool_count];
        end
        active_position = request_start[active_request] + active_offset;
    endtask

    // One cycle of completion traffic: one write, and the piece event with the
    // last write of the piece.
    task automatic drive_completion();
        int word;
        int lane;
        int stop;
        int bit_index;
        cpl_write_valid = 1'b0;
        cpl_piece_valid = 1'b0;
        cpl_write_pool  = 1'b0;
        cpl_piece_pool  = 1'b0;
        if (!active) begin
            if ($urandom % 4 == 0) return;
            pick_piece();
            if (!active) return;
        end
        if (active_status != 0) begin
            cpl_piece_valid  = 1'b1;
            cpl_piece_slot   = 6'(active_slot);
            cpl_piece_bytes  = 10'd0;
            cpl_piece_status = 2'(active_status);
            active = 0;
            return;
        end
        word = active_position / 16;
        stop = request_start[active_request] + active_offset + active_bytes;
        cpl_write_valid  = 1'b1;
        cpl_write_slot   = 6'(active_slot);
        cpl_write_word   = 5'(word);
        cpl_write_enable = '0;
        cpl_write_data   = 128'($urandom) << 64 | 128'($urandom);
        cpl_write_parity = 16'($urandom);
        for (lane = 0; lane < 16; lane++) begin
            if (word * 16 + lane >= active_position && word * 16 + lane < stop) begin
                cpl_write_enable[lane]         = 1'b1;
                cpl_write_data[8*lane +: 8]    = request_bytes[active_request*512 + word*16 + lane];
                cpl_write_parity[lane]         = parity8(request_bytes[active_request*512 + word*16 + lane]);
                if (corrupt_rate != 0 && $urandom % corrupt_rate == 0 && !request_error[active_request]) begin
                    bit_index = random_range(0, 7);
                    cpl_write_data[8*lane + bit_index] = ~cpl_write_data[8*lane + bit_index];
                    request_corrupt[active_request*512 + word*16 + lane] = 1'b1;
                end
            end
        end
        active_position = (word + 1) * 16;
        if (active_position >= stop) begin
            cpl_piece_valid  = 1'b1;
            cpl_piece_slot   = 6'(active_slot);
            cpl_piece_bytes  = 10'(active_bytes);
            cpl_piece_status = 2'd0;
            request_left[active_request]--;
            if (request_left[active_request] == 0 && request_error[active_request]) begin
                pool_slot[pool_count]   = active_request;
                pool_offset[pool_count] = 0;
                pool_bytes[pool_count]  = 0;
                pool_status[pool_count] = random_range(1, 3);
                pool_count++;
            end
            active = 0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Retirement checker
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!reset && retire_free) begin
            ring_head = (ring_head + 1) % 128;
            in_use--;
        end
        if (!reset && protocol_error) protocol_errors++;
        if (!reset && slot_complete && !link_down) begin
            window_bytes -= slot_complete_length;
            completes++;
        end
        if (!reset && completion_timeout) begin
            timeouts++;
            timeout_cycle = cycle_count;
        end
        if (!reset && retire_valid && retire_ready) begin
            int slot;
            int first_word;
            int last_word;
            int end_position;
            logic expect_parity;
            if (order_head == order_tail) begin
                $display("ERROR %0t: word retired with no slot expected", $time);
                errors++;
            end else begin
                slot = order_head % HISTORY;
                end_position = request_start[slot] + request_length[slot] - 1;
                first_word = request_start[slot] / 16;
                last_word  = end_position / 16;
                if (expected_word < first_word) expected_word = first_word;
                expect_parity = 1'b0;
                for (int lane = 0; lane < 16; lane++) begin
                    int position;
                    position = expected_word * 16 + lane;
                    if (position >= request_start[slot] && position <= end_position) begin
                        if (!request_error[slot] && request_corrupt[slot*512 + position])
                            expect_parity = 1'b1;
                        if (!request_error[slot] && !request_corrupt[slot*512 + position] &&
                            retire_data[8*lane +: 8] !== request_bytes[slot*512 + position]) begin
                            $display("ERROR %0t: request %0d word %0d lane %0d data %h expected %h",
                                     $time, slot, expected_word, lane, retire_data[8*lane +: 8],
                                     request_bytes[slot*512 + position]);
                            errors++;
                        end
                    end
                end
                if (retire_first_byte !== 4'(expected_word == first_word ? request_start[slot] % 16 : 0) ||
                    retire_last_byte !== 4'(expected_word == last_word ? end_position % 16 : 15) ||
                    retire_slot_last !== (expected_word == last_word) ||
                    retire_frame_last !== (expected_word == last_word && request_frame[slot] != 0) ||
                    retire_error !== 1'(request_error[slot]) ||
                    retire_parity_error !== expect_parity ||
                    retire_queue !== 4'(request_queue[slot])) begin
                    $display("ERROR %0t: request %0d word %0d flags first %0d last %0d slot_last %b frame_last %b error %b parity %b queue %0d",
                             $time, slot, expected_word, retire_first_byte, retire_last_byte,
                             retire_slot_last, retire_frame_last, retire_error,
                             retire_parity_error, retire_queue);
                    errors++;
                end
                retired_words++;
                if (retire_parity_error) parity_words++;
                if (retire_error) error_words++;
                if (expected_word == last_word) begin
                    order_head++;
                    expected_word = 0;
                    retired_slots++;
                    retired_since_clear++;
                    if (completes < retired_since_clear) begin
                        $display("ERROR %0t: request %0d retired before slot_complete", $time, slot);
                        errors++;
                    end
                end else begin
                    expected_word++;
                end
            end
        end
        cycle_count++;
    end

    // ------------------------------------------------------------------------
    // Partly received reads
    // ------------------------------------------------------------------------
    // The piece stage registers slot_complete PIECE_STAGE edges after the
    // edge that takes the piece event. The count follows one edge after the
    // piece stage and reads_spread one edge after the count.
    localparam int PIECE_STAGE  = 2;
    localparam int SPREAD_DELAY = PIECE_STAGE + 2;
    localparam int SPREAD_READS = 8;

    localparam int SLOT_FREE     = 0;
    localparam int SLOT_EMPTY    = 1;
    localparam int SLOT_PARTLY   = 2;
    localparam int SLOT_COMPLETE = 3;

    int spread_state    [64];
    int spread_received [64];
    int spread_length   [64];
    int partly_count;
    int partly_line     [SPREAD_DELAY+2];
    int complete_line   [PIECE_STAGE+2];

    int partly_peak;
    int traffic_spread_cycles;
    int traffic_spread_rises;
    int spread_cycles;
    int spread_rises;
    int spread_falls;
    int spread_messages;
    logic spread_seen;

    logic [8*40-1:0]   spread_case;

    task automatic count_error();
        errors++;
    endtask

    task automatic clear_spread();
        for (int s = 0; s < 64; s++) begin
            spread_state[s]    = SLOT_FREE;
            spread_received[s] = 0;
            spread_length[s]   = 0;
        end
        partly_count = 0;
        foreach (partly_line[k]) partly_line[k] = 0;
        foreach (complete_line[k]) complete_line[k] = 0;
    endtask

    always @(posedge clk) begin
        int slot;
        int sum;
        int completed;
        logic expected;
        if (reset) begin
            clear_spread();
        end else begin
            // piece taken at this edge
            completed = 0;
            if (!link_down && cpl_piece_valid && !cpl_piece_pool) begin
                slot = cpl_piece_slot;
                if (spread_state[slot] == SLOT_EMPTY || spread_state[slot] == SLOT_PARTLY) begin
                    sum = spread_received[slot] + cpl_piece_bytes;
                    if (cpl_piece_status != 0 || sum == spread_length[slot]) begin
                        if (spread_state[slot] == SLOT_PARTLY) partly_count--;
                        spread_state[slot] = SLOT_COMPLETE;
                        completed = 1;
                    end else if (sum > 0 && sum < spread_length[slot]) begin
                        if (spread_state[slot] == SLOT_EMPTY) partly_count++;
                        spread_state[slot]    = SLOT_PARTLY;
                        spread_received[slot] = sum;
                    end
                end
            end
            if (!link_down && alloc_valid) begin
                spread_state[alloc_slot]    = SLOT_EMPTY;
                spread_received[alloc_slot] = 0;
                spread_length[alloc_slot]   = alloc_length;
            end
            if (partly_count > partly_peak) partly_peak = partly_count;

            for (int k = SPREAD_DELAY + 1; k > 0; k--) partly_line[k] = partly_line[k-1];
            for (int k = PIECE_STAGE + 1; k > 0; k--) complete_line[k] = complete_line[k-1];
            partly_line[0]   = partly_count;
            complete_line[0] = completed;

            // outputs of the edge before
            expected = partly_line[SPREAD_DELAY+1] >= SPREAD_READS;
            if (reads_spread !== expected || slot_complete !== 1'(complete_line[PIECE_STAGE+1])) begin
                if (spread_messages < 20)
                    $display("%s %0t: %0s: reads_spread %b expected %b (%0d partly received %0d edges before), slot_complete %b expected %0d",
                             "ERROR", $time, spread_case, reads_spread, expected,
                             partly_line[SPREAD_DELAY+1], SPREAD_DELAY + 1, slot_complete,
                             complete_line[PIECE_STAGE+1]);
                spread_messages++;
                count_error();
            end
            if (reads_spread === 1'b1) spread_cycles++;
            if (reads_spread === 1'b1 && !spread_seen) spread_rises++;
            if (reads_spread === 1'b0 && spread_seen) spread_falls++;
            spread_seen = reads_spread === 1'b1;

            // A link down empties the piece stages and the count at this edge.
            if (link_down) clear_spread();
        end
    end

    // ------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------
    task automatic clear_model();
        ring_tail = 0;
        ring_head = 0;
        in_use = 0;
        order_head = 0;
        order_tail = 0;
        expected_word = 0;
        pool_count = 0;
        active = 0;
        window_bytes = 0;
        completes = 0;
        retired_since_clear = 0;
    endtask

    task automatic step();
        @(posedge clk);
        #1;
        alloc_valid = 1'b0;
        link_down   = 1'b0;
    endtask

    task automatic random_start(output int start, output int length);
        case ($urandom % 4)
            0: begin start = random_range(0, 511); length = random_range(1, 512 - start); end
            1: begin start = 0; length = 512; end
            2: begin start = random_range(0, 511); length = random_range(1, (512 - start) < 16 ? 512 - start : 16); end
            default: begin start = 16 * random_range(0, 31) + random_range(0, 15);
                           length = random_range(1, (512 - start) < 100 ? 512 - start : 100); end
        endcase
    endtask

    task automatic traffic(input int slots, input int flush_after);
        int allocated;
        int start;
        int length;
        int cycles;
        allocated = 0;
        cycles = 0;
        while ((allocated < slots || order_head != order_tail) && cycles < 400000) begin
            // pieces of a request follow its allocation by at least a cycle
            retire_ready = ($urandom % 100) < ready_percent;
            drive_completion();
            if (allocated < slots && in_use < 64 && $urandom % 3 != 0) begin
                random_start(start, length);
                allocate(start, length, $urandom % 3 == 0, random_range(0, 15), $urandom % 12 == 0);
                allocated++;
            end
            if (flush_after != 0 && allocated == flush_after && order_head != order_tail) begin
                link_down = 1'b1;
                cpl_write_valid = 1'b0;
                cpl_piece_valid = 1'b0;
                alloc_valid = 1'b0;
                step();
                cpl_write_valid = 1'b0;
                cpl_piece_valid = 1'b0;
                clear_model();
                @(posedge clk);
                if (retire_valid) begin
                    $display("ERROR %0t: retire stream not dropped at link down", $time);
                    errors++;
                end
                #1;
                repeat (2) @(posedge clk);
                #1;
                if (!fence_done) begin
                    $display("ERROR %0t: fence_done low three cycles after link down", $time);
                    errors++;
                end
                flush_after = 0;
                flushes++;
                allocated = 0;
                slots = slots / 2;
            end
            step();
            cycles++;
        end
        cpl_write_valid = 1'b0;
        cpl_piece_valid = 1'b0;
        if (order_head != order_tail) begin
            $display("ERROR %0t: traffic did not drain, %0d slots left", $time, order_tail - order_head);
            errors++;
        end
        repeat (4) step();
        if (window_bytes != 0) begin
            $display("ERROR %0t: slot_complete lengths leave %0d bytes outstanding after the drain",
                     $time, window_bytes);
            errors++;
        end
    endtask

    // Single-word slots all complete before the head: one word per cycle.
    task automatic no_bubble(input int slots, input int words);
        int gaps;
        int run;
        int seen;
        retire_ready = 1'b1;
        corrupt_rate = 0;
        for (int n = 0; n < slots; n++) begin
            allocate(16 * random_range(0, 31 - words + 1) + (words == 1 ? random_range(0, 15) : 0),
                     words == 1 ? 1 : 16 * words, n % 5 == 4, n % 16, 0);
            step();
        end
        // complete every slot but the first, in random order
        pool_count = 0;
        for (int n = slots - 1; n >= 1; n--) begin
            int request;
            request = (order_tail - slots + n) % HISTORY;
            pool_slot[pool_count]   = request;
            pool_offset[pool_count] = 0;
            pool_bytes[pool_count]  = request_length[request];
            pool_status[pool_count] = 0;
            pool_count++;
        end
        while (pool_count != 0 || active) begin
            drive_completion();
            step();
        end
        cpl_write_valid = 1'b0;
        cpl_piece_valid = 1'b0;
        repeat (10) step();
        if (retire_valid) begin
            $display("ERROR %0t: retired before the head slot completed", $time);
            errors++;
        end
        pool_slot[0]   = (order_tail - slots) % HISTORY;
        pool_offset[0] = 0;
        pool_bytes[0]  = request_length[pool_slot[0]];
        pool_status[0] = 0;
        pool_count = 1;
        while (pool_count != 0 || active) begin
            drive_completion();
            step();
        end
        cpl_write_valid = 1'b0;
        cpl_piece_valid = 1'b0;
        gaps = 0;
        run = 0;
        seen = 0;
        for (int cycle = 0; cycle < 40 + slots * words * 2 && seen < slots * words; cycle++) begin
            @(posedge clk);
            if (retire_valid) begin
                seen++;
                run++;
            end else if (seen != 0) begin
                gaps++;
            end
            #1;
        end
        if (gaps != 0 || seen != slots * words) begin
            $display("ERROR %0t: %0d words of %0d-word slots retired with %0d bubbles",
                     $time, seen, words, gaps);
            errors++;
        end else begin
            $display("no bubble: %0d slots of %0d word(s) retired in %0d consecutive cycles",
                     slots, words, run);
        end
        repeat (5) step();
    endtask

    // Nothing that the ROB held before a link down may leave it afterwards: from
    // the cycle after link_down, slot_complete, retire_free, retire_valid and
    // protocol_error stay low until the next allocation.
    task automatic quiet_after_fence(input logic [8*64-1:0] what);
        for (int cycle = 1; cycle <= 8; cycle++) begin
            @(posedge clk);
            if (slot_complete || retire_free || retire_valid || protocol_error) begin
                $display("ERROR %0t: %0s: cycle %0d after link_down slot_complete %b retire_free %b retire_valid %b protocol_error %b",
                         $time, what, cycle, slot_complete, retire_free, retire_valid, protocol_error);
                errors++;
            end
            #1;
        end
    endtask

    task automatic fence_clean();
        link_down = 1'b1;
        step();
        clear_model();
        repeat (3) step();
    endtask

    // Write one whole 512-byte slot, its piece event with the last word.
    task automatic write_whole_slot(input int request, input int trail);
        for (int word = 0; word < 32; word++) begin
            cpl_write_valid  = 1'b1;
            cpl_write_pool   = 1'b0;
            cpl_write_slot   = 6'(request % 64);
            cpl_write_word   = 5'(word);
            cpl_write_enable = 16'hFFFF;
            for (int lane = 0; lane < 16; lane++) begin
                cpl_write_data[8*lane +: 8] = request_bytes[request*512 + 16*word + lane];
                cpl_write_parity[lane]      = parity8(request_bytes[request*512 + 16*word + lane]);
            end
            cpl_piece_valid  = word == 31;
            cpl_piece_pool   = 1'b0;
            cpl_piece_slot   = 6'(request % 64);
            cpl_piece_bytes  = 10'd512;
            cpl_piece_status = 2'd0;
            if (word == 31 && trail == 0) link_down = 1'b1;
            step();
        end
        cpl_write_valid = 1'b0;
        cpl_piece_valid = 1'b0;
    endtask

    // The last piece of a slot reaches the ROB lead cycles before link_down, and
    // the ROB retires whole slots for a given number of cycles before it.
    task automatic fence_sweep();
        int request;
        for (int lead = 0; lead <= 4; lead++) begin
            fence_clean();
            retire_ready = 1'b0;
            request = order_tail % HISTORY;
            allocate(0, 512, 1, 2, 0);
            pool_count = 0;
            step();
            step();
            write_whole_slot(request, lead);
            if (lead != 0) begin
                repeat (lead - 1) step();
                link_down = 1'b1;
                step();
            end
            clear_model();
            quiet_after_fence("slot completed before the fence");
        end
        for (int streamed = 0; streamed <= 40; streamed++) begin
            fence_clean();
            retire_ready = 1'b0;
            for (int n = 0; n < 2; n++) begin
                request = order_tail % HISTORY;
                allocate(0, 512, n, 5, 0);
                pool_count = 0;
                step();
                step();
                write_whole_slot(request, 1);
            end
            retire_ready = 1'b1;
            repeat (streamed) step();
            link_down = 1'b1;
            step();
            clear_model();
            quiet_after_fence("slots retiring at the fence");
        end
        retire_ready = 1'b1;
        fence_clean();
    endtask

    // A one-word slot and its piece event in the same cycle.
    task automatic drive_word_slot(input int request);
        cpl_write_valid  = 1'b1;
        cpl_write_pool   = 1'b0;
        cpl_write_slot   = 6'(request % 64);
        cpl_write_word   = 5'd0;
        cpl_write_enable = 16'hFFFF;
        for (int lane = 0; lane < 16; lane++) begin
            cpl_write_data[8*lane +: 8] = request_bytes[request*512 + lane];
            cpl_write_parity[lane]      = parity8(request_bytes[request*512 + lane]);
        end
        cpl_piece_valid  = 1'b1;
        cpl_piece_pool   = 1'b0;
        cpl_piece_slot   = 6'(request % 64);
        cpl_piece_bytes  = 10'd16;
        cpl_piece_status = 2'd0;
    endtask

    // Timeout cases: a clean start with one one-word slot allocated
    task automatic timeout_start(input int limit, output int request, output int allocated_at);
        fence_clean();
        timeout_cycles = 24'(limit);
        retire_ready = 1'b1;
        repeat (2) step();
        timeouts = 0;
        request = order_tail % HISTORY;
        allocated_at = cycle_count;
        timeout_cycle = allocated_at - 1;
        allocate(0, 16, 1, 3, 0);
    endtask

    // Cycles first to last, with the request's piece in cycle piece_delay
    task automatic timeout_run(input int request, input int first, input int last,
                               input int piece_delay);
        for (int cycle = first; cycle <= last; cycle++) begin
            step();
            cpl_write_valid = 1'b0;
            cpl_piece_valid = 1'b0;
            if (cycle == piece_delay) drive_word_slot(request);
        end
    endtask

    // One slot, the oldest from its allocation, completed piece_delay cycles
    // after its alloc_valid or never (0). The timeout must come exactly limit + 4
    // cycles after alloc_valid, and only if the piece came limit cycles after it
    // or later.
    task automatic timeout_at_head(input int limit, input int piece_delay);
        int request;
        int allocated_at;
        int expected;
        timeout_start(limit, request, allocated_at);
        pool_count = 0;
        timeout_run(request, 1, limit + 12, piece_delay);
        expected = piece_delay == 0 || piece_delay >= limit;
        if (timeouts != expected ||
            (expected && timeout_cycle != allocated_at + limit + 4)) begin
            $display("ERROR %0t: limit %0d, piece %0d cycles after alloc_valid: %0d timeouts, last %0d cycles after alloc_valid, expected %0d at %0d",
                     $time, limit, piece_delay, timeouts, timeout_cycle - allocated_at,
                     expected, limit + 4);
            errors++;
        end
        timeout_checks++;
    endtask

    // Two slots, the first completed near its expiry. The second must count
    // its own limit from then on, so exactly one timeout comes, no sooner than
    // limit cycles after the first slot's piece.
    task automatic timeout_next_head(input int limit, input int piece_delay);
        int request;
        int allocated_at;
        int piece_at;
        timeout_start(limit, request, allocated_at);
        piece_at = allocated_at + piece_delay;
        step();
        allocate(0, 16, 1, 4, 0);
        pool_count = 0;
        timeout_run(request, 2, piece_delay + limit + 12, piece_delay);
        if (timeouts != 1 || timeout_cycle < piece_at + limit ||
            timeout_cycle > piece_at + limit + 10) begin
            $display("ERROR %0t: limit %0d, head completed %0d cycles after alloc_valid: %0d timeouts, last %0d cycles after its piece",
                     $time, limit, piece_delay, timeouts, timeout_cycle - piece_at);
            errors++;
        end
        timeout_checks++;
    endtask

    task automatic expect_protocol_error(input logic [8*48-1:0] what);
        int count_before;
        count_before = protocol_errors;
        repeat (6) step();
        if (protocol_errors == count_before) begin
            $display("ERROR %0t: no protocol_error for %0s", $time, what);
            errors++;
        end
        link_down = 1'b1;
        step();
        clear_model();
        repeat (3) step();
        protocol_errors = 0;
    endtask

    // ------------------------------------------------------------------------
    // Partly received cases
    // ------------------------------------------------------------------------
    // One piece of a request, a word per cycle with the piece event on the
    // last word. An error or a zero-length piece is the event alone.
    task automatic send_piece(input int request, input int offset, input int bytes,
                              input int status);
        int position;
        int stop;
        int word;
        cpl_write_pool = 1'b0;
        cpl_piece_pool = 1'b0;
        if (status != 0 || bytes == 0) begin
            cpl_write_valid  = 1'b0;
            cpl_piece_valid  = 1'b1;
            cpl_piece_slot   = 6'(request % 64);
            cpl_piece_bytes  = 10'd0;
            cpl_piece_status = 2'(status);
            step();
            cpl_piece_valid = 1'b0;
            return;
        end
        position = request_start[request] + offset;
        stop     = position + bytes;
        while (position < stop) begin
            word = position / 16;
            cpl_write_valid  = 1'b1;
            cpl_write_slot   = 6'(request % 64);
            cpl_write_word   = 5'(word);
            cpl_write_enable = '0;
            for (int lane = 0; lane < 16; lane++)
                if (word * 16 + lane >= position && word * 16 + lane < stop) begin
                    cpl_write_enable[lane]      = 1'b1;
                    cpl_write_data[8*lane +: 8] = request_bytes[request*512 + word*16 + lane];
                    cpl_write_parity[lane]      = parity8(request_bytes[request*512 + word*16 + lane]);
                end
            position = (word + 1) * 16;
            cpl_piece_valid  = position >= stop;
            cpl_piece_slot   = 6'(request % 64);
            cpl_piece_bytes  = 10'(bytes);
            cpl_piece_status = 2'd0;
            step();
        end
        cpl_write_valid = 1'b0;
        cpl_piece_valid = 1'b0;
    endtask

    // Called in the cycle after a piece event, with nothing else sent until
    // reads_spread has had time to move.
    task automatic expect_spread_after_piece(input logic value, input logic [8*48-1:0] what);
        for (int edge_count = 1; edge_count <= SPREAD_DELAY; edge_count++) begin
            step();
            if (reads_spread !== (edge_count == SPREAD_DELAY ? value : !value)) begin
                $display("%s %0t: %0s: %0s: reads_spread %b %0d edges after the piece event, expected %b from edge %0d",
                         "ERROR", $time, spread_case, what, reads_spread,
                         edge_count, value, SPREAD_DELAY);
                count_error();
            end
        end
    endtask

    task automatic expect_spread_hold(input logic value, input int cycles, input logic [8*48-1:0] what);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            step();
            if (reads_spread !== value) begin
                $display("%s %0t: %0s: %0s: reads_spread %b, expected %b", "ERROR",
                         $time, spread_case, what, reads_spread, value);
                count_error();
            end
        end
    endtask

    task automatic spread_start(input logic [8*40-1:0] what);
        fence_clean();
        retire_ready = 1'b1;
        corrupt_rate = 0;
        spread_case  = what;
        partly_peak  = 0;
        spread_messages = 0;
    endtask

    // Requests of 512 bytes, allocated back to back with no piece queued.
    task automatic spread_allocate(input int count, input int failing, output int first);
        first = order_tail;
        for (int n = 0; n < count; n++) begin
            allocate(0, 512, n % 4 == 3, n % 16, failing);
            step();
        end
        pool_count = 0;
    endtask

    task automatic spread_drain();
        int cycles;
        cycles = 0;
        while (order_head != order_tail && cycles < 2000) begin
            step();
            cycles++;
        end
        if (order_head != order_tail) begin
            $display("ERROR %0t: %0s: %0d requests did not retire", $time, spread_case,
                     order_tail - order_head);
            errors++;
        end
        repeat (SPREAD_DELAY + 2) step();
    endtask

    // Single-piece reads, error completions among them, never count.
    task automatic spread_single_pieces();
        int first;
        int start;
        int length;
        int order [16];
        int swap;
        int other;
        spread_start("single-piece reads");
        first = order_tail;
        for (int n = 0; n < 16; n++) begin
            if (n == 0) begin start = 0; length = 512; end
            else if (n == 1) begin start = 511; length = 1; end
            else random_start(start, length);
            allocate(start, length, n % 4 == 3, n, n % 3 == 2);
            order[n] = n;
            step();
        end
        pool_count = 0;
        for (int n = 15; n > 0; n--) begin
            other = random_range(0, n);
            swap = order[n];
            order[n] = order[other];
            order[other] = swap;
        end

        // a descriptor piece for a slot of the port first
        cpl_piece_valid  = 1'b1;
        cpl_piece_pool   = 1'b1;
        cpl_piece_slot   = 6'(first % 64);
        cpl_piece_bytes  = 10'd4;
        cpl_piece_status = 2'd0;
        step();
        cpl_piece_valid = 1'b0;
        cpl_piece_pool  = 1'b0;

        for (int n = 0; n < 16; n++) begin
            int request;
            request = (first + order[n]) % HISTORY;
            if (request_error[request])
                send_piece(request, 0, 0, random_range(1, 3));
            else
                send_piece(request, 0, request_length[request], 0);
        end
        expect_spread_hold(1'b0, 8, "16 single-piece reads complete");
        if (partly_peak != 0) begin
            $display("ERROR %0t: %0s: model counted %0d", $time, spread_case, partly_peak);
            errors++;
        end
        spread_drain();
    endtask

    // Seven reads held partly received, and an eighth counted from its first
    // piece to its last, the middle pieces back to back and spaced out.
    task automatic spread_first_to_last();
        int first;
        int eighth;
        spread_start("first piece to last piece");
        spread_allocate(8, 0, first);
        for (int n = 0; n < 7; n++) send_piece((first + n) % HISTORY, 0, 16 * (n + 1), 0);
        expect_spread_hold(1'b0, SPREAD_DELAY + 2, "seven reads partly received");

        eighth = (first + 7) % HISTORY;
        send_piece(eighth, 0, 16, 0);
        expect_spread_after_piece(1'b1, "first piece of the eighth read");
        for (int piece = 1; piece < 7; piece++) send_piece(eighth, 16 * piece, 16, 0);
        send_piece(eighth, 112, 0, 0);
        expect_spread_hold(1'b1, SPREAD_DELAY + 2, "middle pieces back to back");
        for (int piece = 0; piece < 3; piece++) begin
            send_piece(eighth, 112 + 100 * piece, 100, 0);
            expect_spread_hold(1'b1, 3, "middle pieces spaced out");
        end
        send_piece(eighth, 412, 100, 0);
        expect_spread_after_piece(1'b0, "last piece of the eighth read");

        for (int n = 0; n < 7; n++)
            send_piece((first + n) % HISTORY, 16 * (n + 1), 512 - 16 * (n + 1), 0);
        expect_spread_hold(1'b0, SPREAD_DELAY + 2, "every read complete");
        spread_drain();
    endtask

    // Error completions after data end the count, as a last piece does.
    task automatic spread_error_after_data();
        int first;
        int extra;
        spread_start("error completion after data");
        spread_allocate(8, 1, first);
        for (int n = 0; n < 7; n++) send_piece((first + n) % HISTORY, 0, 32, 0);
        send_piece((first + 7) % HISTORY, 0, 32, 0);
        expect_spread_after_piece(1'b1, "eighth read partly received");
        send_piece(first % HISTORY, 0, 0, 2);
        expect_spread_after_piece(1'b0, "error after data of the first read");

        // an error as the only piece of a read does not count
        spread_allocate(1, 1, extra);
        send_piece(extra % HISTORY, 0, 0, 1);
        expect_spread_hold(1'b0, SPREAD_DELAY + 2, "error as the only piece");

        spread_allocate(1, 1, extra);
        send_piece(extra % HISTORY, 0, 48, 0);
        expect_spread_after_piece(1'b1, "another read partly received");
        send_piece((first + 1) % HISTORY, 32, 16, 0);
        send_piece((first + 1) % HISTORY, 0, 0, 3);
        expect_spread_after_piece(1'b0, "error after two data pieces");
        for (int n = 2; n < 8; n++) send_piece((first + n) % HISTORY, 0, 0, 1 + n % 3);
        send_piece(extra % HISTORY, 0, 0, 2);
        expect_spread_hold(1'b0, SPREAD_DELAY + 2, "every read ended by an error");
        spread_drain();
    endtask

    // The flag rises with the eighth read partly received and falls when one
    // of eight completes.
    task automatic spread_threshold();
        int first;
        int faults_before;
        spread_start("eight reads partly received");
        spread_allocate(9, 0, first);
        for (int n = 0; n < 7; n++) begin
            send_piece((first + n) % HISTORY, 0, 64, 0);
            expect_spread_hold(1'b0, SPREAD_DELAY + 1, "fewer than eight partly received");
        end
        send_piece((first + 7) % HISTORY, 0, 64, 0);
        expect_spread_after_piece(1'b1, "eight partly received");
        send_piece((first + 8) % HISTORY, 0, 64, 0);
        expect_spread_hold(1'b1, SPREAD_DELAY + 2, "nine partly received");
        send_piece((first + 3) % HISTORY, 64, 448, 0);
        expect_spread_hold(1'b1, SPREAD_DELAY + 2, "one of nine complete");
        send_piece((first + 5) % HISTORY, 64, 448, 0);
        expect_spread_after_piece(1'b0, "two of nine complete");
        // a piece for a complete read is a protocol error and is not counted
        faults_before = protocol_errors;
        send_piece((first + 3) % HISTORY, 64, 16, 0);
        expect_spread_hold(1'b0, SPREAD_DELAY + 2, "a piece after completion");
        if (protocol_errors == faults_before) begin
            $display("ERROR %0t: %0s: no protocol_error for a piece after completion", $time, spread_case);
            errors++;
        end
        fence_clean();
        protocol_errors = 0;
    endtask

    // A link down clears the count, and pieces in flight at it are lost.
    task automatic spread_link_down();
        int first;
        spread_start("link down");
        spread_allocate(10, 0, first);
        for (int n = 0; n < 10; n++) send_piece((first + n) % HISTORY, 0, 128, 0);
        expect_spread_hold(1'b1, SPREAD_DELAY + 2, "ten partly received");
        link_down = 1'b1;
        step();
        clear_model();
        if (reads_spread !== 1'b0) begin
            $display("ERROR %0t: %0s: reads_spread %b after the link down edge", $time, spread_case,
                     reads_spread);
            errors++;
        end
        expect_spread_hold(1'b0, 8, "after link down");

        spread_allocate(8, 0, first);
        for (int n = 0; n < 7; n++) send_piece((first + n) % HISTORY, 0, 128, 0);
        expect_spread_hold(1'b0, SPREAD_DELAY + 2, "seven partly received after link down");
        send_piece((first + 7) % HISTORY, 0, 128, 0);
        expect_spread_after_piece(1'b1, "eight partly received after link down");
        for (int n = 0; n < 8; n++) send_piece((first + n) % HISTORY, 128, 384, 0);
        expect_spread_hold(1'b0, SPREAD_DELAY + 2, "every read complete after link down");
        spread_drain();

        // eighth first piece, lead edges before the link down
        for (int lead = 0; lead <= SPREAD_DELAY + 1; lead++) begin
            spread_start("link down behind the eighth piece");
            spread_allocate(8, 0, first);
            for (int n = 0; n < 7; n++) send_piece((first + n) % HISTORY, 0, 256, 0);
            repeat (SPREAD_DELAY) step();
            cpl_piece_valid  = 1'b1;
            cpl_piece_pool   = 1'b0;
            cpl_piece_slot   = 6'((first + 7) % 64);
            cpl_piece_bytes  = 10'd256;
            cpl_piece_status = 2'd0;
            if (lead == 0) link_down = 1'b1;
            step();
            cpl_piece_valid = 1'b0;
            for (int cycle = 1; cycle <= lead; cycle++) begin
                if (cycle == lead) link_down = 1'b1;
                step();
            end
            clear_model();
            if (lead <= SPREAD_DELAY)
                expect_spread_hold(1'b0, 8, "piece lost at the link down");
            else
                repeat (8) step();
        end
        fence_clean();
    endtask

    // Spec. 4.4: an OK piece of length 0 has no effect, so it must not open a
    // read, and the read's first data piece opens it once.
    task automatic spread_zero_piece();
        int first;
        spread_start("ok_zero_piece");
        spread_allocate(8, 0, first);
        for (int n = 0; n < 7; n++) send_piece((first + n) % HISTORY, 0, 16, 0);
        send_piece((first + 7) % HISTORY, 0, 0, 0);
        expect_spread_hold(1'b0, SPREAD_DELAY + 2, "OK piece of length 0 on a fresh read");
        send_piece((first + 7) % HISTORY, 0, 16, 0);
        expect_spread_after_piece(1'b1, "eighth read partly received");
        send_piece(first % HISTORY, 16, 496, 0);
        send_piece((first + 1) % HISTORY, 16, 496, 0);
        expect_spread_hold(1'b0, SPREAD_DELAY + 2, "two of eight complete");
        fence_clean();
        repeat (SPREAD_DELAY + 2) step();
    endtask

    task automatic spread_cases();
        spread_single_pieces();
        spread_first_to_last();
        spread_error_after_data();
        spread_threshold();
        spread_link_down();
        spread_zero_piece();
        spread_case = "traffic";
        spread_messages = 0;
    endtask

    // A hung handshake fails the test instead of running forever.
    initial begin
        #5ms;
        $fatal(1, "FAIL rob_tb: time limit reached");
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        random_state = seed;
        void'($urandom(random_state));
        errors = 0;
        retired_words = 0;
        retired_slots = 0;
        parity_words = 0;
        error_words = 0;
        flushes = 0;
        protocol_errors = 0;
        timeouts = 0;
        cycle_count = 0;
        corrupt_rate = 0;
        ready_percent = 100;
        spread_case = "traffic";
        spread_messages = 0;
        partly_peak = 0;
        spread_cycles = 0;
        spread_rises = 0;
        spread_falls = 0;
        spread_seen = 1'b0;
        clear_model();

        repeat (4) @(posedge clk);
        #1 reset = 1'b0;
        repeat (4) step();
        if (!fence_done) begin
            $display("ERROR: fence_done low after reset");
            errors++;
        end

        // random traffic, full rate, then with backpressure, parity faults and a flush
        traffic(600, 0);
        ready_percent = 60;
        corrupt_rate = 400;
        traffic(1200, 500);
        corrupt_rate = 0;
        ready_percent = 100;
        if (protocol_errors != 0 || timeouts != 0) begin
            $display("ERROR: %0d protocol errors and %0d timeouts in clean traffic",
                     protocol_errors, timeouts);
            errors++;
        end
        $display("traffic: %0d slots, %0d words retired, %0d error words, %0d parity words, %0d flushes",
                 retired_slots, retired_words, error_words, parity_words, flushes);
        if (error_words == 0 || parity_words == 0 || flushes != 1) begin
            $display("ERROR: traffic did not cover error slots, parity faults and a flush");
            errors++;
        end
        $display("traffic: at most %0d reads partly received, reads_spread high in %0d of %0d cycles, %0d rises, %0d falls",
                 partly_peak, spread_cycles, cycle_count, spread_rises, spread_falls);
        if (partly_peak <= SPREAD_READS || spread_rises == 0 || spread_falls == 0) begin
            $display("ERROR: traffic did not take reads_spread across its threshold");
            errors++;
        end

        // back-to-back slots
        no_bubble(40, 1);
        no_bubble(20, 2);

        // protocol faults, from an empty ring
        link_down = 1'b1;
        step();
        clear_model();
        repeat (3) step();
        allocate(32, 40, 1, 0, 0);
        step();
        step();
        cpl_piece_valid = 1'b1; cpl_piece_slot = 6'd5; cpl_piece_bytes = 10'd4; cpl_piece_status = 2'd0;
        step();
        cpl_piece_valid = 1'b0;
        expect_protocol_error("a piece for a slot with no request");

        allocate(32, 40, 1, 0, 0);
        step();
        step();
        cpl_piece_valid = 1'b1; cpl_piece_slot = 6'd0; cpl_piece_bytes = 10'd30; cpl_piece_status = 2'd0;
        step();
        cpl_piece_slot = 6'd0; cpl_piece_bytes = 10'd11;
        step();
        cpl_piece_valid = 1'b0;
        expect_protocol_error("a byte count above the request length");

        allocate(32, 40, 1, 0, 0);
        step();
        step();
        cpl_write_valid = 1'b1; cpl_write_slot = 6'd0; cpl_write_word = 5'd1; cpl_write_enable = 16'h8000;
        step();
        cpl_write_valid = 1'b0;
        expect_protocol_error("a write outside its request");

        allocate(32, 40, 1, 0, 1);
        step();
        step();
        cpl_piece_valid = 1'b1; cpl_piece_slot = 6'd0; cpl_piece_bytes = 10'd0; cpl_piece_status = 2'd2;
        step();
        cpl_piece_valid = 1'b0;
        repeat (3) step();
        cpl_write_valid = 1'b1; cpl_write_slot = 6'd0; cpl_write_word = 5'd2; cpl_write_enable = 16'h0001;
        step();
        cpl_write_valid = 1'b0;
        expect_protocol_error("a write after the error completion");

        // completion timeout, counted from the head becoming oldest
        timeout_cycles = 24'd50;
        timeouts = 0;
        retire_ready = 1'b1;
        allocate(0, 16, 1, 3, 0);
        step();
        repeat (45) step();
        if (timeouts != 0) begin
            $display("ERROR: completion timeout before 50 cycles");
            errors++;
        end
        repeat (20) step();
        if (timeouts != 1) begin
            $display("ERROR: %0d completion timeouts after 65 cycles, expected 1", timeouts);
            errors++;
        end
        link_down = 1'b1;
        step();
        clear_model();
        timeout_cycles = 24'd20000;
        repeat (4) step();

        // timeout cycle and the head completing around its expiry
        timeout_checks = 0;
        foreach (timeout_limits[n]) begin
            timeout_at_head(timeout_limits[n], 0);
            for (int delay = timeout_limits[n] - 3; delay <= timeout_limits[n] + 2; delay++)
                timeout_at_head(timeout_limits[n], delay);
            for (int delay = timeout_limits[n] - 4; delay < timeout_limits[n]; delay++)
                timeout_next_head(timeout_limits[n], delay);
        end
        fence_clean();
        timeout_cycles = 24'd20000;
        repeat (4) step();
        $display("timeout: %0d cases", timeout_checks);

        // completions and retirement cut by the link down, cycle by cycle
        fence_sweep();

        // partly received reads
        traffic_spread_cycles = spread_cycles;
        traffic_spread_rises  = spread_rises;
        spread_cases();
        $display("spread: 6 cases, reads_spread high in %0d cycles, %0d rises",
                 spread_cycles - traffic_spread_cycles, spread_rises - traffic_spread_rises);

        // traffic again after the faults
        traffic(300, 0);

        if (errors != 0)
            $fatal(1, "FAIL rob_tb seed %0d: %0d errors", seed, errors);
        $display("PASS rob_tb seed %0d: %0d slots, %0d words", seed, retired_slots, retired_words);
        $finish;
    end

endmodule
