Release 1.6 sign-off
====================

Release 1.6, read requests for unknown channels answered as a metal-only change of both grades, is
commit 615149e. A clean clone of it beside the specification's lock, with ``build/`` linked to an
empty folder, ran ``make signoff THREADS=8 RUN=release-1.6`` (run ``release-1.6``, 2026-12-26,
from 20:36). The target first runs ``make eco2-base`` for both configurations, which built release
1.5 of both grades from synthesis and found their final DEFs to be release 1.5's::

    eco2-base: PASS build/flow/6_final.def 9c3a5b1af6dedd334539c1d422884838b4b047e53592f66919f256ea39505d28 is release 1.5's
    eco2-base: PASS build/bnd133/flow/6_final.def 4fb0b3e1166ecbc21bddd8efebc4459a5ce45da29bd7b3c7098fd4193ae83c43 is release 1.5's

It then made the change of the 115 MHz grade and signed it off with ``--release`` and every own
check. The final DEFs of the change in the clean clone are those of run ``eco2-1``, and their
checksums are in ``runs/release-1.6-def.sha256``: ``022a0c97...`` at 115 MHz and ``54d7f2a1...``
at 133 MHz.

A first start, at 20:23 on commit 42f781c, stopped after 12 minutes: in an empty build the stage
ran before its configuration's kit lists were made (``couldn't open
"build/bnd_eco2/kit/sram_lib_slow.txt"``). Commit 615149e makes the stage follow the kit lists and
the patched synthesis, and the run was started again from an empty folder.

To land within the session, the target's loop was stopped once it had started the 115 MHz
configuration, which went on to its end (its ``signoff run`` and every own check). The 133 MHz
configuration's steps were then started by hand in the same clone with the same targets and
settings: the GDS, the hand-off views, the IR landing points and the picture (``make ...
CONFIG=bnd133_eco2 THREADS=8 RUN=release-1.6``) while the 115 MHz sign-off ran, ``signoff run
signoff/bnd133_eco2.toml --release`` once it had ended (21:24), so that only one sign-off ran at a
time, and then the configuration's own checks (``make -k -j3`` of the same list that
``signoff-config`` runs).

Both configurations passed ``signoff run --release`` with ``frozen`` 6 of 6, ``rebuilt`` 4 of 4 and
``record`` 18 of 18::

    SIGNOFF PASS bnd_eco2: 33 passed; not applicable: levels
    SIGNOFF PASS bnd133_eco2: 33 passed; not applicable: levels

The 115 MHz configuration's own checks all passed (no ``signoff: CHECK failed`` line), among them
the base, the derivation again and its netlist proof, the list of used spares, the bench on release
1.5's RTL (4 of 12 runs fail there) and on the planted fault, the 19 scan shift simulations, the
cluster check with its 16 planted cases, the mask layers and the changed paths. Its sign-off took
from 20:48 to 21:24 and its own checks to 21:56. The 133 MHz sign-off ran from 21:24 to 22:03; its
own checks were still running when release 1.6 was landed, so no verdict of theirs is claimed for
this run. They all passed on the same final DEF in run ``eco2-2``.

Verdicts
--------

115 MHz (``signoff run signoff/bnd_eco2.toml --release``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 117 s
    PASS  antenna      1 of 1 items passed, 211 s
    PASS  placement    3 of 3 items passed, 286 s
    PASS  bench        16 of 16 items passed, 306 s
    PASS  grid         7 of 7 items passed, 312 s
    PASS  equiv        6 of 6 items passed, 359 s
    PASS  macros       7 of 7 items passed, 366 s
    PASS  crossings    5 of 5 items passed, 431 s
    PASS  electrical   19 of 19 items passed, 514 s
    PASS  parasitics   3 of 3 items passed, 520 s
    PASS  corners      12 of 12 items passed, 549 s
    PASS  slack        39 of 39 items passed, 550 s
    PASS  coverage     3 of 3 items passed, 589 s
    PASS  frozen       6 of 6 items passed, 642 s
    PASS  gatesim      24 of 24 items passed, 823 s
    PASS  power        4 of 4 items passed, 980 s
    PASS  exceptions   3 of 3 items passed, 1032 s
    PASS  clocks       16 of 16 items passed, 1034 s
    PASS  constrained  19 of 19 items passed, 1034 s
    PASS  sdc          21 of 21 items passed, 1036 s
    PASS  mutants      2 of 2 items passed, 1105 s
    PASS  rtl          7 of 7 items passed, 1263 s
    PASS  routing      6 of 6 items passed, 1318 s
    PASS  ir           2 of 2 items passed, 1319 s
    PASS  lvs          10 of 10 items passed, 1627 s
    PASS  drc          3 of 3 items passed, 1764 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       4 of 4 items passed, 433 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bnd_eco2: 33 passed; not applicable: levels

133 MHz (``signoff run signoff/bnd133_eco2.toml --release``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  placement    3 of 3 items passed, 112 s
    PASS  antenna      1 of 1 items passed, 201 s
    PASS  crossings    5 of 5 items passed, 288 s
    PASS  grid         7 of 7 items passed, 311 s
    PASS  bench        16 of 16 items passed, 331 s
    PASS  equiv        6 of 6 items passed, 335 s
    PASS  macros       7 of 7 items passed, 340 s
    PASS  electrical   19 of 19 items passed, 484 s
    PASS  parasitics   3 of 3 items passed, 486 s
    PASS  corners      12 of 12 items passed, 508 s
    PASS  slack        39 of 39 items passed, 518 s
    PASS  frozen       6 of 6 items passed, 601 s
    PASS  coverage     3 of 3 items passed, 602 s
    PASS  gatesim      24 of 24 items passed, 800 s
    PASS  power        4 of 4 items passed, 980 s
    PASS  exceptions   3 of 3 items passed, 1023 s
    PASS  clocks       16 of 16 items passed, 1024 s
    PASS  constrained  19 of 19 items passed, 1024 s
    PASS  sdc          21 of 21 items passed, 1024 s
    PASS  mutants      2 of 2 items passed, 1092 s
    PASS  rtl          7 of 7 items passed, 1275 s
    PASS  ir           2 of 2 items passed, 1336 s
    PASS  routing      6 of 6 items passed, 1455 s
    PASS  lvs          10 of 10 items passed, 1610 s
    PASS  drc          3 of 3 items passed, 1776 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       4 of 4 items passed, 407 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS bnd133_eco2: 33 passed; not applicable: levels
