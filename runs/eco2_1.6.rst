Release 1.6: metal-only change
==============================

Release 1.6 answers a read request for a channel 24 to 31 (interface specification, section
"Release 1.6: read requests for unknown channels") and is made on release 1.5's final database of
each grade, fill included, in Metal1 to Metal5 and Via1 to Via4 alone, with the grade's spare cells.
No cell is added, moved, resized or removed. Figures are from run ``eco2-1`` (the stage, GDS and
views of both grades at 8 threads) and run ``eco2-2`` (``make signoff THREADS=8`` of both
configurations with ``--record``, without ``--release``, and every own check) unless a line names
another run; release 1.5's are from run ``release-1.5``.

The change
----------

The patches under ``eco/`` change two lines of the parser: ``request_valid`` loses its channel term
and ``request_what`` becomes 3 when the channel is above 23. The model and bench patches add the
cases of the specification's table (record "Release 1.6 sign-off" for their runs). The mainline
keeps release 1.5's RTL, model, bench and flow, and make applies the patches to a copy under
``build/bnd_eco2/src`` or ``build/bnd133_eco2/src``, which synthesis reads for the equivalence proof.

Derivation
----------

``make eco2-points`` compares release 1.5's final netlist with the synthesis of the patched copy
register by register (``tools/eco_compare.sh``, scan enable held at 0). It ends with exit 1 and 101
points that differ in each grade. ``scripts/eco_derive.py`` then simulates both netlists from the
same random values on every register output, port and bank output (19,696 points compared). 22
points differ there: the four read queue entry gates' enables and 18 register inputs (the read
queue's count, the dropped-read counter and the eight ``what`` bits of the entries). Two of them,
``dropped_q[5]`` and ``dropped_q[6]``, are not in the tool's list, which stops at 100 registers and
one gate; the derivation covers every point that differs in simulation. For each load pin and net
in the cones of those points it works out the value the point needs, rejects any whose change would
move a point that agrees today, and looks for the cheapest source: an existing net (a pin move, no
cell), one spare over existing nets, or two. Only kinds with two or more to a cluster may be used
(inverter, ``nand2``, ``nor2``, ``a22oi``, flop), since a cluster must keep one of each.

==========================  =====================================  =====================================
Fix                         115 MHz                                133 MHz
==========================  =====================================  =====================================
Read request decode         pin C of nor3 ``_035248_`` moves from  an inverter of ``_002005_`` drives pin
                            ``_001538_`` (channel known and queue  B of nand2 ``_035874_`` in place of
                            not empty) to ``_001536_`` (queue      ``_002006_``; this netlist has no net
                            empty): no cell                        equal to "queue not empty"
``what`` bit 0 and bit 1    pin A of the read multiplexer's        the same on ``_043560_`` and
                            nand4 (``_044080_``, ``_044085_``)     ``_043565_``
                            takes the AND of channel known and
                            its own input: a ``nand2`` and an
                            inverter a bit
Spares                      4 (2 ``inv_1``, 2 ``nand2_1``)         5 (3 ``inv_1``, 2 ``nand2_1``)
Pins moved                  3                                      3
==========================  =====================================  =====================================

The architecture plan estimated 6 to 12 spares a grade; the change takes 4 and 5. The plan is
written to ``eco/eco2_bnd.plan`` and ``eco/eco2_bnd133.plan`` (generated, with its generator), and
``make eco2-derive-check`` derives it again in every sign-off and compares. ``make eco2-proof``
applies the plan to release 1.5's netlist alone and proves the result equal to the patched
synthesis before any layout: exit 0 in both grades (6 s and 4 s).

The stage
---------

``flow/eco2.tcl`` (settings in ``flow/settings/eco2.tcl``) reads the grade's release 1.5 final
database after ``make eco2-base`` has found its DEF to be release 1.5's (``9c3a5b1a...`` and
``4fb0b3e1...``). It checks every pin and net of the plan by query, lists the unused spares of
every cluster (inputs on their own cluster's tie nets, output open), and gives each group of the
plan the cluster nearest its pins that still holds more than the group needs of each kind. It cuts
the spares' inputs from their tie nets, connects them and the moved pins, and times every changed
net and moved pin at both corners on the global routes; a group whose paths miss 0.1 ns of setup or
0 ns of hold would take another cluster, at most three times. It then destroys the wires of the
changed nets, routes them on Metal1 to Metal5 with the router's antenna cure left out, checks the
wiring and antennas (repair by bridges only, which was not needed), and fails if any cell's master,
place, orientation or status differs from the start.

=====================================  =====================================  =====================================
                                       115 MHz                                133 MHz
=====================================  =====================================  =====================================
Groups and clusters                    what0 in ``spare_r5_c5``, what1 in     reader and what1 in ``spare_r5_c5``,
                                       ``spare_r6_c5``                        what0 in ``spare_r6_c5``
Attempts                               1                                      1
Changed paths, global routes (slow)    setup +3.007 ns, hold +0.533 ns        setup +3.223 ns, hold +0.759 ns
Changed paths, routed (flow)           setup +2.929 ns, hold +0.535 ns        setup +3.164 ns, hold +0.725 ns
Nets changed by the stage              12                                     16
Router                                 0 violations, 0 wiring faults,         the same
                                       0 antenna violations
Cells in place                         243,466 of 243,466, fill included      245,353 of 245,353
=====================================  =====================================  =====================================

The list of used spares is written by the stage and committed as ``eco/spares_used_bnd.tsv`` and
``eco/spares_used_bnd133.tsv``; ``make eco2-spares-list`` compares it with the stage's output.
The spare map of the integration notes marks the used spares. ``doc/eco2_1.6.png`` and
``doc/eco2_1.6_bnd133.png`` show the changed nets and the used spares of each grade.

Release 1.5 kept
----------------

* ``make eco2-base`` finds each base's final DEF to be release 1.5's before the stage and in every
  sign-off. During this work the tools' make include and the router hooks changed, which made the
  mainline rebuild both grades' release 1.5 databases, once from routing and once from synthesis;
  each time the final DEFs came back to ``9c3a5b1a...`` and ``4fb0b3e1...``.
* ``[frozen]`` in each configuration (start: release 1.5's final DEF; ``ports``, ``pins``,
  ``pin_order``, ``outline``, ``clock_tree``, ``base_layers``): 6 of 6 in both grades, 0 cells
  added, removed, resized or moved. Sign-off counts 13 and 16 nets routed again, the 12
  and 16 that the stage changed and a few neighbours that the router moved.
* ``make mask-layers``: 9 layers differ in each grade, Metal1 to Metal5 and Via1 to Via4, and no
  instance or cell view (``doc/mask_layers_1.6_bnd.rst``, ``doc/mask_layers_1.6_bnd133.rst``).
* ``make spare-clusters`` with the used list: every used spare is wired as listed, every other spare
  is tied with its output open, no cluster has lost its last spare of a kind, and every design
  cell lies within 187.9 um (115 MHz) and 190.4 um (133 MHz) of an unused spare of each kind.
* The LEF of each grade is release 1.5's byte for byte; the Liberty arcs move by at most 3 ps.

Before and after
----------------

Sign-off figures are release 1.5's of run ``release-1.5`` and release 1.6's of run ``eco2-2``; the
changed paths are from ``make eco2-paths`` (the flow's extraction of each layout, slow corner
setup, fast corner hold, worst of each group).

===========================================  ==========  ==========  ==========  ==========
Figure                                       1.5, 115    1.6, 115    1.5, 133    1.6, 133
===========================================  ==========  ==========  ==========  ==========
Read queue ``what`` entries, setup (ns)      +5.430      +4.305      +4.089      +3.271
Read queue count, setup (ns)                 +3.486      +3.486      +2.838      +3.012
Dropped-read counter, setup (ns)             +2.564      +2.564      +1.714      +1.715
Read queue entry gates, setup (ns)           +3.462      +3.462      +2.387      +2.560
The same four groups, worst hold (ns)        +0.262      +0.262      +0.267      +0.267
Worst setup, slow corner (ns)                +1.410      +1.410      +0.315      +0.315
Worst hold, fast corner (ns)                 +0.076      +0.076      +0.061      +0.061
Gate enables, worst setup / hold (ns)        1.590 /     1.589 /     0.841 /     0.838 /
                                             0.220       0.220       0.232       0.232
Power (mW), goal 63.3 / 72.9                 62.956      62.957      72.808      72.810
Nets routed again (sign-off)                 n/a         13     n/a         16
Spares used                                  0           4           0           5
===========================================  ==========  ==========  ==========  ==========

At 133 MHz the read decode no longer passes the channel's NAND, so the count and the entry gates
gain 0.17 ns. The ``what`` entries lose about 1 ns in both grades, because their bit now passes a
``nand2`` and an inverter up to 450 um away; they keep more than 3 ns. The added switching is that
of five gates and twelve or sixteen short nets, under 1 uW in each grade.
