Hand-off views read back
========================

``make views-check`` (``scripts/read_views.py``) reads every view of the
hand-off in a session of its own and compares it with the routed block. It
fails on a missing or stale view, a figure it can't read, a LEF pin that
differs from the DEF's, or a timing model that differs from the routed block by
more than 20 ps once the clock offset is taken out. The figures below are of
run ``release-1.0``; the report is ``build/views/views_report.txt``.

Abstract
--------

The LEF's outline equals the DEF's die, and its 282 pins agree with the DEF's
in name, direction, layer, side and shape. Every signal pin is on the die edge;
the supplies are the TopMetal1 straps. Metal1 to Metal5 and TopMetal1 are
obstructed over the whole outline, with the pins inside the obstruction at the
edges, so a router at chip level reaches the signal pins from outside the
outline and the supplies from TopMetal2.

.. code-block:: text

   Outline: SIZE 2992.80 x 1674.54 um; DEF die (0.00, 0.00, 2992.80, 1674.54) um
   
   side     layer      ports
   east     Metal3        49
   inside   TopMetal1      2
   north    Metal4       102
   west     Metal3       129
   
   port or bus            side     layer      ports  position (um)
   erase_data[47:0]       east     Metal3        48  y 653.52 to 823.62
   erase_valid            east     Metal3         1  y 770.70
   VDD                    inside   TopMetal1      1  59 stripes, x 47.28 to 2970.48
   VSS                    inside   TopMetal1      1  59 stripes, x 22.08 to 2945.28
   clk_core               north    Metal4         1  x 1472.16
   clk_mac                north    Metal4         1  x 1499.04
   mac_data[63:0]         north    Metal4        64  x 1464.96 to 1536.00
   mac_ready              north    Metal4         1  x 1499.52
   mac_valid              north    Metal4         1  x 1500.00
   rst_core_n             north    Metal4         1  x 1500.48
   rst_mac_n              north    Metal4         1  x 1487.52
   scan_en                north    Metal4         1  x 1498.56
   scan_in[5:0]           north    Metal4         6  x 1472.64 to 1475.52
   scan_mode              north    Metal4         1  x 1498.08
   scan_out[5:0]          north    Metal4         6  x 1487.04 to 1492.80
   stat_data[15:0]        north    Metal4        16  x 1456.32 to 1463.52
   stat_ready             north    Metal4         1  x 1464.00
   stat_valid             north    Metal4         1  x 1464.48
   demod_data[127:0]      west     Metal3       128  y 355.32 to 1247.40
   demod_valid            west     Metal3         1  y 824.46
   
   layer      shapes  covered (um2)   share  openings
   Metal1          1      5011563.3  100.0%  none, the whole outline is obstructed
   Metal2          1      5011563.3  100.0%  none, the whole outline is obstructed
   Metal3          1      5011563.3  100.0%  none, the whole outline is obstructed
   Metal4          1      5011563.3  100.0%  none, the whole outline is obstructed
   Metal5          1      5011563.3  100.0%  none, the whole outline is obstructed
   TopMetal1       1      5011563.3  100.0%  none, the whole outline is obstructed
   
   DEF pins 282, LEF pins 282, mismatches 0

Timing models
-------------

Each Liberty file is loaded as the model of ``bnd`` in a wrapper that passes
the ports through, with the hand-off SDC of mode ``func``, and timed beside the
routed netlist with the SPEF of the same corner, one corner a session. The
hand-off SDC counts the port budgets from a reference register pin at the mean
clock arrival, which the wrapper does not have, so the wrapper's copy counts
from the clock port. The reference offset is that pin's arrival in the routed
session. The model error, Liberty minus routed less the offset, is at most
4 ps at either corner.

.. code-block:: text

   slow corner: Liberty bnd_slow.lib in a wrapper against 6_final.v with 6_final_slow.spef
   Parasitics: every driver with a load annotated (262 unloaded outputs left out)
   clk_core reference pin u_config.g_position[20].g_channel.g_slot[3].tag_q[3]$_DFF_PP0_/CLK, arrival 1.448 early, 1.601 late
   clk_mac reference pin u_packet_fifo.memory_q[3][14]$_DFFE_PN0P_/CLK, arrival 1.523 early, 1.683 late
   interface        check  Liberty   routed  raw diff ref offset model err  verdict
   demod_* inputs   setup    4.318    2.718    +1.600      1.601    -0.001  ok (pessimistic)
   demod_* inputs   hold    -1.236    0.212    -1.448      1.448    +0.000  ok (equal)
   erase_* outputs  setup    2.136    3.737    -1.601      1.601    -0.000  ok (equal)
   erase_* outputs  hold     1.980    0.531    +1.448      1.448    -0.000  ok (equal)
   mac_* inputs     setup    6.264    4.580    +1.684      1.683    +0.001  ok (optimistic)
   mac_* inputs     hold    -1.256    0.268    -1.523      1.523    -0.001  ok (pessimistic)
   mac_* outputs    setup    3.237    4.922    -1.685      1.683    -0.002  ok (pessimistic)
   mac_* outputs    hold     2.716    1.193    +1.524      1.523    +0.001  ok (optimistic)
   stat_* inputs    setup    6.946    5.262    +1.684      1.683    +0.000  ok (equal)
   stat_* inputs    hold    -0.718    0.806    -1.523      1.523    -0.000  ok (equal)
   stat_* outputs   setup    2.638    4.325    -1.687      1.683    -0.004  ok (pessimistic)
   stat_* outputs   hold     2.829    1.305    +1.524      1.523    +0.001  ok (optimistic)
   
   clk_core: Liberty clock tree path 0.448 to 1.643 ns; routed mean arrival 1.525 ns over 16075 registers
   clk_mac: Liberty clock tree path 1.594 to 1.619 ns; routed mean arrival 1.603 ns over 544 registers

.. code-block:: text

   fast corner: Liberty bnd_fast.lib in a wrapper against 6_final.v with 6_final_fast.spef
   Parasitics: every driver with a load annotated (262 unloaded outputs left out)
   clk_core reference pin u_config.g_position[20].g_channel.g_slot[3].tag_q[3]$_DFF_PP0_/CLK, arrival 0.625 early, 0.691 late
   clk_mac reference pin u_packet_fifo.memory_q[3][14]$_DFFE_PN0P_/CLK, arrival 0.613 early, 0.677 late
   interface        check  Liberty   routed  raw diff ref offset model err  verdict
   demod_* inputs   setup    4.827    4.136    +0.691      0.691    +0.000  ok (equal)
   demod_* inputs   hold    -0.541    0.084    -0.625      0.625    +0.000  ok (equal)
   erase_* outputs  setup    3.553    4.244    -0.691      0.691    -0.001  ok (pessimistic)
   erase_* outputs  hold     0.791    0.166    +0.625      0.625    +0.000  ok (equal)
   mac_* inputs     setup    7.178    6.501    +0.678      0.677    +0.000  ok (equal)
   mac_* inputs     hold    -0.526    0.086    -0.613      0.613    +0.000  ok (equal)
   mac_* outputs    setup    5.974    6.651    -0.677      0.677    +0.001  ok (optimistic)
   mac_* outputs    hold     1.034    0.420    +0.615      0.613    +0.002  ok (optimistic)
   stat_* inputs    setup    7.468    6.790    +0.677      0.677    -0.000  ok (equal)
   stat_* inputs    hold    -0.356    0.257    -0.613      0.613    +0.000  ok (equal)
   stat_* outputs   setup    5.796    6.473    -0.677      0.677    +0.000  ok (equal)
   stat_* outputs   hold     1.065    0.453    +0.613      0.613    -0.000  ok (equal)
   

The ``stat_data`` outputs are also bounded from the status queue's storage by a
``set_max_delay`` of one ``clk_mac`` period. The timing model can't take the
clock latency out of that arc, so it reads 1.57 ns (slow) and 0.66 ns (fast)
pessimistic there. That group is reported and not judged, since it is not the
worst path of the interface.

The Liberty's clock tree paths and the routed block's mean register arrival
are compared in the integration notes (section Clocks).
