{
  "top": "kirtle_npa",
  "files": [
    "build/lpr/src/rtl/npa_pkg.sv",
    "build/lpr/src/rtl/npa_reset_sync.sv",
    "build/lpr/src/rtl/npa_sync_bits.sv",
    "build/lpr/src/rtl/npa_clock_mux.sv",
    "build/lpr/src/rtl/npa_clock_gate.sv",
    "build/lpr/src/rtl/npa_tclk_buf.sv",
    "build/lpr/src/rtl/npa_regfile_64x64.sv",
    "build/lpr/src/rtl/npa_ram_128x64.sv",
    "build/lpr/src/rtl/npa_rx_lane.sv",
    "build/lpr/src/rtl/npa_lane_reset.sv",
    "build/lpr/src/rtl/npa_rx_align.sv",
    "build/lpr/src/rtl/npa_rx_frontend.sv",
    "build/lpr/src/rtl/npa_config.sv",
    "build/lpr/src/rtl/npa_window_ctrl.sv",
    "build/lpr/src/rtl/npa_noise_gen.sv",
    "build/lpr/src/rtl/npa_target_adapt.sv",
    "build/lpr/src/rtl/npa_vector_former.sv",
    "build/lpr/src/rtl/npa_product_array.sv",
    "build/lpr/src/rtl/npa_cov_entry.sv",
    "build/lpr/src/rtl/npa_cov_control.sv",
    "build/lpr/src/rtl/npa_cov_accum.sv",
    "build/lpr/src/rtl/npa_solver_rom.sv",
    "build/lpr/src/rtl/npa_rsqrt.sv",
    "build/lpr/src/rtl/npa_solver_mac.sv",
    "build/lpr/src/rtl/npa_solver_seq.sv",
    "build/lpr/src/rtl/npa_solver.sv",
    "build/lpr/src/rtl/npa_coef_store.sv",
    "build/lpr/src/rtl/npa_tx.sv",
    "build/lpr/src/rtl/kirtle_npa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "aclk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "rclk0",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "rclkc",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "rclk1",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_kirtle_npa",
    "files": [
      "tb/tb_output_checks.sv",
      "tb/tb_kirtle_npa.sv"
    ],
    "inc": [],
    "defines": [
      "NPA_SYNC_SETTLE"
    ],
    "data": [
      "build/lpr/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +case_dir=build/lpr/src/tests/cases",
      "+test=forwarding +seed=2 +case_dir=build/lpr/src/tests/cases",
      "+test=align +seed=3 +case_dir=build/lpr/src/tests/cases",
      "+test=reads +seed=5 +case_dir=build/lpr/src/tests/cases",
      "+test=bad_packets +seed=6 +case_dir=build/lpr/src/tests/cases",
      "+test=resets +seed=7 +case_dir=build/lpr/src/tests/cases",
      "+test=skips +seed=9 +case_dir=build/lpr/src/tests/cases",
      "+test=taps +seed=10 +case_dir=build/lpr/src/tests/cases",
      "+test=lead_in +seed=11 +case_dir=build/lpr/src/tests/cases",
      "+test=hold +seed=13 +case_dir=build/lpr/src/tests/cases",
      "+test=hold_positions +seed=14 +case_dir=build/lpr/src/tests/cases",
      "+test=hold_resets +seed=15 +case_dir=build/lpr/src/tests/cases"
    ]
  },
  "spec": "doc/kirtle_npa.rst",
  "model": "build/lpr/src/model/npa_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "lpr/config.mk",
    "sdc": [
      "constraints/kirtle_npa_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_solve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
