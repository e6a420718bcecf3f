// ============================================================================
// npa_reset_sync.sv
// Two-flop reset synchronizer, synchronous assertion
// ============================================================================

module npa_reset_sync (
  input  logic clk,       // destination clock
  input  logic rst_n_in,  // raw reset, active low
  input  logic rst_req,   // extra reset request, active high
  output logic rst        // synchronous reset, active high
);

  logic reset_raw;
  logic reset_stage1;
  logic reset_stage2;

  assign reset_raw = ~rst_n_in | rst_req;

  // Neither flop has an asynchronous clear. An asynchronous assertion could
  // reach flops on different sides of one clock edge.
`ifdef NPA_SYNC_SETTLE
  logic settling = 1'b0;

  always @(posedge clk) begin
    if (reset_raw !== reset_stage1 && !settling && npa_sync_settle::late()) begin
      settling <= 1'b1;
    end else begin
      reset_stage1 <= reset_raw;
      settling     <= 1'b0;
    end
    reset_stage2 <= reset_stage1;
  end
`else
  always_ff @(posedge clk) begin
    reset_stage1 <= reset_raw;
    reset_stage2 <= reset_stage1;
  end
`endif

  assign rst = reset_stage2;

endmodule
