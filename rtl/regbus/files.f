rtl/regbus/regbus.sv
