{
  "top": "kv_write_scheduler",
  "files": [
    "rtl/kv_pkg.sv",
    "rtl/kv_ingress.sv",
    "rtl/kv_admit.sv",
    "rtl/kv_tracker.sv",
    "rtl/kv_rotate_pair.sv",
    "rtl/kv_rotator.sv",
    "rtl/kv_e4m3.sv",
    "rtl/kv_quantizer.sv",
    "rtl/kv_ram_256x64.sv",
    "rtl/kv_ram_256x32.sv",
    "rtl/kv_token_combiner.sv",
    "rtl/kv_egress.sv",
    "rtl/kv_buffer.sv",
    "rtl/kv_slice.sv",
    "rtl/kv_sync.sv",
    "rtl/kv_reset_sync.sv",
    "rtl/kv_clock_gate.sv",
    "rtl/kv_slice_clock.sv",
    "rtl/kv_apb_regs.sv",
    "rtl/kv_config_core.sv",
    "rtl/kv_step_scheduler.sv",
    "rtl/kv_xbar_queue.sv",
    "rtl/kv_arbiter.sv",
    "rtl/kv_write_port.sv",
    "rtl/kv_ack_return.sv",
    "rtl/kv_gather_merge.sv",
    "rtl/kv_write_scheduler.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "kv_write_scheduler_tb",
    "files": [
      "tb/kv_ref_pkg.sv",
      "tb/kv_write_scheduler_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=appends",
      "+test=tiles",
      "+test=steps",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reload_race",
      "+test=gating",
      "+test=numbers",
      "+test=findings",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/kv_ref_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "kv_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/top.mk", "sdc": ["constraints/kv_write_scheduler.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
