rtl/mgmt/mgmt_crossing.sv
rtl/mgmt/mdio_master.sv
rtl/mgmt/mgmt_phy.sv
rtl/mgmt/flash_spi.sv
rtl/mgmt/flash_ctrl.sv
rtl/mgmt/mgmt.sv
