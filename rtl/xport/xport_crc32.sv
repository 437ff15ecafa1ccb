// ============================================================================
// xport_crc32.sv : Ethernet CRC-32, one byte per step
// ============================================================================

// Reflected polynomial 0xEDB88320, bit 0 of the byte first. The register is
// neither preset nor inverted here.
module xport_crc32 (
    input  logic [31:0] crc_in,
    input  logic [7:0]  data,
    output logic [31:0] crc_out
);

    function automatic logic [31:0] step(input logic [31:0] crc, input logic [7:0] value);
        logic [31:0] next;
        next = crc ^ {24'd0, value};
        for (int i = 0; i < 8; i++)
            next = next[0] ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
        return next;
    endfunction

    assign crc_out = step(crc_in, data);

endmodule
