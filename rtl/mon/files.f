rtl/mon/clock_toggle.sv
rtl/mon/clock_watchdog.sv
rtl/mon/link_monitor.sv
rtl/mon/counters_fifo.sv
rtl/mon/counters_rx_crossing.sv
rtl/mon/counters_bank.sv
rtl/mon/counters.sv
