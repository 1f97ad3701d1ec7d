Released layouts rebuilt
========================

Releases 1.0 and 1.1 are rebuilt from their own commits by ``make releases``
(``scripts/rebuild_release.sh``). Each is cloned into a folder of its own under
``build/releases/``, checked out at its release commit and built from an empty
build folder by that commit's own ``make signoff``; its final DEF is then
compared with the released checksum in ``runs/release-1.0-def.sha256`` and
``runs/release-1.1-def.sha256``. Release 1.1's sign-off rebuilds release 1.0
as well, since its ECO starts from release 1.0's routed database.

Runs ``rebuild-1.0`` and ``rebuild-1.1`` were made by ``make releases
THREADS=8`` in a clean clone of commit 47bba19 with an empty ``build/``, with
sign-off 1.6d. The result files, as written by the script:

::

    release 1.0, commit 211bd1494f2c0dd138ecf40f91045db8aea992c0, rebuilt in .../build/releases/1.0/src/build in 23 min
    SIGNOFF PASS bnd: 30 passed; not applicable: lock, frozen, levels, faults
    make signoff exit status: 0
    flow/6_final.def: OK
    checksum exit status: 0

    release 1.1, commit dcf7a321e592be6d6cb7c0fed71a120d96ffbff8, rebuilt in .../build/releases/1.1/src/build in 50 min
    SIGNOFF PASS bnd: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS bnd_eco1: 32 passed; not applicable: lock, levels
    make signoff exit status: 0
    flow/6_final.def: OK
    eco1/flow/6_final.def: OK
    checksum exit status: 0

Every own check of each release's ``make signoff`` passed (floorplan, release
files, TopMetal2, scan shift simulation with 19 passed, four-state simulation,
clock report, 32 worst paths, cell origin and hand-off read-back for release
1.0; the same set for each layout of release 1.1). Both final DEFs have the
released checksums: release 1.0's ``92cfba42...`` and release 1.1's
``738a9814...``.

The sign-off finds the specification's lock only beside the project's root, and
these clones lie inside the build folder, so the lock check is not applicable
there; it ran and passed in runs ``release-1.0`` and ``release-1.1``, from
clones next to the lock. Release 1.0's configuration at its commit has no fault
entries, which it gained later, so faults is not applicable in its rebuild.

At release 1.3
--------------

Run ``releases-1.3`` was made by ``make releases THREADS=4`` in a clean clone of commit 8e4ca68
with an empty ``build/``, beside other runs, with sign-off 1.6d. Release 1.2 is still built by
the mainline (``make signoff CONFIG=bnd``) with its released checksum, so it is not rebuilt from
its own commit. The result files:

::

    release 1.0, commit 211bd1494f2c0dd138ecf40f91045db8aea992c0, rebuilt in .../build/releases/1.0/src/build in 17 min
    SIGNOFF PASS bnd: 30 passed; not applicable: lock, frozen, levels, faults
    make signoff exit status: 0
    flow/6_final.def: OK
    checksum exit status: 0

    release 1.1, commit dcf7a321e592be6d6cb7c0fed71a120d96ffbff8, rebuilt in .../build/releases/1.1/src/build in 36 min
    SIGNOFF PASS bnd: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS bnd_eco1: 32 passed; not applicable: lock, levels
    make signoff exit status: 0
    flow/6_final.def: OK
    eco1/flow/6_final.def: OK
    checksum exit status: 0

The whole target took 52 minutes and exited with status 0.


At release 1.4
--------------

``make releases`` now rebuilds releases 1.2 and 1.3 from their own commits too, since the mainline
builds release 1.4. Run ``releases-1.4`` used a clean clone of commit c8a0f3e with an empty
``build/``, at 4 threads, beside the layouts and sign-offs of release 1.4, with sign-off 1.6d.
``make releases`` rebuilt release 1.0. Release 1.1's second sign-off (``bnd_eco1``) was killed by
the kernel when the machine ran out of memory, and the target was then stopped by hand during
release 1.2, to free memory for release 1.4's own sign-offs. ``make release-1.1``, ``make
release-1.2`` and ``make release-1.3`` then ran one after the other in the same clone. The
result files:

::

    release 1.0, commit 211bd1494f2c0dd138ecf40f91045db8aea992c0, rebuilt in .../build/releases/1.0/src/build in 24 min
    SIGNOFF PASS bnd: 30 passed; not applicable: lock, frozen, levels, faults
    make signoff exit status: 0
    flow/6_final.def: OK
    checksum exit status: 0

    release 1.1, commit dcf7a321e592be6d6cb7c0fed71a120d96ffbff8, rebuilt in .../build/releases/1.1/src/build in 43 min
    SIGNOFF PASS bnd: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS bnd_eco1: 32 passed; not applicable: lock, levels
    make signoff exit status: 0
    flow/6_final.def: OK
    eco1/flow/6_final.def: OK
    checksum exit status: 0

    release 1.2, commit 0d769c4226ea47e095574a4bcd3a7fbb816d0cdf, rebuilt in .../build/releases/1.2/src/build in 27 min
    SIGNOFF PASS bnd: 31 passed; not applicable: lock, frozen, levels
    make signoff exit status: 0
    flow/6_final.def: OK
    checksum exit status: 0

    release 1.3, commit b612013a768d7132595410700b42703a01287799, rebuilt in .../build/releases/1.3/src/build in 56 min
    SIGNOFF PASS bnd: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF PASS bnd133: 31 passed; not applicable: lock, frozen, levels
    make signoff exit status: 0
    bnd133/flow/6_final.def: OK
    checksum exit status: 0

Every release signs off with its own commit's ``make signoff`` and every final DEF has its released
checksum. Release 1.1's first attempt is not counted as a pass: its log ends with ``Killed`` in the
``bnd_eco1`` sign-off and exit status 2, and the rerun above passed.

At release 1.5
--------------

``make releases`` now rebuilds release 1.4 from commit 5487ed6 as well, and ``make release-1.4``
checks both grades' final DEFs and the routed databases that release 1.5's spare stage starts from
(``flow/5_2_eco.def`` and ``bnd133/flow/5_2_eco.def``, added to ``runs/release-1.4-def.sha256``).

It was not run in one go for release 1.5. Rebuilding all five releases takes eight sign-offs of a
grade (releases 1.1, 1.3 and 1.4 sign off two each), about four hours on this machine at the speed
of run ``releases-1.4``, and the session that made release 1.5 had less than that left beside its
own layouts, sign-offs and decks. Releases 1.0 to 1.3 were therefore not rebuilt again; their last
rebuild is run ``releases-1.4`` above, and none of their commits or checksum files has changed.

Run ``releases-1.5`` ran ``make release-1.4`` at 8 threads in the working copy, beside the
development sign-offs of release 1.5 and the extra DRC rules. It built release 1.4's 115 MHz grade
from its own commit, and both files had their released checksums::

    7074a3b45e4599fa12bcd5175917b8190a5b0410835893c603bbc1d02401869f  build/flow/5_2_eco.def
    68b80a1c56ddd81ec3f203b69982dd17ac260f674b16f7acf7fbb4676aeaeac7  build/flow/6_final.def

Its sign-off of that grade had passed 25 groups (up to ``ir``) when the machine's memory fell below
3 GB and the run was stopped on purpose, to keep the release 1.5 sign-off alive. It is not counted
as a pass: the 133 MHz grade was not built, and the target did not reach its checksum comparison.
Both grades' starts are also checked on every sign-off of release 1.5 by ``make
spare-start-check``, which compares the routed database with these checksums and finishes it
without spares to release 1.4's final DEF (run ``release-1.5``).

At release 1.6
--------------

From release 1.6 ``make releases`` rebuilds releases 1.0 to 1.5, each from its own commit in a clone
of its own under ``build/releases/``, and builds only the layouts that the release's checksum file
names: ``make build/PATH`` in the clone for each line, with ``CONFIG=bnd133`` for a path under
``bnd133/``. Each release's verdicts stand in its own release record, so its sign-off is not run
again unless ``RELEASE_MODE=signoff`` asks for it. Release 1.1's layout is its change on release
1.0's final database, so its clone builds release 1.0 first, and release 1.4's checksums include
the routed databases that release 1.5's spare stage starts from.

Run ``releases-1.6`` ran ``make releases THREADS=8`` in the working copy, in one go, from 17:32 to
18:13 (41 minutes). No sign-off of the design ran beside it; the function checks of release 1.6
(bench, coverage and mutants, ``signoff run --only`` of both configurations) and the extra DRC
rules on release 1.5's 133 MHz GDS did. Every release was rebuilt and all eleven files had their
released checksums:

=======  =======  =========  ==============================================================
Release  Commit   Time       Files checked (``runs/release-VERSION-def.sha256``)
=======  =======  =========  ==============================================================
1.0      211bd14  5 min      ``flow/6_final.def``
1.1      dcf7a32  6 min      ``flow/6_final.def`` (1.0), ``eco1/flow/6_final.def``
1.2      0d769c4  5 min      ``flow/6_final.def``
1.3      b612013  5 min      ``bnd133/flow/6_final.def``
1.4      5487ed6  10 min     ``flow/6_final.def``, ``bnd133/flow/6_final.def``, and both
                             ``5_2_eco.def``
1.5      99a5c7c  12 min     ``flow/6_final.def``, ``bnd133/flow/6_final.def``
=======  =======  =========  ==============================================================

Each ``rebuild_release`` line ended with ``PASS``, and the target's exit status was 0.
