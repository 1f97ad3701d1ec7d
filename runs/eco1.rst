Release 1.1 ECO: counters cleared on read
=========================================

Release 1.1 changes the reader's counters so that a counters read clears them, and moves them to
the reset of the read queue (interface specification, section Read requests). The change is made
on the routed and filled database of release 1.0 by ``flow/eco1.tcl``, with the patched RTL under
``eco/``. Those files, the ``eco1`` targets and the ``bnd_eco1`` configuration are at release 1.1's
commit dcf7a32, which ``make release-1.1`` rebuilds; from release 1.2 the change is part of the
mainline RTL, model and testbench.

Estimate
--------

Written from the RTL patch before the first ECO run. Each counter flop keeps its name, place, clock
and scan connection. What it gains is a gate between its output and the counter's own next-state
logic, which forces that input to 0 at the capture edge. The answer's data path and the scan path
still see the flop itself.

.. list-table:: Logic cells added, estimate
   :header-rows: 1

   * - Part
     - Cells
   * - capture decode: two 4-to-1 muxes of the queued ``what`` by the head pointer, state and
       count decodes, the final NAND, one inverter for the true polarity
     - 7
   * - masks on the 32 counter outputs (AND with the inverted capture, or OR with the capture behind
       the inverters that synthesis shares with the answer path), about one per flop
     - 35
   * - buffers of the capture nets, at most 8 loads each (the library's fanout limit)
     - 5
   * - reset buffers that bring the 32 reset pins onto the queue reset's tree, at most 8 pins each
     - 5
   * - total
     - 52

The goal on added logic cells is twice the estimate, 104. No cell is moved or removed, fill aside.

.. list-table:: Nets rerouted, estimate
   :header-rows: 1

   * - Part
     - Nets
   * - new nets: decode (7), capture and its buffers (6), masks (35), reset buffers (5)
     - 53
   * - nets that gain or lose pins: counter outputs and the shared gates behind them (36), the
       decode's inputs (16), core reset nets that lose counters (15), the queue reset net (1)
     - 68
   * - neighbours that the router rips up to clear its own markers
     - up to 129
   * - total
     - 250

How the script finds its way
----------------------------

``flow/eco1.tcl`` reads release 1.0's final database and its extracted parasitics, reports the
paths, and then works by query only:

- the 32 counter flops by name (``u_reader.lost_q``, ``refused_q`` and ``dropped_q``), and the
  read-queue flops that the capture decode reads (``what_q``, ``head_q``, ``state_q``,
  ``count_q``);
- for each counter output, the loads whose whole fan-out cone ends at counter D pins. Those get
  the mask. Loads that reach the answer registers or the scan chain keep the flop. A gate that
  feeds both sides must be a buffer or an inverter, and the mask goes behind it with the matching
  polarity (an OR with the capture behind an inverter). Synthesis shares four such gates: a buffer
  on ``lost_q[12]`` and inverters on ``lost_q[15]``, ``dropped_q[0]`` and ``dropped_q[1]``;
- the queue reset's tree, by walking back from the reset pin of ``head_q[0]`` through buffers to
  the AND gate of the two synchronized resets. The counters' 32 reset pins sat on 15 nets of the
  core reset's tree. One core reset buffer served only counters and moves whole onto the new
  branch; the other 27 pins go to four new buffers, grouped by place, under one new root buffer.

Every new cell starts at the centre of the pins that it joins. Fill is taken out only where it
overlaps a window of 20 um on each side and three rows above and below each new cell. Every other
cell is locked while the new ones are legalized, the windows are filled again, and only the touched
nets lose their wires before the incremental global and detailed routes.

Runs
----

* ``eco1-trial``: the first whole ECO, 54 cells. The sign-off groups logic, layout, timing and
  decks passed except electrical: ``u_reader.state_q[0]`` drove 9 loads against the library's 8,
  since the state decode added one to a net that synthesis had filled. The script now gives a
  decode input at the limit a buffer beside its flop and moves the next scan flop's SCD pin behind
  it, so the net stays at 8. An earlier try had taken the head pointer straight to the muxes and
  lost 234 ps on the worst path (0.840 to 0.606 ns in the flow); a buffer beside each head flop
  keeps that to 46 ps.
* ``release-1.1``: the ECO of the release, 55 cells, from a clean clone.

.. list-table:: Logic cells added, run ``release-1.1``
   :header-rows: 1

   * - Cells
     - Count
     - Cell
     - Place (x, y in um)
   * - head pointer buffers
     - 2
     - ``sg13g2_buf_1``
     - beside ``head_q``, 1,473 to 1,483, 915 to 922
   * - state buffer (fanout limit)
     - 1
     - ``sg13g2_buf_1``
     - beside ``state_q[0]``, 1,498, 843
   * - capture decode
     - 7
     - two ``mux4_1``, ``nor3_1``, ``or3_1``, ``nor2b_1``, ``nand3_1``, ``inv_1``
     - 1,487 to 1,510, 858 to 968
   * - counter masks
     - 35
     - 32 ``and2_1``, 3 ``or2_1``
     - 1,177 to 1,493, 953 to 1,085
   * - capture buffers
     - 5
     - ``sg13g2_buf_2``
     - 1,180 to 1,476, 972 to 1,081
   * - reset buffers
     - 5
     - ``sg13g2_buf_2``
     - 1,179 to 1,460, 972 to 1,085
   * - total
     - 55
     -
     -

The full list with places is written by the script to ``eco1_cells.txt`` and the touched nets to
``eco1_nets.txt``, both in ``build/eco1/flow``.

Fill windows
------------

55 windows, one around each new cell, overlapping where cells sit together. The script took out
822 fill cells and put 803 back (larger fill cells cover some of the freed gaps), with the names
in ``build/eco1/flow/eco1_fill.txt``. The sign-off's frozen check leaves fill cells out of its
comparison: with the 822 cells gone, its placement item reported 0 changes, and an except list
of their names failed as naming no change. The fill is therefore listed here and not excepted,
and every frozen figure below counts logic cells only.

Frozen check and goals
----------------------

.. list-table:: Frozen figures against the goals, run ``release-1.1``
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - cells added (logic, fill aside)
     - at most 104 (twice the estimate of 52)
     - 55
   * - cells moved
     - 0
     - 0
   * - cells removed (fill aside)
     - 0
     - 0
   * - cells resized
     - none set
     - 0
   * - nets rerouted
     - at most 250 (the estimate)
     - 153
   * - ports, pins, pin order, outline, clock tree, placement
     - unchanged
     - 0 changes each

The script touched 121 nets. The router rerouted 32 neighbours as well, 153 in all.

The changed path
----------------

The head pointer of the read queue starts the block's worst setup path, to the answer data
register ``u_reader.data_q[26]``. The capture decode now also reads it, through a
``sg13g2_buf_1`` beside each head flop. The path is the same before and after. The flop's output
net gains 10 fF and its delay 30 ps.

.. list-table:: Worst setup path, slow corner
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - slack, sign-off
     - +0.882 ns
     - +0.837 ns
   * - slack, the flow's extraction
     - +0.840 ns
     - +0.794 ns
   * - ``head_q[0]`` output load
     - 0.02 pF, 5 loads
     - 0.03 pF, 6 loads
   * - ``head_q[0]`` clock to output
     - 0.44 ns
     - 0.47 ns

.. code-block:: text

   Release 1.0 (flow extraction)
        5    0.02    0.16    0.44    2.19 ^ u_reader.head_q[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        5    0.02    0.09    0.13    2.32 v _039587_/Y (sg13g2_inv_2)
                                     8.91   data arrival time
                                     0.84   slack (MET)
   Release 1.1
        6    0.03    0.18    0.47    2.22 ^ u_reader.head_q[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        5    0.02    0.09    0.13    2.36 v _039587_/Y (sg13g2_inv_2)
                                     8.95   data arrival time
                                     0.79   slack (MET)

Hold is unchanged (+0.077 ns fast, +0.158 ns slow), and so is every other figure of the sign-off
within its recording tolerance. No repair was needed after routing, so none was run. The router
and the antenna check found 0 violations.

Release sign-off
----------------

Run ``release-1.1`` cloned commit dcf7a32 next to the locked limits, with an empty ``build/``, and
ran ``make signoff RUN=release-1.1``. In 53 minutes at 8 threads (the CI run of the same commit
ran beside it for its first 9) it rebuilt release 1.0, checked its final DEF against the released
checksum, built the patched copy, its synthesis, the ECO, both GDS and both hand-offs, and ran
both release sign-offs and both sets of own checks. Every one passed, and make exited 0.

.. code-block:: text

   6_final.def: OK
   SIGNOFF PASS bnd: 32 passed; not applicable: frozen, levels
   SIGNOFF PASS bnd_eco1: 33 passed; not applicable: levels
   PASS  frozen       6 of 6 items passed, 382 s
   PASS  goals        8 of 8 items passed, 0 s
           pass cells_added: 55 (at most 104)
           pass cells_moved: 0 (at most 0)
           pass cells_removed: 0 (at most 0)
           pass nets_rerouted: 153 (at most 250)
   PASS  faults       4 of 4 items passed, 174 s
   PASS  record       18 of 18 items passed, 0 s
   scan_shift_sim: 19 passed, 0 failed
   fourstate_sim: ok no X on erase_valid, mac_ready, stat_valid or scan_out in 91 samples
   worst_paths: 32 paths, 0 failed
   read_views: PASS

Worst paths of release 1.1 from ``make eco1-worst-paths`` (sign-off parasitics, slack in ns). The
interface paths and the clock trees (``make eco1-clock-report``: ``clk_core`` 1.724 ns slow and
0.776 ns fast, ``clk_mac`` 1.649 and 0.674 ns, mean insertion) are release 1.0's.

.. code-block:: text

   worst      func  slow max    0.837 u_reader.data_q[26]$_DFFE_PN0P_/D
   worst      func  slow min    0.158 u_lane0.u_map.u_bank0.u_macro/B_DIN[0]
   worst      func  fast min    0.077 u_lane0.code_word_0[61]$_DFF_P_/D
   worst      shift slow max    7.864 mac_ready
