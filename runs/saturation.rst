Saturation run
==============

The block counts lost words in 16 bits and refused packets and dropped reads in 8 bits, each
saturating, and from release 1.1 a counters read clears them (interface specification, Read
requests). The bench runs read the 8-bit counters below and past saturation, but never bring the
lost-word counter to 65,535, which needs some 65,000 lost words since the last read. The saturate
test of the testbench does that, in a run of its own outside the bench list.

The test
--------

``+test=saturate`` first saturates the minislot map words of channel 0 and channel 12 in energy
and hit count, as the extremes run does, and reads them back. It then drives a flood: every
channel of both lanes in lockstep with unused codes that erase every minislot and hit every
interval, one burst per frame, and the chips 64 rounds ahead of the codes. Each lane's RS words
come in runs of twelve at every other round, so the output queue loses words at about 0.3 a cycle.
The flood stops at a chosen number of lost words since the last read, and the queue drains before
each counters read, so every answer is exact. The model checks each answer at its capture
edge, and the test checks the figures below on top.

.. list-table::
   :header-rows: 1

   * - Counter
     - Read below saturation
     - Read past saturation
     - Read right after
   * - lost words
     - 65,419 after the flood stopped at 65,400
     - 65,535 after 70,000 more
     - 0
   * - refused packets
     - 254 after 254 refused packets
     - 255 after 300
     - 0
   * - dropped reads
     - at most 8 below 255, with 259 reads sent and ``stat_ready`` held low
     - 255, with 309 reads
     - 0

Each read past saturation shows the counter held at its top while events went on, and the read
right after shows it cleared at the capture edge.

The count in an overflow word also saturates at 65,535, but no input reaches it: an overflow word
reaches the output register within 8 edges and takes at most 3 lost words an edge.

Run ``saturation-1``
--------------------

The block below, kept in ``saturation.mk.txt`` for the Makefile, writes a file list of the cell and
SRAM models, the RTL and the bench, and runs the test in the four-state simulator through
``tools/simulate.sh``, which passes the plusargs on. The target fails on a nonzero exit or on a log
without ``BENCH PASS``.

.. code-block:: text

   $ make saturation
   lost words 135426 in 439799 cycles
   counters saturated 1/1/1, near saturation 0/1/1 (lost/refused/dropped)
   BENCH PASS

   counters read at edge 222487: 65419 lost, 0 refused, 0 dropped
   counters read at edge 449457: 65535 lost, 0 refused, 0 dropped
   counters read at edge 449473: 0 lost, 0 refused, 0 dropped
   counters read at edge 449985: 0 lost, 254 refused, 0 dropped
   counters read at edge 450581: 0 lost, 255 refused, 0 dropped
   counters read at edge 451915: 0 lost, 0 refused, 0 dropped
   test saturate: 365779 words checked (3135 trellis, 307210 RS, 55434 overflow, 0 merges), 65535 lost,
   35 answers checked

The whole target took 8.6 s (compile and 452,000 ``clk_core`` cycles, 3.9 ms simulated), with the
kit's view lists already built. The same test in the sign-off's bench build of Verilator ran in
10.1 s after a 70 s build. It fits CI's time easily, so it can run in ``make ci`` as well as in
``make signoff``.
