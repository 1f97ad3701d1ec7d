source constraints/bnd_clocks.sdc

# MODE
# Functional mode holds the scan muxes and clock gate test pins on their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# Functional mode releases resets through the synchronizers, never through the scan bypass.
set_case_analysis 0 [get_ports scan_mode]

source constraints/bnd_environment.sdc
source constraints/bnd_interfaces.sdc

