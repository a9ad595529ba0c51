{
  "top": "hailar_smd",
  "files": [
    "rtl/hailar_smd.v",
    "rtl/smd_feeder.v",
    "rtl/smd_sector_ctl.v",
    "rtl/smd_argmax.v",
    "rtl/smd_argmax_node.v",
    "rtl/smd_decide.v",
    "rtl/smd_seed.v",
    "rtl/smd_cordic.v",
    "rtl/smd_recip.v",
    "rtl/smd_apb_bus.v",
    "rtl/smd_apb_core.v",
    "rtl/smd_regs.v",
    "rtl/smd_dlybuf.v",
    "rtl/smd_sram.v",
    "rtl/smd_sync.v",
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
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hailar_smd_tb",
    "files": [
      "tb/fakeram_256x128.v",
      "tb/hailar_smd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=marks_a",
      "+test=marks_b",
      "+test=gaps",
      "+test=rgate",
      "+test=two_sectors",
      "+test=combine",
      "+test=delay",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=regs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/smd_model.py",
  "macros": [
    "fakeram_256x128",
    "smd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hailar_smd_func.sdc",
      "constraints/hailar_smd_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
