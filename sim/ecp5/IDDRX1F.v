// ============================================================================
// IDDRX1F.v : 2:1 input DDR register simulation model
// ============================================================================

`timescale 1ps / 1fs

// Q0 is sampled on the SCLK rising edge and Q1 on the falling edge that
// follows. Both change together on that falling edge, half a cycle clear of
// the fabric's rising edge.
// Simulation model only: delays, blocking updates and split processes are
// intended, so these lint warnings are waived for the whole module.
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */

module IDDRX1F (
    input  D,
    input  SCLK,
    input  RST,
    output Q0,
    output Q1
);

    parameter GSR = "ENABLED";

    reg rise_sample = 1'b0;
    reg q0 = 1'b0;
    reg q1 = 1'b0;

    always @(posedge SCLK)
        rise_sample <= D;

    always @(negedge SCLK or posedge RST) begin
        if (RST) begin
            q0 <= 1'b0;
            q1 <= 1'b0;
        end else begin
            q0 <= rise_sample;
            q1 <= D;
        end
    end

    assign Q0 = q0;
    assign Q1 = q1;

endmodule

/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
