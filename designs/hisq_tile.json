{
  "top": "hisq_tile",
  "files": ["rtl/clock_gate.sv", "rtl/hisq_tile_multiplier.sv", "rtl/hisq_normalizer.sv", "rtl/hisq_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "hisq_cluster_tb",
    "files": ["tb/hisq_cluster_tb.sv"],
    "inc": [],
    "data": [],
    "instance": "dut.u_tile0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/settings/hisq_tile", "sdc": ["constraints/hisq_tile.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
