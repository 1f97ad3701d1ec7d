# CLOCKS
# The tester drives both clock ports from one 25 MHz source in shift, so the two clocks are timed together.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_mac -period 40.0 [get_ports clk_mac]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift mode selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode takes the core reset straight from its pin, past the synchronizers, and holds the
# sampled MAC reset released.
set_case_analysis 1 [get_ports scan_mode]

source constraints/bnd_environment.sdc

# SCAN PORTS
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
set_input_delay {*}$outside -max 10.0 [get_ports {demod_valid demod_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {demod_valid demod_data[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {erase_valid erase_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {erase_valid erase_data[*]}]

set outside [at_mean_arrival clk_mac]
set_input_delay {*}$outside -max 10.0 [get_ports {mac_valid mac_data[*] stat_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {mac_valid mac_data[*] stat_ready}]
set_output_delay {*}$outside -max 10.0 [get_ports {mac_ready stat_valid stat_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {mac_ready stat_valid stat_data[*]}]

# RESETS
# The tester holds the resets released while it shifts, so they are bounded and not hold-checked.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rst_core_n rst_mac_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_mac_n}]

# SYNCHRONIZERS
# With scan_en at 1 every flop captures its scan input, so the functional data input of a
# synchronizer's first stage, which alone takes data from the other clock, captures nothing in shift.
set_false_path -hold -to [get_pins {*stage1_q*/D}]
