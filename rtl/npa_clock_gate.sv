// ============================================================================
// npa_clock_gate.sv
// Integrated clock gate wrapper
// ============================================================================

module npa_clock_gate (
  input  logic clk,      // clock
  input  logic en,       // functional enable
  input  logic rst,      // domain reset, opens the gate
  input  logic scan_en,  // test enable
  output logic gclk      // gated clock
);

  logic enable;

  // The reset opens the gate, so gated registers take their synchronous reset.
  assign enable = en | rst;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
