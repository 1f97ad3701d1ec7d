Whole sign-off runs
===================

Both runs are ``make signoff`` on a build from the committed sources: the whole
sign-off command, then the project's own checks (release, floorplan and scan
targets, TopMetal2, scan shift simulation, four-state simulation).

signoff-1
---------

The first whole run failed four checks:

.. code-block:: text

   FAIL  crossings    4 of 5 items passed
         fail reset/rst_core_n: rst_mac_n to u_reset_mac.stage1_q: stage 1 of 2 (u_reset_mac.stage1_q)
         must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0, u_reset_mac.stage2_q
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_mac_n
   FAIL  slack        37 of 39 items passed
         fail hold/shift/fast_1p32V_m40C: -0.080023 ns, u_packet_fifo.write_gray_q[2] to
         u_packet_fifo.u_write_pointer_sync.stage1_q[2]/D; 8 of 33957 endpoints miss
   FAIL  rtl          5 of 6 items passed
   SIGNOFF FAIL bnd (not signed off): 25 passed; failed: rtl, crossings, slack, electrical

Causes and fixes:

- The scan order put the first stage of the MAC reset synchronizer last among the
  ``clk_mac`` flops, so it drove the lock-up latch, whose data input no case
  analysis blocks. The stitch step now moves such a flop inward, as it already
  did at chain ends.
- Hold repair after the tree and after global routing hung loads of
  ``rst_mac_n`` back on the port net. The port buffers are now checked and added
  again after every repair.
- In shift mode both clocks come from one source, so the Gray pointers into the
  synchronizers were timed for hold. With ``scan_en`` at 1 those data inputs
  capture nothing; the shift SDC leaves them out of hold, with its reason.
- The register comparison: see the record on the map history.

signoff-2
---------

At commit 762d9fe (the RTL freeze), every check passed:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
         note: density was not checked
   SIGNOFF PASS bnd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_floorplan: 0 failed
   scan_shift_sim: 6 passed, 0 failed
   fourstate_sim: ok no X on erase_valid, mac_ready, stat_valid or scan_out in 91 samples

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - setup slack, func, slow (ns)
     - +1.195
     - +1.033
   * - hold slack, worst of all modes and corners (ns)
     - -0.080 (shift, fast)
     - +0.086 (func, fast)
   * - failed checks
     - 4
     - 0
   * - placed instances
     - 68,438
     - 70,562
   * - IR drop
     - 0.27%
     - 0.27%

Not run: the kit's extra DRC rules (off for a block of over 10,000 cells, as at
a release) and the density rules, since the block carries no metal fill of its
own.

signoff-3
---------

At commit 1fa6791 the bench gained frame starts at each of the first three edges
after a core reset. The layout was not rebuilt, since nothing it depends on
changed, and the run compared its figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bnd: 30 passed; not applicable: frozen, rebuilt, levels, faults
