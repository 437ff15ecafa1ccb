// ============================================================================
// xport_ram.sv : block RAM of 512 words, PDPW16KD lanes
// ============================================================================

module xport_ram #(
    parameter int LANES   = 1,
    parameter     REGMODE = "NOREG"
) (
    input  logic                  write_clk,
    input  logic                  write_enable,
    input  logic [8:0]            write_address,
    input  logic [36*LANES-1:0]   write_data,

    input  logic                  read_clk,
    input  logic                  read_enable,
    input  logic [8:0]            read_address,
    output logic [36*LANES-1:0]   read_data
);

    // Instantiated directly because inference gives DP16KD, not PDPW16KD. The
    // primitive returns the two halves of a word swapped on DO, so they are
    // swapped back here. With REGMODE "OUTREG" the data arrives one cycle
    // later, from the RAM's own output register.
    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
        logic [35:0] lane_in;
        logic [35:0] lane_out;

        assign lane_in = write_data[36*lane +: 36];
        assign read_data[36*lane +: 36] = {lane_out[17:0], lane_out[35:18]};

        PDPW16KD #(
            .DATA_WIDTH_W (36),
            .DATA_WIDTH_R (36),
            .REGMODE      (REGMODE),
            .GSR          ("DISABLED"),
            .CSDECODE_W   ("0b000"),
            .CSDECODE_R   ("0b000")
        ) ram (
            .DI35 (lane_in[35]), .DI34 (lane_in[34]), .DI33 (lane_in[33]), .DI32 (lane_in[32]),
            .DI31 (lane_in[31]), .DI30 (lane_in[30]), .DI29 (lane_in[29]), .DI28 (lane_in[28]),
            .DI27 (lane_in[27]), .DI26 (lane_in[26]), .DI25 (lane_in[25]), .DI24 (lane_in[24]),
            .DI23 (lane_in[23]), .DI22 (lane_in[22]), .DI21 (lane_in[21]), .DI20 (lane_in[20]),
            .DI19 (lane_in[19]), .DI18 (lane_in[18]), .DI17 (lane_in[17]), .DI16 (lane_in[16]),
            .DI15 (lane_in[15]), .DI14 (lane_in[14]), .DI13 (lane_in[13]), .DI12 (lane_in[12]),
            .DI11 (lane_in[11]), .DI10 (lane_in[10]), .DI9  (lane_in[9]),  .DI8  (lane_in[8]),
            .DI7  (lane_in[7]),  .DI6  (lane_in[6]),  .DI5  (lane_in[5]),  .DI4  (lane_in[4]),
            .DI3  (lane_in[3]),  .DI2  (lane_in[2]),  .DI1  (lane_in[1]),  .DI0  (lane_in[0]),

            .ADW8 (write_address[8]), .ADW7 (write_address[7]), .ADW6 (write_address[6]),
            .ADW5 (write_address[5]), .ADW4 (write_address[4]), .ADW3 (write_address[3]),
            .ADW2 (write_address[2]), .ADW1 (write_address[1]), .ADW0 (write_address[0]),
            .BE3  (1'b1), .BE2 (1'b1), .BE1 (1'b1), .BE0 (1'b1),
            .CEW  (write_enable),
            .CLKW (write_clk),
            .CSW2 (1'b0), .CSW1 (1'b0), .CSW0 (1'b0),

            .ADR13 (read_address[8]), .ADR12 (read_address[7]), .ADR11 (read_address[6]),
            .ADR10 (read_address[5]), .ADR9  (read_address[4]), .ADR8  (read_address[3]),
            .ADR7  (read_address[2]), .ADR6  (read_address[1]), .ADR5  (read_address[0]),
            .ADR4  (1'b0), .ADR3 (1'b0), .ADR2 (1'b0), .ADR1 (1'b0), .ADR0 (1'b0),
            .CER   (read_enable),
            .OCER  (1'b1),
            .CLKR  (read_clk),
            .CSR2  (1'b0), .CSR1 (1'b0), .CSR0 (1'b0),
            .RST   (1'b0),

            .DO35 (lane_out[35]), .DO34 (lane_out[34]), .DO33 (lane_out[33]), .DO32 (lane_out[32]),
            .DO31 (lane_out[31]), .DO30 (lane_out[30]), .DO29 (lane_out[29]), .DO28 (lane_out[28]),
            .DO27 (lane_out[27]), .DO26 (lane_out[26]), .DO25 (lane_out[25]), .DO24 (lane_out[24]),
            .DO23 (lane_out[23]), .DO22 (lane_out[22]), .DO21 (lane_out[21]), .DO20 (lane_out[20]),
            .DO19 (lane_out[19]), .DO18 (lane_out[18]), .DO17 (lane_out[17]), .DO16 (lane_out[16]),
            .DO15 (lane_out[15]), .DO14 (lane_out[14]), .DO13 (lane_out[13]), .DO12 (lane_out[12]),
            .DO11 (lane_out[11]), .DO10 (lane_out[10]), .DO9  (lane_out[9]),  .DO8  (lane_out[8]),
            .DO7  (lane_out[7]),  .DO6  (lane_out[6]),  .DO5  (lane_out[5]),  .DO4  (lane_out[4]),
            .DO3  (lane_out[3]),  .DO2  (lane_out[2]),  .DO1  (lane_out[1]),  .DO0  (lane_out[0])
        );
    end

endmodule
