{
  "top": "kv_write_scheduler",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/spec.rst",
  "model": null,
  "macros": ["fakeram_256x64", "fakeram7_256x32", "kv_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/top.mk", "sdc": ["constraints/kv_write_scheduler.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
