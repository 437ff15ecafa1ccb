// ============================================================================
// reset_sync.sv : asynchronous assert, synchronous release
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic reset_in,
    // Some domains' reset levels are also synchronized as data into another
    // domain to gate accesses, so the output can feed both kinds of input.
    /* verilator lint_off SYNCASYNCNET */
    output logic reset
    /* verilator lint_on SYNCASYNCNET */
);

    (* async_reg = "true" *) logic [1:0] stage;

    always_ff @(posedge clk or posedge reset_in) begin
        if (reset_in) stage <= 2'b11;
        else          stage <= {stage[0], 1'b0};
    end

    assign reset = stage[1];

endmodule
