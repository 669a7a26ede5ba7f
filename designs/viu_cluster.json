{
  "top": "viu_cluster",
  "files": [
    "rtl/viu_pkg.sv",
    "rtl/viu_clock_gate.sv",
    "rtl/viu_dff_r.sv",
    "rtl/viu_tile_ctl.sv",
    "rtl/viu_operand.sv",
    "rtl/viu_alu.sv",
    "rtl/viu_shifter.sv",
    "rtl/viu_merge.sv",
    "rtl/viu_tile.sv",
    "rtl/viu_issue.sv",
    "rtl/viu_wb_arbiter.sv",
    "rtl/viu_mask_regs.sv",
    "rtl/viu_axi_slave.sv",
    "rtl/viu_csr.sv",
    "rtl/viu_cluster.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "viu_cluster_tb",
    "files": ["tb/viu_cluster_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=alu_all",
      "+test=shift_all",
      "+test=bypass",
      "+test=mask",
      "+test=collide",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=axi",
      "+test=gating",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/viu_model.py",
  "macros": ["viu_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/cluster.mk", "sdc": ["constraints/viu_cluster.func.sdc", "constraints/viu_cluster.shift.sdc"]},
  "goal": {"figure": "bench_ops_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
