{
  "top": "des_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_bypass.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sad_element.sv",
    "rtl/tile_minimum.sv",
    "rtl/des_tile.sv",
    "rtl/match_feed.sv",
    "rtl/min_merge.sv",
    "rtl/subtract.sv",
    "rtl/subtract_weight_loop.sv",
    "rtl/axil_slave.sv",
    "rtl/reg_file.sv",
    "rtl/stream_in.sv",
    "rtl/stream_out.sv",
    "rtl/log_convert.sv",
    "rtl/vector_store.sv",
    "rtl/vector_smooth.sv",
    "rtl/des_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "des_tb",
    "files": [
      "tb/des_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=small",
      "+test=shifts",
      "+test=ties",
      "+test=malformed",
      "+test=interleave +seed=2",
      "+test=tables",
      "+test=registers +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_axil +seed=5",
      "+test=reset_both +seed=6"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/des_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "des_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/des_top/wide.mk",
    "sdc": [
      "constraints/des_top.sdc"
    ]
  },
  "goal": {
    "figure": "pair_ms",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
