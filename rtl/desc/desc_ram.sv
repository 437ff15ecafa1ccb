// ============================================================================
// desc_ram.sv : per-queue state and replay point RAM
// ============================================================================

module desc_ram #(
    parameter int ADDRESS_WIDTH = 10
) (
    input  logic                     clk,
    input  logic                     write_valid,
    input  logic [ADDRESS_WIDTH-1:0] write_address,
    input  logic [35:0]              write_data,
    input  logic [ADDRESS_WIDTH-1:0] read_address,
    output logic [35:0]              read_data
);

    // every client reads a word only after its own last write to it
    (* no_rw_check *) logic [35:0] queue_ram [0:(1 << ADDRESS_WIDTH) - 1];

    always_ff @(posedge clk) begin
        if (write_valid) queue_ram[write_address] <= write_data;
    end

    always_ff @(posedge clk) begin
        read_data <= queue_ram[read_address];
    end

endmodule
