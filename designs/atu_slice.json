{
  "top": "atu_slice",
  "files": ["rtl/atu_pkg.sv", "rtl/common/*.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ganymede_atu_tb",
    "files": ["rtl/top/*.sv", "model/atu_ref_pkg.sv", "tb/models/*.v", "tb/*.sv"],
    "inc": [],
    "instance": "dut.u_slice_0",
    "plusargs": ["+test=workload", "+test=misses", "+test=errors", "+test=config",
                 "+test=core_reset", "+test=ring_reset", "+test=backpressure", "+test=drain",
                 "+test=replace", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/plan.rst",
  "model": "model/atu_ref_pkg.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/atu_slice/config.mk", "sdc": ["constraints/atu_slice_flow.sdc"]},
  "goal": {"figure": "core_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
