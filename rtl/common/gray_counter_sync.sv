// ============================================================================
// gray_counter_sync.sv : counter crossing through Gray code
// ============================================================================

// The source count may step by at most one per source cycle, so exactly one
// Gray bit changes at a time.
module gray_counter_sync #(
    parameter int WIDTH = 16
) (
    input  logic             source_clk,
    input  logic             source_reset,
    input  logic [WIDTH-1:0] count_in,
    input  logic             dest_clk,
    input  logic             dest_reset,
    output logic [WIDTH-1:0] count_out
);

    logic [WIDTH-1:0] source_gray;
    (* async_reg = "true" *) logic [WIDTH-1:0] dest_meta;
    (* async_reg = "true" *) logic [WIDTH-1:0] dest_gray;
    logic [WIDTH-1:0] dest_binary;

    // binary to Gray
    always_ff @(posedge source_clk or posedge source_reset) begin
        if (source_reset) source_gray <= '0;
        else              source_gray <= count_in ^ (count_in >> 1);
    end

    // two-flop synchronizer
    always_ff @(posedge dest_clk or posedge dest_reset) begin
        if (dest_reset) begin
            dest_meta <= '0;
            dest_gray <= '0;
        end else begin
            dest_meta <= source_gray;
            dest_gray <= dest_meta;
        end
    end

    // Gray to binary
    for (genvar i = 0; i < WIDTH; i++) begin : gray_to_binary
        assign dest_binary[i] = ^dest_gray[WIDTH-1:i];
    end

    always_ff @(posedge dest_clk or posedge dest_reset) begin
        if (dest_reset) count_out <= '0;
        else            count_out <= dest_binary;
    end

endmodule
