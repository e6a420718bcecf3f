// ============================================================================
// tb_output_checks.sv
// TX launch edge, reset levels and unknown outputs
// ============================================================================

module tb_output_checks (
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        tclk,
  input  logic [15:0] tx_data,
  input  logic        tx_valid,
  input  logic        tx_resp,
  input  logic [7:0]  scan_out,
  output int          launch_edges,
  output int          reset_samples,
  output int          known_samples,
  output int          violations
);

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Reset phase tracking
  // ---------------------------------------------------------------------------
  // The outputs are judged only from ENTRY_CYCLES after rst_n falls, because
  // the reset synchronizer and the output flops take three ACLK edges to act,
  // and four when the synchronizer settles late. Checks after reset start
  // ARM_CYCLES after rst_n rises for the same reason.
  localparam int ENTRY_CYCLES = 4;
  localparam int ARM_CYCLES   = 5;

  int   cycles_low  = 0;
  int   cycles_high = 0;
  logic armed;
  logic held;

  always @(posedge aclk) begin
    if (rst_n !== 1'b1) begin
      cycles_high <= 0;
      cycles_low  <= cycles_low + 1;
    end else begin
      cycles_low  <= 0;
      cycles_high <= cycles_high + 1;
    end
  end

  assign held  = (rst_n !== 1'b1) && (cycles_low >= ENTRY_CYCLES);
  assign armed = (rst_n === 1'b1) && (cycles_high >= ARM_CYCLES);

  // ---------------------------------------------------------------------------
  // Launch edge
  // ---------------------------------------------------------------------------
  // The launch flops may load only on the ACLK edge on which TCLK falls. The
  // edge time is taken before the flops update, so a change seen later in the
  // same time step belongs to that edge.
  realtime fall_edge_time = -1.0;
  int      failures       = 0;

  always @(posedge aclk)
    if (tclk === 1'b1)
      fall_edge_time = $realtime;

  always @(tx_data, tx_valid, tx_resp)
    if (armed)
      assert ($realtime == fall_edge_time)
      else begin
        failures++;
        $error("TX output changed at %0t ps, not on an ACLK edge on which TCLK falls", $realtime);
      end

  property launch_on_tclk_fall;
    @(posedge aclk) disable iff (!armed)
      $changed({tx_data, tx_valid, tx_resp}) |-> $fell(tclk);
  endproperty

  property tclk_divides_by_two;
    @(posedge aclk) disable iff (!armed)
      $changed(tclk);
  endproperty

  assert property (launch_on_tclk_fall)
  else begin
    failures++;
    $error("TX output changed on an ACLK edge on which TCLK did not fall");
  end

  assert property (tclk_divides_by_two)
  else begin
    failures++;
    $error("tclk did not toggle on an ACLK edge");
  end

  int fall_edges = 0;

  always @(posedge aclk)
    if (armed && tclk === 1'b1)
      fall_edges <= fall_edges + 1;

  // ---------------------------------------------------------------------------
  // Reset entry
  // ---------------------------------------------------------------------------
  // The synchronizer samples rst_n on the first ACLK edge after it falls and
  // passes it on at the second, so tclk still toggles on both edges. A reset
  // that stops it sooner was asserted without a clock edge. Only a reset of
  // a running block is judged, since the first one starts from power-up.
  localparam int SYNC_EDGES = 2;

  bit   was_running = 1'b0;
  bit   entry_edge  = 1'b0;
  logic tclk_before = 1'b0;

  always @(posedge aclk) begin
    if (rst_n === 1'b1)
      was_running = cycles_high >= ARM_CYCLES;
    entry_edge  = was_running && rst_n !== 1'b1 && cycles_low < SYNC_EDGES;
    tclk_before = tclk;
  end

  always @(negedge aclk)
    if (entry_edge)
      assert (tclk !== tclk_before)
      else begin
        failures++;
        $error("tclk stopped at ACLK edge %0d after rst_n fell, before the reset synchronizer passed it on",
               cycles_low);
      end

  // ---------------------------------------------------------------------------
  // Levels in reset and known outputs
  // ---------------------------------------------------------------------------
  int low_checks   = 0;
  int known_checks = 0;

  always @(negedge aclk) begin
    if (held) begin
      low_checks <= low_checks + 1;
      assert (tclk === 1'b0 && tx_valid === 1'b0 && tx_resp === 1'b0)
      else begin
        failures++;
        $error("in reset: tclk %b tx_valid %b tx_resp %b, all must be 0", tclk, tx_valid, tx_resp);
      end
    end
    if (armed) begin
      known_checks <= known_checks + 1;
      assert (!$isunknown({tclk, tx_data, tx_valid, tx_resp, scan_out}))
      else begin
        failures++;
        $error("unknown output after reset: tclk %b tx_valid %b tx_resp %b tx_data %h scan_out %h",
               tclk, tx_valid, tx_resp, tx_data, scan_out);
      end
    end
  end

  assign launch_edges  = fall_edges;
  assign reset_samples = low_checks;
  assign known_samples = known_checks;
  assign violations    = failures;

endmodule
