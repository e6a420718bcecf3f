// ============================================================================
// npa_tclk_buf.sv
// Kit buffer driving the forwarded TX clock
// ============================================================================

module npa_tclk_buf (
  input  logic clk_in,   // divider flop output
  output logic clk_out   // tclk pin
);

  // The tclk_div clock is defined on this cell's output pin, so the cell is
  // instantiated here rather than inferred.
  BUFx4_ASAP7_75t_R u_cell (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
