# Release 1.1: counters cleared on read, made as an ECO on the routed and filled database of
# release 1.0. The design is the patched copy of the RTL, and files.synth its synthesis, so that
# equivalence and the RTL comparison prove the ECO netlist against the new RTL.
include = [
    "signoff/bnd_eco1.limits.toml", "signoff/bnd_block.toml", "signoff/bnd_sources.toml",
]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/bnd.v"
def = "build/eco1/flow/6_final.def"
gds = "build/eco1/flow/6_final.gds"

# FROZEN
# The start is release 1.0's final database, fill included. The check leaves fill cells out of its
# comparison: a trial ECO that took 814 fill cells out of its windows and put 793 back had 0
# placement changes, and an except list of those cells failed as naming no change. The fill of the
# windows is therefore listed in the ECO's record, and the goals below count logic cells only.
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The change's own targets, from the estimate written in the ECO's record before its first run:
# 52 logic cells and 250 nets. Cells added may be twice the estimate.
[[goal]]
figure = "cells_added"
max = 104

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 250

# HAND-OFF VIEWS
[[rebuilt]]
committed = "handoff/bnd-1.1.lef"
built = "build/eco1/handoff/bnd.lef"

[[rebuilt]]
committed = "handoff/bnd-1.1_slow.lib"
built = "build/eco1/handoff/bnd_slow.lib"

[[rebuilt]]
committed = "handoff/bnd-1.1_fast.lib"
built = "build/eco1/handoff/bnd_fast.lib"

# IR-DROP SOURCES
[[rebuilt]]
committed = "signoff/bnd_sources.toml"
built = "build/eco1/ir_sources/bnd_sources.toml"

# DRC DECKS
# As for release 1.0: the extra rules run in a run of their own ('make drc-extra-eco1').
[decks]
extra_rules = false

# FAULTS
# As for release 1.0. The faults are planted in rtl/, so each build remakes the patched copy.
[[fault]]
patch = "tests/faults/flag_cycle_late.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
patch = "tests/faults/rs_cycle_late.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
name = "withdrawn_shape_listed"
build = "bash tests/faults/list_withdrawn_shape.sh"
command = "make eco1-check-release"
says = "sram_lef.txt names RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[fault]]
patch = "tests/faults/one_stage_sync.patch"
build = "make eco1-netlist-view THREADS=4 ECO_NETLIST_VIEW_DEF=build/eco1/flow/6_final.def"
fails = "crossings:synchroniser/u_packet_fifo.read_gray_q"
