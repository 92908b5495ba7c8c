{
  "top": "osorno_rce",
  "files": [
    "build/eco1/src/rtl/common/rce_pkg.sv",
    "build/eco1/src/rtl/common/rce_sync.sv",
    "build/eco1/src/rtl/common/rce_reset_sync.sv",
    "build/eco1/src/rtl/common/rce_clock_gate.sv",
    "build/eco1/src/rtl/top/rls_pkg.sv",
    "build/eco1/src/rtl/lane/lane_clocks.sv",
    "build/eco1/src/rtl/lane/lane_input.sv",
    "build/eco1/src/rtl/lane/lane_fill.sv",
    "build/eco1/src/rtl/lane/tent_history.sv",
    "build/eco1/src/rtl/lane/lane_coef.sv",
    "build/eco1/src/rtl/lane/tap_setup.sv",
    "build/eco1/src/rtl/lane/tap_window.sv",
    "build/eco1/src/rtl/lane/tap_product.sv",
    "build/eco1/src/rtl/lane/term_sum.sv",
    "build/eco1/src/rtl/lane/sample_correct.sv",
    "build/eco1/src/rtl/lane/err_capture.sv",
    "build/eco1/src/rtl/lane/corr_probe.sv",
    "build/eco1/src/rtl/lane/lane_regs.sv",
    "build/eco1/src/rtl/lane/rce_lane.sv",
    "build/eco1/src/rtl/top/lane_sram.sv",
    "build/eco1/src/rtl/top/lane_mem.sv",
    "build/eco1/src/rtl/top/lane_bridge.sv",
    "build/eco1/src/rtl/top/lane_watch.sv",
    "build/eco1/src/rtl/top/top_clocks.sv",
    "build/eco1/src/rtl/top/ring_top.sv",
    "build/eco1/src/rtl/top/rls_mult.sv",
    "build/eco1/src/rtl/top/rls_recip.sv",
    "build/eco1/src/rtl/top/rls_lane_state.sv",
    "build/eco1/src/rtl/top/rls_apply.sv",
    "build/eco1/src/rtl/top/rls_engine.sv",
    "build/eco1/src/rtl/top/osorno_rce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "lclk0", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "lclk1", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "lclk2", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "lclk3", "period_ns": 0.941, "target_ns": 0.941},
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
      "build/eco1/src/model/rce_model_pkg.sv",
      "build/eco1/src/tb/osorno_rce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload", "+test=latency", "+test=taps", "+test=resets", "+test=clockstop", "+test=aligned", "+test=probe", "+test=ring", "+test=retune", "+test=clears", "+test=clears_aligned", "+test=status"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/rce_model_pkg.sv",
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
