rtl/common/sync_bit.sv
rtl/common/reset_sync.sv
rtl/common/pulse_sync.sv
rtl/common/gray_counter_sync.sv
rtl/common/fifo_reset_handshake.sv
rtl/common/data_handshake.sv
