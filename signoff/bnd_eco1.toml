# Release 1.1: counters cleared on read, made as an ECO on the routed and filled database of
# release 1.0. The design is the patched copy of the RTL, and files.synth its synthesis, so that
# equivalence and the RTL comparison prove the ECO netlist against the new RTL.
include = ["signoff/bnd_eco1.limits.toml", "signoff/bnd_block.toml", "signoff/bnd_sources.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/bnd.v"
def = "build/eco1/flow/6_final.def"
gds = "build/eco1/flow/6_final.gds"

# IR-DROP SOURCES
[[rebuilt]]
committed = "signoff/bnd_sources.toml"
built = "build/eco1/ir_sources/bnd_sources.toml"

# DRC DECKS
# As for release 1.0: the extra rules run in a run of their own ('make drc-extra-eco1').
[decks]
extra_rules = false
