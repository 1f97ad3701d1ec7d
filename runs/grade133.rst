The 133 MHz grade: layout of the release 1.2 RTL
================================================

The grade runs ``clk_core`` at 7.5 ns with release 1.2's RTL, floorplan, pins, macro rows and
power grid. The flow's settings are release 1.2's: its targets follow from the constraints,
and the repair margins, given in nanoseconds, left enough at every stage (below), so no setting
was changed for the grade. ``make CONFIG=bnd133 THREADS=8`` builds it in ``build/bnd133``.

Synthesis against the area budget
---------------------------------

Run ``grade133-synth`` (synthesis at 7.5 ns, 9 s). The design review's budget (SR-4) allows at
most about 50,000 um2 more synthesized and scan area than release 1.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (8.695 ns)
     - Grade (7.5 ns)
     - Change
   * - Synthesized cells (sign-off's count)
     - 52,937
     - 52,677
     - -260
   * - Synthesized area (um2)
     - 2,362,302
     - 2,358,482
     - -3,820
   * - Synthesized and scan area of the cells (um2)
     - 1,398,759
     - 1,394,934
     - -3,825
   * - Starting utilization
     - 53.03%
     - 52.95%
     -

Synthesis estimated the 7.5 ns clock met with 2 ps to spare, against 50 ps at 8.695 ns, and
used slightly less area. The budget is not touched. The floorplan check passed on the
grade's placement.

Judgement before routing
------------------------

Run ``grade133-flow-1``, stage by stage, slow corner in the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS slow / fast (ns)
     - Note
   * - Placement (ideal clocks)
     - -1.816
     - n/a
     - bank read data, reader answer data and scan enable; the banks' lead is not yet built
   * - Clock trees and repair
     - +0.425
     - 0.100 / 0.100
     - 0 endpoints below 0
   * - Global route
     - +0.399
     - 0.105 / 0.100
     - no overflow
   * - Routed, filled
     - +0.121
     - 0.136 / 0.041
     - 0 router markers, 0 antenna violations, 0 wiring faults

Placement reads worst because the banks' clock lead and the tree come later, as in release 1.2
(-0.703 ns there). After the tree the setup slack was positive with no overflow, so detailed
routing started. The routed repair found nothing below its margins. On release 1.2's routed
database timed at 7.5 ns, the map read address and update select, the output queue and the
reader's answer data had failed by up to 0.17 ns. The flow at the new target closed them with
its own repairs, and no RTL change is called for.

Whole sign-off
--------------

Run ``grade133-signoff``: ``make signoff CONFIG=bnd133 THREADS=8 SIGNOFF_ARGS=--record`` at commit
debfe86, once the bench and model worked at any core period, on the layout of run
``grade133-flow-1`` (no stage was redone). It ran ``signoff run signoff/bnd133.toml --record``, a
whole run that is not a release run, and then every own check. It took 21 minutes and ended
with exit status 0. The figures went to ``runs/signoff.csv``.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  antenna      1 of 1 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 111 s
    PASS  placement    3 of 3 items passed, 131 s
    PASS  grid         7 of 7 items passed, 144 s
    PASS  bench        16 of 16 items passed, 185 s
    PASS  parasitics   3 of 3 items passed, 228 s
    PASS  electrical   19 of 19 items passed, 229 s
    PASS  corners      12 of 12 items passed, 233 s
    PASS  slack        39 of 39 items passed, 236 s
    PASS  crossings    5 of 5 items passed, 237 s
    PASS  macros       7 of 7 items passed, 280 s
    PASS  coverage     3 of 3 items passed, 282 s
    PASS  gatesim      24 of 24 items passed, 378 s
    PASS  power        4 of 4 items passed, 424 s
    PASS  clocks       16 of 16 items passed, 443 s
    PASS  exceptions   3 of 3 items passed, 443 s
    PASS  constrained  19 of 19 items passed, 443 s
    PASS  sdc          21 of 21 items passed, 443 s
    PASS  mutants      2 of 2 items passed, 514 s
    PASS  routing      6 of 6 items passed, 588 s
    PASS  rtl          7 of 7 items passed, 625 s
    PASS  ir           2 of 2 items passed, 626 s
    PASS  lvs          10 of 10 items passed, 742 s
    PASS  drc          3 of 3 items passed, 768 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 271 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bnd133: 31 passed; not applicable: frozen, levels, record

Every own check passed: release files, floorplan, TopMetal2, scan shift, four-state, clock
report, worst paths (48 paths, 0 failed), cell origin, hand-off read-back, the saturation run at
7.5 ns (135,426 words lost, every counter past saturation), the macro cycle check (6.913 ns
against 7.240 ns), its failing case at 6.666 ns, and the slot check. The faults item planted the
four faults of ``signoff/bnd133.toml`` in copies of the project, and each failed the check it
names: both latency faults fail the bench at 7.5 ns.

The power figure of this run is 85.78 mW, against 85.68 mW in run ``grade133-trial-1``, since
the bench's workload changed with the period-independent bench. The other figures below are
the same in both runs.

Run ``grade133-clean``: a clean clone of commit ccb13a5 beside the specification's lock, with
``build/`` linked to an empty folder, ran ``make signoff CONFIG=bnd133 THREADS=8`` in 20 minutes
from synthesis to the own checks, with exit status 0:
``SIGNOFF PASS bnd133: 32 passed; not applicable: frozen, levels``. The record item passed, within
2% of the figures of run ``grade133-signoff``, and every own check passed. Its final DEF equals
the one of run ``grade133-flow-1``, sha256 ``2a644d58...``, now kept in
``runs/grade133-def.sha256``.

Sign-off figures
----------------

The first run on the layout, ``grade133-trial-1``, was ``signoff run signoff/bnd133.toml`` with
every group but mutants and faults, 17 minutes, with the release 1.2 bench. Every layout, timing, logic and deck check passed. The bench
failed one run at 7.5 ns (``resetsweep``), and with it coverage and the netlist simulations,
which also failed the ``resets`` run from random starts. Those are faults of the bench at the
new period, not of the layout (record "Bench runs at four core periods").

::

    PASS  slack        39 of 39 items passed, 332 s
    PASS  clocks       16 of 16 items passed, 605 s
    PASS  lvs          10 of 10 items passed, 770 s
    PASS  drc          3 of 3 items passed, 849 s
    PASS  ir           2 of 2 items passed, 959 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL bnd133 (not signed off): 26 passed; failed: bench, coverage, gatesim;
      not run: mutants, frozen, levels, faults, record

.. list-table:: Grade at 7.5 ns (run ``grade133-trial-1``) against release 1.2 at 8.695 ns (run ``release-1.2``)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Grade
   * - Setup slack, func, slow / fast (ns)
     - 1.026 / 4.259
     - 0.178 / 3.058
   * - Hold slack, func, slow / fast (ns)
     - 0.155 / 0.058
     - 0.177 / 0.054
   * - Setup slack, shift, slow / fast (ns)
     - 7.478 / 9.080
     - 7.187 / 8.993
   * - Hold slack, shift, slow / fast (ns)
     - 0.155 / 0.058
     - 0.177 / 0.054
   * - Demodulator input, slow setup / fast hold (ns)
     - 3.228 / 0.084
     - 2.007 / 0.076
   * - Erasure output, slow setup / fast hold (ns)
     - 3.767 / 0.149
     - 2.591 / 0.144
   * - Worst clock-tree slew, ``clk_core`` slow / fast (ns)
     - 0.221 / 0.109
     - 0.201 / 0.129
   * - Worst clock-tree slew, ``clk_mac`` slow / fast (ns)
     - 0.150 / 0.069
     - 0.164 / 0.073
   * - Register mean arrival, ``clk_core`` / ``clk_mac``, slow (ns)
     - 1.737 / 1.648
     - 1.814 / 1.735
   * - Bank clock lead on the register mean, slow (ns)
     - 0.661 to 0.864
     - 0.576 to 0.914
   * - Placed cells
     - 68,625
     - 69,145
   * - Cell area without fill (um2)
     - 1,551,615
     - 1,557,804
   * - Throughput (M codes/s)
     - 230.02
     - 266.67
   * - Flag and RS latency (cycles)
     - 9 and 10
     - 9 and 10
   * - Power (mW)
     - 74.46
     - 85.78 (run ``grade133-signoff``)
   * - IR drop
     - 0.23%
     - 0.23%
   * - DRC, LVS
     - 0, 10 of 10
     - 0, 10 of 10

The power rises with the clock (74.46 x 8.695 / 7.5 = 86.3 mW). The ``clk_mac`` root is matched
to the ``clk_core`` mean by the tree stage as in release 1.2, and the two trees end 0.08 ns apart at
both corners, so shift-mode hold is 0.177 ns slow and 0.054 ns fast, both at a bank's data
input. The banks' lead serves the hold of their inputs (0.054 ns at the fast corner, at
``u_lane0.u_map.u_bank3.u_macro/B_DIN[24]``); the read closes without relying on it.

Worst paths
-----------

``make CONFIG=bnd133 worst-paths`` on the sign-off's parasitics (slack in ns):

.. list-table::
   :header-rows: 1

   * - Paths
     - Slow setup
     - Fast hold
     - Worst endpoint at the slow corner
   * - worst
     - 0.178
     - 0.054
     - ``u_lane0.burst_tag_2[3]``
   * - context loop (``u_ctx`` to ``u_ctx``)
     - 1.252
     - 0.103
     - ``u_lane1.u_ctx.active_margin_stored[7][3]``
   * - map loop (``word`` to ``word``)
     - 1.423
     - 0.179
     - ``u_lane0.u_map.word[13]``
   * - map select (``near_match``, ``far_word``)
     - 1.752
     - 0.118
     - ``u_lane0.u_map.far_word[13]``
   * - bank read (from the banks)
     - 0.419
     - 1.798
     - ``u_lane0.u_map.u_bank0.read_data[6]``

The one-cycle loops keep over 1.2 ns, so their budget of 6.48 ns derated (design review, SR-3)
is not binding at this size. The bank read keeps 0.42 ns with the lead, and the macro cycle
check keeps 0.33 ns (record "Macro cycle check").

Own checks
----------

Run ``grade133-own-1``: every own check of ``make signoff`` passed on the grade with
``CONFIG=bnd133``: release files, floorplan, TopMetal2, scan shift, four-state, clock report,
worst paths, cell origin, hand-off read-back, saturation, macro cycle, its failing case, and
the slot check. The slot check compares the grade's abstract with ``handoff/bnd.lef``: same
outline, 280 pins with the same names, directions, layers, edges and positions. The abstracts
differ in the antenna figures behind the pins, so the LEF is not under ``[[rebuilt]]`` in
``signoff/bnd133.toml``. The IR-drop landing points equal release 1.2's.

Layout picture: ``doc/layout_bnd133.png``.
