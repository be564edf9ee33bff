{
  "top": "dfe_top",
  "files": [
    "rtl/common/dfe_sin_pkg.sv",
    "rtl/common/dfe_pkg.sv",
    "rtl/common/sram_1p_256x64.sv",
    "rtl/common/sram_2p_256x32.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/sync_reset.sv",
    "rtl/engine/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.3, "target_ns": 7.3},
    {"port": "clk_fe", "period_ns": 9.7656, "target_ns": 9.7656},
    {"port": "clk_reg", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fe_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dfe_tb",
    "files": ["model/dfe_model_pkg.sv", "tb/*.sv"],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bursts",
      "+test=long",
      "+test=stall",
      "+test=registers",
      "+test=alternate",
      "+test=slices",
      "+test=budget",
      "+test=reset_fe +verilator+rand+reset+2 +verilator+seed+10",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_reg",
      "+test=reset_all +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dfe_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "dfe_engine"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/dfe_top/config.mk", "sdc": ["constraints/dfe_top/func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
