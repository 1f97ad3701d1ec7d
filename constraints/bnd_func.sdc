# CLOCKS
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_mac -period 16.0 [get_ports clk_mac]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode holds the scan muxes and clock gate test pins on their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# Functional mode releases resets through the synchronizers, never through the scan bypass.
set_case_analysis 0 [get_ports scan_mode]

source constraints/bnd_environment.sdc
source constraints/bnd_interfaces.sdc

