Extra DRC rules
===============

A release run of the sign-off leaves the kit's extra DRC rules out above 10,000 cells, so they had
never run on the block. Each release's GDS now gets a run of its own with ``[decks] extra_rules =
true`` (``make drc-extra``; at release 1.1 also ``make drc-extra-eco1``), which copies the release's configuration
into the build with that one line changed and runs only the ``drc`` check. It is not part of
``make signoff`` because it takes an hour on one core.

The extra decks of the kit add 272 rule categories to the 590 of the main decks: latch-up (LU.a,
LU.c, LU.c1, LU.d, LU.d1), the seal-ring, pad, device and implant rules (179 categories, among them
Seal, pSD, CntB, NW, Rsil, Rhi, MIM, Gat and TGO), and the slot and fill-related metal rules (88
categories, among them Slt and M1Fil to TM2Fil). Density was not checked in either run, since the
block carries no metal fill.

.. list-table:: Runs with the extra rules
   :header-rows: 1

   * - Run
     - GDS
     - Rules
     - Markers
     - Time
   * - ``drc-extra-1.0``
     - release 1.0 (commit 211bd14, final DEF checksum 92cfba42)
     - 862
     - 0
     - 3,620 s
   * - ``drc-extra-1.1``
     - release 1.1 (ECO layout, final DEF checksum 738a9814)
     - 862
     - 0
     - 5,018 s
   * - ``drc-extra-1.2``
     - release 1.2 (run ``relayout-2``, final DEF checksum 6ec757f9, the layout of run
       ``release-1.2``)
     - 862
     - 0
     - 4,383 s
   * - ``drc-extra-bnd133``
     - the 133 MHz grade (run ``grade133-flow-1``, the layout of run ``grade133-signoff``)
     - 862
     - 0
     - 3,781 s
   * - ``drc-extra-1.4``
     - release 1.4 at 115 MHz (run ``gated-2``, final DEF ``68b80a1c...``, the layout of run
       ``release-1.4``)
     - 862
     - 0
     - 4,114 s
   * - ``drc-extra-1.4-bnd133``
     - release 1.4 at 133 MHz (run ``gated-2``, final DEF ``f441d8e9...``, the layout of run
       ``release-1.4``)
     - 862
     - 0
     - 3,865 s
   * - ``drc-extra-1.5``
     - release 1.5 at 115 MHz with its spare clusters (run ``spares-1``, final DEF
       ``9c3a5b1a...``, the layout of run ``release-1.5``)
     - 862
     - 0
     - 11,129 s
   * - ``drc-extra-1.5-bnd133``
     - release 1.5 at 133 MHz (run ``spares-1``, final DEF ``4fb0b3e1...``)
     - 862
     - 0 in the 8 of 9 deck parts that finished; 1 not finished
     - not finished

Run ``drc-extra-1.0`` was made before the make target existed, from a clone of commit 211bd14 with
the same one-line change in its configuration. Run ``drc-extra-1.1`` is ``make drc-extra-eco1`` at
commit e724093, whose ECO layout is the one of run ``release-1.1`` (same final DEF checksum). It ran
beside other sign-off runs, which explains its longer time. Both found no marker in any deck, so
nothing had to be fixed in the flow or the ECO.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5018 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass gds/cells: 0 cells differ between the GDS and the database
           pass deck: ran 862 KLayout rules; markers in .../drc_extra/bnd_eco1/drc
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

Run ``drc-extra-1.2`` is ``make drc-extra`` at commit eff011b, beside the stricter antenna deck and
other sign-off runs. It found no marker either:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4383 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   gds/wires pass 0 shapes of the database are missing from the GDS
   gds/cells pass 0 cells differ between the GDS and the database
   deck pass ran 862 KLayout rules; markers in .../drc_extra/bnd/drc

Run ``drc-extra-bnd133`` is ``make CONFIG=bnd133 drc-extra`` at commit b16e477, on the grade's GDS,
beside the grade's stricter antenna deck and its sign-off. It found no marker.

Run ``drc-extra-1.4`` is ``make drc-extra`` on the 115 MHz grade's GDS of run ``gated-2`` (built by
the flow of commit 63a05db), which run ``release-1.4`` rebuilt with the same final DEF. A first start was stopped
by a watchdog when the machine ran low on memory beside other sign-offs, and the run was started
again. It found no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4114 s
   gds/wires pass 0 shapes of the database are missing from the GDS
   gds/cells pass 0 cells differ between the GDS and the database
   deck pass ran 862 KLayout rules; markers in .../drc_extra/bnd/drc

Run ``drc-extra-1.4-bnd133`` is ``make drc-extra CONFIG=bnd133`` on the 133 MHz grade's GDS of the
same runs. Its first start was stopped by the same watchdog, and the second found no marker
(``deck pass ran 862 KLayout rules``, 3,865 s).

Run ``drc-extra-1.5`` is ``make drc-extra`` on the 115 MHz grade's GDS of run ``spares-1``, whose
final DEF run ``release-1.5`` rebuilt. It ran beside the sign-offs of both grades, the stricter
antenna decks and a rebuild of release 1.4, which is why it took three times as long as before, and
found no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 11129 s
   gds/wires pass 0 shapes of the database are missing from the GDS
   gds/cells pass 0 cells differ between the GDS and the database
   deck pass ran 862 KLayout rules; markers in .../drc_extra/bnd/drc

Run ``drc-extra-1.5-bnd133`` is ``make drc-extra CONFIG=bnd133`` on the 133 MHz grade's GDS of run
``spares-1``, whose final DEF run ``release-1.5`` rebuilt. Its first start was stopped by a
watchdog when the machine's memory fell below 3 GB beside the release sign-off, and it was started
again at 12:49. When release 1.5 was landed it had not finished: the deck parts ``extra1``,
``extra2``, ``extra3``, ``extra4``, ``extra5``, ``front``, ``back`` and ``wells`` had ended with 0
markers in their reports, and ``extra0``, the longest (about three hours beside other runs on the
115 MHz GDS), was still running. No verdict of the check is claimed for that GDS.

Run ``drc-extra-1.5-bnd133-2`` is ``make drc-extra CONFIG=bnd133`` again on the same GDS, whose
final DEF is release 1.5's (``4fb0b3e1...``), started at 16:11 the next day with no sign-off
running. It was not alone for long: the release 1.6 layout stages, two rebuilds of both grades'
release 1.5 databases from synthesis (both back to their released checksums), ``make releases``,
the function checks of release 1.6, a CI run in a clean clone and, from 18:13, the whole sign-off
of run ``eco2-2`` ran beside it. It finished at 19:13 with no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 10877 s
   gds/wires pass 0 shapes of the database are missing from the GDS
   gds/cells pass 0 cells differ between the GDS and the database
   deck pass ran 862 KLayout rules; markers in .../drc_extra/bnd133/drc

So every GDS of release 1.5 has 0 markers under the extra rules.

Runs ``drc-extra-1.6`` and ``drc-extra-1.6-bnd133`` are the extra rules on release 1.6's GDS of
both grades (final DEFs ``022a0c97...`` and ``54d7f2a1...`` of run ``eco2-1``), each ``signoff run
--only drc`` on a copy of the ECO configuration with ``extra_rules = true``, as ``make drc-extra
CONFIG=bnd_eco2`` makes it. They were started at 19:07 beside the sign-off of run ``eco2-2``, not
alone as they should be, and the memory watchdog stopped both (19:40 and 19:47, under 3 GB free)
while that sign-off ran its own decks::

   ERROR drc          2 of 3 items passed, 2444 s
           error run: klayout exited with -9: ... see .../drc_extra/bnd_eco2/drc/extra4.log

Neither has a verdict, and no run alone was possible before release 1.6 was landed. The change
touches only the wires of 13 and 16 nets on Metal1 to Metal5; the sign-off's own DRC of both GDS
passes, and the router's check found no violation.
