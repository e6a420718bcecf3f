// ============================================================================
// kirtle_npa.f
// RTL sources in compile order, paths relative to this file
// ============================================================================

// Package
npa_pkg.sv

// Wrappers and synchronizers
npa_reset_sync.sv
npa_sync_bits.sv
npa_clock_mux.sv
npa_clock_gate.sv
npa_tclk_buf.sv
npa_regfile_64x64.sv
npa_ram_128x64.sv

// RX front end
npa_rx_lane.sv
npa_lane_reset.sv
npa_rx_align.sv
npa_rx_frontend.sv

// Configuration and data path
npa_config.sv
npa_window_ctrl.sv
npa_noise_gen.sv
npa_target_adapt.sv

// Covariance accumulator
npa_vector_former.sv
npa_product_array.sv
npa_cov_entry.sv
npa_cov_control.sv
npa_cov_accum.sv

// Solver and coefficient store
npa_solver_rom.sv
npa_rsqrt.sv
npa_solver_mac.sv
npa_solver_seq.sv
npa_solver.sv
npa_coef_store.sv

// TX
npa_tx.sv

// Top
kirtle_npa.sv
