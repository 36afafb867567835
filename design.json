{
  "top": "hse",
  "files": [
    "rtl/hse_pkg.sv",
    "rtl/hse_sync.sv",
    "rtl/hse_reset_sync.sv",
    "rtl/hse_reset_status.sv",
    "rtl/hse_clock_gate.sv",
    "rtl/hse_count_ram.sv",
    "rtl/hse_result_ram.sv",
    "rtl/hse_lane_in.sv",
    "rtl/hse_slot_map.sv",
    "rtl/hse_xbar.sv",
    "rtl/hse_bank_pipe.sv",
    "rtl/hse_sweep_ctrl.sv",
    "rtl/hse_slot_buffer.sv",
    "rtl/hse_sweep_pass1.sv",
    "rtl/hse_sweep_pass2.sv",
    "rtl/hse_post.sv",
    "rtl/hse_result_buf.sv",
    "rtl/hse_regs.sv",
    "rtl/hse_cdc.sv",
    "rtl/hse_ahb.sv",
    "rtl/hse.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "hist_clk", "period_ns": 8.70, "target_ns": 8.70},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "hist_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hse_tb",
    "files": ["tb/hse_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=merge",
      "+test=windows",
      "+test=stats",
      "+test=clearhold",
      "+test=ahb",
      "+test=reset_hist",
      "+test=reset_ahb",
      "+test=reset_both",
      "+test=frame_edge",
      "+test=enable"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hse_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/hse_func.sdc", "constraints/hse_shift.sdc"]
  },
  "goal": {"figure": "bench_hits_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
