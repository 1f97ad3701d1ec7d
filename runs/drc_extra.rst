Extra DRC rules
===============

A release run of the sign-off leaves the kit's extra DRC rules out above 10,000 cells, so they had
never run on the block. Each release's GDS now gets a run of its own with ``[decks] extra_rules =
true`` (``make drc-extra`` and ``make drc-extra-eco1``), which copies the release's configuration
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
