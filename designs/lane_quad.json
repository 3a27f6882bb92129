{
  "top": "lane_quad",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/lane_*.sv",
    "rtl/quad_*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    }
  ],
  "reset": {
    "port": "rx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dunlin_ra_tb",
    "files": [
      "rtl/engine_*.sv",
      "rtl/ra_engine.sv",
      "rtl/top_*.sv",
      "rtl/dunlin_ra.sv",
      "tb/ra_model_pkg.sv",
      "tb/dunlin_ra_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_quad0",
    "plusargs": [
      "+test=workload +seed=11",
      "+test=stalls +seed=12",
      "+test=drain +seed=13",
      "+test=skew +seed=14",
      "+test=errors +seed=15",
      "+test=resets +seed=16",
      "+test=lanes +seed=17",
      "+test=markers +seed=18"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ra_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane_quad/config.mk",
    "sdc": [
      "constraints/lane_quad_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
