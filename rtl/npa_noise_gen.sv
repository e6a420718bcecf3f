// ============================================================================
// npa_noise_gen.sv
// Target subtraction and 7-bit noise saturation
// ============================================================================

module npa_noise_gen
  import npa_pkg::*;
(
  input  logic         aclk,        // core clock
  input  logic         rst_a,       // synchronous reset, active high

  input  logic [1:0]   st_kind,     // aligned stream word kind, cycle p
  input  logic [31:0]  st_y0,       // reader 0 samples
  input  logic [31:0]  st_y1,       // reader 1 samples
  input  logic [7:0]   st_bits,     // tentative bits, track 1 in [7:4]
  input  logic [1:0]   word_phase,  // vector phase of word p
  input  logic         word_last,   // word p is the window's last sample
  input  logic [119:0] taps,        // tap registers, tap i at [10i+9:10i]

  output logic [1:0]   nz_kind,     // word kind, cycle p+2
  output logic [1:0]   nz_phase,    // vector phase
  output logic         nz_last,     // last sample of the window
  output logic [27:0]  nz_n0,       // reader 0 noise, sample k at [7k+6:7k]
  output logic [27:0]  nz_n1,       // reader 1 noise
  output logic [5:0]   nz_a0,       // track 0 bits, two of history in [1:0]
  output logic [5:0]   nz_a1        // track 1 bits, two of history in [1:0]
);

  // ---------------------------------------------------------------------------
  // Bit history
  // ---------------------------------------------------------------------------
  // Only idle and sample words move the history, so packets and markers
  // between two words leave the sample sequence unbroken.
  logic       shift;
  logic [1:0] history0;
  logic [1:0] history1;
  logic [5:0] bits0;
  logic [5:0] bits1;

  assign shift = (st_kind == KIND_IDLE) | (st_kind == KIND_SAMPLE);
  assign bits0 = {st_bits[3:0], history0};
  assign bits1 = {st_bits[7:4], history1};

  always_ff @(posedge aclk) begin
    if (rst_a) begin
      history0 <= 2'b00;
      history1 <= 2'b00;
    end else if (shift) begin
      history0 <= st_bits[3:2];
      history1 <= st_bits[7:6];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: partial sums per track
  // ---------------------------------------------------------------------------
  // Each partial is a track's share of 4y minus the target, the sample
  // going with track 0, so that stage 2 is one addition.
  logic signed [11:0] partial [2][4][2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 4; k++) begin
        for (int t = 0; t < 2; t++) begin
          logic signed [11:0] sample;
          sample           = (r == 0) ? 12'(signed'(st_y0[8*k +: 8])) : 12'(signed'(st_y1[8*k +: 8]));
          partial[r][k][t] = (t == 0) ? (sample <<< 2) : 12'sd0;
          for (int j = 0; j < 3; j++) begin
            logic signed [11:0] tap;
            logic               bit_value;
            tap       = 12'(signed'(taps[10*(6*r + 3*t + j) +: 10]));
            bit_value = (t == 0) ? bits0[k - j + 2] : bits1[k - j + 2];
            partial[r][k][t] = bit_value ? (partial[r][k][t] - tap) : (partial[r][k][t] + tap);
          end
        end
      end
    end
  end

  logic signed [11:0] partial_q [2][4][2];
  logic [1:0]         kind_q;
  logic [1:0]         phase_q;
  logic               last_q;
  logic [5:0]         bits0_q;
  logic [5:0]         bits1_q;

  always_ff @(posedge aclk) begin
    if (rst_a) begin
      kind_q  <= KIND_NONE;
      last_q  <= 1'b0;
      phase_q <= 2'd0;
    end else begin
      kind_q  <= st_kind;
      last_q  <= word_last;
      phase_q <= word_phase;
    end
  end

  always_ff @(posedge aclk) begin
    partial_q <= partial;
    bits0_q   <= bits0;
    bits1_q   <= bits1;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: add and saturate
  // ---------------------------------------------------------------------------
  function automatic logic [6:0] saturate7(input logic signed [12:0] value);
    if (value > 13'sd63) begin
      return 7'h3F;
    end else if (value < -13'sd64) begin
      return 7'h40;
    end else begin
      return value[6:0];
    end
  endfunction

  logic [27:0] noise0;
  logic [27:0] noise1;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic signed [12:0] error0;
      logic signed [12:0] error1;
      error0 = (13'(partial_q[0][k][0]) + 13'(partial_q[0][k][1])) >>> 2;
      error1 = (13'(partial_q[1][k][0]) + 13'(partial_q[1][k][1])) >>> 2;
      noise0[7*k +: 7] = saturate7(error0);
      noise1[7*k +: 7] = saturate7(error1);
    end
  end

  always_ff @(posedge aclk) begin
    if (rst_a) begin
      nz_kind  <= KIND_NONE;
      nz_last  <= 1'b0;
      nz_phase <= 2'd0;
    end else begin
      nz_kind  <= kind_q;
      nz_last  <= last_q;
      nz_phase <= phase_q;
    end
  end

  always_ff @(posedge aclk) begin
    nz_n0    <= noise0;
    nz_n1    <= noise1;
    nz_a0    <= bits0_q;
    nz_a1    <= bits1_q;
  end

endmodule
