// ============================================================================
// regbus.sv : register decode, queue windows and START latching
// ============================================================================

module regbus #(
    parameter logic [31:0] DEVICE_ID      = 32'h524E_4943,
    parameter logic [31:0] DEVICE_VERSION = 32'h0001_0000
) (
    input  logic         clk,
    input  logic         reset,

    // register requests from the link
    input  logic         reg_request_valid,
    output logic         reg_request_ready,
    input  logic         reg_request_write,
    // byte offset bits are ignored because every register is a dword
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  reg_request_address,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]  reg_request_data,
    input  logic [7:0]   reg_request_tag,
    output logic         reg_response_valid,
    input  logic         reg_response_ready,
    output logic [7:0]   reg_response_tag,
    output logic [31:0]  reg_response_data,
    output logic         reg_response_error,
    output logic         reg_done,

    // START to the descriptor units, payload shared by the four ports
    output logic [3:0]   start_valid,
    input  logic [3:0]   start_ready,
    input  logic [3:0]   start_busy,
    output logic [3:0]   start_queue,
    output logic [63:0]  start_table,
    output logic [6:0]   start_first,
    output logic [6:0]   start_last,
    output logic [1:0]   start_control,
    output logic [47:0]  start_dest_mac,
    output logic [15:0]  start_queue_pair,
    output logic [7:0]   start_weight,
    output logic [63:0]  start_interrupt_addr,
    output logic [31:0]  start_interrupt_data,
    output logic [23:0]  start_moderation,
    output logic [3:0]   status_queue,
    input  logic [127:0] status_word,
    input  logic [3:0]   start_rejected,
    input  logic [3:0]   queue_running_any,
    input  logic [3:0]   queue_error_any,

    // configuration
    output logic [191:0] port_mac,
    output logic [3:0]   port_soft_reset,
    output logic [63:0]  gbn_timeout,
    output logic [31:0]  retry_limit,
    output logic [31:0]  window,
    output logic [15:0]  link_timeout,

    // status, already in core_clk
    input  logic         pll_a_locked,
    input  logic         pll_b_locked,
    input  logic         link_up,
    input  logic         link_training,
    input  logic         link_clock_present,
    input  logic [2:0]   link_epoch,
    input  logic [31:0]  link_down_count,
    input  logic [31:0]  link_crc_error_count,
    input  logic [31:0]  link_stale_cpl_count,
    input  logic [31:0]  link_training_count,
    input  logic [3:0]   port_rx_clock_present,
    input  logic [3:0]   port_rx_reset,
    input  logic [3:0]   link_down_cause,

    // MDIO and flash registers, 0x1300 to 0x137F
    output logic         mgmt_request_valid,
    input  logic         mgmt_request_ready,
    output logic         mgmt_request_write,
    output logic [6:0]   mgmt_request_address,
    output logic [31:0]  mgmt_request_data,
    input  logic         mgmt_response_valid,
    input  logic [31:0]  mgmt_response_data,
    input  logic         mgmt_response_error,

    // event counters, 0x2000 to 0x3FFF
    output logic         counter_request_valid,
    input  logic         counter_request_ready,
    output logic         counter_request_write,
    output logic [12:0]  counter_request_address,
    output logic [31:0]  counter_request_data,
    input  logic         counter_response_valid,
    input  logic [31:0]  counter_response_data,
    input  logic         counter_response_error
);

    // ------------------------------------------------------------------------
    // Address map
    // ------------------------------------------------------------------------
    localparam logic [15:0] GLOBAL_ID       = 16'h1000;
    localparam logic [15:0] GLOBAL_VERSION  = 16'h1004;
    localparam logic [15:0] GLOBAL_CONTROL  = 16'h1008;
    localparam logic [15:0] GLOBAL_STATUS   = 16'h100C;
    localparam logic [15:0] GLOBAL_SCRATCH  = 16'h1010;
    localparam logic [15:0] GLOBAL_DROPPED  = 16'h1014;
    localparam logic [15:0] LINK_STATUS     = 16'h1100;
    localparam logic [15:0] LINK_EPOCH      = 16'h1104;
    localparam logic [15:0] LINK_DOWNS      = 16'h1108;
    localparam logic [15:0] LINK_CRC_ERRORS = 16'h110C;
    localparam logic [15:0] LINK_STALE_CPL  = 16'h1110;
    localparam logic [15:0] LINK_TRAINING   = 16'h1114;
    localparam logic [15:0] LINK_TIMEOUT    = 16'h1118;

    localparam logic [3:0] PORT_MAC_LO      = 4'h0;
    localparam logic [3:0] PORT_MAC_HI      = 4'h1;
    localparam logic [3:0] PORT_CONTROL     = 4'h2;
    localparam logic [3:0] PORT_STATUS      = 4'h3;
    localparam logic [3:0] PORT_GBN_TIMEOUT = 4'h4;
    localparam logic [3:0] PORT_RETRY_LIMIT = 4'h5;
    localparam logic [3:0] PORT_WINDOW      = 4'h6;
    localparam logic [3:0] PORT_REJECTS     = 4'h7;

    // 1 ms in ticks of 128 and of 96 core_clk cycles
    localparam logic [15:0] LINK_TIMEOUT_DEFAULT = 16'd732;
    localparam logic [14:0] GBN_TIMEOUT_DEFAULT  = 15'd977;

    // window and context words kept in RAM, with their writable bits
    function automatic logic [31:0] ram_mask(input logic context_word, input logic [2:0] word);
        if (!context_word) begin
            case (word)
                3'd0:    ram_mask = 32'hFFFF_FFE0;
                3'd1:    ram_mask = 32'hFFFF_FFFF;
                3'd3:    ram_mask = 32'h00FF_FFFF;
                3'd4:    ram_mask = 32'h0000_007F;
                3'd5:    ram_mask = 32'h0000_007F;
                3'd6:    ram_mask = 32'h0000_0003;
                default: ram_mask = 32'h0;
            endcase
        end else begin
            case (word)
                3'd0:    ram_mask = 32'hFFFF_FFFF;
                3'd1:    ram_mask = 32'h0000_FFFF;
                3'd2:    ram_mask = 32'hFFFF_FFFC;
                3'd3:    ram_mask = 32'hFFFF_FFFF;
                3'd4:    ram_mask = 32'hFFFF_FFFF;
                3'd5:    ram_mask = 32'hFFFF_00FF;
                default: ram_mask = 32'h0;
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // Window and context RAM
    // ------------------------------------------------------------------------
    (* no_rw_check *) logic [31:0] window_ram [0:1023];

    logic        ram_write;
    logic [9:0]  ram_write_index;
    logic [31:0] ram_write_data;
    logic [9:0]  ram_read_index;
    logic [31:0] ram_read_data;

    always_ff @(posedge clk) begin
        if (ram_write) window_ram[ram_write_index] <= ram_write_data;
    end

    always_ff @(posedge clk) begin
        ram_read_data <= window_ram[ram_read_index];
    end

    // ------------------------------------------------------------------------
    // Request sequencer
    // ------------------------------------------------------------------------
    localparam logic [3:0] S_CLEAR        = 4'd0;
    localparam logic [3:0] S_IDLE         = 4'd1;
    localparam logic [3:0] S_DECODE       = 4'd2;
    localparam logic [3:0] S_RAM_READ     = 4'd3;
    localparam logic [3:0] S_START_READ   = 4'd4;
    localparam logic [3:0] S_START_FIRE   = 4'd5;
    localparam logic [3:0] S_RESPOND      = 4'd6;
    localparam logic [3:0] S_DONE         = 4'd7;
    localparam logic [3:0] S_START_WAIT   = 4'd8;
    localparam logic [3:0] S_MGMT_SEND    = 4'd9;
    localparam logic [3:0] S_MGMT_WAIT    = 4'd10;
    localparam logic [3:0] S_STATUS_WAIT  = 4'd11;
    localparam logic [3:0] S_STATUS_TAKE  = 4'd12;
    localparam logic [3:0] S_STATUS_CARRY = 4'd13;

    logic [3:0]  state;
    logic [10:0] clear_index;
    logic        request_write;
    logic [15:0] request_address;
    logic [31:0] request_data;
    logic [7:0]  request_tag;
    logic [3:0]  start_step;
    logic        start_capture;
    logic [3:0]  start_capture_step;
    logic [1:0]  start_port;

    // decode of the latched request
    logic        in_window, in_context, in_global, in_link, in_port, in_mdio, in_flash, in_counter;
    logic        ram_stored, is_queue_status, is_start;
    logic [31:0] status_capture;
    logic [1:0]  request_port;
    logic [3:0]  port_register;
    logic        port_register_valid;
    logic        rx_counter_blocked;

    assign in_window   = request_address[15:11] == 5'b00000;
    assign in_context  = request_address[15:11] == 5'b00001;
    assign in_global   = request_address[15:8] == 8'h10;
    assign in_link     = request_address[15:8] == 8'h11;
    assign in_port     = request_address[15:8] == 8'h12;
    assign in_mdio     = request_address[15:6] == 10'b0001_0011_00;
    assign in_flash    = request_address[15:6] == 10'b0001_0011_01;
    assign in_counter  = request_address[15:13] == 3'b001;

    assign ram_stored      = (in_window || in_context) &&
                             ram_mask(in_context, request_address[4:2]) != 32'h0;
    assign is_queue_status = in_window && request_address[4:2] == 3'd2;
    assign is_start        = in_window && request_address[4:2] == 3'd7;

    assign request_port        = request_address[7:6];
    assign port_register       = request_address[5:2];
    assign port_register_valid = in_port && !request_address[5];

    // port p receive counters at 0x3080 + 0x100 p to 0x30FC + 0x100 p
    assign rx_counter_blocked = request_address[15:10] == 6'b0011_00 &&
                                request_address[7] &&
                                port_rx_reset[request_address[9:8]];

    // ------------------------------------------------------------------------
    // Configuration and counters
    // ------------------------------------------------------------------------
    logic [31:0] scratch;
    logic [31:0] dropped_writes;
    logic [15:0] link_timeout_value;
    logic [47:0] port_mac_value   [0:3];
    logic [14:0] gbn_timeout_value[0:3];
    logic [3:0]  retry_limit_value[0:3];
    logic [3:0]  window_value     [0:3];
    logic        mgmt_write_failed;

    // management and counter sub-buses share the forwarding states
    logic        sub_counter;
    logic        sub_ready;
    logic        sub_response_valid;
    logic [31:0] sub_response_data;
    logic        sub_response_error;

    assign sub_ready          = sub_counter ? counter_request_ready  : mgmt_request_ready;
    assign sub_response_valid = sub_counter ? counter_response_valid : mgmt_response_valid;
    assign sub_response_data  = sub_counter ? counter_response_data  : mgmt_response_data;
    assign sub_response_error = sub_counter ? counter_response_error : mgmt_response_error;
    logic [31:0] start_reject_count[0:3];
    logic [31:0] read_value;
    logic        read_error;
    logic        write_accepted;

    // read data and outcome for everything outside the RAM
    always_comb begin
        read_value     = 32'h0;
        read_error     = 1'b0;
        write_accepted = 1'b0;

        if (is_start) begin
            read_error     = !request_write;
            write_accepted = request_write;
        end else if (in_window || in_context) begin
            read_error     = !ram_stored;
            write_accepted = ram_stored;
        end else if (in_global) begin
            case (request_address)
                GLOBAL_ID:      read_value = DEVICE_ID;
                GLOBAL_VERSION: read_value = DEVICE_VERSION;
                GLOBAL_CONTROL: begin
                    read_value     = {28'h0, port_soft_reset};
                    write_accepted = 1'b1;
                end
                GLOBAL_STATUS:  read_value = {20'h0, port_rx_reset, port_rx_clock_present,
                                              link_clock_present, link_up, pll_b_locked, pll_a_locked};
                GLOBAL_SCRATCH: begin
                    read_value     = scratch;
                    write_accepted = 1'b1;
                end
                GLOBAL_DROPPED: read_value = dropped_writes;
                default:        read_error = 1'b1;
            endcase
        end else if (in_link) begin
            case (request_address)
                LINK_STATUS:     read_value = {20'h0, link_down_cause, 6'h0, link_training, link_up};
                LINK_EPOCH:      read_value = {29'h0, link_epoch};
                LINK_DOWNS:      read_value = link_down_count;
                LINK_CRC_ERRORS: read_value = link_crc_error_count;
                LINK_STALE_CPL:  read_value = link_stale_cpl_count;
                LINK_TRAINING:   read_value = link_training_count;
                LINK_TIMEOUT: begin
                    read_value     = {16'h0, link_timeout_value};
                    write_accepted = 1'b1;
                end
                default:         read_error = 1'b1;
            endcase
        end else if (port_register_valid) begin
            case (port_register)
                PORT_MAC_LO: begin
                    read_value     = port_mac_value[request_port][31:0];
                    write_accepted = 1'b1;
                end
                PORT_MAC_HI: begin
                    read_value     = {16'h0, port_mac_value[request_port][47:32]};
                    write_accepted = 1'b1;
                end
                PORT_CONTROL: begin
                    read_value     = {31'h0, port_soft_reset[request_port]};
                    write_accepted = 1'b1;
                end
                PORT_STATUS:  read_value = {28'h0, queue_error_any[request_port],
                                            queue_running_any[request_port],
                                            port_rx_reset[request_port],
                                            port_rx_clock_present[request_port]};
                PORT_GBN_TIMEOUT: begin
                    read_value     = {17'h0, gbn_timeout_value[request_port]};
                    write_accepted = 1'b1;
                end
                PORT_RETRY_LIMIT: begin
                    read_value     = {28'h0, retry_limit_value[request_port]};
                    write_accepted = 1'b1;
                end
                PORT_WINDOW: begin
                    read_value     = {28'h0, window_value[request_port]};
                    write_accepted = 1'b1;
                end
                PORT_REJECTS: read_value = start_reject_count[request_port];
                default:      read_error = 1'b1;
            endcase
        end else if (in_mdio || in_flash) begin
            write_accepted = 1'b1;
        end else if (in_counter) begin
            read_error     = rx_counter_blocked;
            write_accepted = !rx_counter_blocked;
        end else begin
            read_error = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            state              <= S_CLEAR;
            clear_index        <= 11'd0;
            request_write      <= 1'b0;
            request_address    <= 16'h0;
            request_data       <= 32'h0;
            request_tag        <= 8'h0;
            start_step         <= 4'd0;
            start_capture      <= 1'b0;
            start_capture_step <= 4'd0;
            start_port         <= 2'd0;
            start_valid        <= 4'h0;
            reg_response_valid <= 1'b0;
            reg_response_tag   <= 8'h0;
            reg_response_data  <= 32'h0;
            reg_response_error <= 1'b0;
            reg_done           <= 1'b0;
            status_queue       <= 4'h0;
            mgmt_request_valid    <= 1'b0;
            counter_request_valid <= 1'b0;
            sub_counter           <= 1'b0;
        end else begin
            reg_done      <= 1'b0;
            start_capture <= 1'b0;

            case (state)
                S_CLEAR: begin
                    clear_index <= clear_index + 11'd1;
                    if (clear_index == 11'd1023) state <= S_IDLE;
                end

                S_IDLE: begin
                    if (reg_request_valid) begin
                        request_write   <= reg_request_write;
                        request_address <= {reg_request_address[15:2], 2'b00};
                        request_data    <= reg_request_data;
                        request_tag     <= reg_request_tag;
                        status_queue    <= reg_request_address[8:5];
                        state           <= S_DECODE;
                    end
                end

                S_DECODE: begin
                    reg_response_tag <= request_tag;
                    start_port       <= request_address[10:9];
                    sub_counter <= in_counter;
                    if (in_mdio || in_flash) begin
                        mgmt_request_valid <= 1'b1;
                        state              <= S_MGMT_SEND;
                    end else if (in_counter && !rx_counter_blocked) begin
                        counter_request_valid <= 1'b1;
                        state                 <= S_MGMT_SEND;
                    end else if (request_write) begin
                        if (is_start) begin
                            start_step <= 4'd0;
                            state      <= S_START_READ;
                        end else begin
                            state <= S_DONE;
                        end
                    end else if (ram_stored) begin
                        state <= S_RAM_READ;
                    end else if (is_queue_status) begin
                        state <= S_STATUS_CARRY;
                    end else begin
                        reg_response_data  <= read_error ? 32'h0 : read_value;
                        reg_response_error <= read_error;
                        reg_response_valid <= 1'b1;
                        state              <= S_RESPOND;
                    end
                end

                // The queue index is registered at each port and QUEUE_STATUS
                // comes back registered, then is registered here, because each
                // hop crosses the die.
                S_STATUS_CARRY: state <= S_STATUS_WAIT;

                S_STATUS_WAIT: begin
                    status_capture <= status_word[32*request_address[10:9] +: 32];
                    state          <= S_STATUS_TAKE;
                end

                S_STATUS_TAKE: begin
                    reg_response_data  <= status_capture;
                    reg_response_error <= 1'b0;
                    reg_response_valid <= 1'b1;
                    state              <= S_RESPOND;
                end

                S_RAM_READ: begin
                    reg_response_data  <= ram_read_data;
                    reg_response_error <= 1'b0;
                    reg_response_valid <= 1'b1;
                    state              <= S_RESPOND;
                end

                // thirteen reads: window words 0 to 6, context words 0 to 5
                S_START_READ: begin
                    start_capture      <= 1'b1;
                    start_capture_step <= start_step;
                    start_step         <= start_step + 4'd1;
                    if (start_step == 4'd12) state <= S_START_FIRE;
                end

                S_START_FIRE: begin
                    if (!start_capture) begin
                        if (start_valid[start_port] && start_ready[start_port]) begin
                            start_valid <= 4'h0;
                            state       <= S_START_WAIT;
                        end else begin
                            start_valid[start_port] <= 1'b1;
                        end
                    end
                end

                // one management access at a time, its response ends the register access
                S_MGMT_SEND: begin
                    if (sub_ready) begin
                        mgmt_request_valid    <= 1'b0;
                        counter_request_valid <= 1'b0;
                        state                 <= S_MGMT_WAIT;
                    end
                end

                S_MGMT_WAIT: begin
                    if (sub_response_valid) begin
                        if (request_write) begin
                            state <= S_DONE;
                        end else begin
                            reg_response_data  <= sub_response_error ? 32'h0 : sub_response_data;
                            reg_response_error <= sub_response_error;
                            reg_response_valid <= 1'b1;
                            state              <= S_RESPOND;
                        end
                    end
                end

                // the access completes once the port has taken the START in full, so a
                // following status read already sees it
                S_START_WAIT: begin
                    if (!start_busy[start_port]) state <= S_DONE;
                end

                S_RESPOND: begin
                    if (reg_response_ready) begin
                        reg_response_valid <= 1'b0;
                        state              <= S_DONE;
                    end
                end

                S_DONE: begin
                    reg_done <= 1'b1;
                    state    <= S_IDLE;
                end

                default: state <= S_IDLE;
            endcase
        end
    end

    assign reg_request_ready = state == S_IDLE;

    // RAM ports
    always_comb begin
        ram_write       = 1'b0;
        ram_write_index = {request_address[11], request_address[10:5], request_address[4:2]};
        ram_write_data  = request_data & ram_mask(request_address[11], request_address[4:2]);
        if (state == S_CLEAR) begin
            ram_write       = 1'b1;
            ram_write_index = clear_index[9:0];
            ram_write_data  = 32'h0;
        end else if (state == S_DECODE && request_write && ram_stored) begin
            ram_write = 1'b1;
        end
    end

    always_comb begin
        if (state == S_START_READ) begin
            if (start_step < 4'd7)
                ram_read_index = {1'b0, request_address[10:5], start_step[2:0]};
            else
                ram_read_index = {1'b1, request_address[10:5], start_step[2:0] - 3'd7};
        end else begin
            ram_read_index = {request_address[11], request_address[10:5], request_address[4:2]};
        end
    end

    // ------------------------------------------------------------------------
    // START payload
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (start_capture) begin
            case (start_capture_step)
                4'd0:  start_table[31:0]           <= ram_read_data;
                4'd1:  start_table[63:32]          <= ram_read_data;
                4'd3:  begin
                    start_queue_pair <= ram_read_data[15:0];
                    start_weight     <= ram_read_data[23:16];
                end
                4'd4:  start_last                  <= ram_read_data[6:0];
                4'd5:  start_first                 <= ram_read_data[6:0];
                4'd6:  start_control               <= ram_read_data[1:0];
                4'd7:  start_dest_mac[31:0]        <= ram_read_data;
                4'd8:  start_dest_mac[47:32]       <= ram_read_data[15:0];
                4'd9:  start_interrupt_addr[31:0]  <= ram_read_data;
                4'd10: start_interrupt_addr[63:32] <= ram_read_data;
                4'd11: start_interrupt_data        <= ram_read_data;
                4'd12: start_moderation            <= {ram_read_data[31:16], ram_read_data[7:0]};
                default: ;
            endcase
        end
        if (state == S_DECODE) start_queue <= request_address[8:5];
        if (state == S_DECODE) begin
            mgmt_request_write   <= request_write;
            mgmt_request_address <= request_address[6:0];
            mgmt_request_data    <= request_data;
            counter_request_write   <= request_write;
            counter_request_address <= request_address[12:0];
            counter_request_data    <= request_data;
        end
    end

    // ------------------------------------------------------------------------
    // Register writes and counters
    // ------------------------------------------------------------------------
    logic do_write;
    assign do_write          = state == S_DECODE && request_write;
    assign mgmt_write_failed = state == S_MGMT_WAIT && sub_response_valid && request_write &&
                               sub_response_error;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            scratch            <= 32'h0;
            dropped_writes     <= 32'h0;
            link_timeout_value <= LINK_TIMEOUT_DEFAULT;
            port_soft_reset    <= 4'h0;
            for (int p = 0; p < 4; p++) begin
                port_mac_value[p]     <= 48'h0200_0000_0000 + 48'(p);
                gbn_timeout_value[p]  <= GBN_TIMEOUT_DEFAULT;
                retry_limit_value[p]  <= 4'd7;
                window_value[p]       <= 4'd8;
                start_reject_count[p] <= 32'h0;
            end
        end else begin
            if ((do_write && !write_accepted) || mgmt_write_failed)
                dropped_writes <= dropped_writes + 32'd1;

            if (do_write && in_global && request_address == GLOBAL_SCRATCH)
                scratch <= request_data;
            if (do_write && in_global && request_address == GLOBAL_CONTROL)
                port_soft_reset <= request_data[3:0];
            if (do_write && in_link && request_address == LINK_TIMEOUT)
                link_timeout_value <= request_data[15:0];

            if (do_write && port_register_valid) begin
                case (port_register)
                    PORT_MAC_LO:      port_mac_value[request_port][31:0]  <= request_data;
                    PORT_MAC_HI:      port_mac_value[request_port][47:32] <= request_data[15:0];
                    PORT_CONTROL:     port_soft_reset[request_port]       <= request_data[0];
                    PORT_GBN_TIMEOUT: gbn_timeout_value[request_port]     <= request_data[14:0];
                    PORT_RETRY_LIMIT: retry_limit_value[request_port]     <= request_data[3:0];
                    PORT_WINDOW:      window_value[request_port]          <= request_data[3:0];
                    default: ;
                endcase
            end

            for (int p = 0; p < 4; p++)
                if (start_rejected[p]) start_reject_count[p] <= start_reject_count[p] + 32'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration outputs
    // ------------------------------------------------------------------------
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            port_mac[48*p +: 48]   = port_mac_value[p];
            gbn_timeout[16*p +: 16] = {1'b0, gbn_timeout_value[p]};
            retry_limit[8*p +: 8]  = {4'h0, retry_limit_value[p]};
            // a window of zero would never send, so it acts as one
            window[8*p +: 8]       = {4'h0, window_value[p] == 4'd0 ? 4'd1 : window_value[p]};
        end
    end

    assign link_timeout = link_timeout_value;

endmodule
