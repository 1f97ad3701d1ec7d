include = ["signoff/bnd133.limits.toml", "signoff/bnd_block.toml", "signoff/bnd_sources.toml"]
design = "design133.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bnd133_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bnd_shift.sdc"]

# POWER
# At the sign-off workload and corner, at least 15% below release 1.3's 85.78 mW.
[[goal]]
figure = "power_mw"
max = 72.9

[files]
synth = "build/bnd133/synth/bnd.v"
def = "build/bnd133/flow/6_final.def"
gds = "build/bnd133/flow/6_final.gds"

# SPARE STAGE
# The spare stage adds its clusters to the routed database after the routed repair, and nothing else
# of that database may change but wires: every cell, place, clock tree cell and pin stays.
[frozen]
start = "build/bnd133/flow/5_2_eco.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline", "logic"]
except = ["spare_*"]
reason = "spare cells and their ties, with their tie nets, are added by the spare stage; they drive nothing and no clock reaches them"

# HAND-OFF VIEWS
# The grade's views are committed under names of their own, beside those of earlier releases. Its
# abstract keeps release 1.2's outline and pins ('make slot-check'), but the wiring behind the pins,
# and with it the antenna figures, differ.
[[rebuilt]]
committed = "handoff/bnd133.lef"
built = "build/bnd133/handoff/bnd.lef"

[[rebuilt]]
committed = "handoff/bnd133_slow.lib"
built = "build/bnd133/handoff/bnd_slow.lib"

[[rebuilt]]
committed = "handoff/bnd133_fast.lib"
built = "build/bnd133/handoff/bnd_fast.lib"

# IR-DROP SOURCES
[[rebuilt]]
committed = "signoff/bnd_sources.toml"
built = "build/bnd133/ir_sources/bnd_sources.toml"

# DRC DECKS
# As in release 1.2, the kit's extra rules run in a run of their own.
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
build = "bash tests/faults/list_withdrawn_shape.sh build/bnd133/kit/sram_lef.txt"
command = "make check-release CONFIG=bnd133"
says = "sram_lef.txt names RM_IHPSG13_2P_1024x32_c2_bm_bist"

# The crossing search needs no layout, so the patched RTL is synthesized and its netlist written over
# the final DEF. That view has no scan chains and fails the shift-mode search on its own, so the fault
# names the synchronizer item.
[[fault]]
patch = "tests/faults/one_stage_sync.patch"
build = "make netlist-view THREADS=4 CONFIG=bnd133 NETLIST_VIEW_DEF=build/bnd133/flow/6_final.def"
fails = "crossings:synchroniser/u_packet_fifo.read_gray_q"
