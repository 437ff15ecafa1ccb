// ============================================================================
// desc_picks.sv : queue choices for the sequencer's jobs
// ============================================================================

module desc_picks (
    input  logic        clk,
    input  logic        reset,

    input  logic [15:0] take_ready,
    input  logic [15:0] fetch_wanted,
    input  logic [15:0] fetch_first,
    input  logic [15:0] back_wanted,
    input  logic [15:0] replay_ready,

    // a dispatched fetch or write-back moves its pointer past the job's queue
    input  logic        fetch_taken,
    input  logic        back_taken,
    input  logic [3:0]  job_queue,

    output logic        take_any,
    output logic [3:0]  take_pick,
    output logic        fetch_any,
    output logic [3:0]  fetch_pick,
    output logic        fetch_first_any,
    output logic        back_any,
    output logic [3:0]  back_pick,
    output logic        replay_any,
    output logic [3:0]  replay_pick
);

    logic [3:0] fetch_pointer, back_pointer;
    logic       take_any_c, fetch_any_c, back_any_c, replay_any_c;
    logic [3:0] take_pick_c, fetch_pick_c, back_pick_c, replay_pick_c;
    logic       fetch_all_any, first_any_c;
    logic [3:0] fetch_all_pick, first_pick;

    // ------------------------------------------------------------------------
    // Lowest queue
    // ------------------------------------------------------------------------
    always_comb begin
        take_any_c    = 1'b0;
        take_pick_c   = 4'd0;
        replay_any_c  = 1'b0;
        replay_pick_c = 4'd0;
        for (int q = 15; q >= 0; q--) begin
            if (take_ready[q]) begin
                take_any_c  = 1'b1;
                take_pick_c = q[3:0];
            end
            if (replay_ready[q]) begin
                replay_any_c  = 1'b1;
                replay_pick_c = q[3:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Round robin
    // ------------------------------------------------------------------------
    // first candidate at or above the pointer, else the first one
    function automatic logic [4:0] next_at(input logic [15:0] wanted, input logic [3:0] pointer);
        logic       any, upper_any;
        logic [3:0] pick, upper_pick;
        any        = 1'b0;
        pick       = 4'd0;
        upper_any  = 1'b0;
        upper_pick = 4'd0;
        for (int q = 15; q >= 0; q--) begin
            if (wanted[q] && q[3:0] >= pointer) begin
                upper_any  = 1'b1;
                upper_pick = q[3:0];
            end
            if (wanted[q]) begin
                any  = 1'b1;
                pick = q[3:0];
            end
        end
        next_at = {any, upper_any ? upper_pick : pick};
    endfunction

    // The wanted queues that are also first are chosen apart, so that the class
    // selection comes after the two searches and not in front of them.
    assign {fetch_all_any, fetch_all_pick} = next_at(fetch_wanted, fetch_pointer);
    assign {first_any_c, first_pick}       = next_at(fetch_wanted & fetch_first, fetch_pointer);
    assign fetch_any_c  = fetch_all_any;
    assign fetch_pick_c = first_any_c ? first_pick : fetch_all_pick;
    assign {back_any_c, back_pick_c}   = next_at(back_wanted, back_pointer);

    // ------------------------------------------------------------------------
    // Registered choices
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            take_any      <= 1'b0;
            fetch_any     <= 1'b0;
            fetch_first_any <= 1'b0;
            back_any      <= 1'b0;
            replay_any    <= 1'b0;
            take_pick     <= 4'd0;
            fetch_pick    <= 4'd0;
            back_pick     <= 4'd0;
            replay_pick   <= 4'd0;
            fetch_pointer <= 4'd0;
            back_pointer  <= 4'd0;
        end else begin
            take_any    <= take_any_c;
            fetch_any   <= fetch_any_c;
            fetch_first_any <= first_any_c;
            back_any    <= back_any_c;
            replay_any  <= replay_any_c;
            take_pick   <= take_pick_c;
            fetch_pick  <= fetch_pick_c;
            back_pick   <= back_pick_c;
            replay_pick <= replay_pick_c;
            if (fetch_taken) fetch_pointer <= job_queue + 4'd1;
            if (back_taken)  back_pointer  <= job_queue + 4'd1;
        end
    end

endmodule
