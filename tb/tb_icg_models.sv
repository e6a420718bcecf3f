// ============================================================================
// tb_icg_models.sv
// Delay-free clock-gate models for netlist runs
// ============================================================================

// The delay-free cell models have no clock gates, and the kit ships Verilog
// for the RVT flavour only, so the layout's LVT gate copies get this one.

module ICGx4_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
