include = ["signoff/bnd.limits.toml", "signoff/bnd_block.toml", "signoff/bnd_sources.toml"]
design = "design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bnd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bnd_shift.sdc"]

# POWER
# At the sign-off workload and corner, at least 15% below release 1.2's 74.46 mW.
[[goal]]
figure = "power_mw"
max = 63.3

[files]
synth = "build/synth/bnd.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# SPARE STAGE
# The spare stage adds its clusters to the routed database after the routed repair, and nothing else
# of that database may change but wires: every cell, place, clock tree cell and pin stays.
[frozen]
start = "build/flow/5_2_eco.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline", "logic"]
except = ["spare_*"]
reason = "spare cells and their ties, with their tie nets, are added by the spare stage; they drive nothing and no clock reaches them"

# HAND-OFF VIEWS
# The views of earlier releases are kept under names of their own beside the current ones.
[[rebuilt]]
committed = "handoff/bnd.lef"
built = "build/handoff/bnd.lef"

[[rebuilt]]
committed = "handoff/bnd_slow.lib"
built = "build/handoff/bnd_slow.lib"

[[rebuilt]]
committed = "handoff/bnd_fast.lib"
built = "build/handoff/bnd_fast.lib"

# IR-DROP SOURCES
[[rebuilt]]
committed = "signoff/bnd_sources.toml"
built = "build/ir_sources/bnd_sources.toml"

# DRC DECKS
# A release run leaves the kit's extra rules out above 10,000 cells, and at this size they take
# over an hour on one core. They run in a run of their own with extra_rules = true
# ('make drc-extra'), and their results are recorded with the release.
[decks]
extra_rules = false

# FAULTS
# Each latency fault adds one register in the formatter. The RS word at 11 cycles stays inside the
# budget of 12, so it is caught by the testbench's cycle-exact comparison with the model.
[[fault]]
patch = "tests/faults/flag_cycle_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rs_cycle_late.patch"
fails = "bench"

[[fault]]
name = "withdrawn_shape_listed"
build = "bash tests/faults/list_withdrawn_shape.sh"
command = "make check-release"
says = "sram_lef.txt names RM_IHPSG13_2P_1024x32_c2_bm_bist"

# The crossing search needs no layout, so the patched RTL is synthesized and its netlist written over
# the final DEF. That view has no scan chains and fails the shift-mode search on its own, so the fault
# names the synchronizer item.
[[fault]]
patch = "tests/faults/one_stage_sync.patch"
build = "make netlist-view THREADS=4 NETLIST_VIEW_DEF=build/flow/6_final.def"
fails = "crossings:synchroniser/u_packet_fifo.read_gray_q"
