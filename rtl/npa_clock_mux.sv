// ============================================================================
// npa_clock_mux.sv
// Test clock mux built from kit cells
// ============================================================================

module npa_clock_mux (
  input  logic rclk,       // functional clock
  input  logic aclk,       // test clock
  input  logic scan_mode,  // static select, 1 selects aclk
  output logic clk_out     // lane clock
);

  logic scan_mode_n;

  // The kit has no clock mux. An AO22 with complementary static selects
  // holds the unselected product at 0, so it passes the selected clock
  // without glitches. It must not be switched while the clocks run.
  INVxp67_ASAP7_75t_R u_select_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_mux_cell (
    .A1 (aclk),
    .A2 (scan_mode),
    .B1 (rclk),
    .B2 (scan_mode_n),
    .Y  (clk_out)
  );

endmodule
