Release 1.5: spare cells
========================

Release 1.5 adds 85 clusters of spare cells to the routed layouts of both grades of release 1.4,
so that a later change of function can be made in the metal and via layers alone. No RTL changes.
Figures are from run ``spares-1`` (the spare stage on each grade's routed database, then ``make
signoff-config`` of each grade at 8 threads, 2026-12-26) unless a line names another run; release
1.4's are from runs ``gated-2`` and ``release-1.4``.

The spare stage
---------------

``flow/spares.tcl`` (settings in ``flow/settings/spares.tcl``) runs between the routed repair and
fill, on the routed database ``5_2_eco``, and writes ``5_3_spares``, from which fill starts as
before. It finds by query:

* the band, as the stack of rows that span the whole core: 2,972.64 x 1,190.70 um, y from 241.92
  to 1,432.62 um, halos of 10.81 um to the macro rows (the rows' edges round the 10 um halo up);
* the north pin gap, as the widest space between neighbouring north macros;
* the pin buffers, as the one cell on a port's net within 25 um of its pin (210 in both grades);
* the bank clock feeds, by walking back from each macro's clock pins through single-load
  buffers to the tap (32 cells at 115 MHz, 29 at 133 MHz).

Grid points lie on 8 rows 166.67 um apart and 9 columns 321.40 um apart (specification, section
"Spare cells"), with one more in the pin gap. A point closer than 20 um to a pin buffer or a feed
cell moves along its row; none had to in either grade. Each cluster's cells, widest first, take
the free sites nearest the point, on the site grid and in the orientation of their row; no other
cell is moved or locked, since none is touched. The first tries (run ``spares-trial``, 115 MHz) legalized
the clusters with the detailed placer around locked cells instead, which spread them up to 75 um from their point
(``DPL-9537``, 18 cells moved over 12 rows) because a 16.8 um flop found no gap nearer; with the site
search no cluster spans more than 70 um in x or 57 um in y. In the same run a grid without clusters at the
ends of the shifted rows left pin buffers on the band's west and east edges 208 um from a cluster, so the shifted rows
carry a cluster at each end (84 on the grid, against 76 without).

Each cluster's 47 inputs, in order along the rows, go eight at a time to the nearest of its six
ties. The stage then routes the 510 new tie nets: global route incrementally, then the detailed
router on the whole database, which also moved the wires of the neighbours that a spare now
covers (1,127 nets routed again at 115 MHz, 1,083 at 133 MHz, sign-off's ``nets_rerouted``). At
133 MHz the router closed a small ring on ``spare_r2_c6_tielo1_net`` twice; the stage takes such a
net's wire out and routes it again, up to two rounds, and it was clean after the second. Both
grades end with 0 router violations, 0 wiring faults and 0 antenna violations, and fill follows
as before.

Release 1.4 kept
----------------

* ``[frozen]`` in each grade's configuration: start ``5_2_eco.def``, placement, clock tree, pins,
  pin order, outline and logic kept, ``spare_*`` excepted. Passed 7 of 7 in both grades: 2,125
  cells added, 0 removed, 0 resized, 0 moved.
* ``make spare-start-check``: the start's checksum is release 1.4's routed database (``7074a3b4...``
  at 115 MHz, ``38f65e47...`` at 133 MHz, now in ``runs/release-1.4-def.sha256``), and the
  finishing stage run on it without spares gives release 1.4's final DEFs (``68b80a1c...`` and
  ``f441d8e9...``). It was seen failing on a checksum file with one wrong digit.
* Run ``releases-1.5`` rebuilt release 1.4 from commit 5487ed6: its ``5_2_eco.def`` and final DEF
  at 115 MHz are the checksums above (record "Released layouts rebuilt").

Before and after
----------------

=================================  ==============  ==============  ==============  ==============
Figure                             1.4, 115 MHz    1.5, 115 MHz    1.4, 133 MHz    1.5, 133 MHz
=================================  ==============  ==============  ==============  ==============
Design cells                       67,235          67,235          67,275          67,275
Design cell area (um2)             1,538,003       1,538,003       1,535,897       1,535,897
Spares and ties                    none            2,125           none            2,125
Spare and tie area (um2)           none            30,382          none            30,382
Placed cells, sign-off             67,235          69,360          67,275          69,400
Cell area, sign-off (um2)          1,538,003       1,568,386       1,535,897       1,566,279
Wire length (um)                   5,088,960       5,106,308       5,080,640       5,097,570
Power (mW)                         62.944          62.956          72.797          72.808
Setup, slow (ns)                   +1.412          +1.410          +0.316          +0.315
Hold, slow / fast (ns)             +0.174 /        +0.174 /        +0.114 /        +0.114 /
                                   +0.076          +0.076          +0.061          +0.061
Gate enables, setup / hold (ns)    1.594 /         1.590 /         0.841 /         0.841 /
                                   0.220           0.220           0.232           0.232
Bank clock lead, slow (ns)         0.655 to        0.655 to        0.715 to        0.715 to
                                   0.962           0.962           0.910           0.910
Lane 0 bank 3 lead, slow / fast    0.673 / 0.300   0.673 / 0.300   0.715 / 0.316   0.715 / 0.316
Worst bank read, slow (ns)         +1.650          +1.650          +0.549          +0.549
Worst ``B_DIN`` hold, fast (ns)    +0.095          +0.095          +0.061          +0.061
``clk_core`` mean, slow / fast     1.848 / 0.806   1.848 / 0.806   1.818 / 0.793   1.818 / 0.793
``clk_core`` skew, slow            0.434           0.433           0.430           0.432
Slowest bank read, derated         6.924           6.928           6.921           6.921
Static IR drop                     0.21%           0.21%           0.17%           0.17%
=================================  ==============  ==============  ==============  ==============

The design's own cells and their area are release 1.4's to the cell; the spares and ties add
2.0% of the cell area and 3.1% of the placed cells. The clock trees, the bank leads and the gate
enables are unchanged but for a few ps where the router moved a neighbouring wire. Power rises by
0.012 and 0.011 mW, from the longer wires of the nets routed again; the spares themselves take
0.35 uW, all leakage, since none of their inputs moves (``make power-report``, class "Spare
cells"). The 133 MHz grade keeps 0.092 mW under its goal.

Spare clusters
--------------

``make spare-clusters`` on each final DEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - 115 MHz
     - 133 MHz
   * - Clusters, complete
     - 85, 85
     - 85, 85
   * - Spares and ties
     - 1,615 and 510
     - 1,615 and 510
   * - Tie nets, most loads on one
     - 510, 8
     - 510, 8
   * - Spare flops tied, Q open, not in a chain
     - 170 of 170
     - 170 of 170
   * - Farthest design cell from a complete cluster
     - 178.2 um (``hold74277``)
     - 182.7 um (``u_lane0.u_map.u_bank1.read_data[16]``)

``make spare-clusters-case`` plants ten faults in copies of the final DEF (a spare removed, an
input left open, a ninth load on a tie net, a spare output on a design net, a cluster moved
1,000 um, the reach lowered to 150 um, a tie net reaching another cluster, a spare clock pin on a
clock net, and two unparsable lines), and the check fails on each with its reason.

The own checks that count cells now take the spares by the prefix ``spare_``: the power breakdown
gives them a class of their own, the gate slack report leaves out the 85 spare gates (tied off and
unclocked) and counts them, the scan shift simulation and the clock report leave out the 170 spare
flops and fail if a chain or a clock reaches one, and the cell origin report names the spare
stage. Each was seen failing on a bad copy: a spare renamed out of the prefix (power breakdown,
gate slack, scan shift simulation), a spare flop's clock pin reached by ``clk_core`` (clock
report), and a flow folder whose spare stage holds no spares (cell origin).

The parasitics check
--------------------

``make margins`` and ``make gate-slack`` now stop when a loaded driver of the layout has no
parasitics in the SPEF that they read, so a layout read with another layout's parasitics fails
in both directions. ``make margins-case`` reads release 1.5's final DEF with the parasitics of the
layout before the spare stage, and the session stops on the 510 tie cells' drivers ("510 loaded
drivers without parasitics"). The other direction, the layout before the spare stage with the
final layout's SPEF, fails as well, on the timer's warnings that 2,002 SPEF nets are not found
(scratch run of ``scripts/margins.py``).

Pictures
--------

``doc/spares_1.5.png`` and ``doc/spares_1.5_bnd133.png`` (``flow/spare_image.py``) draw the design's
cells in grey, each spare and tie in red and a ring at each cluster's centre; the routed layouts
are ``doc/layout_1.5.png`` and ``doc/layout_1.5_bnd133.png`` (``flow/final_image.tcl``).

.. image:: ../doc/spares_1.5.png

Layout checks of the new GDS
----------------------------

The kit's extra DRC rules and the stricter antenna deck ran on both GDS of run ``spares-1``, which
run ``release-1.5`` rebuilt with the same final DEFs (records "Extra DRC rules" and "Stricter
antenna deck"), beside the release sign-off.

=========================  ==========================  ==========================
Deck                       115 MHz                     133 MHz
=========================  ==========================  ==========================
Extra DRC rules (862)      0 markers, run              not finished: 8 of 9
                           ``drc-extra-1.5``,          parts 0 markers, run
                           11,129 s                    ``drc-extra-1.5-bnd133``
Stricter antenna (31)      0 markers, run              0 markers, run
                           ``antenna-strict-1.5``,     ``antenna-strict-1.5-bnd133``,
                           2,453 s                     2,417 s
=========================  ==========================  ==========================
