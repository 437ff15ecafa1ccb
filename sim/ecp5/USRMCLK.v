// ============================================================================
// USRMCLK.v : configuration clock pin access simulation model
// ============================================================================

`timescale 1ps / 1fs

// The cell has no fabric output. A testbench reads the flash clock from the
// net mclk inside the instance by hierarchical reference.
// Simulation model only: delays, blocking updates and split processes are
// intended, so these lint warnings are waived for the whole module.
/* verilator lint_off UNUSEDSIGNAL */

module USRMCLK (
    input USRMCLKI,
    input USRMCLKTS
);

    wire mclk = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule

/* verilator lint_on UNUSEDSIGNAL */
