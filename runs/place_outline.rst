First synthesis and placement
=============================

Runs ``place-trial`` and ``place-outline`` took the full RTL through synthesis,
floorplan, power grid and global and detailed placement at 115 MHz, with scan
flops, clock gates, 5% derates and 0.26 ns of setup uncertainty in.

Size
----

Synthesis gave 52,133 cells, 16,619 flops and 1,149,974 um² of standard cells,
against the plan's estimate of 32,000 instances. The configuration unit takes
21,900 cells and 9,100 flops: 24 channels each keep three settings groups, two
pending copies and eight descriptor slots in flops. The estimate is corrected in
the specification; nothing was cut or padded.

Each lane context has 948 flops (79 bits for each of 12 channels), under the
1,000 of the plan and the 996 that 83 bits a channel allow.

Outline
-------

``place-trial`` fixed the core width at the macro rows' 2,842.56 um and took
the height from 53%:

.. code-block:: text

   floorplan: core 2842.56 x 1719.90 um = (1383622 + 1205201) / 0.53, ratio 1.65

That kept 53% and missed the 1.8:1 ratio by 8%. The rows need only the width
that the macros and the pin gap take, so nothing ties the core to it. The
floorplan script now takes the width from both targets,
``sqrt(core area x 1.8)``, and keeps the rows' own width, giving the spare
width to the west and east ends of the rows:

.. code-block:: text

   floorplan: core 2969.76 x 1651.86 um = (1391202 + 1205201) / 0.53, ratio 1.80
   floorplan: utilization 52.9% of 4905628 um2
   place: utilization 54.7% (cells 1475907 + macros 1205201 um2), 52.9% at the floorplan

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Ratio
     - Starting utilization
     - Placed utilization
     - Setup WNS, slow (ns)
   * - ``place-trial``
     - 2,842.56 x 1,719.90
     - 1.65
     - 53.0%
     - 54.7%
     - +0.232
   * - ``place-outline``
     - 2,969.76 x 1,651.86
     - 1.80
     - 52.9%
     - 54.7%
     - +1.013

Timing
------

After placement, with ideal clocks, the worst setup endpoint of
``place-outline`` had +1.013 ns at the slow corner, on a read register under a
bank, so the placed design was well within 5% of the period. Synthesis' own
estimate had shown -1.38 ns on the lane margin loops, from its wire-load
estimate; the placed netlist, sized by repair, meets them with margin.
