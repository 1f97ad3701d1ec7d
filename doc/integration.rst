Integration notes
=================

``bnd`` is a flat hard block of 2,992.80 x 1,674.54 um on IHP SG13G2, placed
in the headend receiver chip between the demodulator and the trellis and
Reed-Solomon decoders. We deliver it as GDS, an abstract LEF, Liberty at the
slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, the routed netlist,
SPEF at both corners, the SDC of the functional and shift modes and a SCANDEF
of the six chains.

Every figure below names the run that made it (the runs are listed in the
record of layout runs). The block comes in two grades from the same RTL, in the
same slot: ``clk_core`` at 115 MHz (8.695 ns) and at 133 MHz (7.5 ns). Release
1.7 is the current release of both: the RTL of release 1.6 with three faults
mended, laid out anew, with the clock gates of release 1.4, the clusters of
spare cells of release 1.5 and the answered read requests of release 1.6.
Positions are in um from the lower left corner of the die.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Views in the repository
     - Change
   * - 1.0
     - 211bd14
     - ``handoff/bnd-1.0.lef``, ``handoff/bnd-1.0_slow.lib``,
       ``handoff/bnd-1.0_fast.lib``
     - first release
   * - 1.1
     - dcf7a32
     - ``handoff/bnd-1.1.lef``, ``handoff/bnd-1.1_slow.lib``,
       ``handoff/bnd-1.1_fast.lib``
     - counters cleared on read (interface specification, Read requests), as
       an ECO on release 1.0's routed block
   * - 1.2
     - 0d769c4
     - ``handoff/bnd-1.2.lef``, ``handoff/bnd-1.2_slow.lib``,
       ``handoff/bnd-1.2_fast.lib``
     - release 1.1's function, laid out again: buses in bit order, the
       ``clk_mac`` root and the SRAM clock feeds rebuilt, a buffer at every pin
   * - 1.3
     - b612013
     - ``handoff/bnd133-1.3.lef``, ``handoff/bnd133-1.3_slow.lib``,
       ``handoff/bnd133-1.3_fast.lib``
     - the 133 MHz grade: release 1.2's RTL laid out again for ``clk_core`` at
       7.5 ns in release 1.2's slot
   * - 1.4, 115 MHz
     - 5487ed6
     - ``handoff/bnd-1.4.lef``, ``handoff/bnd-1.4_slow.lib``,
       ``handoff/bnd-1.4_fast.lib``
     - clock gates on the lane contexts, queue entries and read requests, laid
       out again in release 1.2's slot
   * - 1.4, 133 MHz
     - 5487ed6
     - ``handoff/bnd133-1.4.lef``, ``handoff/bnd133-1.4_slow.lib``,
       ``handoff/bnd133-1.4_fast.lib``
     - the same RTL at 7.5 ns in the same slot
   * - 1.5, 115 MHz
     - 99a5c7c; the mainline's ``CONFIG=bnd``
     - ``handoff/bnd-1.5.lef``, ``handoff/bnd-1.5_slow.lib``,
       ``handoff/bnd-1.5_fast.lib``
     - 85 clusters of spare cells for metal-only changes, added to release
       1.4's routed layout
   * - 1.5, 133 MHz
     - 99a5c7c; the mainline's ``CONFIG=bnd133``
     - ``handoff/bnd133-1.5.lef``, ``handoff/bnd133-1.5_slow.lib``,
       ``handoff/bnd133-1.5_fast.lib``
     - the same clusters in the 133 MHz grade
   * - 1.6, 115 MHz
     - 615149e, ``CONFIG=bnd_eco2``
     - ``handoff/bnd-1.6.lef``, ``handoff/bnd-1.6_slow.lib``,
       ``handoff/bnd-1.6_fast.lib``
     - read requests for channels 24 to 31 answered, as a metal-only change
       of release 1.5's layout with its spare cells
   * - 1.6, 133 MHz
     - 615149e, ``CONFIG=bnd133_eco2``
     - ``handoff/bnd133-1.6.lef``, ``handoff/bnd133-1.6_slow.lib``,
       ``handoff/bnd133-1.6_fast.lib``
     - the same change on the 133 MHz grade's release 1.5 layout
   * - 1.7, 115 MHz
     - the mainline's ``CONFIG=bnd``
     - ``handoff/bnd.lef``, ``handoff/bnd_slow.lib``, ``handoff/bnd_fast.lib``
     - three faults of release 1.6 mended (output queue merge, late
       intervals at K = 16, MAC reset), laid out anew in the same slot
   * - 1.7, 133 MHz
     - the mainline's ``CONFIG=bnd133``
     - ``handoff/bnd133.lef``, ``handoff/bnd133_slow.lib``,
       ``handoff/bnd133_fast.lib``
     - the same RTL at 7.5 ns in the same slot

Each earlier release is rebuilt from its own commit by ``make release-1.0`` to
``make release-1.6`` (all seven: ``make releases``), which build that commit's
layouts and compare their final DEFs with the released checksums. The mainline
builds release 1.7 by ``make gds handoff`` and ``make gds handoff
CONFIG=bnd133``, into ``build/handoff`` and ``build/bnd133/handoff``. Every hand-off holds the same set of files: GDS,
LEF, Liberty at both corners, netlist, SPEF at both corners, the SDC of both
modes, SCANDEF and a README that names the release, commit and run.

**Release 1.1** changes nothing at the ports. Its LEF is byte for byte release
1.0's, and the pins, outline, clock trees, scan chains and every placed cell
are those of release 1.0. The ECO adds 55 logic cells in the reader, described
in the ECO record. In the timing views of run ``release-1.1`` the port arcs
differ from release 1.0's by at most 2.9 ps. The ``clk_core`` minimum period of
the slow view rises from 7.855 to 7.901 ns, because the read queue's head
pointer, which starts the block's worst path, now also drives the capture
decode.

**Release 1.2** keeps the outline, the port names, the edge and layer of every
pin, and the function of release 1.1. Every pin moves along its edge (280 of
280 in ``scripts/compare_views.py`` on the two LEFs): the buses are in bit
order, by the rule and at the places of the pin table below. Its Liberty has
the same arcs as release 1.1's; their values change with the new layout. The
table gives the largest value of each kind of arc over a bus, at the first
entry of its table (the smallest transition and load), in ns, from the views of
run ``release-1.2`` against those of run ``release-1.1``.

.. list-table:: Port arcs, release 1.1 and 1.2
   :header-rows: 1

   * - Arc
     - 1.1 slow
     - 1.2 slow
     - 1.1 fast
     - 1.2 fast
   * - ``demod_data`` setup to ``clk_core``
     - 0.616
     - 0.026
     - 0.108
     - -0.095
   * - ``demod_data`` hold to ``clk_core``
     - 1.186
     - 1.207
     - 0.491
     - 0.490
   * - ``clk_core`` to ``erase_data``
     - 2.192
     - 2.236
     - 0.897
     - 0.899
   * - ``mac_data`` setup to ``clk_mac``
     - 0.163
     - 0.431
     - 0.008
     - 0.084
   * - ``mac_data`` hold to ``clk_mac``
     - 1.206
     - 1.015
     - 0.476
     - 0.454
   * - ``clk_mac`` to ``stat_data``
     - 4.758
     - 4.902
     - 1.811
     - 1.913
   * - ``clk_core`` minimum period
     - 7.901
     - 7.718
     - 3.170
     - 3.184
   * - ``clk_mac`` minimum period
     - 5.795
     - 6.580
     - 2.403
     - 2.678

The ``clk_mac`` arcs and minimum period grow by up to 0.79 ns at the slow
corner and stay far inside the 16 ns period and the 8 ns port budgets. The pin capacitance falls where release 1.0 had a long wire
on the port net: in the slow view, 18 pins of release 1.0 were above 20 fF
(``scan_out`` up to 270 fF, ``mac_data`` up to 94 fF), and one pin of release
1.2 is, ``clk_core`` at 58 fF.

From release 1.1 a MAC reset clears the counters. In release 1.0 the
dropped-read and refused-packet counters are cleared by the core reset alone,
while the decode of a dropped read comes from flops on the read queue's reset.
A MAC reset asserted within a setup window of a ``clk_core`` edge can
therefore leave those counters with some bits updated and others not. Release
1.0 is not changed; integrators who need exact counts from 1.0 should follow a
MAC reset with a core reset.

**Release 1.3** is the 133 MHz grade, described in the section after next.

Release 1.4
-----------

Release 1.4 puts clock gates on the register groups that hold between writes:
each field group of each channel of both lane contexts, every entry of both
clock-crossing queues and every entry of the reader's request queue, 196 gates
in all, each with its test enable on ``scan_en`` and open while its flops'
reset is asserted. The function at the ports is release 1.2's, cycle for cycle.
Both grades are laid out again in release 1.2's slot. The figures of this
section are from run ``release-1.4``, which built and signed off both grades
from one commit, unless another run is named.

.. list-table:: Taking release 1.4 in place of release 1.2 or 1.3
   :header-rows: 1

   * - Item
     - Release 1.4 against the release of the same grade
     - Read from
   * - Timing views
     - new Liberty at both corners (``handoff/bnd-1.4_*.lib`` at 115 MHz,
       ``handoff/bnd133-1.4_*.lib`` at 133 MHz, library and cell names as before),
       new SPEF and netlist; the arcs are compared below
     - hand-off of run ``release-1.4``
   * - Power at the sign-off workload
     - 62.94 mW against 74.46 mW at 115 MHz, 72.80 mW against 85.78 mW at
       133 MHz, 15% less in both; the power grid and IR landing points stay
     - sign-off power check, record "Power after release 1.4"
   * - Clock insertion
     - ``clk_core`` mean 1.848 ns slow and 0.806 ns fast at 115 MHz (1.769 and
       0.786 before), 1.818 and 0.793 ns at 133 MHz (1.814 and 0.817); the
       spread of the register arrivals doubles to 0.43 ns at the slow corner,
       since the branches behind the gates are built of smaller buffers
     - ``make clock-report``
   * - Abstract
     - outline and all 280 pins equal to release 1.2's in name, direction,
       layer and position (``make slot-check``); obstructions and the pins'
       antenna figures differ
     - ``handoff/bnd-1.4.lef``, ``handoff/bnd133-1.4.lef``
   * - Unchanged
     - ports and their function, latencies (flag 9, RS erasures 10 ``clk_core``
       cycles), throughput, outline, macro rows and banks, power grid, IR
       landing points, scan ports, six chains of 2,769 and 2,770 flops (in
       another order: make patterns from the release's own SCANDEF), resets
     - sign-off of both configurations

In shift mode every gate is open, so the scan chains shift as before. In
``func`` a gate that is closed during a capture cycle holds its flops, which
is what their functional enable asks for.

**Port arcs at 115 MHz.** Most arcs move by a few tens of ps. The largest
changes for the worse are ``demod_data`` setup to ``clk_core`` (0.026 to
0.432 ns at the slow corner), clock to ``stat_data`` from either clock (up to
0.40 ns), ``demod_valid`` setup (0.33 ns), ``rst_core_n`` setup (0.24 ns),
``mac_data`` hold (0.23 ns) and ``scan_in`` hold to ``clk_mac`` (0.21 ns), all
inside the port budgets, which both sign-offs time. The minimum pulse widths
of both clocks grow by about 0.12 ns, far below half a period.

.. include:: arcs_1.4_115.rst

**Port arcs at 133 MHz.** The largest changes for the worse are the
``clk_mac`` minimum period (7.41 to 7.91 ns against 16 ns), ``mac_valid``
setup (0.48 ns), clock to ``stat_data`` (0.24 ns), ``mac_data`` hold
(0.22 ns) and ``stat_ready`` setup (0.20 ns), all inside the port budgets.

.. include:: arcs_1.4_133.rst

Release 1.7
-----------

Release 1.7 mends three faults of release 1.6 in the RTL and lays out both
grades anew in release 1.2's slot: the output queue merges an RS word only
into the tail of its own burst and frame, an interval past the sixteenth at
K = 16 no longer updates the map or gives RS words, and a MAC reset can no
longer leave a channel's settings or a descriptor half written. The figures of
this section are from run ``repairs-signoff-1``, whose layouts run
``release-1.7`` rebuilt to the same checksums, unless another run is named.

.. list-table:: Taking release 1.7 in place of release 1.6
   :header-rows: 1

   * - Item
     - Release 1.7 against release 1.6 of the same grade
     - Read from
   * - Erasure stream
     - RS words of another frame or below the tail's range are no longer
       merged into the queue's tail, so the decoders see every erased byte
       range; at K = 16 an interval past the sixteenth gives its trellis word
       (index 15) but no RS word and no map update. Latencies (flag 9, RS 10
       ``clk_core`` cycles) and throughput are unchanged
     - interface specification, sections "Output queue and overload" and
       "Malformed streams"
   * - MAC reset
     - sampled in each clock: ``mac_ready`` and ``stat_valid`` fall at the
       second ``clk_mac`` edge after the assertion (a packet accepted before
       that is lost), the read queue and counters clear at the second
       ``clk_core`` edge; settings, descriptors and lanes are never touched.
       The core reset is unchanged
     - interface specification, section "Resets"; ``make reset-domains``
   * - Masks
     - every layer: both grades are laid out anew
     - GDS of the hand-off
   * - Slot and abstract
     - the same outline, pin names, directions, layers and positions as
       release 1.2 (280 of 280 pins); obstructions and the pins' antenna
       figures differ
     - ``make slot-check``; ``handoff/bnd.lef``, ``handoff/bnd133.lef``
   * - Timing views
     - new Liberty at both corners; ``rst_mac_n`` now has setup and hold arcs
       against both clocks, since it is sampled; the other arcs are compared
       below
     - hand-off of run ``release-1.7``
   * - Power at the sign-off workload
     - 62.68 mW (1.6: 62.96) and 71.63 mW (1.6: 72.81), against 63.3 and
       72.9 mW; power grid and IR landing points unchanged
     - sign-off power check
   * - Netlist, scan and spares
     - a new netlist; six chains of 2,777 flops in a new order (make patterns
       from the release's own SCANDEF); 85 spare clusters in the same grid,
       none used (spare map below)
     - ``handoff/bnd.v``, ``handoff/bnd.scandef`` of the hand-off

What the chip team takes: the whole hand-off of the grade (GDS, LEF, Liberty,
netlist, SPEF, SDC, SCANDEF). A chip that used release 1.6 keeps its
floorplan, power grid and port timing budgets, and makes new scan patterns and
clock balancing from the new views. The MAC must keep the burst tags of one
channel's bursts in one frame apart, which the interface now states.

**Port arcs at 115 MHz.** The largest changes for the worse are ``mac_valid``
setup to ``clk_mac`` (2.16 to 3.31 ns at the slow corner), ``scan_in`` setup
to ``clk_core`` (-0.07 to 0.81 ns), clock to ``stat_valid`` (3.65 to 4.17 ns)
and the ``clk_mac`` minimum period (6.42 to 6.79 ns against 16 ns), all inside
the port budgets, which both sign-offs time.

.. include:: arcs_1.7_115.rst

**Port arcs at 133 MHz.** The largest changes for the worse are clock to
``mac_ready`` (4.82 to 5.93 ns at the slow corner, against a budget of 8 ns)
and the ``clk_mac`` minimum period (7.91 to 9.00 ns against 16 ns), both
inside the port budgets.

.. include:: arcs_1.7_133.rst

Release 1.6
-----------

Release 1.6 answers a read request for a channel 24 to 31, which releases 1.0
to 1.5 refuse without an answer (interface specification, section "Release
1.6: read requests for unknown channels"). It is made on release 1.5's final
layout of each grade in the metal and via layers alone, with the grade's spare
cells: every cell, fill cell, pin and clock tree of release 1.5 stays where it
was. The figures of this section are from run ``release-1.6``, which built and
signed off both grades from one commit, unless another run is named.

.. list-table:: Taking release 1.6 in place of release 1.5
   :header-rows: 1

   * - Item
     - Release 1.6 against release 1.5 of the same grade
     - Read from
   * - Function at the MAC port
     - a read request (type 00) for a channel 24 to 31 is still counted as a
       refused packet, and is then queued as a read of what 3, or dropped and
       counted as a dropped read when the read queue is full; the other three
       packet types for such a channel are refused as before
     - interface specification, section "Release 1.6: read requests for
       unknown channels"
   * - Function at the status port
     - such a read is answered with status 2 (bad request), what 3 in the
       header whatever the request's own what, its tag, frame tag 0 and data 0,
       at a bad-request answer's times; every other answer, the latencies, the
       throughput and the counters' capture edge are unchanged
     - the same section; the MAC's count of unanswered reads now sees every
       read answered or dropped
   * - Masks
     - Metal1 to Metal5 and Via1 to Via4 only (tables below); no instance,
       cell view, base layer, TopVia1 or TopMetal layer differs
     - ``make mask-layers``, layer by layer against release 1.5's GDS
   * - Slot and abstract
     - nothing changes: the LEF of each grade is byte for byte release 1.5's
     - ``make slot-check``; ``handoff/bnd.lef``, ``handoff/bnd133.lef``
   * - Timing views
     - new Liberty at both corners (``handoff/bnd_*.lib``,
       ``handoff/bnd133_*.lib``, library and cell names as before); the arcs
       move by at most 3 ps (tables below)
     - hand-off of run ``release-1.6``
   * - Netlist
     - the same instances; 4 spares at 115 MHz and 5 at 133 MHz now have a
       function (below), and 3 pins of design cells moved to other nets
     - ``handoff/bnd.v`` of the hand-off; ``eco/spares_used_bnd.tsv`` and
       ``eco/spares_used_bnd133.tsv``
   * - Scan and test
     - the six chains, their order and the SCANDEF are release 1.5's; no flop
       was added, so the spare flops and the spare clock gates are still
       unused
     - sign-off of both configurations, ``[frozen]`` check against release
       1.5's final DEF

What the chip team takes: the new GDS of the grade, whose masks differ from
release 1.5's only on the nine layers below, the new Liberty, netlist and SPEF
of the hand-off, and the same LEF, SDC and SCANDEF. A chip that used release
1.5 changes nothing in its floorplan, power grid, scan patterns or clock
balancing.

**Spares used.** Each change takes inverters and ``nand2`` gates only, the
kinds that a cluster holds two or more of, so no cluster loses its last spare
of a kind and every design cell still lies within 200 um of an unused spare of
each kind (``make spare-clusters``). The spare map below marks them.

.. list-table:: Spares used by release 1.6
   :header-rows: 1

   * - Grade
     - Cluster
     - Cells
     - Function
   * - 115 MHz
     - ``spare_r5_c5``
     - ``inv0``, ``nand0``
     - ``what`` bit 0 forced to 3 for an unknown channel
   * - 115 MHz
     - ``spare_r6_c5``
     - ``inv0``, ``nand0``
     - ``what`` bit 1, the same
   * - 133 MHz
     - ``spare_r5_c5``
     - ``inv0``; ``inv1``, ``nand0``
     - the read decode without the channel term; ``what`` bit 1
   * - 133 MHz
     - ``spare_r6_c5``
     - ``inv0``, ``nand0``
     - ``what`` bit 0

At 115 MHz the read decode needs no spare: one input of the decode's gate
moves from the net that combines "channel known" with "queue not empty" to
the "queue empty" net. SP-4 of the design review (a spare flop's place in the
clock leaves) stays untested, because this change needs no register.

**Mask layers at 115 MHz.**

.. include:: mask_layers_1.6_bnd.rst

**Mask layers at 133 MHz.**

.. include:: mask_layers_1.6_bnd133.rst

**Port arcs at 115 MHz.** Only the wires of the changed nets and a few
neighbours moved, and the largest change is 1 ps.

.. include:: arcs_1.6_115.rst

**Port arcs at 133 MHz.** The largest change is 3 ps (``clk_mac`` minimum
period at the slow corner, 7.908 to 7.911 ns against 16 ns).

.. include:: arcs_1.6_133.rst

Release 1.5
-----------

Release 1.5 adds 85 clusters of spare cells to both grades, so that a later
change of function can be made in the metal and via layers alone. The function
at the ports, the slot, the clock trees and every cell of release 1.4 stay; the
spares drive nothing and no clock reaches them. The figures of this section are
from run ``release-1.5``, which built and signed off both grades from one
commit, unless another run is named.

.. list-table:: Taking release 1.5 in place of release 1.4
   :header-rows: 1

   * - Item
     - Release 1.5 against release 1.4 of the same grade
     - Read from
   * - Slot
     - nothing changes: outline, all 280 pins in name, direction, layer and
       position, macro rows and orientation, power grid and IR landing points
     - ``make slot-check`` against release 1.2's abstract
   * - Timing views
     - new Liberty at both corners (``handoff/bnd_*.lib`` at 115 MHz,
       ``handoff/bnd133_*.lib`` at 133 MHz, library and cell names as before),
       new SPEF and netlist; the router moved some wires beside the spares, so
       the arcs move by a few ps (tables below)
     - hand-off of run ``release-1.5``
   * - Abstract
     - pins and outline unchanged; the obstructions may differ
     - ``handoff/bnd.lef``, ``handoff/bnd133.lef``
   * - Netlist
     - 2,125 more instances, all named ``spare_*``: 1,615 spares and 510 tie
       cells on 510 tie nets; no spare output is connected
     - ``handoff/bnd.v`` of the hand-off
   * - Spare map
     - the clusters, their places and contents, below
     - ``make spare-map``
   * - Unchanged
     - ports and their function, latencies (flag 9, RS erasures 10 ``clk_core``
       cycles), throughput, six chains of 2,769 and 2,770 flops in release
       1.4's order, resets, clock insertion
     - sign-off of both configurations, ``[frozen]`` check against release
       1.4's routed database

Using the spares
~~~~~~~~~~~~~~~~

A change of function after release 1.5 is made on that release's routed
database of the grade (the finishing stage's database, fill included), as a
release of its own:

1. Synthesize the changed RTL and list the logic that the change adds: its new
   gates and registers, each matched to a spare of the mix in the nearest
   complete cluster (the spare map gives each cluster's place; every design
   cell lies within 200 um of one).
2. In a script of the flow, open the routed database, disconnect each chosen
   spare's inputs from their tie net, connect them and its output to the
   design's nets, and take the replaced cells' outputs off their loads. A tie
   that keeps no load stays in place with its net empty.
3. Destroy the wires of every net whose pins changed, route those nets
   incrementally, and repeat the antenna repair and the router's check. Fill is
   not placed again: no cell may move or be added, so a change that needs a
   cell that no cluster has is not a metal-only change.
4. Sign off the new database with a ``[frozen]`` table whose start is release
   1.5's final DEF of the grade and whose ``keep`` is ``base_layers``,
   ``pins``, ``pin_order`` and ``outline``: ``base_layers`` holds the same cells
   in the same places, fill included, so only the metal and via layers may
   differ. The equivalence check is then made against the changed RTL.

Such a change may alter Metal1 to Metal5 and Via1 to Via4, the block's signal
layers. TopMetal1 (the power grid and supply pins), TopVia1, the contacts and
every layer below them stay. A register built from spares on the free clock
costs about 7 uW a flop at 133 MHz; the specification's section "Spare cells"
states how many the 133 MHz power goal allows. Each cluster carries a spare
clock gate for a register of more bits. A change lists the spares it takes,
and the cluster check (``make spare-clusters``) reads that list: a used spare
must be wired as listed, and no cluster may lose its last spare of a kind.
Release 1.6 is the first such change (section "Release 1.6").

**Port arcs at 115 MHz.** The router moved 1,127 nets beside the spares, so
some arcs move by a few ps; the largest change is 0.011 ns (clock to
``stat_data``, earliest).

.. include:: arcs_1.5_115.rst

**Port arcs at 133 MHz.** 1,083 nets were routed again; the largest change is
0.023 ns (``clk_core`` to ``erase_valid`` at the slow corner), inside the
3.9 ns output budget.

.. include:: arcs_1.5_133.rst

Spare map
~~~~~~~~~

.. include:: spare_map.rst

The 133 MHz grade
-----------------

Release 1.3 runs ``clk_core`` at 7.5 ns (133.3 MHz) from release 1.2's RTL,
with release 1.2's floorplan, pins, macro rows, power grid and flow settings.
The chip takes it in release 1.2's slot and changes only the clock and the
views that it reads. The figures of this section are from run ``release-1.3``,
which built and signed off both grades from one commit, unless another run is
named.

.. list-table:: Taking release 1.3 in place of release 1.2
   :header-rows: 1

   * - Item
     - Release 1.3 against release 1.2
     - Read from
   * - ``clk_core``
     - 7.5 ns in place of 8.695 ns. ``clk_mac`` (16 ns), the shift clock
       (40 ns), the port budgets in ns and the uncertainties stay.
     - ``constraints/bnd133_func.sdc``, hand-off SDC
   * - Timing views
     - new Liberty at both corners (``handoff/bnd133-1.3_slow.lib`` and
       ``bnd133-1.3_fast.lib``, libraries ``bnd133_slow`` and ``bnd133_fast``,
       cell ``bnd``), new SPEF and netlist; the arcs are compared below
     - hand-off of run ``release-1.3``
   * - Abstract
     - outline and all 280 pins equal in name, direction, layer and position
       (``make slot-check``); the obstructions and the pins' antenna figures
       differ, so the chip's antenna check must read ``handoff/bnd133-1.3.lef``
     - ``scripts/compare_views.py --same-slot``
   * - Power
     - 85.78 mW against 74.46 mW (below)
     - sign-off power check
   * - IR landing points
     - the same: both grades generate the same landing points from their
       final DEF, and both sign-offs compare them with the committed list
     - ``signoff/bnd_sources.toml``
   * - Scan chains
     - the same six chains, ports and lengths; the order of the flops differs
       (below), so test patterns must be made from the grade's own SCANDEF
     - ``make compare-grades``
   * - SRAM banks
     - the same eight banks at the same places, orientations and lanes
     - ``make compare-grades``
   * - Function and latencies
     - the same RTL, bench and model: flag at 9 and RS erasures at 10
       ``clk_core`` cycles, 2 codes per cycle (266.67 M codes/s at 7.5 ns)
     - sign-off bench and goals of both configurations

**Port arcs.** The table compares the two grades' Liberty files, as
committed, for every port group at both corners. Most arcs move by a few ps.
The largest changes for the worse are on the ``clk_mac`` side: its minimum
period rises from 6.58 to 7.41 ns at the slow corner (against a 16 ns
period), clock to ``stat_valid`` grows by 0.33 ns and ``mac_valid`` setup by
0.19 ns, all far inside the 8 ns port budgets. At the ``clk_core`` side
``scan_in`` setup grows by 0.33 ns (a shift-mode port, held to 10 ns),
``demod_valid`` hold by 0.23 ns, and the ``clk_core`` pin capacitance from
58.3 to 73.0 fF. The port net drives the same three ``sg13g2_buf_16`` cells in
both grades, but the grade's root buffer stands 121 um further from the pin
(y = 1,523 against 1,644 um in the final DEF), so the net is longer. The ``clk_core``
minimum period of the slow view falls from 7.72 to 7.38 ns.

.. include:: arcs_grades.rst

**Power.** The sign-off's power check runs the bench's ``workload`` test at
each grade's clock and takes its switching activity at the typical corner
(1.20 V, 25 C) in mode ``func``. The workload is the same sequence of codes in
both grades, so its energy is nearly equal and the power follows the clock.

.. list-table:: Power of the ``workload`` test, typical corner, run ``release-1.3``
   :header-rows: 1

   * - Figure
     - Release 1.2 (8.695 ns)
     - Release 1.3 (7.5 ns)
   * - Total
     - 74.46 mW
     - 85.78 mW
   * - Internal, switching, leakage
     - 57.38, 17.05, 0.022 mW
     - 65.97, 19.78, 0.022 mW
   * - Clock network
     - 16.88 mW
     - 19.11 mW
   * - Registers, logic, SRAMs
     - 43.62, 8.58, 5.38 mW
     - 50.42, 10.06, 6.19 mW
   * - Workload length and energy
     - 111.92 us, 8,333 nJ
     - 96.72 us, 8,296 nJ
   * - Static IR drop, worst rail
     - 0.23% (2.73 mV)
     - 0.23% (2.71 mV)

**Scan chains and banks.** ``make compare-grades`` reads both grades' built
SCANDEF and final DEF. Both have six chains of 16,619 flops, chain 0 with
2,769 and chains 1 to 5 with 2,770, each from ``scan_in[n]`` to
``scan_out[n]``, with the ``clk_mac`` flops at the head of chain 0. The chains
are stitched by placement, so the order of the flops within each chain
differs from release 1.2's, and some flops sit in another chain. The eight
SRAMs have the same instance names, places and orientations: lane 0's banks 0
to 3 from west to east along the north edge (N), and lane 1's along the south
edge (FS). The bank note holds for both grades.

**Clocks.** The grade's trees, from its clock report (``make clock-report
CONFIG=bnd133``, run ``release-1.3``): ``clk_core`` mean 1.814 ns slow and
0.817 ns fast with 0.210 and 0.124 ns of skew, ``clk_mac`` mean 1.735 and
0.739 ns, the SRAMs 0.576 to 0.914 ns ahead of the ``clk_core`` mean at the
slow corner. The worst slew at any tree pin is 0.201 ns (``clk_core``) and
0.164 ns (``clk_mac``) at the slow corner. The grade's hand-off SDC names its
own reference pins.

**Margins.** The record "Timing margins of the 133 MHz grade" gives the fast-corner
hold at the banks' data inputs, the worst setup endpoints by class, each
one-cycle loop against its budget and the SRAM read path against the
datasheet's access time.

Ports
-----

Pins are 0.72 x 0.20 um shapes on Metal3 at the west and east edges (centres at
x = 0.36 and x = 2,992.44) and 0.20 x 0.72 um shapes on Metal4 at the north
edge (centres at y = 1,674.18). The south edge has no pins.

Every bus is in bit order along its edge. Bit 0 sits at the end of the edge
nearest the die's north-west corner, and bit numbers rise southward on the west
and east edges and eastward on the north edge. On the west edge lane 0's word
(``demod_data[63:0]``) takes the northern half, next to lane 0, and lane 1's
word the southern half, with ``demod_valid`` between them. From west to east
the north pins are ``scan_in[0:5]``, ``scan_en``, ``scan_mode``,
``clk_core``, ``rst_core_n``, ``mac_valid``, ``mac_ready``, ``mac_data[0:63]``,
``clk_mac``, ``rst_mac_n``, ``stat_ready``, ``stat_valid``,
``stat_data[0:15]`` and ``scan_out[0:5]``; from north to south the east pins
are ``erase_valid`` and ``erase_data[0:47]``. Pins are spread evenly over each
span and put on the nearest routing track, so neighbouring bits stand 0.48 or
0.96 um apart on the north edge, 9.24 or 9.66 um on the west edge and 3.36 or
3.78 um on the east edge. The floorplan check fails on any bus out of this
order.

.. include:: pin_positions.rst

The release 1.0 and 1.1 pins are in no order within a bus; their LEF gives
each bit's place.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 13 34

   * - Port
     - Dir
     - Edge
     - Layer
     - Clock
     - Budget
   * - ``clk_core``
     - in
     - north
     - Metal4
     -
     - 115 MHz (8.695 ns)
   * - ``clk_mac``
     - in
     - north
     - Metal4
     -
     - 62.5 MHz (16.0 ns), asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - north
     - Metal4
     - async
     - low for at least 256 ns
   * - ``rst_mac_n``
     - in
     - north
     - Metal4
     - async
     - low for at least 256 ns
   * - ``demod_valid``
     - in
     - west
     - Metal3
     - ``clk_core``
     - input delay 0 to 3.5 ns
   * - ``demod_data[63:0]`` (lane 0)
     - in
     - west
     - Metal3
     - ``clk_core``
     - input delay 0 to 3.5 ns
   * - ``demod_data[127:64]`` (lane 1)
     - in
     - west
     - Metal3
     - ``clk_core``
     - input delay 0 to 3.5 ns
   * - ``erase_valid``
     - out
     - east
     - Metal3
     - ``clk_core``
     - output delay 0 to 3.9 ns
   * - ``erase_data[47:0]``
     - out
     - east
     - Metal3
     - ``clk_core``
     - output delay 0 to 3.9 ns
   * - ``mac_valid``
     - in
     - north
     - Metal4
     - ``clk_mac``
     - input delay 0 to 8.0 ns
   * - ``mac_data[63:0]``
     - in
     - north
     - Metal4
     - ``clk_mac``
     - input delay 0 to 8.0 ns
   * - ``mac_ready``
     - out
     - north
     - Metal4
     - ``clk_mac``
     - output delay 0 to 8.0 ns
   * - ``stat_ready``
     - in
     - north
     - Metal4
     - ``clk_mac``
     - input delay 0 to 8.0 ns
   * - ``stat_valid``
     - out
     - north
     - Metal4
     - ``clk_mac``
     - output delay 0 to 8.0 ns
   * - ``stat_data[15:0]``
     - out
     - north
     - Metal4
     - ``clk_mac``
     - output delay 0 to 8.0 ns, and at most 16.0 ns from ``clk_core``
   * - ``scan_en``
     - in
     - north
     - Metal4
     -
     - static in each mode
   * - ``scan_mode``
     - in
     - north
     - Metal4
     -
     - static in each mode
   * - ``scan_in[5:0]``
     - in
     - north
     - Metal4
     - shift clock
     - input delay 0 to 10 ns in shift, 0 to 2.6 ns against ``clk_core`` otherwise
   * - ``scan_out[5:0]``
     - out
     - north
     - Metal4
     - shift clock
     - output delay 0 to 10 ns in shift, 0 to 2.6 ns against ``clk_core`` otherwise

The budgets are those of the SDC (interface and shift constraints) and of the
specification's port targets. Every input is modelled as driven by
``sg13g2_buf_4`` and every output as loaded with 20 fF. The hand-off copies of
the SDC keep the load and leave out the driving cell, so that the chip times
its own drivers. In shift mode the demodulator, erasure, MAC and status ports
are also held to 10 ns each way against the 40 ns tester clock.

``stat_data`` is read from the status queue, whose words are written in
``clk_core`` and settle two ``clk_mac`` cycles before the synchronized write
pointer shows them. The SDC bounds that path by one ``clk_mac`` period
(16.0 ns) and the Liberty shows it as an arc from ``clk_core``, which the chip
should constrain the same way rather than time as a synchronous path.

The demodulator input register sits at the west edge and the erasure output
register at the east edge. The chip should route those buses to the matching
edges, lane 1's half of ``demod_data`` entering the southern half of the west
edge.

Clocks
------

Both clocks must run while either reset is asserted. Both trees start at the
north pin gap. The 16 SRAM clock pins hang on earlier levels of the
``clk_core`` tree, so that the macros are clocked ahead of the flops, and a
driver and four delay cells at the ``clk_mac`` root bring that tree's mean
arrival close to ``clk_core``'s for the shift mode, in which the tester drives
both clock ports from one source.

The port budgets are counted from the mean clock arrival at the block's
registers, not from the clock pins. The constraints find a register whose
arrival is closest to that mean, and the hand-off SDC names it as the
reference pin of each clock (``u_lane1.u_map.key[8][5]`` for ``clk_core`` and
``u_packet_fifo.memory_q[2][37]`` for ``clk_mac`` in release 1.2), so
the SDC of each mode stands alone. To budget a port by hand against the clock
pin, add the mean insertion delay of the table below.

**Insertion delay.** The figures are from the clock-tree report of run
``release-1.2`` (``make clock-report``), in ns, on the sign-off's own
parasitics. The shift mode gives the same trees. Each register figure is the
midpoint of the early and late arrival at a register clock pin, over the
16,075 ``clk_core`` flops and the 544 ``clk_mac`` flops with the lock-up latch
(clock gates and SRAMs are not counted). The SRAM lead is that mean less the
arrival at each of the 16 SRAM clock pins.

.. list-table:: Clock insertion delay, run ``release-1.2``
   :header-rows: 1

   * - Clock
     - Corner
     - Min
     - Mean
     - Max
     - Skew
     - SRAM lead on the mean
   * - ``clk_core``
     - slow 1.08 V 125 C
     - 1.649
     - 1.769
     - 1.859
     - 0.210
     - 0.661 to 0.864
   * - ``clk_core``
     - fast 1.32 V -40 C
     - 0.715
     - 0.786
     - 0.849
     - 0.134
     - 0.307 to 0.405
   * - ``clk_mac``
     - slow 1.08 V 125 C
     - 1.701
     - 1.708
     - 1.720
     - 0.019
     -
   * - ``clk_mac``
     - fast 1.32 V -40 C
     - 0.726
     - 0.730
     - 0.739
     - 0.013
     -

Release 1.0 and 1.1 had a ``clk_core`` mean of 1.724 ns slow and 0.776 ns fast,
and a ``clk_mac`` mean of 1.649 and 0.674 ns, with the SRAMs 0.793 to 1.114 ns
ahead at the slow corner (run ``release-1.0``).

The sign-off's mean arrivals at the typical corner are 1.145 ns (``clk_core``)
and 1.076 ns (``clk_mac``). The worst slew at any clock-tree pin, in either
mode, is 0.221 ns slow and 0.109 ns fast on ``clk_core`` (at leaf buffer
inputs) and 0.150 ns slow and 0.069 ns fast on ``clk_mac`` (at its root
buffer's input). At register clock pins it is 0.109 ns at most. Release 1.0 had
0.36 ns on ``clk_core``, at the end of an SRAM clock's feed wire, and 0.50 ns on
``clk_mac``, where a delay cell drove the root buffer.

**What the Liberty models.** Both clock pins carry ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, so the insertion delay is in the model. Every
setup, hold and clock-to-output arc of the other ports is counted from the
clock pin, insertion included. The views were written with the flow's own
extraction, which gives the clock nets about 4% less delay than the sign-off's
(run ``release-1.0``: a ``clk_core`` mean of 1.656 against 1.724 ns at the slow
corner).

.. list-table:: Clock tree paths of the release 1.2 Liberty, rising edge, first table entry, ns
   :header-rows: 1

   * - Liberty
     - Clock
     - Min
     - Max
   * - ``bnd_slow.lib``
     - ``clk_core``
     - 0.738
     - 1.661
   * - ``bnd_slow.lib``
     - ``clk_mac``
     - 1.653
     - 1.668
   * - ``bnd_fast.lib``
     - ``clk_core``
     - 0.299
     - 0.696
   * - ``bnd_fast.lib``
     - ``clk_mac``
     - 0.694
     - 0.701

These are not the extremes of the insertion table. The minimum for
``clk_core`` lies near the earliest SRAM clock, and the maximum below the
latest register. The chip should balance its trees with the insertion table
and time the interface with the Liberty. Read back beside the routed block
with its SPEF (``make views-check``), the Liberty gives each interface's setup
and hold slack within 4 ps of the routed block's once the reference pin's
arrival is taken out.

Resets
------

``rst_core_n`` and ``rst_mac_n`` are active low and asynchronous.
``rst_core_n`` is asserted at once inside the block, and ``rst_mac_n`` is
sampled by a two-stage synchronizer in each clock for its assertion as well as
its release. Each is released through a reset synchronizer in each clock, so
the chip may assert and release them at any time. Each must be held low for at
least 256 ns (16 cycles of ``clk_mac``) with both clocks running, which covers
the synchronizers of both clocks, the clearing of both queues between the
clocks and the longest pipeline (the interface specification, section Resets).

The interface specification sets no order of assertion or release. Either
reset may be asserted alone, and when both are asserted either may be released
first. ``mac_ready`` and ``stat_valid`` are 0 from the assertion of
``rst_core_n``, and from the second ``clk_mac`` edge after the assertion of
``rst_mac_n``. After a release:

* ``mac_ready`` rises when both MAC-side resets are released, and the first
  packet is taken at the first edge at which it is 1, after the core side is
  released. Each reset reaches the MAC side through a two-stage synchronizer, so
  ``mac_ready`` and ``stat_valid`` are still 0 at the first two rising edges of
  ``clk_mac`` after either reset rises.
* lane words sampled at the first two rising edges of ``clk_core`` after
  ``rst_core_n`` rises are ignored, and the first lane word is taken at the
  third.

Inside the block, in functional mode, ``rst_core_n`` is bounded to one
``clk_core`` period (8.695 ns) to every flop and is not checked for hold.
``rst_mac_n`` is timed as a ``clk_mac`` input with the MAC ports' budget of
8.0 ns, and its path into the ``clk_core`` synchronizer is a crossing, bounded
to one ``clk_core`` period after that budget. In shift mode both ports are
bounded to 20 ns and neither is checked for hold. The Liberty shows
``rst_core_n`` with setup arcs and ``rst_mac_n`` with setup and hold arcs
against both clocks, which the chip should treat as asynchronous. With
``scan_mode`` = 1 ``rst_core_n`` drives the flops directly, past the
synchronizers, the MAC reset's synchronizers are held released, and the tester
holds both ports released while it shifts.

Scan
----

The block has six full-scan chains of ``sg13g2_sdfrbpq_1`` flops, 16,662 in
all in release 1.7 (2,777 a chain) and 16,619 in release 1.2, from
``scan_in[n]`` to ``scan_out[n]``. The order of each chain is in the SCANDEF of
the hand-off, which lists the flops only. The lengths and clocks below are
taken from that SCANDEF and the netlist of run ``release-1.2``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Flops
     - ``clk_mac`` flops
     - Clock change
   * - 0
     - ``scan_in[0]`` to ``scan_out[0]``
     - 2,769
     - 544 (positions 1 to 544)
     - lock-up latch ``scan_lockup_0`` between positions 544 and 545
   * - 1
     - ``scan_in[1]`` to ``scan_out[1]``
     - 2,770
     - 0
     - none
   * - 2
     - ``scan_in[2]`` to ``scan_out[2]``
     - 2,770
     - 0
     - none
   * - 3
     - ``scan_in[3]`` to ``scan_out[3]``
     - 2,770
     - 0
     - none
   * - 4
     - ``scan_in[4]`` to ``scan_out[4]``
     - 2,770
     - 0
     - none
   * - 5
     - ``scan_in[5]`` to ``scan_out[5]``
     - 2,770
     - 0
     - none

All 544 ``clk_mac`` flops lead chain 0, so it changes clock once. The lock-up
latch ``scan_lockup_0`` (``sg13g2_dllrq_1``, transparent while ``clk_mac`` is
low) takes the output of position 544 and feeds position 545. It is placed at
(1,469.28, 1,504.44) in the DEF and adds no shift cycle, so a load takes 2,770
shift cycles. Each chain's last flop drives ``scan_out`` through an AND with
``scan_mode``, so the outputs are 0 in functional operation. The 312 clock
gates take ``scan_en`` on their test enable and are open while shifting.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Resets
   * - functional
     - 0
     - 0
     - through the synchronizers
   * - shift
     - 1
     - 1
     - from the pins, held released
   * - capture
     - 0
     - 1
     - from the pins

Shift runs at 25 MHz (40 ns) with both clock ports driven from one tester
source, and the shift SDC times it with 10 ns each way at the scan ports. Run
``release-1.2`` gives a shift setup slack of +7.478 ns (slow) and a hold slack of
+0.058 ns (fast) (release 1.0: +7.864 and +0.077 ns). In the same run the shift simulation of the final netlist
passed on all six chains, and every flop held the bit that its SCANDEF
position predicts.

The shift mode's analysis also times the flops' functional data inputs at
40 ns from one clock source, which covers a capture at the shift frequency,
except for the hold of the synchronizer first stages (flops named
``*stage1_q*``), which no mode checks. Test patterns should mask what those
flops capture. No capture was simulated and no fault coverage was measured.

Power
-----

The block's supply pins are its TopMetal1 straps, vertical, 4.0 um wide, 59
for each net at a pitch of 50.4 um, VSS and VDD alternating 25.2 um apart.
They run over the core height (y 10.71 to 1,663.83). The settings give width
4.0, pitch 50.4 and offset 12.0 um, which puts the first VSS centre line at
x = 22.08, and the DEF's special nets and pins agree. Inside, Metal1 rails
(0.44 um) feed the cells and Metal5 straps (2.0 um every 20 um) cross the SRAM
supply pins. Metal1 to Metal5 and TopMetal1 within the outline are the
block's.

.. list-table:: TopMetal1 supply straps, run ``release-1.2`` DEF (the same in every release)
   :header-rows: 1

   * - Net
     - Centre lines x (um)
     - Count
   * - VSS
     - 22.08 + 50.4 n, n = 0 to 58 (22.08 to 2,945.28)
     - 59
   * - VDD
     - 47.28 + 50.4 n, n = 0 to 58 (47.28 to 2,970.48)
     - 59

TopMetal2 is left to the chip, and the GDS of run ``release-1.2`` has no shape
on TopVia2 or TopMetal2. The chip's straps join the block's from TopMetal2.
They must keep the kit's TopMetal2 spacing of the main DRC rules, which is
TM2.b (2.0 um) and TM2.bR (5.0 um between lines of which one is wider than
5.0 um and the parallel run is longer than 50.0 um). TM2.bR is a recommended
rule and is not checked within IND regions.

The static IR drop below holds if the chip's straps land on the block's
straps at least at these points, every second strap of each net from the
westernmost, over the whole width, at y = 200 and y = 1,500 um.
``scripts/ir_sources.py`` writes them from the final DEF's straps into
``signoff/bnd_sources.toml``, which the sign-off configuration includes, and
the sign-off checks that the file equals the one written again.

.. list-table:: Landing points assumed by the IR-drop analysis
   :header-rows: 1

   * - Net
     - Strap centre lines x (um)
     - y (um)
     - Points
   * - VDD
     - 47.28 + 100.8 k, k = 0 to 29 (47.28 to 2,970.48)
     - 200 and 1,500
     - 60
   * - VSS
     - 22.08 + 100.8 k, k = 0 to 29 (22.08 to 2,945.28)
     - 200 and 1,500
     - 60

Release 1.0 was first signed off with a list that stopped short of the three
easternmost straps of the pattern (x = 2,869.68 and 2,970.48 for VDD,
2,945.28 for VSS). The worst drop lies at the SRAM clock feeds near the north
edge, away from those straps, and did not move.

.. list-table:: Power and IR drop, run ``release-1.2`` (release 1.1 in brackets, run ``release-1.1``)
   :header-rows: 1

   * - Figure
     - Value
   * - power, workload test, functional mode, typical corner (1.20 V, 25 C)
     - 74.46 mW (74.23): internal 57.38, switching 17.05, leakage 0.02
   * - of which clock network, sequential, combinational, SRAMs
     - 16.88, 43.62, 8.58, 5.38 mW
   * - static IR drop, VDD
     - 0.23% (2.72 mV) (0.26%)
   * - static IR drop, VSS
     - 0.23% (2.73 mV) (0.27%)
   * - limit per rail
     - 3%

Release 1.4 takes 62.94 mW at 115 MHz and 72.80 mW at 133 MHz at the same
workload and corner (run ``release-1.4``), with a static IR drop of 0.21% and
0.17% on the worst rail. The record "Power after release 1.4" splits both by
class and unit.

Memories
--------

The eight banks are ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (512 words of 32
bits, two ports, column mux 2, 685.49 x 219.77 um) from the kit's SRAM library
under ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram``. That library carries no
release or version file. The shape's datasheet there was generated on
27 August 2025.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Origin (um)
   * - ``u_lane0.u_map.u_bank0.u_macro`` to ``u_bank3``
     - N (R0), north row
     - x 74.88, 770.45, 1,536.10, 2,231.67 at y 1,443.43
   * - ``u_lane1.u_map.u_bank0.u_macro`` to ``u_bank3``
     - FS (MX), south row
     - x 74.88, 770.45, 1,536.10, 2,231.67 at y 11.34

The withdrawn ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` is not used. The kit still
holds its views, so the flow leaves it out of its macro lists, and the
project's release check scans the files for its name. Run on the synthesized
and final netlists, the final DEF and the GDS of run ``release-1.2`` and on
every file of the hand-off, it finds no mention. The check also reads the six
macro view lists that the flow writes, so a list that names the shape fails it.

Each bank reads on port A and writes on port B, with ``A_DLY`` and ``B_DLY``
tied to 1 and the write masks all ones. Every BIST input (``*_BIST_EN``,
``*_BIST_CLK`` and the BIST address, data, enables and masks of both ports) is
tied inactive inside the block and none is brought out, so the chip has no
memory test access through this block. The macros are not in the scan chains,
though the flops at their inputs and read data outputs are.

What the views leave out
------------------------

* The Liberty models the functional mode only. ``scan_en`` and ``scan_mode``
  have no arcs and ``scan_out`` none either, so the shift mode must be timed
  with the netlist, the SPEF and the shift SDC.
* The Liberty has no typical corner and no recovery or removal arcs for the
  resets, and its clock tree paths differ from the register extremes (see
  Clocks).
* The fast corner pairs the cells at -40 C with the kit's SRAM model at -55 C,
  the only fast SRAM model in the kit.
* The extraction rules are nominal. The slow and fast parasitics are their
  capacitance scaled by 1.12 and 0.88.
* The abstract LEF blocks Metal1 to TopMetal1 over the whole outline, pins
  included, so the chip reaches the signal pins from outside the outline and
  the supply pins from TopMetal2, which is free.
* The power figure leaves out glitch power, since the activity comes from a
  run without cell delays, and covers the typical corner only.
* The IR drop is static, with ideal supplies at the landing points above.
  Current density is not judged and no dynamic drop was computed.

Checks not run or limited
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Check
     - State
     - Reason
   * - the kit's extra DRC rules
     - run on their own
     - the release sign-off leaves them out above 10,000 cells; ``make
       drc-extra`` runs them on the GDS in a run of their own: 862 rules, 0
       markers on each release (runs ``drc-extra-1.0``, ``drc-extra-1.1``,
       ``drc-extra-1.2``)
   * - the kit's density rules
     - not run
     - the block carries no metal fill of its own, so density is left to the
       chip's fill and check over the block
   * - the kit's KLayout antenna deck
     - run, made stricter
     - the sign-off's antenna check passes; ``make antenna-strict`` runs the
       kit's deck with a diode counted only where it joins the gate's net at
       the layer of the ratio: 0 markers on releases 1.0 and 1.2 (runs
       ``antenna-strict-1.0``, ``antenna-strict-1.2``)
   * - DRC and LVS inside the SRAMs
     - not checked
     - the kit's macros are black boxes, whose pins, spacing and shorts are
       checked
   * - IR drop
     - static, with assumed sources
     - the landing points belong to the chip's grid, so the analysis assumes
       those listed above
   * - equivalence with the RTL
     - with ``scan_en`` = 0, ``scan_out`` not compared
     - scan is inserted in the layout flow, and 5 of 52,420 compare points
       rest on 20,000 random cycles rather than a proof
   * - clock crossings
     - structure only, functional mode
     - shift only shifts the chains and was not searched, and Gray coding and
       data stability are left to the testbench
   * - router's design-rule check
     - partial
     - it skips some LEF58_ENCLOSURE rules and holds nets with a non-default
       rule to the LEF's spacing, while the kit's main DRC rules passed with
       0 markers
   * - hold between ``clk_core`` and ``clk_mac``, from the reset ports, and
       into synchronizer first stages in shift
     - excepted in the SDC
     - every crossing ends in a synchronizer, the resets are released through
       synchronizers, and in shift a first stage captures its scan input
   * - structure
     - two findings allowed
     - the lock-up latch ``scan_lockup_0``, and ``mac_data[0]``, which is
       reserved in every packet type and never read
   * - capture and fault coverage
     - not run
     - only the shift was simulated, and no test patterns were generated
