// ============================================================================
// reset_sync.sv : asynchronous assert, synchronous release
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic reset_in,
    output logic reset
);

    (* async_reg = "true" *) logic [1:0] stage;

    always_ff @(posedge clk or posedge reset_in) begin
        if (reset_in) stage <= 2'b11;
        else          stage <= {stage[0], 1'b0};
    end

    assign reset = stage[1];

endmodule
