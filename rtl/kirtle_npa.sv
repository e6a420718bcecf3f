// ============================================================================
// kirtle_npa.sv
// Kirtle-NPA target and noise-predictor adaptation engine
// ============================================================================

module kirtle_npa (
  input  logic        aclk,       // core clock, 1.1 GHz
  input  logic        rst_n,      // block reset, active low, at least 16 ACLK cycles
  input  logic        scan_mode,  // 1 clocks every flop from aclk
  input  logic        scan_en,    // scan shift enable and clock gate test enable
  input  logic [7:0]  scan_in,    // scan chain inputs, stitched after placement
  output logic [7:0]  scan_out,   // scan chain outputs, stitched after placement
  input  logic        rclk0,      // reader 0 lane clock
  input  logic [31:0] rx0_data,   // reader 0, four 8-bit signed samples
  input  logic        rclkc,      // control lane clock
  input  logic [7:0]  rxc_tbit,   // tentative bits, four per track
  input  logic        rxc_valid,  // sample valid
  input  logic        rxc_pkt,    // packet flag
  input  logic        rclk1,      // reader 1 lane clock
  input  logic [31:0] rx1_data,   // reader 1, four 8-bit signed samples
  output logic        tclk,       // forwarded TX clock, aclk divided by two
  output logic [15:0] tx_data,    // TX word
  output logic        tx_valid,   // TX word valid
  output logic        tx_resp     // TX word is a register response
);

  // The chains are stitched into the netlist after placement, so the RTL
  // leaves scan_in open and drives scan_out low.
  assign scan_out = 8'h00;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  logic rst_a;

  npa_reset_sync u_reset_sync_a (
    .clk      (aclk),
    .rst_n_in (rst_n),
    .rst_req  (1'b0),
    .rst      (rst_a)
  );

  // ---------------------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------------------
  logic [1:0]   st_kind;
  logic [31:0]  st_y0;
  logic [31:0]  st_y1;
  logic [7:0]   st_bits;
  logic         ev_underflow;
  logic         ev_overflow;
  logic         ev_marker_lost;
  logic         aligned;
  logic [2:0]   lane_rst_req;
  logic [2:0]   lane_rst_busy;

  logic         tap_wr;
  logic [3:0]   tap_wr_index;
  logic [9:0]   tap_wr_value;
  logic [119:0] taps;
  logic [14:0]  pend_window_len;
  logic [1:0]   pend_phase;
  logic [3:0]   pend_step;
  logic [2:0]   pend_lambda;
  logic [15:0]  default_var;

  logic [1:0]   word_phase;
  logic         word_last;
  logic         first_sample;
  logic         win_close;
  logic [3:0]   close_step;
  logic [2:0]   close_lambda;
  logic         close_region;
  logic [15:0]  window_count;

  logic [1:0]   nz_kind;
  logic [1:0]   nz_phase;
  logic         nz_last;
  logic [27:0]  nz_n0;
  logic [27:0]  nz_n1;
  logic [5:0]   nz_a0;
  logic [5:0]   nz_a1;

  logic         steal_rd;
  logic [5:0]   steal_rd_addr;
  logic [503:0] steal_rd_data;
  logic         steal_wr_reserve;
  logic         steal_wr;
  logic [5:0]   steal_wr_addr;
  logic [503:0] steal_wr_data;
  logic [3:0]   sv_cond;
  logic [15:0]  sv_hits;
  logic         sv_ovf;
  logic         rd_region;
  logic [3:0]   rd_cond;
  logic [15:0]  rd_hits;
  logic [15:0]  ovf_flags0;
  logic [15:0]  ovf_flags1;
  logic         ev_drop;
  logic         ev_acc_ovf;

  logic         sv_req;
  logic         sv_we;
  logic [6:0]   sv_addr;
  logic [63:0]  sv_wdata;
  logic [63:0]  sv_rdata;
  logic         solve_done;
  logic         init_busy;
  logic [15:0]  init_variance;
  logic [15:0]  hist_valid;
  logic         ev_skip;
  logic         ev_pivot;
  logic [15:0]  solve_cycles;

  logic         active_set;
  logic         stream_start;
  logic         stream_busy;
  logic         st_req;
  logic [6:0]   st_addr;
  logic [63:0]  st_rdata;
  logic         st_rvalid;
  logic         cr_req;
  logic [6:0]   cr_addr;
  logic         cr_grant;
  logic [63:0]  cr_rdata;
  logic         cr_rvalid;

  logic         resp_valid;
  logic [15:0]  resp_word0;
  logic [15:0]  resp_word1;
  logic         resp_pop;
  logic         ev_set_start;

  // ---------------------------------------------------------------------------
  // RX front end
  // ---------------------------------------------------------------------------
  npa_rx_frontend u_rx_frontend (
    .aclk           (aclk),
    .rst_n          (rst_n),
    .rst_a          (rst_a),
    .scan_mode      (scan_mode),
    .rclk0          (rclk0),
    .rx0_data       (rx0_data),
    .rclkc          (rclkc),
    .rxc_tbit       (rxc_tbit),
    .rxc_valid      (rxc_valid),
    .rxc_pkt        (rxc_pkt),
    .rclk1          (rclk1),
    .rx1_data       (rx1_data),
    .lane_rst_req   (lane_rst_req),
    .lane_rst_busy  (lane_rst_busy),
    .st_kind        (st_kind),
    .st_y0          (st_y0),
    .st_y1          (st_y1),
    .st_bits        (st_bits),
    .ev_underflow   (ev_underflow),
    .ev_overflow    (ev_overflow),
    .ev_marker_lost (ev_marker_lost),
    .aligned        (aligned)
  );

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  npa_config u_config (
    .aclk            (aclk),
    .rst_a           (rst_a),
    .scan_en         (scan_en),
    .st_kind         (st_kind),
    .st_y0           (st_y0),
    .ev_underflow    (ev_underflow),
    .ev_overflow     (ev_overflow),
    .ev_marker_lost  (ev_marker_lost),
    .aligned         (aligned),
    .lane_rst_req    (lane_rst_req),
    .lane_rst_busy   (lane_rst_busy),
    .tap_wr          (tap_wr),
    .tap_wr_index    (tap_wr_index),
    .tap_wr_value    (tap_wr_value),
    .taps            (taps),
    .pend_window_len (pend_window_len),
    .pend_phase      (pend_phase),
    .pend_step       (pend_step),
    .pend_lambda     (pend_lambda),
    .default_var     (default_var),
    .window_count    (window_count),
    .rd_region       (rd_region),
    .rd_cond         (rd_cond),
    .rd_hits         (rd_hits),
    .ovf_flags0      (ovf_flags0),
    .ovf_flags1      (ovf_flags1),
    .ev_drop         (ev_drop),
    .ev_acc_ovf      (ev_acc_ovf),
    .hist_valid      (hist_valid),
    .ev_skip         (ev_skip),
    .ev_pivot        (ev_pivot),
    .solve_cycles    (solve_cycles),
    .cr_req          (cr_req),
    .cr_addr         (cr_addr),
    .cr_grant        (cr_grant),
    .cr_rdata        (cr_rdata),
    .cr_rvalid       (cr_rvalid),
    .resp_valid      (resp_valid),
    .resp_word0      (resp_word0),
    .resp_word1      (resp_word1),
    .resp_pop        (resp_pop),
    .ev_set_start    (ev_set_start)
  );

  // ---------------------------------------------------------------------------
  // Window control
  // ---------------------------------------------------------------------------
  npa_window_ctrl u_window_ctrl (
    .aclk            (aclk),
    .rst_a           (rst_a),
    .st_kind         (st_kind),
    .pend_window_len (pend_window_len),
    .pend_phase      (pend_phase),
    .pend_step       (pend_step),
    .pend_lambda     (pend_lambda),
    .word_phase      (word_phase),
    .word_last       (word_last),
    .first_sample    (first_sample),
    .win_close       (win_close),
    .close_step      (close_step),
    .close_lambda    (close_lambda),
    .close_region    (close_region),
    .window_count    (window_count)
  );

  // ---------------------------------------------------------------------------
  // Noise generator
  // ---------------------------------------------------------------------------
  npa_noise_gen u_noise_gen (
    .aclk       (aclk),
    .rst_a      (rst_a),
    .st_kind    (st_kind),
    .st_y0      (st_y0),
    .st_y1      (st_y1),
    .st_bits    (st_bits),
    .word_phase (word_phase),
    .word_last  (word_last),
    .taps       (taps),
    .nz_kind    (nz_kind),
    .nz_phase   (nz_phase),
    .nz_last    (nz_last),
    .nz_n0      (nz_n0),
    .nz_n1      (nz_n1),
    .nz_a0      (nz_a0),
    .nz_a1      (nz_a1)
  );

  // ---------------------------------------------------------------------------
  // Target adaptation
  // ---------------------------------------------------------------------------
  npa_target_adapt u_target_adapt (
    .aclk         (aclk),
    .rst_a        (rst_a),
    .nz_kind      (nz_kind),
    .nz_last      (nz_last),
    .nz_n0        (nz_n0),
    .nz_n1        (nz_n1),
    .nz_a0        (nz_a0),
    .nz_a1        (nz_a1),
    .tap_wr       (tap_wr),
    .tap_wr_index (tap_wr_index),
    .tap_wr_value (tap_wr_value),
    .win_close    (win_close),
    .close_step   (close_step),
    .taps         (taps)
  );

  // ---------------------------------------------------------------------------
  // Covariance accumulator
  // ---------------------------------------------------------------------------
  npa_cov_accum u_cov_accum (
    .aclk             (aclk),
    .rst_a            (rst_a),
    .nz_kind          (nz_kind),
    .nz_phase         (nz_phase),
    .nz_last          (nz_last),
    .nz_n0            (nz_n0),
    .nz_n1            (nz_n1),
    .nz_a0            (nz_a0),
    .nz_a1            (nz_a1),
    .win_close        (win_close),
    .close_region     (close_region),
    .steal_rd         (steal_rd),
    .steal_rd_addr    (steal_rd_addr),
    .steal_rd_data    (steal_rd_data),
    .steal_wr_reserve (steal_wr_reserve),
    .steal_wr         (steal_wr),
    .steal_wr_addr    (steal_wr_addr),
    .steal_wr_data    (steal_wr_data),
    .sv_cond          (sv_cond),
    .sv_hits          (sv_hits),
    .sv_ovf           (sv_ovf),
    .rd_region        (rd_region),
    .rd_cond          (rd_cond),
    .rd_hits          (rd_hits),
    .ovf_flags0       (ovf_flags0),
    .ovf_flags1       (ovf_flags1),
    .ev_drop          (ev_drop),
    .ev_acc_ovf       (ev_acc_ovf)
  );

  // ---------------------------------------------------------------------------
  // Solver
  // ---------------------------------------------------------------------------
  npa_solver u_solver (
    .aclk             (aclk),
    .rst_a            (rst_a),
    .scan_en          (scan_en),
    .win_close        (win_close),
    .close_region     (close_region),
    .close_lambda     (close_lambda),
    .default_var      (default_var),
    .first_sample     (first_sample),
    .sv_cond          (sv_cond),
    .sv_hits          (sv_hits),
    .sv_ovf           (sv_ovf),
    .steal_rd         (steal_rd),
    .steal_rd_addr    (steal_rd_addr),
    .steal_rd_data    (steal_rd_data),
    .steal_wr_reserve (steal_wr_reserve),
    .steal_wr         (steal_wr),
    .steal_wr_addr    (steal_wr_addr),
    .steal_wr_data    (steal_wr_data),
    .sv_req           (sv_req),
    .sv_we            (sv_we),
    .sv_addr          (sv_addr),
    .sv_wdata         (sv_wdata),
    .sv_rdata         (sv_rdata),
    .active_set       (active_set),
    .solve_done       (solve_done),
    .init_busy        (init_busy),
    .init_variance    (init_variance),
    .hist_valid       (hist_valid),
    .ev_skip          (ev_skip),
    .ev_pivot         (ev_pivot),
    .solve_cycles     (solve_cycles)
  );

  // ---------------------------------------------------------------------------
  // Coefficient store
  // ---------------------------------------------------------------------------
  npa_coef_store u_coef_store (
    .aclk         (aclk),
    .rst_a        (rst_a),
    .sv_req       (sv_req),
    .sv_we        (sv_we),
    .sv_addr      (sv_addr),
    .sv_wdata     (sv_wdata),
    .sv_rdata     (sv_rdata),
    .solve_done   (solve_done),
    .init_busy    (init_busy),
    .init_variance (init_variance),
    .active_set   (active_set),
    .stream_start (stream_start),
    .stream_busy  (stream_busy),
    .st_req       (st_req),
    .st_addr      (st_addr),
    .st_rdata     (st_rdata),
    .st_rvalid    (st_rvalid),
    .cr_req       (cr_req),
    .cr_addr      (cr_addr),
    .cr_grant     (cr_grant),
    .cr_rdata     (cr_rdata),
    .cr_rvalid    (cr_rvalid)
  );

  // ---------------------------------------------------------------------------
  // TX
  // ---------------------------------------------------------------------------
  npa_tx u_tx (
    .aclk         (aclk),
    .rst_a        (rst_a),
    .scan_en      (scan_en),
    .stream_start (stream_start),
    .active_set   (active_set),
    .st_req       (st_req),
    .st_addr      (st_addr),
    .st_rdata     (st_rdata),
    .st_rvalid    (st_rvalid),
    .stream_busy  (stream_busy),
    .resp_valid   (resp_valid),
    .resp_word0   (resp_word0),
    .resp_word1   (resp_word1),
    .resp_pop     (resp_pop),
    .ev_set_start (ev_set_start),
    .tclk         (tclk),
    .tx_data      (tx_data),
    .tx_valid     (tx_valid),
    .tx_resp      (tx_resp)
  );

endmodule
