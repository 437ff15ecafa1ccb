// ============================================================================
// ECLKSYNCB.v : edge clock synchronizer simulation model
// ============================================================================

`timescale 1ps / 1fs

// STOP is taken while ECLKI is low, so the output never glitches.
// Simulation model only: delays, blocking updates and split processes are
// intended, so these lint warnings are waived for the whole module.
/* verilator lint_off PROCASSINIT */

module ECLKSYNCB (
    input  ECLKI,
    input  STOP,
    output ECLKO
);

    reg stopped = 1'b0;

    always @(negedge ECLKI)
        stopped <= STOP;

    assign ECLKO = ECLKI & ~stopped;

endmodule

/* verilator lint_on PROCASSINIT */
