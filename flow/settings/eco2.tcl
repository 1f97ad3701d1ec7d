# RELEASE 1.6 CHANGE
# A group of the plan takes its spares from one cluster. A cluster gives a kind only while it holds
# more than the group needs of it, so no cluster loses its last spare of a kind, and a cluster that
# already serves a group is taken again only where no other lies within eco2_spread_reach of the
# group's pins.
set eco2_spread_reach 200.0

# Changed paths must keep this much setup and hold slack at every corner on the global routes, or the
# group that made them takes another cluster, at most eco2_attempts times.
set eco2_least_setup 0.1
set eco2_least_hold 0.0
set eco2_attempts 3

# Rounds of routing again for nets with wiring faults, as in the spare stage.
set eco2_reroute_rounds 2
