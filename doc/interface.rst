Interface specification
=======================

The burst-noise detector ``bnd`` takes the despread output of the S-CDMA/ATDMA
demodulator for 24 upstream channels, decides which spreading intervals and
which minislots were hit by burst noise, and sends erasure words to the trellis
and Reed-Solomon decoders. Settings, burst descriptors and read requests arrive
on a 64-bit stream from the MAC, and read answers leave on a 16-bit status
stream. This document gives everything that is seen at the ports and is the
reference for the testbench and the reference model.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 115 MHz (8.695 ns) in release 1.2, 133.3 MHz (7.5 ns) in
       the faster grade
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``clk_mac``
     - in
     - 1
     -
     - MAC clock, 62.5 MHz, asynchronous to ``clk_core``
   * - ``rst_mac_n``
     - in
     - 1
     - async
     - MAC reset, active low
   * - ``demod_valid``
     - in
     - 1
     - ``clk_core``
     - qualifies ``demod_data``
   * - ``demod_data``
     - in
     - 128
     - ``clk_core``
     - lane word of lane 0 in bits 63..0, lane 1 in bits 127..64
   * - ``erase_valid``
     - out
     - 1
     - ``clk_core``
     - qualifies ``erase_data``
   * - ``erase_data``
     - out
     - 48
     - ``clk_core``
     - erasure word
   * - ``mac_valid``
     - in
     - 1
     - ``clk_mac``
     - MAC packet valid
   * - ``mac_data``
     - in
     - 64
     - ``clk_mac``
     - MAC packet
   * - ``mac_ready``
     - out
     - 1
     - ``clk_mac``
     - packet accepted when ``mac_valid`` and ``mac_ready`` are high at an edge
   * - ``stat_valid``
     - out
     - 1
     - ``clk_mac``
     - status word valid
   * - ``stat_data``
     - out
     - 16
     - ``clk_mac``
     - status word
   * - ``stat_ready``
     - in
     - 1
     - ``clk_mac``
     - status word taken when ``stat_valid`` and ``stat_ready`` are high at an edge
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     -
     - scan mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 6
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 6
     -
     - scan chain outputs, 0 in functional operation

All ports are sampled and driven on rising edges. ``scan_en`` and ``scan_mode``
are held at 0 in functional operation, and ``scan_out`` is then 0.

The timing rules of this document hold for any ``clk_core`` period ``Tc`` from
6.666 to 8.695 ns with ``clk_mac`` at ``Tm`` = 16 ns. A rule that one side meets
in cycles of the other side's clock is given with its figures at the periods
below. An edge counted after an edge of the other clock is the first one
strictly after it, and ``φ`` is the time from a ``clk_mac`` edge to the first
``clk_core`` edge after it (``0 < φ ≤ Tc``).

.. list-table:: Core periods
   :header-rows: 1

   * - ``Tc``
     - ``clk_core``
     - ``clk_core`` cycles in a ``clk_mac`` cycle
   * - 8.695 ns
     - 115 MHz, release 1.2
     - 1.84
   * - 8.0 ns
     - 125 MHz
     - 2.00
   * - 7.5 ns
     - 133.3 MHz, faster grade
     - 2.13
   * - 6.666 ns
     - 150 MHz
     - 2.40

Channels and lanes
------------------

The block serves global channels 0 to 23 in two lanes. Lane ``L`` serves global
channels ``12 L`` to ``12 L + 11``, and the lane word carries the local channel
number (0 to 11). The global channel is ``12 × lane + local``.

Demodulator stream
------------------

``demod_data`` is sampled at every rising edge of ``clk_core`` at which
``demod_valid`` is 1. There is no back-pressure: the block takes one lane word
per lane in every cycle. Each lane word holds a chip sample and a code symbol,
each with its own valid bit.

.. list-table:: Lane word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``code_valid``
     - code half valid
   * - 62..59
     - ``code_channel``
     - local channel, 0 to 11
   * - 58
     - ``code_first``
     - first code (code 0) of a spreading interval
   * - 57
     - ``code_unused``
     - an unused spreading code, whose raw energy is measured
   * - 56
     - ``frame_first``
     - the interval begins a frame (read with ``code_first``)
   * - 55..53
     - ``code_interval``
     - the interval's index in its frame, modulo 8
   * - 52..41
     - ``code_i``
     - in-phase value, signed 12 bits
   * - 40..29
     - ``code_q``
     - quadrature value, signed 12 bits
   * - 28
     - ``chip_valid``
     - chip half valid
   * - 27..24
     - ``chip_channel``
     - local channel, 0 to 11
   * - 23
     - ``chip_first``
     - first chip of a spreading interval
   * - 22..20
     - ``chip_interval``
     - the interval's index in its frame, modulo 8
   * - 19..10
     - ``chip_i``
     - in-phase value, signed 10 bits
   * - 9..0
     - ``chip_q``
     - quadrature value, signed 10 bits

A half whose channel is 12 to 15 is ignored. The demodulator delivers, for each
channel, the 128 codes of each spreading interval in code order (code 0 carries
``code_first``), and the 128 chips of each interval in order (chip 0 carries
``chip_first``). Codes and chips of different channels may interleave in any
order. The stream obeys these rules, and the block's behaviour outside them is
given under `Malformed streams`_:

* A channel's chips of interval ``n`` are all delivered at least 8 cycles before
  the last code of interval ``n`` of that channel.
* A channel's chips run at most one interval ahead of its codes: the first chip
  of interval ``n + 2`` comes after the last code of interval ``n``.
* ``frame_first`` is set only on intervals whose ``code_interval`` is 0.
* With one interval per frame every interval carries tag 0, so there the chips of
  interval ``n + 1`` must not all be delivered before the last code of
  interval ``n``.

Whole intervals may be missing from the stream (a skipped interval), and a frame
may start late. Both are handled by the interval index (see `Residual
detection`_).

Modulations
-----------

.. list-table::
   :header-rows: 1

   * - Code
     - Modulation
     - Bits per symbol ``b``
     - Step ``s`` (I / Q)
     - Levels ``L`` (I / Q)
     - Weight ``w``
   * - 0
     - QPSK
     - 2
     - 1024 / 1024
     - 2 / 2
     - 16
   * - 1
     - 8-QAM
     - 3
     - 512 / 512
     - 4 / 2
     - 16
   * - 2
     - 16-QAM
     - 4
     - 512 / 512
     - 4 / 4
     - 16
   * - 3
     - 32-QAM
     - 5
     - 256 / 256
     - 6 / 6
     - 14
   * - 4
     - 64-QAM
     - 6
     - 256 / 256
     - 8 / 8
     - 12
   * - 5
     - 128-QAM
     - 7
     - 128 / 128
     - 12 / 12
     - 10

Codes 6 and 7 are treated as QPSK. The slicer works on each axis alone. For a
value ``x`` on an axis with step ``s`` and ``L`` levels, the level index is
``k = floor(x / 2s)`` clamped to ``-L/2 .. L/2 - 1``, the decision is
``(2k + 1) s`` and the error is ``x - (2k + 1) s``. The cross constellations
(32-QAM, 128-QAM) are sliced on the full square grid.

Settings
--------

Each channel has interval settings and frame settings, written by MAC packets
(see `MAC stream`_). The block forms the products below when a packet arrives,
so no multiplication lies on the decision path. ``sat_n`` clamps to the
unsigned range of ``n`` bits.

.. list-table:: Per-channel settings
   :header-rows: 1

   * - Name
     - Width
     - Definition
     - After core reset
   * - ``env_prod``
     - 16
     - ``sat16((env_floor × k_env × 2^window_log2) >> 4)``
     - 65535
   * - ``window_log2``
     - 3
     - envelope window is ``W = 2^window_log2`` chips
     - 0
   * - ``unused_prod``
     - 14
     - ``sat14((code_floor × k_unused) >> 4)``
     - 16383
   * - ``active_base``
     - 14
     - ``sat14((code_floor × k_active) >> 4)``
     - 16383
   * - ``cpm_log2``
     - 3
     - codes per minislot ``C = 2^cpm_log2``; values 0 and 6, 7 are taken as 1
       and 5
     - 1
   * - ``intervals``
     - 5
     - intervals per frame ``K``, 1 to 16 (the packet carries ``K - 1``)
     - 1
   * - ``ms_threshold``
     - 24
     - minislot energy threshold
     - 16777215
   * - ``ms_hits``
     - 8
     - minislot hit-count threshold, 0 disables it
     - 0

The active product of a modulation is ``active_prod = (active_base × w) >> 4``
with the weight ``w`` of the table above.

Envelope detection
------------------

For each chip of channel ``c``, the chip power is
``p = (chip_i² + chip_q²) >> 4`` (0 to 32768). A chip with ``chip_first`` starts
a new interval at chip index 0; later chips of the channel take the next
index. A chip that arrives with index 128 or more, and every chip of a channel
after a core reset until its first ``chip_first``, is ignored.

The chips of an interval form windows of ``W`` chips, starting at chip index 0.
The window sum ``S`` adds ``p`` of the window's chips, saturating at 65535. At
the window's last chip the window hits if ``S > env_prod``. The interval's
envelope result is the OR of its windows' hits. It is stored, with the
interval's ``chip_interval`` tag, when chip index 127 is taken; each channel
keeps its two newest results. A new ``chip_first`` before chip index 127
discards the unfinished interval.

Residual detection
------------------

Codes are counted per channel. A code with ``code_first`` has code index 0; each
later code of the channel has the next index. A code with index 128 or more is
ignored. After a core reset, every code of a channel is ignored until the
channel's first code that has both ``code_first`` and ``frame_first``.

**Interval index.** Each channel keeps the interval index ``v`` (0 to 16) of its
current interval. At a code with ``frame_first``, ``v`` becomes 0. At any other
code with ``code_first``, ``v`` advances by ``(code_interval - v) mod 8`` and
saturates at 16. A skipped interval therefore keeps the index in step with the
frame, and an interval past the frame's sixteenth counts as ``v ≥ K`` at every
``K``, 16 included. Trellis words carry ``v`` saturated at 15. The frame tag
``f`` (2 bits) advances by one at every ``frame_first`` and is 3 after a core
reset, so the first frame has tag 0.

Releases 1.0 to 1.6 saturate ``v`` at 15, so at ``K`` = 16 the intervals after
the sixteenth update the map and give RS words again.

**Code energy.** For an unused code (``code_unused`` = 1) the energy is
``e = (code_i² + code_q²) >> 10`` (0 to 8192). For an active code the burst is
looked up (see `Bursts`_) and the code is sliced with the burst's modulation, or
as QPSK if no burst covers the code's minislot; the energy is
``e = (err_i² + err_q²) >> 10`` (0 to 2560).

**Contribution.** An unused code contributes ``d = e - unused_prod``; an active
code contributes ``d = e - active_prod`` of its modulation. A code is a *hit
code* if ``d > 0``.

**Margins.** Each channel keeps two 14-bit signed margins, ``mu`` for unused
codes and ``ma`` for active codes, each saturating at -8192 and +8191. At code
index 0 both start again: the code's own margin becomes ``sat(d)`` and the other
becomes 0. At every later code, its own margin becomes ``sat(margin + d)``.

**Interval decision.** At code index 127, the interval is *hit* if any of these
holds:

* the envelope result stored with tag ``code_interval`` for the channel is 1
  (no stored result with that tag counts as 0, and where both stored results
  carry the tag, the newer one counts);
* ``mu > 0``;
* ``ma > 0``.

A hit interval gives one trellis word.

Bursts
------

A burst descriptor gives a burst tag, a first and a last minislot and a
modulation. A channel holds four descriptor slots for each frame parity; slot 0
to 3 of a frame must be written in ascending, non-overlapping minislot order.
The bursts of one channel in one frame must carry different burst tags. The
code's minislot is ``m = code index >> cpm_log2`` (0 to 63).

Each channel keeps a burst pointer ``bp`` (0 to 3), set to 0 at every code
index 0. At each active or unused code, if slot ``bp`` of the current frame's
parity (``f mod 2``) is valid, ``m`` is above its last minislot and slot
``bp + 1`` (``bp < 3``) is valid, ``bp`` advances by one; the code's burst is
then slot ``bp`` if it is valid and ``first ≤ m ≤ last``, and no burst
otherwise. Each code advances the pointer at most once. An unused code has the
burst of its minislot like an active one.

At each ``frame_first`` code the slots of the ending frame's parity are
invalidated, so that the next frame's descriptors can be written there.

Minislot map
------------

Each channel has a map of 64 minislot words for each frame parity. A word holds
the minislot energy (bits 31..8, saturating at 16777215) and the hit count
(bits 7..0, saturating at 255). A code updates the word of minislot ``m`` of the
current parity when the channel is in step and ``v < K``:

* at the first code of the minislot in interval 0 (``v = 0`` and
  ``code index mod C = 0``) the word becomes ``{e, hit}``;
* otherwise the word becomes ``{sat24(energy + e), sat8(count + hit)}``,

where ``hit`` is 1 for a hit code. The first write of a minislot in a frame
therefore replaces the old frame's value.

**Minislot decision.** At the last code of a minislot in the last interval
(``v = K - 1`` and ``code index mod C = C - 1``), if the code has a burst, the
minislot is *erased* when the updated energy is greater than ``ms_threshold``,
or when ``ms_hits`` is not 0 and the updated count is at least ``ms_hits``. An
erased minislot gives one RS word.

Erasure stream
--------------

A word is valid in each cycle in which ``erase_valid`` is 1, and
``erase_data`` is 0 in every other cycle. Bits 47..46 give its kind.

.. list-table:: Trellis word (kind 01)
   :header-rows: 1

   * - Bits
     - Field
   * - 47..46
     - ``01``
   * - 45..41
     - global channel
   * - 40..39
     - frame tag ``f``
   * - 38..35
     - interval index ``v``, saturated at 15
   * - 34
     - envelope result was 1
   * - 33
     - ``mu > 0``
   * - 32
     - ``ma > 0``
   * - 31..0
     - 0

A trellis word erases every symbol that interval ``v`` of frame ``f`` carries.
In each burst's own symbol order, where the symbols of a minislot are numbered
interval by interval and code by code within an interval, these are the symbols
``v C`` to ``v C + C - 1`` of every minislot of every burst of the channel in
that frame.

.. list-table:: RS word (kind 10)
   :header-rows: 1

   * - Bits
     - Field
   * - 47..46
     - ``10``
   * - 45..41
     - global channel
   * - 40..33
     - burst tag
   * - 32
     - 0
   * - 31..16
     - first erased byte of the burst
   * - 15..0
     - last erased byte of the burst

For minislot ``m`` of a burst whose first minislot is ``m0`` and whose
modulation has ``b`` bits per symbol, with ``N = C × K`` symbols per minislot
and ``o = (m - m0) × N``, the first byte is ``floor(o b / 8)`` and the last byte
is ``ceil((o + N) b / 8) - 1``. Bytes shared by two minislots belong to both.

.. list-table:: Overflow word (kind 11)
   :header-rows: 1

   * - Bits
     - Field
   * - 47..46
     - ``11``
   * - 45..16
     - 0
   * - 15..0
     - number of words lost at this point of the stream, saturating at 65535

Kind 00 never occurs.

Latency
-------

Edge 0 is the edge of ``clk_core`` that samples a code at ``demod_data``. With no
other word waiting, the trellis word of an interval is loaded into the output
register, and so appears at ``erase_data``, at edge 9 after the edge that
sampled the interval's last code, and the RS word of a minislot at edge 10 after
the edge that sampled the minislot's last code.

Output queue and overload
-------------------------

Words are produced in the order below and pass a queue of 8 entries ahead of the
output register. At each edge ``t``:

1. The candidates of edge ``t`` are the trellis words whose last code was
   sampled at edge ``t - 9`` and the RS words whose last code was sampled at
   edge ``t - 10``, in the order: lane 0 trellis, lane 0 RS, lane 1 trellis,
   lane 1 RS.
2. The output register loads the queue's head; if the queue is empty, it loads
   the first candidate; if there is none, ``erase_valid`` falls.
3. The remaining candidates are appended in order. For each word:

   a. an RS word is merged into the queue's tail if the tail is an RS word of
      the same channel, the same burst tag and the same frame (the frame of the
      code that gave each word), and the word's first byte lies from the
      tail's first byte to the tail's last byte + 1. The tail keeps its first
      byte, and its last byte becomes the larger of the two;
   b. otherwise, with fewer than 7 words queued (counted after step 2), the
      word is appended;
   c. otherwise, if the tail is an overflow word, the word is lost and the
      tail's count is incremented;
   d. otherwise, with fewer than 8 words queued, an overflow word with count 1
      is appended and the word is lost.

Every lost word is also counted in the block's lost-word counter (see `Read
requests`_). No word is lost without a count.

Releases 1.0 to 1.6 merge on the channel, the burst tag and
``first byte ≤ tail's last byte + 1`` alone.

MAC stream
----------

A packet is taken at each rising edge of ``clk_mac`` at which ``mac_valid`` and
``mac_ready`` are both 1. ``mac_ready`` is low while either reset holds the MAC
side (see `Resets`_) and whenever the packet queue is full. Bits 63..62 give
its type, and bits that a packet's table does not list are ignored. A packet
for a channel above 23 is dropped and counted as refused. From release 1.6 a
read request for such a channel is also answered (see `Release 1.6: read
requests for unknown channels`_).

.. list-table:: Read request (type 00)
   :header-rows: 1

   * - Bits
     - Field
   * - 61..60
     - what: 0 map word, 1 settings, 2 counters, 3 reserved (answered with
       status 2)
   * - 59..55
     - global channel
   * - 54..49
     - minislot (map word)
   * - 48..47
     - selector (settings)
   * - 46..39
     - request tag, returned in the answer

.. list-table:: Burst descriptor (type 01)
   :header-rows: 1

   * - Bits
     - Field
   * - 59..55
     - global channel
   * - 54..53
     - frame tag of the frame the burst belongs to
   * - 52..51
     - slot
   * - 50..43
     - burst tag
   * - 42..37
     - first minislot
   * - 36..31
     - last minislot
   * - 30..28
     - modulation

A descriptor is written into its slot only if its frame tag is one more
(modulo 4) than the channel's current frame tag; otherwise it is refused and
counted. The descriptors of a frame must therefore be sent while the frame
before it runs.

.. list-table:: Interval settings (type 10)
   :header-rows: 1

   * - Bits
     - Field
   * - 59..55
     - global channel
   * - 54..52
     - activation interval ``A``
   * - 51..40
     - ``env_floor``
   * - 39..32
     - ``k_env`` (4.4 fixed point)
   * - 31..29
     - ``window_log2``
   * - 28..17
     - ``code_floor``
   * - 16..9
     - ``k_unused`` (4.4 fixed point)
   * - 8..1
     - ``k_active`` (4.4 fixed point)

.. list-table:: Frame settings (type 11)
   :header-rows: 1

   * - Bits
     - Field
   * - 59..55
     - global channel
   * - 54..52
     - activation interval ``A``
   * - 51..49
     - ``cpm_log2``
   * - 48..45
     - ``K - 1``
   * - 44..21
     - ``ms_threshold``
   * - 20..13
     - ``ms_hits``

**When settings take effect.** A settings packet is held as the channel's
pending copy until it takes effect, so that no decision mixes two settings. The
activation events below count whether or not the channel is in step.

* Interval settings: the chip side (``env_prod``, ``window_log2``) takes the
  pending copy at the first chip with ``chip_first`` and ``chip_interval = A``
  that arrives after the packet; the code side (``unused_prod``,
  ``active_base``) at the first code with ``code_first`` and
  ``code_interval = A`` after the packet.
* Frame settings take effect at the first ``frame_first`` code that comes at or
  after the first code with ``code_first`` and ``code_interval = A`` after the
  packet.

``A`` must be less than the ``K`` in effect. The MAC must send a settings
packet at least 64 ``clk_core`` cycles before the chip stream of the channel
begins interval ``A``, and must not send a second packet of the same type for a
channel before the first has taken effect on both sides. A packet sent later
waits for the next interval that carries tag ``A``. A second packet of the same
type replaces the pending copy, and both sides then take the newer one at its
own activation interval. A packet that finds the packet queue
empty takes at most 12 ``clk_core`` cycles plus 4 ``clk_mac`` cycles from
acceptance to being pending. The testbench keeps every activation event of a
channel out of a guard of ``12 + ceil(4 Tm / Tc) + 4`` ``clk_core`` cycles after
the acceptance of each packet for that channel.

.. list-table:: Settings timing
   :header-rows: 1

   * - ``Tc``
     - 64 ``clk_core`` cycles
     - Acceptance to pending, at most
     - Testbench guard
   * - 8.695 ns
     - 556 ns, 34.8 ``clk_mac`` cycles
     - 168 ns
     - 24 cycles, 209 ns
   * - 8.0 ns
     - 512 ns, 32 ``clk_mac`` cycles
     - 160 ns
     - 24 cycles, 192 ns
   * - 7.5 ns
     - 480 ns, 30 ``clk_mac`` cycles
     - 154 ns
     - 25 cycles, 188 ns
   * - 6.666 ns
     - 427 ns, 26.7 ``clk_mac`` cycles
     - 144 ns
     - 26 cycles, 173 ns

A MAC that counts the rule in its own cycles meets it at every period in the
range with 35 ``clk_mac`` cycles.

**Packet queue.** The packet queue holds 8 packets. The core takes them in
order, at most one at each ``clk_core`` edge. A packet that finds the queue
empty is taken at the third ``clk_core`` edge after the ``clk_mac`` edge that
accepts it, or at the fourth when the synchronizer of the queue's write pointer
resolves late. An interval-settings packet is taken no earlier than the fifth
``clk_core`` edge after the previous one (one for a channel above 23 neither
waits nor delays the next), because their products share one multiplier, and
the packets behind it wait. A packet is refused at the edge at which the core
takes it, and a read request enters the read queue at that edge.

Read requests
-------------

Read requests go into a queue of 4 entries in the core, apart from the other
packets, so that descriptors and settings never wait behind a read. The MAC
must keep at most 4 reads unanswered; a read that finds the queue full is
dropped and counted. From release 1.6 a read request for a channel above 23
counts among them. Requests are answered in order. Each answer is three status
words:

.. list-table:: Answer header (first word)
   :header-rows: 1

   * - Bits
     - Field
   * - 15..14
     - what, as in the request, or 3 for a channel above 23 (release 1.6)
   * - 13..12
     - status: 0 good, 1 no data, 2 bad request
   * - 11..4
     - request tag
   * - 3..2
     - frame tag (map word), else 0
   * - 1..0
     - 0

The second word carries data bits 31..16 and the third bits 15..0.

.. list-table:: Answer data
   :header-rows: 1

   * - What
     - Data
   * - map word
     - the minislot's word of the channel's last completed frame
   * - settings, selector 0
     - ``{env_prod, unused_prod, 2'b0}``
   * - settings, selector 1
     - ``{active_base, 2'b0, window_log2, cpm_log2, K - 1, 6'b0}``, with
       ``cpm_log2`` as clamped
   * - settings, selector 2
     - ``{ms_threshold, ms_hits}``
   * - settings, selector 3
     - ``{frame tag, in step, frame completed, 28'b0}``
   * - counters
     - ``{lost words, refused packets, dropped reads}``: 16, 8 and 8 bits,
       saturating. From release 1.1 the counts since the previous counters
       read or the last reset of either side (release 1.0: since the last core
       reset)

Settings reads return the settings in effect on the code side (``env_prod`` and
``window_log2`` from the chip side).

The frame tag, the in-step and completed flags and the settings in effect
reflect a code or chip from the second ``clk_core`` edge after the edge that
samples it. A descriptor is judged with them as they stand at the edge at which
the core takes it, and a settings read is answered with them as they stand at
the edge at which it starts. A descriptor for the frame after the one just
started is therefore refused if the core takes it at the edge that samples the
``frame_first`` code or at the edge after.

A *no data* answer has frame tag 0 and data 0. A packet for a channel above 23
is refused whatever its type. In releases 1.0 to 1.5 a read request refused so
gets no answer, and from release 1.6 it is answered as a bad request (see
`Release 1.6: read requests for unknown channels`_).

**Map reads.** The last completed frame of a channel is the frame before its
current one; its frame tag is ``f - 1``. A map read answers *no data* until the
channel has completed a frame since the last core reset. Otherwise it reads the
minislot's word from the bank of the completed frame's parity, using the
bank's read port in a cycle in which the lane does not read that bank, and never
while a write to the same word is still in the lane's pipeline or is written at
the same edge. A code's write leaves the lane's pipeline by the tenth
``clk_core`` edge after the edge that samples it. The frame tag and the parity are taken in the cycle in which the
read is issued, so a read that waits past a frame boundary returns the newer
completed frame and says so in its frame tag. While the lane reads the bank in
every cycle the read waits; at the channel rates of the demodulator (one code in
two cycles per lane, on average) it waits a few cycles.

Counters cleared on read (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1 a counters read returns the counts since the previous counters
read, or since the last reset of either side, and clears them. In release 1.0
the counters count from the last core reset, and a counters read clears nothing.

Each counter counts events at ``clk_core`` edges:

* a lost word at the edge at which the output queue loses it (see `Output queue
  and overload`_);
* a refused packet at the edge at which the core takes it from the packet queue
  (see `MAC stream`_);
* a dropped read at the edge at which the core takes it and finds the read
  queue full.

The *capture edge* of a counters read is the ``clk_core`` edge at which its
answer is formed. The answer carries the events of the edges from the previous
capture edge up to the edge before this one. At the capture edge each counter
starts again from the events of that same edge, so no event is lost or counted
twice. Saturation is as in release 1.0, counted from the last clear.

A core reset clears the counters at its assertion, and a MAC reset at the
second ``clk_core`` edge after its assertion (the third through a late
synchronizer). The counters take no event until the third ``clk_core`` edge
after the reset is released, because the first two edges pass its
synchronizer, and events before that edge are never counted. When both resets
are asserted, this holds for the later release.

**Capture edge.** Edge 0 is the rising edge of ``clk_mac`` that takes the
counters read. The read meets no contention when no earlier read is unanswered
and no other packet waits ahead of it in the packet queue. The core then takes
it at the third ``clk_core`` edge after edge 0, and the capture edge is the
fourth. A late synchronizer of the packet queue moves the capture edge to the
fifth. A simulation has no late synchronizer, so the testbench holds the
capture to the fourth edge.

A read waits in the read queue until the answer ahead of it has been written
into the status queue. It starts at the ``clk_core`` edge after the core takes
it, or at the third edge after the header of the answer ahead is written,
whichever is later, and a counters read is captured at the edge at which it
starts. The header of a counters, settings or bad-request answer is written at
the edge after it starts, and its data words at the next two edges. The header
of a map answer is written at the tenth ``clk_core`` edge after its own edge 0
when it meets no contention (see `Map-read answer timing`_), later by every
cycle that the read waits for its bank. A header is written only when the
status queue has room for the whole answer. A word that the MAC takes at a
``clk_mac`` edge leaves room from the third ``clk_core`` edge after it, or from
the fourth through a late synchronizer. While the MAC keeps at most 4 reads
unanswered, a header never waits for room.

.. list-table:: Counters reads
   :header-rows: 1

   * - Case
     - Outcome
   * - Reset of either side while a counters answer is open
     - The counters are cleared, at the assertion of a core reset or at the
       second ``clk_core`` edge after that of a MAC reset. The words of the
       answer that the MAC has not taken are lost with the counts they carry.
       The next counters read returns only events from the third ``clk_core``
       edge after the release.
   * - Read dropped with the read queue full
     - Counted as a dropped read at the edge at which it is dropped. It clears
       nothing and gets no answer.
   * - Two counters reads back to back
     - The second is captured at the fourth ``clk_core`` edge after the first
       at the earliest. Its answer carries the events from the first capture
       edge up to the edge before its own, so the two answers add up to every
       event of those edges.
   * - Counters read behind a map read that waits for its bank
     - Captured at the third ``clk_core`` edge after the map answer's header
       is written, which is the thirteenth edge after the map read's edge 0
       without contention. Each cycle that the map read waits moves the
       capture edge one edge later, and the events of those cycles go into
       this answer.

Release 1.6: read requests for unknown channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.6 a read request for a channel 24 to 31 is answered. It is still
refused, and the refused-packet counter counts it at the ``clk_core`` edge at
which the core takes it from the packet queue. At that same edge it enters the
read queue as a read request whose what is 3, and from then on it is handled as
any read request of what 3. Its answer has status 2 (bad request), what 3 in the
header, the request tag, frame tag 0 and data 0. The header carries what 3
whatever the request's own what, because the read queue keeps no bit for it.

Releases 1.0 to 1.5 refuse such a read request and give it no answer. In every
release a descriptor or a settings packet for a channel above 23 is refused and
has no other effect.

The request is a read in every rule of `Read requests`_. The MAC counts it
among its 4 unanswered reads, it waits behind the answers ahead of it, and its
answer is formed at a bad-request answer's times (see `Counters cleared on read
(release 1.1)`_ and `Status stream`_). Being of what 3, a counters read for an
unknown channel has no capture edge and clears nothing. No register is added or
removed, and the latencies, the throughput, the answers to every other read and
the capture edge of a counters read are those of release 1.5.

.. list-table:: Read requests for channels 24 to 31 (release 1.6)
   :header-rows: 1

   * - Case
     - Outcome
   * - Request of what 0, 1, 2 or 3, no contention
     - Refused at the edge at which the core takes it, and answered with what 3,
       status 2, its tag, frame tag 0 and data 0, as a bad request that meets
       no contention
   * - Counters read (what 2)
     - Answered as above. It clears nothing, so the next counters read carries
       every event since the previous capture edge, this refusal included
   * - Read queue full
     - Counted as a refused packet and as a dropped read at the edge at which
       the core takes it. It gets no answer
   * - Behind a map read that waits for its bank
     - Waits in the read queue and starts at the third ``clk_core`` edge after
       the map answer's header is written. Each cycle that the map read waits
       moves its answer one edge later
   * - Back to back with a good read
     - Both are answered in the order of the requests. The read behind starts
       at the third ``clk_core`` edge after the header ahead of it is written,
       or at the edge after the core takes it, whichever is later
   * - Reset of either side while the answer is open
     - The answer is lost with the read queue and the status queue, as any
       answer: the words that the MAC has not taken never appear. A refusal
       counted before the counters are cleared (see `Resets`_) is cleared with
       them. A request that the core has not taken when the reset reaches it
       is lost with the packet queue and is not counted

Status stream
-------------

``stat_valid`` is 1 while a status word is waiting; the word is taken at an edge
of ``clk_mac`` at which ``stat_valid`` and ``stat_ready`` are 1. ``stat_data`` is
not defined while ``stat_valid`` is 0. The status queue
holds 16 words, so the answers to 4 outstanding reads always fit, and a held
``stat_ready`` stops only the answers, never the other packets.
``stat_valid`` is 0 while either reset holds the MAC side (see `Resets`_).

A word written into the status queue at a ``clk_core`` edge is shown by
``stat_valid`` from the second ``clk_mac`` edge after that edge, or from the
third through a late synchronizer. With ``stat_ready`` held at 1, an answer whose
header is written at the ``n``-th ``clk_core`` edge after the ``clk_mac`` edge
that took its request has its header taken at ``clk_mac`` edge
``3 + floor((φ + (n - 1) Tc) / Tm)`` after that edge, and its data words at the
next two edges. A counters, settings or bad-request answer that meets no
contention has ``n`` = 5, so its header is taken at ``clk_mac`` edge 5 at
8.695 ns, and at edge 4 or 5 at 7.5 and 6.666 ns.

Map-read answer timing
~~~~~~~~~~~~~~~~~~~~~~

Edge 0 is the rising edge of ``clk_mac`` that takes a map read request. The read
meets no contention when no earlier read is unanswered, ``stat_ready`` is held
at 1, the channel starts no frame from 8 ``clk_core`` cycles before edge 0 until
the answer, and the lane takes no code that reads the bank of the requested
word. A code reads a
bank in the cycle after the edge that samples it. Its bank is that of its
channel's current frame parity, and a map read uses the bank of the completed
frame's parity, for the same group of local channels (0 to 7, or 8 to 11).

Such a read has its header written into the status queue at the tenth
``clk_core`` edge after edge 0, which comes ``φ + 9 Tc`` after it.
``stat_valid`` shows it from the second ``clk_mac`` edge after that write, so the
header is taken at the third, ``clk_mac`` edge ``3 + floor((φ + 9 Tc) / Tm)``.
Each clock crossing can add one edge of its far clock when the first
synchronizer stage samples a changing pointer bit and resolves it late. The
write then moves to the eleventh ``clk_core`` edge, and the header to the fourth
``clk_mac`` edge after the write. Over all phases the header is at
``stat_valid``, where it is taken, at an edge from ``first`` to ``last``, and at
``late`` only through late synchronizers:

* ``first = 3 + floor(9 Tc / Tm)``
* ``last = 3 + floor(10 Tc / Tm)``
* ``late = 4 + floor(11 Tc / Tm)``

.. list-table:: Map-read header, in ``clk_mac`` edges after edge 0
   :header-rows: 1

   * - ``Tc``
     - ``first``
     - ``last``
     - ``late``
   * - 8.695 ns
     - 7
     - 8
     - 9
   * - 8.0 ns
     - 7
     - 8, only with a ``clk_core`` edge at edge 0
     - 9
   * - 7.5 ns
     - 7
     - 7
     - 9
   * - 6.666 ns
     - 6
     - 7
     - 8

``stat_valid`` stays 0 for this answer before edge ``first``. A simulation has no
late synchronizer, so the testbench holds the header to the edges from
``first`` to ``last``: 7 and 8 at 8.695 ns, and 7 at 7.5 ns.

A read that finds its bank busy waits for the first cycle in which the lane
does not read that bank, and then goes on as above. Reads of the bank by the
lane after that cycle do not delay it. While the lane reads the bank in runs of
at most ``w`` consecutive ``clk_core`` cycles, the header is therefore taken at
edge ``last + ceil(w Tc / Tm)`` at the latest in simulation, which is
``8 + ceil(w × 8.695 / 16)`` at 8.695 ns and ``7 + ceil(w × 7.5 / 16)`` at
7.5 ns.

Concurrent requests on one resource
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Map update and MAC map read of the same word
     - The read waits until no write to that word is pending; the update wins
   * - Map update and MAC map read of one bank, other words
     - The update uses the read port; the read waits for a free cycle
   * - Settings packet while the channel's lanes are in use
     - The packet is pending; it takes effect at interval ``A`` on each side
   * - Two lanes finish an interval or minislot in one cycle
     - Both words are produced; lane 0's goes first
   * - Trellis and RS words due in one cycle
     - Order of `Output queue and overload`_
   * - Descriptor for the current frame
     - Refused and counted
   * - Descriptor taken as its channel starts a frame
     - Judged against the frame tag at the edge at which the core takes it. At
       the edge that samples the ``frame_first`` code and the edge after, that
       is still the ending frame's tag, so a descriptor for the frame after
       the new one is refused and counted
   * - Settings read as its channel activates settings or starts a frame
     - Answered with the settings, frame tag and flags at the edge at which the
       read starts, which reflect a code or chip from the second ``clk_core``
       edge after the edge that samples it
   * - Read requests beyond four
     - Dropped and counted
   * - Counted event at the capture edge of a counters read (release 1.1)
     - Counted for the next counters answer

Resets
------

Both resets are asynchronous inputs. The core reset takes effect at once. The
MAC reset is sampled by a two-stage synchronizer in each clock, for its
assertion as well as its release, so it clears nothing between clock edges.
Both resets are released in step with each clock. Each must be held low for at least 16 cycles of ``clk_mac``
(256 ns), with both clocks running. That covers the reset synchronizers of both
domains, the clearing of both queues between the clocks and the longest
pipeline. The length is set in ``clk_mac`` cycles, and it is 29.4 ``clk_core``
cycles at 8.695 ns, 32 at 8.0 ns, 34.1 at 7.5 ns and 38.4 at 6.666 ns, so the
core side's part of it, counted in its own cycles, fits at every period in the
range.

**Core reset** (``rst_core_n`` low) clears all core state at its assertion:
lane state, settings (to the values in the settings table), pending settings,
descriptors, the output queue, the read queue, the counters and the
completed-frame flags. In release 1.0 it is the only reset that clears the
counters. ``erase_valid`` and ``erase_data`` are 0 from the assertion of
``rst_core_n``. Both queues between the clocks are cleared, so packets that the
core has not taken, and answers that the MAC has not taken, are lost.
``mac_ready`` and ``stat_valid`` are 0 from the assertion of ``rst_core_n``
until both MAC-side resets are released. After release, each channel ignores
its codes until a ``frame_first`` code and its chips until a ``chip_first``
chip. Map words stay in the memories but are not readable until a new frame
completes.

**MAC reset** (``rst_mac_n`` low) reaches each side at the second edge of that
side's clock after its assertion, or at the third through a late synchronizer:

* On the MAC side, ``mac_ready`` and ``stat_valid`` are 0 from that edge, and
  the status words that the MAC has not taken are dropped. A packet accepted
  after the assertion, at that edge or earlier (the first two ``clk_mac``
  edges), is lost, unless a late synchronizer lets the core take it first.
* On the core side, the read queue, the open answers, the counters and the
  interval-settings products are cleared at that ``clk_core`` edge, and from
  then on the packets that the core has not taken are dropped.

The packets lost are therefore those that the core has not taken when the MAC
reset reaches it, the read requests whose answers are open, and an
interval-settings packet whose products are not yet formed (the four
``clk_core`` edges after the core takes it). Every other packet that the core
has taken is kept whole, because a descriptor is written, and frame settings
are pending, at the edge that takes them. The lanes, settings, descriptors,
pending settings and the erasure stream are never changed by a MAC reset. The
counters are cleared from release 1.1, because they share the reset of the read
queue, so a counters answer that a MAC reset discards is lost with its counts.
In release 1.0 the counters keep their counts through a MAC reset.

Releases 1.0 to 1.6 assert the MAC reset at once on both sides. In those
releases a MAC reset that falls inside the setup window of the ``clk_core`` edge that takes a
settings packet or a descriptor can leave it half written.

After either release, the first packet can be accepted at the first edge at
which ``mac_ready`` is 1. Each reset reaches the MAC side through a two-stage
synchronizer in ``clk_mac``. ``mac_ready`` and ``stat_valid`` therefore stay 0
at the first two rising edges of ``clk_mac`` after ``rst_core_n`` or
``rst_mac_n`` rises, and the first packet is accepted at the third edge at the
earliest. ``mac_ready`` rises when both MAC-side resets are released, and the
first packet that it accepts comes after the core side is released. After
either reset, ``mac_ready`` can rise up to 1.4 ns before the core side is
released, because the second ``clk_mac`` edge can come just over 16 ns after the
release and the second ``clk_core`` edge up to 2 ``Tc`` after it (17.4 ns at
8.695 ns). No packet is lost, since the first one is accepted at the next
``clk_mac`` edge, 16 ns later. The core reset leaves the design through its
synchronizer, so lane words sampled at the first two rising edges of
``clk_core`` after ``rst_core_n`` rises are still ignored, and the first lane
word is taken at the third.

Malformed streams
-----------------

* A code or chip with channel 12 to 15 is ignored.
* A code or chip past index 127 is ignored.
* An interval whose code 127 never arrives gives no decision; the next
  ``code_first`` starts a new one.
* Intervals with ``v ≥ K`` (a late frame start, or any interval past the
  frame's sixteenth) are judged and give trellis words, with ``v`` saturated at
  15, but do not update the map and give no RS words.
* If the last interval of a frame is missing, the frame gives no RS words.
* The output queue tells the frames of a channel apart by the parity of their
  frame tag, which is enough while every frame of a channel carries at least 8
  codes. In a stream that starts frames of one channel fewer than 8 codes
  apart, an RS word can merge into a tail of the same channel and burst tag
  from two frames before.
* At ``K`` = 16 a trellis word of an interval past the sixteenth carries index
  15, the index of the frame's last real interval.
