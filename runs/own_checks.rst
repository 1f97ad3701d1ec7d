Own checks on bad inputs
========================

Each check that the project writes was run once on an input made bad on
purpose, and failed as it should (run ``own-checks-bad``, on the build of
commit 762d9fe). The good inputs are those of run ``signoff-2``, where every one
passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - release (withdrawn SRAM shape)
     - ``tests/cases/withdrawn_shape.v``, which instantiates the withdrawn shape
     - ``check_release: FAIL tests/cases/withdrawn_shape.v names RM_IHPSG13_2P_1024x32_c2_bm_bist on 1 lines``
   * - floorplan and scan targets
     - the placed DEF with lane 1 bank 2 turned from MX (FS) to R0 (N), in a
       folder without the outline report
     - ``FAIL u_lane1.u_map.u_bank2.u_macro orientation N (want FS)``,
       ``FAIL ... outline.txt is missing``, 2 failed
   * - TopMetal2
     - a GDS with one box on layer 134/0
     - ``check_topmetal2: FAIL 1 shapes on TopMetal2 (134/0)``
   * - scan shift simulation
     - the final netlist with one scan data input of chain 4 tied to 0
     - ``FAIL chain 4 (2770 flops): 33 of 64 bits wrong after 2770 shifts``,
       5 passed, 1 failed
   * - four-state simulation
     - the final netlist with the ``erase_valid`` register's reset tied off and
       its data input fed from its own output
     - ``FAIL 91 of 91 samples have an X on a control output``

A first bad input for the four-state simulation, the same register with only
its reset tied off, passed: the register takes a known value at the first clock
edge during reset, so no X is left after it. The check judges outputs after
reset, as the specification asks, and that input was not bad in that sense.

The bad inputs other than ``tests/cases/withdrawn_shape.v`` are made by hand
from the build and are not kept.

Checks added at the release
---------------------------

Each of these was run on the build of the release layout (runs ``release-trial``
and ``release-1.0``), where it passed, and once on a bad input, where it failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - floorplan outline
     - the floorplan's outline record with the starting utilization set to
       54.2%
     - ``FAIL starting utilization that the netlist gives 54.20% (target 53% +- 1 point)``
   * - scan-chain description against netlist and shift simulation
     - the hand-off SCANDEF with positions 100 and 2000 of chain 3 swapped
     - ``FAIL chain 3 order (chain3): ... 2 positions differ``,
       ``FAIL chain 3 states: 2 of 2770 flops differ from their SCANDEF position``
   * - clock-tree report
     - a slow-corner SPEF with the net of ``clkbuf_leaf_10_clk_core`` cut out
     - ``FAIL func/slow: 1 clock nets lack parasitics in the SPEF``
   * - hand-off read-back
     - a copy of the LEF with ``stat_valid``'s shape moved by 0.96 um; a
       Liberty copy with one setup arc of ``demod_data[120]`` scaled by 1.1
     - ``FAIL LEF pin stat_valid: the LEF shapes differ from the DEF's``;
       ``FAIL slow demod_* inputs setup: the Liberty is 63 ps pessimistic``
   * - worst paths
     - a DEF path that does not exist
     - ``worst_paths: FAIL ... is missing``
   * - cell origin
     - the stage DEFs without ``4_cts.def``; a final DEF with one master renamed
     - ``FAIL .../4_cts.def is missing``; ``FAIL no direction for fanout67660/A``
   * - reset release at the MAC ports (testbench)
     - a copy of the bench with the edge count after each release switched off
     - ``a reset released alone was not watched``, ``BENCH FAIL 1 errors``

The testbench checks of the reset sweep and the map-read answer timing were
also seen failing on mutated copies of the RTL: the reader that never takes its
wait state (``answered at clk_mac edge 438 after the request, latest is 11``)
and the core reset's synchronizer in ``clk_mac`` bypassed (``mac_ready 1,
stat_valid 0 at clk_mac edge 1 after rst_core_n``). The bad inputs were made by
hand from the build and are not kept.

Checks added for release 1.1
----------------------------

Each passed on the builds of runs ``eco1-trial`` and ``release-1.1`` and failed once on a bad
input made by hand (not kept).

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - release 1.0 database rebuilt byte for byte (``make check-1.0-database``)
     - the first 1,000 bytes of the final DEF
     - ``6_final.def: FAILED``, ``1 computed checksum did NOT match``
   * - release 1.1 abstract equal to release 1.0's (``make eco1-handoff``)
     - the LEF with the outline's width changed by 0.1 um
     - ``differ: byte 238, line 12``
   * - IR landing points (``scripts/ir_sources.py``)
     - a DEF without TopMetal1 straps
     - ``ir_sources: no vertical TopMetal1 strap of VDD``
   * - ECO legalization inside the fill windows (``flow/eco1.tcl``)
     - the first trial, with windows of 12 um and two rows and every decode cell started at one
       point
     - ``eco1: eco1_head_what_mux_0 was legalized outside the fill windows``
   * - ECO decode inputs within the fanout limit
     - none needed: the sign-off's electrical check found ``u_reader.state_q[0]`` at 9 loads in
       run ``eco1-trial``, and the script now holds such a net at 8
     - ``fanout/func/slow_1p08V_125C: 1 pins over``

The four ``[[fault]]`` entries of both configurations are planted by the sign-off itself in a copy
of the project at every release run: one added cycle on the interval-flag path and one on the RS
path (both fail the bench, which compares latencies cycle by cycle; the goals alone would pass at
10 and 11 cycles), the withdrawn SRAM shape in the kit's LEF list (fails the release check), and a
one-stage synchronizer (fails the crossings check on a netlist view of the patched RTL).

Checks added for release 1.2
----------------------------

Each passed on the build of run ``relayout-2`` and failed once on the bad input given.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - bus order along the edges (``make check-floorplan``)
     - release 1.0's placed DEF, rebuilt in run ``rebuild-1.0``
     - ``FAIL bus demod_data in bit order on the west edge, bit 0 at the north end (65 of 127 steps
       backward)`` and five more buses, ``6 failed``
   * - release rebuild (``scripts/rebuild_release.sh``)
     - a commit that is not in the history (``deadbeef``)
     - ``rebuild_release: FAIL commit deadbeef of release 9.9 is not in this repository's history``
   * - the kit's antenna deck made stricter (``make antenna-strict``)
     - ``make antenna-strict-case``: a GDS drawn by ``tests/cases/antenna_plate.py``, one gate under
       a 100 x 100 um Metal1 plate with no diode
     - ``antenna_strict: 31 rules, 7 markers`` (``Ant.b`` on Metal1 to TopMetal2), exit 1
   * - nets of the router's wiring faults (``tools/router_hooks.tcl``, used by ``make eco``)
     - run ``relayout-1``, whose route left a ring on ``mac_data[56]``
     - ``eco: 1 nets with wiring faults: mac_data[56]``; the net was routed again without its
       diode and came out clean

Checks added for the 133 MHz grade
----------------------------------

Each passed on the build of run ``grade133-signoff`` and failed once on the bad input given.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - macro cycle (``make macro-cycle``)
     - ``make macro-cycle-case``: the same layout with the core clock at 6.666 ns in a copy of the
       limits and in the constraints (run ``macro-cycle-case``)
     - ``macro_cycle: FAIL 8 macros, slowest read 6.937 ns derated against 6.406 ns, 8 over``
   * - slot of the abstract (``make slot-check``)
     - ``make slot-check-case``: release 1.0's abstract, whose pins lie elsewhere
     - ``compare_views: FAIL handoff/bnd-1.0.lef does not fit the slot of handoff/bnd.lef``
   * - bench merge behind a trellis word of the same edge (``+test=overload``)
     - ``tests/cases/merge_behind_trellis.patch`` in a scratch copy of the project
     - the bench fails in ``overload`` at 8.695 and 7.5 ns (record "Bench runs at four core periods")

Checks added for release 1.3
----------------------------

Each passed on the builds of both grades (final DEFs ``6ec757f9...`` and ``2a644d58...``) and
failed once on the bad input given (run ``own-checks-1.3``). The bad inputs were made by hand in a
scratch folder and are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - arc table (``make arc-table-check``)
     - a copy of ``doc/arcs_grades.rst`` with one figure changed
     - a diff, then ``arc_table: FAIL ... is stale``
   * - arc table, reading the Liberty
     - the grade's slow Liberty with the ``rising_edge`` group of ``erase_valid`` removed, with one
       row of a constraint table removed, and with no cell
     - ``arc_table: FAIL arc erase_valid / clk_core / rising_edge is only in 1.2 slow ...``;
       ``FAIL unparsed table rise_constraint ... 72 values for a 9 x 9 template``;
       ``FAIL ... has no cell``
   * - scan chains and banks of both grades (``make compare-grades``)
     - the grade's SCANDEF with the last flop of chain 1 moved to the head of chain 2
     - ``compare_grades: FAIL chain1 has 2770 flops in 1.2 and 2769 in 1.3``, and the same for
       chain 2
   * - the same, without ``--order-may-differ``
     - the grade's own SCANDEF, and release 1.2's with two neighbouring flops of chain 2 swapped
     - ``FAIL chain0 order differs from position 1, 2761 positions differ`` and the like on every
       chain; ``FAIL chain2 order differs from position 100, 2 positions differ, same flops in
       another order``
   * - scan chains and banks, reading the files
     - a final DEF with one SRAM turned to another orientation, and a SCANDEF that declares 7
       chains and holds 6
     - ``compare_grades: FAIL macro u_lane1.u_map.u_bank2.u_macro is at (1536.100, 11.340) FS FIXED
       in 1.2 and at (1536.100, 11.340) S FIXED in 1.3``; ``compare_grades: FAIL ... declares 7 chains and
       holds 6``
   * - margins (``make margins``)
     - a parasitics file that does not exist, and a file that is no SPEF in its place
     - ``margins: FAIL missing input: .../absent.spef``; ``margins: FAIL fast: the session ended
       with 1`` with ``[ERROR STA-1670]`` from its log

Checks added for release 1.4
----------------------------

Each passed on the layouts of both grades of run ``gated-2`` (the estimate on the released
layouts of run ``release-1.3``) and failed once on the bad input given (run ``own-checks-1.4``). The bad inputs were made by hand in a scratch folder and are not
kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - power breakdown (``make power-report``)
     - release 1.2's power table with line 1,000 cut to 40 characters; a value ``0.0x``; a
       missing file; the table without a bank's row; release 1.3's report with release 1.2's table
     - ``power_report: .../instances.tsv:1000: 5 columns, expected 6``; ``non-numeric power``;
       ``no such file``; ``1 netlist instances missing from the table``; ``sum of rows 74.457 mW
       differs from report.json 85.777 mW by more than 0.1 %``
   * - enable activity and estimate (``make power-estimate``)
     - the probe's log with ten of its seventeen groups, and with one ``loads=`` value not a number
     - ``power_estimate: ... has 10 groups, 17 expected``; ``power_estimate: unparsed line in ...``
   * - gate enable slack (``make gate-slack``)
     - release 1.2's layout with a margin of 5.0 ns required (``--min-slack 5.0``), and release
       1.2's layout read with release 1.3's parasitics
     - ``gate_slack: FAIL 936 slacks below 5.000 ns``; ``gate_slack: FAIL slow: 6006 unparsed
       lines in .../slow.log``, the first ``[WARNING STA-1650] ... net ... not found``
   * - clock tree structure (``make tree-structure``)
     - a missing netlist, and the routed netlist cut after 300,000 bytes
     - ``tree_structure: ... no such file``; ``tree_structure: ... no cell instances``
   * - unit comparison (``make compare-units-case``)
     - the gated lane context with the unused-margin gate's enable missing its restart term
       (``tests/faults/compare_enable_fault.patch``)
     - ``COMPARE MISMATCH ... other_margin new 3fff reference 1899``, which the case run expects;
       the same patch without ``--expect-fail`` ends in ``FAIL``

Checks added or changed for release 1.5
---------------------------------------

Each passed on the layouts of both grades of run ``spares-1`` and failed once on the bad input
given (run ``own-checks-1.5``). The bad inputs were made in scratch folders and are not kept, but
for the planted cluster faults and the two failing cases, which ``make signoff`` runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - spare clusters (``make spare-clusters``, ``make spare-clusters-case``)
     - ten copies of the final DEF, each with one fault planted by
       ``tests/faults/spare_cluster_cases.py``; by hand, a missing setting, a missing DEF, a DEF
       with no spares (``5_2_eco.def``), a master with no LEF size, and a reach wider than the
       settings'
     - each case fails with its reason, for instance ``cluster r3_c4: no spare_r3_c4_nand1``,
       ``tie net spare_r1_c5_tielo0_net has 9 loads, more than 8``, ``output spare_r4_c2_inv1/Y is
       on net _000001_``, ``... lies 214.6 um from ... r5_c3, beyond the reach``
   * - start of the spare stage (``make spare-start-check``)
     - a checksum file with one digit of the 115 MHz routed database's checksum changed
     - ``spare-start-check: FAIL the start build/flow/5_2_eco.def is 7074a3b4..., release 1.4's
       routed database 0074a3b4...``
   * - margins on another layout's parasitics (``make margins-case``)
     - the final DEF with the parasitics of the layout before the spare stage (the case that
       ``make signoff`` runs); the layout before the spare stage with the final layout's SPEF
     - ``510 loaded drivers without parasitics in .../5_2_eco_slow.spef, the first
       spare_r0_c0_tielo0/L_LO``; ``margins: FAIL slow: 2002 unparsed lines ..., the first:
       [WARNING STA-1650] ... net spare_r4_c3_tielo3_net not found``
   * - gate enable slack (``make gate-slack``)
     - the final DEF with the parasitics of the layout before the spare stage; a copy with one
       spare gate renamed out of the ``spare_`` prefix in the DEF and both SPEFs
     - ``510 loaded drivers without parasitics in .../5_2_eco_slow.spef``; ``1 unparsed lines
       ... STA-0101``
   * - power breakdown (``make power-report``)
     - the final netlist with one spare flop renamed out of the prefix
     - ``1 sequential cells not reached from a clock port, e.g. kept_r0_c0_sdfrbpq0``
   * - scan shift simulation (``make scan-sim``)
     - the same renamed spare flop, which then counts as a design flop
     - ``FAIL ... 1 scan flops on no chain``
   * - clock report (``make clock-report``)
     - a session record with ``clk_core`` on a spare flop's clock pin
     - ``... spare_r0_c0_sdfrbpq0/CLK of a spare flop is reached by clk_core``
   * - cell origin (``make cell-origin``)
     - a flow folder whose ``5_3_spares.def`` is the routed database before the stage, and one
       without it
     - ``FAIL spare_r0_c0_a21oi0 (sg13g2_a21oi_1) first appears in 6_final.def``; ``...
       5_3_spares.def is missing``
   * - spare picture (``flow/spare_image.py``)
     - a missing DEF or LEF, a DEF with no spares, a component line cut short or without its
       ``-``, a spare name out of the pattern
     - ``spare_image: error: ...`` and exit 1 on each

Checks added or changed for release 1.6
---------------------------------------

Each passed on both grades' release 1.6 layouts of run ``eco2-1`` (the sign-off's own checks of
run ``eco2-2``) and failed once on the bad input given (run ``own-checks-1.6``). The planted cluster
cases, the bench on release 1.5's RTL and the bench fault are run by ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - base of the change (``make eco2-base``)
     - a checksum file with one wrong digit in the 115 MHz grade's final DEF
     - ``eco2-base: FAIL build/flow/6_final.def is 9c3a5b1a..., release 1.5's is 9c3a5b1b...``
   * - derivation (``scripts/eco_derive.py``)
     - a missing, an empty and an unparsable list of points; a listed point that does not differ
       (``head_q[0]``); a small netlist whose fix needs more than two spares
     - exit 1 on each, and no plan written
   * - netlist proof of the plan (``scripts/eco_apply_netlist.py``, ``make eco2-proof``)
     - a malformed plan line; a plan whose FROM net is wrong; the request fix alone
     - exit 1 on the first two; the comparison ends with exit 1 and exactly the eight
       ``what_entry_q`` points on the third
   * - netlist comparison (``tools/eco_compare.sh``)
     - a missing netlist or kit folder; a truncated netlist; a netlist whose ports differ
     - exit 2 on the first two, exit 3 on the others, never 0 or 1
   * - spare clusters with the used list (``make spare-clusters-case``)
     - six new planted cases beside the ten of release 1.5: the list takes the only ``a21oi`` of
       ``spare_r3_c4``; a listed net differs from the DEF; a wired spare is not listed; the list
       names a design cell; an input of a used spare is on a design net but not listed; a row of
       four fields
     - each fails with its own message (the first also finds 902 design cells beyond 200 um of an
       unused ``a21oi``); a planted change of two spares with its list passes
   * - mask layers (``scripts/compare_layers.py``, ``make mask-layers``)
     - release 1.4's GDS against release 1.5's; copies of release 1.5's GDS with one Activ box and
       one inverter moved by a site, and with an inverter's Activ grown
     - exit 1: 10,957 instances added and 10,906 removed; ``Activ.drawing`` and the moved instance
       named; ``sg13g2_inv_1`` differs on ``Activ.drawing``
   * - release 1.6 bench on release 1.5's RTL (``make eco2-bench-case``)
     - the same script given the release 1.6 RTL patch under another name, so that the bench runs
       on the changed RTL
     - ``eco2-bench-case: FAIL the release 1.6 bench passes all 12 runs``; on release 1.5's RTL it
       passes with ``status``, ``mapread``, ``overload`` and ``resetsweep`` failing
   * - release 1.6 bench against a planted fault (``make eco2-bench-fault``)
     - ``tests/faults/eco2_what_kept.patch`` on the patched copy: the request's own what kept
     - ``status`` fails with 302 errors at 8.695 ns and 271 at 7.5 ns, such as ``read what=3
       channel=31 ... answered 01940001940f, expected e19000000000``
   * - list of used spares (``make eco2-spares-list``)
     - the stage's list against a copy with other clusters (``r4_c5`` and ``r5_c5``)
     - ``... spares_used.tsv /tmp/x/other.tsv differ: byte 120, line 3`` and the target fails

Checks added or changed for release 1.7
---------------------------------------

Each passed on both grades' release 1.7 layouts of run ``repairs-1`` (the own checks of run
``repairs-signoff-1``) and failed on the bad input given. The start of the spare stage against
release 1.4's database (``make spare-start-check``) is no longer run, since release 1.7 is laid out
anew, and release 1.6's checks of its metal-only change run only at its own commit.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - reset domains (``scripts/reset_domains.py``, ``make reset-domains``)
     - release 1.6's RTL, synthesized (``make reset-domains-release-1.6``); a hand-made netlist
       whose settings flop takes its input from a queue flop that the MAC reset clears
       (``tests/cases/reset_domain_bad.v``, ``make reset-domains-case``); a missing file, an
       unparsed line, an unknown cell, an undeclared net and a missing reset port
     - ``reset-domains: FAIL 7232 violations`` on release 1.6, among them
       ``u_config...frame_pending_q`` and ``g_slot[0].tag_q``; ``FAIL 1 violations`` on the planted
       netlist, which its good twin passes; exit 1 on each of the others
   * - bench of the repairs on release 1.6's RTL (``make repairs-bench-case``)
     - the same script with a patch that undoes nothing, and with a simulator that fails at once
     - ``FAIL`` with all three runs passing, and ``no BENCH line``; on release 1.6's RTL it passes
       with ``mergeframes``, ``lateframes`` and ``resetsweep`` failing on the repaired rules
   * - unit comparison (``make compare-units``)
     - each new reference patch applied twice or to the wrong unit; the lane context without its
       reference patch; a FIFO cover on a signal that the new unit lacks; six faults planted in the
       new units (flush without a pop or without the empty flag, the parity or first-byte test
       taken out of the merge, the merges taken out of the tail gate's enable, the index narrowed)
     - exit 1 with a clear message on the patches; ``port interval_index differs``;
       ``COMPARE UNCOVERED``; a mismatch on each planted fault
   * - spare cluster cases (``make spare-clusters-case``)
     - the used-spare cases now take two design nets of the layout at hand; run on both grades
     - all 16 cases fail as planted and both good layouts pass
   * - arc table (``make arc-table-check``)
     - release 1.7's views, whose ``rst_mac_n`` has arcs that release 1.6's lacks, without
       ``--new-arcs``
     - ``arc rst_mac_n / clk_core / hold_rising is only in 1.7 slow``, and the table is not written
