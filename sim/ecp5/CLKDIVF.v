// ============================================================================
// CLKDIVF.v : edge clock divider simulation model
// ============================================================================

`timescale 1ps / 1fs

// Divides by 2.0 or 4.0 only. The output changes with a nonblocking update
// after the CLKI edge, which the gearing models rely on to read the old SCLK
// level on that edge. ALIGNWD is not modelled.
// Simulation model only: delays, blocking updates and split processes are
// intended, so these lint warnings are waived for the whole module.
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off PROCASSINIT */

module CLKDIVF (
    input  CLKI,
    input  RST,
    input  ALIGNWD,
    output CDIVX
);

    parameter GSR = "DISABLED";
    parameter DIV = "2.0";

    localparam integer HALF = (DIV == "4.0") ? 2 : 1;

    reg       divided = 1'b0;
    reg [1:0] count   = 2'd0;

    initial begin
        if (DIV != "2.0" && DIV != "4.0")
            $display("CLKDIVF %m: DIV %s is not modelled, using 2.0", DIV);
    end

    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            divided <= 1'b0;
            count   <= 2'd0;
        end else if (count == HALF - 1) begin
            divided <= ~divided;
            count   <= 2'd0;
        end else begin
            count   <= count + 2'd1;
        end
    end

    assign CDIVX = divided;

endmodule

/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on PROCASSINIT */
