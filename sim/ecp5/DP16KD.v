// ============================================================================
// DP16KD.v : true dual-port block RAM simulation model
// ============================================================================

`timescale 1ps / 1fs

// Port widths 1, 2, 4, 9 and 18 are modelled on both ports, and 36 as the
// synthesis tool uses it (port A writes, port B reads). In the 36-bit shape
// the write data is {DIB, DIA}, the byte enables are ADA[3:0], the word is
// ADx[13:5], and the read data leaves as {DOB, DOA}. Storage is 1,024 entries
// of 18 bits in the INITVAL layout. The 1, 2 and 4-bit shapes address the
// 16,384 data bits only, skipping bit 8 of every 9-bit byte. The *MUX
// parameters are accepted and ignored, so inverted clocks and pins are not
// modelled.
// Simulation model only: delays, blocking updates and split processes are
// intended, so these lint warnings are waived for the whole module.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off MULTIDRIVEN */

module DP16KD (
    input  DIA17,
    input  DIA16,
    input  DIA15,
    input  DIA14,
    input  DIA13,
    input  DIA12,
    input  DIA11,
    input  DIA10,
    input  DIA9,
    input  DIA8,
    input  DIA7,
    input  DIA6,
    input  DIA5,
    input  DIA4,
    input  DIA3,
    input  DIA2,
    input  DIA1,
    input  DIA0,
    input  ADA13,
    input  ADA12,
    input  ADA11,
    input  ADA10,
    input  ADA9,
    input  ADA8,
    input  ADA7,
    input  ADA6,
    input  ADA5,
    input  ADA4,
    input  ADA3,
    input  ADA2,
    input  ADA1,
    input  ADA0,
    input  CEA,
    input  OCEA,
    input  CLKA,
    input  WEA,
    input  RSTA,
    input  CSA2,
    input  CSA1,
    input  CSA0,
    output DOA17,
    output DOA16,
    output DOA15,
    output DOA14,
    output DOA13,
    output DOA12,
    output DOA11,
    output DOA10,
    output DOA9,
    output DOA8,
    output DOA7,
    output DOA6,
    output DOA5,
    output DOA4,
    output DOA3,
    output DOA2,
    output DOA1,
    output DOA0,
    input  DIB17,
    input  DIB16,
    input  DIB15,
    input  DIB14,
    input  DIB13,
    input  DIB12,
    input  DIB11,
    input  DIB10,
    input  DIB9,
    input  DIB8,
    input  DIB7,
    input  DIB6,
    input  DIB5,
    input  DIB4,
    input  DIB3,
    input  DIB2,
    input  DIB1,
    input  DIB0,
    input  ADB13,
    input  ADB12,
    input  ADB11,
    input  ADB10,
    input  ADB9,
    input  ADB8,
    input  ADB7,
    input  ADB6,
    input  ADB5,
    input  ADB4,
    input  ADB3,
    input  ADB2,
    input  ADB1,
    input  ADB0,
    input  CEB,
    input  OCEB,
    input  CLKB,
    input  WEB,
    input  RSTB,
    input  CSB2,
    input  CSB1,
    input  CSB0,
    output DOB17,
    output DOB16,
    output DOB15,
    output DOB14,
    output DOB13,
    output DOB12,
    output DOB11,
    output DOB10,
    output DOB9,
    output DOB8,
    output DOB7,
    output DOB6,
    output DOB5,
    output DOB4,
    output DOB3,
    output DOB2,
    output DOB1,
    output DOB0
);

    parameter DATA_WIDTH_A        = 18;
    parameter DATA_WIDTH_B        = 18;
    parameter REGMODE_A           = "NOREG";
    parameter REGMODE_B           = "NOREG";
    parameter RESETMODE           = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A          = "0b000";
    parameter CSDECODE_B          = "0b000";
    parameter WRITEMODE_A         = "NORMAL";
    parameter WRITEMODE_B         = "NORMAL";
    parameter DIA17MUX            = "DIA17";
    parameter DIA16MUX            = "DIA16";
    parameter DIA15MUX            = "DIA15";
    parameter DIA14MUX            = "DIA14";
    parameter DIA13MUX            = "DIA13";
    parameter DIA12MUX            = "DIA12";
    parameter DIA11MUX            = "DIA11";
    parameter DIA10MUX            = "DIA10";
    parameter DIA9MUX             = "DIA9";
    parameter DIA8MUX             = "DIA8";
    parameter DIA7MUX             = "DIA7";
    parameter DIA6MUX             = "DIA6";
    parameter DIA5MUX             = "DIA5";
    parameter DIA4MUX             = "DIA4";
    parameter DIA3MUX             = "DIA3";
    parameter DIA2MUX             = "DIA2";
    parameter DIA1MUX             = "DIA1";
    parameter DIA0MUX             = "DIA0";
    parameter DIB17MUX            = "DIB17";
    parameter DIB16MUX            = "DIB16";
    parameter DIB15MUX            = "DIB15";
    parameter DIB14MUX            = "DIB14";
    parameter DIB13MUX            = "DIB13";
    parameter DIB12MUX            = "DIB12";
    parameter DIB11MUX            = "DIB11";
    parameter DIB10MUX            = "DIB10";
    parameter DIB9MUX             = "DIB9";
    parameter DIB8MUX             = "DIB8";
    parameter DIB7MUX             = "DIB7";
    parameter DIB6MUX             = "DIB6";
    parameter DIB5MUX             = "DIB5";
    parameter DIB4MUX             = "DIB4";
    parameter DIB3MUX             = "DIB3";
    parameter DIB2MUX             = "DIB2";
    parameter DIB1MUX             = "DIB1";
    parameter DIB0MUX             = "DIB0";
    parameter ADA13MUX            = "ADA13";
    parameter ADA12MUX            = "ADA12";
    parameter ADA11MUX            = "ADA11";
    parameter ADA10MUX            = "ADA10";
    parameter ADA9MUX             = "ADA9";
    parameter ADA8MUX             = "ADA8";
    parameter ADA7MUX             = "ADA7";
    parameter ADA6MUX             = "ADA6";
    parameter ADA5MUX             = "ADA5";
    parameter ADA4MUX             = "ADA4";
    parameter ADA3MUX             = "ADA3";
    parameter ADA2MUX             = "ADA2";
    parameter ADA1MUX             = "ADA1";
    parameter ADA0MUX             = "ADA0";
    parameter ADB13MUX            = "ADB13";
    parameter ADB12MUX            = "ADB12";
    parameter ADB11MUX            = "ADB11";
    parameter ADB10MUX            = "ADB10";
    parameter ADB9MUX             = "ADB9";
    parameter ADB8MUX             = "ADB8";
    parameter ADB7MUX             = "ADB7";
    parameter ADB6MUX             = "ADB6";
    parameter ADB5MUX             = "ADB5";
    parameter ADB4MUX             = "ADB4";
    parameter ADB3MUX             = "ADB3";
    parameter ADB2MUX             = "ADB2";
    parameter ADB1MUX             = "ADB1";
    parameter ADB0MUX             = "ADB0";
    parameter CEAMUX              = "CEA";
    parameter OCEAMUX             = "OCEA";
    parameter CLKAMUX             = "CLKA";
    parameter WEAMUX              = "WEA";
    parameter RSTAMUX             = "RSTA";
    parameter CSA2MUX             = "CSA2";
    parameter CSA1MUX             = "CSA1";
    parameter CSA0MUX             = "CSA0";
    parameter CEBMUX              = "CEB";
    parameter OCEBMUX             = "OCEB";
    parameter CLKBMUX             = "CLKB";
    parameter WEBMUX              = "WEB";
    parameter RSTBMUX             = "RSTB";
    parameter CSB2MUX             = "CSB2";
    parameter CSB1MUX             = "CSB1";
    parameter CSB0MUX             = "CSB0";
    parameter DOA17MUX            = "DOA17";
    parameter DOA16MUX            = "DOA16";
    parameter DOA15MUX            = "DOA15";
    parameter DOA14MUX            = "DOA14";
    parameter DOA13MUX            = "DOA13";
    parameter DOA12MUX            = "DOA12";
    parameter DOA11MUX            = "DOA11";
    parameter DOA10MUX            = "DOA10";
    parameter DOA9MUX             = "DOA9";
    parameter DOA8MUX             = "DOA8";
    parameter DOA7MUX             = "DOA7";
    parameter DOA6MUX             = "DOA6";
    parameter DOA5MUX             = "DOA5";
    parameter DOA4MUX             = "DOA4";
    parameter DOA3MUX             = "DOA3";
    parameter DOA2MUX             = "DOA2";
    parameter DOA1MUX             = "DOA1";
    parameter DOA0MUX             = "DOA0";
    parameter DOB17MUX            = "DOB17";
    parameter DOB16MUX            = "DOB16";
    parameter DOB15MUX            = "DOB15";
    parameter DOB14MUX            = "DOB14";
    parameter DOB13MUX            = "DOB13";
    parameter DOB12MUX            = "DOB12";
    parameter DOB11MUX            = "DOB11";
    parameter DOB10MUX            = "DOB10";
    parameter DOB9MUX             = "DOB9";
    parameter DOB8MUX             = "DOB8";
    parameter DOB7MUX             = "DOB7";
    parameter DOB6MUX             = "DOB6";
    parameter DOB5MUX             = "DOB5";
    parameter DOB4MUX             = "DOB4";
    parameter DOB3MUX             = "DOB3";
    parameter DOB2MUX             = "DOB2";
    parameter DOB1MUX             = "DOB1";
    parameter DOB0MUX             = "DOB0";
    parameter WID                 = 0;
    parameter GSR                 = "ENABLED";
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

    reg [17:0]  mem [0:1023];
    reg [319:0] row_bits;
    integer     row, slot;

    initial begin
        for (row = 0; row < 64; row = row + 1) begin
            row_bits = init_row(row);
            for (slot = 0; slot < 16; slot = slot + 1)
                mem[row * 16 + slot] = row_bits[slot * 20 +: 18];
        end
    end

    // storage access by port shape
    function [35:0] read_word(input integer width, input [13:0] address);
        integer bit_index, k;
        begin
            read_word = 36'b0;
            case (width)
                36: read_word = {mem[{address[13:5], 1'b1}], mem[{address[13:5], 1'b0}]};
                18: read_word[17:0] = mem[address[13:4]];
                9:  read_word[8:0]  = address[3] ? mem[address[13:4]][17:9] : mem[address[13:4]][8:0];
                default: begin
                    for (k = 0; k < width; k = k + 1) begin
                        bit_index = address * width + k;
                        read_word[k] = mem[bit_index / 16][((bit_index / 8) % 2) * 9 + bit_index % 8];
                    end
                end
            endcase
        end
    endfunction

    task write_word(input integer width, input [13:0] address, input [35:0] data);
        integer bit_index, k;
        begin
            case (width)
                36: begin
                    if (address[0]) mem[{address[13:5], 1'b0}][8:0]  = data[8:0];
                    if (address[1]) mem[{address[13:5], 1'b0}][17:9] = data[17:9];
                    if (address[2]) mem[{address[13:5], 1'b1}][8:0]  = data[26:18];
                    if (address[3]) mem[{address[13:5], 1'b1}][17:9] = data[35:27];
                end
                18: begin
                    if (address[0]) mem[address[13:4]][8:0]  = data[8:0];
                    if (address[1]) mem[address[13:4]][17:9] = data[17:9];
                end
                9: begin
                    if (address[3]) mem[address[13:4]][17:9] = data[8:0];
                    else            mem[address[13:4]][8:0]  = data[8:0];
                end
                default: begin
                    for (k = 0; k < width; k = k + 1) begin
                        bit_index = address * width + k;
                        mem[bit_index / 16][((bit_index / 8) % 2) * 9 + bit_index % 8] = data[k];
                    end
                end
            endcase
        end
    endtask

    wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire        select_a  = ({CSA2, CSA1, CSA0} == cs_code(CSDECODE_A));
    wire        select_b  = ({CSB2, CSB1, CSB0} == cs_code(CSDECODE_B));
    wire        async_reset_a = (RESETMODE == "ASYNC") && RSTA;
    wire        async_reset_b = (RESETMODE == "ASYNC") && RSTB;

    reg  [35:0] latch_a  = 36'b0;
    reg  [35:0] latch_b  = 36'b0;
    reg  [35:0] output_a = 36'b0;
    reg  [35:0] output_b = 36'b0;

    // port A
    always @(posedge CLKA or posedge async_reset_a) begin
        if (async_reset_a) begin
            latch_a <= 36'b0;
        end else if (RSTA && REGMODE_A == "NOREG") begin
            latch_a <= 36'b0;
        end else if (CEA && select_a) begin
            if (DATA_WIDTH_A == 36) begin
                write_word(36, address_a, {data_in_b, data_in_a});
            end else if (WEA) begin
                if (WRITEMODE_A == "READBEFOREWRITE") latch_a <= read_word(DATA_WIDTH_A, address_a);
                write_word(DATA_WIDTH_A, address_a, {18'b0, data_in_a});
                if (WRITEMODE_A == "WRITETHROUGH")    latch_a <= read_word(DATA_WIDTH_A, address_a);
            end else begin
                latch_a <= read_word(DATA_WIDTH_A, address_a);
            end
        end
    end

    // port B
    always @(posedge CLKB or posedge async_reset_b) begin
        if (async_reset_b) begin
            latch_b <= 36'b0;
        end else if (RSTB && REGMODE_B == "NOREG") begin
            latch_b <= 36'b0;
        end else if (CEB && select_b) begin
            if (DATA_WIDTH_B == 36) begin
                latch_b <= read_word(36, address_b);
            end else if (WEB) begin
                if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= read_word(DATA_WIDTH_B, address_b);
                write_word(DATA_WIDTH_B, address_b, {18'b0, data_in_b});
                if (WRITEMODE_B == "WRITETHROUGH")    latch_b <= read_word(DATA_WIDTH_B, address_b);
            end else begin
                latch_b <= read_word(DATA_WIDTH_B, address_b);
            end
        end
    end

    // output registers
    always @(posedge CLKA or posedge async_reset_a) begin
        if (async_reset_a || RSTA) output_a <= 36'b0;
        else if (OCEA)             output_a <= latch_a;
    end

    always @(posedge CLKB or posedge async_reset_b) begin
        if (async_reset_b || RSTB) output_b <= 36'b0;
        else if (OCEB)             output_b <= latch_b;
    end

    wire [35:0] view_a = (REGMODE_A == "OUTREG") ? output_a : latch_a;
    wire [35:0] view_b = (REGMODE_B == "OUTREG") ? output_b : latch_b;
    wire [17:0] pins_a = (DATA_WIDTH_B == 36) ? view_b[17:0]  : view_a[17:0];
    wire [17:0] pins_b = (DATA_WIDTH_B == 36) ? view_b[35:18] : view_b[17:0];

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = pins_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = pins_b;

endmodule

/* verilator lint_on BLKSEQ */
/* verilator lint_on PROCASSINIT */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on MULTIDRIVEN */
