// ============================================================================
// flash_standin.sv : small stand-in design for flash image builds
// ============================================================================

module flash_standin #(
    parameter int RATE = 22
) (
    input  logic       clk_ref,
    input  logic       reset_n,
    output logic [3:0] led_n
);

    logic [27:0] count;

    always_ff @(posedge clk_ref or negedge reset_n) begin
        if (!reset_n) count <= 28'd0;
        else          count <= count + 28'd1;
    end

    assign led_n = ~count[RATE +: 4];

endmodule
