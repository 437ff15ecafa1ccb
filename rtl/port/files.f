rtl/port/split.sv
rtl/port/rob_ram.sv
rtl/port/rob.sv
rtl/port/pack.sv
