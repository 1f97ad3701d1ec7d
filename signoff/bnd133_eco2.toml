# Release 1.6 of the 133 MHz grade: read requests for unknown channels answered, made as a metal-only
# change on release 1.5's final database. The design is the patched copy of the RTL, model and bench,
# and files.synth its synthesis, so equivalence proves the changed netlist against the new RTL.
include = ["signoff/bnd133_eco2.limits.toml", "signoff/bnd_block.toml", "signoff/bnd_sources.toml"]
design = "build/bnd133_eco2/design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/bnd133_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bnd_shift.sdc"]

# POWER
# As for release 1.5: at least 15% below release 1.3's 85.78 mW.
[[goal]]
figure = "power_mw"
max = 72.9

[files]
synth = "build/bnd133_eco2/synth/bnd.v"
def = "build/bnd133_eco2/flow/6_final.def"
gds = "build/bnd133_eco2/flow/6_final.gds"

# METAL-ONLY CHANGE
# The start is release 1.5's final DEF of the grade, fill included. Only wires and vias on Metal1 to
# Metal5 and Via1 to Via4 may change, and spare pins move from their tie nets to the change's nets.
[frozen]
start = "build/bnd133/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The stage changes 13 nets; the router may move neighbours' wires to make way.
[[goal]]
figure = "nets_rerouted"
max = 200

# HAND-OFF VIEWS
# Release 1.6's views keep the grade's library and cell names; release 1.5's are kept beside them.
[[rebuilt]]
committed = "handoff/bnd133-1.6.lef"
built = "build/bnd133_eco2/handoff/bnd.lef"

[[rebuilt]]
committed = "handoff/bnd133-1.6_slow.lib"
built = "build/bnd133_eco2/handoff/bnd_slow.lib"

[[rebuilt]]
committed = "handoff/bnd133-1.6_fast.lib"
built = "build/bnd133_eco2/handoff/bnd_fast.lib"

# IR-DROP SOURCES
[[rebuilt]]
committed = "signoff/bnd_sources.toml"
built = "build/bnd133_eco2/ir_sources/bnd_sources.toml"

# DRC DECKS
# As for release 1.5, the kit's extra rules run in a run of their own ('make drc-extra').
[decks]
extra_rules = false

# FAULTS
# The faults are planted in rtl/, so each build makes the patched copy again.
[[fault]]
patch = "tests/faults/flag_cycle_late.patch"
build = "make eco2-src CONFIG=bnd133_eco2"
fails = "bench"

[[fault]]
patch = "tests/faults/rs_cycle_late.patch"
build = "make eco2-src CONFIG=bnd133_eco2"
fails = "bench"

[[fault]]
name = "withdrawn_shape_listed"
build = "bash tests/faults/list_withdrawn_shape.sh build/bnd133_eco2/kit/sram_lef.txt"
command = "make check-release CONFIG=bnd133_eco2"
says = "sram_lef.txt names RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[fault]]
patch = "tests/faults/one_stage_sync.patch"
build = "make eco2-src CONFIG=bnd133_eco2 && make netlist-view THREADS=4 CONFIG=bnd133_eco2 NETLIST_VIEW_DEF=build/bnd133_eco2/flow/6_final.def"
fails = "crossings:synchroniser/u_packet_fifo.read_gray_q"
