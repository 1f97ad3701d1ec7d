Mutant draws
============

The sign-off's mutant check plants one fault at a time in the RTL and runs every bench run on it. A
draw takes 30 mutants over all modules and 20 more in control logic, and the bench must catch 26 and
14 of them. The draw follows from the text of each expression, and ``--seed N`` gives another one.
The default draw and the draws of seeds 2, 3 and 4 were run on the mainline RTL (release 1.1's
function); each survivor got a test or a written argument, and the same four draws were run again:

.. code-block:: text

   signoff run signoff/bnd.toml --only mutants -j 3 [--seed N] --out build/mut-default | mut-seedN

The RTL was the same in both rounds, so each draw picked the same mutants, and only the bench
changed. The reruns wrote to ``build/mut-default-after`` and ``build/mut-seedN-after``. After the
coverage run, a last default draw on the final bench (run ``mutants-default-final``, ``-j 6``) gave
29 of 30 and 20 of 20 again, with the same survivor.

Scores
------

.. list-table::
   :header-rows: 1

   * - Draw
     - Run before the new tests
     - All modules
     - Control
     - Run after
     - All modules
     - Control
   * - default
     - ``mutants-default``
     - 29 of 30
     - 20 of 20
     - ``mutants-default-rerun``
     - 29 of 30
     - 20 of 20
   * - seed 2
     - ``mutants-seed2``
     - 28 of 30
     - 18 of 20
     - ``mutants-seed2-rerun``
     - 30 of 30
     - 19 of 20
   * - seed 3
     - ``mutants-seed3``
     - 25 of 30, below the bar
     - 18 of 20
     - ``mutants-seed3-rerun``
     - 28 of 30
     - 20 of 20
   * - seed 4
     - ``mutants-seed4``
     - 24 of 30, below the bar
     - 18 of 20
     - ``mutants-seed4-rerun``
     - 26 of 30
     - 18 of 20

.. code-block:: text

   mutants-seed3   FAIL  mutants  1 of 2 items passed, 483 s
                   fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   mutants-seed4   FAIL  mutants  1 of 2 items passed, 496 s
                   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)
   mutants-seed3-rerun  PASS  mutants  2 of 2 items passed, 383 s
   mutants-seed4-rerun  PASS  mutants  2 of 2 items passed, 522 s
   mutants-default-rerun  PASS  mutants  2 of 2 items passed, 363 s
   mutants-default-final  PASS  mutants  2 of 2 items passed, 225 s
           note: survivor 1 (all): rtl/bnd_envelope.sv:198: u_lane1.u_env.valid_4 is never reset

Survivors and their tests
-------------------------

Every survivor of the first round is listed below. A channel named by the tool as
``g_position[P]`` is channel ``P`` for ``P`` below 12 and ``P - 4`` above.

.. list-table::
   :header-rows: 1

   * - Draw, number
     - Place and unit
     - Mutation
     - Why the old bench missed it
     - Fate
   * - seed 2, 1
     - ``bnd_config.sv:412``, channel 17
     - ``frame_armed_q`` inverted
     - frame settings pending over a frame start before their arming code were never read back on
       this channel
     - activation sweep (``settings``)
   * - seed 2, 111 (control)
     - ``bnd_config.sv:430``, channel 14
     - a new frame packet does not clear ``frame_armed_q``
     - no frame packet replaced an armed one
     - activation sweep
   * - seed 3, 1
     - ``bnd_config.sv:394``, channel 2
     - ``frame_activation_q[2]`` stuck at 0
     - channel 2 never had a frame activation interval of 4 to 7 with a code one bit away from it
     - activation sweep
   * - seed 3, 27
     - ``bnd_config.sv:255``, channel 10
     - any first code arms the frame settings
     - as for seed 2, 1
     - activation sweep
   * - seed 2, 33
     - ``bnd_lane.sv:374``, lane 0
     - bit 0 of the code's tag stuck at 0 in the compare with the older envelope result
     - the older result counts only when the chips of the next interval are complete before code
       127; lane 0 never had that with an odd tag and a result of 1
     - envelope lookup (``stream``)
   * - seed 3, 31
     - ``bnd_lane_context.sv:108``, lane 1
     - bit 3 of the unused margin inverted where it is written
     - margins ended far from 0, so an error of 8 changed no sign
     - margin walks (``extremes``)
   * - seed 4, 24
     - ``bnd_lane_context.sv:100``, lane 0, channel 7
     - bit 7 of the stored unused margin inverted
     - as for seed 3, 31
     - margin walks
   * - seed 4, 27
     - ``bnd_map.sv``, lane 1
     - bit 7 of a bypass sum of stages 8 to 10 stuck at 0
     - lane 1 never used those stages with a hit count of 128 or more
     - bypass at all distances (``extremes``)
   * - seed 3, 91 (control)
     - ``bnd_output_queue.sv:135``, queue entry 4
     - a merge always writes its last byte into the entry, also when it is the smaller
     - no merge of a lower range ever happened; the old runs merged 10 words in all
     - merge phases (``overload``)
   * - seed 3, 99 (control)
     - ``bnd_map.sv:66``, lane 1
     - a map read does not wait for a write of its word still in the lane
     - reads at frame starts asked for minislots 0 to 2, written early in the frame
     - reads at frame starts (``mapread``)
   * - seed 2, 107 (control)
     - ``bnd_map.sv:84``, lane 1 bank 2
     - the bank is read in every cycle in which no code reads it
     - changes no output
     - argued below
   * - seed 3, 28
     - ``bnd_lane.sv:116``, lane 1
     - chips of channels 12 and 13 taken as known (constant 12 read as 14)
     - changes no output
     - argued below
   * - seed 3, 30
     - ``bnd_lane.sv:449``, lane 1
     - modulations 6 and 7 pass the clamp (constant 5 read as 7)
     - changes no output
     - argued below
   * - seed 4, 4
     - ``bnd_residual.sv:141``, lane 1
     - ``own_sum[6]`` stuck at 1 in the test for -8192
     - changes no output
     - argued below
   * - seed 4, 15
     - ``bnd_parser.sv:67``
     - bit 1 of the channel inverted in the test for channels above 23
     - changes no output
     - argued below
   * - seed 4, 106 (control)
     - ``bnd_config.sv:259``, channel 10
     - the pending copy written whenever the multiplier is not writing it
     - changes no output under the 64-cycle rule
     - argued below
   * - default, 1; seed 4, 12, 18 and 107 (control)
     - ``bnd_envelope.sv:198`` lane 1 ``valid_4``, ``bnd_formatter.sv:78`` ``first_byte_q``,
       ``bnd_sync.sv:14`` packet queue's read pointer ``stage2_q``, ``bnd_lane.sv:580`` lane 0
       ``valid_5``
     - never reset
     - changes no output under the reset rules
     - argued below

New tests
---------

Each new case sits in an existing run, so the bench keeps its twelve runs.

* ``settings`` begins with an activation sweep over all 24 channels, driven by lone ``chip_first``
  and ``code_first`` events with settings reads between them. Interval settings are sent out of
  step, met by events whose tag is one bit away from ``A``, and then taken by the chip side and
  the code side in turn, once for ``A`` and once for its complement. A second packet then replaces
  the first before either side takes it, and a third comes after the chip side has taken the
  second. Frame settings with ``A`` of 1 to 6 and their complements see two frame starts and tags
  one bit away from ``A`` before the arming code, and then the frame start that applies them. A
  frame packet then replaces an armed one, and last ``A`` = 0 arms and applies at one frame start.
* ``stream`` adds channels 7, 8, 19 and 20 in frames of eight intervals whose envelope results
  alternate, in opposite phase in the second frame. Channels 7 and 19 keep their chips a whole
  interval ahead, so the code looks up the older result, and 8 and 20 keep them in step.
* ``extremes`` begins with margin walks on all 24 channels: the scripted intervals that saturate
  the margins and return to exactly 1 or 0, and flat intervals whose margins stay at 0, or at 1,
  ending on an unused or an active code after an even or odd number of unused codes. Its map
  saturation now runs on channels 0 and 19, with the codes of a word 1 to 7 cycles apart, and
  channel 19 erases on a hit count of 200.
* ``mapread`` ends with reads of minislot 63 of channels 3 and 15 sent so that their frame start
  falls at each of eight offsets around the read's take edge, while the old frame's last two writes
  of that word are still in the lane.
* ``overload`` begins with two merge phases, one for each lane, in which bursts on the other lane
  are timed by the single channel's position so that the queue holds that channel's word as its
  tail when a chosen word arrives. The model counts each corner case of the merge rule and the
  queue entry that takes the merge, and the run fails where a case or an entry is not met. The run
  met 125 merges: 23 at one byte past the tail, 78 of a lower range (every entry), 11 words two
  bytes past, 7 of another channel or tag, 167 behind a word of their edge, 61 after the tail left.

Each was seen failing on its mutant in the rerun of its draw, where the mutant now counts as caught,
and ``mutants/runs/N.log.cmd`` of the rerun repeats it:

.. code-block:: text

   seed 2, 1    test=settings  read what=1 channel=17 minislot=0 selector=1 tag=122 answered 47a000b85580,
                               expected one of 47a000b84400/ffffffffffff
   seed 2, 111  test=settings  read what=1 channel=14 minislot=0 selector=2 tag=103 answered 467000c60039,
                               expected one of 4670006d00f7/ffffffffffff
   seed 3, 1    test=settings  read what=1 channel=2 minislot=0 selector=1 tag=227 answered 4e300068d000,
                               expected one of 4e300068c540/ffffffffffff
   seed 3, 27   test=settings  read what=1 channel=10 minislot=0 selector=1 tag=115 answered 473000702f80,
                               expected one of 473000702400/ffffffffffff
   seed 2, 33   test=stream    edge 7842: erase_data 4e9b00000000, expected 4e9f00000000
   seed 3, 31   test=extremes  edge 1647: erase_data 6c0100000000, expected 6c0300000000
   seed 4, 24   test=extremes  edge 2035: erase_data 480100000000, expected 480300000000
   seed 4, 27   test=extremes  edge 13828: erase_valid 0, expected 1 (expected word a770000001bf)
   seed 3, 91   test=overload  edge 1279: erase_data 813600090001, expected 813600090009
   seed 3, 99   test=mapread   read what=0 channel=15 minislot=63 selector=0 tag=96 answered 060800003900,
                               expected one of 060400001700/ffffffffffff 060800400002/ffffffffffff

Before the reruns, each new test was also run on its mutant with the draw's mutated netlist and the
new bench, with the same result.

Survivors that stand
--------------------

* Seed 2, 107: lane 1 bank 2 is read with the read queue's head address in every cycle in which no
  code reads it. The bank's read data register loads the macro's output at every edge, and each of
  its two users, the gather register of a code and the map answer register, samples it at the edge
  after it has loaded the data of the user's own read. A further read in any later cycle changes
  the macro's output only after that edge, and one in an earlier cycle is overwritten by the user's
  own read. No output changes. This is the
  case of reads that no output uses, which the tool sets aside when its analysis finishes.
* Seed 3, 28: the chips of local channels 12 and 13 enter lane 1's envelope pipeline. Their channel
  one-hot selects are 0, so no chip index, window sum or result is written, and no channel of the
  configuration matches them. The specification ignores them too.
* Seed 3, 30: modulations 6 and 7 pass the clamp. The slicer, the weighting of the active product
  and the bits per symbol of the judge all take 6 and 7 through their default arms, which are
  QPSK's, so the result equals the clamp's.
* Seed 4, 4: with bit 6 forced to 1 the sum rises by at most 64, and only from a value whose bit 6
  is 0. Sums from -8256 to -8193 already have bit 6 set, and a sum below -8256 stays below -8192,
  so the test for negative saturation gives the same answer for every sum.
* Seed 4, 15: channels 24 to 31 have bits 4 and 3 both set, and channels 0 to 23 do not. Inverting
  bit 1 changes neither, so the test for a known channel is unchanged.
* Seed 4, 106: channel 10's pending copy is also written in the edges in which the multiplier works
  on a packet for channel 10, with the values it holds part-way, and at each edge while it rests
  with that channel's finished products, which sets the pending flags again. An activation event
  in the first window would take the partial values, but the MAC must send a settings packet at
  least 64 ``clk_core`` cycles before the chip stream begins interval ``A`` (interface
  specification, MAC stream). After it, the copy and its interval equal what the sides took, so a
  second take changes nothing. A reset of either side returns the multiplier to channel 0.
* Default, 1 (the release record's argument), and seed 4, 12, 18 and 107: each register loads a
  register that its reset clears at every edge of its clock. A reset lasts at least 16 ``clk_mac``
  cycles with both clocks running (interface specification, Resets), so each is 0 after the first
  edge of any legal reset, as with its own reset, and every output it reaches is held by a reset
  register meanwhile.

Draws at 7.5 ns
---------------

The faster grade runs the same RTL with ``clk_core`` at 7.5 ns, so each seed draws the same
mutants as above, and the bench was run on them at that period with the bench and model of the
record "Bench runs at four core periods". The default draw was also run again at 8.695 ns on that
bench:

.. code-block:: text

   signoff run signoff/bnd.toml --only mutants -j 3 --out build/mut-8695
   signoff run signoff/bnd133.toml --only mutants -j 3 [--seed N] --out build/mut-7500[-seedN]

.. list-table::
   :header-rows: 1

   * - Run
     - Draw
     - All modules
     - Control
     - Survivors
   * - ``mut-8695``
     - default, 8.695 ns
     - 29 of 30
     - 20 of 20
     - default 1
   * - ``mut-7500``
     - default
     - 29 of 30
     - 20 of 20
     - default 1
   * - ``mut-7500-seed2``
     - seed 2
     - 30 of 30 (1 set aside)
     - 19 of 20
     - seed 2, 107
   * - ``mut-7500-seed3``
     - seed 3
     - 28 of 30
     - 20 of 20
     - seed 3, 28 and 30
   * - ``mut-7500-seed4``
     - seed 4
     - 28 of 30 (1 set aside)
     - 18 of 20
     - seed 4, 12, 18, 106 and 107

Every survivor is one of those argued under Survivors that stand, and each argument holds at
7.5 ns: the 64-cycle rule and the reset length are counted in the same way at any core period, and
a legal reset lasts 34 ``clk_core`` cycles there. Each draw left the survivors of its rerun at
8.695 ns in the table above, less seed 4, 4 and 15, which the tool proved equivalent in this run,
as argued. No mutant caught at 8.695 ns survived at 7.5 ns, so no new test was needed.

Hand-made mutants
-----------------

To see the new tests cover their logic beyond the drawn mutants, 18 more were planted by hand in a
scratch copy of the RTL, selected by a plusarg, and the whole bench was run on each: other bits and the
other lane of the envelope tag compares, three clamp faults (``burst_valid`` ignored, 5 read as 4,
5 read as 1), five faults of the merge conditions, the pending-write wait on both lanes, a margin
bit, a bypass sum bit of lane 0, a frame arming and a frame activation bit. All but one were
caught. The one left merges a lane 0 RS word into the tail when a lane 0 trellis word of the same
edge comes ahead of it. That case needs two lane 0 channels at adjacent codes, one ending a
minislot and the other its interval, while lane 1 keeps the queue filled, and no run reached it.

``overload`` now runs a phase of its own for that case (record "Bench runs at four core periods",
The gap of the merge checks), which meets it 5 times in 6 rounds and fails unless it is met. The
fault is kept as ``tests/cases/merge_behind_trellis.patch``, for a scratch copy of the project. On
it the bench fails in ``overload`` at 8.695 and 7.5 ns (runs ``fault-merge_behind_trellis-8695``
and ``-7500``), and the same bench without the new phase passes all twelve runs (runs
``fault-merge_behind_trellis_nocase-8695`` and ``-7500``).

Bench time and coverage
-----------------------

With the new cases the twelve bench runs took 6.95 s together in run ``bench-1`` (7.5 s in run
``bench-base``, before them), of the 40 s allowed. That figure moves with the machine's load: run
one after the other on an idle machine, the runs took 6.5 s against 6.3 s. Coverage (run ``coverage-1``) stayed at 100% of 958 lines and 319 of 322
branches (99.07%). The three branches left are the saturation of an overflow word's count, which
no input reaches, the saturation of the lost-word counter, which only the saturation run reaches,
and ``scan_mode`` at the reset synchronizers. With the core-period changes and the merge phase the
runs take 7.2 s at 8.695 ns and 6.7 s at 7.5 ns (runs ``bench-8695`` and ``bench-7500``), and
coverage is the same at both periods (runs ``cov-8695`` and ``cov-7500``).
