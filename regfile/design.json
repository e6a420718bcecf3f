{
  "top": "kirtle_npa",
  "files": [
    "build/regfile/src/rtl/npa_pkg.sv",
    "build/regfile/src/rtl/npa_reset_sync.sv",
    "build/regfile/src/rtl/npa_sync_bits.sv",
    "build/regfile/src/rtl/npa_clock_mux.sv",
    "build/regfile/src/rtl/npa_clock_gate.sv",
    "build/regfile/src/rtl/npa_tclk_buf.sv",
    "build/regfile/src/rtl/npa_regfile_64x64.sv",
    "build/regfile/src/rtl/npa_ram_128x64.sv",
    "build/regfile/src/rtl/npa_rx_lane.sv",
    "build/regfile/src/rtl/npa_lane_reset.sv",
    "build/regfile/src/rtl/npa_rx_align.sv",
    "build/regfile/src/rtl/npa_rx_frontend.sv",
    "build/regfile/src/rtl/npa_config.sv",
    "build/regfile/src/rtl/npa_window_ctrl.sv",
    "build/regfile/src/rtl/npa_noise_gen.sv",
    "build/regfile/src/rtl/npa_target_adapt.sv",
    "build/regfile/src/rtl/npa_vector_former.sv",
    "build/regfile/src/rtl/npa_product_array.sv",
    "build/regfile/src/rtl/npa_cov_entry.sv",
    "build/regfile/src/rtl/npa_cov_control.sv",
    "build/regfile/src/rtl/npa_cov_accum.sv",
    "build/regfile/src/rtl/npa_solver_rom.sv",
    "build/regfile/src/rtl/npa_rsqrt.sv",
    "build/regfile/src/rtl/npa_solver_mac.sv",
    "build/regfile/src/rtl/npa_solver_seq.sv",
    "build/regfile/src/rtl/npa_solver.sv",
    "build/regfile/src/rtl/npa_coef_store.sv",
    "build/regfile/src/rtl/npa_tx.sv",
    "build/regfile/src/rtl/kirtle_npa.sv"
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
      "build/regfile/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +case_dir=build/regfile/src/tests/cases",
      "+test=forwarding +seed=2 +case_dir=build/regfile/src/tests/cases",
      "+test=align +seed=3 +case_dir=build/regfile/src/tests/cases",
      "+test=reads +seed=5 +case_dir=build/regfile/src/tests/cases",
      "+test=bad_packets +seed=6 +case_dir=build/regfile/src/tests/cases",
      "+test=resets +seed=7 +case_dir=build/regfile/src/tests/cases",
      "+test=skips +seed=9 +case_dir=build/regfile/src/tests/cases",
      "+test=taps +seed=10 +case_dir=build/regfile/src/tests/cases",
      "+test=lead_in +seed=11 +case_dir=build/regfile/src/tests/cases",
      "+test=hold +seed=13 +case_dir=build/regfile/src/tests/cases",
      "+test=hold_positions +seed=14 +case_dir=build/regfile/src/tests/cases",
      "+test=hold_resets +seed=15 +case_dir=build/regfile/src/tests/cases"
    ]
  },
  "spec": "doc/kirtle_npa.rst",
  "model": "build/regfile/src/model/npa_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "regfile/config.mk",
    "sdc": [
      "regfile/constraints/kirtle_npa_func.sdc"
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
