{
  "top": "osorno_rce",
  "files": [
    "rtl/common/rce_pkg.sv",
    "rtl/common/rce_sync.sv",
    "rtl/common/rce_reset_sync.sv",
    "rtl/common/rce_clock_gate.sv",
    "rtl/top/rls_pkg.sv",
    "rtl/lane/lane_clocks.sv",
    "rtl/lane/lane_input.sv",
    "rtl/lane/lane_fill.sv",
    "rtl/lane/tent_history.sv",
    "rtl/lane/lane_coef.sv",
    "rtl/lane/tap_setup.sv",
    "rtl/lane/tap_window.sv",
    "rtl/lane/tap_product.sv",
    "rtl/lane/term_sum.sv",
    "rtl/lane/sample_correct.sv",
    "rtl/lane/err_capture.sv",
    "rtl/lane/corr_probe.sv",
    "rtl/lane/lane_regs.sv",
    "rtl/lane/rce_lane.sv",
    "rtl/top/lane_sram.sv",
    "rtl/top/lane_mem.sv",
    "rtl/top/lane_bridge.sv",
    "rtl/top/lane_watch.sv",
    "rtl/top/top_clocks.sv",
    "rtl/top/ring_top.sv",
    "rtl/top/rls_mult.sv",
    "rtl/top/rls_recip.sv",
    "rtl/top/rls_lane_state.sv",
    "rtl/top/rls_apply.sv",
    "rtl/top/rls_engine.sv",
    "rtl/top/osorno_rce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "lclk0", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "lclk1", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "lclk2", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "lclk3", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "aclk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "rclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "arst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lrst0_n", "active": "low", "sync": false},
    {"port": "lrst1_n", "active": "low", "sync": false},
    {"port": "lrst2_n", "active": "low", "sync": false},
    {"port": "lrst3_n", "active": "low", "sync": false},
    {"port": "rrst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "osorno_rce_tb",
    "files": [
      "model/rce_model_pkg.sv",
      "tb/osorno_rce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload", "+test=latency", "+test=taps", "+test=resets", "+test=clockstop", "+test=aligned", "+test=probe", "+test=ring", "+test=retune", "+test=clears", "+test=clears_aligned", "+test=status"]
  },
  "spec": "doc/specification.rst",
  "model": "model/rce_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "rce_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/osorno_rce/config.mk",
    "sdc": [
      "constraints/osorno_rce.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low-Overhead Fault Detection and Recovery for Clock Generators, section II.A"
    ]
  }
}
