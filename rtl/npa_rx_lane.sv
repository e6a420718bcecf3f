// ============================================================================
// npa_rx_lane.sv
// RX lane capture and FIFO write side
// ============================================================================

module npa_rx_lane #(
  parameter int WIDTH = 32
) (
  input  logic               lane_clk,    // lane clock after the test clock mux
  input  logic               lane_rst,    // lane reset, synchronous to lane_clk
  input  logic [WIDTH-1:0]   lane_in,     // lane pins
  output logic [8*WIDTH-1:0] fifo_words,  // FIFO storage, entry e at [WIDTH*e +: WIDTH]
  output logic [3:0]         wptr_gray    // Gray write pointer
);

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0] capture_q;
  logic             capture_valid;

  // The capture flops have no reset and take the pins directly, so that they
  // can be placed beside the pins. A word captured while the lane is in reset
  // is marked invalid and never written.
  always_ff @(posedge lane_clk) begin
    capture_q <= lane_in;
  end

  always_ff @(posedge lane_clk) begin
    capture_valid <= ~lane_rst;
  end

  // --------------------------------------------------------------------------
  // Write pointer
  // --------------------------------------------------------------------------
  logic [3:0] wptr_bin;
  logic [3:0] wptr_next;
  logic       write_word;

  assign write_word = capture_valid & ~lane_rst;
  assign wptr_next  = wptr_bin + 4'd1;

  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      wptr_bin  <= '0;
      wptr_gray <= '0;
    end else if (write_word) begin
      wptr_bin  <= wptr_next;
      wptr_gray <= wptr_next ^ (wptr_next >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0] storage [8];

  // An entry is written in the same edge that publishes it in the Gray
  // pointer, and it is not written again for eight lane cycles.
  always_ff @(posedge lane_clk) begin
    if (write_word) begin
      storage[wptr_bin[2:0]] <= capture_q;
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    assign fifo_words[WIDTH*entry +: WIDTH] = storage[entry];
  end

endmodule
