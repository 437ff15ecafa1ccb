// ============================================================================
// ODDRX2F.v : 1:4 output gearbox simulation model
// ============================================================================

`timescale 1ps / 1fs

// D0 to D3 are taken on the ECLK falling edge after an SCLK rising edge,
// clear of the fabric's update, and leave on the four ECLK edges that start
// at the next SCLK rising edge, D0 first. SCLK must be the CLKDIVF output of
// the same ECLK.
// Simulation model only: delays, blocking updates and split processes are
// intended, so these lint warnings are waived for the whole module.
/* verilator lint_off BLKSEQ */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */

module ODDRX2F (
    input  SCLK,
    input  ECLK,
    input  RST,
    input  D3,
    input  D2,
    input  D1,
    input  D0,
    output Q
);

    parameter GSR = "ENABLED";

    reg [3:0]   loaded       = 4'b0;
    reg [3:0]   sending      = 4'b0;
    reg [1:0]   index        = 2'd0;
    reg         sclk_at_fall = 1'b1;
    reg         out          = 1'b0;

    always @(posedge ECLK) begin
        if (sclk_at_fall === 1'b0) begin
            sending = loaded;
            index   = 2'd0;
        end
        out   <= RST ? 1'b0 : sending[index];
        index  = index + 2'd1;
    end

    always @(negedge ECLK) begin
        if (sclk_at_fall === 1'b0 && SCLK === 1'b1)
            loaded = {D3, D2, D1, D0};
        sclk_at_fall = SCLK;
        out  <= RST ? 1'b0 : sending[index];
        index = index + 2'd1;
    end

    assign Q = out;

endmodule

/* verilator lint_on BLKSEQ */
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
