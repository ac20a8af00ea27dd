{
  "top": "lpm_slice",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm_maint_pkg.sv",
    "rtl/lpm_reset_sync.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_sram_256x64.sv",
    "rtl/lpm_sram_64x256.sv",
    "rtl/lpm_sram_256x256.sv",
    "rtl/lpm_sram_2048x39.sv",
    "rtl/lpm_staging.sv",
    "rtl/lpm_node_compare.sv",
    "rtl/lpm_root_stage.sv",
    "rtl/lpm_top_stage.sv",
    "rtl/lpm_middle_stage.sv",
    "rtl/lpm_leaf_stage.sv",
    "rtl/lpm_result_stage.sv",
    "rtl/lpm_axi_target.sv",
    "rtl/lpm_maint.sv",
    "rtl/lpm_update.sv",
    "rtl/lpm_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "aclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "aresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lpm_slice_tb",
    "files": ["model/lpm_model_pkg.sv", "tb/lpm_slice_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=redirect",
      "+test=window",
      "+test=update",
      "+test=parity +sram_random",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=axi"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lpm_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_64x256", "fakeram7_256x256", "fakeram7_2048x39"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "period_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": ["B-tree route lookup thesis, chapters 2 and 3"]}
}
