Own checks on bad inputs
========================

Each check that the project writes was run once on an input made bad on
purpose, and failed as it should (run ``own-checks-bad``, on the build of
commit 762d9fe). The good inputs are those of run ``signoff-2``, where every one
passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - release (withdrawn SRAM shape)
     - ``tests/cases/withdrawn_shape.v``, which instantiates the withdrawn shape
     - ``check_release: FAIL tests/cases/withdrawn_shape.v names RM_IHPSG13_2P_1024x32_c2_bm_bist on 1 lines``
   * - floorplan and scan targets
     - the placed DEF with lane 1 bank 2 turned from MX (FS) to R0 (N), in a
       folder without the outline report
     - ``FAIL u_lane1.u_map.u_bank2.u_macro orientation N (want FS)``,
       ``FAIL ... outline.txt is missing``, 2 failed
   * - TopMetal2
     - a GDS with one box on layer 134/0
     - ``check_topmetal2: FAIL 1 shapes on TopMetal2 (134/0)``
   * - scan shift simulation
     - the final netlist with one scan data input of chain 4 tied to 0
     - ``FAIL chain 4 (2770 flops): 33 of 64 bits wrong after 2770 shifts``,
       5 passed, 1 failed
   * - four-state simulation
     - the final netlist with the ``erase_valid`` register's reset tied off and
       its data input fed from its own output
     - ``FAIL 91 of 91 samples have an X on a control output``

A first bad input for the four-state simulation, the same register with only
its reset tied off, passed: the register takes a known value at the first clock
edge during reset, so no X is left after it. The check judges outputs after
reset, as the specification asks, and that input was not bad in that sense.

The bad inputs other than ``tests/cases/withdrawn_shape.v`` are made by hand
from the build and are not kept.
