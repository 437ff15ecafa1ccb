// ============================================================================
// xport_mac_tx.sv : gigabit MAC transmitter, one byte per eth_tx_clk
// ============================================================================

module xport_mac_tx (
    input  logic         clk,
    input  logic         reset,

    // frame FIFO read side
    input  logic         frame_available,
    input  logic         frame_behind,
    input  logic         filling,
    output logic         frame_take,
    output logic         read_start,
    output logic         read_advance,
    input  logic [132:0] read_beat,
    output logic         frame_sent,

    // to the RGMII cells
    output logic [7:0]   tx_data,
    output logic         tx_enable
);

    localparam int MIN_FRAME    = 60;
    localparam int GAP_LAST     = 11;
    localparam int QUIET_CYCLES = 4096;
    localparam int HOLD_CYCLES  = 6464;

    typedef enum logic [2:0] {
        IDLE,
        PREAMBLE,
        DATA,
        PAD,
        FCS
    } state_t;

    typedef enum logic [1:0] {
        TOKEN_IDLE,
        TOKEN_PREAMBLE,
        TOKEN_DATA,
        TOKEN_FCS
    } token_t;

    state_t       state;
    logic [3:0]   gap;
    logic [2:0]   step;
    logic [12:0]  frame_bytes;
    logic [127:0] beat_data;
    logic [3:0]   beat_end;
    logic         beat_last;
    logic [3:0]   byte_index;

    logic         beat_done;
    logic         start;
    logic         load_beat;
    logic [12:0]  quiet_count;
    logic [12:0]  hold_count;
    logic         wire_quiet;
    logic         hold;
    logic         held;

    // ------------------------------------------------------------------------
    // Start-up reserve
    // ------------------------------------------------------------------------
    // After 32.8 us without a frame, a whole frame waits while the frame
    // behind it is still being written and the FIFO is not nearly full, for
    // at most 51.7 us. The ROB retires in order, so the wire would otherwise
    // idle after the first frame while the port fills its read window. The
    // hold is registered before the start decision, because the frame count's
    // subtraction and the hold did not fit one cycle in front of the RAM's
    // read enable. It acts one cycle late, so a wait ends one cycle after its
    // condition, and a frame whole in the very cycle the hold first applies
    // starts at once.
    assign wire_quiet = quiet_count == 13'(QUIET_CYCLES);
    assign hold       = wire_quiet && filling && !frame_behind && hold_count != 13'(HOLD_CYCLES);

    always_ff @(posedge clk or posedge reset) begin
        if (reset)
            held <= 1'b0;
        else
            held <= hold;
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            quiet_count <= 13'(QUIET_CYCLES);
            hold_count  <= 13'd0;
        end else begin
            if (state != IDLE)
                quiet_count <= 13'd0;
            else if (!wire_quiet)
                quiet_count <= quiet_count + 13'd1;

            if (state != IDLE || !frame_available || !wire_quiet)
                hold_count <= 13'd0;
            else if (held)
                hold_count <= hold_count + 13'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Byte sequence
    // ------------------------------------------------------------------------
    // A frame starts only when it is whole in the FIFO, so the beats behind
    // the first one are always there, and the FIFO reads one beat ahead. The
    // next beat arrives two cycles after a beat is taken, which every beat
    // but the last covers because it holds 14 or 16 bytes.
    assign beat_done  = byte_index == beat_end;
    assign start      = state == IDLE && gap == 4'(GAP_LAST) && frame_available && !held;
    assign load_beat  = (state == PREAMBLE && step == 3'd7) || (state == DATA && beat_done && !beat_last);
    assign frame_take   = start;
    assign read_start   = start;
    assign read_advance = load_beat;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            state       <= IDLE;
            gap         <= 4'(GAP_LAST);
            step        <= 3'd0;
            frame_bytes <= 13'd0;
            byte_index  <= 4'd0;
            beat_end    <= 4'd0;
            beat_last   <= 1'b0;
            frame_sent  <= 1'b0;
        end else begin
            frame_sent <= 1'b0;
            case (state)
                IDLE: begin
                    if (gap != 4'(GAP_LAST))
                        gap <= gap + 4'd1;
                    if (start) begin
                        state <= PREAMBLE;
                        step  <= 3'd0;
                    end
                end

                PREAMBLE: begin
                    step <= step + 3'd1;
                    if (step == 3'd7) begin
                        state       <= DATA;
                        frame_bytes <= 13'd0;
                    end
                end

                DATA: begin
                    frame_bytes <= frame_bytes + 13'd1;
                    if (beat_done && beat_last) begin
                        if (frame_bytes < 13'(MIN_FRAME - 1))
                            state <= PAD;
                        else
                            state <= FCS;
                    end
                end

                PAD: begin
                    frame_bytes <= frame_bytes + 13'd1;
                    if (frame_bytes == 13'(MIN_FRAME - 1))
                        state <= FCS;
                end

                FCS: begin
                    step <= step + 3'd1;
                    if (step[1:0] == 2'd3) begin
                        state      <= IDLE;
                        gap        <= 4'd0;
                        frame_sent <= 1'b1;
                    end
                end

                default: state <= IDLE;
            endcase

            if (load_beat) begin
                byte_index <= 4'd0;
                beat_end   <= read_beat[131:128];
                beat_last  <= read_beat[132];
            end else if (state == DATA) begin
                byte_index <= byte_index + 4'd1;
            end

            if (state == DATA && beat_done && beat_last)
                step <= 3'd0;
        end
    end

    always_ff @(posedge clk)
        if (load_beat)
            beat_data <= read_beat[127:0];

    // ------------------------------------------------------------------------
    // Token stage
    // ------------------------------------------------------------------------
    token_t     token;
    logic [7:0] token_byte;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            token      <= TOKEN_IDLE;
            token_byte <= 8'd0;
        end else begin
            case (state)
                PREAMBLE: begin
                    token      <= TOKEN_PREAMBLE;
                    token_byte <= (step == 3'd7) ? 8'hD5 : 8'h55;
                end
                DATA: begin
                    token      <= TOKEN_DATA;
                    token_byte <= beat_data[8*byte_index +: 8];
                end
                PAD: begin
                    token      <= TOKEN_DATA;
                    token_byte <= 8'h00;
                end
                FCS: begin
                    token      <= TOKEN_FCS;
                    token_byte <= 8'h00;
                end
                default: begin
                    token      <= TOKEN_IDLE;
                    token_byte <= 8'h00;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // FCS and output register
    // ------------------------------------------------------------------------
    logic [31:0] crc;
    logic [31:0] crc_next;

    xport_crc32 crc_step (
        .crc_in  (crc),
        .data    (token_byte),
        .crc_out (crc_next)
    );

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            crc       <= 32'hFFFFFFFF;
            tx_data   <= 8'd0;
            tx_enable <= 1'b0;
        end else begin
            tx_enable <= token != TOKEN_IDLE;
            case (token)
                TOKEN_DATA: begin
                    tx_data <= token_byte;
                    crc     <= crc_next;
                end
                TOKEN_FCS: begin
                    tx_data <= ~crc[7:0];
                    crc     <= {8'hFF, crc[31:8]};
                end
                TOKEN_PREAMBLE: begin
                    tx_data <= token_byte;
                    crc     <= 32'hFFFFFFFF;
                end
                default: begin
                    tx_data <= 8'd0;
                    crc     <= 32'hFFFFFFFF;
                end
            endcase
        end
    end

endmodule
