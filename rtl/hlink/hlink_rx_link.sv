// ============================================================================
// hlink_rx_link.sv : receive training, deframing and RX FIFO
// ============================================================================

module hlink_rx_link (
    input  logic        link_rx_clk,
    input  logic        link_rx_reset,

    input  logic [51:0] raw_bits,
    output logic [12:0] delay_loadn,
    output logic [12:0] delay_move,
    output logic [12:0] delay_direction,

    input  logic [15:0] completion_returned,
    input  logic [15:0] register_returned,
    output logic [15:0] request_granted,

    output logic        rx_locked,
    output logic        rx_ready,
    output logic        rx_active,
    output logic        rx_error,
    output logic [3:0]  rx_error_cause,

    input  logic        core_clk,
    input  logic        fifo_read_reset,
    output logic        fifo_valid,
    input  logic        fifo_ready,
    output logic [99:0] fifo_entry
);

    localparam logic [3:0] CAUSE_LANE = 4'h7;

    logic [47:0] word;
    logic [3:0]  frame_code;
    logic        word_locked;
    logic        lane_failed;
    logic        ts_good;
    logic        crc_bad;
    logic        entry_write;
    logic [99:0] entry_data;
    logic        packet_commit;
    logic        packet_rewind;
    logic        fifo_full;
    logic        link_error;
    logic [3:0]  link_error_cause;

    hlink_rx_train train (
        .clk             (link_rx_clk),
        .reset           (link_rx_reset),
        .raw_bits        (raw_bits),
        .word            (word),
        .frame_code      (frame_code),
        .word_locked     (word_locked),
        .rx_locked       (rx_locked),
        .lane_failed     (lane_failed),
        .ts_good         (ts_good),
        .crc_bad         (crc_bad),
        .delay_loadn     (delay_loadn),
        .delay_move      (delay_move),
        .delay_direction (delay_direction)
    );

    hlink_rx_deframe deframe (
        .clk                 (link_rx_clk),
        .reset               (link_rx_reset),
        .word                (word),
        .frame_code          (frame_code),
        .word_locked         (word_locked),
        .rx_locked           (rx_locked),
        .ts_good             (ts_good),
        .crc_bad             (crc_bad),
        .rx_ready            (rx_ready),
        .rx_active           (rx_active),
        .completion_returned (completion_returned),
        .register_returned   (register_returned),
        .request_granted     (request_granted),
        .entry_write         (entry_write),
        .entry_data          (entry_data),
        .packet_commit       (packet_commit),
        .packet_rewind       (packet_rewind),
        .fifo_full           (fifo_full),
        .link_error          (link_error),
        .link_error_cause    (link_error_cause)
    );

    hlink_rx_fifo fifo (
        .write_clk      (link_rx_clk),
        .write_reset_in (link_rx_reset),
        .entry_write    (entry_write),
        .entry_data     (entry_data),
        .packet_commit  (packet_commit),
        .packet_rewind  (packet_rewind),
        .fifo_full      (fifo_full),
        .read_clk       (core_clk),
        .read_reset_in  (fifo_read_reset),
        .entry_valid    (fifo_valid),
        .entry_ready    (fifo_ready),
        .entry_out      (fifo_entry)
    );

    // first error only, held until the domain is reset
    always_ff @(posedge link_rx_clk or posedge link_rx_reset) begin
        if (link_rx_reset) begin
            rx_error       <= 1'b0;
            rx_error_cause <= '0;
        end else if (!rx_error) begin
            if (lane_failed) begin
                rx_error       <= 1'b1;
                rx_error_cause <= CAUSE_LANE;
            end else if (link_error) begin
                rx_error       <= 1'b1;
                rx_error_cause <= link_error_cause;
            end
        end
    end

endmodule
