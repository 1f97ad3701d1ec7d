Release 1.1 ECO: counters cleared on read
=========================================

Release 1.1 changes the reader's counters so that a counters read clears them, and moves them to
the reset of the read queue (interface specification, section Read requests). The change is made
on the routed and filled database of release 1.0 by ``flow/eco1.tcl``, with the patched RTL under
``eco/``.

Estimate
--------

Written from the RTL patch before the first ECO run. Each counter flop keeps its name, place, clock
and scan connection. What it gains is a gate between its output and the counter's own next-state
logic, which forces that input to 0 at the capture edge. The answer's data path and the scan path
still see the flop itself.

.. list-table:: Logic cells added, estimate
   :header-rows: 1

   * - Part
     - Cells
   * - capture decode: two 4-to-1 muxes of the queued ``what`` by the head pointer, state and
       count decodes, the final NAND, one inverter for the true polarity
     - 7
   * - masks on the 32 counter outputs (AND with the inverted capture, or OR with the capture behind
       the inverters that synthesis shares with the answer path), about one per flop
     - 35
   * - buffers of the capture nets, at most 8 loads each (the library's fanout limit)
     - 5
   * - reset buffers that bring the 32 reset pins onto the queue reset's tree, at most 8 pins each
     - 5
   * - total
     - 52

The goal on added logic cells is twice the estimate, 104. No cell is moved or removed, fill aside.

.. list-table:: Nets rerouted, estimate
   :header-rows: 1

   * - Part
     - Nets
   * - new nets: decode (7), capture and its buffers (6), masks (35), reset buffers (5)
     - 53
   * - nets that gain or lose pins: counter outputs and the shared gates behind them (36), the
       decode's inputs (16), core reset nets that lose counters (15), the queue reset net (1)
     - 68
   * - neighbours that the router rips up to clear its own markers
     - up to 129
   * - total
     - 250
