Integration notes
=================

``bnd`` is a hard block for the headend receiver chip. It is delivered as GDS,
LEF, Liberty at the slow and fast corners, the routed netlist, SPEF, the SDC of
both modes and the scan-chain description. These notes say what the chip level
must provide and respect.

Clocks and resets
-----------------

* ``clk_core`` is 115 MHz and ``clk_mac`` 62.5 MHz, with no phase relation.
  Both must run while either reset is asserted.
* ``rst_core_n`` and ``rst_mac_n`` are asynchronous, active low, and are
  synchronized inside the block. Each must be held for at least 256 ns.
  They may be asserted in any order and at any time, alone or together.
* In scan, ``scan_mode`` = 1 routes both reset ports straight to the flops, and
  both clock ports are driven by the tester at 25 MHz.

Port timing
-----------

The budgets below are counted from the mean clock arrival at the block's
registers, so the chip's clock tree must deliver the block's clock pins with
the insertion delay that the block's Liberty states.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Edge
     - Budget inside the block
   * - ``demod_valid``, ``demod_data``
     - ``clk_core``
     - west
     - input arrives by 3.5 ns after the clock
   * - ``erase_valid``, ``erase_data``
     - ``clk_core``
     - east
     - output needed 3.9 ns before the clock
   * - ``mac_*``
     - ``clk_mac``
     - north
     - 8.0 ns each way
   * - ``stat_*``
     - ``clk_mac``
     - north
     - 8.0 ns each way
   * - ``scan_*``
     - shift clock
     - north
     - 10 ns each way in shift mode

Every port is modelled as driven by ``sg13g2_buf_4`` and loaded with 20 fF.
The input register of the demodulator stream sits at the west edge and the
output register of the erasure stream at the east edge, so the chip routes
these buses to the matching edges.

Power
-----

The block's supply pins are TopMetal1 straps. The chip's grid joins them from
TopMetal2, which the block leaves free. The block's own static IR drop stays
within the share of the chip's budget stated in the specification. Metal1 to
Metal5 inside the outline are the block's.

Scan
----

Six chains, balanced within 10%, from ``scan_in[n]`` to ``scan_out[n]``,
shifted with ``scan_en`` = 1 and ``scan_mode`` = 1. The order of each chain is
in the scan-chain description of the hand-off. ``scan_out`` is 0 in functional
operation.

Memories
--------

The eight banks are ``RM_IHPSG13_2P_512x32_c2_bm_bist`` of the current memory
release. Their BIST ports are tied inactive inside the block and are not
brought out. The arrangement of the banks is in the bank note.
