rtl/top/clocks.sv
rtl/top/host_request_arbiter.sv
rtl/top/host_request_slice.sv
rtl/top/port_engine.sv
rtl/top/rnic_top.sv
