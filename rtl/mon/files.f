rtl/mon/clock_toggle.sv
rtl/mon/clock_watchdog.sv
rtl/mon/link_monitor.sv
