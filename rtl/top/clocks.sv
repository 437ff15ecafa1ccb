// ============================================================================
// clocks.sv : PLLs for the link transmit, core and Ethernet clocks
// ============================================================================

/* verilator lint_off PINCONNECTEMPTY */
module clocks (
    input  logic clk_ref,
    output logic link_tx_eclk,
    output logic link_tx_pll_locked,
    output logic core_clk,
    output logic eth_tx_clk,
    output logic core_pll_locked
);

    // Unused PLL outputs are left open on purpose. The output enables of the
    // used outputs are tied high so that the outputs run whatever the
    // dynamic-enable setting, and the simulation models gate on them.

    // ------------------------------------------------------------------------
    // PLL A: 25 MHz x 24 = 600 MHz VCO, 300 MHz out
    // ------------------------------------------------------------------------
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "300" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (12),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (2),
        .CLKOP_CPHASE     (1),
        .CLKOP_FPHASE     (0)
    ) link_tx_pll (
        .RST          (1'b0),
        .STDBY        (1'b0),
        .CLKI         (clk_ref),
        .CLKOP        (link_tx_eclk),
        .CLKOS        (),
        .CLKOS2       (),
        .CLKOS3       (),
        .CLKFB        (link_tx_eclk),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b1),
        .ENCLKOS      (1'b1),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .LOCK         (link_tx_pll_locked),
        .INTLOCK      (),
        .CLKINTFB     (),
        .REFCLK       ()
    );

    // ------------------------------------------------------------------------
    // PLL B: 25 MHz / 4 x 15 at CLKOP = 750 MHz VCO, 93.75 and 125 MHz out
    // ------------------------------------------------------------------------
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "93.75" *)
    (* FREQUENCY_PIN_CLKOS = "125" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (4),
        .CLKFB_DIV        (15),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (8),
        .CLKOP_CPHASE     (7),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (6),
        .CLKOS_CPHASE     (5),
        .CLKOS_FPHASE     (0)
    ) core_pll (
        .RST          (1'b0),
        .STDBY        (1'b0),
        .CLKI         (clk_ref),
        .CLKOP        (core_clk),
        .CLKOS        (eth_tx_clk),
        .CLKOS2       (),
        .CLKOS3       (),
        .CLKFB        (core_clk),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b1),
        .ENCLKOS      (1'b1),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .LOCK         (core_pll_locked),
        .INTLOCK      (),
        .CLKINTFB     (),
        .REFCLK       ()
    );

endmodule
/* verilator lint_on PINCONNECTEMPTY */
