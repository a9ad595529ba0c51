{
  "top": "smd_tile",
  "files": [
    "rtl/smd_tile.v",
    "rtl/smd_interp.v",
    "rtl/smd_combine.v",
    "rtl/smd_corr.v",
    "rtl/smd_tree.v",
    "rtl/smd_csa.v",
    "rtl/smd_peak.v",
    "rtl/smd_presum.v",
    "rtl/smd_result.v",
    "rtl/smd_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "smd_tile_tb",
    "files": [
      "tb/smd_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=saturate",
      "+test=ties",
      "+test=sums",
      "+test=reset",
      "+test=select",
      "+test=reads"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/smd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/smd_tile_func.sdc",
      "constraints/smd_tile_shift.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
