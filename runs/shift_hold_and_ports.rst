Shift-mode hold, port buffers and scan outputs
==============================================

The first routed layout met setup and hold in the flow at both corners, but the sign-off groups
timing and layout found four faults.

.. code-block:: text

   FAIL  parasitics  8 of 67843 loaded nets have no or partial parasitics: u_lane0.u_map.u_bank0.u_macro_clock_feed, ...
   FAIL  electrical  fail port_buffers: 105 ports meet logic with no buffer or pad between: demod_data[120], ...
   FAIL  slack       fail hold/shift/slow_1p08V_125C: -0.61022 ns, u_packet_fifo.write_gray_q[3]$_DFF_PN0_/Q to
                     u_packet_fifo.u_write_pointer_sync.stage1_q[3]$_DFF_PN0_/D; 51 of 33957 endpoints miss
   ERROR power       bnd_tb.sv:111: Assertion failed in bnd_tb.fail: 339105: scan_out 20 in functional operation

Diagnosis and fixes
-------------------

- The feed buffers and their nets had the same name, which the extraction and the gate simulation
  could not tell apart. The nets are now named ``*_clock_long``.
- buffer_ports leaves out inputs under case analysis, and the placement left many inputs on logic.
  The clock tree stage runs buffer_ports and then puts a buffer on every port that still meets logic.
- In shift mode both clocks come from one tester clock, so the crossings from clk_core to clk_mac
  are hold-checked there. The flow SDC sets those holds false, and the clk_core tree (1.56 ns) was
  0.8 ns later than the clk_mac tree (0.75 ns). A delay cell at the clk_mac root now brings its
  mean arrival to clk_core's: 1.697 against 1.688 ns at the slow corner, 0.72 against 0.79 ns fast.
- The chains end on flops, so scan_out showed their state in functional operation, which the
  specification forbids. Each chain end now passes an AND with scan_mode ahead of its port buffer.
  The scan stitching is the better place for this gate.

.. list-table:: Sign-off timing group
   :header-rows: 1

   * - Item
     - Before
     - After
   * - parasitics
     - 0 of 3
     - 3 of 3
   * - electrical
     - 18 of 19
     - 19 of 19
   * - slack
     - 36 of 39 (shift hold -0.610 ns slow, -0.330 ns fast)
     - 39 of 39
