Release 1.2 sign-off
====================

Release 1.2 is commit 0d769c4. A clean clone of it beside the specification's
lock, with ``build/`` linked to an empty folder, ran ``make signoff
RUN=release-1.2 THREADS=8``: synthesis, the layout to GDS, the hand-off, then
``signoff run signoff/bnd.toml --release`` and the project's own checks. The
whole run took 22 minutes and ended with exit status 0. Its final DEF has
sha256 ``6ec757f9...`` (``runs/release-1.2-def.sha256``), the DEF of run
``relayout-2``, and the committed views equal the ones it built.

Verdict
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 57 s
    PASS  placement    3 of 3 items passed, 68 s
    PASS  antenna      1 of 1 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  bench        16 of 16 items passed, 180 s
    PASS  grid         7 of 7 items passed, 188 s
    PASS  crossings    5 of 5 items passed, 201 s
    PASS  parasitics   3 of 3 items passed, 240 s
    PASS  electrical   19 of 19 items passed, 240 s
    PASS  corners      12 of 12 items passed, 244 s
    PASS  slack        39 of 39 items passed, 245 s
    PASS  macros       7 of 7 items passed, 338 s
    PASS  coverage     3 of 3 items passed, 363 s
    PASS  gatesim      24 of 24 items passed, 378 s
    PASS  power        4 of 4 items passed, 406 s
    PASS  mutants      2 of 2 items passed, 490 s
    PASS  exceptions   3 of 3 items passed, 495 s
    PASS  constrained  19 of 19 items passed, 495 s
    PASS  clocks       16 of 16 items passed, 495 s
    PASS  sdc          21 of 21 items passed, 496 s
    PASS  ir           2 of 2 items passed, 657 s
    PASS  routing      6 of 6 items passed, 668 s
    PASS  rtl          7 of 7 items passed, 671 s
    PASS  lvs          10 of 10 items passed, 809 s
    PASS  drc          3 of 3 items passed, 872 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 129 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bnd: 32 passed; not applicable: frozen, levels

The figures were written to ``runs/signoff.csv`` by run ``record-1.2``
(``signoff run signoff/bnd.toml --record``, SIGNOFF PASS bnd: 31 passed, record
not applicable while it writes), and this run's figures lie within 2% of them.

Own checks
----------

::

    check_release: every file ok (synthesized, floorplan, placed and final netlists and DEFs,
                   GDS, hand-off files, committed views of each release, six macro view lists)
    check_floorplan: 0 failed                       (six buses in bit order, 0 steps backward)
    check_topmetal2: ok no shape on TopVia2 or TopMetal2 in build/flow/6_final.gds
    scan_shift_sim: 19 passed, 0 failed
    fourstate_sim: ok no X on erase_valid, mac_ready, stat_valid or scan_out in 91 samples
    clock_report: wrote .../clock_report/clock_tree.txt and .../clock_tree.csv
    worst_paths: 32 paths, 0 failed
    total routed cells, fill and macros left out     68625
    read_views: PASS
    counters saturated 1/1/1, near saturation 0/1/1 (lost/refused/dropped)
    BENCH PASS                                      (saturation run)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
   * - setup WNS, slow corner
     - +1.026 ns, ``u_lane0.code_word_0[61]`` to ``u_lane0.u_map.valid[1]``
   * - hold WNS, slow and fast
     - +0.155 ns, +0.058 ns, both at SRAM data inputs
   * - shift, setup slow and hold fast
     - +7.478 ns, +0.058 ns
   * - demodulator inputs, setup slow and hold fast
     - +3.228 ns, +0.084 ns
   * - erasure outputs, setup slow and hold fast
     - +3.767 ns, +0.149 ns
   * - clock insertion, mean at the slow corner
     - ``clk_core`` 1.769 ns, ``clk_mac`` 1.708 ns
   * - worst clock-tree slew, slow
     - ``clk_core`` 0.221 ns (``clkbuf_leaf_870_clk_core/A``), ``clk_mac``
       0.150 ns (``clkbuf_0_clk_mac/A``); register pins 0.109 ns
   * - SRAM lead on the register mean, slow
     - 0.661 to 0.864 ns
   * - cells
     - 52,937 synthesized, 68,625 routed; utilization 56.1%
   * - power, workload, typical
     - 74.46 mW
   * - IR drop
     - 0.23% on each rail
   * - coverage
     - 958 of 958 lines, 319 of 322 branches (99.07%)
   * - mutants, release draw
     - 29 of 30 (``u_lane1.u_env.valid_4`` never reset, argued), 20 of 20
   * - throughput and latencies
     - 230.02 M codes/s, flag 9 cycles, RS 10 cycles
