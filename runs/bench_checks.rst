Bench checks against the specification
======================================

The testbench compares ``erase_valid`` and ``erase_data`` with the reference model at every
``clk_core`` edge after the first reset, and every status answer with the model's answer for the
edges at which it may have been formed. Every rule that decides an erasure word or an answer is
therefore checked wherever a run exercises it. The tables below name, for each requirement of the
interface specification and each observable one of the block specification, the runs that exercise
it and any check of its own. Runs are the bench runs of ``design.json`` (``test=NAME``) and the
saturation run (``+test=saturate``, record "Saturation run").

Ports, stream and settings
--------------------------

.. list-table::
   :header-rows: 1

   * - Requirement (interface specification, section)
     - Check
   * - ``scan_out`` is 0 in functional operation (Ports)
     - compared with 0 at every falling edge of ``clk_core``, every run
   * - global channel is 12 x lane + local (Channels and lanes)
     - channel field of every word, every run
   * - halves of channels 12 to 15 are ignored; ``demod_valid`` low takes nothing (Demodulator stream)
     - ``stream`` and ``random``: 20% junk halves and 5% idle cycles
   * - skipped intervals and late frame starts follow the interval index (Demodulator stream)
     - ``stream``, channels 0, 1 and 13
   * - the stream rules on chips and codes
     - obligations of the demodulator, which the bench's scheduler keeps; ``stream`` drives chips a
       whole interval ahead on channels 2, 7, 15 and 19
   * - slicing of every modulation, the cross constellations on the square grid, codes 6 and 7 as
       QPSK (Modulations)
     - ``extremes``, channels 1 to 6 at the corner values; random modulations 0 to 7 in ``workload``,
       ``bursts`` and ``overload``
   * - products, saturation, ``cpm_log2`` 0, 6 and 7 taken as 1 and 5, values after core reset
       (Settings)
     - settings reads of every selector in ``settings`` and after each core reset in ``resets``;
       ``extremes`` sets the floors and factors at their limits
   * - activation on the chip side, the code side and at the frame start, whether or not the channel
       is in step; a second packet replaces the pending copy (MAC stream, When settings take effect)
     - ``settings``: a sweep over all 24 channels with events one bit away from ``A`` for both values
       of every bit, the chip side taken before the code side, replacement before either side takes
       it, replacement after the arming code, and ``A`` = 0; settings reads between the events.
       Then changes mid-stream on eight channels
   * - chip power, window sums saturating at 65535, the window test, the two newest results
       (Envelope detection)
     - ``extremes`` (windows of 1 and 128 chips, ``env_prod`` limits); ``stream`` channels 7, 8, 19
       and 20 look up every tag with the chips in step and a whole interval ahead, results
       alternating
   * - chips and codes ignored after a core reset until their first chip or frame start; index 128
       and above ignored (Envelope detection, Residual detection)
     - ``resets`` (frame starts at the first three edges after a release), ``stream`` channels 4
       and 14
   * - interval index, frame tag, energies, contributions and hit codes (Residual detection)
     - every run
   * - margins saturating at -8192 and +8191 and restarting at code index 0
     - ``extremes``: channels 12 and 13 saturate, and every channel of both lanes runs intervals
       whose margins end exactly at 1 or 0, through saturation and back, or flat, ending on either
       kind of code after an even or odd number of unused codes
   * - the interval decision, the newer of two results of one tag winning
     - every run; ``resets`` and ``mapread`` run one interval per frame, so both stored results
       carry tag 0
   * - burst pointer, slots per frame parity, slots cleared at the frame start (Bursts)
     - ``bursts``: frames alternate four slots and one, so a slot left from two frames before shows;
       ``workload``
   * - map update, replacement at the first write of a frame, saturation of energy and count
       (Minislot map)
     - ``extremes`` channels 0 and 19 saturate both fields, with the codes of a word 1 to 7 cycles
       apart; map reads of the words; ``saturate`` repeats it on channels 0 and 12
   * - no map update and no RS word for ``v`` >= ``K``; minislot decision on energy or hit count
     - ``stream`` (late frame start), ``bursts``, ``extremes`` (channel 19 erases on 200 hits,
       channel 0 only at saturation)

Erasure stream and queue
------------------------

.. list-table::
   :header-rows: 1

   * - Requirement (interface specification, section)
     - Check
   * - word formats, byte ranges, ``erase_data`` 0 when not valid, kind 00 never (Erasure stream)
     - every word of every run
   * - trellis word at edge 9 and RS word at edge 10 with no word waiting (Latency)
     - cycle-exact comparison in every run; ``workload`` prints 9 and 10 as figures, against the
       budgets of 10 and 12
   * - candidate order, output register, append, overflow words, lost words (Output queue and
       overload)
     - ``overload``, ``saturate``
   * - tail merge: a first byte one past the tail's last, a lower range, two bytes past it, another
       channel or tag, a word behind an earlier word of its edge, a tail that leaves at that edge
     - ``overload`` counts each case and fails where one is not met, and every queue entry takes a
       merge and a merge of a lower range
   * - every lost word is counted
     - ``overload`` (counters reads back to back), ``saturate``

MAC side and answers
--------------------

.. list-table::
   :header-rows: 1

   * - Requirement (interface specification, section)
     - Check
   * - ``mac_ready`` and ``stat_valid`` low while either reset is active, from the assertion, and
       at the first two ``clk_mac`` edges after a release (MAC stream, Resets)
     - every ``clk_mac`` edge of every run, and 1 ps after each assertion; ``resets`` and
       ``resetsweep`` count the releases watched
   * - a packet is taken once, never while the logic behind the port is in reset
     - ``resetsweep`` (a packet at every ``clk_mac`` and ``clk_core`` offset of a reset of either
       side), ``crossing``
   * - packets above channel 23 refused and counted, and such a read gets no answer
     - ``status``, ``crossing``; an answer with no read outstanding fails
   * - a descriptor is taken only for the next frame tag, else refused and counted
     - ``bursts`` (a refused descriptor every frame), ``random``
   * - bits that no field uses are ignored
     - ``random`` fills them
   * - packet queue order and timing, interval settings five edges apart (Packet queue)
     - ``status`` (40 interval-settings packets back to back); capture edges of counters reads
   * - read queue of 4, dropped reads counted, answers in order, three words, every field
       (Read requests)
     - ``status`` (a flood of 14 reads), every read of every run
   * - map reads: no data until a frame completes, the completed frame's word, the frame tag taken
       at issue, waiting for writes of the same word still in the lane
     - ``resets`` (after each core reset), ``mapread`` (reads around frame boundaries, and reads of
       minislot 63 just after a frame start at eight offsets)
   * - settings reads return the code side's settings, ``env_prod`` and ``window_log2`` the chip
       side's
     - ``settings`` (chip side taken before the code side)
   * - counters cleared on read: capture edge, an event at the capture edge counted for the next
       answer, saturation from the last clear, either reset clearing them, no events until the third
       edge after a release (Counters cleared on read)
     - ``overload``, ``status`` (refused packets at a capture edge, below and at saturation),
       ``resetsweep`` (resets from three edges before to twelve after a capture edge), ``saturate``
       (each counter just below and past saturation, then cleared)
   * - capture edge behind a map read that waits for its bank
     - ``mapread``
   * - a held ``stat_ready`` stops only the answers (Status stream)
     - ``status``: answers held while descriptors and settings flow, and an answer taken while
       ``stat_ready`` is low fails
   * - map-read header at ``clk_mac`` edge 7 or 8, and at ``8 + ceil(w x 8.695 / 16)`` at the
       latest with the bank held ``w`` cycles (Map-read answer timing)
     - ``mapread``: 48 reads without contention at varied phases, and runs of 2 to 6 busy cycles
   * - resets clear the state named, lanes carry on through a MAC reset, minimum length (Resets)
     - ``resets`` and ``resetsweep`` at exactly 256 ns; ``crossing``; ``resetsweep`` holds a map read
       in the read queue through a MAC reset
   * - malformed streams (Malformed streams)
     - ``stream``: codes and chips past index 127, an interval without code 127, ``v`` >= ``K``, a
       frame without its last interval, ``frame_first`` on every code

The block specification adds these observable rules: the map loop (a later code of the same word up
to six codes behind sees its sum, the same-edge case included), checked by ``stream`` (lane 1 at
distances 1 to 7) and ``extremes`` (both lanes, counts past 127); and a map read in the cycle of the
frame start that completes the first frame answering no data, checked by ``mapread`` (channels 5
and 17 start late).

Not checked
-----------

* Late synchronizers: the capture edge at the fifth edge, the map answer written at the eleventh
  edge and taken at ``clk_mac`` edge 9. A zero-delay simulation has no late synchronizer, so the
  bench holds the nominal edges.
* ``mac_ready`` falling on a full packet queue. The interface specification gives no depth; the
  bench counts the cycles held and checks each packet by its effect.
* The count of an overflow word saturating at 65535. An overflow word reaches the output register
  within 8 edges of its creation and takes at most 3 lost words an edge, so no input reaches 65535.
* A reset asserted within a setup window of ``clk_core``, and a dropped read on a capture edge. The
  first needs a metastable flop, and the second can't occur, since the read queue holds at most 3
  entries at any capture edge.
* A lane 0 RS word behind a lane 0 trellis word of the same edge, with the RS word fitting the tail
  of the edge before. The RS word and the trellis word must come from two channels of lane 0 at
  adjacent codes while a burst on lane 1 has left the queue filled; no run reaches it.
* Scan shift and capture, clocks, timing and layout. They lie outside the functional bench.
