Release 1.4: layouts of both grades
===================================

Release 1.4 adds 196 clock gates to release 1.2's RTL: seven for each channel of each lane
context, one for each entry of both clock-crossing queues and one for each entry of the reader's
request queue. Both grades were laid out again from it with release 1.2's floorplan, pins, macro
rows, power grid and settings, at 8 threads. Figures are from runs ``gated-2`` (layout and
``make signoff-config`` of each grade, 2026-12-26) unless a line names another run; the released
layouts' figures are from run ``release-1.3``.

Flow changes
------------

* The search for each bank's clock tap walks through the clock gates as well as the buffers, and
  takes neither its nearest register nor its tap behind a gate, so a bank's clock never stops
  with one. At 115 MHz every bank hangs on the same tap as in release 1.2; at 133 MHz three banks
  hang one level higher or lower than in release 1.3.
* The tree builder roots the branch behind every gate in the root buffer (``sg13g2_buf_16``) and
  sizes it like the free tree. In run ``gated-1`` that took the clock tree's cell area from
  62,179 to 75,136 um2 at 115 MHz and the whole cell area 15,187 um2 above release 1.2's, though a
  gated branch loads on under one edge in ten. Each buffer behind a gate is now sized down to
  ``sg13g2_buf_4`` once the tree is built (1,420 buffers at 115 MHz, 1,316 at 133 MHz), and the
  design repair that follows restores any slew or load limit.
* In run ``gated-1`` the router closed a Metal1 ring through the output pin of two inverters at
  115 MHz (``Loop net70889 Metal1``), and a reroute of the net alone, or after moving the driver
  by a site, closed it again. The routed repair now takes such a driver to the next drive
  strength, whose pin has another shape, and routes its nets again. In run ``gated-2`` no net
  needed it in either grade.

Cells and area
--------------

=========================  ============  ============  ============  ============
Figure                     1.2           1.4, 115 MHz  1.3           1.4, 133 MHz
=========================  ============  ============  ============  ============
Cells after synthesis      52,937        50,827        52,677        51,000
Synthesized area (um2)     1,157,531     1,144,525     1,153,706     1,144,611
Routed cells               68,625        67,235        69,145        67,275
Cell area (um2)            1,551,615     1,538,003     1,557,804     1,535,897
Clock tree cells           3,201         3,415         3,110         3,233
Clock tree area (um2)      62,179        51,651        63,274        50,433
Clock gates                312           508           312           508
=========================  ============  ============  ============  ============

Cells and area fall in both grades. The gates add 6,045 um2, and the 932 hold multiplexers that
the code and chip positions, stored results and reader entries lost take about 15,000 um2 off
the logic. Cell and area figures count every placed cell but fill and decap.

Clock trees
-----------

``make tree-structure`` gives the buffers and levels from the routed netlist, ``make
clock-report`` the arrivals, skew and slew on the sign-off's parasitics (register arrival,
midway between early and late, ns).

=====================================  ==========  ============  ==========  ============
Figure                                 1.2         1.4, 115 MHz  1.3         1.4, 133 MHz
=====================================  ==========  ============  ==========  ============
Registers behind a gate                8,688       11,436        8,688       11,436
``clk_core`` buffers above the gates   1,307       1,027         1,212       922
``clk_core`` buffers below the gates   1,812       2,271         1,816       2,205
``clk_mac`` buffers above / below      87 / 0      18 / 101      87 / 0      18 / 90
Bank feed buffers                      32          32            30          29
Levels to a free / gated register      9-10 / 8-9  9-10 / 7-9    8-9 / 7-8   9-10 / 7-9
``clk_core`` slow min / mean / max     1.649 /     1.652 /       1.706 /     1.619 /
                                       1.769 /     1.848 /       1.814 /     1.818 /
                                       1.859       2.086         1.916       2.049
``clk_core`` skew, slow / fast         0.210 /     0.434 /       0.210 /     0.430 /
                                       0.134       0.149         0.124       0.161
Worst tree slew, slow                  0.221       0.297         0.201       0.300
Worst register clock slew, slow        0.109       0.192         0.103       0.187
Clock pin slew at typical (sign-off)   69 ps       116 ps        n/a         113 ps
``clk_mac`` slow mean (``clk_core``)   1.708       1.831         1.735       1.783
                                       (1.769)     (1.848)       (1.814)     (1.818)
=====================================  ==========  ============  ==========  ============

The buffers above the gates, which run on every edge, fall by a fifth. Below the gates there are
now only ``sg13g2_buf_4`` and ``sg13g2_buf_2`` (1,974 and 297 at 115 MHz), against 326
``sg13g2_buf_16`` and 431 ``sg13g2_buf_8`` behind the configuration unit's gates before. The
smaller buffers make the gated branches up to 0.2 ns later, so the register arrivals spread twice
as wide. The sign-off's clock slew limit (150 ps at typical) and every timing check still pass.
The ``clk_mac`` root is matched to the ``clk_core`` mean by the tree stage, as before: 0.017 and
0.035 ns apart at the slow corner.

Gate enables
------------

``make gate-slack`` (``scripts/gate_slack.py``) times every gate's enable at its GATE pin against
the gate's own CLK, at both corners in sessions of their own, on the sign-off's parasitics.

===========================  =============  =============  =============  =============
Worst slack (ns)             Setup, slow    Hold, fast     Setup, slow    Hold, fast
                             115 MHz        115 MHz        133 MHz        133 MHz
===========================  =============  =============  =============  =============
All 508 gates                1.594          0.220          0.841          0.232
The 196 new gates            1.903          0.220          1.177          0.232
===========================  =============  =============  =============  =============

The worst new enable at 7.5 ns is lane 1's code position (``u_code_gate``, +1.177 ns). The least
hold is at the envelope gates, on the path from the core reset synchronizer through the reset
term of the enable. No enable had to go back on its hold multiplexer. The worst of all gates stays a slot gate
of the configuration unit (+0.841 ns at 133 MHz).

Banks
-----

``make margins`` in both grades. The lead is the mean register arrival less the bank's clock
arrival.

================================  =================  ==============  =================  ==============
Figure                            1.2                1.4, 115 MHz    1.3                1.4, 133 MHz
================================  =================  ==============  =================  ==============
Bank clock lead, slow             0.661 to 0.864     0.655 to 0.962  0.576 to 0.914     0.715 to 0.910
Lane 0 bank 3 lead, slow / fast   0.661 / 0.307      0.673 / 0.300   0.594 / 0.277      0.715 / 0.316
Worst bank read (setup), slow     +1.693             +1.650          +0.419             +0.549
Lead in that read                 0.454              0.398           0.330              0.491
Worst ``B_DIN`` hold, fast        +0.058             +0.095          +0.054             +0.061
================================  =================  ==============  =================  ==============

The bank read at 7.5 ns gains 0.130 ns. The period less uncertainty, setup and the Liberty access
leaves 15 ps, against 7 ps in release 1.3, so the read would still close with balanced clocks and
most of its slack still comes from the lead. The worst ``B_DIN`` hold is still lane 0 bank 3's, now at ``B_DIN[31]`` at 133 MHz
and ``B_DIN[26]`` at 115 MHz. The register tree's mean depth below that bank's tap rose from 8.55 to
9.14 levels at 133 MHz, so the lead rose by 0.12 ns.

Sign-off figures
----------------

=========================  ==============  ==============
Check (ns unless stated)   115 MHz         133 MHz
=========================  ==============  ==============
func setup, slow           +1.412          +0.316
func hold, fast            +0.076          +0.061
shift hold, fast           +0.076          +0.061
power (mW)                 62.944          72.797
IR drop                    0.21%           0.17%
=========================  ==============  ==============

Both sign-offs passed every check but ``rebuilt`` and ``record``, which compared the new layout
with the release 1.2 and 1.3 views and figures then committed. The views and figures were then
committed, and run ``release-1.4`` passes both. Both configurations also passed every own check:
slot (280/280 pins against release 1.2's abstract, for the built and both committed abstracts),
floorplan (six chains of 2,769 to 2,770 flops, within 10%), TopMetal2, scan shift simulation (19
passed), four-state simulation, hand-off read-back, saturation run, bank read cycle, worst paths,
cell origin, gate slack, power breakdown and unit comparison.

Layout checks of the new GDS
----------------------------

The kit's extra DRC rules and the stricter antenna deck ran on both GDS of runs ``gated-2``, which
run ``release-1.4`` rebuilt with the same final DEFs (records "Extra DRC rules" and "Stricter
antenna deck").

=========================  ==========================  ==========================
Deck                       115 MHz                     133 MHz
=========================  ==========================  ==========================
Extra DRC rules (862)      0 markers, run              0 markers, run
                           ``drc-extra-1.4``, 4,114 s  ``drc-extra-1.4-bnd133``,
                                                       3,865 s
Stricter antenna (31)      0 markers, run              0 markers, run
                           ``antenna-strict-1.4``,     ``antenna-strict-1.4-bnd133``,
                           1,428 s                     1,269 s
=========================  ==========================  ==========================


Pictures: ``doc/layout_1.4.png`` (115 MHz) and ``doc/layout_1.4_bnd133.png`` (133 MHz).
