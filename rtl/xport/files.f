rtl/xport/xport_ram.sv
rtl/xport/xport_crc32.sv
rtl/xport/xport_info_fifo.sv
rtl/xport/xport_framer.sv
rtl/xport/xport_frame_fifo.sv
rtl/xport/xport_sent_log.sv
rtl/xport/xport_gbn.sv
rtl/xport/xport_mac_tx.sv
rtl/xport/xport_rgmii_tx.sv
rtl/xport/xport_rgmii_rx.sv
rtl/xport/xport_mac_rx.sv
rtl/xport/xport_ack_fifo.sv
rtl/xport/xport.sv
