source constraints/bnd_clocks.sdc

# MODE
# The flow releases resets through the synchronizers, never through the scan bypass.
set_case_analysis 0 [get_ports scan_mode]

source constraints/bnd_environment.sdc
source constraints/bnd_interfaces.sdc

# SCAN ENABLE
# scan_en is left free here so that shift paths between flops get hold repair at the functional clocks.
set_input_delay {*}[at_mean_arrival clk_core] -max 2.6 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports scan_en]
