{
  "top": "bnd",
  "files": [
    "rtl/bnd_sync.sv",
    "rtl/bnd_reset_sync.sv",
    "rtl/bnd_clock_gate.sv",
    "rtl/bnd_async_fifo.sv",
    "rtl/bnd_sram_2p.sv",
    "rtl/bnd_lane_context.sv",
    "rtl/bnd_envelope.sv",
    "rtl/bnd_slicer.sv",
    "rtl/bnd_residual.sv",
    "rtl/bnd_map.sv",
    "rtl/bnd_lane.sv",
    "rtl/bnd_config.sv",
    "rtl/bnd_parser_mac.sv",
    "rtl/bnd_parser.sv",
    "rtl/bnd_reader.sv",
    "rtl/bnd_judge.sv",
    "rtl/bnd_formatter.sv",
    "rtl/bnd_output_queue.sv",
    "rtl/bnd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "clk_mac", "period_ns": 16.0, "target_ns": 16.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_mac_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bnd_tb",
    "files": ["model/bnd_model_pkg.sv", "tb/bnd_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=crossing",
      "+test=mapread",
      "+test=settings",
      "+test=overload",
      "+test=bursts",
      "+test=stream",
      "+test=extremes",
      "+test=status",
      "+test=random +seed=7",
      "+test=resetsweep"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bnd_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings/flow.tcl", "sdc": ["constraints/bnd_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
