// ============================================================================
// mgmt_tb.sv : management unit smoke tests
// ============================================================================

`timescale 1ps / 1fs

module mgmt_tb;

    localparam int RESET_CYCLES = 500;

    localparam logic [6:0] MDIO_COMMAND   = 7'h00;
    localparam logic [6:0] MDIO_STATUS    = 7'h04;
    localparam logic [6:0] MDIO_DIVIDER   = 7'h08;
    localparam logic [6:0] PHY_RESET      = 7'h10;
    localparam logic [6:0] PHY_RESET_TIME = 7'h14;
    localparam logic [6:0] PHY_INTERRUPT  = 7'h18;
    localparam logic [6:0] FLASH_ADDRESS  = 7'h40;
    localparam logic [6:0] FLASH_LENGTH   = 7'h44;
    localparam logic [6:0] FLASH_COMMAND  = 7'h48;
    localparam logic [6:0] FLASH_STATUS   = 7'h4C;
    localparam logic [6:0] FLASH_DATA     = 7'h50;
    localparam logic [6:0] FLASH_PROTECT  = 7'h54;
    localparam logic [6:0] FLASH_REFUSED  = 7'h58;

    localparam logic [3:0] READ          = 4'h0;
    localparam logic [3:0] PROGRAM       = 4'h1;
    localparam logic [3:0] ERASE_SECTOR  = 4'h2;
    localparam logic [3:0] ERASE_BLOCK   = 4'h3;
    localparam logic [3:0] READ_STATUS   = 4'h4;
    localparam logic [3:0] WRITE_ENABLE  = 4'h5;
    localparam logic [3:0] WRITE_DISABLE = 4'h6;
    localparam logic [3:0] WRITE_STATUS  = 4'h7;
    localparam logic [3:0] READ_ID       = 4'h8;

    localparam int          FIELD_BYTES    = 10 * 1024;
    localparam int          GOLDEN_BASE    = 24'hC0_0000;
    localparam int          GOLDEN_BYTES   = 8 * 1024;
    localparam int          JUMP_BASE      = 24'hFF_FF00;
    localparam logic [23:0] JEDEC_ID       = 24'h00_4018;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------
    logic core_clk;
    logic clk_ref;
    logic board_reset;
    logic core_reset_extra;
    logic core_reset;
    logic ref_reset;

    tb_clock #(.FREQUENCY_MHZ(93.75), .OFFSET_PPM(40.0), .WANDER_PPM(60.0), .START_PS(3100.0))
        core_clock (.enable(1'b1), .clk(core_clk));
    tb_clock #(.FREQUENCY_MHZ(25.0), .OFFSET_PPM(-30.0), .WANDER_PPM(20.0))
        ref_clock (.enable(1'b1), .clk(clk_ref));

    reset_sync ref_root  (.clk(clk_ref),  .reset_in(board_reset), .reset(ref_reset));
    reset_sync core_root (.clk(core_clk), .reset_in(board_reset || core_reset_extra),
                          .reset(core_reset));

    // ------------------------------------------------------------------------
    // Device and models
    // ------------------------------------------------------------------------
    logic        request_valid;
    logic        request_ready;
    logic        request_write;
    logic [6:0]  request_address;
    logic [31:0] request_data;
    logic        response_valid;
    logic [31:0] response_data;
    logic        response_error;

    logic [1:0]  eth_mdc;
    wire  [1:0]  eth_mdio;
    logic [3:0]  eth_reset_n;
    logic [3:0]  eth_int_n;
    logic        flash_cs_n;
    wire  [3:0]  flash_dq;
    wire         flash_sck;

    pullup (eth_mdio[0]);
    pullup (eth_mdio[1]);
    pullup (flash_dq[1]);

    mgmt #(
        .PHY_RESET_CYCLES (RESET_CYCLES)
    ) dut (
        .core_clk             (core_clk),
        .core_reset           (core_reset),
        .clk_ref              (clk_ref),
        .ref_reset            (ref_reset),
        .mgmt_request_valid   (request_valid),
        .mgmt_request_ready   (request_ready),
        .mgmt_request_write   (request_write),
        .mgmt_request_address (request_address),
        .mgmt_request_data    (request_data),
        .mgmt_response_valid  (response_valid),
        .mgmt_response_data   (response_data),
        .mgmt_response_error  (response_error),
        .eth_mdc              (eth_mdc),
        .eth_mdio             (eth_mdio),
        .eth_reset_n          (eth_reset_n),
        .eth_int_n            (eth_int_n),
        .flash_cs_n           (flash_cs_n),
        .flash_dq             (flash_dq)
    );

    // The flash clock leaves through USRMCLK, which has no fabric output.
    assign flash_sck = dut.flash_clock_pad.mclk;

    spi_flash #(.JEDEC_ID(JEDEC_ID), .WATCH_BASE(GOLDEN_BASE))
        flash (.sck(flash_sck), .cs_n(flash_cs_n), .dq(flash_dq));

    mdio_phy #(.FIRST_ADDRESS(5'd0), .SECOND_ADDRESS(5'd1))
        phys_left (.mdc(eth_mdc[0]), .mdio(eth_mdio[0]));
    mdio_phy #(.FIRST_ADDRESS(5'd2), .SECOND_ADDRESS(5'd31))
        phys_right (.mdc(eth_mdc[1]), .mdio(eth_mdio[1]));

    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------
    int    failures;
    int    tests_passed;
    int    tests_failed;
    int    test_start_failures;
    string test_name;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            failures++;
            $display("%0t FAIL %s: %s", $time, test_name, message);
        end
    endtask

    task automatic test_begin(input string name);
        test_name           = name;
        test_start_failures = failures;
        $display("%0t test %s", $time, name);
    endtask

    task automatic test_end();
        if (failures == test_start_failures) begin
            tests_passed++;
            $display("%0t PASS %s", $time, test_name);
        end else begin
            tests_failed++;
            $display("%0t FAIL %s (%0d checks)", $time, test_name, failures - test_start_failures);
        end
    endtask

    // request and response monitor
    // The testbench drives and samples the sub-bus at the falling edge of
    // core_clk, half a cycle away from every register update.
    int outstanding;
    int spurious_responses;
    bit core_reset_previous;
    bit ready_sampled;

    always @(negedge core_clk) begin
        ready_sampled = request_ready === 1'b1 && !core_reset;
        if (core_reset) begin
            if (request_ready !== 1'b0) check(0, "request_ready high in core reset");
            if (response_valid !== 1'b0) check(0, "response_valid high in core reset");
            outstanding = 0;
        end else begin
            if (core_reset_previous && request_ready !== 1'b0)
                check(0, "request_ready high in the first cycle after core reset");
            if (response_valid) begin
                if (outstanding == 0) spurious_responses++;
                else                  outstanding--;
            end
        end
        core_reset_previous = core_reset;
    end

    always @(posedge core_clk)
        if (request_valid && ready_sampled) outstanding++;

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------
    logic [31:0] read_value;
    logic        read_error;

    // presents a request and returns after the edge that transfers it
    task automatic send_request(input logic write, input logic [6:0] address, input logic [31:0] data);
        @(negedge core_clk);
        request_valid   = 1'b1;
        request_write   = write;
        request_address = address;
        request_data    = data;
        hold_request();
    endtask

    // keeps an already presented request until it is transferred
    task automatic hold_request();
        while (!(request_ready === 1'b1 && !core_reset)) @(negedge core_clk);
        @(posedge core_clk);
        @(negedge core_clk);
        request_valid = 1'b0;
    endtask

    task automatic wait_response();
        while (response_valid !== 1'b1) @(negedge core_clk);
        read_value = response_data;
        read_error = response_error;
        @(negedge core_clk);
    endtask

    task automatic access(input logic write, input logic [6:0] address, input logic [31:0] data);
        send_request(write, address, data);
        wait_response();
    endtask

    task automatic write_register(input logic [6:0] address, input logic [31:0] data,
                                  input bit expect_error = 1'b0);
        access(1'b1, address, data);
        check(read_error == expect_error,
              $sformatf("write %02h: error %b, expected %b", address, read_error, expect_error));
    endtask

    task automatic read_register(input logic [6:0] address, input bit expect_error = 1'b0);
        access(1'b0, address, 32'h0);
        check(read_error == expect_error,
              $sformatf("read %02h: error %b, expected %b", address, read_error, expect_error));
    endtask

    // ------------------------------------------------------------------------
    // MDIO tasks
    // ------------------------------------------------------------------------
    task automatic mdio_wait();
        int polls;
        polls = 0;
        do begin
            read_register(MDIO_STATUS);
            polls++;
        end while (read_value[16] && polls < 2000);
        check(!read_value[16], "MDIO stays busy");
    endtask

    task automatic mdio_write(input bit bus, input logic [4:0] phy, input logic [4:0] register_address,
                              input logic [15:0] data);
        write_register(MDIO_COMMAND, {4'h0, 1'b1, bus, phy, register_address, data});
        mdio_wait();
    endtask

    task automatic mdio_read(input bit bus, input logic [4:0] phy, input logic [4:0] register_address);
        write_register(MDIO_COMMAND, {4'h0, 1'b0, bus, phy, register_address, 16'h0});
        mdio_wait();
    endtask

    // ------------------------------------------------------------------------
    // Flash tasks
    // ------------------------------------------------------------------------
    logic [7:0] page [0:255];

    task automatic flash_idle();
        int polls;
        polls = 0;
        do begin
            read_register(FLASH_STATUS);
            polls++;
        end while (read_value[0] && polls < 20000);
        check(!read_value[0], "flash engine stays busy");
    endtask

    task automatic flash_command(input logic [3:0] code, input logic [7:0] value = 8'h00,
                                 input bit expect_error = 1'b0);
        write_register(FLASH_COMMAND, {16'h0, value, 4'h0, code}, expect_error);
        flash_idle();
    endtask

    // polls the flash's own WIP bit
    task automatic flash_wait_ready();
        int polls;
        polls = 0;
        do begin
            flash_command(READ_STATUS);
            read_register(FLASH_STATUS);
            polls++;
        end while (read_value[8] && polls < 5000);
        check(!read_value[8], "flash WIP stays set");
    endtask

    task automatic flash_erase(input logic [3:0] code, input int address);
        write_register(FLASH_ADDRESS, address);
        flash_command(WRITE_ENABLE);
        flash_command(code);
        flash_wait_ready();
    endtask

    // programs page[0 .. length-1] at address
    task automatic flash_program(input int address, input int length);
        write_register(FLASH_ADDRESS, address);
        write_register(FLASH_LENGTH, length);
        for (int i = 0; i < (length + 3) / 4; i++)
            write_register(FLASH_DATA, {page[4*i+3], page[4*i+2], page[4*i+1], page[4*i]});
        flash_command(WRITE_ENABLE);
        flash_command(PROGRAM);
        flash_wait_ready();
    endtask

    // reads length bytes at address into page
    task automatic flash_read(input int address, input int length);
        write_register(FLASH_ADDRESS, address);
        write_register(FLASH_LENGTH, length);
        flash_command(READ);
        for (int i = 0; i < (length + 3) / 4; i++) begin
            read_register(FLASH_DATA);
            {page[4*i+3], page[4*i+2], page[4*i+1], page[4*i]} = read_value;
        end
    endtask

    // ------------------------------------------------------------------------
    // Flash contents
    // ------------------------------------------------------------------------
    // The jump table is the one that ecpmulti writes for a golden image at
    // 0xC00000 (an SPI read, opcode 0x03, of that address).
    localparam int JUMP_BYTES = 58;
    logic [7:0] jump_table [0:JUMP_BYTES-1];
    logic [7:0] field_image [0:FIELD_BYTES-1];

    function automatic logic [7:0] golden_byte(input int offset);
        return 8'((offset * 7 + 3) ^ (offset >> 8));
    endfunction

    function automatic logic [7:0] old_field_byte(input int offset);
        return 8'(offset ^ 8'h5A);
    endfunction

    task automatic preload_flash();
        for (int i = 0; i < JUMP_BYTES; i++)
            jump_table[i] = (i < 24 || i >= 40) ? 8'hFF : 8'h00;
        {jump_table[18], jump_table[19]} = 16'hBDB3;
        jump_table[24] = 8'h22;
        jump_table[32] = 8'h7E;
        {jump_table[36], jump_table[37], jump_table[38], jump_table[39]} = 32'h03C0_0000;

        for (int i = 0; i < 3 * 4096; i++)    flash.preload(i, old_field_byte(i));
        for (int i = 0; i < GOLDEN_BYTES; i++) flash.preload(GOLDEN_BASE + i, golden_byte(i));
        for (int i = 0; i < JUMP_BYTES; i++)   flash.preload(JUMP_BASE + i, jump_table[i]);
        flash.preload(24'h12_34FE, 8'hC3);
        flash.preload(24'h12_3501, 8'h3C);
    endtask

    function automatic int golden_mismatches();
        int count;
        count = 0;
        for (int i = 0; i < GOLDEN_BYTES; i++)
            if (flash.peek(GOLDEN_BASE + i) !== golden_byte(i)) count++;
        for (int i = GOLDEN_BYTES; i < GOLDEN_BYTES + 4096; i++)
            if (flash.peek(GOLDEN_BASE + i) !== 8'hFF) count++;
        for (int i = 0; i < JUMP_BYTES; i++)
            if (flash.peek(JUMP_BASE + i) !== jump_table[i]) count++;
        return count;
    endfunction

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------
    time reset_release;
    time phy_release;

    task automatic test_board_reset();
        test_begin("board_reset");
        #(100_000);
        check(eth_reset_n === 4'h0, "PHYs not held in reset during board reset");
        check(flash_cs_n === 1'b1, "flash selected during board reset");
        check(request_ready === 1'b0, "request_ready high during board reset");

        // a request presented in the first cycle after release
        @(negedge core_clk);
        request_valid   = 1'b1;
        request_write   = 1'b0;
        request_address = MDIO_DIVIDER;
        request_data    = 32'h0;
        @(negedge board_reset);
        @(negedge core_reset);
        hold_request();
        wait_response();
        check(read_value == 32'd5 && !read_error,
              $sformatf("first access read MDIO_DIVIDER %h error %b", read_value, read_error));

        check(^{eth_mdc, eth_reset_n, flash_cs_n, request_ready, response_valid, response_error} !== 1'bx,
              "unknown control output after reset");
        wait (eth_reset_n === 4'hF);
        phy_release = $time;
        check(phy_release - reset_release >= RESET_CYCLES * 40_000,
              $sformatf("PHY reset released %0t after board reset", phy_release - reset_release));
        check(phy_release - reset_release <= (RESET_CYCLES + 8) * 40_000,
              $sformatf("PHY reset held %0t after board reset", phy_release - reset_release));

        read_register(PHY_RESET_TIME);
        check(read_value == RESET_CYCLES, "PHY_RESET_TIME reset value");
        read_register(FLASH_PROTECT);
        check(read_value == 32'h00C0_0000, "FLASH_PROTECT");
        read_register(FLASH_LENGTH);
        check(read_value == 32'd1, "FLASH_LENGTH reset value");
        read_register(7'h0C, 1'b1);
        check(read_value == 32'h0, "unmapped MDIO read returns zero");
        read_register(7'h5C, 1'b1);
        read_register(7'h7C, 1'b1);
        write_register(MDIO_STATUS, 32'h1, 1'b1);
        write_register(FLASH_PROTECT, 32'h0, 1'b1);
        test_end();
    endtask

    task automatic test_mdio();
        int frames_left;
        int frames_right;

        test_begin("mdio_frames");
        frames_left  = phys_left.frame_count;
        frames_right = phys_right.frame_count;

        // write on bus 0
        mdio_write(1'b0, 5'd1, 5'd4, 16'h1234);
        check(phys_left.frame_count == frames_left + 1, "no write frame on bus 0");
        check(phys_left.log_write[frames_left] && phys_left.log_phy[frames_left] == 5'd1 &&
              phys_left.log_register[frames_left] == 5'd4 && phys_left.log_data[frames_left] == 16'h1234,
              "write frame fields on bus 0");
        check(phys_left.registers[1][4] == 16'h1234, "PHY 1 register 4 not written");
        check(phys_right.frame_count == frames_right, "frame leaked onto bus 1");

        // read back and read another register
        mdio_read(1'b0, 5'd1, 5'd4);
        check(read_value[15:0] == 16'h1234 && !read_value[18], "read back PHY 1 register 4");
        mdio_read(1'b0, 5'd0, 5'd3);
        check(read_value[15:0] == (16'hA000 | (5'd0 << 5) | 5'd3), "read PHY 0 register 3");
        check(!phys_left.log_write[frames_left + 2] && phys_left.log_phy[frames_left + 2] == 5'd0 &&
              phys_left.log_register[frames_left + 2] == 5'd3, "read frame fields on bus 0");

        // bus 1, PHY addresses 2 and 31
        mdio_write(1'b1, 5'd31, 5'd31, 16'hBEEF);
        check(phys_right.registers[1][31] == 16'hBEEF, "PHY 31 register 31 not written");
        mdio_read(1'b1, 5'd2, 5'd17);
        check(read_value[15:0] == (16'hA000 | (5'd2 << 5) | 5'd17), "read PHY 2 register 17");
        check(phys_right.frame_count == frames_right + 2, "frames on bus 1");
        check(phys_left.frame_count == frames_left + 3, "frame leaked onto bus 0");

        // nobody at address 9
        mdio_read(1'b1, 5'd9, 5'd1);
        check(read_value[18] && read_value[15:0] == 16'hFFFF, "absent PHY not flagged");

        // a command while busy is dropped
        write_register(MDIO_COMMAND, {4'h0, 1'b1, 1'b0, 5'd0, 5'd0, 16'h0101});
        write_register(MDIO_COMMAND, {4'h0, 1'b1, 1'b0, 5'd0, 5'd1, 16'h0202}, 1'b1);
        read_register(MDIO_STATUS);
        check(read_value[17] && read_value[16], "REJECTED not set");
        mdio_wait();
        check(phys_left.registers[0][0] == 16'h0101 && phys_left.registers[0][1] != 16'h0202,
              "rejected command reached the wire");

        // MDC at 2.5 MHz, then slower, and the divider floor
        check(phys_left.shortest_period >= 400_000.0 - 1000.0,
              $sformatf("MDC period %0.0f ps", phys_left.shortest_period));
        check(phys_left.shortest_high >= 160_000.0 && phys_left.shortest_low >= 160_000.0,
              "MDC high or low time below 160 ns");
        write_register(MDIO_DIVIDER, 32'd2);
        read_register(MDIO_DIVIDER);
        check(read_value == 32'd5, "divider below 5 accepted");
        write_register(MDIO_DIVIDER, 32'd12);
        phys_right.shortest_period = 1.0e12;
        mdio_read(1'b1, 5'd2, 5'd1);
        check(read_value[15:0] == (16'hA000 | (5'd2 << 5) | 5'd1), "read at slow MDC");
        check(phys_right.shortest_period >= 960_000.0 - 1000.0, "MDC not slowed by the divider");
        write_register(MDIO_DIVIDER, 32'd5);

        check(phys_left.errors == 0 && phys_right.errors == 0, "PHY models saw wire faults");
        test_end();
    endtask

    time reset3_fall;
    time reset3_rise;

    always @(negedge eth_reset_n[3]) reset3_fall = $time;
    always @(posedge eth_reset_n[3]) reset3_rise = $time;

    task automatic test_phy_reset();

        test_begin("phy_reset");
        write_register(PHY_RESET, 32'h5);
        repeat (4) @(posedge clk_ref);
        check(eth_reset_n == 4'hA, "hold bits not applied");
        read_register(PHY_RESET);
        check(read_value[3:0] == 4'h5 && read_value[11:8] == 4'h5, "PHY_RESET read back");
        write_register(PHY_RESET, 32'h0);
        repeat (4) @(posedge clk_ref);
        check(eth_reset_n == 4'hF, "hold bits not released");

        write_register(PHY_RESET_TIME, 32'd100);
        write_register(PHY_RESET, 32'h80);
        read_register(PHY_RESET);
        check(read_value[7:4] == 4'h8, "PULSE not readable while running");
        wait (eth_reset_n[3] === 1'b1);
        #1;
        check(reset3_rise - reset3_fall >= 100 * 40_000,
              $sformatf("timed reset lasted %0t", reset3_rise - reset3_fall));
        check(eth_reset_n[2:0] == 3'h7, "timed reset reached other PHYs");

        eth_int_n = 4'b0110;
        repeat (4) @(posedge clk_ref);
        read_register(PHY_INTERRUPT);
        check(read_value == 32'h9, $sformatf("PHY_INTERRUPT %h", read_value));
        eth_int_n = 4'hF;
        test_end();
    endtask

    task automatic test_flash_basic();
        int commands;

        test_begin("flash_basic");
        write_register(FLASH_LENGTH, 3);
        flash_command(READ_ID);
        read_register(FLASH_DATA);
        check(read_value[23:0] == {JEDEC_ID[7:0], JEDEC_ID[15:8], JEDEC_ID[23:16]},
              $sformatf("JEDEC ID %h", read_value));

        // a read across a page boundary
        flash_read(24'h12_34FE, 4);
        check(page[0] == 8'hC3 && page[1] == 8'hFF && page[2] == 8'hFF && page[3] == 8'h3C,
              "read across a page boundary");

        // erase, program a whole page and a short piece, read back
        flash_erase(ERASE_SECTOR, 24'h01_0000);
        for (int i = 0; i < 256; i++) page[i] = 8'(i * 13 + 1);
        flash_program(24'h01_0000, 256);
        for (int i = 0; i < 5; i++) page[i] = 8'hE0 + 8'(i);
        flash_program(24'h01_0110, 5);
        flash_read(24'h01_0000, 256);
        for (int i = 0; i < 256; i++)
            check(page[i] == 8'(i * 13 + 1), $sformatf("byte %0d of the programmed page", i));
        flash_read(24'h01_010E, 8);
        check(page[0] == 8'hFF && page[1] == 8'hFF && page[2] == 8'hE0 && page[6] == 8'hE4 &&
              page[7] == 8'hFF, "short program");

        // refused without reaching the flash
        commands = flash.program_count + flash.erase_count + flash.protocol_errors;
        write_register(FLASH_ADDRESS, 24'h01_0080);
        write_register(FLASH_LENGTH, 200);
        write_register(FLASH_COMMAND, {28'h0, PROGRAM}, 1'b1);
        read_register(FLASH_STATUS);
        check(read_value[3:1] == 3'b100, "page crossing not flagged INVALID");
        write_register(FLASH_LENGTH, 0);
        write_register(FLASH_COMMAND, {28'h0, READ}, 1'b1);
        write_register(FLASH_COMMAND, {28'h0, 4'hB}, 1'b1);
        read_register(FLASH_STATUS);
        check(read_value[3:1] == 3'b100, "unknown code not flagged INVALID");
        check(flash.program_count + flash.erase_count + flash.protocol_errors == commands,
              "invalid command reached the flash");

        // the buffer and command are not touched while busy
        write_register(FLASH_LENGTH, 256);
        write_register(FLASH_COMMAND, {28'h0, READ});
        write_register(FLASH_DATA, 32'h0, 1'b1);
        read_register(FLASH_DATA, 1'b1);
        write_register(FLASH_COMMAND, {28'h0, READ}, 1'b1);
        read_register(FLASH_STATUS);
        check(read_value[1] && read_value[0], "REJECTED not set while busy");
        flash_idle();
        test_end();
    endtask

    task automatic test_golden_protected();
        int watch;
        int refused;
        int statuses;
        int accepted;

        test_begin("golden_protected");

        // block protection of the upper quarter through the registers
        flash_command(WRITE_ENABLE);
        flash_command(WRITE_STATUS, 8'h14);
        flash_wait_ready();
        check(read_value[15:8] == 8'h14, $sformatf("flash status %02h after WRITE_STATUS", read_value[15:8]));
        check(flash.is_protected(GOLDEN_BASE, 24'hFF_FFFF) && !flash.is_protected(0, GOLDEN_BASE - 1),
              "flash block protection does not cover exactly the golden range");

        // a status write that would lower the protection is refused
        statuses = flash.status_write_count;
        flash_command(WRITE_ENABLE);
        flash_command(WRITE_STATUS, 8'h00, 1'b1);
        read_register(FLASH_STATUS);
        check(read_value[2], "lowering the block protection not flagged PROTECTED");
        flash_command(WRITE_DISABLE);
        check(flash.status_write_count == statuses, "refused status write reached the flash");

        // program and erase into the golden image and the jump table
        watch   = flash.watch_writes;
        read_register(FLASH_REFUSED);
        refused = read_value;
        for (int i = 0; i < 256; i++) page[i] = 8'h00;

        write_register(FLASH_LENGTH, 256);
        attempt_protected(PROGRAM, GOLDEN_BASE);
        attempt_protected(PROGRAM, 24'hD5_5500);
        attempt_protected(PROGRAM, JUMP_BASE);
        write_register(FLASH_LENGTH, 1);
        attempt_protected(PROGRAM, 24'hFF_FFFF);
        attempt_protected(ERASE_SECTOR, GOLDEN_BASE);
        attempt_protected(ERASE_SECTOR, 24'hFF_F000);
        attempt_protected(ERASE_SECTOR, 24'hFF_FFFF);
        attempt_protected(ERASE_BLOCK, GOLDEN_BASE);
        attempt_protected(ERASE_BLOCK, 24'hFF_0000);

        read_register(FLASH_REFUSED);
        check(read_value == refused + 9, $sformatf("FLASH_REFUSED %0d, expected %0d", read_value, refused + 9));
        check(flash.watch_writes == watch, "a refused command reached the flash");
        check(golden_mismatches() == 0, "golden image or jump table changed");

        // the last field sector and block below the boundary stay writable
        accepted = flash.erase_count;
        flash_erase(ERASE_SECTOR, 24'hBF_F000);
        check(flash.erase_count == accepted + 1, "sector below the golden image refused");
        page[0] = 8'h42;
        flash_program(24'hBF_FFFF, 1);
        check(flash.peek(24'hBF_FFFF) == 8'h42, "last field byte not programmed");
        check(flash.protected_attempts == 0, "the flash itself had to refuse a command");
        test_end();
    endtask

    task automatic attempt_protected(input logic [3:0] code, input int address);
        write_register(FLASH_ADDRESS, address);
        flash_command(WRITE_ENABLE);
        write_register(FLASH_COMMAND, {28'h0, code}, 1'b1);
        read_register(FLASH_STATUS);
        check(read_value[3:1] == 3'b010,
              $sformatf("command %0d at %06h not refused as PROTECTED (status %h)", code, address, read_value));
        flash_command(WRITE_DISABLE);
    endtask

    task automatic test_field_update();
        int mismatches;
        int watch;

        test_begin("field_update");
        mismatches = 0;
        for (int i = 0; i < FIELD_BYTES; i++) field_image[i] = 8'($urandom);
        watch = flash.watch_writes;

        // erase the three sectors of the old image
        for (int s = 0; s < 3; s++)
            flash_erase(ERASE_SECTOR, s * 4096);
        for (int i = 0; i < 3 * 4096; i++)
            if (flash.peek(i) !== 8'hFF) mismatches++;
        check(mismatches == 0, "field sectors not erased");

        // program page by page, with a stray page aimed at the golden image
        for (int p = 0; p < FIELD_BYTES / 256; p++) begin
            for (int i = 0; i < 256; i++) page[i] = field_image[256 * p + i];
            flash_program(256 * p, 256);
            if (p == 20) begin
                write_register(FLASH_ADDRESS, GOLDEN_BASE + 256 * p);
                flash_command(WRITE_ENABLE);
                write_register(FLASH_COMMAND, {28'h0, PROGRAM}, 1'b1);
                flash_command(WRITE_DISABLE);
            end
        end

        // verify through the registers
        mismatches = 0;
        for (int p = 0; p < FIELD_BYTES / 256; p++) begin
            flash_read(256 * p, 256);
            for (int i = 0; i < 256; i++)
                if (page[i] !== field_image[256 * p + i]) mismatches++;
        end
        check(mismatches == 0, $sformatf("%0d bytes of the new field image differ", mismatches));
        for (int i = FIELD_BYTES; i < 3 * 4096; i++)
            if (flash.peek(i) !== 8'hFF) mismatches++;
        check(mismatches == 0, "bytes after the new field image not erased");

        check(flash.watch_writes == watch, "field update wrote into the protected range");
        check(golden_mismatches() == 0, "golden image or jump table changed by the field update");
        flash_read(GOLDEN_BASE, 256);
        for (int i = 0; i < 256; i++)
            if (page[i] !== golden_byte(i)) mismatches++;
        flash_read(JUMP_BASE, 256);
        for (int i = 0; i < 256; i++)
            if (page[i] !== ((i < JUMP_BYTES) ? jump_table[i] : 8'hFF)) mismatches++;
        check(mismatches == 0, "golden image or jump table read back wrong");
        test_end();
    endtask

    task automatic test_core_reset();
        int frames;
        logic [31:0] previous_length;

        test_begin("core_reset_alone");
        write_register(FLASH_ADDRESS, 24'h0A_BCDE);
        write_register(FLASH_LENGTH, 32'h77);

        // reset while a read waits for its response
        frames = phys_left.frame_count;
        write_register(MDIO_COMMAND, {4'h0, 1'b1, 1'b0, 5'd1, 5'd9, 16'h5A5A});
        send_request(1'b0, FLASH_ADDRESS, 32'h0);
        repeat (2) @(negedge core_clk);
        core_reset_extra = 1'b1;
        repeat (10) @(negedge core_clk);
        core_reset_extra = 1'b0;

        // a request waiting in the first cycle after release
        request_valid   = 1'b1;
        request_write   = 1'b0;
        request_address = FLASH_LENGTH;
        @(negedge core_reset);
        hold_request();
        wait_response();
        check(read_value == 32'h77 && !read_error, "first access after core reset");

        // reset while a write is in flight, the write lands whole or not at all
        read_register(FLASH_LENGTH);
        previous_length = read_value;
        send_request(1'b1, FLASH_LENGTH, 32'h0000_0123);
        core_reset_extra = 1'b1;
        repeat (2) @(negedge core_clk);
        core_reset_extra = 1'b0;
        read_register(FLASH_LENGTH);
        check(read_value == previous_length || read_value == 32'h123,
              $sformatf("FLASH_LENGTH %h after a write cut by core reset", read_value));

        // the MDIO frame started before the reset finishes normally
        mdio_wait();
        check(phys_left.frame_count == frames + 1 && phys_left.registers[1][9] == 16'h5A5A,
              "MDIO frame disturbed by core reset");
        check(spurious_responses == 0, "response without a request");
        test_end();
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        failures           = 0;
        tests_passed       = 0;
        tests_failed       = 0;
        spurious_responses = 0;
        outstanding        = 0;
        request_valid      = 1'b0;
        request_write      = 1'b0;
        request_address    = 7'h0;
        request_data       = 32'h0;
        eth_int_n          = 4'hF;
        core_reset_extra   = 1'b0;
        board_reset        = 1'b1;
        preload_flash();

        fork
            test_board_reset();
            begin
                #(2_000_000);
                board_reset = 1'b0;
                @(negedge ref_reset);
                reset_release = $time;
            end
        join

        test_mdio();
        test_phy_reset();
        test_flash_basic();
        test_golden_protected();
        test_field_update();
        test_core_reset();

        test_begin("model_checks");
        check(flash.protocol_errors == 0, $sformatf("flash model counted %0d faults", flash.protocol_errors));
        check(phys_left.errors + phys_right.errors == 0, "MDIO models counted faults");
        check(spurious_responses == 0, "response without a request");
        test_end();

        $display("mgmt smoke test: %0d passed, %0d failed", tests_passed, tests_failed);
        $finish;
    end

    initial begin
        #(64'd400_000_000_000);
        $display("%0t FAIL timeout", $time);
        $display("mgmt smoke test: %0d passed, %0d failed", tests_passed, tests_failed + 1);
        $finish;
    end

endmodule
