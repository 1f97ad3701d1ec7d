Timing margins of the 133 MHz grade
===================================

The grade runs ``clk_core`` at 7.5 ns on release 1.2's RTL, floorplan and flow settings (record
"The 133 MHz grade: layout of the release 1.2 RTL"). Its sign-off passes with 0.178 ns of setup
slack at the slow corner and 0.054 ns of hold slack at the fast corner. This note reads the
margins behind those two numbers on the routed layout and compares them with release 1.2 at
8.695 ns.

Method
------

``scripts/margins.py`` starts two OpenROAD sessions of ``scripts/margins.tcl``, one for each corner, on
the final DEF with the sign-off's extracted parasitics and the ``func`` constraints. Each session
loads one corner only. The constraints set the 5% late and 5% early derates and the clock
uncertainty (0.26 ns setup, 0.05 ns hold), and the session reads the derates back from the timer
into the report. The bank lead is the mean ``clk_core`` arrival over the 16,075 register clock
pins less the arrival at the bank's ``B_CLK``, both midway between early and late, as in
``scripts/clock_report.py``. Every detailed path is kept as an expanded report beside the text
report.

Runs ``margins-1.2`` and ``margins-bnd133`` were made by ``make margins-grades``, which runs
``make margins`` on release 1.2's build and then on the grade's, with the grade's figures set beside
release 1.2's. Each took about 45 s a corner, with both corners side by side, and passed. The reports
are ``build/margins/margins.txt`` and ``build/bnd133/margins/margins.txt``, with the detailed paths
under ``paths/``. ``make signoff`` runs ``make margins`` for each grade among its own checks.

Both runs agree with their sign-off: run ``margins-bnd133`` finds 0.0538 ns of hold and 0.1776 ns
of setup over 53,058 setup endpoints, as the sign-off's timing facts do, and run ``margins-1.2``
finds 0.058 ns and 1.026 ns. The loop and bank read figures of run ``margins-bnd133`` equal those
that ``make CONFIG=bnd133 worst-paths`` gave in the grade's record.

Hold at the bank inputs
-----------------------

The banks' write port (``B_*``) and read address (``A_*``) are launched by flops clocked after
the bank, so their hold needs the data path to outlast the bank's clock lead and its 0.33 to
0.38 ns library hold at the fast corner. The tied inputs (BIST, masks, ``A_DIN``, ``A_WEN``,
``B_REN``, ``*_DLY``) have no path. Worst hold slack at the fast corner in ns, run
``margins-bnd133`` against run ``margins-1.2``:

.. list-table::
   :header-rows: 1

   * - Bank
     - ``B_DIN``
     - ``B_ADDR``
     - ``A_ADDR``
     - ``B_DIN`` in 1.2
     - Lead slow / fast
     - Lead slow / fast in 1.2
   * - lane 0, bank 0
     - 0.065
     - 0.110
     - 0.185
     - 0.098
     - 0.576 / 0.237
     - 0.681 / 0.323
   * - lane 0, bank 1
     - 0.097
     - 0.109
     - 0.122
     - 0.105
     - 0.724 / 0.332
     - 0.858 / 0.393
   * - lane 0, bank 2
     - 0.105
     - 0.098
     - 0.144
     - 0.071
     - 0.785 / 0.359
     - 0.852 / 0.387
   * - lane 0, bank 3
     - 0.054
     - 0.070
     - 0.266
     - 0.058
     - 0.594 / 0.277
     - 0.661 / 0.307
   * - lane 1, bank 0
     - 0.125
     - 0.131
     - 0.346
     - 0.100
     - 0.837 / 0.410
     - 0.802 / 0.375
   * - lane 1, bank 1
     - 0.093
     - 0.142
     - 0.214
     - 0.120
     - 0.782 / 0.356
     - 0.855 / 0.403
   * - lane 1, bank 2
     - 0.131
     - 0.155
     - 0.274
     - 0.130
     - 0.914 / 0.440
     - 0.863 / 0.405
   * - lane 1, bank 3
     - 0.110
     - 0.170
     - 0.318
     - 0.107
     - 0.873 / 0.423
     - 0.861 / 0.397

``A_MEN``, ``A_REN``, ``B_MEN`` and ``B_WEN`` keep 0.38 ns or more at every bank. The register
mean is 1.814 ns slow and 0.817 ns fast in run ``margins-bnd133``, against 1.769 and 0.786 ns in
run ``margins-1.2``. Every bank of lane 0 and bank 1 of lane 1 lost lead, the other three
gained some.

The worst input is ``u_lane0.u_map.u_bank3.u_macro/B_DIN[24]`` (lane 0, bank 3), in both
layouts. Its path at the fast corner, in ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade (run ``margins-bnd133``)
     - Release 1.2 (run ``margins-1.2``)
   * - Launch register
     - ``u_lane0.u_map.u_bank3.write_data_q[24]$_SDFF_PP0_``
     - the same
   * - Launch clock at its ``CLK`` (early)
     - 0.7449
     - 0.6944
   * - Clock to Q
     - 0.1572
     - 0.1665
   * - Q to ``B_DIN[24]`` (one ``sg13g2_buf_1``)
     - 0.0833
     - 0.0807
   * - Data delay from the launch clock
     - 0.2405
     - 0.2472
   * - Capture clock at ``B_CLK`` (late)
     - 0.5675
     - 0.5027
   * - Uncertainty
     - 0.0500
     - 0.0500
   * - Pessimism removed
     - 0.0251
     - 0.0190
   * - Library hold
     - 0.3392
     - 0.3496
   * - Slack
     - 0.0538
     - 0.0582

Lane 0, bank 3 keeps nearly release 1.2's hold, although its lead is 0.030 ns smaller at the fast
corner, because its launch flop is clocked 0.050 ns later as well.

Why the lead of lane 0, bank 3 is smaller
-----------------------------------------

The bank hangs on the same tap in both layouts, ``clknet_1_0_0_clk_core``, through the same
chain that the clock tree stage builds: the tap buffer, a ``sg13g2_buf_16`` feed beside it, two
``sg13g2_buf_8`` repeaters and the ``sg13g2_buf_8`` beside the bank, six cells from the port.
``clkbuf_1_0_0_clk_core`` is the only buffer on ``clknet_0_clk_core`` apart from bank feeds, so
every register of ``clk_core`` also passes the tap. Late arrivals at the fast corner in ns:

.. list-table::
   :header-rows: 1

   * - Driver
     - Cell
     - Grade: place (um), net (um, loads), arrival
     - Release 1.2: place (um), net (um, loads), arrival
   * - ``clk_core`` port
     - port
     - (1462, 1674), 192 um, 3
     - (1462, 1674), 74 um, 3
   * - ``clkbuf_0_clk_core``
     - ``sg13g2_buf_16``
     - (1466, 1523), 1,075 um, 2, 0.111
     - (1471, 1644), 723 um, 3, 0.104
   * - ``clkbuf_1_0_0_clk_core`` (tap)
     - ``sg13g2_buf_16``
     - (1659, 669), 1,689 um, 7, 0.264
     - (1447, 945), 1,376 um, 6, 0.199
   * - ``..._clock_feed``
     - ``sg13g2_buf_16``
     - (1665, 662), 574 um, 1, 0.351
     - (1446, 930), 569 um, 1, 0.292
   * - ``..._clock_repeater_1``
     - ``sg13g2_buf_8``
     - (1978, 922), 562 um, 1, 0.423
     - (1835, 1108), 538 um, 1, 0.363
   * - ``..._clock_repeater_2``
     - ``sg13g2_buf_8``
     - (2281, 1176), 561 um, 1, 0.502
     - (2205, 1270), 545 um, 1, 0.438
   * - ``..._clock_buffer``
     - ``sg13g2_buf_8``
     - (2590, 1429), 46 um, 2, 0.566
     - (2594, 1429), 52 um, 2, 0.501

The top of the tree is slower in the grade. ``clkbuf_0_clk_core`` sits about 150 um from the
pin instead of 40 um, and the tap buffer sits 855 um below and 190 um beside it at the end of 1,075 um
of wire (723 um in release 1.2), driving 1,689 um to three level-2 buffers and four bank feeds
(1,376 um to two and four). The tap's output arrives 0.101 ns later at the slow corner and
0.061 ns later at the fast corner (midway arrivals). That delay is common to the registers and the bank, so it does not
change the lead.

The lead changes below the tap. Split there (midway arrivals, ns):

.. list-table::
   :header-rows: 1

   * - Run, corner
     - Tap
     - Registers below the tap
     - Bank below the tap
     - Lead
     - Register levels (mean, range)
   * - ``margins-bnd133``, slow
     - 0.552
     - 1.262
     - 0.668
     - 0.594
     - 8.55 (8 to 9)
   * - ``margins-1.2``, slow
     - 0.451
     - 1.318
     - 0.657
     - 0.661
     - 9.02 (9 to 10)
   * - ``margins-bnd133``, fast
     - 0.251
     - 0.566
     - 0.289
     - 0.277
     - 8.55 (8 to 9)
   * - ``margins-1.2``, fast
     - 0.190
     - 0.596
     - 0.289
     - 0.307
     - 9.02 (9 to 10)

The bank's branch below the tap is the same 1,700 um chain of four cells in both layouts and
takes as long (0.289 ns fast, 0.668 against 0.657 ns slow). The registers' subtrees below the tap
are half a level shallower on average in the grade (8.55 cells from the port, clock gates
included, against 9.02), and the registers arrive 0.056 ns (slow) and 0.030 ns (fast) sooner
after the tap. The lead is the difference of the two, so it falls by 0.067 and 0.030 ns. The tree
builder places and sizes the register tree afresh for each layout, while the bank's feed chain is
fixed by the tap level and its distance, so the lead of a bank on a tap this high follows the
depth of the register tree. The clock tree stage's log shows the same on placement parasitics:
it hung the bank 0.326 ns after its target (1.204 against 0.878 ns), against 0.251 ns in release
1.2 (1.061 against 0.811 ns).

Setup endpoints at the slow corner
----------------------------------

Run ``margins-bnd133``, one path an endpoint, the 20 worst. The class comes from the instance
names of the endpoint's worst path: bank read starts at a ``u_macro``, the map and context loops
have both ends in a lane's ``u_map`` or ``u_ctx``, output queue and reader have an end in
``u_output_queue`` or ``u_reader``, crossings start and end on different clocks or in a
synchronizer (``u_reset_*``, ``*_sync``), and ports start or end at a port.

=====  ========  ============  ===============================================  =====================================================
Rank   Slack     Class         Start                                            End
=====  ========  ============  ===============================================  =====================================================
1      0.178     other         ``u_lane0.lookup_channel[1]$_DFF_P_/Q``          ``u_lane0.burst_tag_2[3]$_DFF_P_/D``
2      0.199     other         ``u_lane0.lookup_channel[1]$_DFF_P_/Q``          ``u_lane0.burst_tag_2[5]$_DFF_P_/D``
3      0.353     other         ``u_lane0.lookup_channel[1]$_DFF_P_/Q``          ``u_lane0.burst_modulation_2[2]$_DFF_P_/D``
4      0.354     other         ``u_lane0.lookup_channel[1]$_DFF_P_/Q``          ``u_lane0.burst_tag_2[6]$_DFF_P_/D``
5      0.390     reader        ``u_reader.head_q[0]$_DFF_PN0_/Q``               ``u_reader.data_q[31]$_DFFE_PN0P_/D``
6      0.397     reader        ``u_lane0.code_word_0[62]$_DFF_P_/Q``            ``u_reader.header_q[7]$_DFFE_PN0P_/D``
7      0.401     other         ``u_lane0.lookup_channel[1]$_DFF_P_/Q``          ``u_lane0.burst_tag_2[0]$_DFF_P_/D``
8      0.406     reader        ``u_reader.head_q[0]$_DFF_PN0_/Q``               ``u_reader.data_q[17]$_DFFE_PN0P_/D``
9      0.419     bank read     ``u_lane0.u_map.u_bank0.u_macro/A_DOUT[6]``      ``u_lane0.u_map.u_bank0.read_data[6]$_DFF_P_/D``
10     0.435     bank read     ``u_lane0.u_map.u_bank3.u_macro/A_DOUT[22]``     ``u_lane0.u_map.u_bank3.read_data[22]$_DFF_P_/D``
11     0.435     bank read     ``u_lane0.u_map.u_bank0.u_macro/A_DOUT[16]``     ``u_lane0.u_map.u_bank0.read_data[16]$_DFF_P_/D``
12     0.437     bank read     ``u_lane0.u_map.u_bank3.u_macro/A_DOUT[21]``     ``u_lane0.u_map.u_bank3.read_data[21]$_DFF_P_/D``
13     0.438     bank read     ``u_lane0.u_map.u_bank3.u_macro/A_DOUT[20]``     ``u_lane0.u_map.u_bank3.read_data[20]$_DFF_P_/D``
14     0.439     bank read     ``u_lane0.u_map.u_bank3.u_macro/A_DOUT[23]``     ``u_lane0.u_map.u_bank3.read_data[23]$_DFF_P_/D``
15     0.439     bank read     ``u_lane0.u_map.u_bank3.u_macro/A_DOUT[19]``     ``u_lane0.u_map.u_bank3.read_data[19]$_DFF_P_/D``
16     0.442     bank read     ``u_lane0.u_map.u_bank3.u_macro/A_DOUT[30]``     ``u_lane0.u_map.u_bank3.read_data[30]$_DFF_P_/D``
17     0.442     bank read     ``u_lane0.u_map.u_bank3.u_macro/A_DOUT[31]``     ``u_lane0.u_map.u_bank3.read_data[31]$_DFF_P_/D``
18     0.443     bank read     ``u_lane0.u_map.u_bank3.u_macro/A_DOUT[28]``     ``u_lane0.u_map.u_bank3.read_data[28]$_DFF_P_/D``
19     0.444     bank read     ``u_lane0.u_map.u_bank3.u_macro/A_DOUT[26]``     ``u_lane0.u_map.u_bank3.read_data[26]$_DFF_P_/D``
20     0.444     bank read     ``u_lane0.u_map.u_bank3.u_macro/A_DOUT[24]``     ``u_lane0.u_map.u_bank3.read_data[24]$_DFF_P_/D``
=====  ========  ============  ===============================================  =====================================================

By class over every endpoint (slack in ns):

.. list-table::
   :header-rows: 1

   * - Class
     - In the worst 20
     - Endpoints
     - Worst slack, grade
     - Worst slack, 1.2
   * - other
     - 5
     - 26,636
     - 0.178 (``u_lane0.burst_tag_2[3]``)
     - 1.026
   * - reader
     - 3
     - 417
     - 0.390 (``u_reader.data_q[31]``)
     - 1.141
   * - bank read
     - 12
     - 256
     - 0.419 (``u_lane0.u_map.u_bank0.read_data[6]``)
     - 1.693
   * - output queue
     - 0
     - 987
     - 0.574 (``u_output_queue.entry_q[0][40]``)
     - 1.132
   * - crossings
     - 0
     - 19,775
     - 0.617 (``u_config.product_unused_prod_q[11]``, reset recovery)
     - 1.998
   * - map loop
     - 0
     - 2,530
     - 0.930 (``u_lane0.u_map.word[13]``)
     - 1.268
   * - ports
     - 0
     - 753
     - 1.534 (``u_packet_fifo.memory_q[7][62]``)
     - 2.827
   * - context loop
     - 0
     - 1,704
     - 6.180 (a scan input of ``u_lane0.u_ctx``)
     - 7.320

The crossings count every recovery check from the reset synchronizers. The context loop class is
nearly empty of functional paths, since the worst path into the stored margins starts at the
lane's select register outside ``u_ctx`` and falls under other (next section).

One-cycle loops
---------------

The design review (SR-3) budgets a one-cycle loop at 7.5 - 0.26 (setup uncertainty) - 0.32 (scan
flop setup) - 0.44 (clock to Q) = 6.48 ns of derated data delay, or 6.17 ns before the 5% derate,
less local skew where a loop spans several registers. The data delay below runs from the launch
register's Q to the capture register's D. The ``u_ctx`` to ``u_ctx`` and ``word`` to ``word``
selections are those of ``make worst-paths``. The write into the same registers also starts at
the select registers ahead of them, so we list that path too. Run ``margins-bnd133``, slow corner,
in ns (skew is the capture clock less the launch clock):

.. list-table::
   :header-rows: 1

   * - Loop, worst path
     - Clock to Q
     - Data delay
     - Spare on 6.48
     - Skew
     - Pessimism removed
     - Setup
     - Slack
     - Slack in 1.2
   * - context, ``u_lane1.u_ctx.active_margin_stored[10][2]`` to ``[7][3]``
     - 0.483
     - 5.054
     - 1.425
     - -0.215
     - 0.099
     - 0.335
     - 1.252
     - 1.773
   * - context, ``u_lane1.active_select_5[0]`` to ``u_lane1.u_ctx.active_margin_stored[7][6]``
     - 0.405
     - 5.585
     - 0.895
     - -0.148
     - 0.099
     - 0.320
     - 0.881
     - 1.298
   * - map, ``u_lane0.u_map.word[9]`` to ``word[13]``
     - 0.480
     - 4.948
     - 1.532
     - -0.182
     - 0.157
     - 0.364
     - 1.423
     - 1.915
   * - map, ``u_lane0.u_map.near_match`` to ``word[13]``
     - 0.562
     - 5.260
     - 1.220
     - -0.179
     - 0.055
     - 0.364
     - 0.930
     - 1.268
   * - map select, ``u_lane0.u_map.key[4][2]`` to ``far_word[13]``
     - 0.425
     - 4.560
     - 1.920
     - -0.225
     - 0.055
     - 0.333
     - 1.752
     - 2.796

Every loop keeps at least 0.88 ns. The capture clocks of all five arrive 0.15 to 0.23 ns before
the launch clocks, and the clock to Q (up to 0.562 ns, from ``near_match``) and setup (up to
0.364 ns) exceed the budget's allowances on some paths, so the slack falls 0.01 to 0.29 ns below
the spare on 6.48 ns. The budget should be read with that local skew taken off. In release 1.2
the write into the stored margins took 6.447 ns, which the grade's flow brought down to 5.585 ns.

Bank read
---------

The kit datasheet of ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (section Timing Characteristics) gives
6.62 ns clock to data out at 1.08 V and 125 C, 6.951 ns with the late derate. The worst read of
run ``margins-bnd133`` is bank 0 of lane 0, at the slow corner, in ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade (run ``margins-bnd133``)
     - Release 1.2, same bank (run ``margins-1.2``)
   * - Path
     - ``A_DOUT[6]`` to ``read_data[6]``
     - ``A_DOUT[30]`` to ``read_data[30]``
   * - Clock at ``A_CLK`` (late)
     - 1.300
     - 1.143
   * - Clock to ``A_DOUT``, Liberty, derated
     - 6.910 (6.581 before derate)
     - 6.912
   * - ``A_DOUT`` to the register's D
     - 0.000
     - 0.000
   * - Capture register clock (early)
     - 1.630
     - 1.597
   * - Uncertainty
     - 0.260
     - 0.260
   * - Pessimism removed
     - 0.083
     - 0.045
   * - Library setup
     - 0.323
     - 0.322
   * - Slack
     - 0.419
     - 1.700

The Liberty view at the layout's load and clock slew gives 0.04 ns less than the datasheet
figure, so with the datasheet's 6.951 ns the spare would be 0.378 ns. Of the 0.419 ns, the bank's
clock lead on its capture register gives 0.330 ns and the removed pessimism 0.083 ns. The period
less uncertainty, setup and the Liberty access leaves 0.007 ns, so with balanced clocks the read
would close by 7 ps (the design review, SR-2, counts 7.49 ns), and nearly all of its slack comes
from the bank being clocked ahead of ``read_data``. The other banks keep 0.435 (lane 0, bank 3) to
0.724 ns, against 1.693 to 1.979 ns in release 1.2. The macro cycle check, which compares the
slowest clock to ``A_DOUT`` with the period less uncertainty and leaves the setup and the lead
out, keeps 0.327 ns (record "Macro cycle check").

Checks
------

The script fails with ``margins: FAIL`` and exit status 1 on a missing input (including each file
of the kit lists), a session that ends badly or runs past its time-out, an error in a session's
log, an unparsed line of its records or endpoints, an empty selection (no bank, no path for a
group, no endpoint), a missing figure of the compared run, and any slack below zero or loop over
its budget. Two of these were seen::

    margins: FAIL missing input: .../absent.spef

    margins: FAIL fast: the session ended with 1, see .../fail-session/fast.log
        [ERROR STA-1670] .../parasitics/slow_1p08V_125C.log line 1, syntax error

Not covered: the typical corner, shift mode, hold at the slow corner, and the bank inputs in
release 1.2 beyond the table above. The unparsed-line and empty-selection failures were not shown
on a bad input. The datasheet gives no load or clock slew for its figure, so the comparison with
the Liberty delay is indicative. The class table takes one path an endpoint, so a class holds an
endpoint only when its worst path lies wholly in that class.
