// ============================================================================
// IDDRX2F.v : 4:1 input gearbox simulation model
// ============================================================================

`timescale 1ps / 1fs

// D is sampled on both ECLK edges. The word of one SCLK cycle holds the four
// samples taken from one SCLK rising edge (Q0, on the ECLK rising edge that
// coincides with it) to just before the next (Q3, on the second falling
// edge), so Q0 is the first bit received. The outputs change on the ECLK
// falling edge after the SCLK rising edge that closes the word, half an ECLK
// period clear of the fabric's SCLK edge. SCLK must be the CLKDIVF output of
// the same ECLK. ALIGNWD is not modelled, so bit alignment is left to fabric.
// Simulation model only: delays, blocking updates and split processes are
// intended, so these lint warnings are waived for the whole module.
/* verilator lint_off BLKSEQ */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

module IDDRX2F (
    input  D,
    input  SCLK,
    input  ECLK,
    input  RST,
    input  ALIGNWD,
    output Q3,
    output Q2,
    output Q1,
    output Q0
);

    parameter GSR = "ENABLED";

    reg [3:0] shift       = 4'b0;
    reg [3:0] word        = 4'b0;
    reg [3:0] captured    = 4'b0;
    reg       sclk_at_fall = 1'b1;
    reg       ready       = 1'b0;

    always @(posedge ECLK) begin
        if (sclk_at_fall === 1'b0) begin
            captured = shift;
            ready    = 1'b1;
        end
        shift = {shift[2:0], D};
    end

    always @(negedge ECLK) begin
        shift        = {shift[2:0], D};
        sclk_at_fall = SCLK;
        if (ready) begin
            word  <= captured;
            ready  = 1'b0;
        end
    end

    always @(posedge RST) begin
        word <= 4'b0;
    end

    assign Q0 = RST ? 1'b0 : word[3];
    assign Q1 = RST ? 1'b0 : word[2];
    assign Q2 = RST ? 1'b0 : word[1];
    assign Q3 = RST ? 1'b0 : word[0];

endmodule

/* verilator lint_on BLKSEQ */
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
