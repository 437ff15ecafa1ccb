// ============================================================================
// tb_desc.sv : register bus and one descriptor unit for smoke tests
// ============================================================================

module tb_desc (
    input  logic         clk,
    input  logic         reset,
    input  logic         board_reset,

    input  logic         reg_request_valid,
    output logic         reg_request_ready,
    input  logic         reg_request_write,
    input  logic [15:0]  reg_request_address,
    input  logic [31:0]  reg_request_data,
    input  logic [7:0]   reg_request_tag,
    output logic         reg_response_valid,
    input  logic         reg_response_ready,
    output logic [7:0]   reg_response_tag,
    output logic [31:0]  reg_response_data,
    output logic         reg_response_error,
    output logic         reg_done,

    input  logic         link_up,
    input  logic [2:0]   link_epoch,
    input  logic         link_down,
    output logic         fence_done,
    output logic         protocol_error,
    input  logic [3:0]   port_rx_reset,
    input  logic [3:0]   link_down_cause,

    output logic         mgmt_request_valid,
    input  logic         mgmt_request_ready,
    output logic         mgmt_request_write,
    output logic [6:0]   mgmt_request_address,
    output logic [31:0]  mgmt_request_data,
    input  logic         mgmt_response_valid,
    input  logic [31:0]  mgmt_response_data,
    input  logic         mgmt_response_error,
    output logic         counter_request_valid,
    input  logic         counter_request_ready,
    output logic         counter_request_write,
    output logic [12:0]  counter_request_address,
    output logic [31:0]  counter_request_data,
    input  logic         counter_response_valid,
    input  logic [31:0]  counter_response_data,
    input  logic         counter_response_error,

    input  logic         cpl_write_valid,
    input  logic         cpl_write_pool,
    input  logic [5:0]   cpl_write_slot,
    input  logic [4:0]   cpl_write_word,
    input  logic [127:0] cpl_write_data,
    input  logic [15:0]  cpl_write_enable,
    input  logic         cpl_piece_valid,
    input  logic         cpl_piece_pool,
    input  logic [5:0]   cpl_piece_slot,
    input  logic [9:0]   cpl_piece_bytes,
    input  logic [1:0]   cpl_piece_status,

    output logic         host_request_valid,
    input  logic         host_request_ready,
    output logic         host_request_write,
    output logic [11:0]  host_request_tag,
    output logic [63:0]  host_request_address,
    output logic [9:0]   host_request_length,
    output logic [31:0]  host_request_data,

    output logic         segment_valid,
    input  logic         segment_ready,
    output logic [3:0]   segment_queue,
    output logic [63:0]  segment_address,
    output logic [27:0]  segment_length,
    output logic [27:0]  segment_message_offset,
    output logic [27:0]  segment_message_length,
    output logic [63:0]  segment_remote_address,
    output logic [31:0]  segment_remote_key,
    output logic [47:0]  segment_dest_mac,
    output logic [15:0]  segment_queue_pair,
    output logic [7:0]   segment_generation,
    output logic [3:0]   segment_replay_epoch,
    output logic [7:0]   segment_request_id,
    input  logic         response_valid,
    input  logic [12:0]  response_consumed,
    input  logic         response_frame_end,

    input  logic         frame_done_valid,
    input  logic [3:0]   frame_done_queue,
    input  logic [7:0]   frame_done_request_id,
    input  logic         frame_done_message_last,
    input  logic [7:0]   frame_done_error,
    output logic [63:0]  queue_replay_epoch,
    output logic         cancel_valid,
    output logic [3:0]   cancel_queue,
    output logic [7:0]   cancel_request_id,
    output logic [3:0]   cancel_epoch,
    input  logic         replay_valid,
    input  logic [3:0]   replay_queue,
    input  logic [23:0]  replay_psn,
    input  logic         read_issued_valid,
    input  logic [3:0]   read_issued_queue,
    input  logic         read_returned_valid,
    input  logic [3:0]   read_returned_queue
);

    logic [3:0]   start_valid, start_ready, start_busy, start_rejected, running_any, error_any;
    logic [3:0]   start_queue, status_queue;
    logic [63:0]  start_table, start_interrupt_addr;
    logic [6:0]   start_first, start_last;
    logic [1:0]   start_control;
    logic [47:0]  start_dest_mac;
    logic [15:0]  start_queue_pair;
    logic [7:0]   start_weight;
    logic [31:0]  start_interrupt_data;
    logic [23:0]  start_moderation;
    logic [31:0]  port0_status;
    logic [191:0] port_mac;
    logic [3:0]   port_soft_reset;
    logic [63:0]  gbn_timeout;
    logic [31:0]  retry_limit, window;
    logic [15:0]  link_timeout;

    regbus registers (
        .clk                   (clk),
        .reset                 (reset),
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
        .status_word           ({96'h0, port0_status}),
        .start_rejected        (start_rejected),
        .queue_running_any     (running_any),
        .queue_error_any       (error_any),
        .port_mac              (port_mac),
        .port_soft_reset       (port_soft_reset),
        .gbn_timeout           (gbn_timeout),
        .retry_limit           (retry_limit),
        .window                (window),
        .link_timeout          (link_timeout),
        .pll_a_locked          (1'b1),
        .pll_b_locked          (1'b1),
        .link_up               (link_up),
        .link_training         (!link_up),
        .link_clock_present    (1'b1),
        .link_epoch            (link_epoch),
        .link_down_count       (32'd3),
        .link_crc_error_count  (32'd5),
        .link_stale_cpl_count  (32'd7),
        .link_training_count   (32'd9),
        .port_rx_clock_present (~port_rx_reset),
        .port_rx_reset         (port_rx_reset),
        .link_down_cause       (link_down_cause),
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

    assign start_ready[3:1]    = 3'b111;
    assign start_busy[3:1]     = 3'b000;
    assign start_rejected[3:1] = 3'b000;
    assign running_any[3:1]    = 3'b000;
    assign error_any[3:1]      = 3'b000;

    desc #(.PORT(0)) port0 (
        .clk                     (clk),
        .reset                   (reset),
        .board_reset             (board_reset),
        .link_up                 (link_up),
        .link_epoch              (link_epoch),
        .link_down               (link_down),
        .fence_done              (fence_done),
        .window                  (window[3:0]),
        .protocol_error          (protocol_error),
        .start_valid             (start_valid[0]),
        .start_ready             (start_ready[0]),
        .start_busy              (start_busy[0]),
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
        .status_word             (port0_status),
        .start_rejected          (start_rejected[0]),
        .queue_running_any       (running_any[0]),
        .queue_error_any         (error_any[0]),
        .cpl_write_valid         (cpl_write_valid),
        .cpl_write_pool          (cpl_write_pool),
        .cpl_write_slot          (cpl_write_slot),
        .cpl_write_word          (cpl_write_word),
        .cpl_write_data          (cpl_write_data),
        .cpl_write_enable        (cpl_write_enable),
        .cpl_write_parity        (16'h0),
        .cpl_piece_valid         (cpl_piece_valid),
        .cpl_piece_pool          (cpl_piece_pool),
        .cpl_piece_slot          (cpl_piece_slot),
        .cpl_piece_bytes         (cpl_piece_bytes),
        .cpl_piece_status        (cpl_piece_status),
        .host_request_valid      (host_request_valid),
        .host_request_ready      (host_request_ready),
        .host_request_write      (host_request_write),
        .host_request_tag        (host_request_tag),
        .host_request_address    (host_request_address),
        .host_request_length     (host_request_length),
        .host_request_data       (host_request_data),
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
    // Frame count checker
    // ------------------------------------------------------------------------
    // The 7-bit frame count of a queue row must never be written across zero. The first
    // such write of a test latches the path that made it, which the environment turns
    // into a test failure: 1 filler drop, 2 cancel at the filler's response, 3 any other
    // write below zero, 4 a write past 127.
    logic       frame_count_wrapped;
    logic [2:0] frame_count_path;
    logic [3:0] frame_count_queue;
    logic [5:0] frame_count_state;
    logic [6:0] frame_count_before, frame_count_after;

    logic       count_write, count_below, count_above, count_cancel;

    assign count_write  = port0.engine.row_write && !port0.engine.link_down;
    assign count_below  = port0.engine.c_frames == 7'd0 && port0.engine.n_frames == 7'h7F;
    assign count_above  = port0.engine.c_frames == 7'h7F && port0.engine.n_frames == 7'd0 &&
                          port0.engine.state != port0.engine.S_SWEEP &&
                          port0.engine.state != port0.engine.S_BACK_FINISH;
    assign count_cancel = port0.engine.state == port0.engine.S_FRAME_RESPONSE &&
                          port0.engine.frame_filler && port0.engine.frame_cancelled;

    always_ff @(posedge clk) begin
        if (reset) begin
            frame_count_wrapped <= 1'b0;
            frame_count_path    <= 3'd0;
        end else if (count_write && (count_below || count_above) && !frame_count_wrapped) begin
            frame_count_wrapped <= 1'b1;
            frame_count_path    <= count_above              ? 3'd4 :
                                   port0.engine.filler_drop ? 3'd1 :
                                   count_cancel             ? 3'd2 : 3'd3;
            frame_count_queue   <= port0.engine.queue;
            frame_count_state   <= port0.engine.state;
            frame_count_before  <= port0.engine.c_frames;
            frame_count_after   <= port0.engine.n_frames;
        end
    end

endmodule
