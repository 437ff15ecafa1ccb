// ============================================================================
// DELAYF.v : dynamic input delay simulation model
// ============================================================================

`timescale 1ps / 1fs

// Model assumptions: one tap is 25 ps, the tap count runs 0 to 127, LOADN low
// returns it to DEL_VALUE, and each MOVE rising edge steps it once, up with
// DIRECTION low and down with DIRECTION high. CFLAG is high while a step in
// the current direction would pass either end. The delay is a transport
// delay, so the model passes pulses shorter than the delay.
// Simulation model only: delays, blocking updates and split processes are
// intended, so these lint warnings are waived for the whole module.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off ZERODLY */

module DELAYF (
    input  A,
    input  LOADN,
    input  MOVE,
    input  DIRECTION,
    output Z,
    output CFLAG
);

    parameter DEL_MODE  = "USER_DEFINED";
    parameter DEL_VALUE = 0;

    localparam real TAP_PS = 25.0;

    integer tap = DEL_VALUE;
    reg     delayed = 1'b0;

    always @(negedge LOADN)
        tap = DEL_VALUE;

    always @(posedge MOVE) begin
        if (LOADN) begin
            if (!DIRECTION && tap < 127) tap = tap + 1;
            else if (DIRECTION && tap > 0) tap = tap - 1;
        end
    end

    // Changes wait in a queue with their due times. A due time never falls
    // before the previous one, so a tap decrease cannot reorder edges.
    realtime due_time  [$];
    reg      due_value [$];
    realtime last_due = 0;
    event    changed;

    always @(A) begin
        last_due = ($realtime + tap * TAP_PS > last_due) ? $realtime + tap * TAP_PS : last_due;
        due_time.push_back(last_due);
        due_value.push_back(A);
        -> changed;
    end

    initial begin
        forever begin
            if (due_time.size() == 0) @(changed);
            #(due_time[0] - $realtime);
            delayed = due_value[0];
            void'(due_time.pop_front());
            void'(due_value.pop_front());
        end
    end

    assign Z     = delayed;
    assign CFLAG = DIRECTION ? (tap == 0) : (tap == 127);

endmodule

/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on ZERODLY */
