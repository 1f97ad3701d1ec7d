Bench checks against the specification
======================================

The testbench compares ``erase_valid`` and ``erase_data`` with the reference model at every
``clk_core`` edge after the first reset, and every status answer with the model's answer for the
edges at which it may have been formed. Every rule that decides an erasure word or an answer is
therefore checked wherever a run exercises it. The tables below name, for each requirement of the
interface specification and each observable one of the block specification, the runs that exercise
it and any check of its own. Runs are the bench runs of ``design.json`` (``test=NAME``) and the
saturation run (``+test=saturate``, record "Saturation run").

The column Periods gives the ``clk_core`` periods at which a check holds, with ``clk_mac`` at 16 ns.
"Any" stands for every period from 6.666 to 8.695 ns. The model takes both periods from the run
(``+period_ns``) and derives every edge count that crosses between the clocks, and the bench plans
its stimulus by time or by both clocks wherever one side must meet a count of the other's cycles.
Where a check's figure changes with the period it is given at 8.695 and 7.5 ns. The runs that show
it are listed in the record "Bench runs at four core periods".

Ports, stream and settings
--------------------------

.. list-table::
   :header-rows: 1

   * - Requirement (interface specification, section)
     - Check
     - Periods
   * - ``scan_out`` is 0 in functional operation (Ports)
     - compared with 0 at every falling edge of ``clk_core``, every run
     - any
   * - global channel is 12 x lane + local (Channels and lanes)
     - channel field of every word, every run
     - any
   * - halves of channels 12 to 15 are ignored; ``demod_valid`` low takes nothing (Demodulator stream)
     - ``stream`` and ``random``: 20% junk halves and 5% idle cycles
     - any
   * - skipped intervals and late frame starts follow the interval index (Demodulator stream)
     - ``stream``, channels 0, 1 and 13
     - any
   * - the stream rules on chips and codes
     - obligations of the demodulator, which the bench's scheduler keeps; ``stream`` drives chips a
       whole interval ahead on channels 2, 7, 15 and 19
     - any
   * - slicing of every modulation, the cross constellations on the square grid, codes 6 and 7 as
       QPSK (Modulations)
     - ``extremes``, channels 1 to 6 at the corner values; random modulations 0 to 7 in ``workload``,
       ``bursts`` and ``overload``
     - any
   * - products, saturation, ``cpm_log2`` 0, 6 and 7 taken as 1 and 5, values after core reset
       (Settings)
     - settings reads of every selector in ``settings`` and after each core reset in ``resets``;
       ``extremes`` sets the floors and factors at their limits
     - any
   * - activation on the chip side, the code side and at the frame start, whether or not the channel
       is in step; a second packet replaces the pending copy (MAC stream, When settings take effect)
     - ``settings``: a sweep over all 24 channels with events one bit away from ``A`` for both values
       of every bit, the chip side taken before the code side, replacement before either side takes
       it, replacement after the arming code, and ``A`` = 0; settings reads between the events.
       Then changes mid-stream on eight channels
     - any; a change mid-stream may start at 3 code positions from 8.667 ns up, 4 below, so that its
       packet has 6.5 ``clk_mac`` cycles to leave the MAC queue
   * - chip power, window sums saturating at 65535, the window test, the two newest results
       (Envelope detection)
     - ``extremes`` (windows of 1 and 128 chips, ``env_prod`` limits); ``stream`` channels 7, 8, 19
       and 20 look up every tag with the chips in step and a whole interval ahead, results
       alternating
     - any
   * - chips and codes ignored after a core reset until their first chip or frame start; index 128
       and above ignored (Envelope detection, Residual detection)
     - ``resets`` (frame starts at the first three edges after a release), ``stream`` channels 4
       and 14
     - any
   * - interval index, frame tag, energies, contributions and hit codes (Residual detection)
     - every run
     - any
   * - margins saturating at -8192 and +8191 and restarting at code index 0
     - ``extremes``: channels 12 and 13 saturate, and every channel of both lanes runs intervals
       whose margins end exactly at 1 or 0, through saturation and back, or flat, ending on either
       kind of code after an even or odd number of unused codes
     - any
   * - the interval decision, the newer of two results of one tag winning
     - every run; ``resets`` and ``mapread`` run one interval per frame, so both stored results
       carry tag 0
     - any
   * - burst pointer, slots per frame parity, slots cleared at the frame start (Bursts)
     - ``bursts``: frames alternate four slots and one, so a slot left from two frames before shows;
       ``workload``
     - any
   * - map update, replacement at the first write of a frame, saturation of energy and count
       (Minislot map)
     - ``extremes`` channels 0 and 19 saturate both fields, with the codes of a word 1 to 7 cycles
       apart; map reads of the words; ``saturate`` repeats it on channels 0 and 12
     - any
   * - no map update and no RS word for ``v`` >= ``K``; minislot decision on energy or hit count
     - ``stream`` (late frame start), ``bursts``, ``extremes`` (channel 19 erases on 200 hits,
       channel 0 only at saturation)
     - any

Erasure stream and queue
------------------------

.. list-table::
   :header-rows: 1

   * - Requirement (interface specification, section)
     - Check
     - Periods
   * - word formats, byte ranges, ``erase_data`` 0 when not valid, kind 00 never (Erasure stream)
     - every word of every run
     - any
   * - trellis word at edge 9 and RS word at edge 10 with no word waiting (Latency)
     - cycle-exact comparison in every run; ``workload`` prints 9 and 10 as figures, against the
       budgets of 10 and 12
     - any
   * - candidate order, output register, append, overflow words, lost words (Output queue and
       overload)
     - ``overload``, ``saturate``
     - any
   * - tail merge: a first byte one past the tail's last, a lower range, two bytes past it, another
       channel or tag, a word behind an earlier word of its edge, a tail that leaves at that edge
     - ``overload`` counts each case and fails where one is not met, and every queue entry takes a
       merge and a merge of a lower range. A phase of its own brings a lane 0 RS word that fits the
       tail behind a lane 0 trellis word of its edge (5 times in 6 rounds)
     - any; further merge phases run while an entry lacks either kind of merge
   * - every lost word is counted
     - ``overload`` (counters reads back to back), ``saturate``
     - any

MAC side and answers
--------------------

.. list-table::
   :header-rows: 1

   * - Requirement (interface specification, section)
     - Check
     - Periods
   * - ``mac_ready`` and ``stat_valid`` low while either reset is active, from the assertion, and
       at the first two ``clk_mac`` edges after a release (MAC stream, Resets)
     - every ``clk_mac`` edge of every run, and 1 ps after each assertion; ``resets`` and
       ``resetsweep`` count the releases watched
     - any; every reset changes at least 0.06 ns from every edge of both clocks
   * - a packet is taken once, never while the logic behind the port is in reset
     - ``resetsweep`` (a packet at every ``clk_mac`` and ``clk_core`` offset of a reset of either
       side), ``crossing``
     - any
   * - packets above channel 23 refused and counted, and such a read gets no answer
     - ``status``, ``crossing``; an answer with no read outstanding fails
     - any
   * - a descriptor is taken only for the next frame tag, else refused and counted
     - ``bursts`` (a refused descriptor every frame), ``random``
     - any
   * - bits that no field uses are ignored
     - ``random`` fills them
     - any
   * - packet queue order and timing, interval settings five edges apart (Packet queue)
     - ``status`` (40 interval-settings packets back to back); capture edges of counters reads
     - any
   * - read queue of 4, dropped reads counted, answers in order, three words, every field
       (Read requests)
     - ``status`` (a flood of 14 reads), every read of every run
     - any
   * - map reads: no data until a frame completes, the completed frame's word, the frame tag taken
       at issue, waiting for writes of the same word still in the lane
     - ``resets`` (after each core reset), ``mapread`` (reads around frame boundaries, and reads of
       minislot 63 just after a frame start at eight offsets)
     - any; at exactly 8.0 ns the clocks keep one phase, so the frame start of the minislot 63 reads
       falls 1 to 8 edges after the read's take edge and never at it
   * - settings reads return the code side's settings, ``env_prod`` and ``window_log2`` the chip
       side's
     - ``settings`` (chip side taken before the code side)
     - any
   * - counters cleared on read: capture edge, an event at the capture edge counted for the next
       answer, saturation from the last clear, either reset clearing them, no events until the third
       edge after a release (Counters cleared on read)
     - ``overload``, ``status`` (refused packets at a capture edge, below and at saturation),
       ``resetsweep`` (resets from three edges before to ``2 + ceil(5 x 16 / Tc)`` after a capture
       edge), ``saturate`` (each counter just below and past saturation, then cleared)
     - any; ``resetsweep`` sweeps to 12 edges after the capture at 8.695 ns and 13 at 7.5 ns.
       ``status`` holds the refused packet behind two interval-settings packets at 8.0 ns and
       slower, three below. ``overload`` places one too, because at exactly 8.0 ns its random
       packets never meet a capture edge
   * - capture edge behind a map read that waits for its bank
     - ``mapread``
     - any
   * - a held ``stat_ready`` stops only the answers (Status stream)
     - ``status``: answers held while descriptors and settings flow, and an answer taken while
       ``stat_ready`` is low fails
     - any
   * - map-read header at ``clk_mac`` edges ``first`` to ``last``, and at
       ``last + ceil(w Tc / 16)`` at the latest with the bank held ``w`` cycles (Map-read answer
       timing)
     - ``mapread``: 48 reads without contention at varied phases, and runs of 2 to 6 busy cycles
     - any; edges 7 to 8 at 8.695 ns, 7 at 7.5 ns and 6 to 7 at 6.666 ns. At exactly 8.0 ns every
       read meets the one phase that gives 7
   * - resets clear the state named, lanes carry on through a MAC reset, minimum length (Resets)
     - ``resets`` and ``resetsweep`` at exactly 256 ns; ``crossing``; ``resetsweep`` holds a map read
       in the read queue through a MAC reset
     - any; the first reset of ``resetsweep`` falls within 1.8 ns of 2 ns so that its release is in
       step with both clocks, and the read held through a MAC reset finds its bank busy for 780 ns
   * - malformed streams (Malformed streams)
     - ``stream``: codes and chips past index 127, an interval without code 127, ``v`` >= ``K``, a
       frame without its last interval, ``frame_first`` on every code
     - any

The block specification adds these observable rules: the map loop (a later code of the same word up
to six codes behind sees its sum, the same-edge case included), checked by ``stream`` (lane 1 at
distances 1 to 7) and ``extremes`` (both lanes, counts past 127); and a map read in the cycle of the
frame start that completes the first frame answering no data, checked by ``mapread`` (channels 5
and 17 start late).

Not checked
-----------

* Late synchronizers: the capture edge at the fifth edge, the map answer written at the eleventh
  edge and taken at ``clk_mac`` edge ``late`` (9 at 8.695 and 7.5 ns). A zero-delay simulation has
  no late synchronizer, so the bench holds the nominal edges. Where an edge of one clock falls at the
  same instant as an edge of the other, the first synchronizer stage of the simulation takes the old
  value, and the model counts the ``clk_core`` edge before the ``clk_mac`` edge to match.
* Phases at exactly 8.0 ns. The two clocks then keep one phase for the whole run, so a check that
  relies on varied phases sees only that one, as listed in the tables.
* ``mac_ready`` falling on a full packet queue. The interface specification gives no depth; the
  bench counts the cycles held and checks each packet by its effect.
* The count of an overflow word saturating at 65535. An overflow word reaches the output register
  within 8 edges of its creation and takes at most 3 lost words an edge, so no input reaches 65535.
* A reset asserted within a setup window of ``clk_core``, and a dropped read on a capture edge. The
  first needs a metastable flop, and the second can't occur, since the read queue holds at most 3
  entries at any capture edge.
* Scan shift and capture, clocks, timing and layout. They lie outside the functional bench.
