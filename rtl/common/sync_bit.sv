// ============================================================================
// sync_bit.sv : two-flop synchronizer for static bits
// ============================================================================

module sync_bit #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             reset,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    (* async_reg = "true" *) logic [WIDTH-1:0] meta;
    (* async_reg = "true" *) logic [WIDTH-1:0] stable;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            meta   <= '0;
            stable <= '0;
        end else begin
            meta   <= d;
            stable <= meta;
        end
    end

    assign q = stable;

endmodule
