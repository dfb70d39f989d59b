{
  "top": "des_tile",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_bypass.sv",
    "rtl/sad_element.sv",
    "rtl/tile_minimum.sv",
    "rtl/des_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "des_tb",
    "instance": "dut.u_tile0",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/sram_256x32.sv",
      "rtl/sram_256x64.sv",
      "rtl/sram_64x64.sv",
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
      "rtl/des_top.sv",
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
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/des_tile/config.mk",
    "sdc": [
      "constraints/des_tile.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
