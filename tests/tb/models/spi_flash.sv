// ============================================================================
// spi_flash.sv : 128 Mbit SPI NOR flash with block protection
// ============================================================================

`timescale 1ps / 1fs

// Behaviour of the assumed part class: 4 KB sectors, 64 KB blocks, 256-byte
// pages, status register 1 with WIP, WEL, BP0 to BP2, TB, SEC and SRP0 in
// bits 0 to 7, and single-bit SPI mode 0. Block protection follows the
// common table for 128 Mbit parts (BP = 1 to 6 protects the upper 256 KB
// times 2^(BP-1), BP = 7 everything, TB moves the range to the bottom, SEC
// selects 4 KB to 32 KB ranges). Every protocol or timing fault is counted
// in protocol_errors and printed, and a testbench fails on a non-zero count.
module spi_flash #(
    parameter int          SIZE_BYTES      = 16 * 1024 * 1024,
    parameter logic [23:0] JEDEC_ID        = 24'h00_4018,
    parameter real         PROGRAM_US      = 20.0,
    parameter real         SECTOR_ERASE_US = 60.0,
    parameter real         BLOCK_ERASE_US  = 150.0,
    parameter real         STATUS_WRITE_US = 10.0,
    parameter real         CLOCK_MAX_MHZ   = 50.0,
    parameter real         OUTPUT_DELAY_NS = 7.0,
    parameter real         SETUP_NS        = 3.0,
    parameter real         HOLD_NS         = 3.0,
    parameter real         DESELECT_NS     = 50.0,
    parameter int          WATCH_BASE      = 24'hC0_0000
) (
    input  wire       sck,
    input  wire       cs_n,
    inout  wire [3:0] dq
);

    // ------------------------------------------------------------------------
    // Array
    // ------------------------------------------------------------------------
    // Cells hold the complement of the data, so the zero that a 2-state
    // array starts with reads as erased (0xFF) without an initial loop.
    bit [7:0] cells [0:SIZE_BYTES-1];

    function automatic logic [7:0] peek(input int address);
        return ~cells[address % SIZE_BYTES];
    endfunction

    task automatic preload(input int address, input logic [7:0] data);
        cells[address % SIZE_BYTES] = ~data;
    endtask

    task automatic erase_range(input int base, input int bytes);
        for (int i = 0; i < bytes; i++)
            cells[(base + i) % SIZE_BYTES] = 8'h00;
    endtask

    // ------------------------------------------------------------------------
    // Status and counters
    // ------------------------------------------------------------------------
    logic       wip;
    logic       wel;
    logic [2:0] block_protect;
    logic       top_bottom;
    logic       sector_protect;
    logic       status_protect;

    int program_count;
    int erase_count;
    int status_write_count;
    int protected_attempts;
    int busy_violations;
    int watch_writes;
    int protocol_errors;

    initial begin
        wip                = 1'b0;
        wel                = 1'b0;
        block_protect      = 3'd0;
        top_bottom         = 1'b0;
        sector_protect     = 1'b0;
        status_protect     = 1'b0;
        program_count      = 0;
        erase_count        = 0;
        status_write_count = 0;
        protected_attempts = 0;
        busy_violations    = 0;
        watch_writes       = 0;
        protocol_errors    = 0;
    end

    function automatic logic [7:0] status_register();
        return {status_protect, sector_protect, top_bottom, block_protect, wel, wip};
    endfunction

    task automatic fault(input string message);
        protocol_errors++;
        $display("%0t spi_flash: %s", $time, message);
    endtask

    // protected byte range [low, high) of the current block-protect bits
    function automatic bit is_protected(input int first, input int last);
        int span;
        int low;
        int high;
        if (block_protect == 3'd0) return 1'b0;
        if (sector_protect)
            span = (block_protect >= 3'd5) ? 32 * 1024 : (4 * 1024) << (block_protect - 3'd1);
        else if (block_protect == 3'd7)
            span = SIZE_BYTES;
        else
            span = (256 * 1024) << (block_protect - 3'd1);
        low  = top_bottom ? 0    : SIZE_BYTES - span;
        high = top_bottom ? span : SIZE_BYTES;
        return last >= low && first < high;
    endfunction

    // ------------------------------------------------------------------------
    // Busy timer
    // ------------------------------------------------------------------------
    real busy_ps;

    always begin
        @(posedge wip);
        #(busy_ps);
        wip = 1'b0;
        wel = 1'b0;
    end

    task automatic start_busy(input real microseconds);
        busy_ps = microseconds * 1.0e6;
        wip     = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Serial interface
    // ------------------------------------------------------------------------
    logic [7:0]  opcode;
    logic [7:0]  shift_in;
    int          bit_count;
    int          byte_count;
    logic [23:0] address;
    logic [7:0]  status_value;
    logic [7:0]  page_data [0:255];
    int          page_bytes;
    logic [7:0]  out_byte;
    int          out_index;
    int          out_address;
    logic        output_active;
    logic        miso;
    logic        ignore_command;

    real         last_select;
    real         last_deselect;
    real         last_rise;
    real         last_mosi_change;

    assign dq[1] = (!cs_n && output_active) ? miso : 1'bz;

    initial begin
        last_deselect    = -1.0e9;
        last_select      = 0.0;
        last_rise        = -1.0e9;
        last_mosi_change = 0.0;
        output_active    = 1'b0;
        miso             = 1'b1;
        ignore_command   = 1'b0;
    end

    always @(dq[0]) begin
        last_mosi_change = $realtime;
        if (!cs_n && $realtime - last_rise < HOLD_NS * 1000.0)
            fault("MOSI changed within the hold time after SCK rose");
    end

    // select
    always @(negedge cs_n) begin
        if ($realtime - last_deselect < DESELECT_NS * 1000.0)
            fault("chip select high for less than the deselect time");
        if (sck !== 1'b0)
            fault("chip select fell while SCK was not low (mode 0 expected)");
        last_select    = $realtime;
        bit_count      = 0;
        byte_count     = 0;
        page_bytes     = 0;
        output_active  = 1'b0;
        ignore_command = 1'b0;
    end

    // input bits
    always @(posedge sck) begin
        if (!cs_n) begin
            if ($realtime - last_rise < 1.0e6 / CLOCK_MAX_MHZ)
                fault("SCK faster than the specification's maximum");
            if ($realtime - last_select < SETUP_NS * 1000.0)
                fault("SCK rose too soon after chip select");
            if ($realtime - last_mosi_change < SETUP_NS * 1000.0)
                fault("MOSI setup time before SCK violated");
            if (dq[3] !== 1'b1)
                fault("HOLD# (DQ3) not high during a transfer");
            last_rise = $realtime;

            shift_in = {shift_in[6:0], dq[0]};
            bit_count++;
            if (bit_count == 8) begin
                bit_count = 0;
                take_byte(shift_in);
                byte_count++;
            end
        end
    end

    // output bits, driven after the falling edge
    always @(negedge sck) begin
        if (!cs_n && output_active) begin
            miso <= #(OUTPUT_DELAY_NS * 1000.0) out_byte[out_index];
            if (out_index == 0) begin
                out_index = 7;
                next_output_byte();
            end else begin
                out_index--;
            end
        end
    end

    task automatic next_output_byte();
        case (opcode)
            8'h03, 8'h0B: begin
                out_address = (out_address + 1) % SIZE_BYTES;
                out_byte    = peek(out_address);
            end
            8'h9F: begin
                out_address = out_address + 1;
                out_byte    = (out_address == 1) ? JEDEC_ID[15:8] :
                              (out_address == 2) ? JEDEC_ID[7:0] : 8'h00;
            end
            default: out_byte = status_register();
        endcase
    endtask

    task automatic start_output(input logic [7:0] first);
        output_active = 1'b1;
        out_byte      = first;
        out_index     = 7;
    endtask

    task automatic take_byte(input logic [7:0] value);
        if (byte_count == 0) begin
            opcode = value;
            if (wip && value != 8'h05) begin
                busy_violations++;
                fault($sformatf("command %02h while a program or erase is in progress", value));
                ignore_command = 1'b1;
            end else begin
                case (value)
                    8'h05:       start_output(status_register());
                    8'h9F: begin
                        out_address = 0;
                        start_output(JEDEC_ID[23:16]);
                    end
                    8'h03, 8'h0B, 8'h02, 8'h20, 8'hD8, 8'h06, 8'h04, 8'h01, 8'hC7, 8'h60, 8'hAB: ;
                    default: begin
                        fault($sformatf("unknown command %02h", value));
                        ignore_command = 1'b1;
                    end
                endcase
            end
        end else if (!ignore_command) begin
            case (opcode)
                8'h03, 8'h0B, 8'h02, 8'h20, 8'hD8: begin
                    if (byte_count <= 3)
                        address = {address[15:0], value};
                    if (opcode == 8'h03 && byte_count == 3) begin
                        out_address = address;
                        start_output(peek(address));
                    end
                    if (opcode == 8'h0B && byte_count == 4) begin
                        out_address = address;
                        start_output(peek(address));
                    end
                    if (opcode == 8'h02 && byte_count >= 4) begin
                        page_data[(address[7:0] + page_bytes) % 256] = value;
                        page_bytes++;
                    end
                end
                8'h01: if (byte_count == 1) status_value = value;
                default: ;
            endcase
        end
    endtask

    // deselect ends the command
    always @(posedge cs_n) begin
        last_deselect = $realtime;
        output_active = 1'b0;
        if (!ignore_command && (byte_count > 0 || bit_count > 0))
            finish_command();
    end

    task automatic finish_command();
        bit write_class;
        bit complete;
        int first;
        int last;

        case (opcode)
            8'h06, 8'h04, 8'h02, 8'h20, 8'hD8, 8'h01, 8'hC7, 8'h60: write_class = 1'b1;
            default:                                               write_class = 1'b0;
        endcase
        if (write_class && bit_count != 0) begin
            fault($sformatf("command %02h ended in the middle of a byte", opcode));
            return;
        end

        case (opcode)
            8'h02:        complete = byte_count >= 5;
            8'h20, 8'hD8: complete = byte_count == 4;
            8'h01:        complete = byte_count == 2;
            8'h06, 8'h04, 8'hC7, 8'h60: complete = byte_count == 1;
            default:      complete = 1'b1;
        endcase
        if (!complete) begin
            fault($sformatf("command %02h has %0d bytes", opcode, byte_count));
            return;
        end

        if ((opcode == 8'h02 || opcode == 8'h20 || opcode == 8'hD8) && address >= WATCH_BASE)
            watch_writes++;

        case (opcode)
            8'h06: wel = 1'b1;
            8'h04: wel = 1'b0;

            8'h02: begin
                first = {address[23:8], 8'h00};
                if (!wel) begin
                    fault("page program without write enable");
                end else if (is_protected(first, first + 255)) begin
                    protected_attempts++;
                    wel = 1'b0;
                end else begin
                    for (int i = 0; i < ((page_bytes > 256) ? 256 : page_bytes); i++) begin
                        last = first + ((address[7:0] + i) % 256);
                        cells[last] = cells[last] | ~page_data[(address[7:0] + i) % 256];
                    end
                    program_count++;
                    start_busy(PROGRAM_US);
                end
            end

            8'h20, 8'hD8: begin
                first = (opcode == 8'h20) ? {address[23:12], 12'h000} : {address[23:16], 16'h0000};
                last  = first + ((opcode == 8'h20) ? 4096 : 65536) - 1;
                if (!wel) begin
                    fault("erase without write enable");
                end else if (is_protected(first, last)) begin
                    protected_attempts++;
                    wel = 1'b0;
                end else begin
                    erase_range(first, last - first + 1);
                    erase_count++;
                    start_busy((opcode == 8'h20) ? SECTOR_ERASE_US : BLOCK_ERASE_US);
                end
            end

            8'hC7, 8'h60: begin
                if (!wel) begin
                    fault("chip erase without write enable");
                end else if (block_protect != 3'd0) begin
                    protected_attempts++;
                    wel = 1'b0;
                end else begin
                    erase_range(0, SIZE_BYTES);
                    erase_count++;
                    start_busy(BLOCK_ERASE_US);
                end
            end

            8'h01: begin
                if (!wel) begin
                    fault("status write without write enable");
                end else if (status_protect && dq[2] === 1'b0) begin
                    protected_attempts++;
                    wel = 1'b0;
                end else begin
                    {status_protect, sector_protect, top_bottom, block_protect} = status_value[7:2];
                    status_write_count++;
                    start_busy(STATUS_WRITE_US);
                end
            end

            default: ;
        endcase
    endtask

endmodule
