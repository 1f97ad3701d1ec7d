Early clocks for the SRAMs
==========================

The SRAMs need 0.85 to 1.04 ns of input hold at the slow corner, and their read data leaves 6.56 to
6.86 ns after the clock. Both close if the macros are clocked about 0.8 ns ahead of the flops. The
clock tree stage takes the 16 clock pins off clk_core before the tree is built and hangs each macro
on an earlier level of the tree afterwards, through a buffer beside its clock pins.

First try
---------

We took the tap nearest to each macro whose arrival, plus an allowance for wire, came nearest the
target of 0.762 ns. Near the macros there is no such tap: every tap within 600 um arrived at 1.2 ns
or later, and the rounds went from 1.27 to 1.73 ns. Only one macro found the root net (0.39 ns).
Before repair, hold at the tree stage stood at -0.458 ns (slow) and -0.192 ns (fast) on 234 and 343
ends, most of them macro inputs.

Second try
----------

Each macro now walks the branch that clocks the registers nearest its clock pins, from the leaf up to
the root, and stops where the arrival passes the target. All eight found a level between 0.71 and
0.91 ns. After repair, however, the flops' mean arrival had moved from 1.562 to 2.009 ns, and the
macros led by 0.83 to 1.17 ns. The buffers beside the macros hung 1,400 um of wire on the two top
nets of the tree, which slowed every branch below them.

Fix
---

A feed buffer (``sg13g2_buf_16``) now sits beside the driver of the chosen tap and drives the long
wire, so the trunk sees one pin more. The size of the buffer at the macro trims the rest.

.. list-table:: Lead of the macro clocks on the flops' mean arrival, slow corner
   :header-rows: 1

   * - Version
     - Mean arrival of flops
     - Macro arrival
     - Lead
     - Hold before repair (slow / fast)
   * - nearest tap
     - 1.562 ns
     - 1.27 to 1.73 ns
     - -0.2 to 0.3 ns
     - -0.458 / -0.192 ns
   * - branch walk
     - 2.009 ns
     - 0.84 to 1.13 ns
     - 0.83 to 1.17 ns
     - -0.024 / -0.064 ns
   * - branch walk, feed buffer
     - 1.688 ns
     - 0.71 to 0.89 ns
     - 0.79 to 0.97 ns
     - -0.024 / -0.064 ns

Two macros (lane 0, banks 0 and 3) take the root net and still arrive 0.14 to 0.16 ns before the
target, because the level below is too late. Their lead of 0.96 ns is harmless: the write paths
into the macros keep over 4 ns of setup. The report ``build/flow/cts_macro_clocks.rpt`` lists
every clock pin, and ``finish_macro_hold.rpt`` the worst hold at each macro's inputs. After routing
and extraction the worst macro input holds by 0.066 ns at the fast corner.
