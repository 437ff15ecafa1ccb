// ============================================================================
// clock_toggle.sv : divide-by-16 toggle for clock-loss detection
// ============================================================================

module clock_toggle (
    input  logic clk,
    output logic toggle
);

    // The divider has no reset because its domain may have none while its
    // clock is missing. Its power-up value only keeps 4-state simulation out
    // of X, since only its toggling is observed.
    /* verilator lint_off PROCASSINIT */
    logic [3:0] divider = 4'd0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk)
        divider <= divider + 4'd1;

    assign toggle = divider[3];

endmodule
