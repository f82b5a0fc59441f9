{
  "top": "ganymede_atu",
  "files": ["rtl/atu_pkg.sv", "rtl/common/*.sv", "rtl/slice/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ganymede_atu_tb",
    "files": ["model/atu_ref_pkg.sv", "tb/models/*.v", "tb/*.sv"],
    "inc": [],
    "plusargs": ["+test=workload", "+test=misses", "+test=errors", "+test=config",
                 "+test=core_reset", "+test=ring_reset", "+test=backpressure", "+test=drain",
                 "+test=replace", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/plan.rst",
  "model": "model/atu_ref_pkg.sv",
  "macros": ["atu_slice", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/ganymede_atu/config.mk", "sdc": ["constraints/ganymede_atu_flow.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
