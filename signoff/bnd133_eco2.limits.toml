kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
# The 133 MHz grade: clk_core at 7.5 ns; clk_mac and the shift clock as in the 115 MHz block.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_mac"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# PORT BUDGETS
[[timing.port]]
name = "demod_*"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "erase_*"
modes = ["func"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "stat_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_code_msps"
min = 266.6

[[goal]]
figure = "bench_flag_latency_cycles"
max = 10

[[goal]]
figure = "bench_rs_latency_cycles"
max = 12

# OUTLINE
# The 133 MHz grade keeps the outline of the 115 MHz block: a die of 2,992.80 x 1,674.54 um.
[[goal]]
figure = "die_area_um2"
max = 5011600
