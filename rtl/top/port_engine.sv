// ============================================================================
// port_engine.sv : descriptor, splitter, ROB, packer and transport of a port
// ============================================================================

module port_engine #(
    parameter int PORT = 0
) (
    input  logic         core_clk,
    input  logic         core_reset,
    input  logic         board_reset,
    input  logic         eth_tx_clk,
    input  logic         eth_tx_reset,
    input  logic         eth_rx_clk,
    input  logic         eth_rx_reset,

    // link state
    input  logic         link_up,
    input  logic [2:0]   link_epoch,
    input  logic         link_down,
    output logic         fence_done,
    output logic         protocol_error,
    output logic         completion_timeout,

    // configuration
    input  logic [47:0]  port_mac,
    input  logic [23:0]  timeout_cycles,
    input  logic [3:0]   retry_limit,
    input  logic [14:0]  ack_timeout,
    input  logic [3:0]   window,

    // START and status
    input  logic         start_valid,
    output logic         start_ready,
    output logic         start_busy,
    input  logic [3:0]   start_queue,
    input  logic [63:0]  start_table,
    input  logic [6:0]   start_first,
    input  logic [6:0]   start_last,
    input  logic [1:0]   start_control,
    input  logic [47:0]  start_dest_mac,
    input  logic [15:0]  start_queue_pair,
    input  logic [7:0]   start_weight,
    input  logic [63:0]  start_interrupt_addr,
    input  logic [31:0]  start_interrupt_data,
    input  logic [23:0]  start_moderation,
    input  logic [3:0]   status_queue,
    output logic [31:0]  status_word,
    output logic         start_rejected,
    output logic         queue_running_any,
    output logic         queue_error_any,

    // completions from the router
    input  logic         cpl_write_valid,
    input  logic         cpl_write_pool,
    input  logic [5:0]   cpl_write_slot,
    input  logic [4:0]   cpl_write_word,
    input  logic [127:0] cpl_write_data,
    input  logic [15:0]  cpl_write_enable,
    input  logic [15:0]  cpl_write_parity,
    input  logic         cpl_piece_valid,
    input  logic         cpl_piece_pool,
    input  logic [5:0]   cpl_piece_slot,
    input  logic [9:0]   cpl_piece_bytes,
    input  logic [1:0]   cpl_piece_status,

    // host requests to the link
    output logic         host_request_valid,
    input  logic         host_request_ready,
    output logic         host_request_write,
    output logic [11:0]  host_request_tag,
    output logic [63:0]  host_request_address,
    output logic [9:0]   host_request_length,
    output logic [31:0]  host_request_data,

    // RGMII
    output logic         eth_txc,
    output logic         eth_tx_ctl,
    output logic [3:0]   eth_txd,
    input  logic         eth_rx_ctl,
    input  logic [3:0]   eth_rxd,

    // counter events
    output logic         frame_sent_valid,
    output logic [3:0]   frame_sent_queue,
    output logic [12:0]  frame_sent_bytes,
    output logic         frame_done_valid,
    output logic [3:0]   frame_done_queue,
    output logic         frame_done_message_last,
    output logic [7:0]   frame_done_error,
    output logic         replay_valid,
    output logic [3:0]   replay_queue,
    output logic         rx_ack_accepted,
    output logic         rx_drop_fcs,
    output logic         rx_drop_destination,
    output logic         rx_drop_ethertype,
    output logic         rx_drop_opcode,
    output logic         rx_ack_overflow
);

    // ------------------------------------------------------------------------
    // Descriptor unit
    // ------------------------------------------------------------------------
    logic         desc_fence_done;
    logic         desc_protocol_error;
    logic [63:0]  queue_replay_epoch;
    logic         cancel_valid;
    logic [3:0]   cancel_queue;
    logic [7:0]   cancel_request_id;
    logic [3:0]   cancel_epoch;
    logic [23:0]  replay_psn;
    logic         read_issued_valid, read_returned_valid;
    logic [3:0]   read_issued_queue, read_returned_queue;

    logic         desc_request_valid;
    logic         desc_request_ready;
    logic         desc_request_write;
    logic [11:0]  desc_request_tag;
    logic [63:0]  desc_request_address;
    logic [9:0]   desc_request_length;
    logic [31:0]  desc_request_data;

    logic         segment_valid;
    logic         segment_ready;
    logic [3:0]   segment_queue;
    logic [63:0]  segment_address;
    logic [27:0]  segment_length;
    logic [27:0]  segment_message_offset;
    logic [27:0]  segment_message_length;
    logic [63:0]  segment_remote_address;
    logic [31:0]  segment_remote_key;
    logic [47:0]  segment_dest_mac;
    logic [15:0]  segment_queue_pair;
    logic [7:0]   segment_generation;
    logic [3:0]   segment_replay_epoch;
    logic [7:0]   segment_request_id;
    logic         response_valid;
    logic [12:0]  response_consumed;
    logic         response_frame_end;

    logic [7:0]   frame_done_request_id;

    desc #(.PORT(PORT)) desc_unit (
        .clk                     (core_clk),
        .reset                   (core_reset),
        .board_reset             (board_reset),
        .link_up                 (link_up),
        .link_epoch              (link_epoch),
        .link_down               (link_down),
        .fence_done              (desc_fence_done),
        .protocol_error          (desc_protocol_error),
        .start_valid             (start_valid),
        .start_ready             (start_ready),
        .start_busy              (start_busy),
        .window                  (window),
        .start_queue             (start_queue),
        .start_table             (start_table),
        .start_first             (start_first),
        .start_last              (start_last),
        .start_control           (start_control),
        .start_dest_mac          (start_dest_mac),
        .start_queue_pair        (start_queue_pair),
        .start_weight            (start_weight),
        .start_interrupt_addr    (start_interrupt_addr),
        .start_interrupt_data    (start_interrupt_data),
        .start_moderation        (start_moderation),
        .status_queue            (status_queue),
        .status_word             (status_word),
        .start_rejected          (start_rejected),
        .queue_running_any       (queue_running_any),
        .queue_error_any         (queue_error_any),
        .cpl_write_valid         (cpl_write_valid),
        .cpl_write_pool          (cpl_write_pool),
        .cpl_write_slot          (cpl_write_slot),
        .cpl_write_word          (cpl_write_word),
        .cpl_write_data          (cpl_write_data),
        .cpl_write_enable        (cpl_write_enable),
        .cpl_write_parity        (cpl_write_parity),
        .cpl_piece_valid         (cpl_piece_valid),
        .cpl_piece_pool          (cpl_piece_pool),
        .cpl_piece_slot          (cpl_piece_slot),
        .cpl_piece_bytes         (cpl_piece_bytes),
        .cpl_piece_status        (cpl_piece_status),
        .host_request_valid      (desc_request_valid),
        .host_request_ready      (desc_request_ready),
        .host_request_write      (desc_request_write),
        .host_request_tag        (desc_request_tag),
        .host_request_address    (desc_request_address),
        .host_request_length     (desc_request_length),
        .host_request_data       (desc_request_data),
        .segment_valid           (segment_valid),
        .segment_ready           (segment_ready),
        .segment_queue           (segment_queue),
        .segment_address         (segment_address),
        .segment_length          (segment_length),
        .segment_message_offset  (segment_message_offset),
        .segment_message_length  (segment_message_length),
        .segment_remote_address  (segment_remote_address),
        .segment_remote_key      (segment_remote_key),
        .segment_dest_mac        (segment_dest_mac),
        .segment_queue_pair      (segment_queue_pair),
        .segment_generation      (segment_generation),
        .segment_replay_epoch    (segment_replay_epoch),
        .segment_request_id      (segment_request_id),
        .response_valid          (response_valid),
        .response_consumed       (response_consumed),
        .response_frame_end      (response_frame_end),
        .frame_done_valid        (frame_done_valid),
        .frame_done_queue        (frame_done_queue),
        .frame_done_request_id   (frame_done_request_id),
        .frame_done_message_last (frame_done_message_last),
        .frame_done_error        (frame_done_error),
        .queue_replay_epoch      (queue_replay_epoch),
        .cancel_valid            (cancel_valid),
        .cancel_queue            (cancel_queue),
        .cancel_request_id       (cancel_request_id),
        .cancel_epoch            (cancel_epoch),
        .replay_valid            (replay_valid),
        .replay_queue            (replay_queue),
        .replay_psn              (replay_psn),
        .read_issued_valid       (read_issued_valid),
        .read_issued_queue       (read_issued_queue),
        .read_returned_valid     (read_returned_valid),
        .read_returned_queue     (read_returned_queue)
    );

    // ------------------------------------------------------------------------
    // Splitter
    // ------------------------------------------------------------------------
    logic         split_request_valid;
    logic         split_request_ready;
    logic         split_request_write;
    logic [11:0]  split_request_tag;
    logic [63:0]  split_request_address;
    logic [9:0]   split_request_length;
    logic [31:0]  split_request_data;

    logic         alloc_valid;
    logic [5:0]   alloc_slot;
    logic [8:0]   alloc_start;
    logic [9:0]   alloc_length;
    logic         alloc_frame_last;
    logic [3:0]   alloc_queue;
    logic         retire_free;
    logic         slot_complete;
    logic [9:0]   slot_complete_length;

    logic         frame_valid;
    logic         frame_ready;
    logic [3:0]   frame_queue;
    logic [63:0]  frame_remote_address;
    logic [31:0]  frame_remote_key;
    logic [27:0]  frame_message_length;
    logic [27:0]  frame_message_offset;
    logic [12:0]  frame_payload_length;
    logic [47:0]  frame_dest_mac;
    logic [15:0]  frame_queue_pair;
    logic [7:0]   frame_generation;
    logic [3:0]   frame_replay_epoch;
    logic [7:0]   frame_request_id;

    split #(.PORT(PORT)) split_unit (
        .clk                    (core_clk),
        .reset                  (core_reset),
        .link_up                (link_up),
        .link_down              (link_down),
        .link_epoch             (link_epoch),
        .segment_valid          (segment_valid),
        .segment_ready          (segment_ready),
        .segment_queue          (segment_queue),
        .segment_address        (segment_address),
        .segment_length         (segment_length),
        .segment_message_offset (segment_message_offset),
        .segment_message_length (segment_message_length),
        .segment_remote_address (segment_remote_address),
        .segment_remote_key     (segment_remote_key),
        .segment_dest_mac       (segment_dest_mac),
        .segment_queue_pair     (segment_queue_pair),
        .segment_generation     (segment_generation),
        .segment_replay_epoch   (segment_replay_epoch),
        .segment_request_id     (segment_request_id),
        .response_valid         (response_valid),
        .response_consumed      (response_consumed),
        .response_frame_end     (response_frame_end),
        .host_request_valid     (split_request_valid),
        .host_request_ready     (split_request_ready),
        .host_request_write     (split_request_write),
        .host_request_tag       (split_request_tag),
        .host_request_address   (split_request_address),
        .host_request_length    (split_request_length),
        .host_request_data      (split_request_data),
        .alloc_valid            (alloc_valid),
        .alloc_slot             (alloc_slot),
        .alloc_start            (alloc_start),
        .alloc_length           (alloc_length),
        .alloc_frame_last       (alloc_frame_last),
        .alloc_queue            (alloc_queue),
        .retire_free            (retire_free),
        .slot_complete          (slot_complete),
        .slot_complete_length   (slot_complete_length),
        .frame_valid            (frame_valid),
        .frame_ready            (frame_ready),
        .frame_queue            (frame_queue),
        .frame_remote_address   (frame_remote_address),
        .frame_remote_key       (frame_remote_key),
        .frame_message_length   (frame_message_length),
        .frame_message_offset   (frame_message_offset),
        .frame_payload_length   (frame_payload_length),
        .frame_dest_mac         (frame_dest_mac),
        .frame_queue_pair       (frame_queue_pair),
        .frame_generation       (frame_generation),
        .frame_replay_epoch     (frame_replay_epoch),
        .frame_request_id       (frame_request_id)
    );

    // ------------------------------------------------------------------------
    // Host request merge
    // ------------------------------------------------------------------------
    logic         merged_valid;
    logic         merged_ready;
    logic         merged_write;
    logic [11:0]  merged_tag;
    logic [63:0]  merged_address;
    logic [9:0]   merged_length;
    logic [31:0]  merged_data;

    host_request_arbiter request_arbiter (
        .clk                  (core_clk),
        .reset                (core_reset),
        .desc_valid           (desc_request_valid),
        .desc_ready           (desc_request_ready),
        .desc_write           (desc_request_write),
        .desc_tag             (desc_request_tag),
        .desc_address         (desc_request_address),
        .desc_length          (desc_request_length),
        .desc_data            (desc_request_data),
        .split_valid          (split_request_valid),
        .split_ready          (split_request_ready),
        .split_write          (split_request_write),
        .split_tag            (split_request_tag),
        .split_address        (split_request_address),
        .split_length         (split_request_length),
        .split_data           (split_request_data),
        .host_request_valid   (merged_valid),
        .host_request_ready   (merged_ready),
        .host_request_write   (merged_write),
        .host_request_tag     (merged_tag),
        .host_request_address (merged_address),
        .host_request_length  (merged_length),
        .host_request_data    (merged_data)
    );

    host_request_slice request_slice (
        .clk         (core_clk),
        .reset       (core_reset),
        .flush       (link_down || !link_up),
        .in_valid    (merged_valid),
        .in_ready    (merged_ready),
        .in_write    (merged_write),
        .in_tag      (merged_tag),
        .in_address  (merged_address),
        .in_length   (merged_length),
        .in_data     (merged_data),
        .out_valid   (host_request_valid),
        .out_ready   (host_request_ready),
        .out_write   (host_request_write),
        .out_tag     (host_request_tag),
        .out_address (host_request_address),
        .out_length  (host_request_length),
        .out_data    (host_request_data)
    );

    // ------------------------------------------------------------------------
    // Reorder buffer
    // ------------------------------------------------------------------------
    logic         rob_fence_done;
    logic         rob_protocol_error;
    logic         rob_reads_spread;

    logic         retire_valid;
    logic         retire_ready;
    logic [127:0] retire_data;
    logic [3:0]   retire_first_byte;
    logic [3:0]   retire_last_byte;
    logic         retire_slot_last;
    logic         retire_frame_last;
    logic         retire_error;
    logic         retire_parity_error;
    logic [3:0]   retire_queue;

    rob rob_unit (
        .clk                 (core_clk),
        .reset               (core_reset),
        .link_down           (link_down),
        .fence_done          (rob_fence_done),
        .alloc_valid         (alloc_valid),
        .alloc_slot          (alloc_slot),
        .alloc_start         (alloc_start),
        .alloc_length        (alloc_length),
        .alloc_frame_last    (alloc_frame_last),
        .alloc_queue         (alloc_queue),
        .retire_free         (retire_free),
        .slot_complete       (slot_complete),
        .slot_complete_length (slot_complete_length),
        .cpl_write_valid     (cpl_write_valid),
        .cpl_write_pool      (cpl_write_pool),
        .cpl_write_slot      (cpl_write_slot),
        .cpl_write_word      (cpl_write_word),
        .cpl_write_data      (cpl_write_data),
        .cpl_write_enable    (cpl_write_enable),
        .cpl_write_parity    (cpl_write_parity),
        .cpl_piece_valid     (cpl_piece_valid),
        .cpl_piece_pool      (cpl_piece_pool),
        .cpl_piece_slot      (cpl_piece_slot),
        .cpl_piece_bytes     (cpl_piece_bytes),
        .cpl_piece_status    (cpl_piece_status),
        .retire_valid        (retire_valid),
        .retire_ready        (retire_ready),
        .retire_data         (retire_data),
        .retire_first_byte   (retire_first_byte),
        .retire_last_byte    (retire_last_byte),
        .retire_slot_last    (retire_slot_last),
        .retire_frame_last   (retire_frame_last),
        .retire_error        (retire_error),
        .retire_parity_error (retire_parity_error),
        .retire_queue        (retire_queue),
        .timeout_cycles      (timeout_cycles),
        .reads_spread        (rob_reads_spread),
        .protocol_error      (rob_protocol_error),
        .completion_timeout  (completion_timeout)
    );

    // ------------------------------------------------------------------------
    // Packer
    // ------------------------------------------------------------------------
    logic         payload_valid;
    logic         payload_ready;
    logic [127:0] payload_data;
    logic [4:0]   payload_count;
    logic         payload_last;
    logic         payload_abort;
    logic [7:0]   payload_error_code;

    pack pack_unit (
        .clk                 (core_clk),
        .reset               (core_reset),
        .link_down           (link_down),
        .retire_valid        (retire_valid),
        .retire_ready        (retire_ready),
        .retire_data         (retire_data),
        .retire_first_byte   (retire_first_byte),
        .retire_last_byte    (retire_last_byte),
        .retire_slot_last    (retire_slot_last),
        .retire_queue        (retire_queue),
        .retire_frame_last   (retire_frame_last),
        .retire_error        (retire_error),
        .retire_parity_error (retire_parity_error),
        .payload_valid       (payload_valid),
        .payload_ready       (payload_ready),
        .payload_data        (payload_data),
        .payload_count       (payload_count),
        .payload_last        (payload_last),
        .payload_abort       (payload_abort),
        .payload_error_code  (payload_error_code)
    );

    // ------------------------------------------------------------------------
    // Transport
    // ------------------------------------------------------------------------
    logic         xport_fence_done;

    xport #(.PORT(PORT)) xport_unit (
        .core_clk                (core_clk),
        .core_reset              (core_reset),
        .eth_tx_clk              (eth_tx_clk),
        .eth_tx_reset            (eth_tx_reset),
        .eth_rx_clk              (eth_rx_clk),
        .eth_rx_reset            (eth_rx_reset),
        .port_mac                (port_mac),
        .link_down               (link_down),
        .replay_epoch            (queue_replay_epoch),
        .cancel_valid            (cancel_valid),
        .cancel_queue            (cancel_queue),
        .cancel_request_id       (cancel_request_id),
        .cancel_epoch            (cancel_epoch),
        .retry_limit             (retry_limit),
        .ack_timeout             (ack_timeout),
        .fence_done              (xport_fence_done),
        .replay_valid            (replay_valid),
        .replay_queue            (replay_queue),
        .replay_psn              (replay_psn),
        .reads_spread            (rob_reads_spread),
        .frame_valid             (frame_valid),
        .frame_ready             (frame_ready),
        .frame_queue             (frame_queue),
        .frame_remote_address    (frame_remote_address),
        .frame_remote_key        (frame_remote_key),
        .frame_message_length    (frame_message_length),
        .frame_message_offset    (frame_message_offset),
        .frame_payload_length    (frame_payload_length),
        .frame_dest_mac          (frame_dest_mac),
        .frame_queue_pair        (frame_queue_pair),
        .frame_generation        (frame_generation),
        .frame_replay_epoch      (frame_replay_epoch),
        .frame_request_id        (frame_request_id),
        .payload_valid           (payload_valid),
        .payload_ready           (payload_ready),
        .payload_data            (payload_data),
        .payload_count           (payload_count),
        .payload_last            (payload_last),
        .payload_abort           (payload_abort),
        .payload_error_code      (payload_error_code),
        .frame_done_valid        (frame_done_valid),
        .frame_done_queue        (frame_done_queue),
        .frame_done_request_id   (frame_done_request_id),
        .frame_done_message_last (frame_done_message_last),
        .frame_done_error        (frame_done_error),
        .frame_sent_valid        (frame_sent_valid),
        .frame_sent_queue        (frame_sent_queue),
        .frame_sent_bytes        (frame_sent_bytes),
        .eth_txc                 (eth_txc),
        .eth_tx_ctl              (eth_tx_ctl),
        .eth_txd                 (eth_txd),
        .eth_rx_ctl              (eth_rx_ctl),
        .eth_rxd                 (eth_rxd),
        .rx_ack_accepted         (rx_ack_accepted),
        .rx_drop_fcs             (rx_drop_fcs),
        .rx_drop_destination     (rx_drop_destination),
        .rx_drop_ethertype       (rx_drop_ethertype),
        .rx_drop_opcode          (rx_drop_opcode),
        .rx_ack_overflow         (rx_ack_overflow)
    );

    // ------------------------------------------------------------------------
    // Port status
    // ------------------------------------------------------------------------
    assign fence_done     = desc_fence_done && rob_fence_done && xport_fence_done;

    // data reads for the descriptor unit's status gating
    assign read_issued_valid   = alloc_valid;
    assign read_issued_queue   = alloc_queue;
    assign read_returned_valid = retire_valid && retire_ready && retire_slot_last;
    assign read_returned_queue = retire_queue;
    assign protocol_error = desc_protocol_error || rob_protocol_error;

endmodule
