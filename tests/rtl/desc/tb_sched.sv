// ============================================================================
// tb_sched.sv : self-checking testbench of desc_sched
// ============================================================================

`timescale 1ns / 1ps

module tb_sched;

    logic         clk = 1'b0;
    logic         reset = 1'b1;
    logic [15:0]  ready;
    logic [127:0] weight;
    logic         grant_taken;
    logic         grant_valid;
    logic [3:0]   grant_queue;
    logic [7:0]   grant_weight;

    always #5 clk = !clk;

    // the descriptor unit reads the weight of the offered queue from its LUT RAM
    assign grant_weight = weight[8*grant_queue +: 8];

    desc_sched dut (.*);

    int cycle = 0;
    int errors = 0;

    always @(posedge clk) cycle <= cycle + 1;

    function automatic int effective(input logic [7:0] value);
        return value == 8'd0 ? 1 : int'(value);
    endfunction

    // ------------------------------------------------------------------------
    // Queue readiness
    // ------------------------------------------------------------------------
    // A queue can be made to leave for some cycles after a chosen grant is
    // taken, at the next choice or a few cycles later while a grant is held.
    // The queue is the granted one unless another is named.
    logic [15:0] ready_base = 16'h0;
    logic [15:0] away = 16'h0;
    int          away_left [0:15];
    int          leave_take    [0:1];
    int          leave_queue   [0:1];
    int          leave_delay   [0:1];
    int          leave_cycles  [0:1];
    int          pending_queue [0:1];
    int          pending_delay [0:1];

    assign ready = ready_base & ~away;

    // ------------------------------------------------------------------------
    // Consumer
    // ------------------------------------------------------------------------
    // A grant is taken after min_delay to max_delay cycles, 0 meaning in its
    // first visible cycle, and only while its queue is ready, as the engine does.
    int          min_delay = 0;
    int          max_delay = 0;
    int          wait_left = 0;
    logic        take_enable = 1'b0;
    int          taken_queue [0:4095];
    int          taken_cycle [0:4095];
    int          taken_count = 0;

    assign grant_taken = grant_valid && take_enable && wait_left == 0 && ready[grant_queue];

    task automatic clear_leaves;
        for (int q = 0; q < 16; q++) away_left[q] = 0;
        for (int i = 0; i < 2; i++) begin
            leave_take[i]    = -1;
            leave_queue[i]   = -1;
            pending_queue[i] = -1;
        end
    endtask

    initial clear_leaves();

    always @(posedge clk) begin
        for (int q = 0; q < 16; q++) begin
            if (away_left[q] > 0) begin
                away_left[q] = away_left[q] - 1;
                if (away_left[q] == 0) away[q] <= 1'b0;
            end
        end

        for (int i = 0; i < 2; i++) begin
            if (pending_queue[i] >= 0) begin
                if (pending_delay[i] == 0) begin
                    away[pending_queue[i]]     <= 1'b1;
                    away_left[pending_queue[i]] = leave_cycles[i];
                    pending_queue[i]            = -1;
                end else begin
                    pending_delay[i] = pending_delay[i] - 1;
                end
            end
        end

        if (grant_taken) begin
            if (taken_count < 4096) begin
                taken_queue[taken_count] = grant_queue;
                taken_cycle[taken_count] = cycle;
            end
            for (int i = 0; i < 2; i++) begin
                if (taken_count == leave_take[i]) begin
                    pending_queue[i] = leave_queue[i] >= 0 ? leave_queue[i] : int'(grant_queue);
                    pending_delay[i] = leave_delay[i] - 1;
                    if (leave_delay[i] == 0) begin
                        away[pending_queue[i]]     <= 1'b1;
                        away_left[pending_queue[i]] = leave_cycles[i];
                        pending_queue[i]            = -1;
                    end
                end
            end
            taken_count = taken_count + 1;
            wait_left   = $urandom_range(max_delay, min_delay);
        end else if (grant_valid && wait_left > 0) begin
            wait_left = wait_left - 1;
        end
    end

    // ------------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------------
    // Written from the turn rule: a turn is the run of frames given to one
    // queue, it is owed the queue's weight, and it ends early when the queue
    // is not ready at a choice. The scheduler sees readiness a cycle late, and
    // so does the model. The offer of the cycle after a choice is compared
    // with the scheduler in every cycle.
    logic [15:0] model_ready = 16'h0;

    always @(posedge clk) model_ready <= reset ? 16'h0 : ready;

    logic       model_valid = 1'b0;
    logic [3:0] model_queue = 4'd0;
    int         model_last = -1;
    int         model_turn_frames = 0;
    logic       model_in_turn = 1'b0;
    logic       model_continues = 1'b0;
    int         model_turn_weight = 0;
    int         pick;

    function automatic int model_pick(input logic [15:0] set, input int last);
        int q;
        for (int step = 1; step <= 16; step++) begin
            q = (last + step) % 16;
            if (last < 0) q = step - 1;
            if (set[q]) return q;
        end
        return -1;
    endfunction

    always @(posedge clk) begin
        if (reset) begin
            model_valid       <= 1'b0;
            model_queue       <= 4'd0;
            model_last         = -1;
            model_turn_frames  = 0;
            model_in_turn      = 1'b0;
            model_continues   <= 1'b0;
        end else if (grant_taken) begin
            if (!model_continues) begin
                model_turn_frames = 0;
                model_turn_weight = effective(weight[8*grant_queue +: 8]);
            end
            model_turn_frames = model_turn_frames + 1;
            model_in_turn     = 1'b1;
            model_last        = grant_queue;
            model_valid      <= 1'b0;
        end else if (!model_valid || !model_ready[model_queue]) begin
            if (model_in_turn && model_turn_frames < model_turn_weight &&
                model_ready[model_last]) begin
                model_valid     <= 1'b1;
                model_queue     <= model_last[3:0];
                model_continues <= 1'b1;
            end else begin
                model_in_turn = 1'b0;
                pick = model_pick(model_ready, model_last);
                model_valid     <= pick >= 0;
                model_queue     <= pick >= 0 ? pick[3:0] : 4'd0;
                model_continues <= 1'b0;
            end
        end
    end

    logic check_model = 1'b0;

    always @(negedge clk) begin
        if (check_model && !reset) begin
            if (grant_valid !== model_valid ||
                (model_valid && grant_queue !== model_queue)) begin
                if (errors < 20)
                    $display("tb_sched: cycle %0d offer %b/%0d, model %b/%0d", cycle,
                             grant_valid, grant_queue, model_valid, model_queue);
                errors = errors + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------
    task automatic restart(input logic [15:0] set, input int shortest, input int longest);
        take_enable  = 1'b0;
        reset       <= 1'b1;
        repeat (3) @(posedge clk);
        ready_base  <= set;
        away        <= 16'h0;
        clear_leaves();
        taken_count  = 0;
        min_delay    = shortest;
        max_delay    = longest;
        wait_left    = shortest;
        @(posedge clk);
        reset       <= 1'b0;
        take_enable  = 1'b1;
    endtask

    task automatic set_weights(input int q0, input int w0, input int q1, input int w1,
                               input int q2, input int w2);
        for (int q = 0; q < 16; q++) begin
            if (q == q0)      weight[8*q +: 8] = 8'(w0);
            else if (q == q1) weight[8*q +: 8] = 8'(w1);
            else if (q == q2) weight[8*q +: 8] = 8'(w2);
            else              weight[8*q +: 8] = 8'd1;
        end
    endtask

    task automatic wait_takes(input int count, input string name);
        int limit;
        limit = cycle + 64 * count + 1000;
        while (taken_count < count && cycle < limit) @(posedge clk);
        if (taken_count < count) begin
            $display("tb_sched: %s: %0d of %0d grants taken", name, taken_count, count);
            errors = errors + 1;
        end
        take_enable = 1'b0;
    endtask

    function automatic int hex_digit(input byte character);
        return character >= 8'h61 ? int'(character) - 8'h61 + 10 : int'(character) - 8'h30;
    endfunction

    // expected order, as a string of hex digits repeated from the first grant
    task automatic expect_order(input string pattern, input int count, input string name);
        int bad;
        int want;
        bad = 0;
        if (taken_count < count) bad = 1;
        for (int i = 0; i < count && i < taken_count; i++) begin
            want = hex_digit(pattern[i % pattern.len()]);
            if (taken_queue[i] != want && bad < 5) begin
                $display("tb_sched: %s: grant %0d to queue %0d, expected %0d", name, i,
                         taken_queue[i], want);
                bad = bad + 1;
            end
        end
        if (bad != 0) errors = errors + 1;
        else $display("tb_sched: %s: %0d grants in order", name, count);
    endtask

    task automatic expect_share(input int queue, input int share, input int count,
                                input string name);
        int seen;
        seen = 0;
        for (int i = 0; i < count && i < taken_count; i++)
            if (taken_queue[i] == queue) seen = seen + 1;
        if (seen != share) begin
            $display("tb_sched: %s: queue %0d had %0d of %0d grants, expected %0d", name,
                     queue, seen, count, share);
            errors = errors + 1;
        end
    endtask

    // Turns of queue 2 against a weight change from old to new at change_cycle, with
    // queue 9 at weight 1 beside it. A turn whose first grant is taken at or after the
    // change counts against the new weight, every other against the old one. The last
    // turn can be cut short by the end of the takes and is not judged. The grants of
    // the last turn of queue 2 before the change are returned in position, 0 when a
    // grant to queue 9 came after them, or -1 when the change came before any grant.
    task automatic check_turns(input int old_weight, input int new_weight,
                               input int change_at, input int offset, input int delay,
                               output int position);
        int first, length, want;
        position = -1;
        first = 0;
        for (int i = 1; i <= taken_count; i++) begin
            if (i == taken_count || taken_queue[i] != taken_queue[first]) begin
                length = i - first;
                want = taken_queue[first] != 2 ? 1 :
                       taken_cycle[first] >= change_at ? new_weight : old_weight;
                if (taken_cycle[first] < change_at)
                    position = 0;
                for (int k = first; k < i; k++)
                    if (taken_queue[k] == 2 && taken_cycle[k] < change_at)
                        position = k - first + 1;
                if (i < taken_count && length != want) begin
                    $display("tb_sched: weight %0d to %0d at cycle %0d (offset %0d, delay %0d): %s",
                             old_weight, new_weight, change_at, offset, delay,
                             $sformatf("queue %0d had %0d grants from cycle %0d, expected %0d",
                                       taken_queue[first], length, taken_cycle[first], want));
                    errors = errors + 1;
                end
                first = i;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------
    logic [15:0] set;
    int          new_weight;
    int          change_cycle;
    int          position;
    int          placed [0:5];

    initial begin
        weight = {16{8'd1}};
        check_model = 1'b1;

        // plain round-robin with every weight 1
        for (int delay = 0; delay <= 3; delay += 3) begin
            set_weights(-1, 0, -1, 0, -1, 0);
            restart(16'b1000_0000_0001_1001, 0, delay);
            wait_takes(400, "round-robin");
            expect_order("034f", 400, "round-robin");
        end

        // weights 3, 1 and 2
        for (int delay = 0; delay <= 4; delay += 2) begin
            set_weights(1, 3, 6, 1, 11, 2);
            restart(16'b0000_1000_0100_0010, 0, delay);
            wait_takes(600, "weights 3:1:2");
            expect_order("1116bb", 600, "weights 3:1:2");
            expect_share(1, 300, 600, "weights 3:1:2");
            expect_share(6, 100, 600, "weights 3:1:2");
            expect_share(11, 200, 600, "weights 3:1:2");
        end

        // weight 0 counts as 1
        set_weights(2, 0, 4, 2, 7, 0);
        restart(16'b0000_0000_1001_0100, 0, 1);
        wait_takes(400, "weight 0");
        expect_order("2447", 400, "weight 0");
        expect_share(4, 200, 400, "weight 0");

        // the largest weight, one queue alone and then with a second one
        set_weights(9, 255, -1, 0, -1, 0);
        restart(16'b0000_0010_0000_0000, 0, 0);
        wait_takes(600, "weight 255 alone");
        expect_order("9", 600, "weight 255 alone");
        set_weights(9, 255, 3, 1, -1, 0);
        restart(16'b0000_0010_0000_1000, 0, 2);
        wait_takes(512, "weight 255");
        expect_share(9, 510, 512, "weight 255");
        for (int i = 0; i < taken_count; i++)
            if ((taken_queue[i] == 3) != (i == 0 || i == 256 || i == 512)) begin
                $display("tb_sched: weight 255: grant %0d to queue %0d", i, taken_queue[i]);
                errors = errors + 1;
                break;
            end

        // a queue of weight 4 leaves after the second frame of its first turn,
        // in the cycle the next grant is chosen
        set_weights(5, 4, 8, 1, -1, 0);
        restart(16'b0000_0001_0010_0000, 0, 0);
        leave_take[0]   = 1;
        leave_delay[0]  = 0;
        leave_cycles[0] = 2;
        wait_takes(22, "leave at the choice");
        expect_order("558555585555855558555", 21, "leave at the choice");

        // the same queue leaves while its next grant is held, so the grant moves on
        set_weights(5, 4, 8, 1, -1, 0);
        restart(16'b0000_0001_0010_0000, 3, 6);
        leave_take[0]   = 1;
        leave_delay[0]  = 1;
        leave_cycles[0] = 20;
        wait_takes(22, "leave while held");
        if (taken_queue[0] != 5 || taken_queue[1] != 5 || taken_queue[2] != 8) begin
            $display("tb_sched: leave while held: grants %0d %0d %0d", taken_queue[0],
                     taken_queue[1], taken_queue[2]);
            errors = errors + 1;
        end

        // queue 0 leaves after the first frame of its turn and is back while the
        // next turn's grant to queue 1 is held, then queue 1 leaves; the grant
        // goes on to queue 2, since the turn of queue 0 ended at the choice
        set_weights(0, 3, 1, 2, 2, 1);
        restart(16'b0000_0000_0000_0111, 3, 3);
        leave_take[0]   = 0;
        leave_delay[0]  = 0;
        leave_cycles[0] = 2;
        leave_take[1]   = 0;
        leave_queue[1]  = 1;
        leave_delay[1]  = 2;
        leave_cycles[1] = 20;
        wait_takes(12, "next turn withdrawn");
        expect_order("02", 2, "next turn withdrawn");

        // A weight written inside a turn applies from the next turn. The write lands at
        // every cycle of two rounds, so it falls before, at and after each grant of a
        // turn of queue 2. A take in the cycle after the write sees the new weight.
        for (int direction = 0; direction < 2; direction++) begin
            new_weight = direction == 0 ? 2 : 6;
            for (int delay = 0; delay <= 2; delay += 2) begin
                for (int position = 0; position <= 5; position++) placed[position] = 0;
                for (int offset = 3; offset <= 40; offset++) begin
                    set_weights(2, 4, 9, 1, -1, 0);
                    restart(16'b0000_0010_0000_0100, delay, delay);
                    change_cycle = cycle + offset;
                    while (cycle < change_cycle) @(posedge clk);
                    @(negedge clk);
                    weight[8*2 +: 8] = 8'(new_weight);
                    change_cycle = cycle;
                    wait_takes(40, "weight change");
                    check_turns(4, new_weight, change_cycle, offset, delay, position);
                    if (position >= 0) placed[position] = placed[position] + 1;
                end
                for (int position = 0; position <= 4; position++)
                    if (placed[position] == 0) begin
                        $display("tb_sched: weight change, delay %0d: no write after %0d of 4 grants of a turn",
                                 delay, position);
                        errors = errors + 1;
                    end
                $display("tb_sched: weight 4 to %0d, delay %0d: writes after 0 to 4 grants of a turn: %0d %0d %0d %0d %0d",
                         new_weight, delay, placed[0], placed[1], placed[2], placed[3], placed[4]);
            end
        end

        // random readiness, weights and consumer delay against the model
        for (int round = 0; round < 8; round++) begin
            for (int q = 0; q < 16; q++) weight[8*q +: 8] = 8'($urandom_range(5, 0));
            if (round == 7) weight[8*3 +: 8] = 8'd200;
            restart(16'($urandom), 0, round % 4);
            for (int step = 0; step < 400; step++) begin
                repeat ($urandom_range(12, 1)) @(posedge clk);
                set = ready_base;
                set[$urandom_range(15, 0)] = 1'($urandom_range(1, 0));
                ready_base <= set;
                take_enable = $urandom_range(7, 0) != 0;
                if ($urandom_range(31, 0) == 0)
                    weight[8*$urandom_range(15, 0) +: 8] = 8'($urandom_range(4, 0));
            end
            $display("tb_sched: random round %0d: %0d grants", round, taken_count);
        end

        // a reset in mid-turn starts again from queue 0 with a fresh turn
        set_weights(3, 3, 4, 1, -1, 0);
        restart(16'b0000_0000_0001_1000, 0, 0);
        wait_takes(2, "reset in mid-turn");
        restart(16'b0000_0000_0001_1000, 0, 0);
        wait_takes(8, "reset in mid-turn");
        expect_order("3334", 8, "reset in mid-turn");

        check_model = 1'b0;
        if (errors == 0) begin
            $display("tb_sched: passed");
            $finish;
        end
        $fatal(1, "tb_sched: %0d failures", errors);
    end

    initial begin
        #50_000_000;
        $fatal(1, "tb_sched: time-out");
    end

endmodule
