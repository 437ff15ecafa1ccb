// ============================================================================
// xport_tb.sv : transport unit with an RGMII PHY model
// ============================================================================

`timescale 1ps / 1fs

module xport_tb (
    input  logic         board_reset,
    input  logic         rx_domain_reset,
    input  logic         phy_reset_n,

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
    output logic         replay_valid,
    output logic [3:0]   replay_queue,
    output logic [23:0]  replay_psn,
    input  logic         reads_spread,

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

    input  logic         payload_valid,
    output logic         payload_ready,
    input  logic [127:0] payload_data,
    input  logic [4:0]   payload_count,
    input  logic         payload_last,
    input  logic         payload_abort,
    input  logic [7:0]   payload_error_code,

    output logic         frame_sent_valid,
    output logic [3:0]   frame_sent_queue,
    output logic [12:0]  frame_sent_bytes,
    output logic         frame_done_valid,
    output logic [3:0]   frame_done_queue,
    output logic [7:0]   frame_done_request_id,
    output logic         frame_done_message_last,
    output logic [7:0]   frame_done_error,

    input  logic         core_clock_stop,
    output logic         core_clk,
    output logic         core_reset,
    output logic         eth_tx_clk,

    output logic         rx_ack_accepted,
    output logic         rx_drop_fcs,
    output logic         rx_drop_destination,
    output logic         rx_drop_ethertype,
    output logic         rx_drop_opcode,
    output logic         rx_ack_overflow,

    output logic         rxc,
    input  logic         rx_clock_enable,
    input  logic         send_valid,
    input  logic [7:0]   send_byte,
    input  logic         send_last,
    output logic         send_ready,
    output int           phy_frames_sent,

    output logic         tx_sample_clk,
    output logic         frame_byte_valid,
    output logic [7:0]   frame_byte,
    output logic         frame_start,
    output logic         frame_end,
    output logic [15:0]  frame_length,
    output logic         frame_fcs_ok,
    output logic         frame_preamble_ok,
    output logic         frame_tx_error,
    output logic [15:0]  frame_gap_bytes,
    output int           sent_head_errors,
    output int           expiry_errors,
    output int           expiries_taken,
    output int           expiry_guard_hits
);

    localparam int PORT = 1;

    // clocks, 93.75 and 125 MHz
    initial core_clk = 1'b0;
    always #(16000.0 / 3.0) if (!core_clock_stop) core_clk = ~core_clk;

    initial eth_tx_clk = 1'b0;
    always #4000 eth_tx_clk = ~eth_tx_clk;

    // resets
    logic eth_tx_reset;
    logic eth_rx_reset;

    reset_sync core_reset_sync (.clk(core_clk),   .reset_in(board_reset), .reset(core_reset));
    reset_sync eth_reset_sync  (.clk(eth_tx_clk), .reset_in(board_reset), .reset(eth_tx_reset));
    reset_sync rx_reset_sync   (.clk(rxc),        .reset_in(board_reset || rx_domain_reset),
                                .reset(eth_rx_reset));

    // unit under test
    logic       eth_txc;
    logic       eth_tx_ctl;
    logic [3:0] eth_txd;
    logic       rx_ctl;
    logic [3:0] rxd;

    xport #(.PORT(PORT)) dut (
        .core_clk                (core_clk),
        .core_reset              (core_reset),
        .eth_tx_clk              (eth_tx_clk),
        .eth_tx_reset            (eth_tx_reset),
        .eth_rx_clk              (rxc),
        .eth_rx_reset            (eth_rx_reset),
        .port_mac                (port_mac),
        .link_down               (link_down),
        .replay_epoch            (replay_epoch),
        .cancel_valid            (cancel_valid),
        .cancel_queue            (cancel_queue),
        .cancel_request_id       (cancel_request_id),
        .cancel_epoch            (cancel_epoch),
        .retry_limit             (retry_limit),
        .ack_timeout             (ack_timeout),
        .fence_done              (fence_done),
        .replay_valid            (replay_valid),
        .replay_queue            (replay_queue),
        .replay_psn              (replay_psn),
        .reads_spread            (reads_spread),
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
        .frame_sent_valid        (frame_sent_valid),
        .frame_sent_queue        (frame_sent_queue),
        .frame_sent_bytes        (frame_sent_bytes),
        .frame_done_valid        (frame_done_valid),
        .frame_done_queue        (frame_done_queue),
        .frame_done_request_id   (frame_done_request_id),
        .frame_done_message_last (frame_done_message_last),
        .frame_done_error        (frame_done_error),
        .eth_txc                 (eth_txc),
        .eth_tx_ctl              (eth_tx_ctl),
        .eth_txd                 (eth_txd),
        .eth_rx_ctl              (rx_ctl),
        .eth_rxd                 (rxd),
        .rx_ack_accepted         (rx_ack_accepted),
        .rx_drop_fcs             (rx_drop_fcs),
        .rx_drop_destination     (rx_drop_destination),
        .rx_drop_ethertype       (rx_drop_ethertype),
        .rx_drop_opcode          (rx_drop_opcode),
        .rx_ack_overflow         (rx_ack_overflow)
    );

    // The sent log shows the queue and PSN of its oldest entry from a
    // register. Outside the cycle after a take, and whenever the log holds an
    // entry, that register must equal the RAM entry it copies.
    initial sent_head_errors = 0;
    always @(posedge core_clk)
        if (!core_reset && !dut.sent_log.head_stale &&
            dut.sent_log.write_pointer != dut.sent_log.read_pointer &&
            dut.sent_log.sent_entry !== dut.sent_log.entries[dut.sent_log.read_pointer[4:0]])
            sent_head_errors <= sent_head_errors + 1;

    // Timer expiry check
    // An expiry is taken a cycle after the scan compared its queue's deadline, with the
    // flags read at the take. The queue must then be armed, not stopped and not unsent,
    // and still hold the deadline that was compared. A guard hit is a late compare of a
    // live queue that the engine discarded because it was busy with that queue.
    logic [15:0] scanned_deadline;
    logic        scanned_live;
    logic [3:0]  expiring;

    assign expiring = dut.gbn.scan_held;

    initial begin
        expiry_errors     = 0;
        expiries_taken    = 0;
        expiry_guard_hits = 0;
    end

    always @(posedge core_clk) begin
        scanned_deadline <= dut.gbn.deadline[dut.gbn.scan];
        scanned_live     <= dut.gbn.armed[dut.gbn.scan] && !dut.gbn.stopped[dut.gbn.scan] &&
                            !dut.gbn.unsent[dut.gbn.scan];
        if (!core_reset && dut.gbn.take_expiry) begin
            expiries_taken <= expiries_taken + 1;
            if (!dut.gbn.armed[expiring] || dut.gbn.stopped[expiring] || dut.gbn.unsent[expiring] ||
                dut.gbn.deadline[expiring] !== scanned_deadline)
                expiry_errors <= expiry_errors + 1;
        end
        if (!core_reset && dut.gbn.scan_late && !dut.gbn.scan_fresh && scanned_live)
            expiry_guard_hits <= expiry_guard_hits + 1;
    end

    // PHY, its receive clock 100 ppm fast
    int         frames_received;
    int         bad_fcs_frames;
    int         bad_preamble_frames;
    int         short_gap_frames;
    int         short_frames;
    int         error_frames;

    rgmii_phy #(.RX_PPM(100.0)) phy (
        .reset_n             (phy_reset_n),
        .txc                 (eth_txc),
        .tx_ctl              (eth_tx_ctl),
        .txd                 (eth_txd),
        .rxc                 (rxc),
        .rx_ctl              (rx_ctl),
        .rxd                 (rxd),
        .tx_sample_clk       (tx_sample_clk),
        .frame_byte_valid    (frame_byte_valid),
        .frame_byte          (frame_byte),
        .frame_start         (frame_start),
        .frame_end           (frame_end),
        .frame_length        (frame_length),
        .frame_fcs_ok        (frame_fcs_ok),
        .frame_preamble_ok   (frame_preamble_ok),
        .frame_tx_error      (frame_tx_error),
        .frame_gap_bytes     (frame_gap_bytes),
        .frames_received     (frames_received),
        .bad_fcs_frames      (bad_fcs_frames),
        .bad_preamble_frames (bad_preamble_frames),
        .short_gap_frames    (short_gap_frames),
        .short_frames        (short_frames),
        .error_frames        (error_frames),
        .rx_clock_enable     (rx_clock_enable),
        .send_valid          (send_valid),
        .send_byte           (send_byte),
        .send_last           (send_last),
        .send_ready          (send_ready),
        .frames_sent         (phy_frames_sent)
    );

endmodule
