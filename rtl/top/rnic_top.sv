// ============================================================================
// rnic_top.sv : four-port RDMA send adapter top level
// ============================================================================

module rnic_top (
    input  logic        clk_ref,
    input  logic        reset_n,
    output logic [3:0]  led_n,

    input  logic        link_rx_clk_p,
    input  logic        link_rx_frame_p,
    input  logic [11:0] link_rx_data_p,
    output logic        link_tx_clk_p,
    output logic        link_tx_frame_p,
    output logic [3:0]  link_tx_data_p,
    output logic        link_reset_n,
    input  logic        link_alert_n,

    output logic [3:0]  eth_txc,
    output logic [3:0]  eth_tx_ctl,
    output logic [15:0] eth_txd,
    input  logic [3:0]  eth_rxc,
    input  logic [3:0]  eth_rx_ctl,
    input  logic [15:0] eth_rxd,
    output logic [1:0]  eth_mdc,
    inout  wire  [1:0]  eth_mdio,
    output logic [3:0]  eth_reset_n,
    input  logic [3:0]  eth_int_n,

    output logic        flash_cs_n,
    inout  wire  [3:0]  flash_dq
);

    // ========================================================================
    // Clocks
    // ========================================================================
    logic link_tx_eclk;
    logic link_tx_pll_locked;
    logic core_clk;
    logic eth_tx_clk;
    logic core_pll_locked;

    clocks clock_plls (
        .clk_ref            (clk_ref),
        .link_tx_eclk       (link_tx_eclk),
        .link_tx_pll_locked (link_tx_pll_locked),
        .core_clk           (core_clk),
        .eth_tx_clk         (eth_tx_clk),
        .core_pll_locked    (core_pll_locked)
    );

    // ========================================================================
    // Resets
    // ========================================================================
    logic       board_reset;
    logic       ref_reset;
    logic       core_reset_root;
    logic       core_reset;
    logic [3:0] core_reset_port;
    logic       eth_tx_reset;
    logic [3:0] eth_rx_reset;
    logic [3:0] rx_clock_lost;
    logic [3:0] port_soft_reset;

    assign board_reset = !reset_n;

    reset_sync ref_reset_sync (
        .clk      (clk_ref),
        .reset_in (board_reset),
        .reset    (ref_reset)
    );

    reset_sync core_reset_sync (
        .clk      (core_clk),
        .reset_in (board_reset || !core_pll_locked),
        .reset    (core_reset_root)
    );

    // Core reset tree: one register per port and one for the shared units,
    // so no reset net spans the die. Every copy releases in the same cycle.
    // keep stops synthesis from merging the copies back into one.
    (* keep *) always_ff @(posedge core_clk or posedge core_reset_root) begin
        if (core_reset_root) core_reset <= 1'b1;
        else                 core_reset <= 1'b0;
    end

    for (genvar port = 0; port < 4; port++) begin : port_resets
        (* keep *) always_ff @(posedge core_clk or posedge core_reset_root) begin
            if (core_reset_root) core_reset_port[port] <= 1'b1;
            else                 core_reset_port[port] <= 1'b0;
        end
    end

    reset_sync eth_tx_reset_sync (
        .clk      (eth_tx_clk),
        .reset_in (board_reset || !core_pll_locked),
        .reset    (eth_tx_reset)
    );

    for (genvar port = 0; port < 4; port++) begin : rx_resets
        reset_sync eth_rx_reset_sync (
            .clk      (eth_rxc[port]),
            .reset_in (board_reset || rx_clock_lost[port] || port_soft_reset[port]),
            .reset    (eth_rx_reset[port])
        );
    end

    // ========================================================================
    // Clock-loss watchdogs
    // ========================================================================
    logic       link_rx_clock_toggle;
    logic       link_clock_lost;
    logic [3:0] rx_clock_toggle;

    clock_watchdog link_watchdog (
        .toggle     (link_rx_clock_toggle),
        .clk_ref    (clk_ref),
        .reset      (ref_reset),
        .clock_lost (link_clock_lost)
    );

    for (genvar port = 0; port < 4; port++) begin : rx_watchdogs
        clock_toggle rx_toggle (
            .clk    (eth_rxc[port]),
            .toggle (rx_clock_toggle[port])
        );

        clock_watchdog rx_watchdog (
            .toggle     (rx_clock_toggle[port]),
            .clk_ref    (clk_ref),
            .reset      (ref_reset),
            .clock_lost (rx_clock_lost[port])
        );
    end

    // clock status into the core
    logic       link_clock_lost_core;
    logic [3:0] rx_clock_lost_core;
    logic [3:0] eth_rx_reset_core;
    logic [1:0] pll_locked_core;

    sync_bit #(.WIDTH(11)) clock_status_sync (
        .clk   (core_clk),
        .reset (core_reset),
        .d     ({link_clock_lost, rx_clock_lost, eth_rx_reset,
                 link_tx_pll_locked, core_pll_locked}),
        .q     ({link_clock_lost_core, rx_clock_lost_core, eth_rx_reset_core,
                 pll_locked_core})
    );

    // ========================================================================
    // Host link
    // ========================================================================
    logic         link_up;
    logic [2:0]   link_epoch;
    logic [31:0]  link_down_count;
    logic         link_down;
    logic [3:0]   fence_done;
    logic [3:0]   port_fence_done;
    logic [3:0]   link_down_cause;
    logic [7:0]   link_train_attempts;
    logic         router_link_error;
    logic [3:0]   port_protocol_error;
    logic [3:0]   port_completion_timeout;
    logic         link_protocol_error;
    logic         link_completion_timeout;

    // The error flags of the router and the four ports are gathered in a
    // register of the top level before the link state machine. Gathered
    // without it, the OR took names from the ports, was placed in their
    // regions and made the worst core_clk path of the full chip.
    (* keep *) always_ff @(posedge core_clk or posedge core_reset) begin
        if (core_reset) begin
            link_protocol_error     <= 1'b0;
            link_completion_timeout <= 1'b0;
        end else begin
            link_protocol_error     <= router_link_error || |port_protocol_error;
            link_completion_timeout <= |port_completion_timeout;
        end
    end

    // The fence flags of the ports take the same register. The link state
    // machine reads them only after the reset hold of several hundred cycles,
    // so the added cycle never lets a stale flag through.
    (* keep *) always_ff @(posedge core_clk or posedge core_reset) begin
        if (core_reset) fence_done <= '0;
        else            fence_done <= port_fence_done;
    end

    logic         rx_entry_valid;
    logic         rx_entry_ready;
    logic [95:0]  rx_entry_data;
    logic         rx_entry_second;
    logic         rx_entry_first;
    logic         rx_entry_last;

    logic         reg_request_valid;
    logic         reg_request_ready;
    logic         reg_request_write;
    logic [15:0]  reg_request_address;
    logic [31:0]  reg_request_data;
    logic [7:0]   reg_request_tag;
    logic         reg_response_valid;
    logic         reg_response_ready;
    logic [7:0]   reg_response_tag;
    logic [31:0]  reg_response_data;
    logic         reg_response_error;
    logic         reg_done;

    logic [3:0]   host_request_valid;
    logic [3:0]   host_request_ready;
    logic [3:0]   host_request_write;
    logic [47:0]  host_request_tag;
    logic [255:0] host_request_address;
    logic [39:0]  host_request_length;
    logic [127:0] host_request_data;

    hlink host_link (
        .core_clk             (core_clk),
        .core_reset           (core_reset),
        .board_reset          (board_reset),
        .link_tx_eclk_in      (link_tx_eclk),
        .link_tx_pll_locked   (link_tx_pll_locked),
        .link_clock_lost      (link_clock_lost),
        .link_rx_clock_toggle (link_rx_clock_toggle),
        .link_rx_clk_p        (link_rx_clk_p),
        .link_rx_frame_p      (link_rx_frame_p),
        .link_rx_data_p       (link_rx_data_p),
        .link_tx_clk_p        (link_tx_clk_p),
        .link_tx_frame_p      (link_tx_frame_p),
        .link_tx_data_p       (link_tx_data_p),
        .link_reset_n         (link_reset_n),
        .link_alert_n         (link_alert_n),
        .link_up              (link_up),
        .link_epoch           (link_epoch),
        .link_down_count      (link_down_count),
        .link_down            (link_down),
        .fence_done           (fence_done),
        .protocol_error       (link_protocol_error),
        .completion_timeout   (link_completion_timeout),
        .link_down_cause      (link_down_cause),
        .link_train_attempts  (link_train_attempts),
        .rx_entry_valid       (rx_entry_valid),
        .rx_entry_ready       (rx_entry_ready),
        .rx_entry_data        (rx_entry_data),
        .rx_entry_second      (rx_entry_second),
        .rx_entry_first       (rx_entry_first),
        .rx_entry_last        (rx_entry_last),
        .reg_request_valid    (reg_request_valid),
        .reg_request_ready    (reg_request_ready),
        .reg_request_write    (reg_request_write),
        .reg_request_address  (reg_request_address),
        .reg_request_data     (reg_request_data),
        .reg_request_tag      (reg_request_tag),
        .reg_response_valid   (reg_response_valid),
        .reg_response_ready   (reg_response_ready),
        .reg_response_tag     (reg_response_tag),
        .reg_response_data    (reg_response_data),
        .reg_response_error   (reg_response_error),
        .reg_done             (reg_done),
        .host_request_valid   (host_request_valid),
        .host_request_ready   (host_request_ready),
        .host_request_write   (host_request_write),
        .host_request_tag     (host_request_tag),
        .host_request_address (host_request_address),
        .host_request_length  (host_request_length),
        .host_request_data    (host_request_data)
    );

    // ========================================================================
    // Completion router
    // ========================================================================
    logic [3:0]   cpl_write_valid;
    logic         cpl_write_pool;
    logic [5:0]   cpl_write_slot;
    logic [4:0]   cpl_write_word;
    logic [127:0] cpl_write_data;
    logic [15:0]  cpl_write_enable;
    logic [15:0]  cpl_write_parity;
    logic [3:0]   cpl_piece_valid;
    logic         cpl_piece_pool;
    logic [5:0]   cpl_piece_slot;
    logic [9:0]   cpl_piece_bytes;
    logic [1:0]   cpl_piece_status;
    logic         stale_completion;

    cpl_router completion_router (
        .clk              (core_clk),
        .reset            (core_reset),
        .link_down        (link_down),
        .link_epoch       (link_epoch),
        .rx_entry_valid   (rx_entry_valid),
        .rx_entry_ready   (rx_entry_ready),
        .rx_entry_data    (rx_entry_data),
        .rx_entry_second  (rx_entry_second),
        .rx_entry_first   (rx_entry_first),
        .rx_entry_last    (rx_entry_last),
        .cpl_write_valid  (cpl_write_valid),
        .cpl_write_pool   (cpl_write_pool),
        .cpl_write_slot   (cpl_write_slot),
        .cpl_write_word   (cpl_write_word),
        .cpl_write_data   (cpl_write_data),
        .cpl_write_enable (cpl_write_enable),
        .cpl_write_parity (cpl_write_parity),
        .cpl_piece_valid  (cpl_piece_valid),
        .cpl_piece_pool   (cpl_piece_pool),
        .cpl_piece_slot   (cpl_piece_slot),
        .cpl_piece_bytes  (cpl_piece_bytes),
        .cpl_piece_status (cpl_piece_status),
        .stale_completion (stale_completion),
        .link_error       (router_link_error)
    );

    // ========================================================================
    // Link counters
    // ========================================================================
    logic [31:0] link_crc_error_count;
    logic [31:0] link_stale_cpl_count;
    logic [31:0] link_training_count;

    link_monitor link_counters (
        .clk                  (core_clk),
        .reset                (core_reset),
        .link_down            (link_down),
        .link_down_cause      (link_down_cause),
        .stale_completion     (stale_completion),
        .link_train_attempts  (link_train_attempts),
        .link_crc_error_count (link_crc_error_count),
        .link_stale_cpl_count (link_stale_cpl_count),
        .link_training_count  (link_training_count)
    );

    // ========================================================================
    // Register bus
    // ========================================================================
    logic [3:0]   start_valid;
    logic [3:0]   start_ready;
    logic [3:0]   start_busy;
    logic [3:0]   start_queue;
    logic [63:0]  start_table;
    logic [6:0]   start_first;
    logic [6:0]   start_last;
    logic [1:0]   start_control;
    logic [47:0]  start_dest_mac;
    logic [15:0]  start_queue_pair;
    logic [7:0]   start_weight;
    logic [63:0]  start_interrupt_addr;
    logic [31:0]  start_interrupt_data;
    logic [23:0]  start_moderation;
    logic [3:0]   status_queue;
    logic [127:0] status_word;
    logic [3:0]   start_rejected;
    logic [3:0]   queue_running_any;
    logic [3:0]   queue_error_any;
    logic [3:0]   port_running_any;
    logic [3:0]   port_error_any;
    logic [191:0] port_mac;
    // Register fields are byte-aligned per port and wider than the units use.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]  gbn_timeout;
    logic [31:0]  retry_limit;
    logic [31:0]  window;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [15:0]  link_timeout;

    // The queue summaries of PORT_STATUS and the LED are registered here, as
    // the error and fence flags are. In the tenth full run their OR trees from
    // port 3 made the worst core_clk path.
    (* keep *) always_ff @(posedge core_clk or posedge core_reset) begin
        if (core_reset) begin
            queue_running_any <= '0;
            queue_error_any   <= '0;
        end else begin
            queue_running_any <= port_running_any;
            queue_error_any   <= port_error_any;
        end
    end

    logic         mgmt_request_valid;
    logic         mgmt_request_ready;
    logic         mgmt_request_write;
    logic [6:0]   mgmt_request_address;
    logic [31:0]  mgmt_request_data;
    logic         mgmt_response_valid;
    logic [31:0]  mgmt_response_data;
    logic         mgmt_response_error;

    logic         counter_request_valid;
    logic         counter_request_ready;
    logic         counter_request_write;
    logic [12:0]  counter_request_address;
    logic [31:0]  counter_request_data;
    logic         counter_response_valid;
    logic [31:0]  counter_response_data;
    logic         counter_response_error;

    regbus registers (
        .clk                   (core_clk),
        .reset                 (core_reset),
        .reg_request_valid     (reg_request_valid),
        .reg_request_ready     (reg_request_ready),
        .reg_request_write     (reg_request_write),
        .reg_request_address   (reg_request_address),
        .reg_request_data      (reg_request_data),
        .reg_request_tag       (reg_request_tag),
        .reg_response_valid    (reg_response_valid),
        .reg_response_ready    (reg_response_ready),
        .reg_response_tag      (reg_response_tag),
        .reg_response_data     (reg_response_data),
        .reg_response_error    (reg_response_error),
        .reg_done              (reg_done),
        .start_valid           (start_valid),
        .start_ready           (start_ready),
        .start_busy            (start_busy),
        .start_queue           (start_queue),
        .start_table           (start_table),
        .start_first           (start_first),
        .start_last            (start_last),
        .start_control         (start_control),
        .start_dest_mac        (start_dest_mac),
        .start_queue_pair      (start_queue_pair),
        .start_weight          (start_weight),
        .start_interrupt_addr  (start_interrupt_addr),
        .start_interrupt_data  (start_interrupt_data),
        .start_moderation      (start_moderation),
        .status_queue          (status_queue),
        .status_word           (status_word),
        .start_rejected        (start_rejected),
        .queue_running_any     (queue_running_any),
        .queue_error_any       (queue_error_any),
        .port_mac              (port_mac),
        .port_soft_reset       (port_soft_reset),
        .gbn_timeout           (gbn_timeout),
        .retry_limit           (retry_limit),
        .window                (window),
        .link_timeout          (link_timeout),
        .pll_a_locked          (pll_locked_core[1]),
        .pll_b_locked          (pll_locked_core[0]),
        .link_up               (link_up),
        .link_training         (!link_up),
        .link_clock_present    (!link_clock_lost_core),
        .link_epoch            (link_epoch),
        .link_down_cause       (link_down_cause),
        .link_down_count       (link_down_count),
        .link_crc_error_count  (link_crc_error_count),
        .link_stale_cpl_count  (link_stale_cpl_count),
        .link_training_count   (link_training_count),
        .port_rx_clock_present (~rx_clock_lost_core),
        .port_rx_reset         (eth_rx_reset_core),
        .mgmt_request_valid    (mgmt_request_valid),
        .mgmt_request_ready    (mgmt_request_ready),
        .mgmt_request_write    (mgmt_request_write),
        .mgmt_request_address  (mgmt_request_address),
        .mgmt_request_data     (mgmt_request_data),
        .mgmt_response_valid   (mgmt_response_valid),
        .mgmt_response_data    (mgmt_response_data),
        .mgmt_response_error   (mgmt_response_error),
        .counter_request_valid   (counter_request_valid),
        .counter_request_ready   (counter_request_ready),
        .counter_request_write   (counter_request_write),
        .counter_request_address (counter_request_address),
        .counter_request_data    (counter_request_data),
        .counter_response_valid  (counter_response_valid),
        .counter_response_data   (counter_response_data),
        .counter_response_error  (counter_response_error)
    );

    // ========================================================================
    // Ports
    // ========================================================================
    logic [3:0] port_activity;

    logic [3:0]  frame_sent_valid;
    logic [15:0] frame_sent_queue;
    logic [51:0] frame_sent_bytes;
    logic [3:0]  frame_done_valid;
    logic [15:0] frame_done_queue;
    logic [3:0]  frame_done_message_last;
    logic [31:0] frame_done_error;
    logic [3:0]  replay_valid;
    logic [15:0] replay_queue;
    logic [3:0]  rx_ack_accepted;
    logic [3:0]  rx_drop_fcs;
    logic [3:0]  rx_drop_destination;
    logic [3:0]  rx_drop_ethertype;
    logic [3:0]  rx_drop_opcode;
    logic [3:0]  rx_ack_overflow;

    for (genvar port = 0; port < 4; port++) begin : ports
        // Link state registered once per port, because its fan-out spans the
        // die. Every port then sees link_up, link_down and the epoch one cycle
        // later, together, and the link drops its requests from that cycle on.
        logic       port_link_up;
        logic       port_link_down;
        logic [2:0] port_link_epoch;
        logic [3:0] port_status_queue;

        (* keep *) always_ff @(posedge core_clk or posedge core_reset_port[port]) begin
            if (core_reset_port[port]) begin
                port_link_up    <= 1'b0;
                port_link_down  <= 1'b0;
                port_link_epoch <= '0;
            end else begin
                port_link_up    <= link_up;
                port_link_down  <= link_down;
                port_link_epoch <= link_epoch;
            end
        end

        // The register bus allows for this stage when it reads QUEUE_STATUS.
        (* keep *) always_ff @(posedge core_clk) port_status_queue <= status_queue;

        port_engine #(.PORT(port)) engine (
            .core_clk             (core_clk),
            .core_reset           (core_reset_port[port]),
            .board_reset          (board_reset),
            .eth_tx_clk           (eth_tx_clk),
            .eth_tx_reset         (eth_tx_reset),
            .eth_rx_clk           (eth_rxc[port]),
            .eth_rx_reset         (eth_rx_reset[port]),
            .link_up              (port_link_up),
            .link_epoch           (port_link_epoch),
            .link_down            (port_link_down),
            .fence_done           (port_fence_done[port]),
            .protocol_error       (port_protocol_error[port]),
            .completion_timeout   (port_completion_timeout[port]),
            .port_mac             (port_mac[48*port +: 48]),
            .timeout_cycles       ({1'b0, link_timeout, 7'd0}),
            .retry_limit          (retry_limit[8*port +: 4]),
            .ack_timeout          (gbn_timeout[16*port +: 15]),
            .window               (window[8*port +: 4]),
            .start_valid          (start_valid[port]),
            .start_ready          (start_ready[port]),
            .start_busy           (start_busy[port]),
            .start_queue          (start_queue),
            .start_table          (start_table),
            .start_first          (start_first),
            .start_last           (start_last),
            .start_control        (start_control),
            .start_dest_mac       (start_dest_mac),
            .start_queue_pair     (start_queue_pair),
            .start_weight         (start_weight),
            .start_interrupt_addr (start_interrupt_addr),
            .start_interrupt_data (start_interrupt_data),
            .start_moderation     (start_moderation),
            .status_queue         (port_status_queue),
            .status_word          (status_word[32*port +: 32]),
            .start_rejected       (start_rejected[port]),
            .queue_running_any    (port_running_any[port]),
            .queue_error_any      (port_error_any[port]),
            .cpl_write_valid      (cpl_write_valid[port]),
            .cpl_write_pool       (cpl_write_pool),
            .cpl_write_slot       (cpl_write_slot),
            .cpl_write_word       (cpl_write_word),
            .cpl_write_data       (cpl_write_data),
            .cpl_write_enable     (cpl_write_enable),
            .cpl_write_parity     (cpl_write_parity),
            .cpl_piece_valid      (cpl_piece_valid[port]),
            .cpl_piece_pool       (cpl_piece_pool),
            .cpl_piece_slot       (cpl_piece_slot),
            .cpl_piece_bytes      (cpl_piece_bytes),
            .cpl_piece_status     (cpl_piece_status),
            .host_request_valid   (host_request_valid[port]),
            .host_request_ready   (host_request_ready[port]),
            .host_request_write   (host_request_write[port]),
            .host_request_tag     (host_request_tag[12*port +: 12]),
            .host_request_address (host_request_address[64*port +: 64]),
            .host_request_length  (host_request_length[10*port +: 10]),
            .host_request_data    (host_request_data[32*port +: 32]),
            .eth_txc              (eth_txc[port]),
            .eth_tx_ctl           (eth_tx_ctl[port]),
            .eth_txd              (eth_txd[4*port +: 4]),
            .eth_rx_ctl           (eth_rx_ctl[port]),
            .eth_rxd              (eth_rxd[4*port +: 4]),
            .frame_sent_valid        (frame_sent_valid[port]),
            .frame_sent_queue        (frame_sent_queue[4*port +: 4]),
            .frame_sent_bytes        (frame_sent_bytes[13*port +: 13]),
            .frame_done_valid        (frame_done_valid[port]),
            .frame_done_queue        (frame_done_queue[4*port +: 4]),
            .frame_done_message_last (frame_done_message_last[port]),
            .frame_done_error        (frame_done_error[8*port +: 8]),
            .replay_valid            (replay_valid[port]),
            .replay_queue            (replay_queue[4*port +: 4]),
            .rx_ack_accepted         (rx_ack_accepted[port]),
            .rx_drop_fcs             (rx_drop_fcs[port]),
            .rx_drop_destination     (rx_drop_destination[port]),
            .rx_drop_ethertype       (rx_drop_ethertype[port]),
            .rx_drop_opcode          (rx_drop_opcode[port]),
            .rx_ack_overflow         (rx_ack_overflow[port])
        );

        assign port_activity[port] = host_request_valid[port] && host_request_ready[port];
    end

    // ========================================================================
    // Counters
    // ========================================================================
    counters event_counters (
        .core_clk                (core_clk),
        .core_reset              (core_reset),
        .counter_request_valid   (counter_request_valid),
        .counter_request_ready   (counter_request_ready),
        .counter_request_write   (counter_request_write),
        .counter_request_address (counter_request_address),
        .counter_request_data    (counter_request_data),
        .counter_response_valid  (counter_response_valid),
        .counter_response_data   (counter_response_data),
        .counter_response_error  (counter_response_error),
        .frame_sent_valid        (frame_sent_valid),
        .frame_sent_queue        (frame_sent_queue),
        .frame_sent_bytes        (frame_sent_bytes),
        .frame_done_valid        (frame_done_valid),
        .frame_done_queue        (frame_done_queue),
        .frame_done_message_last (frame_done_message_last),
        .frame_done_error        (frame_done_error),
        .replay_valid            (replay_valid),
        .replay_queue            (replay_queue),
        .start_rejected_valid    (start_rejected),
        .start_rejected_queue    ({4{start_queue}}),
        .completion_timeout      (port_completion_timeout),
        .eth_rx_clk              (eth_rxc),
        .eth_rx_reset            (eth_rx_reset),
        .rx_ack_accepted         (rx_ack_accepted),
        .rx_drop_fcs             (rx_drop_fcs),
        .rx_drop_destination     (rx_drop_destination),
        .rx_drop_ethertype       (rx_drop_ethertype),
        .rx_drop_opcode          (rx_drop_opcode),
        .rx_ack_overflow         (rx_ack_overflow)
    );

    // ========================================================================
    // PHY management and flash
    // ========================================================================
    mgmt management (
        .core_clk             (core_clk),
        .core_reset           (core_reset),
        .clk_ref              (clk_ref),
        .ref_reset            (ref_reset),
        .mgmt_request_valid   (mgmt_request_valid),
        .mgmt_request_ready   (mgmt_request_ready),
        .mgmt_request_write   (mgmt_request_write),
        .mgmt_request_address (mgmt_request_address),
        .mgmt_request_data    (mgmt_request_data),
        .mgmt_response_valid  (mgmt_response_valid),
        .mgmt_response_data   (mgmt_response_data),
        .mgmt_response_error  (mgmt_response_error),
        .eth_mdc              (eth_mdc),
        .eth_mdio             (eth_mdio),
        .eth_reset_n          (eth_reset_n),
        .eth_int_n            (eth_int_n),
        .flash_cs_n           (flash_cs_n),
        .flash_dq             (flash_dq)
    );

    // ========================================================================
    // Status LEDs
    // ========================================================================
    // The activity LED is stretched so that single requests are visible.
    logic [22:0] activity_stretch;

    always_ff @(posedge core_clk or posedge core_reset) begin
        if (core_reset)             activity_stretch <= '0;
        else if (|port_activity)    activity_stretch <= '1;
        else if (activity_stretch != '0) activity_stretch <= activity_stretch - 1'b1;
    end

    assign led_n[0] = !link_up;
    assign led_n[1] = !(pll_locked_core == 2'b11);
    assign led_n[2] = !(|queue_error_any);
    assign led_n[3] = !(activity_stretch != '0);

endmodule
