// ============================================================================
// pack_tb.sv : payload packer smoke test
// ============================================================================

`timescale 1ns / 1ps

module pack_tb;

    // ------------------------------------------------------------------------
    // Clock, reset and unit under test
    // ------------------------------------------------------------------------
    logic clk = 1'b0;
    logic reset = 1'b1;
    always #5 clk = ~clk;

    logic         link_down = 1'b0;
    logic         retire_valid = 1'b0;
    logic         retire_ready;
    logic [127:0] retire_data = '0;
    logic [3:0]   retire_first_byte = '0;
    logic [3:0]   retire_last_byte = '0;
    logic         retire_slot_last = 1'b0;
    logic         retire_frame_last = 1'b0;
    logic         retire_error = 1'b0;
    logic         retire_parity_error = 1'b0;
    logic [3:0]   retire_queue = '0;
    logic         payload_valid;
    logic         payload_ready = 1'b0;
    logic [127:0] payload_data;
    logic [4:0]   payload_count;
    logic         payload_last;
    logic         payload_abort;
    logic [7:0]   payload_error_code;

    pack dut (.*);

    // ------------------------------------------------------------------------
    // Word source and expected frames
    // ------------------------------------------------------------------------
    localparam int MAX_WORDS  = 120000;
    localparam int MAX_BYTES  = 1600000;
    localparam int MAX_FRAMES = 8000;

    int unsigned seed;
    int unsigned random_state;
    int          errors;

    logic [127:0] word_data       [MAX_WORDS];
    logic [3:0]   word_first      [MAX_WORDS];
    logic [3:0]   word_last       [MAX_WORDS];
    logic         word_slot_last  [MAX_WORDS];
    logic         word_frame_last [MAX_WORDS];
    logic         word_error      [MAX_WORDS];
    logic         word_parity     [MAX_WORDS];
    int           word_count;
    int           word_sent;

    logic [7:0]   stream          [MAX_BYTES];
    int           frame_end       [MAX_FRAMES];   // stream index after the frame
    logic [7:0]   frame_code      [MAX_FRAMES];
    int           frame_count;
    int           byte_count;

    logic         word_flush      [MAX_WORDS];
    int           frame_bytes;
    int           flushes_expected;

    int           frame_checked;
    int           byte_checked;
    int           beats_seen;
    int           aborts_seen;

    int           valid_percent;
    int           ready_percent;

    function automatic int random_range(int low, int high);
        random_range = low + int'($urandom % (high - low + 1));
    endfunction

    // A slot of the reorder buffer: bytes at host offsets start..start+length-1,
    // retired as the words that hold them.
    task automatic add_slot(input int start, input int length, input logic frame_last,
                            input logic error, input int parity_word);
        int position;
        int stop;
        int word;
        int first;
        int last;
        position = start;
        stop = start + length;
        while (position < stop) begin
            word  = position / 16;
            first = position % 16;
            last  = (stop - 1) / 16 == word ? (stop - 1) % 16 : 15;
            word_data[word_count] = {$urandom, $urandom, $urandom, $urandom};
            word_first[word_count]      = 4'(first);
            word_last[word_count]       = 4'(last);
            word_slot_last[word_count]  = (stop - 1) / 16 == word;
            word_frame_last[word_count] = frame_last && (stop - 1) / 16 == word;
            word_error[word_count]      = error;
            word_parity[word_count]     = parity_word == word - start / 16;
            word_flush[word_count] = word_frame_last[word_count] &&
                                     frame_bytes % 16 + last - first + 1 > 16;
            for (int lane = first; lane <= last; lane++) begin
                stream[byte_count] = word_data[word_count][8*lane +: 8];
                byte_count++;
            end
            frame_bytes = word_frame_last[word_count] ? 0 : frame_bytes + last - first + 1;
            if (frame_code[frame_count] == 8'h00)
                frame_code[frame_count] = error ? 8'h07 : word_parity[word_count] ? 8'h09 : 8'h00;
            word_count++;
            position = (word + 1) * 16;
        end
        if (frame_last) begin
            frame_end[frame_count] = byte_count;
            frame_count++;
            frame_code[frame_count] = 8'h00;
        end
    endtask

    // Every end lane of one slot against every start lane of the next, with a
    // third slot so that the residue left by the pair is carried on.
    task automatic build_offset_pairs();
        for (int end_lane = 0; end_lane < 16; end_lane++)
            for (int start_lane = 0; start_lane < 16; start_lane++)
                for (int variant = 0; variant < 3; variant++) begin
                    int first_start;
                    int first_length;
                    int second_length;
                    first_start  = random_range(0, 15) + 16 * random_range(0, 3);
                    first_length = variant == 0 ? 1 + (end_lane - first_start % 16 + 16) % 16 :
                                   16 * random_range(1, 3) + (end_lane - first_start % 16 + 16) % 16 + 1;
                    second_length = variant == 2 ? random_range(1, 40) : random_range(1, 16 - start_lane);
                    add_slot(first_start, first_length, 1'b0, 1'b0, -1);
                    add_slot(start_lane, second_length, variant != 1, 1'b0, -1);
                    if (variant == 1)
                        add_slot(random_range(0, 15), random_range(1, 48), 1'b1, 1'b0, -1);
                end
    endtask

    task automatic build_random_frames(input int frames);
        for (int frame = 0; frame < frames; frame++) begin
            int slots;
            int start;
            int length;
            logic error;
            slots = random_range(1, 6);
            for (int slot = 0; slot < slots; slot++) begin
                case ($urandom % 3)
                    0: begin start = random_range(0, 511); length = random_range(1, 512 - start); end
                    1: begin start = random_range(0, 511); length = random_range(1, (512 - start) < 24 ? 512 - start : 24); end
                    default: begin start = 16 * random_range(0, 31); length = 16 * random_range(1, 32 - start / 16); end
                endcase
                error = $urandom % 40 == 0;
                add_slot(start, length, slot == slots - 1, error,
                         $urandom % 40 == 0 ? random_range(0, (start % 16 + length - 1) / 16) : -1);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Driver and checker
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!reset && !link_down && payload_valid && payload_ready) begin
            beats_seen++;
            if (frame_checked >= frame_count) begin
                $display("ERROR %0t: beat with no frame expected", $time);
                errors++;
            end else begin
                int left;
                int expect_count;
                logic expect_last;
                left = frame_end[frame_checked] - byte_checked;
                expect_count = left > 16 ? 16 : left;
                expect_last  = left <= 16;
                if (payload_count !== 5'(expect_count) || payload_last !== expect_last) begin
                    $display("ERROR %0t: frame %0d beat count %0d last %b, expected %0d %b",
                             $time, frame_checked, payload_count, payload_last, expect_count, expect_last);
                    errors++;
                end
                for (int lane = 0; lane < expect_count; lane++)
                    if (payload_data[8*lane +: 8] !== stream[byte_checked + lane]) begin
                        $display("ERROR %0t: frame %0d byte %0d is %h, expected %h", $time,
                                 frame_checked, byte_checked + lane, payload_data[8*lane +: 8],
                                 stream[byte_checked + lane]);
                        errors++;
                    end
                if (payload_abort !== (expect_last && frame_code[frame_checked] != 8'h00) ||
                    payload_error_code !== (expect_last ? frame_code[frame_checked] : 8'h00)) begin
                    $display("ERROR %0t: frame %0d abort %b code %h, expected code %h", $time,
                             frame_checked, payload_abort, payload_error_code, frame_code[frame_checked]);
                    errors++;
                end
                if (payload_abort) aborts_seen++;
                byte_checked += expect_count;
                if (expect_last) frame_checked++;
            end
        end
    end

    task automatic present_word();
        retire_valid        = 1'b1;
        retire_data         = word_data[word_sent];
        retire_first_byte   = word_first[word_sent];
        retire_last_byte    = word_last[word_sent];
        retire_slot_last    = word_slot_last[word_sent];
        retire_frame_last   = word_frame_last[word_sent];
        retire_error        = word_error[word_sent];
        retire_parity_error = word_parity[word_sent];
        retire_queue        = 4'(word_sent);
    endtask

    task automatic run(input int stop_word);
        int   idle;
        logic taken;
        idle = 0;
        while ((word_sent < stop_word || frame_checked < frame_count) && idle < 2000) begin
            payload_ready = ($urandom % 100) < ready_percent;
            if (!retire_valid && word_sent < stop_word && ($urandom % 100) < valid_percent)
                present_word();
            @(posedge clk);
            taken = retire_valid && retire_ready;
            #1;
            if (taken) begin
                word_sent++;
                retire_valid = 1'b0;
                idle = 0;
            end else begin
                idle++;
            end
        end
        retire_valid = 1'b0;
        if (stop_word == word_count && frame_checked != frame_count) begin
            $display("ERROR %0t: %0d of %0d frames checked", $time, frame_checked, frame_count);
            errors++;
        end
    endtask

    // Full rate: a word offered every cycle and the transport always ready.
    // The packer must take a word every cycle except once for each frame whose
    // last word leaves more than one beat.
    task automatic check_rate();
        int   cycles;
        int   words;
        logic taken;
        valid_percent = 100;
        ready_percent = 100;
        payload_ready = 1'b1;
        cycles = 0;
        words = 0;
        flushes_expected = 0;
        // the flush after the final word falls outside the count
        for (int n = word_sent; n < word_count - 1; n++)
            if (word_flush[n]) flushes_expected++;
        present_word();
        while (word_sent < word_count) begin
            @(posedge clk);
            taken = retire_valid && retire_ready;
            cycles++;
            #1;
            if (taken) begin
                word_sent++;
                words++;
                if (word_sent < word_count) present_word(); else retire_valid = 1'b0;
            end
        end
        if (cycles != words + flushes_expected) begin
            $display("ERROR: %0d words took %0d cycles, expected %0d", words, cycles,
                     words + flushes_expected);
            errors++;
        end else begin
            $display("full rate: %0d words in %0d cycles, %0d frame-end flushes", words, cycles,
                     flushes_expected);
        end
    endtask

    // A hung handshake fails the test instead of running forever.
    initial begin
        #5ms;
        $fatal(1, "FAIL pack_tb: time limit reached");
    end

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        random_state = seed;
        void'($urandom(random_state));
        errors = 0;
        word_count = 0;
        word_sent = 0;
        byte_count = 0;
        frame_count = 0;
        frame_bytes = 0;
        frame_code[0] = 8'h00;
        frame_checked = 0;
        byte_checked = 0;
        beats_seen = 0;
        aborts_seen = 0;

        repeat (4) @(posedge clk);
        #1 reset = 1'b0;
        repeat (2) @(posedge clk);
        #1;

        // every end lane against every start lane, full rate then with stalls
        build_offset_pairs();
        check_rate();
        repeat (20) @(posedge clk);
        #1;
        build_offset_pairs();
        valid_percent = 70;
        ready_percent = 60;
        run(word_count);
        $display("offset pairs: %0d frames, %0d bytes checked", frame_checked, byte_checked);

        // random frames with read errors, parity faults and stalls
        build_random_frames(1500);
        valid_percent = 80;
        ready_percent = 70;
        run(word_count);

        // link down in the middle of a frame drops it and its residue: two
        // words of 16 and 4 bytes leave four residual bytes behind
        build_random_frames(40);
        add_slot(0, 20, 1'b0, 1'b0, -1);
        add_slot(3, 100, 1'b1, 1'b0, -1);
        run(word_count - 7);
        retire_valid = 1'b0;
        link_down = 1'b1;
        @(posedge clk);
        #1;
        link_down = 1'b0;
        @(posedge clk);
        if (payload_valid) begin
            $display("ERROR %0t: payload still valid after link down", $time);
            errors++;
        end
        #1;
        word_sent = word_count;
        frame_checked = frame_count;
        byte_checked = byte_count;
        build_random_frames(200);
        run(word_count);

        $display("beats %0d, aborted frames %0d", beats_seen, aborts_seen);
        if (aborts_seen == 0) begin
            $display("ERROR: no aborted frame was seen");
            errors++;
        end
        if (errors != 0)
            $fatal(1, "FAIL pack_tb seed %0d: %0d errors", seed, errors);
        $display("PASS pack_tb seed %0d: %0d frames, %0d bytes", seed, frame_checked, byte_checked);
        $finish;
    end

endmodule
