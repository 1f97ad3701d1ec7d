include = "signoff/bnd.limits.toml"
design = "design.json"

[files]
synth = "build/synth/bnd.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "handoff/bnd.lef"
built = "build/handoff/bnd.lef"

[[rebuilt]]
committed = "handoff/bnd_*.lib"
built = "build/handoff/bnd_*.lib"

# Over 10,000 cells the extra rules run on one core for over an hour, so they are left to a release run.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bnd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bnd_shift.sdc"]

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

# SUPPLY
# The chip's straps land on our TopMetal1 pins every 100.8 um, at y = 200 and 1500 um.
[power]
sources.VDD = [["TopMetal1", 47.28, 200.0], ["TopMetal1", 148.08, 200.0], ["TopMetal1", 248.88, 200.0], ["TopMetal1", 349.68, 200.0], ["TopMetal1", 450.48, 200.0], ["TopMetal1", 551.28, 200.0], ["TopMetal1", 652.08, 200.0], ["TopMetal1", 752.88, 200.0], ["TopMetal1", 853.68, 200.0], ["TopMetal1", 954.48, 200.0], ["TopMetal1", 1055.28, 200.0], ["TopMetal1", 1156.08, 200.0], ["TopMetal1", 1256.88, 200.0], ["TopMetal1", 1357.68, 200.0], ["TopMetal1", 1458.48, 200.0], ["TopMetal1", 1559.28, 200.0], ["TopMetal1", 1660.08, 200.0], ["TopMetal1", 1760.88, 200.0], ["TopMetal1", 1861.68, 200.0], ["TopMetal1", 1962.48, 200.0], ["TopMetal1", 2063.28, 200.0], ["TopMetal1", 2164.08, 200.0], ["TopMetal1", 2264.88, 200.0], ["TopMetal1", 2365.68, 200.0], ["TopMetal1", 2466.48, 200.0], ["TopMetal1", 2567.28, 200.0], ["TopMetal1", 2668.08, 200.0], ["TopMetal1", 2768.88, 200.0], ["TopMetal1", 47.28, 1500.0], ["TopMetal1", 148.08, 1500.0], ["TopMetal1", 248.88, 1500.0], ["TopMetal1", 349.68, 1500.0], ["TopMetal1", 450.48, 1500.0], ["TopMetal1", 551.28, 1500.0], ["TopMetal1", 652.08, 1500.0], ["TopMetal1", 752.88, 1500.0], ["TopMetal1", 853.68, 1500.0], ["TopMetal1", 954.48, 1500.0], ["TopMetal1", 1055.28, 1500.0], ["TopMetal1", 1156.08, 1500.0], ["TopMetal1", 1256.88, 1500.0], ["TopMetal1", 1357.68, 1500.0], ["TopMetal1", 1458.48, 1500.0], ["TopMetal1", 1559.28, 1500.0], ["TopMetal1", 1660.08, 1500.0], ["TopMetal1", 1760.88, 1500.0], ["TopMetal1", 1861.68, 1500.0], ["TopMetal1", 1962.48, 1500.0], ["TopMetal1", 2063.28, 1500.0], ["TopMetal1", 2164.08, 1500.0], ["TopMetal1", 2264.88, 1500.0], ["TopMetal1", 2365.68, 1500.0], ["TopMetal1", 2466.48, 1500.0], ["TopMetal1", 2567.28, 1500.0], ["TopMetal1", 2668.08, 1500.0], ["TopMetal1", 2768.88, 1500.0]]
sources.VSS = [["TopMetal1", 22.08, 200.0], ["TopMetal1", 122.88, 200.0], ["TopMetal1", 223.68, 200.0], ["TopMetal1", 324.48, 200.0], ["TopMetal1", 425.28, 200.0], ["TopMetal1", 526.08, 200.0], ["TopMetal1", 626.88, 200.0], ["TopMetal1", 727.68, 200.0], ["TopMetal1", 828.48, 200.0], ["TopMetal1", 929.28, 200.0], ["TopMetal1", 1030.08, 200.0], ["TopMetal1", 1130.88, 200.0], ["TopMetal1", 1231.68, 200.0], ["TopMetal1", 1332.48, 200.0], ["TopMetal1", 1433.28, 200.0], ["TopMetal1", 1534.08, 200.0], ["TopMetal1", 1634.88, 200.0], ["TopMetal1", 1735.68, 200.0], ["TopMetal1", 1836.48, 200.0], ["TopMetal1", 1937.28, 200.0], ["TopMetal1", 2038.08, 200.0], ["TopMetal1", 2138.88, 200.0], ["TopMetal1", 2239.68, 200.0], ["TopMetal1", 2340.48, 200.0], ["TopMetal1", 2441.28, 200.0], ["TopMetal1", 2542.08, 200.0], ["TopMetal1", 2642.88, 200.0], ["TopMetal1", 2743.68, 200.0], ["TopMetal1", 2844.48, 200.0], ["TopMetal1", 22.08, 1500.0], ["TopMetal1", 122.88, 1500.0], ["TopMetal1", 223.68, 1500.0], ["TopMetal1", 324.48, 1500.0], ["TopMetal1", 425.28, 1500.0], ["TopMetal1", 526.08, 1500.0], ["TopMetal1", 626.88, 1500.0], ["TopMetal1", 727.68, 1500.0], ["TopMetal1", 828.48, 1500.0], ["TopMetal1", 929.28, 1500.0], ["TopMetal1", 1030.08, 1500.0], ["TopMetal1", 1130.88, 1500.0], ["TopMetal1", 1231.68, 1500.0], ["TopMetal1", 1332.48, 1500.0], ["TopMetal1", 1433.28, 1500.0], ["TopMetal1", 1534.08, 1500.0], ["TopMetal1", 1634.88, 1500.0], ["TopMetal1", 1735.68, 1500.0], ["TopMetal1", 1836.48, 1500.0], ["TopMetal1", 1937.28, 1500.0], ["TopMetal1", 2038.08, 1500.0], ["TopMetal1", 2138.88, 1500.0], ["TopMetal1", 2239.68, 1500.0], ["TopMetal1", 2340.48, 1500.0], ["TopMetal1", 2441.28, 1500.0], ["TopMetal1", 2542.08, 1500.0], ["TopMetal1", 2642.88, 1500.0], ["TopMetal1", 2743.68, 1500.0], ["TopMetal1", 2844.48, 1500.0]]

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
from = ["u_packet_fifo.memory_q", "u_status_fifo.memory_q"]
reason = "queue words are written in one clock and read in the other only once the synchronized write pointer shows them"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["mac_data[0]"]
reason = "bit 0 is reserved in every MAC packet type, so no register stores it"
