{
  "top": "lpl",
  "files": [
    "rtl/lpl_sync.sv",
    "rtl/lpl_reset_sync.sv",
    "rtl/lpl_clock_gate.sv",
    "rtl/lpl_sram_256x32.sv",
    "rtl/lpl_sram_256x64.sv",
    "rtl/lpl_ahb.sv",
    "rtl/lpl_alloc.sv",
    "rtl/lpl_carry_save.sv",
    "rtl/lpl_column_gain.sv",
    "rtl/lpl_estimator.sv",
    "rtl/lpl_gain.sv",
    "rtl/lpl_gamma_lane.sv",
    "rtl/lpl_gamma_table.sv",
    "rtl/lpl_interpolator.sv",
    "rtl/lpl_rate.sv",
    "rtl/lpl_regs.sv",
    "rtl/lpl_upsample.sv",
    "rtl/lpl_zone_acc.sv",
    "rtl/lpl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lpl_tb",
    "files": [
      "tb/lpl_model.sv",
      "tb/lpl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ahb",
      "+test=commit",
      "+test=overrun",
      "+test=extent",
      "+test=dim",
      "+test=rails",
      "+test=reset_mid",
      "+test=reset_sweep",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=schedule"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/lpl_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/lpl_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}