// ============================================================================
// hlink_rx_deframe.sv : receive framing, CRC, checks, TS and CRD handling
// ============================================================================

module hlink_rx_deframe (
    input  logic        clk,
    input  logic        reset,

    input  logic [47:0] word,
    input  logic [3:0]  frame_code,
    input  logic        word_locked,
    input  logic        rx_locked,

    output logic        ts_good,
    output logic        crc_bad,
    output logic        rx_ready,
    output logic        rx_active,

    input  logic [15:0] completion_returned,
    input  logic [15:0] register_returned,
    output logic [15:0] request_granted,

    output logic        entry_write,
    output logic [99:0] entry_data,
    output logic        packet_commit,
    output logic        packet_rewind,
    input  logic        fifo_full,

    output logic        link_error,
    output logic [3:0]  link_error_cause
);

    localparam logic [3:0]  CODE_IDLE  = 4'b1000;
    localparam logic [3:0]  CODE_DATA  = 4'b1100;
    localparam logic [3:0]  CODE_START = 4'b1110;

    localparam logic [7:0]  TYPE_CPL = 8'h03;
    localparam logic [7:0]  TYPE_RWR = 8'h04;
    localparam logic [7:0]  TYPE_RRD = 8'h05;
    localparam logic [7:0]  TYPE_CRD = 8'h07;
    localparam logic [7:0]  TYPE_TS  = 8'hFF;

    localparam logic [15:0] COMPLETION_CREDITS = 16'd504;
    localparam logic [15:0] REGISTER_CREDITS   = 16'd8;

    localparam logic [3:0] CAUSE_CRC     = 4'h2;
    localparam logic [3:0] CAUSE_FRAMING = 4'h3;
    localparam logic [3:0] CAUSE_TYPE    = 4'h4;
    localparam logic [3:0] CAUSE_LENGTH  = 4'h5;
    localparam logic [3:0] CAUSE_CREDIT  = 4'h6;

    // ------------------------------------------------------------------------
    // Frame codes
    // ------------------------------------------------------------------------

    // The input word is held one cycle while the CRC unit computes its data
    // term, and the CRC start and advance flags are decoded a cycle early, so
    // the CRC state loop sees only registers.
    logic [47:0] word_q;
    logic [3:0]  code_q;
    logic        locked_q;
    logic        crc_start;
    logic        crc_advance;

    always_ff @(posedge clk) begin
        word_q <= word;
        code_q <= frame_code;
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            locked_q    <= 1'b0;
            crc_start   <= 1'b0;
            crc_advance <= 1'b0;
        end else begin
            locked_q    <= word_locked;
            crc_start   <= word_locked && frame_code == CODE_START;
            crc_advance <= word_locked && frame_code == CODE_DATA;
        end
    end

    logic is_start;
    logic is_data;
    logic is_idle;
    logic bad_code;

    assign is_start = locked_q && code_q == CODE_START;
    assign is_data  = locked_q && code_q == CODE_DATA;
    assign is_idle  = locked_q && code_q == CODE_IDLE;
    assign bad_code = locked_q && !(code_q == CODE_START || code_q == CODE_DATA
                                    || code_q == CODE_IDLE);

    // ------------------------------------------------------------------------
    // Packet state
    // ------------------------------------------------------------------------

    logic        in_packet;
    logic        packet_ts;
    logic        packet_crd;
    logic        packet_cpl;
    logic        packet_fifo;
    logic        packet_two_words;
    logic [2:0]  word_count;
    logic signed [11:0] cpl_bytes_left;
    logic        crc_residue_ok;
    logic [1:0]  ts_status;
    logic [15:0] crd_value;
    logic        peer_ready_seen;
    logic [3:0]  peer_locked_count;

    logic        packet_end;
    logic        length_ok;
    logic        start_type_ts;
    logic        start_type_crd;
    logic        start_type_cpl;
    logic        start_type_register;
    logic        start_type_valid;
    logic        may_activate;

    assign packet_end = in_packet && (is_start || is_idle || bad_code);

    assign start_type_ts       = (word_q[7:0] == TYPE_TS);
    assign start_type_crd      = (word_q[7:0] == TYPE_CRD);
    assign start_type_cpl      = (word_q[7:0] == TYPE_CPL);
    assign start_type_register = (word_q[7:0] == TYPE_RWR) || (word_q[7:0] == TYPE_RRD);
    assign start_type_valid    = start_type_crd || start_type_cpl || start_type_register;
    assign may_activate        = rx_active || (rx_locked && peer_ready_seen);

    // running CRC over whole words, checked against the residue at the end
    hlink_rx_crc crc (
        .clk        (clk),
        .word       (word),
        .start      (crc_start),
        .advance    (crc_advance),
        .residue_ok (crc_residue_ok)
    );

    // The length check is kept as a flag for the words seen so far, so the
    // end of a packet needs no arithmetic. cpl_bytes_left counts the bytes a
    // CPL still needs beyond the words already received.
    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            in_packet        <= 1'b0;
            packet_ts        <= 1'b0;
            packet_crd       <= 1'b0;
            packet_cpl       <= 1'b0;
            packet_fifo      <= 1'b0;
            packet_two_words <= 1'b0;
            word_count       <= '0;
            cpl_bytes_left   <= '0;
            length_ok        <= 1'b0;
            ts_status        <= '0;
            crd_value        <= '0;
        end else begin
            if (is_start) begin
                in_packet        <= 1'b1;
                packet_ts        <= start_type_ts;
                packet_crd       <= start_type_crd;
                packet_cpl       <= start_type_cpl;
                packet_fifo      <= (start_type_cpl || start_type_register) && may_activate;
                packet_two_words <= start_type_crd || start_type_register;
                word_count       <= 3'd1;
                cpl_bytes_left   <= 12'(word_q[42:33]) + 12'sd4;
                length_ok        <= 1'b0;
                crd_value        <= word_q[31:16];
            end else if (is_data && in_packet) begin
                if (word_count != 3'd7) word_count <= word_count + 3'd1;
                cpl_bytes_left <= (cpl_bytes_left > -12'sd6) ? cpl_bytes_left - 12'sd6 : cpl_bytes_left;
                if (packet_ts)             length_ok <= (word_count == 3'd4);
                else if (packet_two_words) length_ok <= (word_count == 3'd1);
                else if (packet_cpl)       length_ok <= (cpl_bytes_left >= 12'sd1)
                                                     && (cpl_bytes_left <= 12'sd6);
                if (word_count == 3'd4) ts_status <= word_q[1:0];
            end else if (is_idle || bad_code) begin
                in_packet <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // End of packet
    // ------------------------------------------------------------------------

    // Checks of a finished packet are registered once before they act.
    logic        end_valid;
    logic        end_crc_ok;
    logic        end_length_ok;
    logic        end_ts;
    logic        end_crd;
    logic        end_fifo;
    logic [1:0]  end_ts_status;
    logic [15:0] end_crd_value;
    logic        end_good;

    always_ff @(posedge clk) begin
        end_crc_ok    <= crc_residue_ok;
        end_length_ok <= length_ok;
        end_ts        <= packet_ts;
        end_crd       <= packet_crd;
        end_fifo      <= packet_fifo;
        end_ts_status <= ts_status;
        end_crd_value <= crd_value;
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) end_valid <= 1'b0;
        else       end_valid <= packet_end;
    end

    assign end_good = end_crc_ok && end_length_ok;

    // ------------------------------------------------------------------------
    // Training and credit updates
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            ts_good           <= 1'b0;
            crc_bad           <= 1'b0;
            peer_ready_seen   <= 1'b0;
            peer_locked_count <= '0;
            rx_ready          <= 1'b0;
            rx_active         <= 1'b0;
            request_granted   <= '0;
        end else begin
            ts_good <= 1'b0;
            crc_bad <= 1'b0;

            if (end_valid) begin
                crc_bad <= !end_crc_ok;
                if (end_good && end_ts) begin
                    ts_good <= 1'b1;
                    if (rx_locked && end_ts_status[0] && peer_locked_count != 4'd8)
                        peer_locked_count <= peer_locked_count + 4'd1;
                    if (rx_locked && end_ts_status[1])
                        peer_ready_seen <= 1'b1;
                end
                if (end_good && end_crd && rx_active)
                    request_granted <= end_crd_value;
            end

            rx_ready <= rx_locked && (peer_locked_count == 4'd8);

            if (is_start && !start_type_ts && start_type_valid && rx_locked && peer_ready_seen)
                rx_active <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // FIFO entries
    // ------------------------------------------------------------------------

    // An entry is written once it is known whether more words follow, so the
    // last flag is exact. Every packet starts a new entry. Bit 99 marks the
    // entries of a CPL, so the core side needs no type decode.
    logic [47:0] pending_word0;
    logic [47:0] pending_word1;
    logic        pending_second;
    logic        pending_first;
    logic        pending_cpl;
    logic        write_now;
    logic        write_last;

    assign write_now   = packet_fifo && ((is_data && in_packet && pending_second) || packet_end);
    assign write_last  = packet_end;

    always_ff @(posedge clk) begin
        if (is_start) begin
            pending_word0 <= word_q;
        end else if (is_data && in_packet) begin
            if (pending_second) pending_word0 <= word_q;
            else                pending_word1 <= word_q;
        end
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            pending_second <= 1'b0;
            pending_first  <= 1'b0;
            pending_cpl    <= 1'b0;
        end else if (is_start) begin
            pending_second <= 1'b0;
            pending_first  <= 1'b1;
            pending_cpl    <= start_type_cpl;
        end else if (is_data && in_packet) begin
            pending_second <= !pending_second;
            if (pending_second) pending_first <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        entry_data <= {pending_cpl, write_last, pending_first, pending_second, pending_word1,
                       pending_word0};
    end

    logic entry_cpl;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            entry_write   <= 1'b0;
            entry_cpl     <= 1'b0;
            packet_commit <= 1'b0;
            packet_rewind <= 1'b0;
        end else begin
            entry_write   <= write_now && !fifo_full;
            entry_cpl     <= pending_cpl;
            packet_commit <= end_valid && end_fifo && end_good;
            packet_rewind <= end_valid && end_fifo && !end_good;
        end
    end

    // ------------------------------------------------------------------------
    // Credit checks
    // ------------------------------------------------------------------------

    logic [15:0] completion_written;
    logic [15:0] register_received;
    logic [15:0] completion_outstanding;
    logic [15:0] register_outstanding;
    logic        fifo_overrun;
    logic        credit_exceeded;

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            completion_written     <= '0;
            register_received      <= '0;
            completion_outstanding <= '0;
            register_outstanding   <= '0;
            fifo_overrun           <= 1'b0;
            credit_exceeded        <= 1'b0;
        end else begin
            if (entry_write && entry_cpl)
                completion_written <= completion_written + 16'd1;
            if (is_start && start_type_register && may_activate)
                register_received <= register_received + 16'd1;
            completion_outstanding <= completion_written - completion_returned;
            register_outstanding   <= register_received - register_returned;
            fifo_overrun           <= write_now && fifo_full;
            credit_exceeded        <= (completion_outstanding > COMPLETION_CREDITS)
                                   || (register_outstanding > REGISTER_CREDITS);
        end
    end

    // ------------------------------------------------------------------------
    // Link errors
    // ------------------------------------------------------------------------

    // Errors count only once the receiver is locked. The first one is kept
    // until the domain is reset.
    logic       error_now;
    logic [3:0] error_cause_now;

    always_comb begin
        error_now       = 1'b1;
        error_cause_now = '0;
        if (bad_code || (is_data && !in_packet))
            error_cause_now = CAUSE_FRAMING;
        else if (end_valid && !end_crc_ok)
            error_cause_now = CAUSE_CRC;
        else if (end_valid && !end_length_ok)
            error_cause_now = CAUSE_LENGTH;
        else if (is_start && (rx_active ? !start_type_valid
                                         : !start_type_ts && !(start_type_valid && peer_ready_seen)))
            error_cause_now = CAUSE_TYPE;
        else if (fifo_overrun || credit_exceeded)
            error_cause_now = CAUSE_CREDIT;
        else
            error_now = 1'b0;
    end

    always_ff @(posedge clk or posedge reset) begin
        if (reset) begin
            link_error       <= 1'b0;
            link_error_cause <= '0;
        end else if (error_now && rx_locked && !link_error) begin
            link_error       <= 1'b1;
            link_error_cause <= error_cause_now;
        end
    end

endmodule
