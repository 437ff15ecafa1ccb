// ============================================================================
// desc_sched.sv : weighted round-robin queue scheduler, frame granularity
// ============================================================================

module desc_sched (
    input  logic         clk,
    input  logic         reset,
    input  logic [15:0]  ready,
    input  logic         grant_taken,
    output logic         grant_valid,
    output logic [3:0]   grant_queue,
    input  logic [7:0]   grant_weight
);

    // ------------------------------------------------------------------------
    // Next turn
    // ------------------------------------------------------------------------
    // Readiness is taken a cycle late, so that no path runs from the engine's
    // queue flags through the choice. A grant to a queue that has just left is
    // refused by the engine's own check and chosen again a cycle later.
    logic [15:0] ready_seen;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) ready_seen <= 16'h0;
        else       ready_seen <= ready;
    end

    // queues after the last granted one come first
    logic [15:0] after_last;
    logic [15:0] ready_after;
    logic        any, any_after;
    logic [3:0]  first, first_after;

    assign ready_after = ready_seen & after_last;

    always_comb begin
        any         = 1'b0;
        any_after   = 1'b0;
        first       = 4'd0;
        first_after = 4'd0;
        for (int q = 15; q >= 0; q--) begin
            if (ready_seen[q]) begin
                any   = 1'b1;
                first = q[3:0];
            end
            if (ready_after[q]) begin
                any_after   = 1'b1;
                first_after = q[3:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Current turn
    // ------------------------------------------------------------------------
    // The frames a turn still owes are counted down from the weight of the
    // granted queue at the turn's first grant. Both values for the next count
    // are formed from registers, so a late grant_taken only picks one of them.
    logic [3:0] last;
    logic [7:0] left;
    logic       fresh;
    logic       turn_goes_on;
    logic [7:0] left_fresh, left_next;

    assign left_fresh     = grant_weight == 8'd0 ? 8'd0 : grant_weight - 8'd1;
    assign left_next      = fresh ? left_fresh : left - 8'd1;
    assign turn_goes_on   = left != 8'd0 && ready_seen[last];

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            after_last  <= 16'hFFFF;
            last        <= 4'd0;
            left        <= 8'd0;
            fresh       <= 1'b1;
            grant_valid <= 1'b0;
            grant_queue <= 4'd0;
        end else begin
            // a grant is held until taken or until its queue stops being ready
            if (grant_taken) begin
                after_last  <= 16'hFFFE << grant_queue;
                last        <= grant_queue;
                left        <= left_next;
                grant_valid <= 1'b0;
            end else if (!grant_valid || !ready_seen[grant_queue]) begin
                grant_valid <= any;
                if (turn_goes_on) begin
                    grant_queue <= last;
                    fresh       <= 1'b0;
                end else begin
                    grant_queue <= any_after ? first_after : first;
                    fresh       <= 1'b1;
                    left        <= 8'd0;
                end
            end
        end
    end

endmodule
