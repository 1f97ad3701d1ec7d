Register comparison of the map history
======================================

The first whole sign-off of the routed design (run ``signoff-1``) failed its
register-by-register comparison of the final netlist with the RTL:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 748 s
         fail registers: 148 of 16591 registers' next states differ from the RTL:
         u_lane0.u_map.response_valid[0], u_lane0.u_map.u_bank0.read_enable_q, ...
         note: 2 registers of the final netlist have no partner: u_lane0.u_map.valid[10], u_lane1.u_map.valid[10]

The outputs, clocks, resets and macro inputs were all proved equal, and the
sequential equivalence check of the placed netlist passed. Every register in
the list reads the map's bypass history: the far-sum select, the pending-write
test for MAC reads, the bank enables and the reader registers behind them. The
one unpaired register, ``valid[10]``, was the last element of the history's
valid flags, an unpacked array declared ``[1:LAST]``. The comparison did not pair
that array's elements with the netlist's, so each function of them differed.

Fix: ``valid`` became a packed vector ``[LAST:1]``; the logic is unchanged.
Run ``rtl-packed`` then passed:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 259 s
         note: not a full proof: 5 of 52420 compare points rest on 20000 random cycles

.. list-table::
   :header-rows: 1

   * - Run
     - Registers that differ
     - Unpaired netlist registers
   * - ``signoff-1``
     - 148 of 16,591
     - 2
   * - ``rtl-packed``
     - 0
     - 0

The bench passed unchanged on the new RTL (12 of 12 runs).
