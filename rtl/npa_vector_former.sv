// ============================================================================
// npa_vector_former.sv
// Joint noise vector and condition per sample word
// ============================================================================

module npa_vector_former
  import npa_pkg::*;
(
  input  logic        aclk,         // core clock
  input  logic        rst_a,        // synchronous reset, active high
  input  logic [1:0]  nz_kind,      // word kind
  input  logic [1:0]  nz_phase,     // sample phase of the word
  input  logic        nz_last,      // last sample word of the window
  input  logic [27:0] nz_n0,        // reader 0 noise, four 7-bit samples
  input  logic [27:0] nz_n1,        // reader 1 noise, four 7-bit samples
  input  logic [5:0]  nz_a0,        // track 0 bits, two of history first
  input  logic [5:0]  nz_a1,        // track 1 bits, two of history first
  output logic        vec_valid,    // C0: a vector is present
  output logic [41:0] vec_data,     // C0: six 7-bit elements
  output logic [3:0]  vec_cond,     // C0: condition
  output logic        vec_region    // C0: accumulating region of the vector
);

  logic        sample_word;
  logic        history_word;
  logic [13:0] history0;
  logic [13:0] history1;
  logic [41:0] extended0;
  logic [41:0] extended1;
  logic [20:0] window0;
  logic [20:0] window1;
  logic        region;

  assign sample_word  = (nz_kind == KIND_SAMPLE);
  assign history_word = (nz_kind == KIND_SAMPLE) | (nz_kind == KIND_IDLE);

  // ---------------------------------------------------------------------------
  // Noise history
  // ---------------------------------------------------------------------------
  // Samples -2 and -1 of each reader, from the last IDLE or SAMPLE word.
  always_ff @(posedge aclk) begin
    if (rst_a) begin
      history0 <= '0;
      history1 <= '0;
    end else if (history_word) begin
      history0 <= nz_n0[27:14];
      history1 <= nz_n1[27:14];
    end
  end

  // ---------------------------------------------------------------------------
  // Sample window at the word's phase
  // ---------------------------------------------------------------------------
  // Element i of an extended word is sample i-2, so samples k-2..k start at 7k.
  assign extended0 = {nz_n0, history0};
  assign extended1 = {nz_n1, history1};
  assign window0   = extended0[7*nz_phase +: 21];
  assign window1   = extended1[7*nz_phase +: 21];

  // ---------------------------------------------------------------------------
  // Accumulating region
  // ---------------------------------------------------------------------------
  // The region flips behind the window's last sample word, so every word is
  // tagged in stream order whatever the drops further down.
  always_ff @(posedge aclk) begin
    if (rst_a) begin
      region <= 1'b0;
    end else if (sample_word & nz_last) begin
      region <= ~region;
    end
  end

  // ---------------------------------------------------------------------------
  // C0 register
  // ---------------------------------------------------------------------------
  always_ff @(posedge aclk) begin
    if (rst_a) begin
      vec_valid <= 1'b0;
    end else begin
      vec_valid <= sample_word;
    end
  end

  always_ff @(posedge aclk) begin
    vec_data[6:0]   <= window0[20:14];
    vec_data[13:7]  <= window0[13:7];
    vec_data[20:14] <= window0[6:0];
    vec_data[27:21] <= window1[20:14];
    vec_data[34:28] <= window1[13:7];
    vec_data[41:35] <= window1[6:0];
    vec_cond        <= {nz_a0[nz_phase+2], nz_a0[nz_phase+1], nz_a1[nz_phase+2], nz_a1[nz_phase+1]};
    vec_region      <= region;
  end

endmodule
