// ============================================================================
// rgmii_phy.sv : RGMII PHY model for the testbench harness
// ============================================================================

`timescale 1ps / 1fs

// The transmit direction is sampled as a PHY with its internal TXC delay
// would, and every frame is handed to the testbench byte by byte on
// tx_sample_clk. Outputs change after the falling edge of tx_sample_clk and
// are meant to be read at its rising edge. The receive direction sends the
// frames pushed by the testbench on rxc, centred in the data eye. While
// reset_n is low the send buffer is emptied and the receive line stays idle,
// but RXC keeps running.
module rgmii_phy #(
    parameter real TX_SAMPLE_DELAY_PS = 2000.0,
    parameter real RX_PPM             = 0.0,
    parameter int  RX_GAP_BYTES       = 12,
    parameter int  SEND_BUFFER_BYTES  = 8192
) (
    input  logic       reset_n,

    // RGMII from the adapter
    input  logic       txc,
    input  logic       tx_ctl,
    input  logic [3:0] txd,

    // RGMII to the adapter
    output logic       rxc,
    output logic       rx_ctl,
    output logic [3:0] rxd,

    // received frames
    output logic       tx_sample_clk,
    output logic       frame_byte_valid,
    output logic [7:0] frame_byte,
    output logic       frame_start,
    output logic       frame_end,
    output logic [15:0] frame_length,
    output logic       frame_fcs_ok,
    output logic       frame_preamble_ok,
    output logic       frame_tx_error,
    output logic [15:0] frame_gap_bytes,
    output int         frames_received,
    output int         bad_fcs_frames,
    output int         bad_preamble_frames,
    output int         short_gap_frames,
    output int         short_frames,
    output int         error_frames,

    // frames to send, pushed on the rising edge of rxc
    input  logic       rx_clock_enable,
    input  logic       send_valid,
    input  logic [7:0] send_byte,
    input  logic       send_last,
    output logic       send_ready,
    output int         frames_sent
);

    localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
    localparam int          MIN_GAP     = 12;
    localparam int          MIN_FRAME   = 64;

    function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] value);
        logic [31:0] next;
        next = crc ^ {24'd0, value};
        for (int i = 0; i < 8; i++)
            next = next[0] ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
        return next;
    endfunction

    // ------------------------------------------------------------------------
    // Transmit direction: DDR capture
    // ------------------------------------------------------------------------
    logic [3:0] low_nibble;
    logic       ctl_rise;

    initial tx_sample_clk = 1'b0;
    always @(txc) tx_sample_clk <= #(TX_SAMPLE_DELAY_PS) txc;

    always @(posedge tx_sample_clk) begin
        low_nibble <= txd;
        ctl_rise   <= tx_ctl;
    end

    // ------------------------------------------------------------------------
    // Transmit direction: frame assembly
    // ------------------------------------------------------------------------
    typedef enum logic [1:0] {
        LINE_IDLE,
        LINE_PREAMBLE,
        LINE_FRAME,
        LINE_DISCARD
    } line_t;

    line_t       line;
    logic [31:0] crc;
    int          preamble_bytes;
    int          gap;
    logic        seen_frame;
    logic [7:0]  received;
    logic        enable;
    logic        error;

    initial begin
        line                = LINE_IDLE;
        gap                 = 0;
        seen_frame          = 1'b0;
        frame_byte_valid    = 1'b0;
        frame_byte          = 8'd0;
        frame_start         = 1'b0;
        frame_end           = 1'b0;
        frame_length        = 16'd0;
        frame_fcs_ok        = 1'b0;
        frame_preamble_ok   = 1'b0;
        frame_tx_error      = 1'b0;
        frame_gap_bytes     = 16'd0;
        frames_received     = 0;
        bad_fcs_frames      = 0;
        bad_preamble_frames = 0;
        short_gap_frames    = 0;
        short_frames        = 0;
        error_frames        = 0;
    end

    // The model keeps its state in blocking assignments, and the testbench
    // reads the outputs half a cycle later.
    /* verilator lint_off BLKSEQ */
    always @(negedge tx_sample_clk) begin
        received = {txd, low_nibble};
        enable   = ctl_rise;
        error    = ctl_rise ^ tx_ctl;

        frame_byte_valid = 1'b0;
        frame_start      = 1'b0;
        frame_end        = 1'b0;

        case (line)
            LINE_IDLE: begin
                if (enable) begin
                    frame_gap_bytes   = (gap > 65535) ? 16'hFFFF : 16'(gap);
                    if (seen_frame && gap < MIN_GAP) begin
                        short_gap_frames = short_gap_frames + 1;
                        $display("%t rgmii_phy %m: gap of %0d bytes before a frame", $realtime, gap);
                    end
                    frame_tx_error    = error;
                    frame_preamble_ok = received == 8'h55;
                    preamble_bytes     = 1;
                    if (received == 8'h55)
                        line = LINE_PREAMBLE;
                    else
                        line = LINE_DISCARD;
                end else if (gap < 1000000) begin
                    gap = gap + 1;
                end
            end

            LINE_PREAMBLE: begin
                if (!enable) begin
                    frame_preamble_ok = 1'b0;
                    bad_preamble_frames = bad_preamble_frames + 1;
                    $display("%t rgmii_phy %m: carrier ended inside the preamble", $realtime);
                    line = LINE_IDLE;
                    gap   = 1;
                end else if (received == 8'h55 && preamble_bytes < 7) begin
                    preamble_bytes = preamble_bytes + 1;
                end else if (received == 8'hD5 && preamble_bytes == 7) begin
                    crc           = 32'hFFFFFFFF;
                    frame_length = 16'd0;
                    frame_start  = 1'b1;
                    line         = LINE_FRAME;
                end else begin
                    frame_preamble_ok = 1'b0;
                    line              = LINE_DISCARD;
                end
                if (error)
                    frame_tx_error = 1'b1;
            end

            LINE_FRAME: begin
                if (enable) begin
                    frame_byte_valid = 1'b1;
                    frame_byte       = received;
                    frame_length     = frame_length + 16'd1;
                    crc               = crc_step(crc, received);
                    if (error)
                        frame_tx_error = 1'b1;
                end else begin
                    frame_end       = 1'b1;
                    frame_fcs_ok    = crc == CRC_RESIDUE;
                    frames_received = frames_received + 1;
                    if (crc != CRC_RESIDUE) begin
                        bad_fcs_frames = bad_fcs_frames + 1;
                        $display("%t rgmii_phy %m: bad FCS in a frame of %0d bytes", $realtime, frame_length);
                    end
                    if (frame_length < 16'(MIN_FRAME)) begin
                        short_frames = short_frames + 1;
                        $display("%t rgmii_phy %m: frame of %0d bytes", $realtime, frame_length);
                    end
                    if (frame_tx_error)
                        error_frames = error_frames + 1;
                    seen_frame = 1'b1;
                    gap        = 1;
                    line      = LINE_IDLE;
                end
            end

            default: begin
                if (!enable) begin
                    bad_preamble_frames = bad_preamble_frames + 1;
                    $display("%t rgmii_phy %m: frame with a bad preamble or SFD", $realtime);
                    seen_frame = 1'b1;
                    gap        = 1;
                    line      = LINE_IDLE;
                end
            end
        endcase
    end
    /* verilator lint_on BLKSEQ */

    // ------------------------------------------------------------------------
    // Receive direction: send buffer
    // ------------------------------------------------------------------------
    logic [7:0] buffer      [0:SEND_BUFFER_BYTES-1];
    logic       buffer_last [0:SEND_BUFFER_BYTES-1];
    int         buffer_write;
    int         buffer_read;
    int         frames_pushed;

    initial begin
        buffer_write  = 0;
        buffer_read   = 0;
        frames_pushed = 0;
        frames_sent   = 0;
    end

    assign send_ready = (buffer_write - buffer_read) < SEND_BUFFER_BYTES;

    always @(posedge rxc or negedge reset_n) begin
        if (!reset_n) begin
            buffer_write  <= 0;
            frames_pushed <= 0;
        end else if (send_valid && send_ready) begin
            buffer[buffer_write % SEND_BUFFER_BYTES]      <= send_byte;
            buffer_last[buffer_write % SEND_BUFFER_BYTES] <= send_last;
            buffer_write  <= buffer_write + 1;
            if (send_last)
                frames_pushed <= frames_pushed + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Receive direction: line
    // ------------------------------------------------------------------------
    // Data changes a quarter period before each RXC edge, so every edge sits
    // in the middle of its nibble.
    real        quarter_ps;
    int         rx_step;
    int         rx_gap;
    logic       rx_sending;
    logic [7:0] line_byte;
    logic       line_enable;

    initial begin
        quarter_ps  = 2000.0 / (1.0 + RX_PPM * 1.0e-6);
        rxc         = 1'b0;
        rxd         = 4'd0;
        rx_ctl      = 1'b0;
        rx_step     = 0;
        rx_gap      = RX_GAP_BYTES;
        rx_sending  = 1'b0;
        line_byte   = 8'd0;
        line_enable = 1'b0;
        forever begin
            // choose the byte for this clock period
            line_enable = 1'b0;
            line_byte   = 8'h00;
            if (!reset_n) begin
                rx_sending  = 1'b0;
                rx_gap      = RX_GAP_BYTES;
                buffer_read = 0;
                frames_sent = 0;
            end else if (rx_sending) begin
                line_enable = 1'b1;
                if (rx_step < 7) begin
                    line_byte = 8'h55;
                    rx_step   = rx_step + 1;
                end else if (rx_step == 7) begin
                    line_byte = 8'hD5;
                    rx_step   = 8;
                end else begin
                    line_byte = buffer[buffer_read % SEND_BUFFER_BYTES];
                    if (buffer_last[buffer_read % SEND_BUFFER_BYTES]) begin
                        rx_sending  = 1'b0;
                        rx_gap      = 0;
                        frames_sent = frames_sent + 1;
                    end
                    buffer_read = buffer_read + 1;
                end
            end else if (rx_gap < RX_GAP_BYTES) begin
                rx_gap = rx_gap + 1;
            end else if (frames_pushed > frames_sent) begin
                rx_sending = 1'b1;
                rx_step    = 0;
            end

            // drive both nibbles around the two edges
            /* verilator lint_off ZERODLY */
            rxd    = line_byte[3:0];
            rx_ctl = line_enable;
            #(quarter_ps);
            rxc = rx_clock_enable;
            #(quarter_ps);
            rxd    = line_byte[7:4];
            rx_ctl = line_enable;
            #(quarter_ps);
            rxc = 1'b0;
            #(quarter_ps);
            /* verilator lint_on ZERODLY */
        end
    end

endmodule
