Release 1.5 sign-off
====================

Release 1.5, spare cells in both grades, is commit 99a5c7c. A clean clone of it beside the
specification's lock, with ``build/`` linked to an empty folder, ran ``make signoff THREADS=8
RUN=release-1.5`` (run ``release-1.5``, 2026-12-26). With no configuration named, the target builds
and signs off both grades in turn: 115 MHz (``signoff/bnd.toml``, in ``build/``) and then 133 MHz
(``signoff/bnd133.toml``, in ``build/bnd133/``). For each it runs synthesis, the layout to GDS with
the spare stage, the hand-off, ``signoff run --release`` into the grade's own folder and then every
own check. The whole run took 2 h 12 min (7,901 s), beside the extra DRC rules and the stricter antenna decks
of both grades and a rebuild of release 1.4, and ended with exit status 0::

    signoff: bnd and its own checks passed
    signoff: bnd133 and its own checks passed

Both final DEFs are those of run ``spares-1``, and their checksums are in
``runs/release-1.5-def.sha256``: ``9c3a5b1a...`` at 115 MHz and ``4fb0b3e1...`` at 133 MHz. The
routed databases that the spare stage started from are release 1.4's (``7074a3b4...`` and
``38f65e47...``, ``make spare-start-check``). The committed views of both grades equal the ones
built (``rebuilt`` 4 of 4 in each), every figure equals the recorded one (``record`` 18 of 18), and
``frozen`` holds release 1.4's placement, clock tree, pins, pin order, outline and logic in both
(7 of 7, 2,125 cells added, none removed, resized or moved).

Verdicts
--------

115 MHz (``signoff run signoff/bnd.toml --release``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 143 s
    PASS  placement    3 of 3 items passed, 147 s
    PASS  antenna      1 of 1 items passed, 266 s
    PASS  equiv        6 of 6 items passed, 313 s
    PASS  grid         7 of 7 items passed, 413 s
    PASS  bench        16 of 16 items passed, 498 s
    PASS  macros       7 of 7 items passed, 541 s
    PASS  parasitics   3 of 3 items passed, 580 s
    PASS  electrical   19 of 19 items passed, 599 s
    PASS  slack        39 of 39 items passed, 610 s
    PASS  corners      12 of 12 items passed, 612 s
    PASS  crossings    5 of 5 items passed, 638 s
    PASS  frozen       7 of 7 items passed, 668 s
    PASS  coverage     3 of 3 items passed, 674 s
    PASS  gatesim      24 of 24 items passed, 869 s
    PASS  exceptions   3 of 3 items passed, 1084 s
    PASS  clocks       16 of 16 items passed, 1085 s
    PASS  constrained  19 of 19 items passed, 1085 s
    PASS  sdc          21 of 21 items passed, 1088 s
    PASS  power        4 of 4 items passed, 1104 s
    PASS  mutants      2 of 2 items passed, 1198 s
    PASS  rtl          7 of 7 items passed, 1379 s
    PASS  ir           2 of 2 items passed, 1509 s
    PASS  routing      6 of 6 items passed, 1536 s
    PASS  lvs          10 of 10 items passed, 1738 s
    PASS  drc          3 of 3 items passed, 1896 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 218 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bnd: 33 passed; not applicable: levels

133 MHz (``signoff run signoff/bnd133.toml --release``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 91 s
    PASS  antenna      1 of 1 items passed, 212 s
    PASS  equiv        6 of 6 items passed, 248 s
    PASS  grid         7 of 7 items passed, 265 s
    PASS  placement    3 of 3 items passed, 302 s
    PASS  macros       7 of 7 items passed, 314 s
    PASS  bench        16 of 16 items passed, 329 s
    PASS  crossings    5 of 5 items passed, 500 s
    PASS  parasitics   3 of 3 items passed, 535 s
    PASS  electrical   19 of 19 items passed, 537 s
    PASS  corners      12 of 12 items passed, 558 s
    PASS  slack        39 of 39 items passed, 571 s
    PASS  coverage     3 of 3 items passed, 652 s
    PASS  frozen       7 of 7 items passed, 675 s
    PASS  gatesim      24 of 24 items passed, 944 s
    PASS  power        4 of 4 items passed, 1089 s
    PASS  mutants      2 of 2 items passed, 1153 s
    PASS  exceptions   3 of 3 items passed, 1246 s
    PASS  clocks       16 of 16 items passed, 1247 s
    PASS  constrained  19 of 19 items passed, 1247 s
    PASS  sdc          21 of 21 items passed, 1247 s
    PASS  rtl          7 of 7 items passed, 1357 s
    PASS  routing      6 of 6 items passed, 1430 s
    PASS  ir           2 of 2 items passed, 1464 s
    PASS  lvs          10 of 10 items passed, 1734 s
    PASS  drc          3 of 3 items passed, 1871 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       4 of 4 items passed, 454 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bnd133: 33 passed; not applicable: levels

The goals include the power: 62.956 mW against at most 63.3 mW, and 72.808 mW against at most
72.9 mW.

Own checks
----------

Every own check passed in both grades: release files, floorplan and bus order (six chains of 2,769
to 2,770 flops), TopMetal2, scan shift simulation (19 passed, the 170 spare flops left out), four-state
simulation, clock report, worst paths, cell origin (the spare stage's 2,125 cells), hand-off
read-back, saturation run, macro cycle check and its failing case, slot check (the built abstract
and both committed ones against release 1.2's, 280 of 280 pins), arc tables, margins and their
failing case (the final DEF with the parasitics of the layout before the spare stage), gate enable
slack (508 gates, 85 spare gates left out), power breakdown (sum equal to the sign-off's, spares
a class of their own), clock tree structure, the unit comparison (8 runs) and its planted fault,
the spare stage's start against release 1.4, the spare cluster check (85 complete clusters,
farthest design cell 178.2 and 182.7 um) and its ten planted faults, and at 133 MHz the
comparison of both grades' scan chains and banks.

Not run here
------------

The kit's extra DRC rules and the stricter antenna deck are runs of their own on the same GDS
(records "Extra DRC rules" and "Stricter antenna deck"). Density rules are not run, since the block
carries no fill of its own. ``make releases`` is not part of the sign-off (record "Released layouts
rebuilt").
