Stricter antenna deck
=====================

The sign-off's antenna check and the kit's KLayout antenna deck count a gate as
protected by any diode on its net, also one that only a higher metal joins, so
a long lower-metal run ahead of the diode is not seen. ``make antenna-strict``
runs the kit's deck with three substitutions made at run time
(``scripts/antenna_strict.sh``): each layer's ratio counts as 0 only where a
diode of more than 0.16 um2 is on the gate's net at that layer, and no gate is
taken as protected otherwise, so every ratio is held to the limit without a
diode. Nothing of the deck is copied into the project. The script fails if the
kit's deck no longer takes the substitutions, if KLayout fails or writes no
report, and on any marker.

.. list-table::
   :header-rows: 1

   * - Run
     - GDS
     - Rules
     - Markers
     - Time
   * - antenna-strict-case
     - ``tests/cases/antenna_plate.py``: one gate under a 100 x 100 um Metal1
       plate, no diode
     - 31
     - 7 (``Ant.b`` on Metal1 to TopMetal2), exit 1
     - 3 s
   * - antenna-strict-1.0
     - release 1.0 (final DEF checksum ``92cfba42...``)
     - 31
     - 0
     - 1,353 s
   * - antenna-strict-1.2
     - release 1.2 (run ``relayout-2``, the layout of run ``release-1.2``)
     - 31
     - 0
     - 1,148 s
   * - antenna-strict-bnd133
     - the 133 MHz grade (run ``grade133-flow-1``)
     - 31
     - 0
     - 925 s
   * - antenna-strict-1.4
     - release 1.4 at 115 MHz (run ``gated-2``, final DEF ``68b80a1c...``)
     - 31
     - 0
     - 1,428 s
   * - antenna-strict-1.4-bnd133
     - release 1.4 at 133 MHz (run ``gated-2``, final DEF ``f441d8e9...``)
     - 31
     - 0
     - 1,269 s
   * - antenna-strict-1.5
     - release 1.5 at 115 MHz with its spare clusters (run ``spares-1``, final DEF ``9c3a5b1a...``,
       the layout of run ``release-1.5``), beside other runs
     - 31
     - 0
     - 2,453 s
   * - antenna-strict-1.5-bnd133
     - release 1.5 at 133 MHz (run ``spares-1``, final DEF ``4fb0b3e1...``), beside other runs
     - 31
     - 0
     - 2,417 s
   * - antenna-strict-1.6
     - release 1.6 at 115 MHz (run ``eco2-1``, final DEF ``022a0c97...``), beside the sign-off of run
       ``eco2-2`` and the other grade's run
     - 31
     - 0
     - 2,656 s
   * - antenna-strict-1.6-bnd133
     - release 1.6 at 133 MHz (run ``eco2-1``, final DEF ``54d7f2a1...``), beside the same runs
     - 31
     - 0
     - 2,676 s

Every GDS in the table passes the stricter deck with no marker, so nothing was fixed.
The block is flat and holds no abstract of a hardened block, whose inner
diodes are the usual source of what the stricter deck finds. The run reads the GDS that ``make gds`` writes, with
the SRAM cells merged; KLayout used all 15 cores in its tiled mode.
