// ============================================================================
// gray_counter_sync.sv : counter crossing through Gray code
// ============================================================================

// The source count may step by at most one per source clock, so exactly one
// Gray bit changes at a time.
//
// With PIPELINED set, the Gray to binary step is split at 4-bit groups with a
// register between the halves, which costs one destination cycle. Use it in
// fast domains, because in a large netlist the area recovery of the mapper
// turns the plain conversion into a chain of one LUT per bit.
module gray_counter_sync #(
    parameter int WIDTH     = 16,
    parameter bit PIPELINED = 1'b0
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
    if (PIPELINED) begin : split_conversion
        // bit i of group_suffix is the XOR of Gray bits i up to the top of
        // its group, so bit 4g holds the parity of group g
        logic [WIDTH-1:0] group_suffix;

        function automatic logic [WIDTH-1:0] suffix_in_groups(input logic [WIDTH-1:0] gray);
            logic [WIDTH-1:0] suffix;
            for (int i = WIDTH - 1; i >= 0; i--) begin
                if (i % 4 == 3 || i == WIDTH - 1) suffix[i] = gray[i];
                else                              suffix[i] = gray[i] ^ suffix[(i + 1) % WIDTH];
            end
            return suffix;
        endfunction

        function automatic logic [WIDTH-1:0] add_higher_groups(input logic [WIDTH-1:0] suffix);
            logic [WIDTH-1:0] binary;
            for (int i = 0; i < WIDTH; i++) begin
                binary[i] = suffix[i];
                for (int g = i / 4 + 1; 4 * g < WIDTH; g++) binary[i] = binary[i] ^ suffix[4 * g];
            end
            return binary;
        endfunction

        always_ff @(posedge dest_clk or posedge dest_reset) begin
            if (dest_reset) group_suffix <= '0;
            else            group_suffix <= suffix_in_groups(dest_gray);
        end

        assign dest_binary = add_higher_groups(group_suffix);
    end else begin : direct_conversion
        for (genvar i = 0; i < WIDTH; i++) begin : gray_to_binary
            assign dest_binary[i] = ^dest_gray[WIDTH-1:i];
        end
    end

    always_ff @(posedge dest_clk or posedge dest_reset) begin
        if (dest_reset) count_out <= '0;
        else            count_out <= dest_binary;
    end

endmodule
