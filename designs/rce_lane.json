{
  "top": "rce_lane",
  "files": [
    "rtl/common/rce_pkg.sv",
    "rtl/common/rce_sync.sv",
    "rtl/common/rce_reset_sync.sv",
    "rtl/common/rce_clock_gate.sv",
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
    "rtl/lane/rce_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "lclk", "period_ns": 0.888, "target_ns": 0.888},
    {"port": "rclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "lrst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rrst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "osorno_rce_tb",
    "files": [
      "rtl/top/rls_pkg.sv",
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
      "rtl/top/osorno_rce.sv",
      "model/rce_model_pkg.sv",
      "tb/osorno_rce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload", "+test=latency", "+test=taps", "+test=resets", "+test=clockstop", "+test=aligned", "+test=probe", "+test=ring", "+test=retune", "+test=clears", "+test=clears_aligned", "+test=status"]
  },
  "spec": "doc/specification.rst",
  "model": "model/rce_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rce_lane/config.mk",
    "sdc": [
      "constraints/rce_lane.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
