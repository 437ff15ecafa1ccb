// ============================================================================
// hlink_tx_phy.sv : link transmit clocking and 1:4 gearing
// ============================================================================

// The clock lane sends 1010 every cycle, so the forwarded clock leaves edge
// aligned with the data and the bridge centres it.
module hlink_tx_phy (
    input  logic        link_tx_eclk_in,
    output logic        link_tx_clk,

    input  logic [15:0] tx_word,
    input  logic [3:0]  tx_code,

    output logic        link_tx_clk_p,
    output logic        link_tx_frame_p,
    output logic [3:0]  link_tx_data_p
);

    logic link_tx_eclk;

    ECLKSYNCB tx_eclk_sync (
        .ECLKI (link_tx_eclk_in),
        .STOP  (1'b0),
        .ECLKO (link_tx_eclk)
    );

    CLKDIVF #(
        .DIV ("2.0")
    ) tx_clock_divider (
        .CLKI    (link_tx_eclk),
        .RST     (1'b0),
        .ALIGNWD (1'b0),
        .CDIVX   (link_tx_clk)
    );

    // data lanes, bit 4l+3 first
    for (genvar lane = 0; lane < 4; lane++) begin : lanes
        ODDRX2F lane_gearing (
            .SCLK (link_tx_clk),
            .ECLK (link_tx_eclk),
            .RST  (1'b0),
            .D0   (tx_word[4*lane+3]),
            .D1   (tx_word[4*lane+2]),
            .D2   (tx_word[4*lane+1]),
            .D3   (tx_word[4*lane]),
            .Q    (link_tx_data_p[lane])
        );
    end

    ODDRX2F frame_gearing (
        .SCLK (link_tx_clk),
        .ECLK (link_tx_eclk),
        .RST  (1'b0),
        .D0   (tx_code[3]),
        .D1   (tx_code[2]),
        .D2   (tx_code[1]),
        .D3   (tx_code[0]),
        .Q    (link_tx_frame_p)
    );

    ODDRX2F clock_gearing (
        .SCLK (link_tx_clk),
        .ECLK (link_tx_eclk),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .D2   (1'b1),
        .D3   (1'b0),
        .Q    (link_tx_clk_p)
    );

endmodule
