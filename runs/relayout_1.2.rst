Release 1.2 layout: buses in bit order
======================================

Release 1.2 lays the block out again from the mainline RTL, which carries
release 1.1's function (counters cleared on read). The outline, macro rows, pin
sides, pin layers and power grid are release 1.0's. Three things changed in the
flow: the pin order, the root of ``clk_mac``, and what sits at each pin. The
runs are ``relayout-1`` and ``relayout-2`` (trials on the working build) and
``release-1.2`` (the sign-off from a clean clone).

Pin order
---------

Release 1.0's pins were placed by the pin placer before any cell had a place,
so no bus was in order. The floorplan check, which now counts the steps from
one bit to the next that go backward along the edge, fails on release 1.0's
placed DEF (run ``rebuild-1.0``)::

    check_floorplan: FAIL bus demod_data in bit order on the west edge, bit 0 at the north end (65 of 127 steps backward)
    check_floorplan: FAIL bus erase_data in bit order on the east edge, bit 0 at the north end (26 of 47 steps backward)
    check_floorplan: FAIL bus mac_data in bit order on the north edge, bit 0 at the west end (42 of 63 steps backward)
    check_floorplan: FAIL bus scan_in in bit order on the north edge, bit 0 at the west end (3 of 5 steps backward)
    check_floorplan: FAIL bus scan_out in bit order on the north edge, bit 0 at the west end (1 of 5 steps backward)
    check_floorplan: FAIL bus stat_data in bit order on the north edge, bit 0 at the west end (1 of 15 steps backward)
    check_floorplan: 6 failed

The floorplan now places every pin itself, from an order per edge in the
floorplan settings. One rule holds for every bus: bit 0 sits at the end of its
edge nearest the die's north-west corner, and bit numbers rise southward on the
west and east edges and eastward on the north edge. On the west edge this puts
lane 0's word (``demod_data[63:0]``) in the northern half, next to lane 0, and
lane 1's word in the southern half; ``demod_valid``, which both lanes read,
sits between the two words. The pins are spread evenly over the same spans as
before (the west edge over the band between the macro rows' halos, the east
edge over 170 um at the band's middle, the north pins over the gap between
banks 1 and 2) and put on the nearest track. The same check passes on run
``relayout-2`` with 0 steps backward on each of the six buses.

Worst demodulator input and erasure output paths
------------------------------------------------

Slack in ns, mode ``func``, from ``make worst-paths`` on the sign-off's own
parasitics. Before is release 1.0 (run ``rebuild-1.0``, equal to run
``release-1.0``); relayout-1 has the pin order alone, relayout-2 the final
flow.

.. list-table::
   :header-rows: 1

   * - Path group
     - Corner, check
     - Release 1.0
     - relayout-1
     - relayout-2
   * - demodulator in
     - slow, setup
     - 2.667
     - 3.228
     - 3.228
   * - demodulator in
     - slow, hold
     - 0.232
     - 0.269
     - 0.245
   * - demodulator in
     - fast, setup
     - 4.123
     - 4.323
     - 4.325
   * - demodulator in
     - fast, hold
     - 0.077
     - 0.091
     - 0.084
   * - erasure out
     - slow, setup
     - 3.743
     - 3.749
     - 3.767
   * - erasure out
     - slow, hold
     - 0.525
     - 0.490
     - 0.488
   * - erasure out
     - fast, setup
     - 4.233
     - 4.252
     - 4.259
   * - erasure out
     - fast, hold
     - 0.175
     - 0.148
     - 0.149

The demodulator bus gains at both corners: the lanes' input registers now sit
under the half of the edge that feeds them, where release 1.0 crossed bits
between the halves. The erasure outputs gain setup and lose 26 ps of hold
slack at the fast corner and 37 ps at the slow one, since the output register
now sits nearer its pin. Both stay above the block's worst hold slack, which is
at an SRAM data input.

Root of clk_mac
---------------

Release 1.0 balanced ``clk_mac`` to ``clk_core`` for the shift mode with one
``sg13g2_dlygate4sd3_1`` between the port and the tree's root buffer
(``sg13g2_buf_16``). The delay cell is too weak for that input: the clock
report of run ``release-1.0`` gives 0.502 ns of slew at ``clkbuf_0_clk_mac/A``
at the slow corner, the worst of the tree. The balance now puts an
``sg13g2_buf_4`` in front of the root buffer first and the delay cells ahead of
it, and measures the lag after the driver is in. In run ``relayout-1`` the
worst ``clk_mac`` slew fell to 0.143 ns slow and 0.064 ns fast.

Relayout-1 then showed a worse pin in ``clk_core``: 0.493 ns at the input of
the clock buffer beside lane 1's bank 0, whose feed wire ran 2.5 mm from the
tree's root at the north gap to the south row. The feed buffers of the SRAM
clocks now get ``sg13g2_buf_8`` repeaters, spread evenly, on every feed wire
longer than 700 um (16 repeaters on the eight feeds of run ``relayout-2``). The
worst slew at any clock-tree pin, from ``make clock-report`` in mode ``func``
(the ``shift`` mode gives the same figures):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Release 1.0
     - relayout-1
     - relayout-2
   * - ``clk_core`` slow
     - 0.356
     - 0.493
     - 0.221
   * - ``clk_core`` fast
     - 0.253
     - 0.354
     - 0.109
   * - ``clk_mac`` slow
     - 0.502
     - 0.143
     - 0.150
   * - ``clk_mac`` fast
     - 0.182
     - 0.064
     - 0.069

The repeaters add delay, so the SRAMs are clocked 0.66 to 0.86 ns ahead of the
registers' mean at the slow corner (0.79 to 1.11 in release 1.0). Hold at the
SRAM inputs is met by the hold repair; the block's worst hold slack at the fast
corner is +0.058 ns, at ``u_lane0.u_map.u_bank3.u_macro/B_DIN[24]``.

Buffers at the pins
-------------------

Relayout-1's slow view gave ``scan_in[1]`` 182 fF of pin capacitance, and
release 1.0's gave ``scan_out[3]`` 270 fF and ``mac_data`` up to 94 fF: repair
had put buffers on port nets next to their loads, up to 1.5 mm from the pin,
and the port then carried the wire. After each repair the flow now puts a
buffer at the pin of every port other than the clocks that does not meet one
buffer within 25 um of it. In the slow view of run ``relayout-2`` one pin is
above 20 fF, ``clk_core`` (58 fF, its root wire), against 18 in release 1.0.

Router wiring fault
-------------------

Relayout-1's router left one ring of Metal1 on ``mac_data[56]``, between a
buffer's input pin and the antenna diode abutting it, which its finishing pass
gave up on and which routing the net again drew the same way. The routed repair
stage now routes every net that the wiring check faults again without its
antenna diodes, and fails unless the net then routes clean with no antenna
violation. On ``mac_data[56]`` the diode came out, the net routed clean and the
antenna check passed on it. Relayout-2 had no wiring fault to mend.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - relayout-1
     - relayout-2
   * - commit
     - 1475db6
     - eff011b
   * - setup WNS, slow (sign-off parasitics)
     - +0.880 ns
     - +1.026 ns
   * - hold WNS, fast
     - +0.057 ns
     - +0.058 ns
   * - routed cells
     - 70,081
     - 68,633
   * - router violations, wiring faults after the routed repair
     - 0, 0
     - 0, 0
