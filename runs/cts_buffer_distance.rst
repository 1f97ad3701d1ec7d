Clock tree without a fixed buffer distance
==========================================

The first trees were built with a distance of 200 um between clock buffers, as is usual for the
stock flow on IHP. On our core of 2970 x 1652 um with the clock port at the middle of the north
edge, that gave a deep and slow tree for clk_core:

.. code-block:: text

   [INFO CTS-0102]  Path depth 21 - 23
   [INFO CTS-0901]  Latency 3195.3 - 3331.7 ps, skew 136.5 ps, largest slew at a register 101.3 ps
   [INFO CTS-0995] The tree is very deep. ...

The distance forces a buffer every 200 um from the port to the far corners, about 16 in a row,
before the branching starts. With 5% derates on each side, every nanosecond of unshared latency
costs about 0.1 ns of setup and hold, so we tried a longer distance and none at all. The tree
builder already buffers long wires from the root by itself, and it keeps the fanout limit of 8
with a cluster size of 8.

.. list-table:: clk_core tree, slow corner, on the same placement
   :header-rows: 1

   * - Buffer distance
     - Levels
     - Buffers
     - Latency (ps)
     - Skew (ps)
     - Wire (um)
   * - 200 um
     - 21 to 23
     - 3968
     - 3195 to 3332
     - 137
     - 558,103
   * - 450 um
     - 13 to 14
     - 3188
     - 2062 to 2157
     - 95
     - 522,889
   * - none
     - 9
     - 3194
     - 1515 to 1611
     - 96
     - 524,960

We build the tree without a distance (``flow/settings/cts.tcl``). clk_mac (545 sinks) has four
levels and 28 ps of skew either way. Clock-pin slew at the slow corner stays below 86 ps.
