# CORE PERIOD
# Every bound that follows from the core period reads core_period_ns. Release 1.2 runs the core at
# 8.695 ns; a speed grade sets the variable before its mode files read this one.
if {![info exists core_period_ns]} { set core_period_ns 8.695 }
set mac_period_ns 16.0

# CLOCKS
create_clock -name clk_core -period $core_period_ns [get_ports clk_core]
create_clock -name clk_mac -period $mac_period_ns [get_ports clk_mac]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
