// ============================================================================
// xport_rgmii_tx.sv : RGMII transmit DDR cells
// ============================================================================

// TXC leaves edge aligned with the data from an ODDRX1F of its own, and the
// PHY adds the clock delay. TX_ER is never raised because a frame starts
// only when it is whole, so TX_CTL carries TX_EN on both edges.
module xport_rgmii_tx (
    input  logic       clk,
    input  logic       reset,
    input  logic [7:0] tx_data,
    input  logic       tx_enable,

    output logic       eth_txc,
    output logic       eth_tx_ctl,
    output logic [3:0] eth_txd
);

    // data, low nibble on the rising edge
    for (genvar i = 0; i < 4; i++) begin : gen_txd
        ODDRX1F #(.GSR("DISABLED")) txd_ddr (
            .SCLK (clk),
            .RST  (reset),
            .D0   (tx_data[i]),
            .D1   (tx_data[i+4]),
            .Q    (eth_txd[i])
        );
    end

    // control
    ODDRX1F #(.GSR("DISABLED")) tx_ctl_ddr (
        .SCLK (clk),
        .RST  (reset),
        .D0   (tx_enable),
        .D1   (tx_enable),
        .Q    (eth_tx_ctl)
    );

    // forwarded clock
    ODDRX1F #(.GSR("DISABLED")) txc_ddr (
        .SCLK (clk),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (eth_txc)
    );

endmodule
