# DEMODULATOR AND ERASURE PORTS
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 3.5 [get_ports {demod_valid demod_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {demod_valid demod_data[*]}]
set_output_delay {*}$outside -max 3.9 [get_ports {erase_valid erase_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {erase_valid erase_data[*]}]

# MAC AND STATUS PORTS
set outside [at_mean_arrival clk_mac]
set_input_delay {*}$outside -max 8.0 [get_ports {mac_valid mac_data[*] stat_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {mac_valid mac_data[*] stat_ready}]
set_output_delay {*}$outside -max 8.0 [get_ports {mac_ready stat_valid stat_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {mac_ready stat_valid stat_data[*]}]

# SCAN PORTS
# Outside shift mode the scan ports are held to a plain share of the core period.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 2.6 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2.6 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# CROSSINGS
# clk_core and clk_mac are asynchronous and every path between them ends in a synchronizer,
# so each direction is bounded to one core period and its hold check is dropped.
set_max_delay -ignore_clock_latency $core_period_ns -from [get_clocks clk_core] -to [get_clocks clk_mac]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mac]
# The status FIFO drives stat_data from words written in clk_core, which settle two clk_mac cycles
# before the synchronized write pointer shows them, so that path is bounded by one clk_mac period.
set_max_delay -ignore_clock_latency $mac_period_ns -from [get_clocks clk_core] -to [get_ports {stat_data[*]}]
# Same bound from the MAC side, for the same reason as the first.
set_max_delay -ignore_clock_latency $core_period_ns -from [get_clocks clk_mac] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_mac] -to [get_clocks clk_core]

# RESETS
# The core reset clears the core at its assertion and is released through a synchronizer in each
# clock, so its paths are bounded to one core period and not hold-checked against a clock.
set_max_delay -ignore_clock_latency $core_period_ns -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# The MAC reset is released in step with clk_mac and only sampled, by a synchronizer in each clock. It
# has the MAC inputs' budget, and its path into the clk_core synchronizer is a crossing, bounded to one
# core period after that budget.
set outside [at_mean_arrival clk_mac]
set_input_delay {*}$outside -max 8.0 [get_ports rst_mac_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_mac_n]
set_max_delay -ignore_clock_latency [expr {8.0 + $core_period_ns}] -from [get_ports rst_mac_n] -to [get_clocks clk_core]
