// ============================================================================
// PDPW16KD.v : pseudo dual-port block RAM simulation model
// ============================================================================

`timescale 1ps / 1fs

// Only the 512 x 36 shape is modelled (DATA_WIDTH_W and DATA_WIDTH_R of 36).
// Write word ADW[8:0] with byte enables BE[3:0] over 9-bit bytes, read word
// ADR[13:5]. The read data leaves with its halves swapped on the pins: DO[17:0]
// carries bits [35:18] of the written word (DI[35:18]) and DO[35:18] carries
// bits [17:0], as in the vendor's generated wrappers. Word w is held in
// 18-bit entries 2w (low half) and 2w + 1, the layout INITVAL uses.
// Simulation model only: delays, blocking updates and split processes are
// intended, so these lint warnings are waived for the whole module.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */

module PDPW16KD (
    input  DI35,
    input  DI34,
    input  DI33,
    input  DI32,
    input  DI31,
    input  DI30,
    input  DI29,
    input  DI28,
    input  DI27,
    input  DI26,
    input  DI25,
    input  DI24,
    input  DI23,
    input  DI22,
    input  DI21,
    input  DI20,
    input  DI19,
    input  DI18,
    input  DI17,
    input  DI16,
    input  DI15,
    input  DI14,
    input  DI13,
    input  DI12,
    input  DI11,
    input  DI10,
    input  DI9,
    input  DI8,
    input  DI7,
    input  DI6,
    input  DI5,
    input  DI4,
    input  DI3,
    input  DI2,
    input  DI1,
    input  DI0,
    input  ADW8,
    input  ADW7,
    input  ADW6,
    input  ADW5,
    input  ADW4,
    input  ADW3,
    input  ADW2,
    input  ADW1,
    input  ADW0,
    input  BE3,
    input  BE2,
    input  BE1,
    input  BE0,
    input  CEW,
    input  CLKW,
    input  CSW2,
    input  CSW1,
    input  CSW0,
    input  ADR13,
    input  ADR12,
    input  ADR11,
    input  ADR10,
    input  ADR9,
    input  ADR8,
    input  ADR7,
    input  ADR6,
    input  ADR5,
    input  ADR4,
    input  ADR3,
    input  ADR2,
    input  ADR1,
    input  ADR0,
    input  CER,
    input  OCER,
    input  CLKR,
    input  CSR2,
    input  CSR1,
    input  CSR0,
    input  RST,
    output DO35,
    output DO34,
    output DO33,
    output DO32,
    output DO31,
    output DO30,
    output DO29,
    output DO28,
    output DO27,
    output DO26,
    output DO25,
    output DO24,
    output DO23,
    output DO22,
    output DO21,
    output DO20,
    output DO19,
    output DO18,
    output DO17,
    output DO16,
    output DO15,
    output DO14,
    output DO13,
    output DO12,
    output DO11,
    output DO10,
    output DO9,
    output DO8,
    output DO7,
    output DO6,
    output DO5,
    output DO4,
    output DO3,
    output DO2,
    output DO1,
    output DO0
);

    parameter CLKRMUX             = "CLKR";
    parameter CLKWMUX             = "CLKW";
    parameter DATA_WIDTH_W        = 36;
    parameter DATA_WIDTH_R        = 36;
    parameter GSR                 = "ENABLED";
    parameter REGMODE             = "NOREG";
    parameter RESETMODE           = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_W          = "0b000";
    parameter CSDECODE_R          = "0b000";
    parameter INITVAL_00 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_01 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_02 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_03 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_04 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_05 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_06 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_07 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_08 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_09 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_0A = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_0B = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_0C = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_0D = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_0E = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_0F = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_10 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_11 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_12 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_13 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_14 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_15 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_16 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_17 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_18 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_19 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_1A = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_1B = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_1C = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_1D = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_1E = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_1F = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_20 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_21 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_22 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_23 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_24 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_25 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_26 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_27 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_28 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_29 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_2A = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_2B = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_2C = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_2D = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_2E = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_2F = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_30 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_31 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_32 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_33 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_34 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_35 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_36 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_37 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_38 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_39 = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_3A = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_3B = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_3C = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_3D = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_3E = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INITVAL_3F = 320'h00000000000000000000000000000000000000000000000000000000000000000000000000000000;
    parameter INIT_DATA  = "STATIC";

    // one INITVAL holds sixteen 18-bit entries in 20-bit slots
    function [319:0] init_row(input integer row);
        case (row)
             0: init_row = INITVAL_00;
             1: init_row = INITVAL_01;
             2: init_row = INITVAL_02;
             3: init_row = INITVAL_03;
             4: init_row = INITVAL_04;
             5: init_row = INITVAL_05;
             6: init_row = INITVAL_06;
             7: init_row = INITVAL_07;
             8: init_row = INITVAL_08;
             9: init_row = INITVAL_09;
            10: init_row = INITVAL_0A;
            11: init_row = INITVAL_0B;
            12: init_row = INITVAL_0C;
            13: init_row = INITVAL_0D;
            14: init_row = INITVAL_0E;
            15: init_row = INITVAL_0F;
            16: init_row = INITVAL_10;
            17: init_row = INITVAL_11;
            18: init_row = INITVAL_12;
            19: init_row = INITVAL_13;
            20: init_row = INITVAL_14;
            21: init_row = INITVAL_15;
            22: init_row = INITVAL_16;
            23: init_row = INITVAL_17;
            24: init_row = INITVAL_18;
            25: init_row = INITVAL_19;
            26: init_row = INITVAL_1A;
            27: init_row = INITVAL_1B;
            28: init_row = INITVAL_1C;
            29: init_row = INITVAL_1D;
            30: init_row = INITVAL_1E;
            31: init_row = INITVAL_1F;
            32: init_row = INITVAL_20;
            33: init_row = INITVAL_21;
            34: init_row = INITVAL_22;
            35: init_row = INITVAL_23;
            36: init_row = INITVAL_24;
            37: init_row = INITVAL_25;
            38: init_row = INITVAL_26;
            39: init_row = INITVAL_27;
            40: init_row = INITVAL_28;
            41: init_row = INITVAL_29;
            42: init_row = INITVAL_2A;
            43: init_row = INITVAL_2B;
            44: init_row = INITVAL_2C;
            45: init_row = INITVAL_2D;
            46: init_row = INITVAL_2E;
            47: init_row = INITVAL_2F;
            48: init_row = INITVAL_30;
            49: init_row = INITVAL_31;
            50: init_row = INITVAL_32;
            51: init_row = INITVAL_33;
            52: init_row = INITVAL_34;
            53: init_row = INITVAL_35;
            54: init_row = INITVAL_36;
            55: init_row = INITVAL_37;
            56: init_row = INITVAL_38;
            57: init_row = INITVAL_39;
            58: init_row = INITVAL_3A;
            59: init_row = INITVAL_3B;
            60: init_row = INITVAL_3C;
            61: init_row = INITVAL_3D;
            62: init_row = INITVAL_3E;
            63: init_row = INITVAL_3F;
            default: init_row = 320'h0;
        endcase
    endfunction

    reg [17:0] mem [0:1023];
    reg [319:0] row_bits;
    integer row, slot;

    initial begin
        for (row = 0; row < 64; row = row + 1) begin
            row_bits = init_row(row);
            for (slot = 0; slot < 16; slot = slot + 1)
                mem[row * 16 + slot] = row_bits[slot * 20 +: 18];
        end
    end

    function [2:0] cs_code(input [8*5-1:0] text);
        case (text)
            "0b001": cs_code = 3'b001;
            "0b010": cs_code = 3'b010;
            "0b011": cs_code = 3'b011;
            "0b100": cs_code = 3'b100;
            "0b101": cs_code = 3'b101;
            "0b110": cs_code = 3'b110;
            "0b111": cs_code = 3'b111;
            default: cs_code = 3'b000;
        endcase
    endfunction

    initial begin
        if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36)
            $display("PDPW16KD %m: only the 36-bit shape is modelled");
    end

    wire [35:0] write_data = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
    wire [8:0]  write_address = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
    wire [3:0]  byte_enable = {BE3, BE2, BE1, BE0};
    wire [8:0]  read_address = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5};
    wire        write_select = ({CSW2, CSW1, CSW0} == cs_code(CSDECODE_W));
    wire        read_select  = ({CSR2, CSR1, CSR0} == cs_code(CSDECODE_R));

    reg  [35:0] read_latch  = 36'b0;
    reg  [35:0] read_output = 36'b0;
    integer b;

    // write port
    always @(posedge CLKW) begin
        if (CEW && write_select) begin
            for (b = 0; b < 4; b = b + 1) begin
                if (byte_enable[b]) begin
                    if (b < 2) mem[2 * write_address][b * 9 +: 9]         = write_data[b * 9 +: 9];
                    else       mem[2 * write_address + 1][(b - 2) * 9 +: 9] = write_data[b * 9 +: 9];
                end
            end
        end
    end

    // read port
    wire async_reset = (RESETMODE == "ASYNC") && RST;

    always @(posedge CLKR or posedge async_reset) begin
        if (async_reset)                    read_latch <= 36'b0;
        else if (RST && REGMODE == "NOREG") read_latch <= 36'b0;
        else if (CER && read_select)        read_latch <= {mem[2 * read_address + 1], mem[2 * read_address]};
    end

    always @(posedge CLKR or posedge async_reset) begin
        if (async_reset || RST) read_output <= 36'b0;
        else if (OCER)          read_output <= read_latch;
    end

    wire [35:0] data_out = (REGMODE == "OUTREG") ? read_output : read_latch;
    wire [35:0] pins     = {data_out[17:0], data_out[35:18]};

    assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0} = pins;

endmodule

/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on WIDTHTRUNC */
