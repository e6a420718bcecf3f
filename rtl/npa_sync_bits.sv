// ============================================================================
// npa_sync_bits.sv
// Per-bit two-flop synchronizer
// ============================================================================

module npa_sync_bits #(
  parameter int WIDTH = 1
) (
  input  logic             clk,  // destination clock
  input  logic [WIDTH-1:0] d,    // source bits, each from a flop
  output logic [WIDTH-1:0] q     // synchronized bits
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= d;
    sync_stage2 <= sync_stage1;
  end

  assign q = sync_stage2;

endmodule
