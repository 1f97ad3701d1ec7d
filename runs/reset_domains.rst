Reset domain check
==================

Releases 1.0 to 1.6 assert the MAC reset at once in both clocks, and a MAC reset that falls in the
setup window of a ``clk_core`` edge can leave a descriptor or a settings packet half written
(interface specification, section Resets). Zero-delay simulation does not show this, so we check
the synthesized netlist for it. ``scripts/reset_domains.py`` reads the flat netlist and takes pin
directions, functions and the clock, data and clear pins of every cell from the kit's Liberty (the
typical standard-cell view and that of ``RM_IHPSG13_2P_512x32_c2_bm_bist``). ``scan_mode`` and
``scan_en`` are held at 0, so the scan bypass of each reset synchronizer is cut.

For each of ``rst_core_n`` and ``rst_mac_n`` the check finds the registers that the port clears at
once. The path may pass logic and the clear-to-output arc of a flop, which is how an immediate
reset synchronizer passes the port on. It then finds every register input (data, clock-gate
enable, SRAM pin) reached through logic from the port or from those registers, on a register that
the port does not clear. The first stages of the Gray pointer synchronizers of both queues and of
the reset synchronizers are exempt. The check fails on a missing file, an unparsed netlist line,
a cell type that the Liberty does not give or that it cannot place, and a missing reset port.

A reached input takes a bad value only at the edge near the assertion. The check therefore steps
16 clock edges with the reset held (the minimum reset length in ``clk_mac`` cycles), with the port,
the cleared registers and every register that has since loaded a constant held at their values:

* a register whose clock runs takes its inputs afresh at each edge, so it keeps a bad value only
  if an input depends on a register that still holds one,
* a register whose clock may be stopped keeps what it has, and a memory keeps whatever reached any
  of its pins,
* a clock gate that takes the assertion can pulse its clock once, so the registers that it clocks
  take a bad value unless the port clears them,
* the map banks are scratch under the core reset, because their words are not readable after it
  until a new frame completes (interface specification, section Resets).

A reached input is a violation if a register still holds a value from it after those edges. The
exempt stages and the scratch memories are listed in the script and printed at each run.

Runs
----

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``rst_core_n``: inputs reached, violations
     - ``rst_mac_n``: inputs reached, violations
     - Result
   * - repaired RTL, ``make synth`` (sha256 ``9765e0f1``), ``make reset-domains``
     - 1383, 0
     - 0, 0
     - PASS
   * - release 1.6's RTL, synthesized (sha256 ``27edf943``; ``make reset-domains-release-1.6`` gives the same counts)
     - 1382, 0
     - 7272, 7232
     - FAIL
   * - ``tests/cases/reset_domain_bad.v``
     - 0, 0
     - 1, 1
     - FAIL, as it must
   * - ``tests/cases/reset_domain_good.v``
     - 0, 0
     - 0, 0
     - PASS

An earlier synthesis of the repaired RTL (sha256 ``f1c38c04``), made before the sampled reset
synchronizers' scan bypass was changed, gave the same counts. Each netlist takes 10 s to 25 s.

On release 1.6 the MAC reset clears the packet queue's entries and the settings products at once,
and 7152 of the violations are ``u_config`` registers that only the core reset clears. These are
the descriptor slots, the pending copies and their flags, the activation intervals and the clock
gates that load them. The other 80 are the map banks' read addresses and enables, which pass the
MAC reset's read queue to the banks. 13,547 registers hold a value from the assertion after 16
edges. Among the lines::

    rst_mac_n: u_config.g_position[0].g_channel.frame_pending_q$_DFFE_PP0P_ (flop) takes D (data) from logic that rst_mac_n clears asynchronously (via u_packet_fifo.g_entry[0].data_q[62]$_DFFE_PN0P_)
    rst_mac_n: u_config.g_position[0].g_channel.frame_armed_q$_DFFE_PP0P_ (flop) takes D (data) from logic that rst_mac_n clears asynchronously (via u_packet_fifo.g_entry[0].data_q[62]$_DFFE_PN0P_)
    rst_mac_n: u_config.g_position[0].g_channel.pending_cpm_coded_q[0]$_DFF_PP0_ (flop) takes D (data) from logic that rst_mac_n clears asynchronously (via u_packet_fifo.g_entry[0].data_q[50]$_DFFE_PN0P_)
    rst_mac_n: u_config.g_position[0].g_channel.pending_threshold_coded_q[0]$_DFF_PP0_ (flop) takes D (data) from logic that rst_mac_n clears asynchronously (via u_packet_fifo.g_entry[0].data_q[21]$_DFFE_PN0P_)
    rst_mac_n: u_config.g_position[0].g_channel.frame_activation_q[0]$_DFF_PP0_ (flop) takes D (data) from logic that rst_mac_n clears asynchronously (via u_packet_fifo.g_entry[4].data_q[52]$_DFFE_PN0P_)
    rst_mac_n: u_config.g_position[0].g_channel.chip_pending_q$_DFFE_PP0P_ (flop) takes D (data) from logic that rst_mac_n clears asynchronously (via u_config.product_position_q[4]$_DFFE_PN0P_)
    rst_mac_n: u_config.g_position[0].g_channel.g_slot[0].tag_q[0]$_DFF_PP0_ (flop) takes D (data) from logic that rst_mac_n clears asynchronously (via u_packet_fifo.g_entry[0].data_q[43]$_DFFE_PN0P_)
    rst_mac_n: u_config.g_position[0].g_channel.g_slot[0].first_q[0]$_DFF_PP0_ (flop) takes D (data) from logic that rst_mac_n clears asynchronously (via u_packet_fifo.g_entry[0].data_q[37]$_DFFE_PN0P_)
    rst_mac_n: u_config.g_position[0].g_channel.g_slot[0].modulation_q[0]$_DFF_PP0_ (flop) takes D (data) from logic that rst_mac_n clears asynchronously (via u_packet_fifo.g_entry[0].data_q[28]$_DFFE_PN0P_)
    rst_mac_n: u_config.g_position[0].g_channel.slot_valid_q[0]$_DFFE_PP0P_ (flop) takes D (data) from logic that rst_mac_n clears asynchronously (via u_packet_fifo.g_entry[4].data_q[52]$_DFFE_PN0P_)
    rst_mac_n: u_config.g_position[0].g_channel.g_slot[0].u_slot_gate.u_cell (clock gate) takes GATE (enable) from logic that rst_mac_n clears asynchronously (via u_packet_fifo.g_entry[0].data_q[58]$_DFFE_PN0P_)
    rst_mac_n: u_config.g_position[0].g_channel.u_frame_pending_gate.u_cell (clock gate) takes GATE (enable) from logic that rst_mac_n clears asynchronously (via u_packet_fifo.g_entry[0].data_q[62]$_DFFE_PN0P_)
    rst_mac_n: u_lane0.u_map.u_bank0.read_address_q[0]$_SDFF_PP0_ (flop) takes D (data) from logic that rst_mac_n clears asynchronously (via u_reader.g_entry[0].minislot_entry_q[0]$_DFF_PN0_)
    rst_mac_n: u_lane0.u_map.u_bank0.read_enable_q$_SDFF_PP0_ (flop) takes D (data) from logic that rst_mac_n clears asynchronously (via u_reader.state_q[0]$_DFFE_PN0P_)
    reset-domains: FAIL 7232 violations

On the repaired netlist the MAC reset clears nothing between edges and reaches only the first
stages of its own synchronizers. The core reset reaches 1383 inputs of registers that it does not
clear, and each of them is overwritten while it is held:

* 509 clock-gate enables, where every gate opens while the core reset is asserted and clocks only
  registers that it clears,
* 708 flops that load a constant at the first edge, most through the synchronous reset from the
  core reset synchronizer, 416 of them the flops that drive the map banks,
* 166 pipeline flops without a reset, which take fresh data from the ports and from cleared
  registers at every edge.

Without the scratch entry for the map banks, the 416 bank drivers are violations on the repaired
netlist (712 registers keep a value). Their synchronous reset keeps an assertion from moving a
bank input near its edge, but a driver can still go metastable at that edge and one write can go
astray. Because the words are not read after a core reset until they are written again, we keep
the entry. One of the paths, from ``--paths``::

    rst_core_n > u_reset_core.stage2_q$_DFF_PN0_ (sg13g2_dfrbpq_1) > u_reset_core.stage2_q > _035364_ (sg13g2_inv_1) > _001316_ > _035366_ (sg13g2_mux2_1) > _001318_ > _037598_ (sg13g2_buf_2) > _003550_ > _037621_ (sg13g2_buf_4) > _003573_ > _067881_ (sg13g2_nor4_1) > _033833_

The planted case holds a setting that only the core reset clears, loaded through a multiplexer
from a queue entry and its valid flag that an immediate MAC reset synchronizer clears. It fails
with ``rst_mac_n: u_config.setting_q$_DFF_PN0_ (flop) takes D (data) from logic that rst_mac_n
clears asynchronously (via u_queue.valid_q$_DFF_PN0_)``. The good case differs only in the MAC
reset synchronizer, which samples the port, and passes.

Weaknesses
----------

* The check is wider than a test of reached inputs alone. Taken alone, that test fails the
  repaired netlist on 1383 inputs, all of them the overwritten ones above.
* The scratch entry for the map banks rests on the specification. The check does not prove that
  no word is read before it is written.
* A memory keeps whatever reaches any of its pins, reads included. The 80 read-side violations
  on release 1.6 are of this kind and would not change a word.
* The edges of both clocks are stepped together, 16 of each, and metastability is taken to settle
  within the cycle.
* Input ports and the other reset port are taken as clean. The release of either reset and the
  crossings between the clocks are not checked here.
* Exempt stages and scratch memories are matched by instance name. A renamed synchronizer falls
  out of the exemption and fails the check.
* The netlist must be flat, in one module, with every net declared.
