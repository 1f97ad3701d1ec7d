Release 1.3 sign-off
====================

Release 1.3, the 133 MHz grade, is commit b612013. A clean clone of it beside the specification's
lock, with ``build/`` linked to an empty folder, ran ``make signoff THREADS=8 RUN=release-1.3``
(run ``release-1.3``). With no configuration named, the target builds and signs off both grades in
turn: release 1.2 (``signoff/bnd.toml``, in ``build/``) and then release 1.3
(``signoff/bnd133.toml``, in ``build/bnd133/``). For each it runs synthesis, the layout to GDS, the
hand-off, ``signoff run --release`` into the grade's own folder and then every own check. The whole
run took 43 min 45 s and ended with exit status 0::

    signoff: bnd and its own checks passed
    signoff: bnd133 and its own checks passed

Both final DEFs have their released checksums: release 1.2's ``6ec757f9...``
(``runs/release-1.2-def.sha256``), unchanged by this release, and the grade's ``2a644d58...``
(``runs/release-1.3-def.sha256``), the DEF of runs ``grade133-flow-1`` and ``grade133-clean``. No
script change of this release moved release 1.2's DEF, so release 1.2 still builds from the
mainline and is not rebuilt from its own commit. The committed views of both grades equal the
ones built (``rebuilt`` 4 of 4 in each).

Verdicts
--------

Release 1.2 (``signoff run signoff/bnd.toml --release``)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  antenna      1 of 1 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  placement    3 of 3 items passed, 114 s
    PASS  grid         7 of 7 items passed, 132 s
    PASS  bench        16 of 16 items passed, 133 s
    PASS  crossings    5 of 5 items passed, 160 s
    PASS  parasitics   3 of 3 items passed, 202 s
    PASS  electrical   19 of 19 items passed, 203 s
    PASS  corners      12 of 12 items passed, 205 s
    PASS  slack        39 of 39 items passed, 205 s
    PASS  coverage     3 of 3 items passed, 227 s
    PASS  macros       7 of 7 items passed, 294 s
    PASS  gatesim      24 of 24 items passed, 334 s
    PASS  power        4 of 4 items passed, 344 s
    PASS  clocks       16 of 16 items passed, 382 s
    PASS  exceptions   3 of 3 items passed, 382 s
    PASS  constrained  19 of 19 items passed, 382 s
    PASS  sdc          21 of 21 items passed, 383 s
    PASS  mutants      2 of 2 items passed, 462 s
    PASS  routing      6 of 6 items passed, 495 s
    PASS  rtl          7 of 7 items passed, 526 s
    PASS  ir           2 of 2 items passed, 531 s
    PASS  lvs          10 of 10 items passed, 624 s
    PASS  drc          3 of 3 items passed, 663 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 138 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bnd: 32 passed; not applicable: frozen, levels

Release 1.3 (``signoff run signoff/bnd133.toml --release``)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  placement    3 of 3 items passed, 30 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  antenna      1 of 1 items passed, 71 s
    PASS  grid         7 of 7 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 101 s
    PASS  bench        16 of 16 items passed, 146 s
    PASS  crossings    5 of 5 items passed, 181 s
    PASS  macros       7 of 7 items passed, 187 s
    PASS  parasitics   3 of 3 items passed, 222 s
    PASS  electrical   19 of 19 items passed, 223 s
    PASS  corners      12 of 12 items passed, 226 s
    PASS  slack        39 of 39 items passed, 226 s
    PASS  coverage     3 of 3 items passed, 246 s
    PASS  gatesim      24 of 24 items passed, 375 s
    PASS  exceptions   3 of 3 items passed, 400 s
    PASS  clocks       16 of 16 items passed, 401 s
    PASS  constrained  19 of 19 items passed, 401 s
    PASS  sdc          21 of 21 items passed, 401 s
    PASS  power        4 of 4 items passed, 415 s
    PASS  mutants      2 of 2 items passed, 456 s
    PASS  routing      6 of 6 items passed, 515 s
    PASS  rtl          7 of 7 items passed, 538 s
    PASS  ir           2 of 2 items passed, 599 s
    PASS  lvs          10 of 10 items passed, 669 s
    PASS  drc          3 of 3 items passed, 694 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 262 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bnd133: 32 passed; not applicable: frozen, levels

Each run's figures lie within 2% of ``runs/signoff.csv`` (``record`` 18 of 18): release 1.2's from
run ``record-1.2`` and the grade's from run ``grade133-signoff``.

Own checks
----------

Every own check passed for both grades. The lines of each, release 1.2 first and the grade
second where they differ:

::

    check_release: 35 files ok in each grade (synthesized, floorplan, placed and final netlists and
                   DEFs, GDS, hand-off files, the committed views of every release, six view lists)
    check_floorplan: 0 failed                        (both grades)
    check_topmetal2: ok no shape on TopVia2 or TopMetal2 in build/flow/6_final.gds
    check_topmetal2: ok no shape on TopVia2 or TopMetal2 in build/bnd133/flow/6_final.gds
    scan_shift_sim: 19 passed, 0 failed               (both grades)
    fourstate_sim: ok no X on erase_valid, mac_ready, stat_valid or scan_out in 91 samples (both)
    clock_report: wrote .../clock_report/clock_tree.txt and .../clock_tree.csv (both)
    worst_paths: 48 paths, 0 failed                   (both grades)
    total routed cells, fill and macros left out     68625 / 69145
    read_views: PASS                                  (both grades)
    counters saturated 1/1/1, near saturation 0/1/1 (lost/refused/dropped); BENCH PASS (both)
    macro_cycle: PASS 8 macros, slowest read 6.937 ns derated against 8.435 ns, 0 over
    macro_cycle: PASS 8 macros, slowest read 6.913 ns derated against 7.240 ns, 0 over
    macro_cycle: FAIL 8 macros, slowest read 6.937 ns derated against 6.406 ns, 8 over  (the case)
    macro_cycle: FAIL 8 macros, slowest read 6.913 ns derated against 6.406 ns, 8 over  (the case)
    compare_views: PASS build/handoff/bnd.lef fits the slot of handoff/bnd.lef
    compare_views: PASS build/bnd133/handoff/bnd.lef fits the slot of handoff/bnd.lef
    compare_views: PASS handoff/bnd133.lef fits the slot of handoff/bnd.lef
    arc_table: PASS doc/arcs_grades.rst is up to date, 28 rows worse than release 1.2 (both)
    margins: PASS run margins-1.2
    margins: PASS run margins-bnd133
    compare_grades: PASS scan chains (ports, lengths) and SRAM banks of 1.2 and 1.3 are the same

The macro cycle check's failing case runs in both grades; it sets the grade's limits and
constraints to 6.666 ns on each grade's own layout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (8.695 ns)
     - Release 1.3 (7.5 ns)
   * - setup WNS, slow corner
     - +1.026 ns
     - +0.178 ns, ``u_lane0.burst_tag_2[3]``
   * - hold WNS, slow and fast
     - +0.155 ns, +0.058 ns
     - +0.177 ns, +0.054 ns, at SRAM data inputs
   * - shift, setup slow and hold fast
     - +7.478 ns, +0.058 ns
     - +7.187 ns, +0.054 ns
   * - demodulator inputs, setup slow and hold fast
     - +3.228 ns, +0.084 ns
     - +2.007 ns, +0.076 ns
   * - erasure outputs, setup slow and hold fast
     - +3.767 ns, +0.149 ns
     - +2.591 ns, +0.144 ns
   * - clock insertion, mean, slow and fast
     - ``clk_core`` 1.769 and 0.786 ns, ``clk_mac`` 1.708 and 0.730 ns
     - ``clk_core`` 1.814 and 0.817 ns, ``clk_mac`` 1.735 and 0.739 ns
   * - SRAM lead on the register mean, slow
     - 0.661 to 0.864 ns
     - 0.576 to 0.914 ns
   * - cells
     - 52,937 synthesized, 68,625 routed; utilization 56.1%
     - 52,677 synthesized, 69,145 routed; utilization 56.3%
   * - power, workload, typical
     - 74.46 mW
     - 85.78 mW
   * - IR drop
     - 0.23% (2.73 mV)
     - 0.23% (2.71 mV)
   * - coverage
     - 100% lines, 99.07% branches
     - 100% lines, 99.07% branches
   * - mutants, release draw
     - 29 of 30 (``u_lane1.u_env.valid_4`` never reset, argued), 20 of 20
     - the same
   * - throughput and latencies
     - 230.02 M codes/s, flag 9 cycles, RS 10 cycles
     - 266.67 M codes/s, flag 9 cycles, RS 10 cycles

Not run here: the kit's extra DRC rules and the stricter antenna deck, which ran on the same GDS
of each grade in runs ``drc-extra-1.2``, ``antenna-strict-1.2``, ``drc-extra-bnd133`` and
``antenna-strict-bnd133``; the density rules (no fill of the block's own); and capture-mode
patterns. ``make releases`` ran in run ``releases-1.3`` (record "Released layouts rebuilt").
