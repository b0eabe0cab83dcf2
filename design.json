{
  "top": "garda_rfi",
  "files": ["rtl/common/*.sv", "rtl/part/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "axi_aclk", "period_ns": 15.036, "target_ns": 15.036}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "garda_tb",
    "files": ["tb/garda_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=reset_core", "+test=reset_axi", "+test=errors", "+test=release +axi_lead_ns=0.2", "+test=collide", "+test=saturate", "+test=repeat16", "+test=registers", "+test=test_mode", "+test=shifts", "+test=live"]
  },
  "spec": "doc/specification.rst",
  "model": "model/garda_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "garda_part"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/garda_rfi_func.sdc"]},
  "goal": {"figure": "bench_vector_cycles", "claimed": 4.0},
  "lineage": {"kind": "own", "documents": ["Dot Product Verification by Symbolic Computer Algebra"]}
}
