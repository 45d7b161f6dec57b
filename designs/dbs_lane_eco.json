{
  "top": "dbs_lane",
  "files": [
    "build/eco/src/rtl/dbs_pkg.sv",
    "build/eco/src/rtl/dbs_clock_gate.sv",
    "build/eco/src/rtl/dbs_reset_sync.sv",
    "build/eco/src/rtl/dbs_sync.sv",
    "build/eco/src/rtl/dbs_sram_1p_512x64.sv",
    "build/eco/src/rtl/dbs_sin_rom.sv",
    "build/eco/src/rtl/dbs_bank*.sv",
    "build/eco/src/rtl/dbs_lane*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dbs_top_tb",
    "instance": "dut.u_lane0",
    "files": [
      "build/eco/src/rtl/dbs_sram_2p_512x32.sv",
      "build/eco/src/rtl/dbs_stage_fifo*.sv",
      "build/eco/src/rtl/dbs_xbar*.sv",
      "build/eco/src/rtl/dbs_cfg_parser.sv",
      "build/eco/src/rtl/dbs_frame_ctrl.sv",
      "build/eco/src/rtl/dbs_readout.sv",
      "build/eco/src/rtl/dbs_safety_status.sv",
      "build/eco/src/rtl/dbs_top.sv",
      "build/eco/src/tb/dbs_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=ceiling",
      "+test=random",
      "+test=saturation",
      "+test=config",
      "+test=hotspot",
      "+test=hazards",
      "+test=core_reset",
      "+test=link_resets",
      "+test=link_stop",
      "+test=dead_links",
      "+test=late_reset",
      "+test=held_marker"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/dbs_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dbs_lane/config.mk",
    "sdc": [
      "flow/dbs_lane/dbs_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
