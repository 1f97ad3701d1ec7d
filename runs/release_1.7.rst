Release 1.7 sign-off
====================

Release 1.7, release 1.6's function with three RTL faults mended and both grades laid out anew, is
commit 7569a84. A clean clone of commit 8fce120 beside the specification's lock, with ``build/``
linked to an empty folder, ran ``make signoff THREADS=8 RUN=release-1.7`` (run ``release-1.7``,
2026-12-27, from 07:09). For each grade in turn the target built the layout from synthesis, the
hand-off views and the IR landing points, ran ``signoff run --release`` into the configuration's
own folder and then every own check. The pending list is empty.

The final DEFs in the clean clone are those of the development run ``repairs-1``, and their
checksums are in ``runs/release-1.7-def.sha256``::

    d92b00ca804d37c2a483ee97a96e69a6b24311da1e5fbe5fccde15a5e9563ef2  flow/6_final.def
    51f3d07c5de8b8cbed599eb95fb45ae89341dc201940e1c802e98068513badcd  bnd133/flow/6_final.def

The 115 MHz grade passed. The 133 MHz grade passed every check but ``record``::

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 41113, recorded as 41109 (within 0.02)

The development run had recorded the grade's timing figures before the shift constraints of the MAC
reset were put back (record "Release 1.7: three RTL repairs"), and they count 4 more excepted
endpoints. ``signoff run signoff/bnd133.toml --record --only sdc,exceptions,constrained`` on the
same layout renewed those figures, commit 7569a84 holds them, and the clone was brought to that
commit, which differs from 8fce120 in that line of ``runs/signoff.csv`` alone. In the same clone and
build, ``signoff run signoff/bnd133.toml --release`` then ran again (08:45 to 09:11). The 133 MHz grade's
own checks had all passed after its first sign-off, and their inputs did not change.

Times: the 115 MHz layout from 07:09 to 07:15, its ``signoff run`` to 07:48, its own checks to
08:04; the 133 MHz layout from 08:04 to 08:07, its first ``signoff run`` to 08:35 and its own
checks to 08:44. The run shared the machine with CI in another clone (run ``ci-1.7``, 07:09 to
07:34), the stricter antenna deck on the development GDS and the kit's extra DRC rules on the
development 133 MHz GDS; only one sign-off ran at a time.

Verdicts
--------

115 MHz (``signoff run signoff/bnd.toml --release``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 89 s
    PASS  placement    3 of 3 items passed, 237 s
    PASS  equiv        6 of 6 items passed, 239 s
    PASS  crossings    5 of 5 items passed, 272 s
    PASS  grid         7 of 7 items passed, 397 s
    PASS  antenna      1 of 1 items passed, 404 s
    PASS  macros       7 of 7 items passed, 469 s
    PASS  bench        16 of 16 items passed, 499 s
    PASS  frozen       7 of 7 items passed, 555 s
    PASS  parasitics   3 of 3 items passed, 649 s
    PASS  electrical   19 of 19 items passed, 650 s
    PASS  corners      12 of 12 items passed, 655 s
    PASS  slack        39 of 39 items passed, 658 s
    PASS  coverage     3 of 3 items passed, 863 s
    PASS  gatesim      24 of 24 items passed, 871 s
    PASS  power        4 of 4 items passed, 964 s
    PASS  exceptions   3 of 3 items passed, 1096 s
    PASS  clocks       16 of 16 items passed, 1098 s
    PASS  constrained  19 of 19 items passed, 1099 s
    PASS  sdc          21 of 21 items passed, 1100 s
    PASS  rtl          7 of 7 items passed, 1195 s
    PASS  routing      6 of 6 items passed, 1205 s
    PASS  mutants      2 of 2 items passed, 1307 s
    PASS  ir           2 of 2 items passed, 1361 s
    PASS  lvs          10 of 10 items passed, 1483 s
    PASS  drc          3 of 3 items passed, 1503 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 372 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bnd: 33 passed; not applicable: levels

133 MHz (``signoff run signoff/bnd133.toml --release``, the second run)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 75 s
    PASS  antenna      1 of 1 items passed, 137 s
    PASS  grid         7 of 7 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 179 s
    PASS  placement    3 of 3 items passed, 192 s
    PASS  bench        16 of 16 items passed, 263 s
    PASS  macros       7 of 7 items passed, 267 s
    PASS  parasitics   3 of 3 items passed, 339 s
    PASS  electrical   19 of 19 items passed, 340 s
    PASS  corners      12 of 12 items passed, 358 s
    PASS  slack        39 of 39 items passed, 368 s
    PASS  crossings    5 of 5 items passed, 407 s
    PASS  frozen       7 of 7 items passed, 442 s
    PASS  coverage     3 of 3 items passed, 444 s
    PASS  gatesim      24 of 24 items passed, 604 s
    PASS  power        4 of 4 items passed, 703 s
    PASS  exceptions   3 of 3 items passed, 744 s
    PASS  clocks       16 of 16 items passed, 744 s
    PASS  constrained  19 of 19 items passed, 744 s
    PASS  sdc          21 of 21 items passed, 744 s
    PASS  mutants      2 of 2 items passed, 852 s
    PASS  routing      6 of 6 items passed, 876 s
    PASS  rtl          7 of 7 items passed, 908 s
    PASS  ir           2 of 2 items passed, 997 s
    PASS  lvs          10 of 10 items passed, 1195 s
    PASS  drc          3 of 3 items passed, 1229 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 322 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bnd133: 33 passed; not applicable: levels

Own checks
----------

Every own check of both grades passed: no ``signoff: CHECK failed`` line in the log. Among them:

* release files, floorplan (six chains of 2,777 flops within 10%, 960 context flops a lane),
  TopMetal2, the 19 scan shift simulations, the four-state simulation of the routed netlist;
* clock trees, worst paths (48 paths, 0 failed), cell origin, hand-off read-back, the saturation
  run, the macro cycle (6.925 ns against 8.435 ns at 115 MHz) and its failing case at 6.666 ns;
* the slot check (all 280 pins as release 1.2's) and its failing case, the arc tables' staleness;
* margins and their failing case, gate enable slack (509 gates), power breakdown, clock tree
  structure;
* the unit comparison (10 runs) and its planted fault, the spare clusters and their 16 planted
  cases;
* the reset-domain check (``reset-domains: PASS 2 resets, 0 violations``) and its planted case;
  at 115 MHz release 1.6's RTL synthesized and failing it (``reset-domains: FAIL 7232
  violations``); the bench of the repairs failing on release 1.6's RTL (``mergeframes``,
  ``lateframes`` and ``resetsweep``);
* at 133 MHz the comparison of both grades' chains and banks.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 115 MHz
     - 133 MHz
   * - power at the workload (mW), goal
     - 62.681, 63.3
     - 71.631, 72.9
   * - setup slack, slow corner (ns)
     - +1.180
     - +0.183
   * - hold slack, slow and fast corners (ns)
     - +0.161, +0.058
     - +0.171, +0.092
   * - placed cells, cell area (um2)
     - 70,606, 1,577,586
     - 69,803, 1,570,947
   * - IR drop
     - 0.17% (2.02 mV)
     - 0.18% (2.13 mV)
   * - clock skew, slow corner (ns)
     - 0.376
     - 0.401
   * - lines, branches, mutants, control mutants
     - 100%, 97.82%, 28 of 30, 19 of 20
     - 100%, 97.82%, 28 of 30, 19 of 20

Not run in this run: the kit's extra DRC rules (``[decks] extra_rules = false`` above 10,000 cells;
see below) and ``make releases``.

The kit's extra DRC rules ran on the 133 MHz grade's GDS of run ``repairs-1``, whose final DEF is
the one above, in a run of their own (``make drc-extra CONFIG=bnd133``, run
``drc-extra-1.7-bnd133``, 07:14 to 08:52, beside this run and CI): ``PASS drc``, 0 markers of 862
rules. The stricter antenna deck gave 0 markers of 31 rules on both grades' GDS (run
``antenna-strict-1.7``). The same DRC run on the 115 MHz grade's GDS (run ``drc-extra-1.7``, 08:55
to 10:24, beside CI at first) also gave ``PASS drc``, 0 markers of 862 rules.
