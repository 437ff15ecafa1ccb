rtl/hlink/hlink_rx_phy.sv
rtl/hlink/hlink_rx_train.sv
rtl/hlink/hlink_rx_crc.sv
rtl/hlink/hlink_rx_deframe.sv
rtl/hlink/hlink_rx_fifo.sv
rtl/hlink/hlink_rx_link.sv
rtl/hlink/hlink_tx_fifo.sv
rtl/hlink/hlink_tx_frame.sv
rtl/hlink/hlink_tx_link.sv
rtl/hlink/hlink_tx_phy.sv
rtl/hlink/hlink_core.sv
rtl/hlink/hlink.sv
