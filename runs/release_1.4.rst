Release 1.4 sign-off
====================

Release 1.4, the power recovery of both grades, is commit 5487ed6. A clean clone of it beside the
specification's lock, with ``build/`` linked to an empty folder, ran ``make signoff THREADS=8
RUN=release-1.4`` (run ``release-1.4``, 2026-12-26). With no configuration named, the target builds
and signs off both grades in turn: 115 MHz (``signoff/bnd.toml``, in ``build/``) and then 133 MHz
(``signoff/bnd133.toml``, in ``build/bnd133/``). For each it runs synthesis, the layout to GDS, the
hand-off, ``signoff run --release`` into the grade's own folder and then every own check. The whole
run took 57 min 54 s, beside the rebuilds of releases 1.1 and 1.2 and the extra DRC rules, and
ended with exit status 0::

    signoff: bnd and its own checks passed
    signoff: bnd133 and its own checks passed

Both final DEFs are those of runs ``gated-2``, and their checksums are in
``runs/release-1.4-def.sha256``: ``68b80a1c...`` at 115 MHz and ``f441d8e9...`` at 133 MHz. The
committed views of both grades equal the ones built (``rebuilt`` 4 of 4 in each), and every
figure equals the recorded one (``record`` 18 of 18).

Verdicts
--------

115 MHz (``signoff run signoff/bnd.toml --release``)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  antenna      1 of 1 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 133 s
    PASS  placement    3 of 3 items passed, 174 s
    PASS  grid         7 of 7 items passed, 174 s
    PASS  bench        16 of 16 items passed, 201 s
    PASS  crossings    5 of 5 items passed, 255 s
    PASS  coverage     3 of 3 items passed, 272 s
    PASS  macros       7 of 7 items passed, 307 s
    PASS  parasitics   3 of 3 items passed, 311 s
    PASS  electrical   19 of 19 items passed, 312 s
    PASS  corners      12 of 12 items passed, 319 s
    PASS  slack        39 of 39 items passed, 319 s
    PASS  gatesim      24 of 24 items passed, 440 s
    PASS  power        4 of 4 items passed, 523 s
    PASS  rtl          7 of 7 items passed, 634 s
    PASS  exceptions   3 of 3 items passed, 654 s
    PASS  constrained  19 of 19 items passed, 654 s
    PASS  clocks       16 of 16 items passed, 654 s
    PASS  sdc          21 of 21 items passed, 655 s
    PASS  mutants      2 of 2 items passed, 689 s
    PASS  routing      6 of 6 items passed, 716 s
    PASS  ir           2 of 2 items passed, 824 s
    PASS  lvs          10 of 10 items passed, 876 s
    PASS  drc          3 of 3 items passed, 936 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 122 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bnd: 32 passed; not applicable: frozen, levels

133 MHz (``signoff run signoff/bnd133.toml --release``)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  placement    3 of 3 items passed, 40 s
    PASS  structure    7 of 7 items passed, 46 s
    PASS  antenna      1 of 1 items passed, 104 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  bench        16 of 16 items passed, 237 s
    PASS  grid         7 of 7 items passed, 271 s
    PASS  electrical   19 of 19 items passed, 280 s
    PASS  parasitics   3 of 3 items passed, 282 s
    PASS  corners      12 of 12 items passed, 290 s
    PASS  slack        39 of 39 items passed, 291 s
    PASS  crossings    5 of 5 items passed, 346 s
    PASS  macros       7 of 7 items passed, 361 s
    PASS  coverage     3 of 3 items passed, 433 s
    PASS  gatesim      24 of 24 items passed, 579 s
    PASS  power        4 of 4 items passed, 599 s
    PASS  rtl          7 of 7 items passed, 736 s
    PASS  clocks       16 of 16 items passed, 744 s
    PASS  constrained  19 of 19 items passed, 744 s
    PASS  exceptions   3 of 3 items passed, 744 s
    PASS  sdc          21 of 21 items passed, 744 s
    PASS  routing      6 of 6 items passed, 838 s
    PASS  mutants      2 of 2 items passed, 848 s
    PASS  ir           2 of 2 items passed, 927 s
    PASS  lvs          10 of 10 items passed, 999 s
    PASS  drc          3 of 3 items passed, 1078 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 233 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bnd133: 32 passed; not applicable: frozen, levels

The goals include the power: 62.944 mW against at most 63.3 mW, and 72.797 mW against at most
72.9 mW.

Own checks
----------

Every own check passed in both grades: release files, floorplan and bus order (six chains of 2,769
to 2,770 flops), TopMetal2, scan shift simulation (19 passed), four-state simulation, clock report,
worst paths, cell origin, hand-off read-back, saturation run, macro cycle check and its failing
case, slot check (the built abstract and both committed ones against release 1.2's, 280 of 280
pins), arc tables, margins, gate enable slack (508 gates), power breakdown (sum equal to the
sign-off's), clock tree structure, the unit comparison (8 runs) and its planted fault, and at
133 MHz the comparison of both grades' scan chains and banks.

Not run here
------------

The kit's extra DRC rules and the stricter antenna deck are runs of their own on the same GDS
(records "Extra DRC rules" and "Stricter antenna deck"). Density rules are not run, since the block
carries no fill of its own.
