// ============================================================================
// ODDRX1F.v : 1:2 output DDR register simulation model
// ============================================================================

`timescale 1ps / 1fs

// D0 and D1 are taken on the SCLK falling edge, clear of the fabric's update,
// and leave one cycle later: D0 while SCLK is high, then D1 while it is low.
// Simulation model only: delays, blocking updates and split processes are
// intended, so these lint warnings are waived for the whole module.
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off MULTIDRIVEN */

module ODDRX1F (
    input  SCLK,
    input  RST,
    input  D0,
    input  D1,
    output Q
);

    parameter GSR = "ENABLED";

    reg taken0 = 1'b0;
    reg taken1 = 1'b0;
    reg hold1  = 1'b0;
    reg out    = 1'b0;

    always @(negedge SCLK) begin
        taken0 <= D0;
        taken1 <= D1;
        out    <= RST ? 1'b0 : hold1;
    end

    always @(posedge SCLK) begin
        out   <= RST ? 1'b0 : taken0;
        hold1 <= taken1;
    end

    assign Q = out;

endmodule

/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on MULTIDRIVEN */
