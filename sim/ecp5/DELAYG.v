// ============================================================================
// DELAYG.v : fixed input delay simulation model
// ============================================================================

`timescale 1ps / 1fs

// Model assumption: one tap is 25 ps. Only USER_DEFINED uses DEL_VALUE, and
// every other mode is modelled as no delay.
// Simulation model only: delays, blocking updates and split processes are
// intended, so these lint warnings are waived for the whole module.
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */

module DELAYG (
    input  A,
    output Z
);

    parameter DEL_MODE  = "USER_DEFINED";
    parameter DEL_VALUE = 0;

    localparam real DELAY_PS = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE * 25.0 : 0.0;

    reg delayed = 1'b0;

    // changes wait in a queue with their due times
    realtime due_time  [$];
    reg      due_value [$];
    event    changed;

    always @(A) begin
        due_time.push_back($realtime + DELAY_PS);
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

    assign Z = delayed;

endmodule

/* verilator lint_on PROCASSINIT */
/* verilator lint_on ZERODLY */
