# ============================================================================
# bad_unknown_pin.lpf : pin outside the package
# ============================================================================
# Only the true pin of each LVDS pair is placed. The complement ball named in
# the trailing comment is taken by the buffer and must stay free.

# ----------------------------------------------------------------------------
# Board clock, reset and status LEDs (bank 1, 3.3 V)
# ----------------------------------------------------------------------------
LOCATE COMP "clk_ref"             SITE "A19";    # URC_GPLL1T_IN
IOBUF  PORT "clk_ref"             IO_TYPE=LVCMOS33;
LOCATE COMP "reset_n"             SITE "A18";
IOBUF  PORT "reset_n"             IO_TYPE=LVCMOS33;

LOCATE COMP "led_n[0]"            SITE "B18";
IOBUF  PORT "led_n[0]"            IO_TYPE=LVCMOS33;
LOCATE COMP "led_n[1]"            SITE "A17";
IOBUF  PORT "led_n[1]"            IO_TYPE=LVCMOS33;
LOCATE COMP "led_n[2]"            SITE "C17";
IOBUF  PORT "led_n[2]"            IO_TYPE=LVCMOS33;
LOCATE COMP "led_n[3]"            SITE "B17";
IOBUF  PORT "led_n[3]"            IO_TYPE=LVCMOS33;

# ----------------------------------------------------------------------------
# Host link receive (bank 6, left, 2.5 V)
# ----------------------------------------------------------------------------
# Clock on PCLKT6_0 so that it reaches the bank 6 edge clocks directly.
LOCATE COMP "link_rx_clk_p"       SITE "H2";     # n: G1
IOBUF  PORT "link_rx_clk_p"       IO_TYPE=LVDS;
LOCATE COMP "link_rx_frame_p"     SITE "J4";     # n: J5
IOBUF  PORT "link_rx_frame_p"     IO_TYPE=LVDS;

LOCATE COMP "link_rx_data_p[0]"   SITE "J3";     # n: K3
IOBUF  PORT "link_rx_data_p[0]"   IO_TYPE=LVDS;
LOCATE COMP "link_rx_data_p[1]"   SITE "K2";     # n: J1
IOBUF  PORT "link_rx_data_p[1]"   IO_TYPE=LVDS;
LOCATE COMP "link_rx_data_p[2]"   SITE "H1";     # n: K1
IOBUF  PORT "link_rx_data_p[2]"   IO_TYPE=LVDS;
LOCATE COMP "link_rx_data_p[3]"   SITE "K4";     # n: K5
IOBUF  PORT "link_rx_data_p[3]"   IO_TYPE=LVDS;
LOCATE COMP "link_rx_data_p[4]"   SITE "L4";     # n: L5
IOBUF  PORT "link_rx_data_p[4]"   IO_TYPE=LVDS;
LOCATE COMP "link_rx_data_p[5]"   SITE "M4";     # n: N5
IOBUF  PORT "link_rx_data_p[5]"   IO_TYPE=LVDS;
LOCATE COMP "link_rx_data_p[6]"   SITE "N4";     # n: P5
IOBUF  PORT "link_rx_data_p[6]"   IO_TYPE=LVDS;
LOCATE COMP "link_rx_data_p[7]"   SITE "N3";     # n: M3
IOBUF  PORT "link_rx_data_p[7]"   IO_TYPE=LVDS;
LOCATE COMP "link_rx_data_p[8]"   SITE "L3";     # n: L2
IOBUF  PORT "link_rx_data_p[8]"   IO_TYPE=LVDS;
LOCATE COMP "link_rx_data_p[9]"   SITE "N2";     # n: M1
IOBUF  PORT "link_rx_data_p[9]"   IO_TYPE=LVDS;
LOCATE COMP "link_rx_data_p[10]"  SITE "L1";     # n: N1
IOBUF  PORT "link_rx_data_p[10]"  IO_TYPE=LVDS;
LOCATE COMP "link_rx_data_p[11]"  SITE "P1";     # n: P2
IOBUF  PORT "link_rx_data_p[11]"  IO_TYPE=LVDS;

# ----------------------------------------------------------------------------
# Host link transmit and sideband (bank 2, right, 2.5 V)
# ----------------------------------------------------------------------------
# True LVDS drivers exist only on A/B pairs of the left and right banks.
LOCATE COMP "link_tx_clk_p"       SITE "E20";    # n: F19
IOBUF  PORT "link_tx_clk_p"       IO_TYPE=LVDS;
LOCATE COMP "link_tx_frame_p"     SITE "C20";    # n: D19
IOBUF  PORT "link_tx_frame_p"     IO_TYPE=LVDS;

LOCATE COMP "link_tx_data_p[0]"   SITE "F17";    # n: G18
IOBUF  PORT "link_tx_data_p[0]"   IO_TYPE=LVDS;
LOCATE COMP "link_tx_data_p[1]"   SITE "H18";    # n: H17
IOBUF  PORT "link_tx_data_p[1]"   IO_TYPE=LVDS;
LOCATE COMP "link_tx_data_p[2]"   SITE "G19";    # n: H20
IOBUF  PORT "link_tx_data_p[2]"   IO_TYPE=LVDS;
LOCATE COMP "link_tx_data_p[3]"   SITE "J19";    # n: K19
IOBUF  PORT "link_tx_data_p[3]"   IO_TYPE=LVDS;

LOCATE COMP "link_reset_n"        SITE "F20";
IOBUF  PORT "link_reset_n"        IO_TYPE=LVCMOS25;
LOCATE COMP "link_alert_n"        SITE "G20";
IOBUF  PORT "link_alert_n"        IO_TYPE=LVCMOS25;

# ----------------------------------------------------------------------------
# RGMII port 0 (bank 7, left, 2.5 V)
# ----------------------------------------------------------------------------
LOCATE COMP "eth_rxc[0]"          SITE "F2";     # PCLKT7_0
IOBUF  PORT "eth_rxc[0]"          IO_TYPE=LVCMOS25;
LOCATE COMP "eth_rx_ctl[0]"       SITE "E2";
IOBUF  PORT "eth_rx_ctl[0]"       IO_TYPE=LVCMOS25;
LOCATE COMP "eth_rxd[0]"          SITE "E1";
IOBUF  PORT "eth_rxd[0]"          IO_TYPE=LVCMOS25;
LOCATE COMP "eth_rxd[1]"          SITE "D2";
IOBUF  PORT "eth_rxd[1]"          IO_TYPE=LVCMOS25;
LOCATE COMP "eth_rxd[2]"          SITE "D1";
IOBUF  PORT "eth_rxd[2]"          IO_TYPE=LVCMOS25;
LOCATE COMP "eth_rxd[3]"          SITE "C1";
IOBUF  PORT "eth_rxd[3]"          IO_TYPE=LVCMOS25;

LOCATE COMP "eth_txc[0]"          SITE "C2";
IOBUF  PORT "eth_txc[0]"          IO_TYPE=LVCMOS25;
LOCATE COMP "eth_tx_ctl[0]"       SITE "B2";
IOBUF  PORT "eth_tx_ctl[0]"       IO_TYPE=LVCMOS25;
LOCATE COMP "eth_txd[0]"          SITE "B1";
IOBUF  PORT "eth_txd[0]"          IO_TYPE=LVCMOS25;
LOCATE COMP "eth_txd[1]"          SITE "A2";
IOBUF  PORT "eth_txd[1]"          IO_TYPE=LVCMOS25;
LOCATE COMP "eth_txd[2]"          SITE "B3";
IOBUF  PORT "eth_txd[2]"          IO_TYPE=LVCMOS25;
LOCATE COMP "eth_txd[3]"          SITE "A1";
IOBUF  PORT "eth_txd[3]"          IO_TYPE=LVCMOS25;

LOCATE COMP "eth_reset_n[0]"      SITE "C3";
IOBUF  PORT "eth_reset_n[0]"      IO_TYPE=LVCMOS25;
LOCATE COMP "eth_int_n[0]"        SITE "D3";
IOBUF  PORT "eth_int_n[0]"        IO_TYPE=LVCMOS25;

# ----------------------------------------------------------------------------
# RGMII port 1 (bank 7, left, 2.5 V)
# ----------------------------------------------------------------------------
LOCATE COMP "eth_rxc[1]"          SITE "G3";     # PCLKT7_1
IOBUF  PORT "eth_rxc[1]"          IO_TYPE=LVCMOS25;
LOCATE COMP "eth_rx_ctl[1]"       SITE "F3";
IOBUF  PORT "eth_rx_ctl[1]"       IO_TYPE=LVCMOS25;
LOCATE COMP "eth_rxd[4]"          SITE "H3";
IOBUF  PORT "eth_rxd[4]"          IO_TYPE=LVCMOS25;
LOCATE COMP "eth_rxd[5]"          SITE "H5";
IOBUF  PORT "eth_rxd[5]"          IO_TYPE=LVCMOS25;
LOCATE COMP "eth_rxd[6]"          SITE "G5";
IOBUF  PORT "eth_rxd[6]"          IO_TYPE=LVCMOS25;
LOCATE COMP "eth_rxd[7]"          SITE "H4";
IOBUF  PORT "eth_rxd[7]"          IO_TYPE=LVCMOS25;

LOCATE COMP "eth_txc[1]"          SITE "F4";
IOBUF  PORT "eth_txc[1]"          IO_TYPE=LVCMOS25;
LOCATE COMP "eth_tx_ctl[1]"       SITE "E3";
IOBUF  PORT "eth_tx_ctl[1]"       IO_TYPE=LVCMOS25;
LOCATE COMP "eth_txd[4]"          SITE "F5";
IOBUF  PORT "eth_txd[4]"          IO_TYPE=LVCMOS25;
LOCATE COMP "eth_txd[5]"          SITE "E5";
IOBUF  PORT "eth_txd[5]"          IO_TYPE=LVCMOS25;
LOCATE COMP "eth_txd[6]"          SITE "E4";
IOBUF  PORT "eth_txd[6]"          IO_TYPE=LVCMOS25;
LOCATE COMP "eth_txd[7]"          SITE "D5";
IOBUF  PORT "eth_txd[7]"          IO_TYPE=LVCMOS25;

LOCATE COMP "eth_reset_n[1]"      SITE "C5";
IOBUF  PORT "eth_reset_n[1]"      IO_TYPE=LVCMOS25;
LOCATE COMP "eth_int_n[1]"        SITE "B5";
IOBUF  PORT "eth_int_n[1]"        IO_TYPE=LVCMOS25;

# ----------------------------------------------------------------------------
# PHY management, ports 0 and 1 (bank 7, left, 2.5 V)
# ----------------------------------------------------------------------------
LOCATE COMP "eth_mdc[0]"          SITE "C4";
IOBUF  PORT "eth_mdc[0]"          IO_TYPE=LVCMOS25;
LOCATE COMP "eth_mdio[0]"         SITE "B4";
IOBUF  PORT "eth_mdio[0]"         IO_TYPE=LVCMOS25;

# ----------------------------------------------------------------------------
# RGMII port 2 (bank 3, right, 2.5 V)
# ----------------------------------------------------------------------------
LOCATE COMP "eth_rxc[2]"          SITE "L19";    # PCLKT3_0
IOBUF  PORT "eth_rxc[2]"          IO_TYPE=LVCMOS25;
LOCATE COMP "eth_rx_ctl[2]"       SITE "M19";
IOBUF  PORT "eth_rx_ctl[2]"       IO_TYPE=LVCMOS25;
LOCATE COMP "eth_rxd[8]"          SITE "L18";
IOBUF  PORT "eth_rxd[8]"          IO_TYPE=LVCMOS25;
LOCATE COMP "eth_rxd[9]"          SITE "M18";
IOBUF  PORT "eth_rxd[9]"          IO_TYPE=LVCMOS25;
LOCATE COMP "eth_rxd[10]"         SITE "L17";
IOBUF  PORT "eth_rxd[10]"         IO_TYPE=LVCMOS25;
LOCATE COMP "eth_rxd[11]"         SITE "L16";
IOBUF  PORT "eth_rxd[11]"         IO_TYPE=LVCMOS25;

LOCATE COMP "eth_txc[2]"          SITE "N18";
IOBUF  PORT "eth_txc[2]"          IO_TYPE=LVCMOS25;
LOCATE COMP "eth_tx_ctl[2]"       SITE "P17";
IOBUF  PORT "eth_tx_ctl[2]"       IO_TYPE=LVCMOS25;
LOCATE COMP "eth_txd[8]"          SITE "M17";
IOBUF  PORT "eth_txd[8]"          IO_TYPE=LVCMOS25;
LOCATE COMP "eth_txd[9]"          SITE "N16";
IOBUF  PORT "eth_txd[9]"          IO_TYPE=LVCMOS25;
LOCATE COMP "eth_txd[10]"         SITE "N17";
IOBUF  PORT "eth_txd[10]"         IO_TYPE=LVCMOS25;
LOCATE COMP "eth_txd[11]"         SITE "P16";
IOBUF  PORT "eth_txd[11]"         IO_TYPE=LVCMOS25;

LOCATE COMP "eth_reset_n[2]"      SITE "R16";
IOBUF  PORT "eth_reset_n[2]"      IO_TYPE=LVCMOS25;
LOCATE COMP "eth_int_n[2]"        SITE "R17";
IOBUF  PORT "eth_int_n[2]"        IO_TYPE=LVCMOS25;

# ----------------------------------------------------------------------------
# RGMII port 3 (bank 3, right, 2.5 V)
# ----------------------------------------------------------------------------
LOCATE COMP "eth_rxc[3]"          SITE "L20";    # PCLKT3_1
IOBUF  PORT "eth_rxc[3]"          IO_TYPE=LVCMOS25;
LOCATE COMP "eth_rx_ctl[3]"       SITE "M20";
IOBUF  PORT "eth_rx_ctl[3]"       IO_TYPE=LVCMOS25;
LOCATE COMP "eth_rxd[12]"         SITE "N20";
IOBUF  PORT "eth_rxd[12]"         IO_TYPE=LVCMOS25;
LOCATE COMP "eth_rxd[13]"         SITE "N19";
IOBUF  PORT "eth_rxd[13]"         IO_TYPE=LVCMOS25;
LOCATE COMP "eth_rxd[14]"         SITE "P19";
IOBUF  PORT "eth_rxd[14]"         IO_TYPE=LVCMOS25;
LOCATE COMP "eth_rxd[15]"         SITE "P18";
IOBUF  PORT "eth_rxd[15]"         IO_TYPE=LVCMOS25;

LOCATE COMP "eth_txc[3]"          SITE "P20";
IOBUF  PORT "eth_txc[3]"          IO_TYPE=LVCMOS25;
LOCATE COMP "eth_tx_ctl[3]"       SITE "R20";
IOBUF  PORT "eth_tx_ctl[3]"       IO_TYPE=LVCMOS25;
LOCATE COMP "eth_txd[12]"         SITE "T20";
IOBUF  PORT "eth_txd[12]"         IO_TYPE=LVCMOS25;
LOCATE COMP "eth_txd[13]"         SITE "U20";
IOBUF  PORT "eth_txd[13]"         IO_TYPE=LVCMOS25;
LOCATE COMP "eth_txd[14]"         SITE "T19";
IOBUF  PORT "eth_txd[14]"         IO_TYPE=LVCMOS25;
LOCATE COMP "eth_txd[15]"         SITE "R18";
IOBUF  PORT "eth_txd[15]"         IO_TYPE=LVCMOS25;

LOCATE COMP "eth_reset_n[3]"      SITE "U19";
IOBUF  PORT "eth_reset_n[3]"      IO_TYPE=LVCMOS25;
LOCATE COMP "eth_int_n[3]"        SITE "T18";
IOBUF  PORT "eth_int_n[3]"        IO_TYPE=LVCMOS25;

# ----------------------------------------------------------------------------
# PHY management, ports 2 and 3 (bank 3, right, 2.5 V)
# ----------------------------------------------------------------------------
LOCATE COMP "eth_mdc[1]"          SITE "U18";
IOBUF  PORT "eth_mdc[1]"          IO_TYPE=LVCMOS25;
LOCATE COMP "eth_mdio[1]"         SITE "U17";
IOBUF  PORT "eth_mdio[1]"         IO_TYPE=LVCMOS25;

# ----------------------------------------------------------------------------
# QSPI configuration flash (bank 8, 3.3 V)
# ----------------------------------------------------------------------------
# MCLK (U3) is a dedicated pin and is driven through USRMCLK, so it has no port.
LOCATE COMP "flash_cs_n"          SITE "R2";     # CSSPIN
IOBUF  PORT "flash_cs_n"          IO_TYPE=LVCMOS33;
LOCATE COMP "flash_dq[0]"         SITE "W2";     # D0/MOSI
IOBUF  PORT "flash_dq[0]"         IO_TYPE=LVCMOS33;
LOCATE COMP "flash_dq[1]"         SITE "V2";     # D1/MISO
IOBUF  PORT "flash_dq[1]"         IO_TYPE=LVCMOS33;
LOCATE COMP "flash_dq[2]"         SITE "Y2";     # D2
IOBUF  PORT "flash_dq[2]"         IO_TYPE=LVCMOS33;
LOCATE COMP "flash_dq[3]"         SITE "W1";     # D3
IOBUF  PORT "flash_dq[3]"         IO_TYPE=LVCMOS33;
