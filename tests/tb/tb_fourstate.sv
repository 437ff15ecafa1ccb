// ============================================================================
// tb_fourstate.sv : no unknown output of rnic_top after reset
// ============================================================================

`timescale 1ps / 1fs

module tb_fourstate;

    localparam real RESET_NS   = 2000.0;
    localparam real SETTLE_NS  = 1000.0;
    localparam real WATCH_NS   = 60000.0;

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    logic        clk_ref;
    logic        reset_n;
    logic        link_rx_clk_p;
    logic        link_rx_frame_p;
    logic [11:0] link_rx_data_p;
    logic [3:0]  eth_rxc;
    wire  [1:0]  eth_mdio;
    wire  [3:0]  flash_dq;

    logic [3:0]  led_n;
    logic        link_tx_clk_p;
    logic        link_tx_frame_p;
    logic [3:0]  link_tx_data_p;
    logic        link_reset_n;
    logic [3:0]  eth_txc;
    logic [3:0]  eth_tx_ctl;
    logic [15:0] eth_txd;
    logic [1:0]  eth_mdc;
    logic [3:0]  eth_reset_n;
    logic        flash_cs_n;

    tb_clock #(.FREQUENCY_MHZ(25.0), .OFFSET_PPM(100.0)) ref_clock (
        .enable (1'b1),
        .clk    (clk_ref)
    );

    // forwarded link clock with IDLE words on the frame lane
    initial begin
        link_rx_clk_p   = 1'b0;
        link_rx_frame_p = 1'b0;
        link_rx_data_p  = 12'h000;
        forever begin
            for (int u = 0; u < 4; u++) begin
                link_rx_frame_p = (u == 0);
                #(833.333);
                link_rx_clk_p = !link_rx_clk_p;
                #(833.333);
            end
        end
    end

    for (genvar p = 0; p < 4; p++) begin : rx_clocks
        tb_clock #(.FREQUENCY_MHZ(125.0), .OFFSET_PPM(50.0 * p - 75.0)) rxc (
            .enable (1'b1),
            .clk    (eth_rxc[p])
        );
    end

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
        .link_alert_n    (1'b1),
        .eth_txc         (eth_txc),
        .eth_tx_ctl      (eth_tx_ctl),
        .eth_txd         (eth_txd),
        .eth_rxc         (eth_rxc),
        .eth_rx_ctl      (4'h0),
        .eth_rxd         (16'h0000),
        .eth_mdc         (eth_mdc),
        .eth_mdio        (eth_mdio),
        .eth_reset_n     (eth_reset_n),
        .eth_int_n       (4'hF),
        .flash_cs_n      (flash_cs_n),
        .flash_dq        (flash_dq)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    // Every output is checked, the data buses too, because an RGMII or link
    // data line that idles at X would reach the PHY or bridge as noise. The
    // bidirectional pins may float but must never be driven to X.
    localparam int OUTPUT_BITS = 4 + 1 + 1 + 4 + 1 + 4 + 4 + 16 + 2 + 4 + 1;

    function automatic logic [OUTPUT_BITS-1:0] outputs;
        return {led_n, link_tx_clk_p, link_tx_frame_p, link_tx_data_p, link_reset_n,
                eth_txc, eth_tx_ctl, eth_txd, eth_mdc, eth_reset_n, flash_cs_n};
    endfunction

    int   samples;
    int   unknown_samples;
    int   first_report;
    logic watching;

    task automatic check(input string phase);
        logic [OUTPUT_BITS-1:0] value;
        value   = outputs();
        samples = samples + 1;
        // planted fault: shows that an unknown bit is reported
        if ($test$plusargs("plant_x")) value[0] = 1'bx;
        if ($isunknown(value) || $isunknown(eth_mdio) || $isunknown(flash_dq)) begin
            unknown_samples = unknown_samples + 1;
            if (first_report < 20) begin
                first_report = first_report + 1;
                $display("fourstate: %s at %0t ps: led_n=%b link_tx clk/frame/data=%b/%b/%b link_reset_n=%b",
                         phase, $time, led_n, link_tx_clk_p, link_tx_frame_p, link_tx_data_p,
                         link_reset_n);
                $display("fourstate:   eth_txc=%b eth_tx_ctl=%b eth_txd=%b eth_mdc=%b eth_mdio=%b eth_reset_n=%b flash_cs_n=%b flash_dq=%b",
                         eth_txc, eth_tx_ctl, eth_txd, eth_mdc, eth_mdio, eth_reset_n, flash_cs_n,
                         flash_dq);
            end
        end
    endtask

    // sample at 1 ns so every clock phase of every domain is seen
    initial begin
        samples         = 0;
        unknown_samples = 0;
        first_report    = 0;
        watching        = 1'b0;
        reset_n         = 1'b0;
        #(RESET_NS * 1000.0 / 2.0);
        watching = 1'b1;
        #(RESET_NS * 1000.0 / 2.0);
        reset_n = 1'b1;
        #(SETTLE_NS * 1000.0);
        #(WATCH_NS * 1000.0);
        watching = 1'b0;
        $display("fourstate: %0d samples, %0d with an unknown output", samples, unknown_samples);
        if (samples > 0 && unknown_samples == 0)
            $display("fourstate: pass");
        else
            $display("fourstate: FAIL");
        $finish;
    end

    always begin
        #(1000.0);
        if (watching) check(reset_n ? "after reset" : "in reset");
    end

endmodule
