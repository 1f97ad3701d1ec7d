Minislot map banks
==================

This note is for the teams of the trellis and Reed-Solomon decoders and of the
MAC, which read the minislot map or act on its decisions.

The map holds, for each channel and frame, the residual energy and the count of
hit codes of every minislot. Each lane keeps its own map in four two-port
512x32 banks, so the block has eight. A frame's words live in the banks of its
parity, and the other parity holds the frame before it. The next frame's first
write of each minislot replaces the old word, so no bank is ever cleared.

.. list-table:: Banks of lane ``L`` (global channels ``12 L`` to ``12 L + 11``)
   :header-rows: 1

   * - Bank
     - Frame parity
     - Local channels
     - Address
     - Words used
   * - 0
     - even frame tag
     - 0 to 7
     - ``channel × 64 + minislot``
     - 512 of 512
   * - 1
     - even frame tag
     - 8 to 11
     - ``(channel - 8) × 64 + minislot``
     - 256 of 512
   * - 2
     - odd frame tag
     - 0 to 7
     - ``channel × 64 + minislot``
     - 512 of 512
   * - 3
     - odd frame tag
     - 8 to 11
     - ``(channel - 8) × 64 + minislot``
     - 256 of 512

A word is ``{energy[23:0], hits[7:0]}`` in the units of the interface
specification (section Minislot map). Banks 1 and 3 are half used because the
two-port 512x32 is the largest two-port shape in the memory release after the
1024x32 was withdrawn, and 12 channels of 64 minislots are 768 words.

What this means at the decoders
-------------------------------

* An RS word for a minislot leaves 10 cycles after its last code when the
  output queue is empty, so it reaches the RS decoder long before the burst's
  last codeword is complete. A trellis word leaves 9 cycles after its
  interval's last code.
* The map of a frame can be read over the status stream from the moment the
  channel's next frame starts until that next frame ends. A read always
  returns the last completed frame and names its frame tag, so a late read is
  seen as such rather than returning mixed data.
* Map reads never stall the lanes: they use a bank's read port only in cycles
  in which the lane does not read that bank, and wait while the lane's own
  update of the same word is in flight.
* After a core reset, the map is not readable until each channel completes a
  frame; words of minislots that a frame does not use (for example after the
  codes per minislot change) keep older data and should not be read.
