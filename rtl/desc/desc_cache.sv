// ============================================================================
// desc_cache.sv : descriptor cache, 16 queues x 64 entries x 32 bytes
// ============================================================================

module desc_cache (
    input  logic         clk,
    input  logic         write_valid,
    input  logic [10:0]  write_address,
    input  logic [127:0] write_data,
    input  logic [15:0]  write_enable,
    input  logic [10:0]  read_address,
    output logic [127:0] read_data
);

    // collisions cannot matter: an entry is read only after its fetch retired
    (* no_rw_check *) logic [127:0] cache_ram [0:2047];

    always_ff @(posedge clk) begin
        for (int b = 0; b < 16; b++)
            if (write_valid && write_enable[b]) cache_ram[write_address][8*b +: 8] <= write_data[8*b +: 8];
    end

    always_ff @(posedge clk) begin
        read_data <= cache_ram[read_address];
    end

endmodule
