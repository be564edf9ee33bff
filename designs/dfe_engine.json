{
  "top": "dfe_engine",
  "files": [
    "rtl/common/dfe_sin_pkg.sv",
    "rtl/common/dfe_pkg.sv",
    "rtl/common/sram_1p_256x64.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_reset.sv",
    "rtl/engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.3,
      "target_ns": 7.3
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dfe_engine_tb",
    "files": [
      "model/dfe_model_pkg.sv",
      "tb/engine/dfe_engine_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ports",
      "+test=slices",
      "+test=contexts",
      "+test=seeds",
      "+test=limits",
      "+test=stalls",
      "+test=resets +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dfe_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/dfe_engine/config.mk",
    "sdc": [
      "constraints/dfe_engine/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
