// ============================================================================
// bridge_phy.sv : bridge side of the host link, for testbenches
// ============================================================================

`timescale 1ps / 1fs

module bridge_phy #(
    // signed skew of data lanes 0 to 11 against the centred position, lane i
    // in bits [16i+15:16i], positive is later
    parameter logic [12*16-1:0] LANE_SKEW_PS            = '0,
    parameter int               CLOCK_PPM               = 0,
    parameter int               REQUEST_CREDITS_INITIAL = 32,
    // receive eye, ps either side of every lane transition, 0 is off
    parameter int               EYE_CLOSURE_PS          = 0,
    parameter int               EYE_SEED                = 1,
    // forwarded clock jitter, ps peak to peak, 0 is off
    parameter int               CLOCK_JITTER_PS         = 0
) (
    input  logic        tb_clk,

    // link pins
    output logic        link_rx_clk_p,
    output logic        link_rx_frame_p,
    output logic [11:0] link_rx_data_p,
    input  logic        link_tx_clk_p,
    input  logic        link_tx_frame_p,
    input  logic [3:0]  link_tx_data_p,
    input  logic        link_reset_n,
    output logic        link_alert_n,

    // packets to the adapter, bytes with their CRC, on tb_clk
    input  logic        send_valid,
    output logic        send_ready,
    input  logic [7:0]  send_data,
    input  logic        send_last,

    // packets from the adapter, bytes with their CRC, on tb_clk
    output logic        recv_valid,
    input  logic        recv_ready,
    output logic [7:0]  recv_data,
    output logic        recv_last,
    output logic        recv_crc_ok,

    // controls
    input  logic        alert,
    input  logic        clock_stop,
    input  logic signed [31:0] ppm_adjust,
    input  logic        auto_request_credits,

    // status
    output logic        rx_locked,
    output logic        tx_active,
    output logic        rx_active,
    output logic        link_active,
    output logic [1:0]  adapter_flags,
    output logic [15:0] completion_credits_granted,
    output logic [15:0] register_credits_granted,
    output logic [15:0] request_credits_granted,
    output logic [15:0] crc_errors,
    output logic [15:0] framing_errors,
    output logic [15:0] dropped_packets
);

    localparam real NOMINAL_UI_PS = 1.0e6 / 600.0;
    localparam real BASE_DELAY_PS = 20000.0;

    localparam logic [3:0] CODE_IDLE  = 4'b1000;
    localparam logic [3:0] CODE_DATA  = 4'b1100;
    localparam logic [3:0] CODE_START = 4'b1110;

    // ------------------------------------------------------------------------
    // CRC
    // ------------------------------------------------------------------------

    function automatic logic [31:0] crc32_bytes(input logic [7:0] data [], input int count);
        logic [31:0] crc;
        crc = 32'hFFFFFFFF;
        for (int i = 0; i < count; i++) begin
            crc = crc ^ {24'b0, data[i]};
            for (int b = 0; b < 8; b++)
                crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : (crc >> 1);
        end
        return ~crc;
    endfunction

    // ------------------------------------------------------------------------
    // Queues between tb_clk and the link
    // ------------------------------------------------------------------------

    logic [7:0] send_bytes   [$];
    int         send_lengths [$];
    int         send_building;
    logic [7:0] recv_bytes   [$];
    logic       recv_lasts   [$];
    logic       recv_oks     [$];

    // packets waiting for the link, which the testbench reads to choose the next
    // completion only once the link is nearly free
    int         send_waiting;

    logic       recv_presented;
    logic       recv_inside;
    int         recv_dropped_packets;
    int         recv_cut_packets;

    logic       link_reset_seen;

    assign send_ready  = link_active;
    assign link_active = tx_active && rx_active;

    initial begin
        send_building        = 0;
        send_waiting         = 0;
        dropped_packets      = '0;
        recv_presented       = 1'b0;
        recv_inside          = 1'b0;
        recv_dropped_packets = 0;
        recv_cut_packets     = 0;
    end

    always @(posedge tb_clk) send_waiting <= send_lengths.size();

    always @(posedge tb_clk) begin
        if (send_valid && send_ready) begin
            send_bytes.push_back(send_data);
            send_building = send_building + 1;
            if (send_last) begin
                send_lengths.push_back(send_building);
                send_building = 0;
            end
        end
        if (recv_valid && recv_ready) begin
            recv_inside = !recv_lasts[0];
            void'(recv_bytes.pop_front());
            void'(recv_lasts.pop_front());
            void'(recv_oks.pop_front());
        end
    end

    always @(negedge tb_clk) begin
        recv_presented <= recv_bytes.size() != 0;
        recv_data      <= recv_bytes.size() != 0 ? recv_bytes[0] : 8'h00;
        recv_last      <= recv_bytes.size() != 0 ? recv_lasts[0] : 1'b0;
        recv_crc_ok    <= recv_bytes.size() != 0 ? recv_oks[0] : 1'b0;
    end

    // The byte on the output is withdrawn as soon as link_reset_n falls, not at
    // the next falling edge, because it belongs to a packet the link reset
    // discards. A consumer that drops its partial packet on a rising edge in
    // link reset would otherwise take that byte as the start of a new one.
    assign recv_valid = recv_presented && link_reset_n;

    assign link_alert_n = !alert;

    // ------------------------------------------------------------------------
    // Transmit word source
    // ------------------------------------------------------------------------

    logic [7:0]  tx_packet [];
    int          tx_packet_words;
    int          tx_word_index;
    int          ready_ts_sent;
    logic        tx_ready_flag;
    logic [15:0] request_credits_pending;
    logic [15:0] mrd_mwr_received;

    initial begin
        tx_packet_words         = 0;
        tx_word_index           = 0;
        ready_ts_sent           = 0;
        tx_active               = 1'b0;
        request_credits_granted = '0;
        mrd_mwr_received        = '0;
    end

    // CRC of the first count bytes, stored after them least significant first
    task automatic append_crc(input int count);
        logic [31:0] crc;
        crc = crc32_bytes(tx_packet, count);
        for (int b = 0; b < 4; b++) tx_packet[count + b] = crc[8*b +: 8];
    endtask

    task automatic load_ts(input logic [1:0] flags);
        tx_packet = new[30];
        for (int i = 0; i < 30; i++) tx_packet[i] = 8'h00;
        for (int i = 0; i < 6; i++) begin
            tx_packet[i]      = 8'hFF;
            tx_packet[6 + i]  = 8'h00;
            tx_packet[12 + i] = 8'hCC;
            tx_packet[18 + i] = 8'hAA;
        end
        tx_packet[24] = {6'b0, flags};
        tx_packet[25] = 8'h00;
        append_crc(26);
        tx_packet_words = 5;
        tx_word_index   = 0;
    endtask

    task automatic load_crd(input logic [15:0] granted);
        tx_packet = new[12];
        for (int i = 0; i < 12; i++) tx_packet[i] = 8'h00;
        tx_packet[0] = 8'h07;
        tx_packet[2] = granted[7:0];
        tx_packet[3] = granted[15:8];
        append_crc(8);
        tx_packet_words = 2;
        tx_word_index   = 0;
    endtask

    task automatic load_queued;
        int length;
        length = send_lengths.pop_front();
        tx_packet = new[((length + 5) / 6) * 6];
        for (int i = 0; i < tx_packet.size(); i++)
            tx_packet[i] = (i < length) ? send_bytes.pop_front() : 8'h00;
        tx_packet_words = tx_packet.size() / 6;
        tx_word_index   = 0;
    endtask

    // next 48-bit word and its frame code
    task automatic next_word(output logic [47:0] word, output logic [3:0] code);
        if (tx_word_index == tx_packet_words) begin
            tx_packet_words = 0;
            tx_word_index   = 0;
            if (!link_reset_n) begin
                // held in reset
            end else if (!tx_active) begin
                if (tx_ready_flag) begin
                    ready_ts_sent = ready_ts_sent + 1;
                    if (ready_ts_sent == 16) begin
                        tx_active = 1'b1;
                        request_credits_pending = 16'(REQUEST_CREDITS_INITIAL);
                    end
                end
                load_ts({tx_ready_flag, rx_locked});
            end else if (request_credits_pending != request_credits_granted) begin
                load_crd(request_credits_pending);
                request_credits_granted = request_credits_pending;
            end else if (send_lengths.size() != 0) begin
                load_queued();
            end
        end

        if (tx_packet_words == 0) begin
            word = '0;
            code = CODE_IDLE;
        end else begin
            for (int b = 0; b < 6; b++) word[8*b +: 8] = tx_packet[6 * tx_word_index + b];
            code = (tx_word_index == 0) ? CODE_START : CODE_DATA;
            tx_word_index = tx_word_index + 1;
        end
    endtask

    // ------------------------------------------------------------------------
    // Late framing
    // ------------------------------------------------------------------------

    // The frame lane stays low for framing_delay_ns after every release of
    // link_reset_n, as on a bridge that starts framing late after its reset.
    int      framing_delay_ns = 0;
    realtime framing_release_ps = 0.0;

    always @(posedge link_reset_n) framing_release_ps = $realtime;

    function automatic logic framing_held();
        return framing_delay_ns > 0 && link_reset_n
               && $realtime - framing_release_ps < framing_delay_ns * 1000.0;
    endfunction

    // ------------------------------------------------------------------------
    // Serializer
    // ------------------------------------------------------------------------

    // Data and frame change at each UI boundary and the clock half a UI
    // later, so the clock is centred in the eye. Every lane is then delayed by
    // BASE_DELAY_PS plus its own skew.
    logic [11:0] raw_data;
    logic        raw_frame;
    logic        raw_clock;
    real         ui_ps;

    initial begin
        logic [47:0] word;
        logic [3:0]  code;
        raw_data  = '0;
        raw_frame = 1'b0;
        raw_clock = 1'b0;
        forever begin
            ui_ps = NOMINAL_UI_PS * (1.0 + (CLOCK_PPM + ppm_adjust) * 1.0e-6);
            next_word(word, code);
            for (int u = 0; u < 4; u++) begin
                for (int lane = 0; lane < 12; lane++) raw_data[lane] = word[4*lane + 3 - u];
                raw_frame = framing_held() ? 1'b0 : code[3 - u];
                #(ui_ps / 2.0);
                if (!clock_stop) raw_clock = !raw_clock;
                #(ui_ps / 2.0);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lane timing and eye
    // ------------------------------------------------------------------------

    // Python may change these before training. Skews are against the
    // centred position, positive is later.
    logic [12*16-1:0] lane_skew_ps   = LANE_SKEW_PS;
    int               frame_skew_ps  = 0;
    int               clock_skew_ps  = 0;
    int               eye_closure_ps = EYE_CLOSURE_PS;
    int unsigned      eye_seed       = EYE_SEED;
    int               eye_moves [13];
    int               clock_jitter_ps = CLOCK_JITTER_PS;
    int               clock_moves     = 0;

    initial begin
        void'($value$plusargs("link_eye_ps=%d", eye_closure_ps));
        void'($value$plusargs("link_eye_seed=%d", eye_seed));
        void'($value$plusargs("link_jitter_ps=%d", clock_jitter_ps));
    end

    function automatic logic [31:0] xorshift32(input logic [31:0] state);
        logic [31:0] next;
        next = state ^ (state << 13);
        next = next ^ (next >> 17);
        next = next ^ (next << 5);
        return next;
    endfunction

    // Each output follows its raw signal through a queue of timed changes,
    // which behaves the same in every simulator and keeps short pulses.
    //
    // The eye moves every transition by the closure, earlier or later at
    // random, so a sample taken within the closure of the nominal transition
    // reads the old or the new bit with equal chance. The DELAYF model is a
    // transport delay, so the same holds at the IDDRX2F sampling edge whatever
    // tap a lane is set to.
    logic [12:0] delayed;

    for (genvar lane = 0; lane < 13; lane++) begin : lane_delays
        real         due_time [$];
        logic        due_value [$];
        real         last_due;
        event        changed;
        logic        raw_lane;
        logic [31:0] coin;
        int unsigned coin_seed;
        real         due;

        assign raw_lane = (lane == 12) ? raw_frame : raw_data[lane % 12];

        initial begin
            delayed[lane]   = 1'b0;
            eye_moves[lane] = 0;
            last_due        = 0.0;
            coin            = '0;
            coin_seed       = 0;
        end

        always @(raw_lane) begin
            due = $realtime + BASE_DELAY_PS
                + ((lane == 12) ? real'(frame_skew_ps)
                                : real'($signed(lane_skew_ps[16*(lane % 12) +: 16])));
            if (eye_closure_ps > 0) begin
                if (coin == 0 || coin_seed != eye_seed) begin
                    coin      = xorshift32(eye_seed * 32'd2654435761 + 32'(lane) * 32'd40503 + 32'd1);
                    coin      = (coin == 0) ? 32'd1 : coin;
                    coin_seed = eye_seed;
                end
                coin = xorshift32(coin);
                due  = due + (coin[31] ? real'(eye_closure_ps) : -real'(eye_closure_ps));
                eye_moves[lane] = eye_moves[lane] + 1;
            end

            // a skew changed at run time must not reorder the queue
            if (due < last_due) due = last_due;
            last_due = due;
            due_time.push_back(due);
            due_value.push_back(raw_lane);
            -> changed;
        end

        initial begin
            forever begin
                if (due_time.size() == 0) @(changed);
                #(due_time[0] - $realtime);
                delayed[lane] = due_value[0];
                void'(due_time.pop_front());
                void'(due_value.pop_front());
            end
        end
    end

    real  clock_due [$];
    logic clock_value [$];
    event clock_changed;

    real  clock_last_due = 0.0;
    real  clock_next_due;

    logic [31:0] clock_coin      = '0;
    int unsigned clock_coin_seed = 0;

    // Jitter moves every clock edge by half the peak-to-peak figure, earlier
    // or later at random, from a generator of its own (index 13), so the eye
    // of the data lanes keeps its draws when jitter is turned on.
    always @(raw_clock) begin
        clock_next_due = $realtime + BASE_DELAY_PS + real'(clock_skew_ps);
        if (clock_jitter_ps > 0) begin
            if (clock_coin == 0 || clock_coin_seed != eye_seed) begin
                clock_coin      = xorshift32(eye_seed * 32'd2654435761 + 32'd13 * 32'd40503 + 32'd1);
                clock_coin      = (clock_coin == 0) ? 32'd1 : clock_coin;
                clock_coin_seed = eye_seed;
            end
            clock_coin     = xorshift32(clock_coin);
            clock_next_due = clock_next_due
                           + (clock_coin[31] ? 0.5 : -0.5) * real'(clock_jitter_ps);
            clock_moves    = clock_moves + 1;
        end
        if (clock_next_due < clock_last_due) clock_next_due = clock_last_due;
        clock_last_due = clock_next_due;
        clock_due.push_back(clock_next_due);
        clock_value.push_back(raw_clock);
        -> clock_changed;
    end

    initial begin
        link_rx_clk_p = 1'b0;
        forever begin
            if (clock_due.size() == 0) @(clock_changed);
            #(clock_due[0] - $realtime);
            link_rx_clk_p = clock_value[0];
            void'(clock_due.pop_front());
            void'(clock_value.pop_front());
        end
    end

    assign link_rx_data_p  = delayed[11:0];
    assign link_rx_frame_p = delayed[12];

    // ------------------------------------------------------------------------
    // Receiver: sampling
    // ------------------------------------------------------------------------

    // The adapter's clock arrives edge aligned, so each lane is sampled a
    // quarter clock period after every clock edge.
    localparam int HISTORY = 4096;

    logic [4:0] sampled [HISTORY];
    longint     ui_count;

    initial ui_count = 0;

    always @(link_tx_clk_p) begin
        #(NOMINAL_UI_PS / 2.0);
        sampled[ui_count % HISTORY] = {link_tx_frame_p, link_tx_data_p};
        ui_count = ui_count + 1;
        receive_ui(ui_count - 1);
    end

    function automatic logic lane_bit(input int lane, input longint ui);
        return sampled[ui % HISTORY][lane];
    endfunction

    // ------------------------------------------------------------------------
    // Receiver: word lock, deskew and packets
    // ------------------------------------------------------------------------

    // Words are decoded 28 UI behind the newest sample, so a data lane may
    // lead the frame lane by 7 UI or lag it by 8 and still fit the window.
    localparam int DECODE_LAG = 28;
    localparam logic [15:0] TS_PATTERN = 16'hF0CA;

    int          phase_run [4];
    int          phase;
    logic        word_locked;
    logic        lanes_aligned;
    int          lane_offset [4];
    logic [15:0] offset_candidates [4];
    int          aligned_ts;
    int          good_ts;
    int          locked_ts_seen;
    logic        peer_ready_seen;
    logic        in_packet;
    logic [7:0]  packet_bytes [$];

    task automatic reset_receiver;
        for (int p = 0; p < 4; p++) phase_run[p] = 0;
        phase           = 0;
        word_locked     = 1'b0;
        lanes_aligned   = 1'b0;
        aligned_ts      = 0;
        good_ts         = 0;
        locked_ts_seen  = 0;
        peer_ready_seen = 1'b0;
        in_packet       = 1'b0;
        rx_locked       = 1'b0;
        rx_active       = 1'b0;
        adapter_flags   = 2'b00;
        packet_bytes.delete();
        for (int l = 0; l < 4; l++) begin
            lane_offset[l]       = 0;
            offset_candidates[l] = '1;
        end
    endtask

    initial begin
        reset_receiver();
        crc_errors                 = '0;
        framing_errors             = '0;
        completion_credits_granted = '0;
        register_credits_granted   = '0;
        request_credits_pending    = '0;
        tx_ready_flag              = 1'b0;
        link_reset_seen            = 1'b0;
    end

    // link reset clears both directions and every queue
    always @(link_reset_n) begin
        if (!link_reset_n) begin
            // adapter packets lost, on the wire or queued
            if (in_packet && rx_active) recv_dropped_packets = recv_dropped_packets + 1;
            foreach (recv_lasts[i])
                if (recv_lasts[i]) recv_dropped_packets = recv_dropped_packets + 1;
            if (recv_inside) recv_cut_packets = recv_cut_packets + 1;

            reset_receiver();
            tx_active                  = 1'b0;
            ready_ts_sent              = 0;
            tx_ready_flag              = 1'b0;
            request_credits_granted    = '0;
            request_credits_pending    = '0;
            mrd_mwr_received           = '0;
            completion_credits_granted = '0;
            register_credits_granted   = '0;

            dropped_packets = dropped_packets + 16'(send_lengths.size());
            send_bytes.delete();
            send_lengths.delete();
            send_building = 0;

            recv_bytes.delete();
            recv_lasts.delete();
            recv_oks.delete();
            recv_inside     = 1'b0;
            link_reset_seen = 1'b1;
        end
    end

    function automatic logic code_valid(input logic [3:0] code);
        return code == CODE_IDLE || code == CODE_DATA || code == CODE_START;
    endfunction

    function automatic logic [3:0] frame_code_at(input longint ui);
        return {lane_bit(4, ui), lane_bit(4, ui + 1), lane_bit(4, ui + 2), lane_bit(4, ui + 3)};
    endfunction

    task automatic receive_ui(input longint newest);
        longint start;
        logic [3:0] code;

        if (!link_reset_n) return;

        // word lock over the four phases
        if (!word_locked) begin
            if (newest < 3) return;
            start = newest - 3;
            code  = frame_code_at(start);
            if (code_valid(code)) phase_run[start % 4] = phase_run[start % 4] + 1;
            else                  phase_run[start % 4] = 0;
            if (phase_run[start % 4] == 64) begin
                phase       = int'(start % 4);
                word_locked = 1'b1;
            end
            return;
        end

        if (newest < DECODE_LAG + 3 || (newest - 3) % 4 != phase) return;
        start = newest - 3 - DECODE_LAG;
        code  = frame_code_at(start);
        if (!code_valid(code)) begin
            framing_errors = framing_errors + 16'd1;
            if (!rx_locked) reset_receiver();
            return;
        end

        if (!lanes_aligned) align_lanes(start, code);
        else                decode_word(start, code);
    endtask

    // deskew: one fixed offset per lane over 4 consecutive TS
    task automatic align_lanes(input longint start, input logic [3:0] code);
        logic [15:0] window;
        logic [15:0] found;
        if (code != CODE_START) return;
        for (int l = 0; l < 4; l++) begin
            found = '0;
            for (int d = -7; d <= 8; d++) begin
                for (int k = 0; k < 16; k++)
                    window[15 - k] = lane_bit(l, start + d + k);
                found[d + 7] = (window == TS_PATTERN);
            end
            offset_candidates[l] = offset_candidates[l] & found;
        end
        aligned_ts = aligned_ts + 1;
        if (aligned_ts == 4) begin
            lanes_aligned = 1'b1;
            for (int l = 0; l < 4; l++) begin
                if (offset_candidates[l] == '0) lanes_aligned = 1'b0;
                for (int d = 15; d >= 0; d--)
                    if (offset_candidates[l][d]) lane_offset[l] = d - 7;
            end
            if (!lanes_aligned) begin
                aligned_ts = 0;
                for (int l = 0; l < 4; l++) offset_candidates[l] = '1;
            end
        end
    endtask

    // lane l carries word bits [4l+3:4l]; sampled bit l is link_tx_data_p[l]
    task automatic decode_word(input longint start, input logic [3:0] code);
        logic [15:0] word;
        for (int l = 0; l < 4; l++)
            for (int u = 0; u < 4; u++)
                word[4*l + 3 - u] = sampled[(start + lane_offset[l] + u) % HISTORY][l];

        if (in_packet && code != CODE_DATA) finish_packet();
        if (code == CODE_START) begin
            in_packet = 1'b1;
            packet_bytes.delete();
        end else if (code == CODE_DATA && !in_packet) begin
            framing_errors = framing_errors + 16'd1;
        end
        if (in_packet) begin
            packet_bytes.push_back(word[7:0]);
            packet_bytes.push_back(word[15:8]);
        end
    endtask

    task automatic finish_packet;
        logic [7:0]  bytes [];
        logic [31:0] crc_stored;
        logic        crc_good;
        logic [7:0]  status;
        int          n;

        in_packet = 1'b0;
        n = packet_bytes.size();
        bytes = new[n];
        for (int i = 0; i < n; i++) bytes[i] = packet_bytes[i];
        crc_good = 1'b0;
        if (n >= 6) begin
            crc_stored = {bytes[n-1], bytes[n-2], bytes[n-3], bytes[n-4]};
            crc_good   = (crc32_bytes(bytes, n - 4) == crc_stored);
        end
        if (!crc_good) begin
            crc_errors = crc_errors + 16'd1;
            if (!rx_locked) good_ts = 0;
        end

        if (n >= 1 && bytes[0] == 8'hFF) begin
            if (rx_active) begin
                framing_errors = framing_errors + 16'd1;
            end else if (crc_good && n == 14) begin
                if (!rx_locked) begin
                    good_ts = good_ts + 1;
                    if (good_ts == 16) rx_locked = 1'b1;
                end else begin
                    status = bytes[8];
                    adapter_flags = status[1:0];
                    if (status[0] && locked_ts_seen < 8) locked_ts_seen = locked_ts_seen + 1;
                    if (status[1]) peer_ready_seen = 1'b1;
                end
                tx_ready_flag = rx_locked && locked_ts_seen >= 8;
            end
            return;
        end

        if (!rx_active && rx_locked && peer_ready_seen) rx_active = 1'b1;
        if (!rx_active) return;

        // credit updates and automatic request credits
        if (crc_good && n == 10 && bytes[0] == 8'h07) begin
            completion_credits_granted = {bytes[3], bytes[2]};
            register_credits_granted   = {bytes[5], bytes[4]};
        end
        if (crc_good && (bytes[0] == 8'h01 || bytes[0] == 8'h02)) begin
            mrd_mwr_received = mrd_mwr_received + 16'd1;
            if (auto_request_credits)
                request_credits_pending = request_credits_pending + 16'd1;
        end

        for (int i = 0; i < n; i++) begin
            recv_bytes.push_back(bytes[i]);
            recv_lasts.push_back(i == n - 1);
            recv_oks.push_back(crc_good);
        end
    endtask

endmodule
