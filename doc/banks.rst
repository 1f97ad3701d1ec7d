Minislot map banks
==================

The minislot map holds, for each channel and frame, the summed code energy and
the count of hit codes of every minislot. The trellis and Reed-Solomon decoder
teams see its decisions as erasure words, and the MAC reads its words over the
status stream.

Each lane keeps its own map in four two-port ``RM_IHPSG13_2P_512x32_c2_bm_bist``
banks (instances ``u_laneL.u_map.u_bankN.u_macro``), eight in the block. Lane
``L`` serves global channels ``12 L`` to ``12 L + 11``, and within a lane a
channel is named by its local number ``c`` = global channel - ``12 L``.

Banks and addresses
-------------------

A frame's words live in the banks of its parity, which is bit 0 of the
channel's frame tag ``f``. The other pair of banks holds the frame before it.
The bank of a word is ``2 × (f mod 2)``, plus 1 for local channels 8 to 11.
The first frame after a core reset has tag 0 and so uses the even banks.

.. list-table:: Banks of one lane
   :header-rows: 1

   * - Bank
     - Frame tag
     - Local channels
     - Address
     - Addresses in use
   * - 0
     - even
     - 0 to 7
     - ``c × 64 + m``
     - 0 to 511
   * - 1
     - even
     - 8 to 11
     - ``(c - 8) × 64 + m``
     - 0 to 255
   * - 2
     - odd
     - 0 to 7
     - ``c × 64 + m``
     - 0 to 511
   * - 3
     - odd
     - 8 to 11
     - ``(c - 8) × 64 + m``
     - 0 to 255

.. list-table:: Words of each local channel
   :header-rows: 1

   * - Local channel
     - Bank, even tag
     - Bank, odd tag
     - Addresses of minislots 0 to 63
   * - 0
     - 0
     - 2
     - 0 to 63
   * - 1
     - 0
     - 2
     - 64 to 127
   * - 2
     - 0
     - 2
     - 128 to 191
   * - 3
     - 0
     - 2
     - 192 to 255
   * - 4
     - 0
     - 2
     - 256 to 319
   * - 5
     - 0
     - 2
     - 320 to 383
   * - 6
     - 0
     - 2
     - 384 to 447
   * - 7
     - 0
     - 2
     - 448 to 511
   * - 8
     - 1
     - 3
     - 0 to 63
   * - 9
     - 1
     - 3
     - 64 to 127
   * - 10
     - 1
     - 3
     - 128 to 191
   * - 11
     - 1
     - 3
     - 192 to 255

The minislot of a code is ``m = code index >> cpm_log2``, with ``C =
2^cpm_log2`` codes per minislot from 2 to 32. A frame therefore uses minislots
0 to ``128 / C - 1`` of each channel, and all 64 words only at ``C = 2``.
Banks 1 and 3 are half used because 12 channels of 64 minislots are 768 words,
and the 512x32 is the largest two-port shape of 32-bit words in the kit once the
1024x32 is withdrawn.

Word
----

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Range
   * - 31..8
     - minislot energy, the sum of the codes' energies ``e``
     - 0 to 16,777,215, saturating
   * - 7..0
     - hit count, the number of hit codes
     - 0 to 255, saturating

The energy ``e`` of a code and the hit test are those of the interface
specification, section Residual detection (the error energy of an active code,
the raw energy of an unused one). A code updates its word only when its
channel is in step, its code index is 127 or less and its interval index ``v``
is below the frame's ``K`` intervals. The first code of the minislot in
interval 0 (``v = 0`` and ``code index mod C = 0``) writes ``{e, hit}`` and
every later one adds to the word, as in the interface specification, section
Minislot map. That first write replaces the word left by the frame two
before, so no bank is ever cleared.

When a word is complete
-----------------------

A word of frame ``f`` is complete with the last code of its minislot in the
last interval (``v = K - 1`` and ``code index mod C = C - 1``). That code's
sum is registered at the bank at the seventh edge of ``clk_core`` after the
edge that sampled the code and written at the eighth. The minislot decision
does not wait for the write, since it compares the same sum inside the
pipeline, and its RS word appears at ``erase_data`` at the tenth edge when no
other word is waiting.

The MAC reads the word of frame ``f`` as the channel's last completed frame,
from the channel's ``frame_first`` code of frame ``f + 1`` until its
``frame_first`` code of frame ``f + 2``. A word read then is complete unless
the frame lost intervals:

* If the last interval of the frame is missing, its words hold the sums of the
  intervals that arrived.
* Words of minislots that the frame does not use (``m`` of ``128 / C`` or
  more, for example after ``cpm_log2`` changes) keep older data and should not
  be read.
* After a core reset, map reads of a channel answer *no data* until that
  channel completes a frame, which happens at its second ``frame_first`` code
  after the reset. The words stay in the banks but are not readable.

Map reads
---------

A map read takes the channel's frame tag ``f`` in the cycle in which it is
issued and reads frame ``f - 1`` from the banks of that frame's parity, which
the lane no longer writes for this channel apart from updates still in its
pipeline. The answer names that frame tag, so a read that waits past a frame
boundary returns the newer completed frame and says so.

Map reads never stall the lanes. Every code of local channels 0 to 11 reads
its bank when it enters the lane, in step or not, and a map read is issued only
in a cycle in which no code reads the same bank. It also waits while any code
in stages 1 to 7 of the lane's pipeline holds an update of the same word,
because the macro does not order a read and a write of one word at one edge.

The time from request to answer is given in the interface specification,
section Map-read answer timing.
