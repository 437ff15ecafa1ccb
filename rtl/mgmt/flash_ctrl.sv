// ============================================================================
// flash_ctrl.sv : configuration flash registers with golden-image protection
// ============================================================================

module flash_ctrl (
    input  logic        clk,
    input  logic        reset,

    // register access, answered in the next cycle
    input  logic        register_valid,
    input  logic        register_write,
    input  logic [3:0]  register_index,
    input  logic [31:0] register_write_data,
    output logic        register_done,
    output logic [31:0] register_read_data,
    output logic        register_error,

    // flash pins
    output logic        flash_cs_n,
    output logic        flash_sck,
    output logic [3:0]  flash_dq_out,
    output logic [3:0]  flash_dq_oe,
    input  logic [3:0]  flash_dq_in
);

    // ------------------------------------------------------------------------
    // Protection
    // ------------------------------------------------------------------------
    // Everything from PROTECT_BASE to the top of the 16 MB flash holds the
    // golden image and the jump table. The range is fixed in logic and no
    // register can move it. PROTECT_FIELD is the block-protect setting
    // (status bits SEC, TB, BP2, BP1, BP0) that protects the same upper
    // quarter in the assumed flash, and the only one WRITE_STATUS may send.
    // scripts/check_flash_image.py reads both values from this file.
    localparam logic [23:0] PROTECT_BASE  = 24'hC0_0000;
    localparam logic [4:0]  PROTECT_FIELD = 5'b00101;

    // ------------------------------------------------------------------------
    // Registers and commands
    // ------------------------------------------------------------------------
    localparam logic [3:0] FLASH_ADDRESS = 4'h0;
    localparam logic [3:0] FLASH_LENGTH  = 4'h1;
    localparam logic [3:0] FLASH_COMMAND = 4'h2;
    localparam logic [3:0] FLASH_STATUS  = 4'h3;
    localparam logic [3:0] FLASH_DATA    = 4'h4;
    localparam logic [3:0] FLASH_PROTECT = 4'h5;
    localparam logic [3:0] FLASH_REFUSED = 4'h6;

    localparam logic [3:0] CODE_READ          = 4'h0;
    localparam logic [3:0] CODE_PROGRAM       = 4'h1;
    localparam logic [3:0] CODE_ERASE_SECTOR  = 4'h2;
    localparam logic [3:0] CODE_ERASE_BLOCK   = 4'h3;
    localparam logic [3:0] CODE_READ_STATUS   = 4'h4;
    localparam logic [3:0] CODE_WRITE_ENABLE  = 4'h5;
    localparam logic [3:0] CODE_WRITE_DISABLE = 4'h6;
    localparam logic [3:0] CODE_WRITE_STATUS  = 4'h7;
    localparam logic [3:0] CODE_READ_ID       = 4'h8;

    localparam logic [7:0] OPCODE_READ          = 8'h03;
    localparam logic [7:0] OPCODE_PROGRAM       = 8'h02;
    localparam logic [7:0] OPCODE_ERASE_SECTOR  = 8'h20;
    localparam logic [7:0] OPCODE_ERASE_BLOCK   = 8'hD8;
    localparam logic [7:0] OPCODE_READ_STATUS   = 8'h05;
    localparam logic [7:0] OPCODE_WRITE_ENABLE  = 8'h06;
    localparam logic [7:0] OPCODE_WRITE_DISABLE = 8'h04;
    localparam logic [7:0] OPCODE_WRITE_STATUS  = 8'h01;
    localparam logic [7:0] OPCODE_READ_ID       = 8'h9F;

    typedef enum logic [1:0] {PHASE_NONE, PHASE_OUT, PHASE_IN, PHASE_STATUS} phase_t;

    typedef enum logic [2:0] {
        IDLE, SELECT, HEADER, DATA_OUT, DATA_IN, HOLD, GAP
    } state_t;

    logic [23:0] address;
    logic [8:0]  length;
    logic [15:0] command_word;
    logic        last_rejected;
    logic        last_protected;
    logic        last_invalid;
    logic [7:0]  status_byte;
    logic [15:0] refused_count;
    logic [5:0]  write_index;
    logic [5:0]  read_index;
    logic        data_read_pending;

    state_t      state;
    logic        busy;
    logic [31:0] header;
    logic [2:0]  header_left;
    phase_t      phase;
    logic [8:0]  phase_length;
    logic [8:0]  byte_index;
    logic [31:0] assembly;
    logic        waiting;
    logic [1:0]  gap_count;

    logic        byte_start;
    logic [7:0]  byte_out;
    logic        byte_done;
    logic [7:0]  byte_in;
    logic        mosi;

    assign busy = state != IDLE;

    // ------------------------------------------------------------------------
    // Page buffer
    // ------------------------------------------------------------------------
    // 64 dwords, byte 0 of a dword at the lower flash address. The register
    // side uses it only while the engine is idle, the engine only while busy.
    logic [31:0] buffer [0:63];
    logic [31:0] buffer_q;
    logic [5:0]  buffer_read_address;
    logic        buffer_write;
    logic [5:0]  buffer_write_address;
    logic [31:0] buffer_write_data;
    logic        register_buffer_write;
    logic        engine_buffer_write;
    logic [31:0] engine_word;

    assign buffer_read_address  = busy ? byte_index[7:2] : read_index;
    assign register_buffer_write = register_valid && register_write &&
                                   register_index == FLASH_DATA && !busy;
    assign buffer_write         = register_buffer_write || engine_buffer_write;
    assign buffer_write_address = busy ? byte_index[7:2] : write_index;
    assign buffer_write_data    = busy ? engine_word : register_write_data;

    always_ff @(posedge clk) begin
        if (buffer_write)
            buffer[buffer_write_address] <= buffer_write_data;
        buffer_q <= buffer[buffer_read_address];
    end

    // ------------------------------------------------------------------------
    // Command check
    // ------------------------------------------------------------------------
    logic [3:0]  new_code;
    logic [7:0]  new_value;
    logic        length_bad;
    logic        crosses_page;
    logic        new_invalid;
    logic        new_protected;
    logic        program_invalid;
    logic        address_protected;
    logic        sector_protected;
    logic        block_protected;
    logic        status_protected;

    assign new_code          = register_write_data[3:0];
    assign new_value         = register_write_data[15:8];
    assign length_bad        = length == 9'd0 || length > 9'd256;
    assign crosses_page      = ({2'b00, address[7:0]} + {1'b0, length}) > 10'd256;
    assign program_invalid   = length_bad || crosses_page;
    assign address_protected = address >= PROTECT_BASE;
    assign sector_protected  = address[23:12] >= PROTECT_BASE[23:12];
    assign block_protected   = address[23:16] >= PROTECT_BASE[23:16];
    assign status_protected  = new_value[6:2] != PROTECT_FIELD;

    always_comb begin
        new_invalid   = 1'b0;
        new_protected = 1'b0;
        case (new_code)
            CODE_READ:          new_invalid   = length_bad;
            CODE_PROGRAM: begin
                new_invalid   = program_invalid;
                new_protected = !program_invalid && address_protected;
            end
            CODE_ERASE_SECTOR:  new_protected = sector_protected;
            CODE_ERASE_BLOCK:   new_protected = block_protected;
            CODE_READ_STATUS, CODE_WRITE_ENABLE, CODE_WRITE_DISABLE, CODE_READ_ID: ;
            CODE_WRITE_STATUS:  new_protected = status_protected;
            default:            new_invalid   = 1'b1;
        endcase
    end

    // ------------------------------------------------------------------------
    // Register side
    // ------------------------------------------------------------------------
    logic        command_start;
    logic [31:0] read_value;

    assign command_start = register_valid && register_write && register_index == FLASH_COMMAND &&
                           !busy && !new_invalid && !new_protected;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            register_done     <= 1'b0;
            read_value        <= 32'h0;
            register_error    <= 1'b0;
            data_read_pending <= 1'b0;
            address           <= 24'h0;
            length            <= 9'd1;
            command_word      <= 16'h0;
            last_rejected     <= 1'b0;
            last_protected    <= 1'b0;
            last_invalid      <= 1'b0;
            refused_count     <= 16'h0;
            write_index       <= 6'd0;
            read_index        <= 6'd0;
        end else begin
            register_done     <= register_valid;
            data_read_pending <= 1'b0;

            if (command_start) begin
                write_index <= 6'd0;
                read_index  <= 6'd0;
            end

            if (register_valid) begin
                read_value     <= 32'h0;
                register_error <= 1'b0;

                case (register_index)
                    FLASH_ADDRESS: begin
                        read_value <= {8'h0, address};
                        if (register_write) address <= register_write_data[23:0];
                    end

                    FLASH_LENGTH: begin
                        read_value <= {23'h0, length};
                        if (register_write) length <= register_write_data[8:0];
                    end

                    FLASH_COMMAND: begin
                        read_value <= {16'h0, command_word};
                        if (register_write) begin
                            command_word   <= register_write_data[15:0];
                            last_rejected  <= busy;
                            last_protected <= !busy && new_protected;
                            last_invalid   <= !busy && new_invalid;
                            register_error <= busy || new_protected || new_invalid;
                            if (!busy && new_protected)
                                refused_count <= refused_count + 16'd1;
                        end
                    end

                    FLASH_STATUS: begin
                        read_value     <= {16'h0, status_byte, 4'h0,
                                           last_invalid, last_protected, last_rejected, busy};
                        register_error <= register_write;
                    end

                    FLASH_DATA: begin
                        if (busy) begin
                            register_error <= 1'b1;
                        end else if (register_write) begin
                            write_index <= write_index + 6'd1;
                        end else begin
                            data_read_pending <= 1'b1;
                            read_index        <= read_index + 6'd1;
                        end
                    end

                    FLASH_PROTECT: begin
                        read_value     <= {8'h0, PROTECT_BASE};
                        register_error <= register_write;
                    end

                    FLASH_REFUSED: begin
                        read_value     <= {16'h0, refused_count};
                        register_error <= register_write;
                    end

                    default: register_error <= 1'b1;
                endcase
            end
        end
    end

    assign register_read_data = data_read_pending ? buffer_q : read_value;

    // ------------------------------------------------------------------------
    // Command engine
    // ------------------------------------------------------------------------
    logic [31:0] assembled;
    logic        last_byte;

    for (genvar lane = 0; lane < 4; lane++) begin : assemble
        assign assembled[8*lane +: 8] = (byte_index[1:0] == lane) ? byte_in
                                                                   : assembly[8*lane +: 8];
    end

    assign last_byte           = byte_index + 9'd1 == phase_length;
    assign engine_word         = assembled;
    assign engine_buffer_write = state == DATA_IN && waiting && byte_done && phase == PHASE_IN &&
                                 (byte_index[1:0] == 2'd3 || last_byte);
    // byte_start is registered, so buffer_q has caught up with a new
    // byte_index by the cycle in which the shifter takes byte_out.
    assign byte_out            = state == HEADER   ? header[31:24] :
                                 state == DATA_OUT ? buffer_q[8*byte_index[1:0] +: 8] : 8'h00;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            state        <= IDLE;
            flash_cs_n   <= 1'b1;
            header       <= 32'h0;
            header_left  <= 3'd0;
            phase        <= PHASE_NONE;
            phase_length <= 9'd0;
            byte_index   <= 9'd0;
            assembly     <= 32'h0;
            waiting      <= 1'b0;
            byte_start   <= 1'b0;
            gap_count    <= 2'd0;
            status_byte  <= 8'h0;
        end else begin
            byte_start <= 1'b0;

            case (state)
                IDLE: begin
                    if (command_start) begin
                        byte_index   <= 9'd0;
                        assembly     <= 32'h0;
                        phase        <= PHASE_NONE;
                        phase_length <= 9'd0;
                        header_left  <= 3'd4;
                        state        <= SELECT;
                        case (new_code)
                            CODE_READ: begin
                                header       <= {OPCODE_READ, address};
                                phase        <= PHASE_IN;
                                phase_length <= length;
                            end
                            CODE_PROGRAM: begin
                                header       <= {OPCODE_PROGRAM, address};
                                phase        <= PHASE_OUT;
                                phase_length <= length;
                            end
                            CODE_ERASE_SECTOR: header <= {OPCODE_ERASE_SECTOR, address};
                            CODE_ERASE_BLOCK:  header <= {OPCODE_ERASE_BLOCK, address};
                            CODE_READ_STATUS: begin
                                header       <= {OPCODE_READ_STATUS, 24'h0};
                                header_left  <= 3'd1;
                                phase        <= PHASE_STATUS;
                                phase_length <= 9'd1;
                            end
                            CODE_WRITE_ENABLE: begin
                                header      <= {OPCODE_WRITE_ENABLE, 24'h0};
                                header_left <= 3'd1;
                            end
                            CODE_WRITE_DISABLE: begin
                                header      <= {OPCODE_WRITE_DISABLE, 24'h0};
                                header_left <= 3'd1;
                            end
                            CODE_WRITE_STATUS: begin
                                header      <= {OPCODE_WRITE_STATUS, new_value, 16'h0};
                                header_left <= 3'd2;
                            end
                            default: begin
                                header       <= {OPCODE_READ_ID, 24'h0};
                                header_left  <= 3'd1;
                                phase        <= PHASE_IN;
                                phase_length <= 9'd3;
                            end
                        endcase
                    end
                end

                SELECT: begin
                    flash_cs_n <= 1'b0;
                    state      <= HEADER;
                end

                HEADER: begin
                    if (!waiting) begin
                        byte_start  <= 1'b1;
                        waiting     <= 1'b1;
                        header_left <= header_left - 3'd1;
                    end else if (byte_done) begin
                        waiting <= 1'b0;
                        header  <= {header[23:0], 8'h00};
                        if (header_left == 3'd0) begin
                            case (phase)
                                PHASE_OUT:              state <= DATA_OUT;
                                PHASE_IN, PHASE_STATUS: state <= DATA_IN;
                                default:                state <= HOLD;
                            endcase
                        end
                    end
                end

                DATA_OUT: begin
                    if (!waiting) begin
                        byte_start <= 1'b1;
                        waiting    <= 1'b1;
                    end else if (byte_done) begin
                        waiting    <= 1'b0;
                        byte_index <= byte_index + 9'd1;
                        if (last_byte)
                            state <= HOLD;
                    end
                end

                DATA_IN: begin
                    if (!waiting) begin
                        byte_start <= 1'b1;
                        waiting    <= 1'b1;
                    end else if (byte_done) begin
                        waiting    <= 1'b0;
                        byte_index <= byte_index + 9'd1;
                        assembly   <= (byte_index[1:0] == 2'd3) ? 32'h0 : assembled;
                        if (phase == PHASE_STATUS)
                            status_byte <= byte_in;
                        if (last_byte)
                            state <= HOLD;
                    end
                end

                HOLD: begin
                    flash_cs_n <= 1'b1;
                    gap_count  <= 2'd2;
                    state      <= GAP;
                end

                GAP: begin
                    if (gap_count == 2'd0) state <= IDLE;
                    else                   gap_count <= gap_count - 2'd1;
                end

                default: state <= IDLE;
            endcase
        end
    end

    flash_spi shifter (
        .clk        (clk),
        .reset      (reset),
        .byte_start (byte_start),
        .byte_out   (byte_out),
        .byte_done  (byte_done),
        .byte_in    (byte_in),
        .sck        (flash_sck),
        .mosi       (mosi),
        .miso       (flash_dq_in[1])
    );

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------
    // Single-bit SPI only: DQ0 is MOSI, DQ1 is MISO, and DQ2 (WP#) and DQ3
    // (HOLD#) are held high so the flash never pauses a transfer.
    assign flash_dq_out = {1'b1, 1'b1, 1'b0, mosi};
    assign flash_dq_oe  = 4'b1101;

    logic [2:0] unused_dq_in;
    assign unused_dq_in = {flash_dq_in[3:2], flash_dq_in[0]};

endmodule
