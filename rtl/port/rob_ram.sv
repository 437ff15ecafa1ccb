// ============================================================================
// rob_ram.sv : reorder buffer data RAM, four PDPW16KD banks
// ============================================================================

// 2,048 words of 16 lanes, each lane a byte and its parity bit in 9 bits. The
// slot's upper two bits pick one of four 512 x 144 banks, which Yosys maps to
// four PDPW16KD in 512 x 36 mode each. A bank that is not addressed has its
// read output reset to zero, so the four outputs are ORed instead of muxed.
module rob_ram (
    input  logic         clk,

    input  logic         write_valid,
    input  logic [10:0]  write_address,
    input  logic [15:0]  write_enable,
    input  logic [143:0] write_data,

    input  logic         read_enable,
    input  logic [10:0]  read_address,
    output logic [143:0] read_data
);

    logic [143:0] bank_data [4];

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------
    for (genvar b = 0; b < 4; b++) begin : g_bank
        (* no_rw_check *) logic [143:0] memory [512];
        logic [143:0] bank_q;

        always_ff @(posedge clk) begin
            for (int lane = 0; lane < 16; lane++)
                if (write_valid && write_enable[lane] && write_address[10:9] == 2'(b))
                    memory[write_address[8:0]][9*lane +: 9] <= write_data[9*lane +: 9];
        end

        always_ff @(posedge clk)
            if (read_enable) begin
                if (read_address[10:9] != 2'(b))
                    bank_q <= '0;
                else
                    bank_q <= memory[read_address[8:0]];
            end

        assign bank_data[b] = bank_q;
    end

    // ------------------------------------------------------------------------
    // Bank merge
    // ------------------------------------------------------------------------
    always_ff @(posedge clk)
        if (read_enable)
            read_data <= bank_data[0] | bank_data[1] | bank_data[2] | bank_data[3];

endmodule
