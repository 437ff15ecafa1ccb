`verilator_config
// ============================================================================
// harness.vlt : signals the testbench reads or writes through VPI
// ============================================================================

// Only the harness is public. Making the whole design public multiplies the
// generated C++ several times and its compile time with it.
public_flat_rw -module "tb_top" -var "*"
public_flat_rw -module "tb_clock" -var "*"
public_flat_rw -module "tb_packet_source" -var "*"
public_flat_rw -module "tb_packet_sink" -var "*"
public_flat_rw -module "bridge_phy" -var "*"
public_flat_rw -module "rgmii_phy" -var "*"
public_flat_rw -module "spi_flash" -var "protocol_errors"
public_flat_rw -module "spi_flash" -var "program_count"
public_flat_rw -module "spi_flash" -var "erase_count"

// reset tests: PLL lock and the receive resets of the ports
public_flat_rw -module "EHXPLLL" -var "locked"
public_flat_rw -module "rnic_top" -var "eth_rx_reset"
public_flat_rw -module "rnic_top" -var "core_reset"
