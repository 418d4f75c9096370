{
  "top": "lpl",
  "files": [
    "build/eco/src/rtl/lpl_sync.sv",
    "build/eco/src/rtl/lpl_reset_sync.sv",
    "build/eco/src/rtl/lpl_clock_gate.sv",
    "build/eco/src/rtl/lpl_sram_256x32.sv",
    "build/eco/src/rtl/lpl_sram_256x34.sv",
    "build/eco/src/rtl/lpl_sram_256x64.sv",
    "build/eco/src/rtl/lpl_ahb.sv",
    "build/eco/src/rtl/lpl_alloc.sv",
    "build/eco/src/rtl/lpl_carry_save.sv",
    "build/eco/src/rtl/lpl_column_gain.sv",
    "build/eco/src/rtl/lpl_estimator.sv",
    "build/eco/src/rtl/lpl_gain.sv",
    "build/eco/src/rtl/lpl_gamma_lane.sv",
    "build/eco/src/rtl/lpl_gamma_table.sv",
    "build/eco/src/rtl/lpl_interpolator.sv",
    "build/eco/src/rtl/lpl_parity_log.sv",
    "build/eco/src/rtl/lpl_rate.sv",
    "build/eco/src/rtl/lpl_regs.sv",
    "build/eco/src/rtl/lpl_upsample.sv",
    "build/eco/src/rtl/lpl_zone_acc.sv",
    "build/eco/src/rtl/lpl.sv"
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
  "defines": [
    "LPL_PARITY"
  ],
  "bench": {
    "top": "lpl_tb",
    "files": [
      "build/par/src/tb/lpl_model.sv",
      "build/par/src/tb/lpl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "defines": [
      "LPL_PARITY"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ahb,parity_reset",
      "+test=commit",
      "+test=overrun",
      "+test=extent",
      "+test=dim,reset_mid",
      "+test=rails",
      "+test=reset_sweep,parity_race",
      "+test=random +seed=1",
      "+test=random,parity_gain +seed=2",
      "+test=parity_zone",
      "+test=schedule"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/par/src/tb/lpl_model.sv",
  "macros": [
    "fakeram7_256x34",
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
