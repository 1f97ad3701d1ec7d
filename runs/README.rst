Layout runs
===========

Each run below went from synthesis at least to placement; the later ones started from the placed
database of ``make place``. Setup WNS and TNS are the slow corner's and hold WNS the fast corner's, from the flow at the stage
reached (extracted parasitics once routed). Overflow is the global router's, DRC the router
checker's markers after fill, area the standard-cell area without fill (macros add 1,205,201 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - place-trial
     - 2026-12-25
     - placement
     - 0.232
     - 0.000
     - n/a
     - n/a
     - n/a
     - about 1,470,000
     - uncommitted
   * - place-outline
     - 2026-12-25
     - placement
     - 1.013
     - 0.000
     - n/a
     - n/a
     - n/a
     - 1,475,907
     - uncommitted
   * - cts-distance
     - 2026-12-25
     - clock tree, three buffer distances
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - uncommitted
   * - macro-nearest-tap
     - 2026-12-25
     - clock tree and repair
     - 1.382
     - 0.000
     - 0.100
     - n/a
     - n/a
     - n/a
     - uncommitted
   * - macro-branch-walk
     - 2026-12-25
     - clock tree and repair
     - 1.574
     - 0.000
     - 0.100
     - n/a
     - n/a
     - n/a
     - uncommitted
   * - first-final
     - 2026-12-25
     - GDS, hand-off views
     - 1.332
     - 0.000
     - 0.060
     - 0
     - 0
     - about 1,548,000
     - uncommitted
   * - final
     - 2026-12-25
     - GDS, hand-off views
     - 1.400
     - 0.000
     - 0.066
     - 0
     - 0
     - 1,550,474
     - uncommitted

   * - signoff-1
     - 2026-12-25
     - whole sign-off
     - 1.195
     - 0.000
     - -0.080 (shift)
     - 0
     - 0
     - 1,548,033
     - 08f23dc
   * - rtl-packed
     - 2026-12-25
     - GDS, register comparison
     - 0.990
     - 0.000
     - 0.073
     - 0
     - 0
     - about 1,569,000
     - 762d9fe
   * - signoff-2
     - 2026-12-25
     - whole sign-off, SIGNOFF PASS
     - 1.033
     - 0.000
     - 0.086
     - 0
     - 0
     - 1,569,091
     - 762d9fe

   * - signoff-3
     - 2026-12-25
     - whole sign-off, SIGNOFF PASS, record compared
     - 1.033
     - 0.000
     - 0.086
     - 0
     - 0
     - 1,569,091
     - 1fa6791

   * - release-try
     - 2026-12-25
     - release sign-off of run signoff-3's layout, SIGNOFF PASS
     - 1.033
     - 0.000
     - 0.086
     - 0
     - 0
     - 1,569,091
     - 14b3c49
   * - placement-repairs
     - 2026-12-25
     - GDS, hand-off views
     - 0.840
     - 0.000
     - 0.059
     - 0
     - 0
     - 1,549,937
     - 87e30a2
   * - scan-en-budget
     - 2026-12-25
     - detailed route
     - 1.173
     - 0.000
     - 0.100
     - 0
     - n/a
     - n/a
     - uncommitted
   * - release-trial
     - 2026-12-25
     - release sign-off from a clean clone, SIGNOFF FAIL on the record only
     - 0.882
     - 0.000
     - 0.077
     - 0
     - 0
     - 1,549,937
     - ffe191d
   * - release-1.0
     - 2026-12-25
     - release sign-off from a clean clone, SIGNOFF PASS, record written
     - 0.882
     - 0.000
     - 0.077
     - 0
     - 0
     - 1,549,937
     - 0f34dda
   * - drc-extra-1.0
     - 2026-12-25
     - the kit's extra DRC rules on the release 1.0 GDS (commit 211bd14), 862 rules
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 211bd14
   * - eco1-trial
     - 2026-12-25
     - release 1.1 ECO, 54 cells; sign-off groups logic, layout, timing and decks failed only
       electrical (one pin at 9 loads)
     - 0.837
     - 0.000
     - 0.077
     - 0
     - 0
     - about 1,550,500
     - 3013491
   * - eco1-record
     - 2026-12-25
     - release 1.1 ECO, 55 cells; whole sign-off with ``--record``, SIGNOFF PASS bnd_eco1
     - 0.837
     - 0.000
     - 0.077
     - 0
     - 0
     - 1,550,490
     - e724093
   * - drc-extra-1.1
     - 2026-12-25
     - the kit's extra DRC rules on the release 1.1 GDS, 862 rules
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - e724093
   * - release-1.1
     - 2026-12-25
     - both releases rebuilt and signed off from a clean clone: SIGNOFF PASS bnd and bnd_eco1
     - 0.837
     - 0.000
     - 0.077
     - 0
     - 0
     - 1,550,488
     - dcf7a32
   * - relayout-1
     - 2026-12-25
     - release 1.2 trial to GDS: buses in bit order, clk_mac root driver
     - 0.880
     - 0.000
     - 0.057
     - 0
     - 0
     - about 1,562,000
     - 1475db6
   * - relayout-2
     - 2026-12-25
     - release 1.2 trial to GDS and hand-off: buffers at the pins, SRAM clock feed repeaters
     - 1.026
     - 0.000
     - 0.058
     - 0
     - 0
     - 1,551,615
     - eff011b
   * - rebuild-1.0
     - 2026-12-25
     - release 1.0 rebuilt from its commit and signed off (make releases): SIGNOFF PASS, checksum matches
     - 0.882
     - 0.000
     - 0.077
     - 0
     - 0
     - 1,549,940
     - 211bd14
   * - rebuild-1.1
     - 2026-12-25
     - release 1.1 rebuilt from its commit and signed off (make releases): SIGNOFF PASS bnd and bnd_eco1, checksums match
     - 0.837
     - 0.000
     - 0.077
     - 0
     - 0
     - 1,550,488
     - dcf7a32
   * - antenna-strict-1.0
     - 2026-12-25
     - the kit's antenna deck made stricter, on the release 1.0 GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 211bd14
   * - drc-extra-1.2
     - 2026-12-25
     - the kit's extra DRC rules on the release 1.2 GDS, 862 rules
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - eff011b
   * - antenna-strict-1.2
     - 2026-12-25
     - the kit's antenna deck made stricter, on the release 1.2 GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - eff011b
   * - record-1.2
     - 2026-12-25
     - whole sign-off writing the figures of release 1.2 to signoff.csv: SIGNOFF PASS bnd, 31 passed
     - 1.026
     - 0.000
     - 0.058
     - 0
     - 0
     - 1,551,615
     - 9f10354
   * - mutants-default, -seed2, -seed3, -seed4
     - 2026-12-25
     - mutant draws on the mainline bench: 29/30 20/20, 28/30 18/20, 25/30 18/20 (fails), 24/30 18/20 (fails)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0edc275 (RTL), bench before
   * - mutants-...-rerun, mutants-default-final
     - 2026-12-25
     - the same draws on the new bench: 29/30 20/20, 30/30 19/20, 28/30 20/20, 26/30 18/20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0d769c4
   * - saturation-1
     - 2026-12-25
     - saturation run: lost words to 65,535, refused and dropped to 255, each cleared after; BENCH PASS in 8.6 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0d769c4
   * - release-1.2
     - 2026-12-25
     - release 1.2 built from a clean clone and signed off: SIGNOFF PASS bnd, 32 passed, every own check passing
     - 1.026
     - 0.000
     - 0.058
     - 0
     - 0
     - 1,551,615
     - 0d769c4
   * - rebuild-1.2-period
     - 2026-12-25
     - release 1.2 from a clean clone with the core period as one variable in the constraints: final DEF checksum unchanged
     - 0.977
     - 0.000
     - 0.043
     - 0
     - 0
     - 1,551,615
     - 480506c
   * - grade133-flow-1
     - 2026-12-25
     - the 133 MHz grade (7.5 ns) from the release 1.2 RTL, to GDS and hand-off; sign-off run grade133-trial-1 without mutants and faults: every layout, timing and deck check passes, the bench fails at 7.5 ns
     - 0.121
     - 0.000
     - 0.041
     - 0
     - 0
     - 1,557,804
     - ce4dc84
   * - release-1.2-check
     - 2026-12-25
     - release 1.2 from a clean clone of 429d79f, ``make signoff THREADS=4`` with ``--release``: SIGNOFF PASS bnd, 32 passed, every own check passing, the same final DEF, 21 min
     - 1.026
     - 0.000
     - 0.058
     - 0
     - 0
     - 1,551,615
     - 429d79f
   * - releases-1.3
     - 2026-12-25
     - ``make releases THREADS=4`` from a clean clone: releases 1.0 and 1.1 rebuilt and signed off by their own commits, both final DEFs with the released checksums, 52 min
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8e4ca68
   * - margins-1.2, margins-bnd133
     - 2026-12-25
     - ``make margins-grades`` on both grades' routed layouts with the sign-off's parasitics (record "Timing margins of the 133 MHz grade")
     - 1.026, 0.178
     - n/a
     - 0.058, 0.054
     - n/a
     - n/a
     - n/a
     - 3091b73
   * - release-1.3, release 1.2
     - 2026-12-25
     - ``make signoff THREADS=8`` from a clean clone, first grade: SIGNOFF PASS bnd, 32 passed, with ``--release``, every own check passing, final DEF ``6ec757f9...``
     - 1.026
     - 0.000
     - 0.058
     - 0
     - 0
     - 1,551,615
     - b612013
   * - release-1.3, release 1.3
     - 2026-12-25
     - the same run, the 133 MHz grade: SIGNOFF PASS bnd133, 32 passed, with ``--release``, every own check passing, final DEF ``2a644d58...``; the whole run 44 min
     - 0.178
     - 0.000
     - 0.054
     - 0
     - 0
     - 1,557,804
     - b612013
   * - gated-1, 115 MHz
     - 2026-12-26
     - the gated RTL with the flow unchanged but for the bank tap search; two Metal1 rings mended by the routed repair; 63.14 mW, but 15,187 um2 more cell area than release 1.2 (record "Release 1.4: layouts of both grades")
     - 0.886
     - 0.000
     - 0.073
     - 0
     - 0
     - 1,566,802
     - 46dfe1b
   * - gated-2, 115 MHz
     - 2026-12-26
     - buffers behind the gates sized down to ``sg13g2_buf_4``; ``make signoff-config`` without ``--release``: 30 passed, ``rebuilt`` and ``record`` failing until the views and figures were committed; 62.944 mW
     - 1.412
     - 0.000
     - 0.076
     - 0
     - 0
     - 1,538,003
     - 63a05db
   * - gated-2, 133 MHz
     - 2026-12-26
     - the same for the 133 MHz grade; 72.797 mW
     - 0.316
     - 0.000
     - 0.061
     - 0
     - 0
     - 1,535,897
     - 63a05db
   * - release-1.4
     - 2026-12-26
     - ``make signoff THREADS=8`` from a clean clone, both grades with ``--release`` (record "Release 1.4 sign-off")
     - 1.412, 0.316
     - 0.000
     - 0.076, 0.061
     - 0
     - 0
     - 1,538,003, 1,535,897
     - 5487ed6
   * - spares-trial, 115 MHz
     - 2026-12-26
     - the spare stage's first tries on release 1.4's routed database: 77 clusters legalized by the detailed placer around locked cells (spread up to 75 um from their grid point, 11 cells beyond 200 um, the worst 208.0 um), then a free-room search ahead of it (still 69 um); replaced by the site search of run ``spares-1`` (record "Release 1.5: spare cells")
     - 1.407
     - 0.000
     - 0.059
     - 0
     - n/a
     - n/a
     - 27128a7
   * - spares-1, 115 MHz
     - 2026-12-26
     - the spare stage on release 1.4's routed database (85 clusters, 2,125 cells, farthest design cell 178.2 um), fill, views; ``make signoff-config``: 32 passed, ``rebuilt`` failing until the views were committed; ``frozen`` 7 of 7; 62.956 mW (record "Release 1.5: spare cells")
     - 1.410
     - 0.000
     - 0.076
     - 0
     - 0
     - 1,568,386
     - 27128a7
   * - spares-1, 133 MHz
     - 2026-12-26
     - the same for the 133 MHz grade, a tie net routed again twice; SIGNOFF PASS bnd133, 33 passed, with ``--release``; 72.808 mW
     - 0.315
     - 0.000
     - 0.061
     - 0
     - 0
     - 1,566,279
     - 58b92fa
   * - release-1.5
     - 2026-12-26
     - ``make signoff THREADS=8`` from a clean clone, both grades with ``--release``, every own check, 2 h 12 min (record "Release 1.5 sign-off")
     - 1.410, 0.315
     - 0.000
     - 0.076, 0.061
     - 0
     - 0
     - 1,568,386, 1,566,279
     - 99a5c7c

   * - eco2-1, 115 MHz
     - 2026-12-26
     - release 1.6's stage on release 1.5's final database: 4 spares in two clusters, 3 pins moved, 12 nets changed, 0 router violations, every cell in place; GDS, views, picture (record "Release 1.6: metal-only change")
     - 1.407
     - 0.000
     - 0.059
     - 0
     - 0
     - 1,568,386
     - 2987902
   * - eco2-1, 133 MHz
     - 2026-12-26
     - the same for the 133 MHz grade: 5 spares in two clusters, 16 nets changed
     - 0.236
     - 0.000
     - 0.043
     - 0
     - 0
     - 1,566,279
     - 2987902
   * - eco2-2
     - 2026-12-26
     - ``make signoff THREADS=8`` of both ECO configurations with ``--record`` and without ``--release``: SIGNOFF PASS bnd_eco2, 32 passed, every own check passing; SIGNOFF PASS bnd133_eco2, 32 passed, every own check passing (2 h 32 min, beside the deck runs and CI in a clean clone)
     - 1.410, +0.315
     - 0.000
     - 0.076, 0.061
     - 0
     - 0
     - 1,568,386, 1,566,279
     - 3d0b13d
   * - releases-1.6
     - 2026-12-26
     - ``make releases THREADS=8``: releases 1.0 to 1.5 rebuilt from their commits, 11 of 11 checksums matching, 41 min (record "Released layouts rebuilt")
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3d0b13d
   * - release-1.6
     - 2026-12-26
     - ``make signoff THREADS=8`` from a clean clone, both ECO configurations with ``--release``, every own check of the 115 MHz grade, 1 h 27 min to the second verdict; the 133 MHz grade's own checks unfinished at landing (record "Release 1.6 sign-off")
     - 1.410, +0.315
     - 0.000
     - 0.076, 0.061
     - 0
     - 0
     - 1,568,386, 1,566,279
     - 615149e
   * - repairs-1
     - 2026-12-27
     - ``make gds handoff`` of both grades from the repaired RTL, to GDS and hand-off; the first tries stopped at the MAC reset's unconstrained synchronizer input, at global route on the reset's combinational path to ``mac_ready`` through the scan bypass (-1.29 ns, mended by holding the sampled reset released in scan mode), and at the spare stage on Metal1 rings over several inputs of one spare on one tie net (mended by trading inputs between tie nets); final DEFs ``d92b00ca...`` and ``51f3d07c...`` (record "Release 1.7: three RTL repairs")
     - 1.176, 0.205
     - 0.000
     - 0.058, 0.054
     - 0
     - 0
     - 1,577,586, 1,570,947
     - bba338d
   * - repairs-signoff-1
     - 2026-12-27
     - ``signoff run --record`` of both grades on the layouts of run repairs-1, and every own check: SIGNOFF PASS bnd, 32 passed; bnd133 failed only ``constrained`` (``rst_mac_n`` clocked in shift with its hold cut) and ``faults`` (a planted patch's reject), both mended and passed again alone (``--early`` and ``--only faults``); 62.681 and 71.631 mW; every own check passing
     - 1.180, 0.183
     - 0.000
     - 0.058, 0.092
     - 0
     - 0
     - 1,577,586, 1,570,947
     - bf72c7c
   * - antenna-strict-1.7
     - 2026-12-27
     - the stricter antenna deck on both grades' GDS of run repairs-1, each beside a sign-off run: 0 markers of 31 rules in each grade (about 30 min each)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 8fce120
   * - drc-extra-1.7
     - 2026-12-27
     - ``make drc-extra`` on the 115 MHz GDS of run repairs-1 (the same final DEF as run release-1.7): PASS drc, 0 markers of 862 rules, 1 h 28 min, beside CI for its first 37 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 8fce120
   * - drc-extra-1.7-bnd133
     - 2026-12-27
     - ``make drc-extra CONFIG=bnd133`` on the 133 MHz GDS of run repairs-1 (the same final DEF as run release-1.7): PASS drc, 0 markers of 862 rules, 1 h 37 min, beside the release sign-off and CI
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 8fce120
   * - ci-1.7
     - 2026-12-27
     - ``.ci/run`` in a clean clone of 8fce120 with an empty ``HOME``: 10 passed, 0 failed, 25 min, beside the sign-off of run release-1.7 and the extra DRC rules
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8fce120
   * - ci-1.7-2
     - 2026-12-27
     - ``.ci/run`` in a clean clone of 6d734f5 with an empty ``HOME``: 10 passed, 0 failed, 17 min, beside the extra DRC rules on the 115 MHz GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6d734f5
   * - release-1.7
     - 2026-12-27
     - ``make signoff THREADS=8`` from a clean clone of 8fce120 with an empty ``build/``: final DEFs equal to run repairs-1's; SIGNOFF PASS bnd, 33 passed, with ``--release``; bnd133 failed only ``record`` (41,113 excepted endpoints against 41,109 recorded), and after the figures were renewed (commit 7569a84) ``signoff run --release`` in the same clone gave SIGNOFF PASS bnd133, 33 passed; every own check of both grades passing; 1 h 35 min to the own checks, 26 min for the second run (record "Release 1.7 sign-off")
     - 1.180, 0.183
     - 0.000
     - 0.058, 0.092
     - 0
     - 0
     - 1,577,586, 1,570,947
     - 7569a84

Records
-------

- First synthesis, outline and placed timing: runs place-trial and place-outline.
- Register comparison with the RTL: runs signoff-1 and rtl-packed.
- Whole sign-off: runs signoff-1, signoff-2 and signoff-3.
- The project's own checks on bad inputs: run own-checks-bad.
- Clock tree without a fixed buffer distance: run cts-distance.
- Early clocks for the SRAMs: runs macro-nearest-tap and macro-branch-walk.
- Shift-mode hold, port buffers and scan outputs: runs first-final and final.
- Where the flow's cells come from, and the placer's kept repairs: runs release-try,
  placement-repairs and scan-en-budget.
- Release sign-off, worst paths and clock trees: runs release-trial and release-1.0.
- Hand-off views read back: run release-1.0.
- Release 1.1 ECO: runs eco1-trial, eco1-record and release-1.1.
- Extra DRC rules: runs drc-extra-1.0, drc-extra-1.1, drc-extra-1.2, drc-extra-bnd133, drc-extra-1.4
  and drc-extra-1.4-bnd133.
- Release 1.2 layout (pin order, clk_mac root, SRAM clock feeds, buffers at the pins, paths before
  and after): runs relayout-1, relayout-2 and release-1.2; its sign-off: runs record-1.2 and
  release-1.2.
- Released layouts rebuilt from their commits: runs rebuild-1.0 and rebuild-1.1.
- Stricter antenna deck: runs antenna-strict-case, antenna-strict-1.0, antenna-strict-1.2,
  antenna-strict-bnd133, antenna-strict-1.4 and antenna-strict-1.4-bnd133.
- Mutant draws, their survivors and the tests that catch them: runs mutants-... (record "Mutant
  draws"); the bench against each check of the specification (record "Bench checks against the
  specification"); the counters past saturation: run saturation-1 (record "Saturation run").
- Constraints by core period, release 1.2 rebuilt from them: runs rebuild-1.2-period and
  sdc-compare (record "Constraints by core period").
- Macro cycle check: runs macro-cycle-1.2, macro-cycle-bnd133 and macro-cycle-case (record "Macro
  cycle check").
- The 133 MHz grade from the release 1.2 RTL: runs grade133-synth, grade133-flow-1,
  grade133-trial-1, grade133-own-1, grade133-signoff and grade133-clean (record "The 133 MHz
  grade: layout of the release 1.2 RTL").
- Release 1.3 (both grades signed off for release from one commit): runs release-1.2-check,
  own-checks-1.3 and release-1.3 (record "Release 1.3 sign-off"); the grade's margins: runs
  margins-1.2 and margins-bnd133 (record "Timing margins of the 133 MHz grade"); the released
  layouts rebuilt again: run releases-1.3 (record "Released layouts rebuilt").
- Release 1.4 (power recovery of both grades): the breakdown, enable activity and estimate before
  any RTL change, run power-before-1.4 (record "Power before release 1.4"); the layouts, runs
  gated-1 and gated-2 (record "Release 1.4: layouts of both grades"); the power after, runs
  gated-2 and release-1.4 (record "Power after release 1.4"); the sign-off, run release-1.4 (record
  "Release 1.4 sign-off"); releases 1.0 to 1.3 rebuilt, run releases-1.4 (record "Released
  layouts rebuilt").
- Release 1.5 (spare cells in both grades): the layouts, run spares-1 (record "Release 1.5: spare
  cells"); the checks added and seen failing, run own-checks-1.5 (record "Own checks on bad
  inputs"); the sign-off, run release-1.5 (record "Release 1.5 sign-off"); release 1.4 rebuilt,
  run releases-1.5 (record "Released layouts rebuilt"); the extra DRC rules and the stricter
  antenna deck, runs drc-extra-1.5, drc-extra-1.5-bnd133, drc-extra-1.5-bnd133-2, antenna-strict-1.5
  and antenna-strict-1.5-bnd133.
- Release 1.6 (read requests for unknown channels answered, as a metal-only change of both grades):
  the derivation, the stage and the before and after, runs eco2-1 and eco2-2 (record "Release 1.6:
  metal-only change"); the checks added and seen failing, run own-checks-1.6 (record "Own checks on
  bad inputs"); releases 1.0 to 1.5 rebuilt, run releases-1.6 (record "Released layouts rebuilt");
  the sign-off, run release-1.6 (record "Release 1.6 sign-off"); the extra DRC rules and the
  stricter antenna deck, runs drc-extra-1.6, drc-extra-1.6-bnd133, antenna-strict-1.6 and
  antenna-strict-1.6-bnd133.
- Release 1.7 (three RTL faults of release 1.6 mended, both grades laid out anew): the faults, their
  repairs and the tests that fail on release 1.6's RTL, runs repairs-1 and repairs-signoff-1 (record
  "Release 1.7: three RTL repairs"); the netlist check of the reset domains (record "Reset domain
  check"); the sign-off, run release-1.7 (record "Release 1.7 sign-off"); the stricter antenna
  deck and the extra DRC rules, runs antenna-strict-1.7, drc-extra-1.7 and drc-extra-1.7-bnd133.

On run ``final`` the sign-off groups timing and layout passed and logic failed structure
(``mac_data[0]`` never read, since allowed with its reason) and the register comparison, and the
decks were not run. Run signoff-1 was the first whole sign-off; run signoff-2, at the RTL freeze,
gave SIGNOFF PASS (record on the whole sign-off runs).
