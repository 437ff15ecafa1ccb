// ============================================================================
// tb_top.sv : top-level harness of rnic_top
// ============================================================================

`timescale 1ps / 1fs

module tb_top #(
    // clock offsets, each clock with its own
    parameter real REF_PPM          = 100.0,
    parameter real REF_WANDER_PPM   = 60.0,
    parameter real REF_WANDER_US    = 37.0,
    parameter int  LINK_PPM         = -120,
    parameter real LINK_WANDER_PPM  = 80.0,
    parameter real LINK_WANDER_US   = 23.0,
    parameter real RXC0_PPM         = 150.0,
    parameter real RXC1_PPM         = -150.0,
    parameter real RXC2_PPM         = 100.0,
    parameter real RXC3_PPM         = -60.0,

    // data lane skew against the frame lane, lane i in [16i+15:16i]; lanes 4,
    // 7 and 10 are more than a UI off
    parameter logic [12*16-1:0] LANE_SKEW_PS = {
        16'sd150,  16'sd5100, 16'sd60,   16'sd180,  -16'sd3400, 16'sd60,
        -16'sd120, 16'sd2200, -16'sd40,  16'sd90,   -16'sd200,  16'sd150
    }
) (
    // driven by the testbench, zero is normal operation
    input  logic               reset_n,
    input  logic               link_alert,
    input  logic               link_clock_stop,
    input  logic               link_manual_credits,
    input  logic signed [31:0] link_ppm_offset,
    input  logic [3:0]         rxc_stop
);

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    logic clk_ref;
    logic tb_clk;

    tb_clock #(
        .FREQUENCY_MHZ (25.0),
        .OFFSET_PPM    (REF_PPM),
        .WANDER_PPM    (REF_WANDER_PPM),
        .WANDER_US     (REF_WANDER_US)
    ) ref_clock (
        .enable (1'b1),
        .clk    (clk_ref)
    );

    // Packets pass between Python and the bridge model one byte per tb_clk,
    // so it runs above the 900 MB/s of the receive link.
    tb_clock #(
        .FREQUENCY_MHZ (1000.0)
    ) packet_clock (
        .enable (1'b1),
        .clk    (tb_clk)
    );

    // The forwarded link clock wanders around its offset.
    logic signed [31:0] link_ppm;
    real                link_phase;

    initial begin
        link_ppm   = 0;
        link_phase = 0.0;
        forever begin
            #(100ns);
            link_phase = link_phase + 0.1 / LINK_WANDER_US;
            if (link_phase >= 1.0) link_phase = link_phase - 1.0;
            link_ppm = link_ppm_offset + 32'(int'(LINK_WANDER_PPM * ((link_phase < 0.5)
                                                  ? (4.0 * link_phase - 1.0)
                                                  : (3.0 - 4.0 * link_phase))));
        end
    end

    // ------------------------------------------------------------------------
    // Adapter
    // ------------------------------------------------------------------------
    logic [3:0]  led_n;
    logic        link_rx_clk_p;
    logic        link_rx_frame_p;
    logic [11:0] link_rx_data_p;
    logic        link_tx_clk_p;
    logic        link_tx_frame_p;
    logic [3:0]  link_tx_data_p;
    logic        link_reset_n;
    logic        link_alert_n;
    logic [3:0]  eth_txc;
    logic [3:0]  eth_tx_ctl;
    logic [15:0] eth_txd;
    logic [3:0]  eth_rxc;
    logic [3:0]  eth_rx_ctl;
    logic [15:0] eth_rxd;
    logic [1:0]  eth_mdc;
    wire  [1:0]  eth_mdio;
    logic [3:0]  eth_reset_n;
    logic [3:0]  eth_int_n;
    logic        flash_cs_n;
    wire  [3:0]  flash_dq;

    assign eth_int_n = 4'hF;

    // board pull-ups on the open-drain and idle-high lines; no PHY answers on MDIO
    pullup (eth_mdio[0]);
    pullup (eth_mdio[1]);
    pullup (flash_dq[0]);
    pullup (flash_dq[1]);
    pullup (flash_dq[2]);
    pullup (flash_dq[3]);

    rnic_top dut (
        .clk_ref         (clk_ref),
        .reset_n         (reset_n),
        .led_n           (led_n),
        .link_rx_clk_p   (link_rx_clk_p),
        .link_rx_frame_p (link_rx_frame_p),
        .link_rx_data_p  (link_rx_data_p),
        .link_tx_clk_p   (link_tx_clk_p),
        .link_tx_frame_p (link_tx_frame_p),
        .link_tx_data_p  (link_tx_data_p),
        .link_reset_n    (link_reset_n),
        .link_alert_n    (link_alert_n),
        .eth_txc         (eth_txc),
        .eth_tx_ctl      (eth_tx_ctl),
        .eth_txd         (eth_txd),
        .eth_rxc         (eth_rxc),
        .eth_rx_ctl      (eth_rx_ctl),
        .eth_rxd         (eth_rxd),
        .eth_mdc         (eth_mdc),
        .eth_mdio        (eth_mdio),
        .eth_reset_n     (eth_reset_n),
        .eth_int_n       (eth_int_n),
        .flash_cs_n      (flash_cs_n),
        .flash_dq        (flash_dq)
    );

    // The flash clock leaves through USRMCLK, which has no fabric output, so it
    // is taken from inside the cell. Builds without that hierarchy (the netlist,
    // the stand-in) define TB_NO_FLASH and leave the flash pins to the pull-ups.
`ifndef TB_NO_FLASH
    spi_flash flash (
        .sck  (dut.management.flash_clock_pad.mclk),
        .cs_n (flash_cs_n),
        .dq   (flash_dq)
    );
`endif

    // ------------------------------------------------------------------------
    // Bridge
    // ------------------------------------------------------------------------
    logic       bridge_send_valid;
    logic       bridge_send_ready;
    logic [7:0] bridge_send_data;
    logic       bridge_send_last;
    logic       bridge_recv_valid;
    logic [7:0] bridge_recv_data;
    logic       bridge_recv_last;
    logic       bridge_recv_crc_ok;

    bridge_phy #(
        .LANE_SKEW_PS (LANE_SKEW_PS),
        .CLOCK_PPM    (LINK_PPM)
    ) bridge (
        .tb_clk                     (tb_clk),
        .link_rx_clk_p              (link_rx_clk_p),
        .link_rx_frame_p            (link_rx_frame_p),
        .link_rx_data_p             (link_rx_data_p),
        .link_tx_clk_p              (link_tx_clk_p),
        .link_tx_frame_p            (link_tx_frame_p),
        .link_tx_data_p             (link_tx_data_p),
        .link_reset_n               (link_reset_n),
        .link_alert_n               (link_alert_n),
        .send_valid                 (bridge_send_valid),
        .send_ready                 (bridge_send_ready),
        .send_data                  (bridge_send_data),
        .send_last                  (bridge_send_last),
        .recv_valid                 (bridge_recv_valid),
        .recv_ready                 (1'b1),
        .recv_data                  (bridge_recv_data),
        .recv_last                  (bridge_recv_last),
        .recv_crc_ok                (bridge_recv_crc_ok),
        .alert                      (link_alert),
        .clock_stop                 (link_clock_stop),
        .ppm_adjust                 (link_ppm),
        .auto_request_credits       (!link_manual_credits),
        .rx_locked                  (),
        .tx_active                  (),
        .rx_active                  (),
        .link_active                (),
        .adapter_flags              (),
        .completion_credits_granted (),
        .register_credits_granted   (),
        .request_credits_granted    (),
        .crc_errors                 (),
        .framing_errors             (),
        .dropped_packets            ()
    );

    tb_packet_source #(
        .LINES   (4096),
        .RECORDS (2048)
    ) link_source (
        .clk    (tb_clk),
        .enable (bridge_send_ready),
        .valid  (bridge_send_valid),
        .ready  (bridge_send_ready),
        .data   (bridge_send_data),
        .last   (bridge_send_last)
    );

    tb_packet_sink #(
        .LINES   (2048),
        .RECORDS (1024)
    ) link_sink (
        .clk        (tb_clk),
        .clear      (!link_reset_n),
        .byte_valid (bridge_recv_valid),
        .byte_data  (bridge_recv_data),
        .record_end (bridge_recv_valid && bridge_recv_last),
        .flags      ({31'd0, bridge_recv_crc_ok})
    );

    // ------------------------------------------------------------------------
    // Ethernet PHYs
    // ------------------------------------------------------------------------
    localparam real RXC_PPM [4] = '{RXC0_PPM, RXC1_PPM, RXC2_PPM, RXC3_PPM};

    for (genvar p = 0; p < 4; p++) begin : phy
        logic        sample_clk;
        logic        frame_byte_valid;
        logic [7:0]  frame_byte;
        logic        frame_start;
        logic        frame_end;
        logic [15:0] frame_gap_bytes;
        logic        frame_fcs_ok;
        logic        frame_preamble_ok;
        logic        frame_tx_error;
        logic        send_valid;
        logic        send_ready;
        logic [7:0]  send_byte;
        logic        send_last;

        rgmii_phy #(
            .RX_PPM (RXC_PPM[p])
        ) model (
            .reset_n             (eth_reset_n[p]),
            .txc                 (eth_txc[p]),
            .tx_ctl              (eth_tx_ctl[p]),
            .txd                 (eth_txd[4*p +: 4]),
            .rxc                 (eth_rxc[p]),
            .rx_ctl              (eth_rx_ctl[p]),
            .rxd                 (eth_rxd[4*p +: 4]),
            .tx_sample_clk       (sample_clk),
            .frame_byte_valid    (frame_byte_valid),
            .frame_byte          (frame_byte),
            .frame_start         (frame_start),
            .frame_end           (frame_end),
            .frame_length        (),
            .frame_fcs_ok        (frame_fcs_ok),
            .frame_preamble_ok   (frame_preamble_ok),
            .frame_tx_error      (frame_tx_error),
            .frame_gap_bytes     (frame_gap_bytes),
            .frames_received     (),
            .bad_fcs_frames      (),
            .bad_preamble_frames (),
            .short_gap_frames    (),
            .short_frames        (),
            .error_frames        (),
            .rx_clock_enable     (!rxc_stop[p]),
            .send_valid          (send_valid),
            .send_byte           (send_byte),
            .send_last           (send_last),
            .send_ready          (send_ready),
            .frames_sent         ()
        );

        tb_packet_sink #(
            .LINES   (1024),
            .RECORDS (256)
        ) frames (
            .clk        (sample_clk),
            .clear      (frame_start),
            .byte_valid (frame_byte_valid),
            .byte_data  (frame_byte),
            .record_end (frame_end),
            .flags      ({13'd0, frame_tx_error, frame_preamble_ok, frame_fcs_ok,
                          frame_gap_bytes})
        );

        tb_packet_source #(
            .LINES   (256),
            .RECORDS (128)
        ) acks (
            .clk    (eth_rxc[p]),
            .enable (1'b1),
            .valid  (send_valid),
            .ready  (send_ready),
            .data   (send_byte),
            .last   (send_last)
        );
    end

    // ------------------------------------------------------------------------
    // Descriptor unit probes
    // ------------------------------------------------------------------------
    // Each event of a port's descriptor engine bumps its own count and records the core
    // cycle and the queue, so a test can place an ACK or a NAK a chosen number of cycles
    // after it. The netlist and the stand-in have no such hierarchy and define TB_NO_PROBES.
    logic [31:0] core_cycle;

`ifndef TB_NO_PROBES
    always_ff @(posedge dut.core_clk) core_cycle <= core_cycle + 32'd1;
    initial core_cycle = 32'd0;

    for (genvar p = 0; p < 4; p++) begin : probe
        logic [31:0] requests,  request_cycle;
        logic [3:0]  request_queue;
        logic [7:0]  request_psn;
        logic [31:0] judges,    judge_cycle;
        logic [3:0]  judge_queue;
        logic [6:0]  judge_frames;
        logic [31:0] unfit,     unfit_cycle;
        logic [3:0]  unfit_queue;
        logic [31:0] restores,  restore_cycle;
        logic [3:0]  restore_queue;
        logic [31:0] parks,     park_cycle;
        logic [15:0] parked;
        logic [31:0] reports,   report_cycle;
        logic [3:0]  report_queue;
        logic [31:0] commands,  command_cycle;
        logic [3:0]  command_queue;
        logic [27:0] command_length;
        logic [31:0] fillers,   filler_cycle;
        logic [3:0]  filler_queue;
        logic        filler_cancel;
        logic [31:0] expiries,  expiry_cycle;
        logic [3:0]  expiry_queue;
        logic [31:0] starts,    start_cycle;
        logic [3:0]  start_queue;
        logic [31:0] full_restores, full_restore_cycle;
        logic [3:0]  full_restore_queue;
        logic [31:0] full_starts,   full_start_cycle;
        logic [3:0]  full_start_queue;
        logic [15:0] timer_before;
        logic        count_wrapped;
        logic [2:0]  count_path;
        logic [3:0]  count_queue;
        logic [5:0]  count_state;
        logic [6:0]  count_before, count_after;
        logic [31:0] count_cycle;

        wire        clk         = dut.ports[p].engine.desc_unit.engine.clk;
        wire        in_reset    = dut.ports[p].engine.desc_unit.engine.reset;
        wire [5:0]  state       = dut.ports[p].engine.desc_unit.engine.state;
        wire [3:0]  queue       = dut.ports[p].engine.desc_unit.engine.queue;
        wire        link_down   = dut.ports[p].engine.desc_unit.engine.link_down;
        wire        row_write   = dut.ports[p].engine.desc_unit.engine.row_write;
        wire [6:0]  c_frames    = dut.ports[p].engine.desc_unit.engine.c_frames;
        wire [6:0]  n_frames    = dut.ports[p].engine.desc_unit.engine.n_frames;
        wire        filler_drop = dut.ports[p].engine.desc_unit.engine.filler_drop;
        wire        cancel      = dut.ports[p].engine.desc_unit.engine.filler_cancel;
        wire        responded   = dut.ports[p].engine.desc_unit.engine.frame_filler &&
                                  dut.ports[p].engine.desc_unit.engine.frame_cancelled;
        wire        fits        = dut.ports[p].engine.desc_unit.engine.replay.restore_fits;
        wire        stopped     = dut.ports[p].engine.desc_unit.engine.replay.queue_stopped;
        wire        restore_ok  = dut.ports[p].engine.desc_unit.engine.restore_ok;
        wire [15:0] park_flags  = dut.ports[p].engine.desc_unit.engine.replay_parked;
        wire        replay_in   = dut.ports[p].engine.desc_unit.engine.replay_valid;
        wire [3:0]  replay_q    = dut.ports[p].engine.desc_unit.engine.replay_queue;
        wire [7:0]  replay_psn  = dut.ports[p].engine.desc_unit.engine.replay_psn;
        wire        command     = dut.ports[p].engine.desc_unit.engine.segment_valid &&
                                  dut.ports[p].engine.desc_unit.engine.segment_ready;
        wire [3:0]  command_q   = dut.ports[p].engine.desc_unit.engine.segment_queue;
        wire [27:0] command_len = dut.ports[p].engine.desc_unit.engine.segment_length;
        wire        start_taken = dut.ports[p].engine.desc_unit.engine.start_ready;
        wire [3:0]  start_q     = dut.ports[p].engine.desc_unit.engine.job_queue;
        wire [4:0]  ring_count  = dut.ports[p].engine.desc_unit.engine.c_ring_count;
        wire [3:0]  behind      = dut.ports[p].engine.desc_unit.engine.c_behind;
        wire [3:0]  span_behind = dut.ports[p].engine.desc_unit.engine.restore_behind;
        wire        in_request  = dut.ports[p].engine.desc_unit.engine.c_flags[0];
        wire        header      = dut.ports[p].engine.desc_unit.engine.judged_header;

        wire [15:0] timer_now   = dut.ports[p].engine.xport_unit.gbn.now;
        wire [15:0] timer_armed = dut.ports[p].engine.xport_unit.gbn.armed &
                                  ~dut.ports[p].engine.xport_unit.gbn.unsent &
                                  ~dut.ports[p].engine.xport_unit.gbn.stopped;

        // engine state codes
        localparam logic [5:0] S_SWEEP          = 6'd0;
        localparam logic [5:0] S_DONE           = 6'd2;
        localparam logic [5:0] S_REPLAY_JUDGE   = 6'd7;
        localparam logic [5:0] S_FRAME_CHECK    = 6'd25;
        localparam logic [5:0] S_FRAME_RESPONSE = 6'd26;
        localparam logic [5:0] S_REPLAY_SET     = 6'd38;
        localparam logic [5:0] S_BACK_FINISH    = 6'd50;

        logic below, above;
        assign below = c_frames == 7'd0 && n_frames == 7'h7F;
        assign above = c_frames == 7'h7F && n_frames == 7'd0 &&
                       state != S_SWEEP && state != S_BACK_FINISH;

        initial begin
            requests = 0; judges = 0; unfit = 0; restores = 0; parks = 0; expiries = 0;
            starts = 0; reports = 0; commands = 0; fillers = 0; count_wrapped = 1'b0; count_path = 3'd0;
            full_restores = 0; full_starts = 0;
        end

        always_ff @(posedge clk) begin
            parked <= park_flags;

            // A go-back-N timer two ticks (192 cycles) before it runs out, so that a frame
            // can be placed to arrive just before or after the replay request it makes.
            timer_before <= timer_now;
            if (timer_now != timer_before) begin
                for (int q = 0; q < 16; q++) begin
                    if (timer_armed[q] &&
                        dut.ports[p].engine.xport_unit.gbn.deadline[q] == timer_now + 16'd2) begin
                        expiries     <= expiries + 1;
                        expiry_cycle <= core_cycle;
                        expiry_queue <= 4'(q);
                    end
                end
            end

            if (replay_in) begin
                requests      <= requests + 1;
                request_cycle <= core_cycle;
                request_queue <= replay_q;
                request_psn   <= replay_psn;
            end

            if (state == S_REPLAY_JUDGE) begin
                judges       <= judges + 1;
                judge_cycle  <= core_cycle;
                judge_queue  <= queue;
                judge_frames <= c_frames;
                // a request that reaches a stopped queue only moves its epoch
                if (!fits && !stopped) begin
                    unfit       <= unfit + 1;
                    unfit_cycle <= core_cycle;
                    unfit_queue <= queue;
                end
            end

            if (state == S_REPLAY_SET && restore_ok) begin
                restores      <= restores + 1;
                restore_cycle <= core_cycle;
                restore_queue <= queue;
            end

            // all 16 completion records in use at a restore of two or more frames, and at
            // a header judged with frames behind and the in-work-request flag clear
            if (state == S_REPLAY_SET && restore_ok && ring_count == 5'd16 && span_behind >= 4'd2) begin
                full_restores      <= full_restores + 1;
                full_restore_cycle <= core_cycle;
                full_restore_queue <= queue;
            end

            if (state == S_FRAME_CHECK && header && ring_count == 5'd16 && behind != 4'd0 &&
                !in_request) begin
                full_starts      <= full_starts + 1;
                full_start_cycle <= core_cycle;
                full_start_queue <= queue;
            end

            if (|(park_flags & ~parked)) begin
                parks      <= parks + 1;
                park_cycle <= core_cycle;
            end

            if (start_taken) begin
                starts      <= starts + 1;
                start_cycle <= core_cycle;
                start_queue <= start_q;
            end

            if (state == S_DONE) begin
                reports      <= reports + 1;
                report_cycle <= core_cycle;
                report_queue <= queue;
            end

            if (command) begin
                commands       <= commands + 1;
                command_cycle  <= core_cycle;
                command_queue  <= command_q;
                command_length <= command_len;
            end

            if (filler_drop || cancel) begin
                fillers       <= fillers + 1;
                filler_cycle  <= core_cycle;
                filler_queue  <= queue;
                filler_cancel <= cancel;
            end

            // frame count written across zero: 1 filler drop, 2 cancel at the filler's
            // response, 3 any other write below zero, 4 a write past 127
            if (!in_reset && row_write && !link_down && (below || above) && !count_wrapped) begin
                count_wrapped <= 1'b1;
                count_path    <= above                                   ? 3'd4 :
                                 filler_drop                             ? 3'd1 :
                                 state == S_FRAME_RESPONSE && responded  ? 3'd2 : 3'd3;
                count_queue   <= queue;
                count_state   <= state;
                count_before  <= c_frames;
                count_after   <= n_frames;
                count_cycle   <= core_cycle;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Start-up reserve probes
    // ------------------------------------------------------------------------
    // Each port's frame FIFO as its MAC sees it. A frame counts as whole in the
    // eth_tx_clk cycle in which its commit reaches the read side, and as taken in the
    // cycle of frame_take. The FIFO level and the ROB's reads_spread are sampled on
    // core_clk. Every event bumps a count and keeps its cycle and time in ps.
    logic [31:0] tx_cycle;

    always_ff @(posedge dut.eth_tx_clk) tx_cycle <= tx_cycle + 32'd1;
    initial tx_cycle = 32'd0;

    for (genvar p = 0; p < 4; p++) begin : reserve
        wire       tx_clk    = dut.ports[p].engine.xport_unit.eth_tx_clk;
        wire       write_clk = dut.ports[p].engine.xport_unit.core_clk;
        wire [7:0] committed = dut.ports[p].engine.xport_unit.frame_fifo.frames_committed_seen;
        wire       take      = dut.ports[p].engine.xport_unit.frame_fifo.frame_take;
        wire [9:0] occupancy = dut.ports[p].engine.xport_unit.frame_fifo.occupancy;
        wire       spread    = dut.ports[p].engine.xport_unit.reads_spread;

        logic [7:0]  committed_before;
        wire  [7:0]  committed_step = committed - committed_before;
        logic        full_before;
        logic        spread_before;
        logic [31:0] wholes,       whole_cycle;
        logic [63:0] whole_ps;
        logic [31:0] takes,        take_cycle;
        logic [63:0] take_ps;
        logic [31:0] fills;
        logic [63:0] fill_ps;
        logic [31:0] spread_rises, spread_falls;
        logic [63:0] spread_rise_ps, spread_fall_ps;

        initial begin
            committed_before = 8'd0;
            full_before      = 1'b0;
            spread_before    = 1'b0;
            wholes = 0; takes = 0; fills = 0; spread_rises = 0; spread_falls = 0;
        end

        always_ff @(posedge tx_clk) begin
            committed_before <= committed;
            if (committed != committed_before) begin
                wholes      <= wholes + 32'(committed_step);
                whole_cycle <= tx_cycle;
                whole_ps    <= $time;
            end
            if (take) begin
                takes      <= takes + 32'd1;
                take_cycle <= tx_cycle;
                take_ps    <= $time;
            end
        end

        // fill point of the reserve, 496 of the 512 beats
        always_ff @(posedge write_clk) begin
            full_before   <= occupancy >= 10'd496;
            spread_before <= spread;
            if (occupancy >= 10'd496 && !full_before) begin
                fills   <= fills + 32'd1;
                fill_ps <= $time;
            end
            if (spread && !spread_before) begin
                spread_rises   <= spread_rises + 32'd1;
                spread_rise_ps <= $time;
            end
            if (!spread && spread_before) begin
                spread_falls   <= spread_falls + 32'd1;
                spread_fall_ps <= $time;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Link release probe
    // ------------------------------------------------------------------------
    // The link core acts on fence_done one register late. Every release of link_reset_n
    // must follow a fence that each port finished after the last link down or core
    // reset, with all four fence_done bits high in the two cycles before the release.
    wire       release_clk   = dut.host_link.core.core_clk;
    wire       release_reset = dut.host_link.core.core_reset;
    wire       release_down  = dut.host_link.core.link_down;
    wire       release_now   = dut.host_link.core.link_reset_n;
    wire [3:0] release_fence = dut.host_link.core.fence_done;

    logic [3:0]  fence_before, fence_earlier;
    logic [3:0]  fence_dropped, fence_finished;
    logic        release_before;
    logic [31:0] release_count;
    logic        release_fault;
    logic [31:0] release_fault_cycle;
    logic [11:0] release_fault_fence;

    initial begin
        release_count = 0;
        release_fault = 1'b0;
    end

    always_ff @(posedge release_clk or posedge release_reset) begin
        if (release_reset) begin
            fence_before   <= 4'h0;
            fence_earlier  <= 4'h0;
            fence_dropped  <= 4'hF;
            fence_finished <= 4'h0;
            release_before <= 1'b0;
        end else begin
            fence_before   <= release_fence;
            fence_earlier  <= fence_before;
            release_before <= release_now;

            if (release_down) begin
                fence_dropped  <= 4'h0;
                fence_finished <= 4'h0;
            end else begin
                fence_dropped  <= fence_dropped | ~release_fence;
                fence_finished <= fence_finished | (release_fence & fence_dropped);
            end

            if (release_now && !release_before) begin
                release_count <= release_count + 1;
                if (!release_fault && (fence_finished != 4'hF || fence_before != 4'hF ||
                                       fence_earlier != 4'hF)) begin
                    release_fault       <= 1'b1;
                    release_fault_cycle <= core_cycle;
                    release_fault_fence <= {fence_finished, fence_earlier, fence_before};
                end
            end
        end
    end
`endif

endmodule
