// ============================================================================
// npa_sync_bits.sv
// Per-bit two-flop synchronizer
// ============================================================================

`ifdef NPA_SYNC_SETTLE
// Settling model of the synchronizers, for the testbench only. Synthesis and
// the proofs never define NPA_SYNC_SETTLE, so they read the plain flops.
package npa_sync_settle;

  int unsigned     seed         = 0;
  int unsigned     late_in_4096 = 0;
  longint unsigned draws        = 0;

  // One draw per changed bit, from a hash of the seed and the draw count
  function automatic bit late();
    logic [63:0] mix;
    draws++;
    mix = {32'(seed), 32'h0} ^ 64'(draws);
    mix = mix + 64'h9E37_79B9_7F4A_7C15;
    mix = (mix ^ (mix >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mix = (mix ^ (mix >> 27)) * 64'h94D0_49BB_1331_11EB;
    mix = mix ^ (mix >> 31);
    return 32'(mix[11:0]) < late_in_4096;
  endfunction

endpackage
`endif

module npa_sync_bits #(
  parameter int WIDTH = 1
) (
  input  logic             clk,  // destination clock
  input  logic [WIDTH-1:0] d,    // source bits, each from a flop
  output logic [WIDTH-1:0] q     // synchronized bits
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

`ifdef NPA_SYNC_SETTLE
  // A first stage that settles late takes a changed bit one cycle later. The
  // draw is made once for each change of each bit.
  logic [WIDTH-1:0] settling = '0;

  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== sync_stage1[i] && !settling[i] && npa_sync_settle::late()) begin
        settling[i] <= 1'b1;
      end else begin
        sync_stage1[i] <= d[i];
        settling[i]    <= 1'b0;
      end
    end
    sync_stage2 <= sync_stage1;
  end
`else
  always_ff @(posedge clk) begin
    sync_stage1 <= d;
    sync_stage2 <= sync_stage1;
  end
`endif

  assign q = sync_stage2;

endmodule
