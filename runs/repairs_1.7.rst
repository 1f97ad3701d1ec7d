Release 1.7: three RTL repairs
==============================

Release 1.6 had three faults in the RTL. Each is given below with its cause, the repair, and the
test that fails on release 1.6's RTL and passes on release 1.7's. Release 1.6's RTL is rebuilt for
these runs from release 1.7's by ``tests/faults/repairs_undone.patch``.

Merge into the tail of another frame
------------------------------------

The output queue merged an RS word into an RS tail of the same channel and burst tag whenever its
first byte was at most one past the tail's last byte. A word of the next frame with the same burst
tag, or a word whose range lay below the tail's, was merged, and its bytes were reported nowhere
and counted nowhere. The tail copy kept neither the tail's first byte nor its frame, and the
interface specification and the model stated the same rule, so no check saw it.

The repair merges a word only where it continues the tail's burst in the tail's frame: the same
channel, burst tag and frame, and a first byte from the tail's first byte to one past its last. The
formatter carries the word's frame parity, which tells the frames apart because a tail leaves the
queue within eight edges and a well-formed frame of a channel lasts at least 128 of its codes. The
tail copy keeps the first byte and the parity, 17 more flops, behind a clock gate of its own that
opens when a word is stored, merged or lost.

Late intervals at K = 16
------------------------

The interval index saturated at 15, and both the map update and the minislot decision compared it
with K. At K = 16 every interval past the sixteenth looked like interval 15, so it updated the map
and gave its minislot decisions, and their RS words, again. The index now saturates at 16 in the
lane context (one more flop a channel, 24 in all, behind the context's existing gates), so an
interval past the sixteenth counts as ``v >= K``. The words still carry it saturated at 15.

MAC reset into the settings and descriptors
-------------------------------------------

The MAC reset's synchronizers asserted at once in both clocks. Its assertion cleared the packet
queue's read side and entries, and the settings products, between ``clk_core`` edges, while the
parser's outputs drove the pending copies, the pending flags and the descriptor slots, which only
the core reset clears. A MAC reset inside the setup window of the edge that takes a settings packet
or a descriptor could leave a mix of old and new bits there.

The MAC reset is now sampled by a two-stage synchronizer in each clock, for its assertion as well
as its release, and is held released in scan mode, so its pin reaches nothing but those first
stages. The queues between the clocks restart on the core reset only, which clears both sides at
once. A MAC reset flushes their read sides instead: each shows itself empty and drops one stored
entry at each edge, so its Gray pointer still moves one step at a time. The read queue, the open
answers, the counters and the settings products clear at the second ``clk_core`` edge after the
assertion, and ``mac_ready`` and ``stat_valid`` fall at the second ``clk_mac`` edge.

Zero-delay simulation cannot put a reset inside a setup window, so this repair is tested by a
structural check on the synthesized netlist, ``scripts/reset_domains.py`` (record "Reset domain
check"): no register outside a reset's domain may keep a value from logic that the reset clears
between edges.

Runs
----

Each run below was made on release 1.7's RTL and on release 1.6's RTL. The bench runs are at
8.695 ns; at 7.5 ns they give the same lines.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.6's RTL
     - Release 1.7's RTL
   * - bench ``mergeframes`` (within the run ``overload``)
     - BENCH FAIL, 32 errors; ``edge 511: erase_data 901200030005, expected 901200000003``
     - BENCH PASS; 48 frames, 8 first words of a frame refused below the tail's first byte, 4
       refused inside its range, 8 first words of a second burst refused
   * - bench ``lateframes`` (within the run ``stream``)
     - BENCH FAIL, 100 errors; ``map word 02082bff of minislot 0, frame 0, expected 01e445ff as
       after its sixteenth interval``
     - BENCH PASS; 13 late intervals in 6 frames, 13 trellis words and no RS word from them,
       24 map words read back
   * - bench ``resetsweep``
     - BENCH FAIL, 2 errors; ``3 packets held off by mac_ready and 0 lost at a MAC reset,
       expected 2 and 1``
     - BENCH PASS
   * - ``make reset-domains`` / ``make reset-domains-release-1.6``
     - FAIL, 7,232 violations from ``rst_mac_n``, 7,152 of them in ``u_config`` (pending flags,
       pending copies, descriptor slots and the gates that load them)
     - PASS, no register input reached from ``rst_mac_n``, 1,383 reached from ``rst_core_n``
       and all of them cleared or reloaded within the reset

``make repairs-bench-case`` runs the first three on release 1.6's RTL and passes only when
``mergeframes``, ``lateframes`` and ``resetsweep`` fail there on the lines above. The runs
``resets`` and ``crossing`` pass on both, since their MAC-reset checks only allow the new timing.

Mutants
-------

The sign-off's mutant draw changes with the RTL. In run ``repairs-signoff-1`` it caught 28 of 30
mutants and 19 of 20 in control at both periods (release 1.6: 29 of 30 and 20 of 20), above the bars
of 26 and 14. Three survive, none caught by a test and each argued to change no output:

* ``u_lane1.u_env.valid_4`` never reset, as in every release since 1.2 (record "Mutant draws").
* Bit 10 of the tail copy's first byte stuck at 0 at the edge that stores an overflow word. An
  overflow tail merges nothing, and the next word stored reloads the whole copy, so the bit is never
  read while it is wrong.
* In control, the reader's ``state_q == MAP_WAIT`` stuck at 1 in the load of its answer registers,
  which lets a map answer load them in ``MAP_ISSUE`` without the acknowledge. A lane's map answer
  follows its acknowledge of the read by four edges (``u_map``'s response pipeline), the reader
  leaves ``MAP_ISSUE`` at the acknowledge, and a reset outlasts the pipeline, so in ``MAP_ISSUE``
  no answer comes without the acknowledge.

Unit comparison
---------------

``make compare-units`` compares each gated unit with its release 1.2 RTL. The lane context, both
clock-crossing queues and the output queue changed function in release 1.7, so each reference is
brought to the new function by a patch under ``tests/cases`` (``ref_1.7_*.patch``) that keeps
release 1.2's ungated structure, and a cover condition must hold in each run (a flush with entries
stored, a merge that extends the tail, a word that the new rule refuses). All ten runs, five units
at two seeds and 400,000 cycles, pass in 39 s; faults planted in the new units (a flush without its
pop or its empty flag, the parity or first-byte test taken out of the merge, the merges taken out
of the tail gate's enable, the index narrowed to 4 bits) each give a mismatch. Taking
``overflow_full`` out of the tail gate's enable gives none, because a full queue that ends in an
overflow word follows an edge that stored that word and reloaded the copy.

What stays open
---------------

- The bench never has a settings packet or a descriptor in flight when the MAC reset lands; the
  structural check is the only test of that case.
- The queue tells frames apart by their parity. A stream that starts frames of one channel fewer
  than 8 codes apart, which no well-formed stream does, can merge a word into a tail from two
  frames before (interface specification, section Malformed streams).
- In ``mergeframes`` the output queue is full at 59 of 6,193 edges and holds 2.6 words on average,
  since at C = 2 each lane gives at most one RS word every two cycles. Channel 8 pauses one cycle
  after code 1 of each frame, so that its frames meet lane 1's runs at eight phases.
- At K = 16 a trellis word of a late interval carries index 15, the index of the frame's last real
  interval.
