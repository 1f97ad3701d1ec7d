Power before release 1.4
========================

Release 1.4 lowers the power of both grades by clock gating. Before any RTL change we took the
released layouts' power apart by class and unit, measured how often each register group that can
hold between writes loads at the sign-off workload, and estimated the saving of gating each group.
The estimate puts both grades below their goal with about 2.7 mW to spare, so the RTL change went
ahead as planned, with one addition to the plan: the groups whose input data changes on about four
edges in ten keep their hold multiplexers behind the new gates.

Breakdown
---------

``make power-report`` (``scripts/power_report.py``) reads a sign-off run's per-instance power and
the routed netlist, traces both clock trees from their ports through buffers, delay cells and
gates, and sums the instances by class and by unit. We ran it (run ``power-before-1.4``) on the
sign-off folders of run ``release-1.3``, which signed off release 1.2 (8.695 ns) and release 1.3
(7.5 ns) at the workload (``+test=workload``, typical corner). Each sum equals the sign-off's
``power_mw`` to 0.001%, the clock classes equal its clock power and the flops its sequential
power. The script was seen failing on a table with one truncated line.

=============================  =========  ======  =========  ======
Class                          Cells 1.2  mW 1.2  Cells 1.3  mW 1.3
=============================  =========  ======  =========  ======
Flops behind a clock gate      8,688      1.78    8,688      2.03
Flops on the free clock        7,932      41.84   7,932      48.39
clk_core tree above the gates  1,307      14.82   1,212      16.90
clk_core tree below the gates  1,812      0.08    1,816      0.11
clk_core feeds of the banks    32         0.64    30         0.69
clk_mac tree                   87         0.79    87         0.78
Clock gates                    312        0.54    312        0.63
SRAM macros                    8          5.38    8          6.19
Other buffers and inverters    19,250     4.64    19,941     5.43
Logic, fill and taps           206,184    3.94    206,154    4.63
Total                          245,612    74.46   246,180    85.78
=============================  =========  ======  =========  ======

About four fifths of the power is the clock. The 8,688 flops behind the configuration unit's 312
gates take 0.20 uW each at 115 MHz; 336 flops of that unit are on the free clock. The 7,932 flops
on the free clock take 5.28 uW each, and the ``clk_core`` tree above the gates, which serves them,
takes 1.93 uW for each of its 7,699 sinks.

==============  ===========  ==========  ======  ==================  ======  ==================
Unit            Gated flops  Free flops  mW 1.2  uW a free flop 1.2  mW 1.3  uW a free flop 1.3
==============  ===========  ==========  ======  ==================  ======  ==================
u_lane0.u_ctx   0            948         3.98    4.20                4.61    4.86
u_lane1.u_ctx   0            948         3.99    4.21                4.62    4.88
u_lane0         0            689         4.38    6.36                5.17    7.50
u_lane1         0            689         4.38    6.36                5.09    7.39
u_lane0.u_map   0            735         4.48    6.09                5.20    7.08
u_lane1.u_map   0            735         4.46    6.07                5.17    7.03
u_lane0.u_env   0            245         1.66    6.78                1.95    7.95
u_lane1.u_env   0            245         1.68    6.86                1.96    8.00
u_lane0.u_res   0            202         1.48    7.32                1.69    8.37
u_lane1.u_res   0            202         1.47    7.27                1.70    8.40
u_output_queue  0            471         2.22    4.72                2.55    5.42
u_formatter     0            216         1.42    6.55                1.65    7.65
u_judge         0            126         0.80    6.37                0.95    7.55
u_reader        0            180         0.80    4.44                0.93    5.17
u_packet_fifo   0            536         1.37    2.55                1.38    2.57
u_status_fifo   0            296         1.27    4.30                1.46    4.94
u_config        8,688        460         3.74    4.26                4.30    4.93
==============  ===========  ==========  ======  ==================  ======  ==================

Enable activity
---------------

``make enable-activity`` runs the testbench's workload on release 1.2's RTL (taken from its
commit) with ``tests/activity/enable_probe.sv`` bound into the lane contexts, both clock-crossing
queues and the reader. For each group that holds between writes it counts the edges on which the
group loads and the bit changes at its input data, as a flop without a hold multiplexer would see
them at D. The workload ran 12,835 ``clk_core`` edges at 8.695 ns and 12,862 at 7.5 ns, and passed.

* A lane context's field group of one channel loads on 8.0% of the edges (code position, chip
  position, window sum, envelope), 2.0% (unused margin), 6.0% (active margin) or 0.06% (stored
  results).
* A packet queue entry loads on 3.7% of the ``clk_mac`` edges, a status queue entry on 2.3% and a
  reader queue entry on 3.1% of the ``clk_core`` edges.
* The margin and window buses change on 0.42 and 0.36 of the edges for each bit, the packet
  queue's write data on 0.47. The code and chip position buses change on 0.01 to 0.39, depending on
  the lane.

The lane pipelines, maps, envelope and residual units, judge and formatter have no enables: they
load on every edge, so gating them gains nothing at this workload.

Estimate
--------

``make power-estimate`` (``scripts/power_estimate.py``) sets those shares against the breakdown.
For each group it takes the unit's mean power of a free flop. A gated flop keeps that power on the
edges it loads. Where the hold multiplexer is removed, its D pin also sees the input bus, at
0.043 pJ a transition, the figure of the gated configuration flops in the same run. The tree above
the gates loses the flops that are gated and gains one sink a gate, at the run's power a sink, and
each gate costs the 1.74 uW (2.02 uW at 7.5 ns) of the existing ones. The script fails on a
missing or unparsed line, and was seen failing on a log with ten of its seventeen groups.

=============  =============  =====  =====  ===========  =========  ========  ===============  ================  ===============
Unit           Group          Gates  Flops  Loads        Data       Hold mux  Saving 1.2 (mW)  Other choice 1.2  Saving 1.3 (mW)
=============  =============  =====  =====  ===========  =========  ========  ===============  ================  ===============
u_laneN.u_ctx  code           24     384    0.080/0.080  0.01/0.21  removed   1.88             2.08              2.16
u_laneN.u_ctx  unused margin  24     336    0.020/0.020  0.42/0.42  kept      1.93             1.25              2.22
u_laneN.u_ctx  active margin  24     336    0.060/0.060  0.42/0.42  kept      1.85             1.20              2.13
u_laneN.u_ctx  chip           24     192    0.080/0.080  0.02/0.39  removed   0.82             1.00              0.94
u_laneN.u_ctx  window         24     384    0.080/0.080  0.36/0.37  kept      2.08             1.44              2.40
u_laneN.u_ctx  envelope       24     24     0.080/0.080  0.23/0.25  removed   0.02             0.05              0.03
u_laneN.u_ctx  results        24     240    0.001/0.001  0.07/0.12  removed   1.27             1.38              1.46
u_packet_fifo  entries        8      512    0.037        0.47       kept      1.95             1.33              1.95
u_status_fifo  entries        16     256    0.023        0.12       kept      1.50             1.36              1.72
u_reader       queue entries  4      92     0.031        0.10       removed   0.51             0.55              0.59
Total                         196    2756                                     13.80                              15.61
=============  =============  =====  =====  ===========  =========  ========  ===============  ================  ===============

"Loads" and "Data" give lane 0 and lane 1 where the group is in both lanes. "Other choice" is the
saving with the hold multiplexer treated the other way. Keeping the multiplexer is worth 0.6 to
0.7 mW in each margin and window group and 0.6 mW in the packet queue, so those keep it; the
status queue shares the packet queue's module. Removing it from the code and chip positions,
results and reader entries costs 0.5 mW in all and takes about 1,000 multiplexers off the area,
which may only fall.

=================  ========  ======  ======  ========  ========
Grade              Released  Saving  Flops   Tree      Estimate
=================  ========  ======  ======  ========  ========
115 MHz (1.2)      74.46     13.80   9.70    4.44      60.65
133 MHz (1.3)      85.78     15.61   11.03   4.96      70.17
=================  ========  ======  ======  ========  ========

Gates cost 0.33 and 0.39 mW of those savings. The goals are 63.3 and 72.9 mW. The tree term is the
least certain, since it assumes the tree above the gates scales with its sink count; without it
the estimate would be 65.10 and 75.13 mW, above both goals. That is why the layout stage judges
the trees around the new gates before routing.
