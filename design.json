{
  "top": "kirtle_npa",
  "files": [
    "rtl/npa_pkg.sv",
    "rtl/npa_reset_sync.sv",
    "rtl/npa_sync_bits.sv",
    "rtl/npa_clock_mux.sv",
    "rtl/npa_clock_gate.sv",
    "rtl/npa_tclk_buf.sv",
    "rtl/npa_regfile_64x64.sv",
    "rtl/npa_ram_128x64.sv",
    "rtl/npa_rx_lane.sv",
    "rtl/npa_lane_reset.sv",
    "rtl/npa_rx_align.sv",
    "rtl/npa_rx_frontend.sv",
    "rtl/npa_config.sv",
    "rtl/npa_window_ctrl.sv",
    "rtl/npa_noise_gen.sv",
    "rtl/npa_target_adapt.sv",
    "rtl/npa_vector_former.sv",
    "rtl/npa_product_array.sv",
    "rtl/npa_cov_entry.sv",
    "rtl/npa_cov_control.sv",
    "rtl/npa_cov_accum.sv",
    "rtl/npa_solver_rom.sv",
    "rtl/npa_rsqrt.sv",
    "rtl/npa_solver_mac.sv",
    "rtl/npa_solver_seq.sv",
    "rtl/npa_solver.sv",
    "rtl/npa_coef_store.sv",
    "rtl/npa_tx.sv",
    "rtl/kirtle_npa.sv"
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
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=forwarding +seed=2",
      "+test=align +seed=3",
      "+test=align +seed=4",
      "+test=reads +seed=5",
      "+test=bad_packets +seed=6",
      "+test=resets +seed=7",
      "+test=resets +seed=8",
      "+test=skips +seed=9",
      "+test=taps +seed=10",
      "+test=lead_in +seed=11",
      "+test=skips +seed=12"
    ]
  },
  "spec": "doc/kirtle_npa.rst",
  "model": "model/npa_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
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