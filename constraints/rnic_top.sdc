# ============================================================================
# rnic_top.sdc : clock constraints for nextpnr-ecp5
# ============================================================================
# PLL and CLKDIVF outputs get their constraints derived by nextpnr from the
# input clocks below.

# ----------------------------------------------------------------------------
# Board reference
# ----------------------------------------------------------------------------
create_clock -period 40.000 -name clk_ref       [get_ports clk_ref]

# ----------------------------------------------------------------------------
# Bridge link forwarded clock
# ----------------------------------------------------------------------------
create_clock -period 3.333  -name link_rx_eclk  [get_ports link_rx_clk_p]

# ----------------------------------------------------------------------------
# PHY receive clocks
# ----------------------------------------------------------------------------
create_clock -period 8.000  -name eth_rx_clk0   [get_ports {eth_rxc[0]}]
create_clock -period 8.000  -name eth_rx_clk1   [get_ports {eth_rxc[1]}]
create_clock -period 8.000  -name eth_rx_clk2   [get_ports {eth_rxc[2]}]
create_clock -period 8.000  -name eth_rx_clk3   [get_ports {eth_rxc[3]}]
