Burst-noise detector specification
==================================

The burst-noise detector ``bnd`` sits between the S-CDMA/ATDMA demodulator and
the trellis and Reed-Solomon decoders of the 24-channel upstream burst receiver.
It finds spreading intervals and minislots that were hit by burst noise and
tells the decoders which symbols and bytes to erase. It runs at 115 MHz on IHP
SG13G2 and is closed as one flat level, top module ``bnd``. What is seen at the
ports is specified in the interface specification; this document gives the
structure behind it, its sizes and margins, the floorplan and the clocking.

Overview
--------

The block is built in two lanes of 12 channels. Each lane word carries one chip
sample and one code symbol, so a lane takes 115 M codes/s and the two lanes
230 M/s, against the 123 M/s that 24 channels at 5.12 Mchip/s produce.

.. list-table::
   :header-rows: 1

   * - Module
     - Count
     - Job
   * - ``bnd_lane``
     - 2
     - one lane: input split, stage registers, units below
   * - ``bnd_lane_context``
     - per lane
     - per-channel running state of 12 channels in flops
   * - ``bnd_envelope``
     - per lane
     - chip power, window sums and window test against ``env_prod``
   * - ``bnd_residual``
     - per lane
     - slicer, squared error or energy, contribution, margins
   * - ``bnd_map``
     - per lane
     - read-modify-write of the minislot map in four banks, bank mux, bypass
   * - ``bnd_config``
     - 1
     - settings with pending copies and activation, products, descriptor
       slots, burst pointers, descriptor lookup
   * - ``bnd_judge``
     - 1
     - interval and minislot decisions of both lanes
   * - ``bnd_formatter``
     - 1
     - trellis words, RS byte ranges and words
   * - ``bnd_output_queue``
     - 1
     - 8-entry queue, tail merge, overflow words, output register
   * - ``bnd_parser``
     - 1
     - MAC packet intake (MAC side) and dispatch (core side)
   * - ``bnd_reader``
     - 1
     - read queue, map reads, answers to the status queue
   * - ``bnd_sram_2p``
     - 8
     - wrapper of ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - ``bnd_async_fifo``
     - 2
     - Gray-pointer queue between the clocks (packets, answers)
   * - ``bnd_sync``, ``bnd_reset_sync``, ``bnd_clock_gate``
     -
     - two-flop synchronizer, reset synchronizer, clock gate wrappers

The lane count is the parameter ``LANES``. Only 2 fits the 128-bit demodulator
word and the eight banks, and the RTL is written for 2.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - ``clk_core``
     - 8.695 ns
     - lanes, configuration, judge, formatter, output queue, reader, core
       sides of both queues
   * - ``clk_mac``
     - 16.0 ns
     - packet intake, MAC sides of both queues, status stream

Every crossing goes through ``bnd_async_fifo`` (Gray pointers, two-flop
synchronizers) or ``bnd_sync``. Each reset enters through ``bnd_reset_sync`` in
each clock: ``rst_core_n`` gives a core reset in ``clk_core`` and a "core in
reset" reset in ``clk_mac``; ``rst_mac_n`` gives a MAC reset in ``clk_mac`` and a
"MAC in reset" reset in ``clk_core``. Every reset synchronizer releases its
output after two edges of its clock. The two for ``rst_core_n`` assert their
outputs at once. The two for ``rst_mac_n`` sample it like any other input, so
they also assert after two edges and a MAC reset clears nothing between clock
edges. A register that only the core reset clears then never takes a value from
logic that the MAC reset has just cleared asynchronously, which in releases 1.0
to 1.6 could leave a descriptor or a settings packet half written. ``scan_mode``
selects the raw ``rst_core_n`` in place of its synchronizers' outputs and holds
the MAC reset's released, so that the tester controls every asynchronous reset
through ``rst_core_n`` and ``rst_mac_n`` reaches nothing but the first stages
of its synchronizers.

The MAC-side intake and status registers, the core's read queue and answers,
the counters and the interval-settings products are reset by either reset, each
through the synchronizer of its own clock. Both sides of both queues are reset
by the core reset, whose synchronizers assert at once in both clocks. Both
pointers of a queue therefore restart together, and ``mac_ready`` and
``stat_valid`` fall in the same instant as the core's state clears. A MAC reset
leaves the pointers alone and flushes the read side of each queue instead: the
read side shows the queue empty and drops one entry at each edge of its clock,
so the Gray pointers still move one step at a time. The flush starts at the
second edge after the assertion in each clock, so packets that the core has
not taken by then are dropped, and no stale word is offered after the release.

After release, ``mac_ready`` rises when both MAC-side resets are released, and
the first packet that it accepts comes after the core side is released. Each
reset is released in ``clk_mac`` at the second edge, which can come just over
16 ns after the release, and in ``clk_core`` at the second edge, up to 17.4 ns
after it at 8.695 ns. ``mac_ready`` can therefore rise up to 1.4 ns before the
core side is released, but the first packet is accepted at the next ``clk_mac``
edge, 16 ns later, so none is lost.

The lanes, settings, pending copies and descriptors are reset by the core reset
only, so a MAC reset does not disturb the erasure stream. Flops that drive the
SRAM enables, addresses and data take a synchronous reset from the core reset
synchronizer's output, so that an asynchronous assertion never moves a macro
input near its clock edge.

**Minimum reset length.** 16 cycles of ``clk_mac`` (256 ns), which is 29 cycles
of ``clk_core``. The reset synchronizers need two edges of their clock, the
queue pointers two more on the far side, and the synchronous reset of the SRAM
drivers three edges of ``clk_core``. The longest pipeline (12 stages) is
cleared by the asynchronous reset at once. 256 ns covers the sum (about 80 ns)
with room for a tester's clock phase.

A MAC reset also has to flush the status queue before the MAC side is
released. The flush drops one word at each ``clk_mac`` edge from the third edge
after the assertion (the fourth through a late synchronizer), and the MAC side
is released at the second edge after the release at the earliest, so a reset of
16 cycles gives at least 15 flushing edges. While the MAC keeps at most 4 reads
unanswered the queue holds at most 12 words, which leaves 3 edges of margin.
The packet queue's 8 entries are flushed in 8 ``clk_core`` cycles.

Configuration storage
---------------------

``bnd_config`` holds, for each of the 24 channels, the chip-side, code-side and
frame settings in force, the pending interval and frame copies with their
activation intervals and flags, and eight descriptor slots (four for each frame
parity) with their burst pointer. Each group of fields that has one source is
clocked through its own ``bnd_clock_gate``: eight descriptor slots, three
settings groups and two pending copies, 13 gates for each channel and 312 in
all. The flags, slot valid bits and burst pointers stay on the free-running
clock. Gating every group removes the hold multiplexers of about 9,000 flops,
which halves the unit.

The three products of an interval-settings packet share one multiplier and take
4 cycles; the pending copy is written at the fourth edge. The activation test is
a compare of the event's interval tag with the pending copy's, and the settings
for each lane's events pass a 2:1 and a 12:1 multiplexer before the lane
registers them at edge 1.

Packets and answers
-------------------

The MAC side has no registers of its own: ``mac_ready`` is the AND of both
MAC-side resets' release and the packet queue not being full, and an accepted
packet is written straight into the queue entry. ``stat_valid`` is the status
queue not being empty and ``stat_data`` its entry at the read pointer, which is
stable while the pointer shows it. The core side takes one packet a cycle and
dispatches it by type. A read request stays in the read queue until its three
answer words are pushed, and the first is pushed only when three status entries
are free.

Pipeline
--------

The code path of a lane, counted in edges from the edge that loads the input
register:

.. list-table::
   :header-rows: 1

   * - Edge
     - Interval decision
     - Minislot decision
   * - 0
     - input register at the west edge
     - input register
   * - 1
     - context: code index, interval index, frame tag; settings registered
     - context; map read address registered at the bank
   * - 2
     - burst lookup and pointer update
     - burst lookup; read sampled by the bank (early clock)
   * - 3
     - slice and error
     - slice; read register under the ``A_DOUT`` pins
   * - 4
     - square, first half
     - square; gather register (bank mux); bypass compare
   * - 5
     - square, second half; contribution
     - contribution; bypass select registered
   * - 6
     - margin add in the context (one-cycle loop)
     - bypass mux, add, saturate (one-cycle loop)
   * - 7
     - judge: margin signs, envelope result
     - judge: threshold compare; write register at the bank
   * - 8
     - formatter: trellis word (candidate)
     - formatter: byte range; write sampled by the bank
   * - 9
     - output register at the east edge
     - RS word (candidate)
   * - 10
     -
     - output register

The interval flag takes 9 cycles and the RS erasure 10, against budgets of 10
and 12. The spare cycles are kept for the wire from the lanes in the west to the
judge and formatter in the east. The threshold products are formed when a
settings packet arrives, so the decision itself is a sign test or a compare.

**Map loop.** A code's map word is read at edge 2 and written at edge 8. A later
code of the same word whose read is sampled at or before edge 8 of the earlier
one (up to six codes behind it) must see its sum. The bypass keeps the sums
and addresses of the six codes ahead (stages 6 to 11) and picks the nearest
match; the choice is compared at stage 4 and registered at stage 5, so the loop
at stage 6 is one mux and one adder. The same-edge case (six codes apart) is
covered, since the macro does not resolve a read and a write of one address at
one edge.

**Chip path.** The chip half has its own pipeline: the chip index at edge 1,
the two half-squares at edge 2, the chip power at edge 3, the window sum (a
one-cycle loop) at edge 4, and the interval result with its tag at edge 5. A
code reads the stored results at its stage 1, which the demodulator's rule
(chips of an interval at least 8 cycles before its last code) keeps safe.

**Map reads.** Every code of a channel 0 to 11 reads its bank at stage 0, in
step or not, and only codes that update the word enter the bypass history. A
MAC map read is taken in a cycle in which no code reads its bank, and its
answer comes four cycles later. The frame tag and the completed-frame flag are
those before the stage-0 code's own update, so a read in the same cycle as the
``frame_first`` code that completes the channel's first frame still answers no
data.

**Accumulators.** The margins and the window sum are read and written at one
stage (6 and the envelope's sum stage), so back-to-back codes or chips of one
channel see each other's updates. Each is a loop of a 12:1 mux, an adder and
the write enable.

**Tail merge.** An RS word has no frame field, so the formatter passes the
frame parity of its code to the output queue beside the word, and the merge
test compares parities. A tail leaves the queue within eight edges and a frame
lasts at least 128 codes of its channel, so the parity tells the frames apart.

Lane context
------------

.. list-table:: Per-channel context bits
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - chip index
     - 8
     - 0 to 127, 128 idle
   * - window sum
     - 16
     - saturating
   * - interval envelope result
     - 1
     - OR of window hits
   * - envelope results
     - 10
     - two entries of valid, result and 3-bit tag
   * - code index
     - 8
     - 0 to 127, 128 idle
   * - interval index
     - 5
     - 0 to 16, 16 past the frame's sixteenth interval
   * - frame tag
     - 2
     -
   * - unused margin
     - 14
     - signed, saturating
   * - active margin
     - 14
     - signed, saturating
   * - in step
     - 1
     - a frame start seen since core reset
   * - frame completed
     - 1
     - a frame completed since core reset

That is 80 bits per channel and 960 per lane, within the plan's 83 and 1,000.
The burst pointers (2 bits per channel) sit with the descriptors in
``bnd_config``. A project script counts the context flops in the netlist.

Memories
--------

Each lane keeps its minislot map in four ``RM_IHPSG13_2P_512x32_c2_bm_bist``
banks. A word is ``{energy[23:0], hits[7:0]}`` and its address within a bank is
``local channel × 64 + minislot`` (channels 8 to 11 use ``(channel - 8) × 64 +
minislot``).

.. list-table:: Bank arrangement of one lane
   :header-rows: 1

   * - Bank
     - Frame parity
     - Local channels
     - Words used
   * - 0
     - 0
     - 0 to 7
     - 512
   * - 1
     - 0
     - 8 to 11
     - 256
   * - 2
     - 1
     - 0 to 7
     - 512
   * - 3
     - 1
     - 8 to 11
     - 256

Port A reads and port B writes. ``A_DLY`` and ``B_DLY`` are tied to 1, the BIST
inputs are tied inactive and the write masks are all ones. The withdrawn
``RM_IHPSG13_2P_1024x32_c2_bm_bist`` is not used; the build leaves it out of the
macro views, and a release check fails if it appears in the netlist, DEF, GDS or
the flow's macro view lists.

Clock to ``A_DOUT`` is 6.56 to 6.86 ns at the slow corner, so read data is
registered in flops under the ``A_DOUT`` pins with no logic before them, and the
bank mux follows in the next stage.

**Cycle time.** The banks have a one-cycle read access: the data must be out
before the next clock edge (kit datasheet of
``RM_IHPSG13_2P_512x32_c2_bm_bist``, sections Introduction and Timing
Characteristics). Clock to data out is 6.62 ns rising and 6.50 ns falling at
1.08 V and 125 C. The Liberty view gives no minimum period, and the banks are
clocked ahead of the flops, so no timing check would show a core period shorter
than the access. The rule is therefore checked on its own: for every placed
bank, the core period less the setup uncertainty must exceed the slowest
clock-to-``A_DOUT`` at the slow corner with the 5% late derate, under the load
and clock slew of the layout. From the datasheet figure that is
6.62 × 1.05 + 0.26 = 7.21 ns, against 8.695 ns in release 1.2 and 7.5 ns in the
133 MHz grade. ``make macro-cycle`` runs the check on the routed block with the
sign-off's parasitics, in ``make signoff`` of both configurations, and
``make macro-cycle-case`` shows it failing on the same layout with the core
clock at 6.666 ns.

The map loop relies on the same one-cycle operation. A word written on port B
at edge 8 of a code is read on port A by the code seven behind it at the next
edge, and that read must return the new word, since the bypass holds only the
six codes ahead.

Size
----

The planned size was about 32,000 instances. The first synthesis of the full
RTL (run ``place-trial`` in the record of layout runs) gave 52,133 cells with 16,619 flops and
1,149,974 um² of standard cells; the configuration unit alone is 21,900 cells
and 9,100 flops, because each of the 24 channels holds its settings in force,
two pending copies and eight descriptor slots in flops. Nothing was cut or
padded, and the planned size is corrected to about 52,000 cells, within the
specification's allowance of 64,000. After scan, the clock trees, repair and
buffers, the routed block of release 1.2 holds 68,625 instances (run
``release-1.2``; release 1.0 held 68,224). The
record "Where the flow's cells come from" breaks the added cells down by
origin.

Floorplan
---------

The outline was derived from the synthesized area and is frozen with the RTL
(run ``signoff-2``). The floorplan now takes the core below from its settings,
so that cells added later keep the outline, and its check fails where the
netlist's starting utilization strays more than one point from 53% or the
ratio more than 3% from 1.80. Synthesis gives 1,155,056 um² of standard cells and
the scan flops add 241,228 um², so the cells take 1,396,284 um² and the macros
1,205,201 um². At 53% starting utilization the core is 4,910,385 um², and at
1.8:1 it is 2,972.64 um wide and 1,651.86 um high (rounded up to whole sites
and rows), a ratio of 1.80. The die adds 10.08 um on each side and 11.34 um at
top and bottom: 2,992.80 x 1,674.54 um, 5.01 mm². The first placement (run
``place-outline``) gave 2,969.76 x 1,651.86 um by the same rule.

Each macro row needs 4 x 685.49 um, 10.08 um between the two macros of each
pair and an 80.16 um gap in the middle of the north row for the 102 north pins
on Metal4, which is 2,842.28 um. The spare 130 um go to the west and east ends
of the rows, beside the input and output registers. Both targets therefore hold
together.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - north row, R0, flush with the core's top edge
     - lane 0 banks 0 to 3, west to east, pins facing south
   * - south row, MX, flush with the core's bottom edge, same x
     - lane 1 banks 0 to 3, pins facing north
   * - north gap between banks 1 and 2
     - MAC, status, scan, clock and reset pins
   * - west edge, between the rows
     - demodulator pins and the input register
   * - east edge, between the rows
     - erasure pins and the output register
   * - band between the rows
     - all standard cells

Every macro has a 10 um halo in which no cell is placed. Signals route on
Metal1 to Metal5 with tracks at 0.48 um (vertical) and 0.42 um (horizontal).

From release 1.2 the floorplan places every pin itself, in an order per edge
that its settings give, evenly over the edge's span and on the nearest track.
Every bus is in bit order: bit 0 sits at the end of its edge nearest the die's
north-west corner. On the west edge lane 0's word takes the northern half and
lane 1's the southern half, each beside its lane, with ``demod_valid`` between
them. The integration notes give the order and the places. After each repair
the flow puts a buffer within 25 um of every pin other than the clocks, so that
no port carries a long wire.

Spare cells
-----------

From release 1.5 both grades carry clusters of unused cells, so that a later
change of function can be made in the metal and via layers alone, on the
release's routed database. The spare stage of the flow adds them to the routed
database after the routed repair and before fill: each cluster's cells go into
the free sites nearest its grid point, no other cell moves, and only their tie
nets are routed. Every cell, clock tree and the power grid of release 1.4 stay.

**Reach and pitch.** Every standard cell of the design lies within 200 um
(Manhattan) of a complete cluster. On a staggered grid with rows *p* apart,
columns 2 *p* apart and alternate rows shifted by half a column, no point of
the band lies much more than *p* from a cluster, so *p* is held to 170 um,
30 um under the reach, which leaves room for a cluster's own spread (up to
about 60 um across where the band is full) and for the insets below. The band
is the stack of rows that span the core, 2,972.64 x 1,190.70 um between the
macro rows' halos. Its outer rows of clusters stay 12 um inside it, and its
outer columns 40 um inside the core, clear of the west and east pin buffers.
That gives 8 rows 166.67 um apart and 9 columns 321.40 um apart. The even rows
are the shifted ones, so that the bottom row meets the cells in the south gap
at the middle of the core, and they carry a cluster at each end as well, since
the band's west and east edges are otherwise over one column from a cluster:
4 x 11 + 4 x 10 = 84 clusters. The north pin gap, whose pin buffers lie over
200 um from the band, gets one more, halfway between the band and its lowest
pin buffer: 85 clusters in all. A grid point closer than 20 um to a pin buffer
or to a bank clock feed cell moves along its row.

**What a cluster holds.** The mix follows the cell use of the design's own
netlist (flops, ``a22oi``, inverters, then ``nand2``, ``o21ai``, ``nor2``,
buffers, ``xnor2`` and ``a21oi``), with a multiplexer for a changed select and
buffers that can repair a wire:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Name
   * - ``sg13g2_sdfrbpq_1``, the design's own scan flop
     - 2
     - ``sdfrbpq0``, ``sdfrbpq1``
   * - ``sg13g2_slgcp_1``, clock gate with test enable
     - 1
     - ``slgcp0``
   * - ``sg13g2_inv_1``
     - 3
     - ``inv0`` to ``inv2``
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - ``nand0``, ``nand1``, ``nor0``, ``nor1``
   * - ``sg13g2_a22oi_1``
     - 2
     - ``a22oi0``, ``a22oi1``
   * - ``sg13g2_o21ai_1``, ``sg13g2_a21oi_1``
     - 1 each
     - ``o21ai0``, ``a21oi0``
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``, ``sg13g2_mux2_1``
     - 1 each
     - ``xor0``, ``xnor0``, ``mux0``
   * - ``sg13g2_buf_4``, ``sg13g2_buf_2``
     - 1 each
     - ``buf0`` (``buf_4``), ``buf1`` (``buf_2``)
   * - ``sg13g2_tielo``
     - 6
     - ``tielo0`` to ``tielo5``

That is 19 spares with 47 inputs and 6 ties, 357.4 um² a cluster. Every name is
``spare_r<row>_c<column>_<name>``, rows counted from the south and the pin
gap's cluster as row 8; the tie nets are named after their tie with
``_net`` added.

**Wiring.** Every input of a spare, clock, reset, scan and enable pins
included, is tied low by a tie of its own cluster, at most 8 loads a tie (the
library's fanout limit), so that a change cuts only a short local net. A spare
flop is thus held in reset with its output at 0, and a spare gate is closed. No
output is connected, no spare is clocked and none is in a scan chain: the scan
figures and the shift simulation count the design's own flops only. The spares
and ties are set ``dont_touch`` and placed ``FIRM``.

**Ungated spare flops.** A register built from spares on the free clock costs
about 7 uW a flop at 133 MHz: release 1.4's flops on the free clock take
36.24 mW for 5,184 flops, 6.99 uW each (record "Power after release 1.4").
A register behind the cluster's spare clock gate costs a fraction of that.
Release 1.5 at 133 MHz takes 72.81 mW against the goal of 72.9 mW (run
``spares-1``), which leaves 0.09 mW: **at most 13 ungated spare flops** may be
put on the free clock in that grade, and a wider register goes behind a spare
clock gate. The 115 MHz grade leaves 0.34 mW (62.96 mW against 63.3 mW).

Power grid
----------

The grid uses Metal1 rails (0.44 um) for the cells, Metal5 straps of 2.0 um
every 20 um across the macros, which cross their ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins on Metal4, and TopMetal1 straps of 4.0 um every 50.4 um, which
are the block's supply pins. TopMetal2 is left to the chip. The static drop is
taken with the chip's straps landing on every second TopMetal1 strap at
y = 200 um and y = 1,500 um; with the workload's activity it is 0.23% (2.7 mV)
against the 3% limit (run ``release-1.2``; 0.27% in release 1.0).

Clock trees and test
--------------------

Both trees start at the north pin gap and are built with clusters of at most 8
sinks, since the Liberty fanout limit of 8 also binds clock nets. The 16 SRAM
clock pins are taken off the tree before it is built and hung afterwards on an
earlier level of the branch that clocks the flops nearest each macro, through a
feed buffer, with a repeater every 700 um or so on a longer feed wire, so that
the SRAMs are clocked 0.66 to 0.86 ns ahead of the flops' mean arrival at the
slow corner (run ``release-1.2``; 0.79 to 1.11 ns in release 1.0, whose feeds
had no repeaters). That meets most of their 0.85 to 1.04 ns input hold; the
hold repair pads the rest, and the lead is added to the read path. A driver
and delay cells at the ``clk_mac`` root, the driver next to the tree's root
buffer, bring its mean arrival to that of ``clk_core``, for the shift mode,
where both clocks come from one tester source. The worst slew at any clock-tree
pin is then 0.22 ns on ``clk_core`` and 0.15 ns on ``clk_mac`` at the slow
corner (run ``release-1.2``).

Full scan uses six chains of ``sg13g2_sdfrbpq_1`` flops, stitched by location
after global placement, 2,769 to 2,770 flops each. The ``clk_mac`` flops come
first, so each chain changes clock at most once, through an
``sg13g2_dllrq_1`` lock-up latch. No chain ends on a synchronizer's first
stage. Each chain's last flop drives ``scan_out`` through an AND with
``scan_mode``, so the port is 0 in functional operation as the RTL states. The
312 clock gates are ``sg13g2_slgcp_1`` with ``scan_en`` on their test enable.
