// ============================================================================
// xport.sv : transport unit of one port
// ============================================================================

module xport #(
    parameter int PORT = 0
) (
    input  logic         core_clk,
    input  logic         core_reset,
    input  logic         eth_tx_clk,
    input  logic         eth_tx_reset,
    input  logic         eth_rx_clk,
    input  logic         eth_rx_reset,

    // port state
    input  logic [47:0]  port_mac,
    input  logic         link_down,
    input  logic [63:0]  replay_epoch,
    input  logic         cancel_valid,
    input  logic [3:0]   cancel_queue,
    input  logic [7:0]   cancel_request_id,
    input  logic [3:0]   cancel_epoch,
    input  logic [3:0]   retry_limit,
    input  logic [14:0]  ack_timeout,
    output logic         fence_done,

    // replay requests to the descriptor unit
    output logic         replay_valid,
    output logic [3:0]   replay_queue,
    output logic [23:0]  replay_psn,

    // many of this port's data reads partly received
    input  logic         reads_spread,

    // frame information from the splitter
    input  logic         frame_valid,
    output logic         frame_ready,
    input  logic [3:0]   frame_queue,
    input  logic [63:0]  frame_remote_address,
    input  logic [31:0]  frame_remote_key,
    input  logic [27:0]  frame_message_length,
    input  logic [27:0]  frame_message_offset,
    input  logic [12:0]  frame_payload_length,
    input  logic [47:0]  frame_dest_mac,
    input  logic [15:0]  frame_queue_pair,
    input  logic [7:0]   frame_generation,
    input  logic [3:0]   frame_replay_epoch,
    input  logic [7:0]   frame_request_id,

    // payload from the packer
    input  logic         payload_valid,
    output logic         payload_ready,
    input  logic [127:0] payload_data,
    input  logic [4:0]   payload_count,
    input  logic         payload_last,
    input  logic         payload_abort,
    input  logic [7:0]   payload_error_code,

    // completion events
    output logic         frame_sent_valid,
    output logic [3:0]   frame_sent_queue,
    output logic [12:0]  frame_sent_bytes,
    output logic         frame_done_valid,
    output logic [3:0]   frame_done_queue,
    output logic [7:0]   frame_done_request_id,
    output logic         frame_done_message_last,
    output logic [7:0]   frame_done_error,

    // RGMII
    output logic         eth_txc,
    output logic         eth_tx_ctl,
    output logic [3:0]   eth_txd,
    input  logic         eth_rx_ctl,
    input  logic [3:0]   eth_rxd,

    // receive events in eth_rx_clk, for the counters
    output logic         rx_ack_accepted,
    output logic         rx_drop_fcs,
    output logic         rx_drop_destination,
    output logic         rx_drop_ethertype,
    output logic         rx_drop_opcode,
    output logic         rx_ack_overflow
);

    // ------------------------------------------------------------------------
    // Frame information FIFO
    // ------------------------------------------------------------------------
    logic [252:0] info_entry;
    logic         info_valid;
    logic         info_ready;
    logic         info_empty;

    xport_info_fifo info_fifo (
        .clk        (core_clk),
        .reset      (core_reset),
        .flush      (link_down),
        .push_valid (frame_valid),
        .push_ready (frame_ready),
        .push_entry ({frame_request_id, frame_replay_epoch, frame_generation, frame_queue_pair,
                      frame_dest_mac, frame_payload_length, frame_message_offset,
                      frame_message_length, frame_remote_key, frame_remote_address, frame_queue}),
        .pop_valid  (info_valid),
        .pop_ready  (info_ready),
        .pop_entry  (info_entry),
        .empty      (info_empty)
    );

    // ------------------------------------------------------------------------
    // Headers and frame FIFO writes
    // ------------------------------------------------------------------------
    logic         fifo_ready;
    logic         fifo_write;
    logic [132:0] fifo_beat;
    logic         fifo_commit;
    logic         fifo_rollback;
    logic [15:0]  replay_drop;
    logic [63:0]  replay_drop_epoch;
    logic         start_request;
    logic         start_grant;
    logic         start_drop;
    logic [23:0]  start_psn;
    logic         records_full;
    logic         record_valid;
    logic [3:0]   record_queue;
    logic [7:0]   record_psn;
    logic [8:0]   record_data;
    logic [12:0]  record_bytes;
    logic         abort_valid;
    logic [3:0]   abort_queue;
    logic [7:0]   abort_psn;
    logic [16:0]  abort_report;
    logic         cancelled_valid;
    logic         framer_idle;

    xport_framer #(.PORT(PORT)) framer (
        .clk                 (core_clk),
        .reset               (core_reset),
        .link_down           (link_down),
        .port_mac            (port_mac),
        .replay_epoch        (replay_epoch),
        .replay_drop         (replay_drop),
        .replay_drop_epoch   (replay_drop_epoch),
        .cancel_valid        (cancel_valid),
        .cancel_queue        (cancel_queue),
        .cancel_request_id   (cancel_request_id),
        .cancel_epoch        (cancel_epoch),
        .info_valid          (info_valid),
        .info_ready          (info_ready),
        .info_queue          (info_entry[3:0]),
        .info_remote_address (info_entry[67:4]),
        .info_remote_key     (info_entry[99:68]),
        .info_message_length (info_entry[127:100]),
        .info_message_offset (info_entry[155:128]),
        .info_payload_length (info_entry[168:156]),
        .info_dest_mac       (info_entry[216:169]),
        .info_queue_pair     (info_entry[232:217]),
        .info_generation     (info_entry[240:233]),
        .info_replay_epoch   (info_entry[244:241]),
        .info_request_id     (info_entry[252:245]),
        .payload_valid       (payload_valid),
        .payload_ready       (payload_ready),
        .payload_data        (payload_data),
        .payload_count       (payload_count),
        .payload_last        (payload_last),
        .payload_abort       (payload_abort),
        .payload_error_code  (payload_error_code),
        .fifo_ready          (fifo_ready),
        .fifo_write          (fifo_write),
        .fifo_beat           (fifo_beat),
        .fifo_commit         (fifo_commit),
        .fifo_rollback       (fifo_rollback),
        .start_request       (start_request),
        .start_grant         (start_grant),
        .start_drop          (start_drop),
        .start_psn           (start_psn),
        .records_full        (records_full),
        .record_valid        (record_valid),
        .record_queue        (record_queue),
        .record_psn          (record_psn),
        .record_data         (record_data),
        .record_bytes        (record_bytes),
        .abort_valid         (abort_valid),
        .abort_queue         (abort_queue),
        .abort_psn           (abort_psn),
        .abort_report        (abort_report),
        .cancelled_valid     (cancelled_valid),
        .idle                (framer_idle)
    );

    assign fence_done = framer_idle && info_empty;

    // ------------------------------------------------------------------------
    // Spread reads
    // ------------------------------------------------------------------------
    // The start-up reserve holds a frame only while the bridge has lately
    // served many of this port's reads piece by piece, which finishes them
    // together. The window covers the longest fetch of the frame that waits.
    localparam int SPREAD_CYCLES = 4608;

    logic [12:0] spread_count;

    always_ff @(posedge core_clk or posedge core_reset) begin
        if (core_reset)
            spread_count <= 13'd0;
        else if (reads_spread)
            spread_count <= 13'(SPREAD_CYCLES);
        else if (spread_count != 13'd0)
            spread_count <= spread_count - 13'd1;
    end

    // ------------------------------------------------------------------------
    // Frame FIFO
    // ------------------------------------------------------------------------
    logic         write_fifo_reset;
    logic [7:0]   sent_count;
    // The ODDRX1F cells also take this reset on their RST pins, which their
    // simulation model samples on the clock.
    /* verilator lint_off SYNCASYNCNET */
    logic         read_fifo_reset;
    /* verilator lint_on SYNCASYNCNET */
    logic         frame_available;
    logic         frame_behind;
    logic         filling;
    logic         frame_take;
    logic         read_start;
    logic         read_advance;
    logic [132:0] read_beat;
    logic         frame_sent;

    xport_frame_fifo frame_fifo (
        .write_clk        (core_clk),
        .write_reset_in   (core_reset),
        .write_fifo_reset (write_fifo_reset),
        .write_ready      (fifo_ready),
        .write            (fifo_write),
        .write_beat       (fifo_beat),
        .commit           (fifo_commit),
        .frame_following  ((!framer_idle || !info_empty) && spread_count != 13'd0),
        .rollback         (fifo_rollback),
        .sent_count       (sent_count),
        .read_clk         (eth_tx_clk),
        .read_reset_in    (eth_tx_reset),
        .read_fifo_reset  (read_fifo_reset),
        .frame_available  (frame_available),
        .frame_behind     (frame_behind),
        .filling          (filling),
        .frame_take       (frame_take),
        .read_start       (read_start),
        .read_advance     (read_advance),
        .read_beat        (read_beat),
        .frame_sent       (frame_sent)
    );

    // ------------------------------------------------------------------------
    // Go-back-N
    // ------------------------------------------------------------------------
    logic        sent_valid;
    logic        sent_ready;
    logic [24:0] sent_entry;
    logic        ack_valid;
    logic        ack_ready;
    logic [36:0] ack_entry;

    xport_sent_log sent_log (
        .clk        (core_clk),
        .reset      (write_fifo_reset),
        .push       (record_valid),
        .push_entry ({record_bytes, record_queue, record_psn}),
        .full       (records_full),
        .sent_count (sent_count),
        .sent_valid (sent_valid),
        .sent_ready (sent_ready),
        .sent_entry (sent_entry)
    );

    // frames that have left the MAC, for the counters
    assign frame_sent_valid = sent_valid && sent_ready;
    assign frame_sent_queue = sent_entry[11:8];
    assign frame_sent_bytes = sent_entry[24:12];

    xport_gbn gbn (
        .clk                     (core_clk),
        .reset                   (core_reset),
        .link_down               (link_down),
        .retry_limit             (retry_limit),
        .ack_timeout             (ack_timeout),
        .replay_epoch            (replay_epoch),
        .replay_drop             (replay_drop),
        .replay_drop_epoch       (replay_drop_epoch),
        .start_request           (start_request),
        .start_queue             (info_entry[3:0]),
        .start_generation        (info_entry[240:233]),
        .start_grant             (start_grant),
        .start_drop              (start_drop),
        .start_psn               (start_psn),
        .record_valid            (record_valid),
        .record_queue            (record_queue),
        .record_psn              (record_psn),
        .record_data             (record_data),
        .abort_valid             (abort_valid),
        .abort_queue             (abort_queue),
        .abort_psn               (abort_psn),
        .abort_report            (abort_report),
        .cancelled_valid         (cancelled_valid),
        .sent_valid              (sent_valid),
        .sent_ready              (sent_ready),
        .sent_entry              (sent_entry[11:0]),
        .ack_valid               (ack_valid),
        .ack_ready               (ack_ready),
        .ack_entry               (ack_entry),
        .replay_valid            (replay_valid),
        .replay_queue            (replay_queue),
        .replay_psn              (replay_psn),
        .frame_done_valid        (frame_done_valid),
        .frame_done_queue        (frame_done_queue),
        .frame_done_request_id   (frame_done_request_id),
        .frame_done_message_last (frame_done_message_last),
        .frame_done_error        (frame_done_error)
    );

    // ------------------------------------------------------------------------
    // MAC transmitter and RGMII
    // ------------------------------------------------------------------------
    logic [7:0] tx_data;
    logic       tx_enable;

    xport_mac_tx mac_tx (
        .clk             (eth_tx_clk),
        .reset           (read_fifo_reset),
        .frame_available (frame_available),
        .frame_behind    (frame_behind),
        .filling         (filling),
        .frame_take      (frame_take),
        .read_start      (read_start),
        .read_advance    (read_advance),
        .read_beat       (read_beat),
        .frame_sent      (frame_sent),
        .tx_data         (tx_data),
        .tx_enable       (tx_enable)
    );

    xport_rgmii_tx rgmii_tx (
        .clk        (eth_tx_clk),
        .reset      (read_fifo_reset),
        .tx_data    (tx_data),
        .tx_enable  (tx_enable),
        .eth_txc    (eth_txc),
        .eth_tx_ctl (eth_tx_ctl),
        .eth_txd    (eth_txd)
    );

    // ------------------------------------------------------------------------
    // MAC receiver and acknowledgement FIFO
    // ------------------------------------------------------------------------
    // PORT_MAC is a static setting, so it reaches eth_rx_clk through
    // two-flop synchronizers.
    logic [47:0] port_mac_rx;
    logic [7:0]  rx_data;
    logic        rx_valid;
    logic        rx_error;
    logic        rx_ack_write;
    logic [36:0] rx_ack_entry;

    sync_bit #(.WIDTH(48)) port_mac_sync (
        .clk   (eth_rx_clk),
        .reset (eth_rx_reset),
        .d     (port_mac),
        .q     (port_mac_rx)
    );

    xport_rgmii_rx rgmii_rx (
        .clk        (eth_rx_clk),
        .reset      (eth_rx_reset),
        .eth_rx_ctl (eth_rx_ctl),
        .eth_rxd    (eth_rxd),
        .rx_data    (rx_data),
        .rx_valid   (rx_valid),
        .rx_error   (rx_error)
    );

    xport_mac_rx #(.PORT(PORT)) mac_rx (
        .clk              (eth_rx_clk),
        .reset            (eth_rx_reset),
        .port_mac         (port_mac_rx),
        .rx_data          (rx_data),
        .rx_valid         (rx_valid),
        .rx_error         (rx_error),
        .ack_valid        (rx_ack_write),
        .ack_entry        (rx_ack_entry),
        .drop_fcs         (rx_drop_fcs),
        .drop_destination (rx_drop_destination),
        .drop_ethertype   (rx_drop_ethertype),
        .drop_opcode      (rx_drop_opcode)
    );

    xport_ack_fifo ack_fifo (
        .write_clk      (eth_rx_clk),
        .write_reset_in (eth_rx_reset),
        .write          (rx_ack_write),
        .write_entry    (rx_ack_entry),
        .accepted       (rx_ack_accepted),
        .overflow       (rx_ack_overflow),
        .read_clk       (core_clk),
        .read_reset_in  (core_reset),
        .read_valid     (ack_valid),
        .read_ready     (ack_ready),
        .read_entry     (ack_entry)
    );

endmodule
