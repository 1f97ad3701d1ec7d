Releases of the bnd block
=========================

Every release of ``bnd`` keeps release 1.0's outline, macro rows, pin sides, pin layers and power
grid. Release 1.2 put every bus in bit order, and its pin positions are the slot that every later
release keeps, so the chip takes either grade in the same place. The block ships in two grades from
the same RTL, with ``clk_core`` at 115 MHz (8.695 ns) and at 133 MHz (7.5 ns). Release 1.7 is the
current release of both.

The mainline builds release 1.7 of both grades, and releases 1.0 to 1.6 are rebuilt from their own
commits to their released final DEF checksums (record "Released layouts rebuilt").

RTL freeze
----------

The RTL of release 1.0 was frozen at commit 762d9fe. A later RTL change needs a reason from a
report, a review or a failing test, recorded in ``runs/``.

* Release 1.1 changes the counters. The change is functional and was reviewed as ER-1 to ER-4 in
  the design review. It was made as patches at release 1.1 and is part of the mainline RTL from
  release 1.2.
* Releases 1.2 and 1.3 change no RTL.
* Release 1.4 adds the clock gates. Its reason is the power breakdown and estimate in the record
  "Power before release 1.4", which was committed before the RTL change, and the design review's
  PR-1 to PR-3 cover it.
* Release 1.5 changes no RTL.
* Release 1.6 changes two lines of the parser, so that a read request for an unknown channel is
  answered (interface specification, section "Release 1.6: read requests for unknown channels").
  The change is functional and was reviewed as ME-1 and ME-2. It is made as patches under ``eco/``
  applied to a copy, and the mainline keeps release 1.5's RTL.
* Release 1.7 takes release 1.6's change into the mainline RTL and mends three faults of release
  1.6, each shown by a test that fails on release 1.6's RTL (record "Release 1.7: three RTL
  repairs"): the output queue's merge, the interval index past the sixteenth interval, and the MAC
  reset's assertion.

Release 1.0
-----------

Release 1.0 is commit 211bd14, the first release. A clean clone of it signed off in run
``release-1.0`` with ``SIGNOFF PASS bnd: 31 passed; not applicable: frozen, levels, faults`` and
every own check passing. The record "Release sign-off" gives its figures, worst paths and clock
trees. Run ``releases-1.4`` rebuilt it to its final DEF checksum ``92cfba42...``.

Release 1.1
-----------

Release 1.1 is commit dcf7a32. It clears the counters on a counters read and puts them on the read
queue's reset (interface specification, section Read requests). The change was made as an ECO on
the routed and filled database of release 1.0. The ECO script and the patched RTL, model and
testbench stay at the release's commit, which ``make release-1.1`` rebuilds.

We held the ECO to goals of its own. In run ``release-1.1`` it added 55 logic cells (at most 104)
and rerouted 153 nets (at most 250), and moved or removed no cell. Ports, pins, pin order, outline,
clock trees and placement are unchanged. The read queue's head pointer now also drives the new
capture decode, so the worst setup slack at the slow corner fell from +0.882 to +0.837 ns.

Run ``release-1.1`` signed off both releases from a clean clone (``SIGNOFF PASS bnd: 32 passed``
and ``SIGNOFF PASS bnd_eco1: 33 passed``), with every own check passing. The record "Release 1.1
ECO: counters cleared on read" gives the estimate, the cells with their places, the fill windows,
the frozen figures and the changed path.

Release 1.2
-----------

Release 1.2 is commit 0d769c4. It has release 1.1's function in the RTL, model and testbench
themselves, so the counters are cleared on a counters read and share the read queue's reset
(interface specification, section Read requests). It was laid out again from that RTL in release
1.0's outline, macro rows, pin sides, pin layers and power grid. Release 1.3 keeps all of it. The
figures below are from run ``relayout-2``, whose final DEF run ``release-1.2`` rebuilt, against run
``release-1.0`` (record "Release 1.2 layout: buses in bit order").

* Every bus is in bit order along its edge. Bit 0 sits at the end of the edge nearest the die's
  north-west corner, and the integration notes give the order and place of every pin. The
  floorplan check fails on a bus out of order, and it fails on release 1.0's layout on all six
  buses.
* The ``clk_mac`` root has a driver in front of its root buffer, behind the shift-mode delay cells.
  The slew there was 0.50 ns in release 1.0 and is 0.15 ns now.
* The long feed wires of the SRAM clocks have repeaters, and the worst ``clk_core`` tree slew
  falls from 0.36 to 0.22 ns.
* Every port other than the clocks meets one buffer within 25 um of its pin, so no pin carries a
  long wire. In the slow view 18 pins were above 20 fF in release 1.0, and one is now
  (``clk_core``).
* The router's own commands are called through ``tools/router_hooks.tcl``, and the routed-repair
  stage mends any net that the router's wiring check faults.

Release 1.2 was first signed off in run ``release-1.2``, ``make signoff`` from a clean clone of
commit 0d769c4 with an empty ``build/`` (record "Release 1.2 sign-off"). The records "Mutant
draws", "Saturation run" and "Bench checks against the specification" give the work behind it.
Its routed layout is ``doc/layout.png``, drawn by ``flow/final_image.tcl`` from the final DEF of
run ``release-1.2``.

.. figure:: units.png
   :alt: Placed cells of release 1.2 coloured by unit

   Every placed cell of release 1.2 coloured by its unit, from the final DEF of run
   ``release-1.2``, without wires or fill. The eight SRAMs are the grey boxes, lane 0's banks along
   the north edge and lane 1's along the south. The demodulator bus enters on the west (lane 0's
   word in the northern half) and the erasure stream leaves on the east. The picture is drawn by
   ``flow/unit_image.py``. A cell with a flat name (synthesized logic and the flow's buffers) takes
   the unit that holds most of the cells it shares nets with, and the 9 that reach no unit are
   grey.

Release 1.3: the 133 MHz grade
------------------------------

A derivative chip clocks the block at 133 MHz. Release 1.3 is commit b612013. It runs ``clk_core``
at 7.5 ns with release 1.2's RTL, function, ports, pin positions, outline, macros and power grid, so
that the chip takes either grade in the same slot. It has a configuration of its own,
``signoff/bnd133.toml``, with the specification's limits in ``signoff/bnd133.limits.toml`` and the
design file ``design133.json``, and builds in ``build/bnd133`` with ``CONFIG=bnd133``.

* The core period is one constraint variable, ``core_period_ns``, which sets ``clk_core`` and the
  crossing and reset bounds derived from it (record "Constraints by core period"). Release 1.2's
  constraints at 8.695 ns are unchanged (run ``sdc-compare``).
* The testbench and model work at any core period from 6.666 to 8.695 ns (record "Bench runs at
  four core periods"), and are locked as they were before any layout of the grade. The interface
  specification gives every timing rule over that range.
* The macro cycle check compares the banks' one-cycle read access with the period, which no timing
  check shows, and was seen failing at 6.666 ns (record "Macro cycle check").
* The layout uses release 1.2's flow settings unchanged at 7.5 ns, with no RTL change (record "The
  133 MHz grade: layout of the release 1.2 RTL").
* The grade has hand-off views of its own. Its LEF and both Liberty files are committed, since
  release 1.4 as ``handoff/bnd133-1.3.lef`` and ``handoff/bnd133-1.3_{slow,fast}.lib``. The
  Liberty libraries are named ``bnd133_slow`` and ``bnd133_fast``, and the cell is ``bnd`` in both
  grades.
* The integration notes, section "The 133 MHz grade", say what the chip changes (the clock, the
  timing views, power) and what stays (slot, pins, IR landing points, scan ports and lengths,
  banks, latencies), with the arcs of both grades side by side (``make arc-table``, checked for
  staleness by ``make signoff``) and the power of both.

The margins of the grade are from runs ``margins-1.2`` and ``margins-bnd133``
(``make margins-grades``, record "Timing margins of the 133 MHz grade").

* Fast hold is worst at +0.054 ns at lane 0 bank 3's ``B_DIN[24]``, the same pin as in release 1.2
  (+0.058 ns). That bank's lead is 0.03 ns smaller at the fast corner, because the register tree
  below the tap that it shares is half a level shallower in the grade.
* The 20 worst setup endpoints at the slow corner are 12 bank reads (+0.419 to +0.444 ns), 5 in
  lane 0's burst lookup (+0.178 to +0.401 ns) and 3 in the reader (+0.390 to +0.406 ns). The
  one-cycle loops keep at least 0.88 ns.
* In the bank read the Liberty's clock to ``A_DOUT`` is 6.581 ns (6.910 derated) against the
  datasheet's 6.62 ns, and the read keeps 0.419 ns. Of that, 0.330 ns comes from the bank's clock
  lead, so with balanced clocks it would keep 7 ps.

Run ``release-1.3`` signed off both grades from a clean clone of commit b612013 (record "Release
1.3 sign-off"). The grade's routed layout is ``doc/layout_bnd133.png``, drawn by
``flow/final_image.tcl`` from the final DEF of run ``grade133-flow-1``, which run ``release-1.3``
rebuilt with the same checksum.

Release 1.4: power recovery
---------------------------

Release 1.4 is commit 5487ed6. Its clock gates take 15% off the power of releases 1.2 (115 MHz) and
1.3 (133 MHz) with the same function, slot and targets. About four fifths of the block's power was
its clock, and 7,932 flops saw every edge. Release 1.4 gates the groups among them that hold between
writes, as the power breakdown and the enable activity of the released design showed (run
``power-before-1.4`` on the sign-off folders of run ``release-1.3``, record "Power before release
1.4", ``make power-report``, ``make enable-activity``, ``make power-estimate``).

* The RTL has 196 gates (``bnd_clock_gate``, test enable on ``scan_en``), each open while its
  flops' reset is asserted. There are seven for each channel in each lane context (code position,
  unused and active margin, chip position, window sum, envelope, stored results), one for each
  entry of both clock-crossing queues and one for each entry of the reader's request queue.
* The margin, window and queue entries keep their hold multiplexers behind the gate, because their
  data changes on four edges in ten and would otherwise toggle the flops' D pins. The others lose
  them. The reader's answer registers, the output queue and the counters stay on their hold
  multiplexers (design review, PR-2).
* Each changed unit is compared cycle for cycle with its release 1.2 RTL on random inputs with
  resets in mid-run (``make compare-units``, 8 runs of 400,000 cycles, passing in run
  ``release-1.4``). The comparison was seen failing on a planted enable fault
  (``make compare-units-case``). The locked bench and model pass at both periods, as do coverage,
  the mutant draws and the four-state simulation.
* In the layout the bank clock-tap search walks through the gates and taps only ungated branches,
  the buffers behind each gate are sized down to ``sg13g2_buf_4``, and the routed repair mends a
  Metal1 ring through a driver's pin by a larger driver (record "Release 1.4: layouts of both
  grades").

The figures below are from runs ``gated-2``, whose final DEFs run ``release-1.4`` rebuilt, against
run ``release-1.3`` for releases 1.2 and 1.3.

* Power is 62.94 and 72.80 mW against goals of 63.3 and 72.9 mW. The estimate of record "Power
  before release 1.4" was 60.65 and 70.17 mW, and the clock trees saved about half of what it gave
  them (record "Power after release 1.4"). The share of flops behind a gate rose from 52.3% to
  68.8%.
* The bank read at 7.5 ns keeps +0.549 ns (1.3: +0.419), of which 0.491 ns is the bank's clock
  lead (``make margins``). The worst ``B_DIN`` hold is +0.061 ns at 133 MHz and +0.095 ns at
  115 MHz (1.3: +0.054, 1.2: +0.058).
* The integration notes, section "Release 1.4", say what a chip team changes to take it (timing
  views, power) and what stays, with the port arcs of both grades against releases 1.2 and 1.3
  (``make arc-table``).

Run ``release-1.4`` signed off both grades from a clean clone of commit 5487ed6 in 58 minutes at
8 threads (record "Release 1.4 sign-off"). The routed layouts are ``doc/layout_1.4.png`` (115 MHz)
and ``doc/layout_1.4_bnd133.png`` (133 MHz), drawn by ``flow/final_image.tcl`` from the final DEFs
of runs ``gated-2``.

Release 1.5: spare cells
------------------------

Release 1.5 is commit 99a5c7c. It adds spare cells to both grades, so that a later change of
function can be made in the metal and via layers alone, on release 1.5's routed databases. The RTL,
the bench, the model and every target of release 1.4 stay, power included (design review, SP-1 to
SP-4; specification, section "Spare cells").

* A new stage of the flow, between the routed repair and fill, puts 85 clusters into each grade's
  routed database: 84 on a staggered grid over the band, rows 166.67 um and columns 321.40 um
  apart, and one in the north pin gap. Each cluster holds 19 spares (two scan flops, a clock gate,
  three inverters, two each of ``nand2``, ``nor2`` and ``a22oi``, and ``o21ai``, ``a21oi``,
  ``xor2``, ``xnor2``, ``mux2``, ``buf_4`` and ``buf_2``) and six ties, 25 cells and 357 um2.
  Every input is tied low within the cluster, at most 8 loads a tie, and no output is connected.
* The cells go into free sites with no other cell moved, and only their tie nets are routed. A
  ``[frozen]`` table in each grade's configuration holds placement, clock tree, pins, pin order,
  outline and logic against the routed database before the stage, which is release 1.4's
  (``make spare-start-check``).
* ``make spare-clusters`` lists every cluster from the final DEF and fails on a missing cell, an
  open input, a tie net above 8 loads or leaving its cluster, a connected output, or a design cell
  beyond 200 um of a complete cluster; ``make spare-map`` writes the map in the integration notes.
* ``make margins`` and ``make gate-slack`` now fail on a layout read with another layout's
  parasitics, in both directions (``make margins-case``).

The figures below are from run ``spares-1`` (record "Release 1.5: spare cells"), whose final DEFs
run ``release-1.5`` rebuilt.

* 2,125 spare and tie cells (1,615 spares, 510 ties) and 30,382 um2 in each grade, 2.0% of the
  cell area; the design's own cells and area are release 1.4's to the cell. The farthest design
  cell lies 178.2 um (115 MHz) and 182.7 um (133 MHz) from a complete cluster.
* Power is 62.96 and 72.81 mW against goals of 63.3 and 72.9 mW (release 1.4: 62.94 and 72.80 mW).
  The spares take 0.35 uW; the rest is the longer wires of the 1,127 and 1,083 nets that the router
  moved beside them. At 133 MHz the 0.09 mW left allows at most 13 ungated spare flops.
* Setup, hold, the gate enables, the bank clock leads, the 7.5 ns bank read (+0.549 ns) and the
  ``B_DIN`` hold (+0.061 ns at 133 MHz) are release 1.4's within 5 ps.
* The integration notes, section "Release 1.5", say what a chip team takes (nothing in the slot,
  new timing views, the spare map) and how a metal-only change uses the spares.

Run ``release-1.5`` signed off both grades from a clean clone of commit 99a5c7c in 2 h 12 min at
8 threads (record "Release 1.5 sign-off"). The routed layouts are ``doc/layout_1.5.png`` (115 MHz)
and ``doc/layout_1.5_bnd133.png`` (133 MHz), and the clusters are drawn in ``doc/spares_1.5.png``
and ``doc/spares_1.5_bnd133.png``.

.. figure:: spares_1.5.png

   Release 1.5 at 115 MHz: design cells in grey, spare and tie cells in red, a ring at each
   cluster's centre (``flow/spare_image.py``, final DEF of run ``release-1.5``).

Release 1.6: read requests for unknown channels
-----------------------------------------------

Release 1.6 is commit 615149e. A read request for a channel 24 to 31, which releases 1.0 to 1.5
refuse without an answer, is still counted as refused and is then answered as a bad request of what
3, or dropped and counted when the read queue is full. The MAC's count of unanswered reads thus sees
every read answered or dropped. The change is made on release 1.5's final layout of each grade in
the metal and via layers alone, with spare cells (design review, ME-1 and ME-2).

* The mainline keeps release 1.5's RTL, model, bench and flow. The patches under ``eco/`` change
  two lines of the parser, the model's expected answers and the bench, which adds every what on
  the channels above 23, the full read queue, a read behind a waiting map read, back-to-back reads,
  counters reads that clear nothing and resets of either side in mid-answer.
* The change is derived from the points where release 1.5's final netlist and the synthesis of the
  patched RTL differ: 4 spares and 3 pin moves at 115 MHz, 5 spares and 3 pin moves at 133 MHz,
  against an estimate of 6 to 12 spares a grade. It is proved on the netlist before any layout.
* A stage of its own takes inverters and ``nand2`` gates from two clusters in each grade, never a
  cluster's last spare of a kind, cuts their inputs from their ties, routes only the changed nets
  on Metal1 to Metal5, and checks that no cell moved. Each grade has a configuration of its own
  (``bnd_eco2``, ``bnd133_eco2``) with the same locked limits and a ``[frozen]`` table that keeps
  ports, pins, pin order, outline, clock tree and base layers against release 1.5's final DEF.

The figures below are from run ``release-1.6`` (records "Release 1.6: metal-only change" and
"Release 1.6 sign-off").

* No cell is added, moved, resized or removed; 9 mask layers differ, all of them Metal1 to Metal5
  and Via1 to Via4; the router moved 13 nets at 115 MHz and 16 at 133 MHz.
* Power is 62.957 and 72.810 mW (release 1.5: 62.956 and 72.808 mW). Setup, hold, gate enables and
  bank reads are release 1.5's within a few ps; the paths through the changed nets keep at least +2.9 ns at the slow
  corner.
* The LEF of each grade is release 1.5's byte for byte, and the port arcs move by at most 3 ps.

.. figure:: eco2_1.6.png

   Release 1.6 at 115 MHz: the changed nets and the four used spares, with every other cell and
   wire left out (``flow/eco_image.tcl``, final DEF of run ``eco2-1``).


Release 1.7: three RTL repairs
------------------------------

Release 1.7 is commit 7569a84. It mends three faults of release 1.6's RTL, each shown by a test
that fails on release 1.6's RTL and passes on release 1.7's (record "Release 1.7: three RTL
repairs"), and lays out both grades anew in release 1.2's slot.

* The output queue merges an RS word only into the tail of its own burst and frame: same channel,
  burst tag and frame parity, and a first byte from the tail's first byte to one past its last.
  Before, a word of the next frame with the same burst tag, or a word below the tail's range, was
  merged and its bytes reported nowhere.
* The interval index saturates at 16, so that at K = 16 an interval past the sixteenth neither
  updates the map nor gives its RS words again.
* The MAC reset is sampled by a two-stage synchronizer in each clock, for its assertion too, and a
  MAC reset flushes the read sides of the queues between the clocks instead of clearing them. No
  register that only the core reset clears can take a value from logic that the MAC reset clears
  between edges, so a settings packet or a descriptor is never half written. ``mac_ready`` and
  ``stat_valid`` fall at the second ``clk_mac`` edge after the assertion, and the counters and read
  queue clear at the second ``clk_core`` edge (interface specification, section Resets).
* Release 1.6's function is now in the mainline RTL, model and bench, and its metal-only change
  (``eco/``, ``flow/eco2.tcl`` and the derivation) runs only at release 1.6's commit.

The repairs add 43 flops: the tail copy's first byte and frame parity (17, behind a new clock gate
of their own that also takes the tail copy's existing 31 flops), the formatter's frame parity (2)
and one more bit of the interval index in each channel (24, behind the context's gates). The spare
stage now trades inputs between the tie nets of a cluster where the router closes a ring on one
spare's inputs.

The figures below are from run ``repairs-signoff-1`` (``signoff run --record`` and every own check
on the layouts of run ``repairs-1``), whose final DEFs run ``release-1.7`` rebuilt.

* Power is 62.68 mW at 115 MHz and 71.63 mW at 133 MHz, against goals of 63.3 and 72.9 mW (release
  1.6: 62.96 and 72.81 mW). The tail copy's gate opens at 11% and 5% of the edges at the workload (115 and 133 MHz).
* Setup slack is +1.180 and +0.183 ns at the slow corner (release 1.6: +1.410 and +0.315 ns); the
  133 MHz grade's worst path is now the reader's answer registers, and the output queue keeps
  +0.630 ns. Hold slack is +0.058 and +0.092 ns at the fast corner.
* 70,606 and 69,803 placed cells, 1,577,586 and 1,570,947 um2; six scan chains of 2,777 flops; 509
  clock gates; IR drop 0.17% and 0.18%.
* The outline and all 280 pins are release 1.2's; the timing views are new (the integration
  notes, section "Release 1.7", compare their arcs with release 1.6's).

The routed layouts are ``doc/layout_1.7.png`` (115 MHz) and ``doc/layout_1.7_bnd133.png``
(133 MHz), and the spare clusters are drawn in ``doc/spares_1.7.png`` and
``doc/spares_1.7_bnd133.png``.

.. figure:: layout_1.7.png

   Release 1.7 at 115 MHz (``flow/final_image.tcl``, final DEF of run ``repairs-1``).
