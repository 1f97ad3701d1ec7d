# What the block's configurations share: macros, scan, port budgets beyond the specification's,
# crossings and structure. Each configuration includes this file and names its own modes.

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from clk_mac flops to clk_core flops"

# SHIFT-MODE PORT BUDGETS
# The tester drives and strobes the functional ports at the scan ports' 10 ns while it shifts.
[[timing.port]]
name = "demod_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "erase_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "mac_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "stat_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The MAC reset is released in step with clk_mac and sampled by a synchronizer in each clock, so it
# has the MAC inputs' budget.
[[timing.port]]
name = "rst_mac_n"
modes = ["func"]
input_ns = [0.0, 8.0]

# Outside shift the scan ports carry no tester data and are held to a share of the core period.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.6]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_packet_fifo.read_gray_q", "u_packet_fifo.write_gray_q", "u_status_fifo.read_gray_q", "u_status_fifo.write_gray_q"]
reason = "Gray-coded queue pointers, each bit through a two-flop synchronizer in the other clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_mac_n"]
reason = "each reset port is released through a reset synchronizer in each clock"

[[crossing]]
scheme = "qualified"
from = ["u_packet_fifo.g_entry*.data_q", "u_status_fifo.g_entry*.data_q"]
reason = "queue words are written in one clock and read in the other only once the synchronized write pointer shows them"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["mac_data[0]"]
reason = "bit 0 is reserved in every MAC packet type, so no register stores it"
