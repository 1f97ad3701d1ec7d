Design review
=============

The architecture plan was reviewed against the requirements before any design
work, from the requirements and the plan alone, and a second time later in the
same way. Each finding below was worked through as a concrete case; the plan
and then this specification were changed where the case held.
Tests are runs of the top-level testbench (``+test=NAME``); runs are flow runs
recorded in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A MAC reset alone zeroes the packet queue's write pointer while the core
       side still holds an old read pointer, so the core replays packets; the
       status queue fails the same way on a core reset.
     - serious
     - Each queue side is reset by either reset through a synchronizer of its
       own clock; ``mac_ready`` and ``stat_valid`` are low while either side is
       in reset; minimum reset length covers the synchronizers and the queues.
     - ``resets``, ``crossing``
   * - DR-2
     - A MAC map read is granted at the edge where the next frame's first write
       of the same word lands on port B; the macro resolves nothing.
     - serious
     - The read waits while any write to the same word is pending or lands at
       the same edge; the answer carries the frame tag of the data.
     - ``mapread``
   * - DR-3
     - A threshold change crosses the clocks in mid-interval, so the interval's
       margin mixes two settings at a cycle the model cannot predict.
     - serious
     - Settings go to a pending copy and take effect at a named activation
       interval on each stream.
     - ``settings``
   * - DR-4
     - An interval with every code active has an empty unused-code margin, so
       an interval decision on that margin alone never fires.
     - serious
     - Active codes keep their own margin against a per-modulation product;
       the decision is the OR of both margins and the envelope result.
     - ``stream`` (its first phase)
   * - DR-5
     - The pin gap of 200 um with 0.8 mm² of cells gives a 2.29:1 outline at
       53%, off the 1.8:1 target.
     - serious
     - The gap is sized to the 102 north pins (about 80 um) and the outline is
       derived from the synthesized area with both targets.
     - floorplan report of each placement run; run ``place-outline``:
       1.80:1 at 52.9%
   * - DR-6
     - With one interval per frame, two codes per minislot and everything hit,
       two lanes produce about 123 M words/s against 115 M.
     - minor
     - Tail merge of joining RS ranges, then overflow words with a count and a
       lost-word counter on the status stream.
     - ``overload``
   * - DR-7
     - An asynchronous core reset moves an SRAM enable or address near its
       clock edge and a write lands on another channel's frame.
     - minor
     - SRAM driver flops take a synchronous reset; a core reset makes map reads
       answer no data until a frame completes.
     - ``resets``, ``mapread``
   * - DR-8
     - Context read at one stage and written three later splits a channel's
       back-to-back codes into four partial sums.
     - serious
     - Every accumulator is read and written in one stage, a one-cycle loop.
     - ``stream`` (its first phase)
   * - DR-9
     - One modulation per channel slices a QPSK burst and a 64-QAM burst of one
       interval with one slicer setting.
     - serious
     - A burst pointer per channel over descriptors in minislot order, with its
       own pipeline stage.
     - ``bursts``
   * - DR-10
     - Two bursts of one channel in one frame give identical words.
     - serious
     - RS words carry the burst tag; trellis words the frame tag and interval.
     - ``bursts``
   * - DR-11
     - Per-burst trellis words leave over several cycles and the last misses
       the 10-cycle budget.
     - serious
     - One trellis word per hit interval, naming the interval.
     - ``bursts``, ``workload`` (latency figures)
   * - DR-12
     - The plan's context comes to 104 bits per channel at full precision.
     - minor
     - A bit table with truncations, 80 bits per channel; a script counts the
       context flops in the netlist.
     - context count of each placement run: 960 flops per lane
   * - DR-13
     - Nothing in the stream pairs envelope results with code intervals, so a
       skipped interval misaligns every later mark.
     - minor
     - First-chip, first-code and frame flags and a 3-bit interval tag on both
       halves; envelope results are matched by tag.
     - ``stream``
   * - DR-14
     - A flop beside an SRAM input gives 0.31 ns against 0.85 to 1.04 ns of
       hold at the slow corner.
     - serious
     - The 16 SRAM clock pins are clocked about 0.8 ns early by script after
       the clock tree.
     - routed run ``signoff-2``: worst SRAM input hold +0.073 ns at the
       fast corner, and sign-off hold met at both corners
   * - DR-15
     - The latency table gave 8 and 9 cycles while claiming no spare stage.
     - minor
     - Recounted under one rule: 9 and 10 cycles.
     - ``workload`` (cycle-exact latency checks)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - After a core reset in traffic, with chips 1.5 intervals ahead of codes,
       every envelope result is joined to the interval before its own.
     - serious
     - Both halves carry a 3-bit interval tag; the code index is counted from a
       first-code flag; each channel keeps its two newest envelope results and
       the decision takes the one whose tag matches.
     - ``stream``, ``resets``
   * - R2-2
     - Read requests share the packet queue with descriptors; a held
       ``stat_ready`` blocks the descriptors behind them and can deadlock.
     - serious
     - Read requests have their own 4-entry queue in the core; the MAC keeps
       at most 4 reads unanswered; the status queue holds all their answers.
     - ``status``
   * - R2-3
     - A channel whose frames run opposite to its bank neighbours' can never
       be read, because some write to the bank is always pending.
     - serious
     - A map read waits only for writes to the same word.
     - ``mapread``
   * - R2-4
     - A MAC reset stops the lanes in mid-frame and the interval count goes out
       of step; after a core reset minislots add to stale words.
     - serious
     - The lanes run through a MAC reset; after a core reset each channel
       ignores codes until a frame start, so the first write of each minislot
       replaces the stale word.
     - ``resets``
   * - R2-5
     - Chips lead codes, so "next interval start" differs between the halves
       and a decision joins old and new settings.
     - serious
     - Each packet names its activation interval; each half switches on
       reaching that interval, the codes keep the old copy until then.
     - ``settings``
   * - R2-6
     - The core clears at once while the "core in reset" flag needs two MAC
       edges, so ``mac_ready`` accepts words into a queue being cleared and a
       stale status word is offered.
     - serious
     - The flag comes from a reset synchronizer, which asserts at once, so
       ``mac_ready`` and ``stat_valid`` fall with the core's reset.
     - ``crossing``, ``resets``

Review of release 1.1
---------------------

Release 1.1 clears the counters on a counters read and is made as an ECO on the
routed database of release 1.0. The change was reviewed from the requirements,
the plan and the released design before it was made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - A counters read is queued and ``rst_mac_n`` falls about 100 ps before
       the ``clk_core`` edge that would capture it. The queue reset drops the
       capture decode inside the setup window of 32 counter flops that are on
       the core reset only, so each bit keeps or clears on its own. Release 1.0
       has a one-step version on the dropped-read and refused-packet counters.
     - high
     - The counters move to the reset of the read queue and answer state, so
       decode and counters share one reset. A MAC reset then clears the
       counters, and the interface specification says so.
     - ``resetsweep`` (MAC, core and both resets asserted in each ``clk_core``
       cycle from 3 edges before a capture to 12 after, 48 cases); crossings,
       structure and equivalence checks of the ``bnd_eco1`` configuration
   * - ER-2
     - An event at the edge next to a capture falls in one answer or the next
       depending on an internal edge that the interface does not give, and the
       1.0 model's rule (any value the counter took while the read was open)
       fails once counters go down.
     - high
     - The interface gives the capture edge of an uncontended counters read
       (fourth ``clk_core`` edge after the request's ``clk_mac`` edge, fifth
       with a late synchronizer) and the events of each edge. The model places
       every event at its edge, and each answer is checked against the events
       since the previous capture.
     - ``overload``, ``status``, ``mapread``; every counters answer of every
       run
   * - ER-3
     - The 1.0 database is filled on every free site, so new cells have no
       sites, and fill would enter the frozen figures.
     - medium
     - The ECO takes fill out only in windows around the new cells, legalizes
       them there with every other cell locked, and refills the windows. The
       sign-off's frozen check leaves fill cells out of its comparison, so the
       windows' fill is listed in the ECO record instead of being excepted.
     - run ``eco1-trial`` (frozen: 0 cells moved or removed); run
       ``release-1.1``
   * - ER-4
     - The change's own targets stand in the project's configuration, not in
       the locked limits, so a later pass could raise them.
     - medium
     - No change. The targets are set from the estimate written before the
       first ECO run (52 logic cells, 250 nets), with cells added bounded by
       twice the estimate, and the ECO record gives estimate and figures.
     - goals of ``bnd_eco1``; run ``release-1.1``

Review of the 133 MHz grade
---------------------------

The speed grade was reviewed from the requirements, its plan (first drafted as a 150 MHz grade
at 6.666 ns) and the released design, and the plan was changed to 7.5 ns after it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - At 6.666 ns the banks are cycled faster than their one-cycle read access (6.62 ns clock
       to data out at 1.08 V and 125 C; 6.41 ns of cycle once the uncertainty is taken). The
       Liberty view has no minimum period and the banks are clocked early, so every timing
       check passes on a memory run outside its characterization.
     - high
     - The grade is 7.5 ns, above 6.62 x 1.05 + 0.26 = 7.21 ns. A project check compares the
       period less the uncertainty with the slowest derated clock to ``A_DOUT`` of the placed
       banks (specification, Memories).
     - ``make macro-cycle`` in ``make signoff`` of both configurations; ``make
       macro-cycle-case`` fails it at 6.666 ns (record "Macro cycle check")
   * - SR-2
     - The first draft asked for a bank clock lead of 1.0 to 1.2 ns from two different bases,
       which the tree cannot give. Any change of the core tree moves the ``clk_core`` mean, and
       the flow's constraints drop the cross-clock hold, so shift-mode hold between the trees
       is seen only at sign-off.
     - high
     - At 7.5 ns the read needs 6.91 + 0.32 + 0.26 = 7.49 ns and closes with balanced clocks,
       so the lead serves only the hold of the bank inputs. The ``clk_mac`` root is matched to
       the grade's ``clk_core`` mean by the tree stage.
     - shift-mode hold at both corners in the grade's sign-off; trees 0.08 ns apart (record
       "The 133 MHz grade: layout of the release 1.2 RTL")
   * - SR-3
     - The one-cycle loop budget was written as about 5.9 ns at 6.666 ns, where the period less
       uncertainty, setup and clock to Q leaves 5.65 ns derated.
     - medium
     - The budget is that sum: 6.48 ns derated at 7.5 ns, less local skew where a loop spans
       several registers.
     - the worst-path record lists the context and map loops, the map select and the bank
       reads with their slack (``make worst-paths``)
   * - SR-4
     - The outline is frozen and the floorplan check fails above 54% starting utilization, so
       synthesized and scan area can grow by only about 50,000 um2 over release 1.2.
     - medium
     - The grade's synthesis reports its area against that budget. An overrun is a listed
       utilization miss, never a new outline.
     - run ``grade133-synth`` (3,825 um2 below release 1.2); the floorplan check on the grade
   * - SR-5
     - With the grade's configuration in place of release 1.2's, no run would time the bench
       at 8.695 ns once it is made period-independent, so a loosened check would go unseen.
     - medium
     - Both configurations stay on the mainline, ``bnd`` at 8.695 ns and ``bnd133`` at 7.5 ns,
       each with its own design file and twelve runs, and CI runs the function checks of both.
     - CI steps ``signoff-function`` and ``signoff-function-bnd133``; the latency faults of
       both configurations (record "Bench runs at four core periods")

The scan ports' ``func`` budget stays at 2.6 ns rather than a share of the period.

Review of the power-recovery plan
---------------------------------

Release 1.4 lowers the power of both grades by clock gating, with the same function, slot and
targets. Its plan was reviewed from the requirements, the plan's first draft and the released
design, looking for faults in ordinary operation, at resets and mode changes, and against the
budgets, and the plan was changed after it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - The first draft asked for 20% less power at the sign-off workload. That workload is full
       load, where the lane pipelines, maps, envelope and residual units, judge and formatter
       load on every edge, and the bank wrappers stay ungated, so only about 15% can be gated.
     - high
     - The goal is 15% (63.3 mW at 115 MHz, 72.9 mW at 133 MHz), and a per-group estimate from
       the released workload's enable activity must show it within reach before any RTL change.
     - record "Power before release 1.4" (estimate 60.65 and 70.17 mW); the goal on
       ``power_mw`` in both configurations, judged by each grade's sign-off
   * - PR-2
     - An enable from a shallow decode can still fail at 7.5 ns on a gate pin ahead of its
       flops. The reader's answer registers (0.39 ns of slack in release 1.3), the output queue
       entries (0.574 ns, the whole rank decode) and the counters that share it are such cases.
     - high
     - Those three groups stay on their hold multiplexers. Every gate's enable is judged by its
       setup and hold slack at the gate pin in both grades.
     - ``make gate-slack`` in both grades (record "Release 1.4: layouts of both grades")
   * - PR-3
     - A gate whose enable is a known 0 in reset stays closed through it, so its flops keep
       their start value in a simulation that starts with the reset low, and a channel's first
       margin comes out wrong.
     - medium
     - Every new gate is open while the reset of its own flops is asserted, and that term is
       timed as an enable.
     - the four-state simulation of the final netlist, the bench's ``resets`` and
       ``resetsweep`` runs, and the unit comparison benches, which assert resets in mid-run

Review of the spare-cell plan
-----------------------------

Release 1.5 adds spare cells to both grades for later metal-only changes, with release 1.4's
function, slot and targets. Its plan was reviewed from the requirements, the plan's first draft and
the released design, looking for faults against the budgets and the checks and at their limits, and
the plan was changed after it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SP-1
     - The first draft placed the spares after global placement, ahead of the clock tree, which
       lays both grades out again. The 133 MHz grade meets its power goal by 0.10 mW, a re-layout
       moved power by 0.23 mW before, and it moved lane 0 bank 3's clock lead from 0.594 to
       0.715 ns, while the 7.5 ns bank read keeps 15 ps without the lead. The bank clock feeds
       that the spares must keep clear of are only made with the tree.
     - high
     - The spare stage works on each grade's routed database after the routed repair and before
       fill: the clusters go into free sites with every other cell where it was, and only their
       tie nets are routed. A ``[frozen]`` table in each grade's configuration holds placement,
       clock tree, pins, pin order, outline and logic against the database before the stage,
       with ``spare_*`` excepted.
     - sign-off's ``frozen`` check in both grades; ``make spare-start-check`` (the start,
       finished without spares, gives release 1.4's final DEF); power, margins and gate slack
       measured again (record "Release 1.5: spare cells")
   * - SP-2
     - A 15 by 6 grid over the band leaves a worst distance of 198.4 um, 1.6 um inside the
       200 um reach before any shift, and the north pin gap's port buffers lie over 200 um from
       the band.
     - medium
     - A staggered grid, rows about 170 um and columns about 340 um apart with alternate rows
       shifted by half a column and closed at both ends, and one cluster in the pin gap below the
       pin buffers.
     - ``make spare-clusters`` in both grades, which fails on any design cell beyond 200 um
       from its nearest complete cluster, and its planted cases
   * - SP-3
     - A cluster has about 40 tied inputs against the library's fanout limit of 8, and the
       flow's tie repair would give each pin its own tie, with flow names and about 25,000 um²
       more.
     - medium
     - The spare stage makes its own ties, at most 8 loads a net, inside the cluster, named and
       counted with the spares and set ``dont_touch``.
     - ``make spare-clusters``, which fails on a tie net above 8 loads or one that leaves its
       cluster, and its planted cases
   * - SP-4
     - The draft's mix had no clock gate, while most flops sit behind gates; a new register
       built from spares would run on the free clock at about 7 uW a flop at 133 MHz, so a 16-bit
       field breaks the 72.9 mW goal.
     - medium
     - Each cluster carries a tied-off ``sg13g2_slgcp_1``, and the specification states how many
       ungated spare flops the 133 MHz power margin allows.
     - the specification, section "Spare cells"; the metal-only change that uses the spares,
       which is not made in this release. Release 1.6 adds no register, so SP-4 stays untested.

Review of the metal-only change
-------------------------------

Release 1.6 answers read requests for channels 24 to 31 and is made on release 1.5's final
database of each grade in Metal1 to Metal5 and Via1 to Via4 alone, with spare cells. Its plan was
reviewed from the requirements, the plan's first draft and the released design, looking for faults
in ordinary operation, at errors, resets and mode changes, and against the budgets, and the plan was
changed after it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ME-1
     - The first draft put release 1.6's RTL, model and bench on the mainline. The mainline's flow
       would then lay the changed RTL out afresh, so the routed database before the spare stage
       would no longer be release 1.4's, one ``[frozen]`` table could not hold both the spare stage
       and the change, and the views under ``[[rebuilt]]`` would come from new base layers.
     - high
     - The mainline keeps release 1.5's RTL, model, bench and flow. Release 1.6's RTL, model and
       bench changes are patches under ``eco/`` applied to a copy in the build. The change's stage
       reads the mainline's final database of each grade after its DEF checksum is found to be
       release 1.5's, and each grade has a configuration of its own (``bnd_eco2``,
       ``bnd133_eco2``) with the same locked limits and a ``[frozen]`` table against release 1.5's
       final DEF keeping ports, pins, pin order, outline, clock tree and base layers.
     - ``make eco2-base`` in each sign-off; ``signoff run --release`` of both configurations with
       the ``frozen`` check and equivalence against the patched RTL (record "Release 1.6 sign-off")
   * - ME-2
     - Taking the nearest unused spares of each kind can empty a cluster of a kind. A cell at that
       cluster's site is then 321.4 um from the next cluster in its row, against the 200 um reach.
     - medium
     - The stage never takes a cluster's last spare of a kind, so only kinds with two or more to a
       cluster are used, and it spreads the change over clusters near its loads. It writes a list
       of the spares used, which the cluster check reads.
     - ``make spare-clusters`` on both changed layouts, which holds every design cell within
       200 um of an unused spare of each kind, and its planted case of a list that takes a
       cluster's last spare of a kind
