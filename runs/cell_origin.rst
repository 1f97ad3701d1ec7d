Where the flow's cells come from
================================

Synthesis gives 52,637 cells, and the routed block of run ``signoff-3`` held
70,562 (fill and macros left out). We counted the difference on the routed
database with ``make cell-origin`` (``scripts/cell_origin.py``). It takes every
instance of the final DEF that the floorplan's netlist does not have, finds the
stage DEF in which it first appears, and classifies it by name and by what it
drives:

* clock tree: ``clkbuf_*`` and the clock delay cells, by the clock port that
  their tree starts from;
* hold buffers and delay cells: by the pins that their buffer tree finally
  reaches (an SRAM input, a scan data input ``SCD``, the data input of a
  synchronizer's first stage, or any other pin), and so by mode, since a scan
  link is a shift-mode path;
* setup and fanout repair: by the root that their buffer tree is driven from
  (the ``scan_en`` port, a reset synchronizer or its scan bypass multiplexer,
  the demodulator ports, a register of the configuration, a tie cell), or
  else functional;
* port buffers, scan-out gates and buffers, the lock-up latch, tie cells by
  what they tie, antenna diodes;
* synthesized cells that the flow removed, as a negative count.

The script fails on a missing stage DEF, a cell with no LEF size or pin
direction, or counts that don't add up. It was seen failing on a missing
``4_cts.def`` and on a DEF with one cell's master renamed.

Before
------

Run ``signoff-3``'s layout, rebuilt from commit 14b3c49 (byte-identical final
DEF). Counts of the routed database:

.. code-block:: text

   class                          detail                     stage          cells  area um2
   setup and fanout repair        functional                 placement       4916     33438
   setup and fanout repair        scan_en                    placement       3179     22727
   setup and fanout repair        functional                 clock tree      1456     10063
   setup and fanout repair        resets                     placement       1142      8700
   setup and fanout repair        resets                     clock tree      1128      8591
   setup and fanout repair        constants                  placement        842      5824
   clock tree                     clk_core                   clock tree      3259     65124
   tie cells                      SRAM input                 placement       1848     13412
   synthesized cells removed                                 placement      -3104    -25166

The placer ran timing-driven, and its two repair passes (at overflow 0.3 and
0.18) buffered and sized a placement that had not spread yet, and kept the
result. The first pass alone grew the cell area by 6.5% (``GPL-0107``). Among
its 12,337 buffers were an 824-buffer tree behind a single tie-high cell, which
fed the ``RESET_B`` pins of the 3,668 flops that have no reset, and a
``scan_en`` tree of 3,179 buffers. It also removed 3,104 synthesized buffers
and rebuilt their nets. The core reset's tree, behind the scan bypass
multiplexer, took 2,734 buffers over three stages. The Metal1 ring that the
router left in that run (``Loop net650 Metal1 (372, 376.32)``) was on a branch
of the tie-high tree: ``rebuffer650`` to five ``RESET_B`` pins of lane 1.
Rerouting the net alone, as a trial on the routed database, closed the same
ring again.

Fix
---

The placer now keeps none of its repair passes
(``-keep_resize_below_overflow 0``, setting ``place_keep_repairs``), so repair
waits for the legal placement after the scan chains are stitched. The
constant pins then get tie cells of their own (501, in place of 824 buffers and
one tie), the ``scan_en`` and reset trees are built once on the spread
placement, and the net with the ring no longer exists. The wiring check of the
route and finish stages reports 0 faults.

.. list-table:: Added cells by class, before and after
   :header-rows: 1

   * - Class
     - Before
     - After
     - Area before (um2)
     - Area after (um2)
   * - setup and fanout repair, functional
     - 7,292
     - 5,570
     - 50,263
     - 40,721
   * - setup and fanout repair, ``scan_en``
     - 4,022
     - 3,045
     - 28,845
     - 21,702
   * - setup and fanout repair, resets
     - 2,734
     - 2,247
     - 21,355
     - 16,379
   * - setup and fanout repair, constants (behind a tie cell)
     - 851
     - 0
     - 5,904
     - 0
   * - setup and fanout repair, configuration broadcast
     - 151
     - 34
     - 925
     - 243
   * - setup and fanout repair, ports and the SRAM clock feed
     - 99
     - 113
     - 1,203
     - 1,227
   * - clock tree, ``clk_core``
     - 3,259
     - 3,048
     - 65,124
     - 58,687
   * - clock tree, ``clk_mac``
     - 93
     - 93
     - 2,576
     - 2,549
   * - hold, func, SRAM inputs
     - 278
     - 250
     - 2,669
     - 2,874
   * - hold, func, functional
     - 39
     - 28
     - 386
     - 212
   * - hold, shift, scan links
     - 9
     - 155
     - 65
     - 1,125
   * - hold, crossings
     - 0
     - 0
     - 0
     - 0
   * - port buffers (of which delay cells)
     - 356 (88)
     - 356 (96)
     - 3,442
     - 3,523
   * - tie cells, SRAM inputs
     - 2,048
     - 2,047
     - 14,864
     - 14,856
   * - tie cells, reset pins and others
     - 1
     - 511
     - 7
     - 3,709
   * - scan-out gates and buffers, lock-up latch
     - 13
     - 13
     - 137
     - 137
   * - antenna diodes
     - 0
     - 4
     - 0
     - 22
   * - synthesized cells removed
     - -3,320
     - -1,927
     - -26,371
     - -15,116
   * - **cells of the routed block**
     - **70,562**
     - **68,224**
     - **1,569,091**
     - **1,549,937**

The areas in the last row are the whole standard-cell area. The hold buffers
on scan links rose from 9 to 155, because the flops of a chain sit in other
leaves of the tree after the new placement; they cost 1,060 um2 of the 19,154
saved.

.. list-table:: The block before and after, from the release sign-off of each layout
   :header-rows: 1

   * - Figure
     - Before (run ``release-try``)
     - After (run ``release-1.0``)
   * - cells of the routed block
     - 70,562
     - 68,224
   * - standard-cell area (um2)
     - 1,569,091
     - 1,549,937
   * - workload power, typical corner (mW)
     - 74.57
     - 74.22
   * - setup WNS, slow corner (ns)
     - +1.033
     - +0.882
   * - hold WNS, fast corner (ns)
     - +0.086
     - +0.077

Setup lost 0.15 ns of its margin. The worst path is still the reader's answer
register (``u_reader.data_q``), now 0.882 ns inside the period, and no path
fails in any mode or corner.

What stays, and why
-------------------

Every flop, the clock gates, the SRAMs and every repaired net is held to the
library's fanout limit of 8, and a net of 16,619 loads needs at least 2,375
buffers in a tree of that fanout. Three such nets remain: the ``clk_core``
tree (3,048 buffers), ``scan_en`` (3,045) and the core reset with the tie-high
pins (2,247 buffers and 501 ties). The 2,047 tie cells on SRAM inputs hold the
BIST ports, the write masks and ``A_DLY``/``B_DLY`` of the eight banks, one
tie a pin, which the repair gives each constant load to keep its wire short.

Tried and not taken: the flow's SDC times ``scan_en`` against the core clock
with 2.6 ns outside, although both sign-off modes hold it constant and the
tester changes it a shift cycle ahead. A trial on top of the fix (run
``scan-en-budget``) bounded it by 30 ns instead. The ``scan_en`` tree grew from
3,045 to 3,686 buffers, the hold buffers on scan links from 155 to 618 and on
functional paths from 28 to 272, and the block came out at 70,529 cells. We did
not find why the repair built a larger tree under the looser bound, and the
constraint stayed as it was.
