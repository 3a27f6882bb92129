{
  "top": "dunlin_ra",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx0_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx1_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx2_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "rx3_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dunlin_ra_tb",
    "files": [
      "tb/ra_model_pkg.sv",
      "tb/dunlin_ra_tb.sv"
    ],
    "inc": [],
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
    "lane_quad",
    "ra_engine",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/dunlin_ra_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_column_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
