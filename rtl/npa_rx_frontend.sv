// ============================================================================
// npa_rx_frontend.sv
// RX lanes, lane resets and alignment
// ============================================================================

module npa_rx_frontend (
  input  logic        aclk,            // core clock
  input  logic        rst_n,           // block reset pin, active low
  input  logic        rst_a,           // ACLK domain reset
  input  logic        scan_mode,       // 1 clocks every lane from aclk
  input  logic        rclk0,           // lane 0 clock
  input  logic [31:0] rx0_data,        // lane 0 data
  input  logic        rclkc,           // lane C clock
  input  logic [7:0]  rxc_tbit,        // lane C tentative bits
  input  logic        rxc_valid,       // lane C valid
  input  logic        rxc_pkt,         // lane C packet flag
  input  logic        rclk1,           // lane 1 clock
  input  logic [31:0] rx1_data,        // lane 1 data
  input  logic [2:0]  lane_rst_req,    // lane reset request pulse
  output logic [2:0]  lane_rst_busy,   // lane reset pulse active
  output logic [1:0]  st_kind,         // aligned stream word kind
  output logic [31:0] st_y0,           // reader 0 word
  output logic [31:0] st_y1,           // reader 1 word
  output logic [7:0]  st_bits,         // tentative bits
  output logic        ev_underflow,    // underflow while aligned
  output logic        ev_overflow,     // overflow while aligned
  output logic        ev_marker_lost,  // broken marker while aligned
  output logic        aligned          // alignment state
);

  logic [2:0]    lane_rst_rclk;
  logic [2:0]    lane_hold;
  logic [2:0]    lane_clk;
  logic [2:0]    lane_rst;
  logic [255:0]  lane0_words;
  logic [79:0]   lanec_words;
  logic [255:0]  lane1_words;
  logic [3:0]    lane0_wptr_gray;
  logic [3:0]    lanec_wptr_gray;
  logic [3:0]    lane1_wptr_gray;

  // --------------------------------------------------------------------------
  // Lane 0
  // --------------------------------------------------------------------------
  npa_clock_mux u_clock_mux_0 (
    .rclk      (rclk0),
    .aclk      (aclk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clk[0])
  );

  npa_reset_sync u_reset_sync_0 (
    .clk      (lane_clk[0]),
    .rst_n_in (rst_n),
    .rst_req  (lane_rst_rclk[0]),
    .rst      (lane_rst[0])
  );

  npa_rx_lane #(
    .WIDTH (32)
  ) u_lane_0 (
    .lane_clk   (lane_clk[0]),
    .lane_rst   (lane_rst[0]),
    .lane_in    (rx0_data),
    .fifo_words (lane0_words),
    .wptr_gray  (lane0_wptr_gray)
  );

  // --------------------------------------------------------------------------
  // Lane C
  // --------------------------------------------------------------------------
  npa_clock_mux u_clock_mux_c (
    .rclk      (rclkc),
    .aclk      (aclk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clk[1])
  );

  npa_reset_sync u_reset_sync_c (
    .clk      (lane_clk[1]),
    .rst_n_in (rst_n),
    .rst_req  (lane_rst_rclk[1]),
    .rst      (lane_rst[1])
  );

  npa_rx_lane #(
    .WIDTH (10)
  ) u_lane_c (
    .lane_clk   (lane_clk[1]),
    .lane_rst   (lane_rst[1]),
    .lane_in    ({rxc_pkt, rxc_valid, rxc_tbit}),
    .fifo_words (lanec_words),
    .wptr_gray  (lanec_wptr_gray)
  );

  // --------------------------------------------------------------------------
  // Lane 1
  // --------------------------------------------------------------------------
  npa_clock_mux u_clock_mux_1 (
    .rclk      (rclk1),
    .aclk      (aclk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clk[2])
  );

  npa_reset_sync u_reset_sync_1 (
    .clk      (lane_clk[2]),
    .rst_n_in (rst_n),
    .rst_req  (lane_rst_rclk[2]),
    .rst      (lane_rst[2])
  );

  npa_rx_lane #(
    .WIDTH (32)
  ) u_lane_1 (
    .lane_clk   (lane_clk[2]),
    .lane_rst   (lane_rst[2]),
    .lane_in    (rx1_data),
    .fifo_words (lane1_words),
    .wptr_gray  (lane1_wptr_gray)
  );

  // --------------------------------------------------------------------------
  // ACLK side
  // --------------------------------------------------------------------------
  npa_lane_reset u_lane_reset (
    .aclk          (aclk),
    .rst_a         (rst_a),
    .lane_rst_req  (lane_rst_req),
    .lane_rst_rclk (lane_rst_rclk),
    .lane_hold     (lane_hold),
    .lane_rst_busy (lane_rst_busy)
  );

  npa_rx_align u_align (
    .aclk            (aclk),
    .rst_a           (rst_a),
    .lane_hold       (lane_hold),
    .lane0_words     (lane0_words),
    .lane0_wptr_gray (lane0_wptr_gray),
    .lanec_words     (lanec_words),
    .lanec_wptr_gray (lanec_wptr_gray),
    .lane1_words     (lane1_words),
    .lane1_wptr_gray (lane1_wptr_gray),
    .st_kind         (st_kind),
    .st_y0           (st_y0),
    .st_y1           (st_y1),
    .st_bits         (st_bits),
    .ev_underflow    (ev_underflow),
    .ev_overflow     (ev_overflow),
    .ev_marker_lost  (ev_marker_lost),
    .aligned         (aligned)
  );

endmodule
