Macro cycle check
=================

The banks have a one-cycle read access, which no timing check shows (specification, Memories).
``make macro-cycle`` (``scripts/macro_cycle.py`` and ``scripts/macro_cycle.tcl``) reads the
routed block with the sign-off's slow parasitics and the configuration's ``func``
constraints, takes the late arrival at each bank's ``A_CLK`` and at each of its ``A_DOUT`` pins
from the same rising edge, and compares the slowest difference, which carries the 5% late
derate, with the core period less the setup uncertainty. Both come from the configuration's
limits, and the check fails if the constraints give another period. It fails as well on a
missing file, a session that ends badly, an unparsed line, or a bank with fewer than 32 timed
read data pins. It runs in ``make signoff`` of both configurations.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Core period less uncertainty (ns)
     - Slowest clock to ``A_DOUT`` (ns)
     - Spare (ns)
     - Result
   * - ``macro-cycle-1.2``
     - release 1.2
     - 8.435
     - 6.937 (``u_lane0.u_map.u_bank2``)
     - 1.498
     - PASS
   * - ``macro-cycle-bnd133``
     - 133 MHz grade, run ``grade133-flow-1``
     - 7.240
     - 6.913 (``u_lane0.u_map.u_bank0``)
     - 0.327
     - PASS
   * - ``macro-cycle-case``
     - release 1.2, core clock at 6.666 ns
     - 6.406
     - 6.937
     - -0.531
     - FAIL, as it must

The last run is ``make macro-cycle-case``. It writes a copy of the grade's limits with
``clk_core`` at 6.666 ns and constraints that set the same period, runs the check on the same
layout, and passes only if the check fails on all eight banks::

    u_lane0.u_map.u_bank2.u_macro                            6.937 ns   -0.531  A_DOUT[0]
    macro_cycle: FAIL 8 macros, slowest read 6.937 ns derated against 6.406 ns, 8 over

The measured 6.91 to 6.94 ns agree with the datasheet's 6.62 ns times the derate (6.95 ns) within
the load and slew of the layout. The grade keeps 0.33 ns of its 7.5 ns.
