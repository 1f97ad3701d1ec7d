include = ["signoff/bnd.limits.toml", "signoff/bnd_block.toml", "signoff/bnd_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/bnd.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "handoff/bnd.lef"
built = "build/handoff/bnd.lef"

[[rebuilt]]
committed = "handoff/bnd_*.lib"
built = "build/handoff/bnd_*.lib"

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

