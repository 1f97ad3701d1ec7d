Power after release 1.4
=======================

Both grades of release 1.4 meet their power goal at the sign-off workload and corner: 62.94 mW at
115 MHz (goal 63.3 mW, release 1.2 74.46 mW, 15.5% less) and 72.80 mW at 133 MHz (goal 72.9 mW,
release 1.3 85.78 mW, 15.1% less). The figures are the sign-off's ``power_mw`` of runs
``gated-2`` (``make signoff-config``, both grades, the layouts that the release commits) and are
equal in run ``release-1.4``, the clean-clone sign-off. The breakdown is ``make power-report`` on
each run's sign-off folder, set beside the breakdown of record "Power before release 1.4".

By class
--------

=============================  =====  ============  ======  =====  ============  ======
Class (mW)                     1.2    1.4, 115 MHz  Change  1.3    1.4, 133 MHz  Change
=============================  =====  ============  ======  =====  ============  ======
Flops behind a clock gate      1.78   3.14          +1.37   2.03   3.60          +1.57
Flops on the free clock        41.84  31.17         -10.67  48.39  36.24         -12.15
clk_core tree above the gates  14.82  12.74         -2.08   16.90  14.61         -2.29
clk_core tree below the gates  0.08   0.29          +0.21   0.11   0.35          +0.24
clk_core feeds of the banks    0.64   0.63          -0.00   0.69   0.66          -0.03
clk_mac tree above the gates   0.79   0.15          -0.64   0.78   0.16          -0.62
clk_mac tree below the gates   0.00   0.02          +0.02   0.00   0.02          +0.02
Clock gates                    0.54   0.98          +0.44   0.63   1.13          +0.50
SRAM macros                    5.38   5.38          -0.00   6.19   6.19          -0.00
Other buffers and inverters    4.64   4.63          -0.01   5.43   5.35          -0.07
Logic, fill and taps           3.94   3.81          -0.13   4.63   4.47          -0.17
Total                          74.46  62.94         -11.51  85.78  72.80         -12.98
=============================  =====  ============  ======  =====  ============  ======

The flops behind the new gates lose 10.7 and 12.2 mW. The ``clk_core`` tree above the gates loses
2.1 and 2.3 mW, and the ``clk_mac`` tree 0.6 mW, since 504 of its 545 registers are now behind the
packet queue's eight gates. The new gates and the trees below all gates cost 0.7 mW. The share of
flops behind a gate rises from 52.3% (8,688 of 16,620) to 68.8% (11,436).

By unit
-------

=============  ======  ============  ===========  ======  ============  ===========
Unit           1.2 mW  1.4 mW (115)  Gated (115)  1.3 mW  1.4 mW (133)  Gated (133)
=============  ======  ============  ===========  ======  ============  ===========
u_lane0.u_ctx  3.98    0.42          948/948      4.61    0.48          948/948
u_lane1.u_ctx  3.99    0.75          948/948      4.62    0.88          948/948
u_packet_fifo  1.37    0.19          504/536      1.38    0.21          504/536
u_status_fifo  1.27    0.20          256/296      1.46    0.22          256/296
u_reader       0.80    0.49          92/180       0.93    0.55          92/180
u_config       3.74    3.73          8,688/9,148  4.30    4.31          8,688/9,148
=============  ======  ============  ===========  ======  ============  ===========

The lane contexts now take 0.4 to 0.9 mW against 4.0 to 4.6 mW. Lane 1's context takes more than
lane 0's, because its code and chip position buses change on about 0.2 and 0.4 of the edges and
those groups lost their hold multiplexers, as the estimate foresaw. The reader keeps its answer
registers and counters on the free clock (design review, PR-2), so only its request queue is gated.

Against the estimate
--------------------

=================  ==================  ================  ==================  ================
Saving (mW)        Estimate, 115 MHz   Result, 115 MHz   Estimate, 133 MHz   Result, 133 MHz
=================  ==================  ================  ==================  ================
Flops              9.70                9.30              11.03               10.57
Clock trees        4.44                2.49              4.96                2.64
Gates              -0.33               -0.44             -0.39               -0.50
Other              n/a                 0.15              n/a                 0.27
Total              13.80               11.51             15.61               12.98
Power              60.65               62.94             70.17               72.80
=================  ==================  ================  ==================  ================

The flops came within 5% of the estimate. The trees saved about half of what the estimate gave
them: it scaled the tree above the gates with its sink count, but the upper levels span the die
whatever the count, and of the 300 fewer buffers above the gates most were leaf buffers of 8 sinks
or fewer. The estimate named that term as the least certain one. What remains is 0.36 mW below the
goal at 115 MHz and 0.10 mW at 133 MHz. Both runs are repeatable at 8 threads (the same DEF checksum
in runs ``gated-2`` and ``release-1.4``), so the margin does not move between runs of the same
commit, but any later change of the layout must be judged against it.

Attempts
--------

* Run ``gated-1``: the gated RTL with the flow unchanged but for the tap search. 63.14 mW at
  115 MHz (the 133 MHz grade was not signed off), but the cell area rose by 15,187 um2 at 115 MHz,
  since the tree builder rooted every gated branch in a ``sg13g2_buf_16``.
* Run ``gated-2``: every buffer behind a gate sized down to ``sg13g2_buf_4`` after the tree is
  built. 62.94 and 72.80 mW, and the area falls in both grades. This is the release.

Not covered
-----------

The power is the sign-off's, at its workload (full load, 24 channels) and typical corner, from a
run without cell delays, so glitch power is left out. At lighter load the pipelines, maps and
envelope units would also hold, and their gating was not tried, since it gains nothing at the
workload that the goal is set at.
