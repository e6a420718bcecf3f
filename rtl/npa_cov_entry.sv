// ============================================================================
// npa_cov_entry.sv
// One 24-bit entry lane of the accumulate pipeline
// ============================================================================

module npa_cov_entry (
  input  logic        aclk,          // core clock
  input  logic [23:0] read_word,     // C1: entry as read from the macro
  input  logic        first_hit,     // C1: first hit of the window, add to zero
  input  logic        take_sum,      // C2: two ahead on the same row
  input  logic        take_history1, // C2: three ahead, none nearer
  input  logic        take_history2, // C2: four ahead, none nearer
  input  logic        hit_loop,      // C2: one ahead on the same row
  input  logic [13:0] product,       // C3: pair product
  output logic [23:0] read_q,        // C2: registered read data
  output logic [23:0] sum_q,         // C4: new entry value, to the write port
  output logic        overflow_q     // C4: the add of this entry overflowed
);

  logic        take_loop;
  logic [23:0] base;
  logic [23:0] base_q;
  logic [23:0] history1_q;
  logic [23:0] history2_q;
  logic [23:0] addend;
  logic [23:0] sum;
  logic [23:0] product_wide;
  logic        overflow;

  // ---------------------------------------------------------------------------
  // Read data and loop select
  // ---------------------------------------------------------------------------
  // Every lane registers its own copy of the loop select, so that the C3 loop
  // starts from a flop with 24 loads rather than from a tree across the row.
  always_ff @(posedge aclk) begin
    read_q    <= first_hit ? 24'd0 : read_word;
    take_loop <= hit_loop;
  end

  // ---------------------------------------------------------------------------
  // C2: older sums in flight, youngest first
  // ---------------------------------------------------------------------------
  always_comb begin
    if (take_sum) begin
      base = sum_q;
    end else if (take_history1) begin
      base = history1_q;
    end else if (take_history2) begin
      base = history2_q;
    end else begin
      base = read_q;
    end
  end

  always_ff @(posedge aclk) begin
    base_q <= base;
  end

  // ---------------------------------------------------------------------------
  // C3: forward and add
  // ---------------------------------------------------------------------------
  assign product_wide = {{10{product[13]}}, product};
  assign addend       = take_loop ? sum_q : base_q;
  assign sum          = addend + product_wide;
  assign overflow     = (addend[23] == product[13]) & (sum[23] != addend[23]);

  always_ff @(posedge aclk) begin
    sum_q      <= sum;
    overflow_q <= overflow;
  end

  // ---------------------------------------------------------------------------
  // Sums written but not yet readable
  // ---------------------------------------------------------------------------
  always_ff @(posedge aclk) begin
    history1_q <= sum_q;
    history2_q <= history1_q;
  end

endmodule
