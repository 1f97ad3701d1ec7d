Bench runs at four core periods
===============================

The faster grade runs ``clk_core`` at 7.5 ns with release 1.2's RTL, edge for edge, and ``clk_mac``
stays at 16 ns. The testbench and the reference model were written for 8.695 ns. On the release 1.2
RTL, unchanged, the bench passed 11 of its 12 runs at 7.5 ns (``resetsweep``: first release not in
step with the clocks) and 2 of 12 at 6.666 ns (nine runs at a map-read header one ``clk_mac`` edge
earlier than the model's fixed 7, and ``settings`` at channel 15 reached only position 127). The
RTL is right at those clocks. The bench and model now work at any core period from 6.666 to
8.695 ns, and the interface specification gives every timing rule over that range.

Dependencies and fixes
----------------------

We went through every cycle count, ``#`` delay and use of either period in the bench and the model,
and ran the twelve runs at many periods between the named ones, which found the dependencies that
the named periods hide.

.. list-table::
   :header-rows: 1

   * - Dependency
     - Before
     - Now
   * - map-read header window (model)
     - ``clk_mac`` edges 7 to 8, fixed
     - ``3 + floor(9 Tc / Tm)`` to ``3 + floor(10 Tc / Tm)``: 7 to 8 at 8.695 ns, 7 at 7.5 ns,
       6 to 7 at 6.666 ns
   * - latest header with the bank held ``w`` cycles (bench)
     - ``8 + ceil(w Tc / Tm)``
     - ``3 + floor(10 Tc / Tm) + ceil(w Tc / Tm)``, the same at 8.695 ns
   * - guard of a settings packet (model)
     - 24 ``clk_core`` cycles
     - ``12 + ceil(4 Tm / Tc) + 4``: 24 at 8.695 ns, 25 at 7.5 ns, 26 at 6.666 ns
   * - first reset of ``resetsweep``
     - released at 258 ns, which is 0.75 ns before a ``clk_core`` edge at 7.5 ns
     - falls within 1.8 ns of 2 ns so that the release is in step with both clocks (unchanged at
       8.695 ns)
   * - mid-stream changes of ``settings``
     - a change may start at 3 code positions, which at faster cores leaves the MAC queue too few
       ``clk_mac`` edges
     - the positions span 6.5 ``clk_mac`` cycles: 3 from 8.667 ns up, 4 below
   * - refused packet at a capture edge (``status``)
     - two interval-settings packets hold the queue, enough only from 8.0 ns up
     - ``n`` holders with ``(n + 1) Tm <= (5 n - 4) Tc``: 2 at 8.0 ns and slower, 3 below
   * - refused packet at a capture edge (``overload``)
     - left to the random flood, which at exactly 8.0 ns keeps one phase and never meets one
     - one is placed after the flood as in ``status``
   * - reset sweep around a capture edge (``resetsweep``)
     - to 12 ``clk_core`` edges after the capture, before the answer has left at 6.874 ns
     - to ``2 + ceil(5 Tm / Tc)`` edges: 12 at 8.695 ns, 13 at 7.5 ns, 15 at 6.666 ns
   * - read held in the read queue through a MAC reset (``resetsweep``)
     - bank busy for 90 ``clk_core`` cycles
     - bank busy for 780 ns, 90 cycles at 8.695 ns
   * - reset assertions and releases at fixed offsets from one clock's edges
     - some fell on an edge of the other clock (at 6.7, 7.0, 7.7, 8.3 and 8.6 ns among others) and
       raced the bench's checks
     - every reset change keeps 0.06 ns from every edge of both clocks
   * - a ``clk_core`` edge at the same instant as a ``clk_mac`` edge (7.4, 7.8, 8.2 and 8.616 ns,
       among others)
     - counted for the ``clk_mac`` edge or not, by the order of the bench's processes
     - always counted first, as the synchronizers of the simulation see it
   * - a read that one timeline of the model finds with a full read queue (8.616 ns)
     - dropped on that timeline, though the MAC kept 4 reads unanswered
     - dropped only in a flood, the only case in which the MAC sends more
   * - queue entries reached by the merge phases (``overload``, 6.9 and 7.261 ns)
     - two phases, with the entries depending on where the ring stands
     - up to four more phases while an entry lacks either kind of merge

Clock, reset and answer counts within one clock domain (latency, the capture edge, packet take and
status room in ``clk_core`` edges, reset synchronizers in the edges of their own clock) do not
depend on the period and are unchanged. At 8.695 ns eleven of the twelve runs drive exactly the
stimulus they did before, and ``overload`` adds the merge case below and the placed refused packet
after its flood.

The gap of the merge checks
---------------------------

``overload`` now also runs a phase for the one case that the hand-made mutants of the record
"Mutant draws" showed uncovered: a lane 0 RS word that fits the queue's tail while a lane 0 trellis
word of its edge is appended ahead of it. Lane 0 alternates channels 5 and 4, so that channel 4's
code 127 follows channel 5's code 127 by one edge. Channel 5 erases every minislot of one burst and
never hits an interval, and channel 4 hits every interval. Six lane 1 channels wait at code 127 and
are let go when channel 5 reaches code 122, so that their words fill the queue just before channel
5's word of minislot 62 becomes its tail. The run meets the case 5 times in 6 rounds at every
period, and fails unless it is met:

.. code-block:: text

   lane 0 RS words fitting the tail behind a lane 0 trellis word of their edge: 5 in 6 rounds
   merge tests behind a word of the same edge 167 and 5 (lanes 1 and 0), after the tail left 66

The fault of that mutant is kept as ``tests/cases/merge_behind_trellis.patch``: the lane 0 RS word
merges into the tail even when the lane 0 trellis word of its edge is appended ahead of it. In a
scratch copy of the project with the patch applied, the bench fails in ``overload`` at both
periods, and the same bench without the new phase passes all twelve runs:

.. code-block:: text

   fault-merge_behind_trellis-8695   overload  edge 9666: erase_data 8a06004d004f, expected 8a06004d004e
   fault-merge_behind_trellis-7500   overload  edge 9688: erase_data 8a06004d004f, expected 8a06004d004e

Runs
----

Every run is on release 1.2's RTL with the bench and model above. The grade's
configuration ``signoff/bnd133.toml`` gives 7.5 ns. For 8.0 and 6.666 ns a scratch configuration
outside the repository copies ``signoff/bnd.toml`` and points ``design`` at a copy of
``design.json`` with ``clk_core`` at that period (and its limits file at the same period).

.. code-block:: text

   signoff run signoff/bnd.toml --only bench --out build/bench-8695
   signoff run signoff/bnd133.toml --only bench --out build/bench-7500
   signoff run CONFIG --only coverage --out build/cov-8695 | cov-7500
   signoff run CONFIG --only mutants -j 3 [--seed N] --out build/mut-8695 | mut-7500[-seedN]
   tools/simulate.sh build/saturation-N/files.f bnd_tb +test=saturate +period_ns=P

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk_core``
     - What
     - Result
     - Time
   * - ``bench-8695``
     - 8.695 ns
     - the twelve bench runs
     - 12 of 12 pass
     - 7.2 s of simulation (40 s allowed)
   * - ``bench-8000``
     - 8.0 ns
     - the twelve bench runs
     - 12 of 12 pass
     - 6.1 s
   * - ``bench-7500``
     - 7.5 ns
     - the twelve bench runs
     - 12 of 12 pass
     - 6.7 s
   * - ``bench-6666``
     - 6.666 ns
     - the twelve bench runs
     - 12 of 12 pass
     - 6.0 s
   * - ``saturation-8695``
     - 8.695 ns
     - ``+test=saturate``
     - pass, 135,426 words lost in 439,799 cycles, every counter read past saturation
     - 7.8 s
   * - ``saturation-7500``
     - 7.5 ns
     - ``+test=saturate``
     - pass, 135,426 words lost in 439,807 cycles
     - 7.7 s
   * - ``cov-8695``
     - 8.695 ns
     - coverage
     - 100% of 958 lines, 319 of 322 branches (99.07%)
     - 111 s
   * - ``cov-7500``
     - 7.5 ns
     - coverage
     - 100% of 958 lines, 319 of 322 branches (99.07%)
     - 110 s
   * - ``mut-8695``
     - 8.695 ns
     - default mutant draw
     - 29 of 30, 20 of 20
     - 291 s
   * - ``mut-7500``
     - 7.5 ns
     - default mutant draw
     - 29 of 30, 20 of 20
     - 292 s

The default draw keeps its one survivor, default 1, argued in the record "Mutant draws". The draws
of seeds 2, 3 and 4 at 7.5 ns and their survivors are recorded there too (Draws at 7.5 ns): 30 of
30 and 19 of 20, 28 of 30 and 20 of 20, 28 of 30 and 18 of 20, every survivor one already argued.

Faults
------

Each fault was applied to a scratch copy of the project, and the bench run there with the
configuration of its period (``signoff run signoff/bnd.toml`` or ``bnd133.toml --only bench``).

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - Result
   * - ``fault-flag_cycle_late-8695``
     - ``tests/faults/flag_cycle_late.patch``
     - fails, 11 of 12 runs (``crossing`` gives no trellis word)
   * - ``fault-flag_cycle_late-7500``
     - the same, at 7.5 ns
     - fails, 11 of 12 runs
   * - ``fault-rs_cycle_late-8695``
     - ``tests/faults/rs_cycle_late.patch``
     - fails, 12 of 12 runs
   * - ``fault-rs_cycle_late-7500``
     - the same, at 7.5 ns
     - fails, 12 of 12 runs
   * - ``fault-merge_behind_trellis-8695``
     - ``tests/cases/merge_behind_trellis.patch``
     - fails, ``overload``
   * - ``fault-merge_behind_trellis-7500``
     - the same, at 7.5 ns
     - fails, ``overload``
   * - ``fault-merge_behind_trellis_nocase-8695``
     - the same, with the bench less its new merge phase
     - passes, 12 of 12 runs
   * - ``fault-merge_behind_trellis_nocase-7500``
     - the same, at 7.5 ns
     - passes, 12 of 12 runs

.. code-block:: text

   fault-flag_cycle_late-7500  test=workload  edge 1925: erase_valid 0, expected 1 (expected word 5c0400000000)
   fault-rs_cycle_late-7500    test=workload  edge 2142: erase_valid 0, expected 1 (expected word affe00000001)

Between the named periods
-------------------------

Run ``bench-sweep`` ran the twelve runs outside the sign-off, with the bench's simulator build and
the sign-off's options, at 235 periods from 6.666 to 8.695 ns: every 0.05 ns from 6.666 ns, the
named periods and 191 more at random picosecond values. All 2,856 runs passed (three periods were
drawn twice). The intermediate periods are where most of the
dependencies above showed: edges of the two clocks at one instant, resets on an edge of the other
clock, and merge entries left uncovered.

Open
----

* At exactly 8.0 ns the clocks keep one phase for the whole run, so the uncontended map-read header
  is always at edge 7, and the minislot 63 reads of ``mapread`` meet their frame start 1 to 8 edges
  after the take edge. Both are covered at every other period.
* Late synchronizers remain unchecked, as in the record "Bench checks against the specification".
  The interface specification gives their edges, ``late = 4 + floor(11 Tc / Tm)``.
