{
  "top": "huanuco_ipr",
  "files": [
    "rtl/ipr_pkg.sv",
    "rtl/ipr_angular.sv",
    "rtl/ipr_angular_dc.sv",
    "rtl/ipr_angular_lane.sv",
    "rtl/ipr_angular_project.sv",
    "rtl/ipr_angular_shift.sv",
    "rtl/ipr_clock_gate.sv",
    "rtl/ipr_cmd.sv",
    "rtl/ipr_isp_seq.sv",
    "rtl/ipr_mip_bdry.sv",
    "rtl/ipr_mip_mac.sv",
    "rtl/ipr_mip_ups.sv",
    "rtl/ipr_recon.sv",
    "rtl/ipr_refs.sv",
    "rtl/ipr_refs_rotate.sv",
    "rtl/ipr_refs_store.sv",
    "rtl/ipr_sram_256x128.sv",
    "rtl/ipr_sram_256x64.sv",
    "rtl/ipr_weights.sv",
    "rtl/huanuco_ipr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "huanuco_ipr_tb",
    "files": [
      "tb/ipr_model_pkg.sv",
      "tb/ipr_tb_pkg.sv",
      "tb/huanuco_ipr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=mip",
      "+test=isp",
      "+test=external",
      "+test=workload",
      "+test=backpressure",
      "+test=reset",
      "+test=edges",
      "+test=throughput",
      "+test=idle",
      "+test=partial",
      "+test=budgets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ipr_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mip16_cycles_per_cu",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
