// ============================================================================
// tb_picks.sv : queue choices of desc_picks against a model
// ============================================================================

module tb_picks;

    logic        clk = 1'b0;
    logic        reset = 1'b1;
    logic [15:0] take_ready, fetch_wanted, fetch_first, back_wanted, replay_ready;
    logic        fetch_taken, back_taken;
    logic [3:0]  job_queue;
    logic        take_any, fetch_any, back_any, replay_any, fetch_first_any;
    logic [3:0]  take_pick, fetch_pick, back_pick, replay_pick;

    desc_picks dut (.*);

    always #5 clk = !clk;

    // ------------------------------------------------------------------------
    // Model
    // ------------------------------------------------------------------------
    logic [3:0] fetch_pointer, back_pointer;
    logic [4:0] expected_take, expected_fetch, expected_back, expected_replay;
    logic       expected_first;

    function automatic logic [4:0] lowest(input logic [15:0] wanted);
        for (int q = 0; q < 16; q++)
            if (wanted[q]) return {1'b1, 4'(q)};
        return 5'd0;
    endfunction

    function automatic logic [4:0] from_pointer(input logic [15:0] wanted, input logic [3:0] pointer);
        for (int k = 0; k < 16; k++)
            if (wanted[4'(pointer + k)] && 5'(pointer) + 5'(k) < 5'd16) return {1'b1, 4'(pointer + k)};
        return lowest(wanted);
    endfunction

    int checks = 0;

    always @(posedge clk) begin
        if (reset) begin
            fetch_pointer   <= 4'd0;
            back_pointer    <= 4'd0;
            expected_take   <= 5'd0;
            expected_fetch  <= 5'd0;
            expected_back   <= 5'd0;
            expected_replay <= 5'd0;
            expected_first  <= 1'b0;
        end else begin
            expected_take   <= lowest(take_ready);
            expected_replay <= lowest(replay_ready);
            // the first class, when any of it is wanted, is searched alone
            expected_first  <= |(fetch_wanted & fetch_first);
            expected_fetch  <= |(fetch_wanted & fetch_first) ?
                               from_pointer(fetch_wanted & fetch_first, fetch_pointer) :
                               from_pointer(fetch_wanted, fetch_pointer);
            expected_back   <= from_pointer(back_wanted, back_pointer);
            if (fetch_taken) fetch_pointer <= job_queue + 4'd1;
            if (back_taken)  back_pointer  <= job_queue + 4'd1;
        end
    end

    // a choice without a candidate names queue 0
    always @(negedge clk) begin
        if (!reset) begin
            if ({take_any, take_any ? take_pick : 4'd0} !== expected_take ||
                {fetch_any, fetch_any ? fetch_pick : 4'd0} !== expected_fetch ||
                {back_any, back_any ? back_pick : 4'd0} !== expected_back ||
                {replay_any, replay_any ? replay_pick : 4'd0} !== expected_replay ||
                fetch_first_any !== expected_first)
                $fatal(1, "tb_picks: cycle %0d: take %b %0d fetch %b %0d back %b %0d replay %b %0d, expected %h %h %h %h",
                       checks, take_any, take_pick, fetch_any, fetch_pick, back_any, back_pick,
                       replay_any, replay_pick, expected_take, expected_fetch, expected_back,
                       expected_replay);
            checks++;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    // sparse and dense candidate sets, and pointer moves to every queue
    initial begin
        take_ready   = 16'h0;
        fetch_wanted = 16'h0;
        fetch_first  = 16'h0;
        back_wanted  = 16'h0;
        replay_ready = 16'h0;
        fetch_taken  = 1'b0;
        back_taken   = 1'b0;
        job_queue    = 4'd0;
        repeat (3) @(negedge clk);
        reset = 1'b0;

        for (int cycle = 0; cycle < 20000; cycle++) begin
            @(negedge clk);
            if (cycle % 1000 < 500) begin
                take_ready   = 16'($urandom) & 16'($urandom) & 16'($urandom);
                fetch_wanted = 16'($urandom) & 16'($urandom) & 16'($urandom);
                fetch_first  = 16'($urandom) & 16'($urandom);
                back_wanted  = 16'($urandom) & 16'($urandom) & 16'($urandom);
                replay_ready = 16'($urandom) & 16'($urandom) & 16'($urandom);
            end else begin
                take_ready   = 16'($urandom);
                fetch_wanted = 16'($urandom);
                fetch_first  = 16'($urandom);
                back_wanted  = 16'($urandom);
                replay_ready = 16'($urandom);
            end
            fetch_taken = $urandom_range(0, 3) == 0;
            back_taken  = $urandom_range(0, 3) == 0;
            job_queue   = 4'($urandom);
        end

        $display("tb_picks: passed, %0d cycles checked", checks);
        $finish;
    end

endmodule
