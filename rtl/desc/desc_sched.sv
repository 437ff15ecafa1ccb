// ============================================================================
// desc_sched.sv : round-robin queue scheduler, frame granularity
// ============================================================================

module desc_sched (
    input  logic        clk,
    input  logic        reset,
    input  logic [15:0] ready,
    input  logic        grant_taken,
    output logic        grant_valid,
    output logic [3:0]  grant_queue
);

    // queues after the last granted one come first
    logic [15:0] after_last;
    logic [15:0] ready_after;
    logic        any, any_after;
    logic [3:0]  first, first_after;

    assign ready_after = ready & after_last;

    always_comb begin
        any         = 1'b0;
        any_after   = 1'b0;
        first       = 4'd0;
        first_after = 4'd0;
        for (int q = 15; q >= 0; q--) begin
            if (ready[q]) begin
                any   = 1'b1;
                first = q[3:0];
            end
            if (ready_after[q]) begin
                any_after   = 1'b1;
                first_after = q[3:0];
            end
        end
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            after_last  <= 16'hFFFF;
            grant_valid <= 1'b0;
            grant_queue <= 4'd0;
        end else begin
            // a grant is held until taken or until its queue stops being ready
            if (grant_taken) begin
                after_last  <= 16'hFFFE << grant_queue;
                grant_valid <= 1'b0;
            end else if (!grant_valid || !ready[grant_queue]) begin
                grant_valid <= any;
                grant_queue <= any_after ? first_after : first;
            end
        end
    end

endmodule
