Release sign-off
================

Release 1.0 is commit 211bd14. We cloned it into a new folder, linked an empty
``build/`` and ran ``make signoff RUN=release-1.0``, which rebuilds every
result from the committed files (synthesis, layout, GDS, hand-off), runs
``signoff run signoff/bnd.toml --release`` and then the project's own checks.
The whole run took 18.5 minutes at 8 threads and ended with exit status 0.

Runs
----

* ``release-try``: the release sign-off on the layout of run ``signoff-3``
  (commit 14b3c49), before any change of this release. ``SIGNOFF PASS bnd:
  30 passed``.
* ``release-trial``: the first release sign-off of the new layout, from a clean
  clone of commit ffe191d without the locked limits beside it. Every check passed
  but the record, whose count of excepted endpoints had moved from 40,642 to
  40,644: ``SIGNOFF FAIL bnd (not signed off): 29 passed; failed: record``. A
  release run compares the record and can't write it, so a whole sign-off with
  ``--record`` on the same build (run ``release-record``, ``SIGNOFF PASS bnd:
  29 passed``) wrote ``runs/signoff.csv``.
* ``release-1.0``: the release, below.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  placement    3 of 3 items passed, 45 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  antenna      1 of 1 items passed, 84 s
   PASS  grid         7 of 7 items passed, 87 s
   PASS  bench        16 of 16 items passed, 94 s
   PASS  macros       7 of 7 items passed, 114 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  crossings    5 of 5 items passed, 132 s
   PASS  parasitics   3 of 3 items passed, 155 s
   PASS  electrical   19 of 19 items passed, 156 s
   PASS  slack        39 of 39 items passed, 163 s
   PASS  corners      12 of 12 items passed, 163 s
   PASS  coverage     3 of 3 items passed, 216 s
   PASS  mutants      2 of 2 items passed, 292 s
   PASS  gatesim      24 of 24 items passed, 293 s
   PASS  power        4 of 4 items passed, 358 s
   PASS  clocks       16 of 16 items passed, 358 s
   PASS  exceptions   3 of 3 items passed, 359 s
   PASS  constrained  19 of 19 items passed, 359 s
   PASS  sdc          21 of 21 items passed, 360 s
   PASS  routing      6 of 6 items passed, 587 s
   PASS  rtl          7 of 7 items passed, 588 s
   PASS  ir           2 of 2 items passed, 593 s
   PASS  lvs          10 of 10 items passed, 750 s
   PASS  drc          3 of 3 items passed, 779 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_code_msps=230.02 bench_flag_latency_cycles=9 bench_rs_latency_cycles=10
     synth_cells=52637 die_area_um2=5.0116e+06 core_area_um2=4.9104e+06
     cell_area_um2=1.5499e+06 wire_length_um=5.0528e+06 power_mw=74.219 period_ns=8.695
     setup_slack_ns=0.88229 hold_slack_ns=0.077244 timed_endpoints=93964 exceptions=14
     excepted_endpoints=40644 max_delays_ns=44.695
   SIGNOFF PASS bnd: 31 passed; not applicable: frozen, levels, faults

Figures against the targets are in the README. Result lines of the own checks
in the same run (``check_release`` printed one ``ok`` line for each of its 20
files, of which the last is shown):

.. code-block:: text

   check_release: ok handoff/bnd_slow.lib
   floorplan: core 2972.64 x 1651.86 um from the settings, ratio 1.800, starting utilization 52.98% = (1396284 + 1205201) / 4910385
   check_floorplan: ok   core 2972.64 x 1651.86 um (frozen 2972.64 x 1651.86)
   check_floorplan: ok   starting utilization that the netlist gives 52.98% (target 53% +- 1 point)
   check_floorplan: ok   ratio 1.800 (target 1.80 +- 3%)
   check_floorplan: 0 failed
   check_topmetal2: ok no shape on TopVia2 or TopMetal2 in build/flow/6_final.gds
   scan_shift_sim: 19 passed, 0 failed
   fourstate_sim: ok no X on erase_valid, mac_ready, stat_valid or scan_out in 91 samples
   worst_paths: 32 paths, 0 failed
   total routed cells, fill and macros left out     68224
   read_views: PASS

Worst paths
-----------

From ``make worst-paths``, which times the routed DEF with the sign-off's own
parasitics, one mode and corner a session, and gives the sign-off's slacks.
Excerpts, with the clock network folded into one line:

**func, slow corner, worst setup (+0.882 ns).**

.. code-block:: text

   Startpoint: u_reader.head_q[0]$_DFF_PN0_ (clk_core)
   Endpoint: u_reader.data_q[26]$_DFFE_PN0P_ (clk_core)
      1.818    1.818   clock network delay (propagated)
      0.438    2.255 ^ u_reader.head_q[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      0.401    4.179 v _040369_/Y (sg13g2_nand2b_1)
      0.490    4.996 ^ _040370_/Y (sg13g2_nor2_1)
      0.893    7.713 ^ _042843_/Y (sg13g2_o21ai_1)
      0.213    8.933 ^ _042885_/Y (sg13g2_o21ai_1)
               8.933   data arrival time
      1.665   10.360   clock network delay (propagated)
     -0.338    9.815   library setup time
               0.882   slack (MET)

The reader's answer multiplexer selects the head of its four-entry queue and
then one of the immediate answers by field; the select fans out to 32 data bits
through five buffers, which is most of the path.

**func, fast corner, worst hold (+0.077 ns).**

.. code-block:: text

   Startpoint: demod_data[61] (input port clocked by clk_core)
   Endpoint: u_lane0.code_word_0[61]$_DFF_P_
      0.737    0.737   clock network delay at the reference pin
      0.000    0.737 v input external delay
      0.051    0.794 v input76817/X (sg13g2_buf_8)
      0.066    0.860 v u_lane0.code_word_0[61]$_DFF_P_/D
      0.850    0.850   clock network delay (propagated)
     -0.117    0.783   library hold time
               0.077   slack (MET)

The demodulator inputs may change at the mean clock arrival (a minimum input
delay of 0), and this input register is clocked 0.11 ns later than the
reference pin, so only the port buffer and the wire hold the data.

**shift, slow corner, worst setup (+7.864 ns)** ends at ``mac_ready``: the
read pointer's synchronizer output through the port's output buffer against
the tester's 10 ns strobe of the 40 ns cycle. **shift, fast corner, worst
hold (+0.077 ns)** is the same demodulator input path as in ``func``, since
the tester drives those ports with the same 0 ns minimum delay.

Port interfaces, ``func``, worst setup at the slow corner and worst hold at the
fast corner:

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup (ns)
     - Hold (ns)
     - What limits it
   * - demodulator in
     - +2.667 (``demod_data[120]`` to ``u_lane1.code_word_0[56]``)
     - +0.077 (``demod_data[61]``)
     - the port buffer and one repeater carry bit 120 1.5 ns along the west
       edge to lane 1's input register
   * - erasure out
     - +3.743 (``erase_data[34]``)
     - +0.175 (``erase_data[13]``)
     - the output register drives the pin through one buffer, 0.81 ns from
       clock to pin
   * - MAC in
     - +4.537 (``mac_valid`` to ``u_packet_fifo.memory_q[2][28]``)
     - +0.110 (``mac_data[40]``)
     - ``mac_valid`` enables the write of the queue entry, 2.7 ns of decode and
       five fan-out buffers to its 64 bits
   * - MAC out
     - +4.936 (``mac_ready``)
     - +0.420 (``mac_ready``)
     - the full flag compares the write pointer with the synchronized Gray read
       pointer, 2.8 ns from clock to pin
   * - status in
     - +5.238 (``stat_ready`` to ``u_status_fifo.read_gray_q[3]``)
     - +0.268 (``stat_ready`` to ``read_binary_q[0]``)
     - ``stat_ready`` advances the read pointer through its increment and Gray
       encoding, 2.0 ns after the port
   * - status out
     - +4.354 (``stat_data[5]``)
     - +0.457 (``stat_valid``)
     - ``stat_data`` is a 16-entry read multiplexer behind the read pointer,
       3.4 ns from clock to pin; its path from the queue's storage is bounded
       separately by one ``clk_mac`` period (+5.547 ns)

Clock trees
-----------

From ``make clock-report`` on the sign-off's parasitics (mean of early and late
arrival, register clock pins only; ns):

.. code-block:: text

   mode  corner clock        min   mean    max   skew   slew regslew
   func  slow   clk_core   1.614  1.724  1.845  0.231  0.356   0.107
   func  slow   clk_mac    1.638  1.649  1.668  0.030  0.502   0.051
   func  fast   clk_core   0.731  0.776  0.817  0.086  0.253   0.045
   func  fast   clk_mac    0.667  0.674  0.685  0.018  0.182   0.022
   shift slow   clk_core   1.614  1.724  1.845  0.231  0.356   0.107
   shift slow   clk_mac    1.638  1.649  1.668  0.030  0.502   0.051
   shift fast   clk_core   0.731  0.776  0.817  0.086  0.253   0.045
   shift fast   clk_mac    0.667  0.674  0.685  0.018  0.182   0.022

Mutant survivors
----------------

Two mutants of 30 survive, both argued to change no output under the
specification's reset rules:

* ``rtl/bnd_envelope.sv:198``, ``u_lane1.u_env.valid_4`` is never reset. The
  register loads ``valid_3`` at every edge, and ``valid_3`` is held at 0 during
  reset. A reset lasts at least 256 ns with both clocks running, so
  ``valid_4`` is 0 after the first edge of any legal reset, as with its reset.
* ``rtl/bnd_reader.sv:214``, ``header_q`` is loaded while the read queue is
  empty. ``header_q`` reaches the status queue only in the reader's header
  state, and every path into that state loads ``header_q`` at the same edge,
  so the value loaded while idle is never written out.

Not run
-------

The kit's extra DRC rules (left out by the release sign-off above 10,000
cells) and its density rules (the block has no metal fill), the kit's stricter
antenna deck, and any capture-mode test. The IR drop assumes the landing points
given in the integration notes.
