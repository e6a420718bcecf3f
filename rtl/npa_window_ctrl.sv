// ============================================================================
// npa_window_ctrl.sv
// Window sample count and active window settings
// ============================================================================

module npa_window_ctrl
  import npa_pkg::*;
(
  input  logic        aclk,             // core clock
  input  logic        rst_a,            // synchronous reset, active high

  input  logic [1:0]  st_kind,          // aligned stream word kind, cycle p

  input  logic [14:0] pend_window_len,  // written window length
  input  logic [1:0]  pend_phase,       // written vector phase
  input  logic [3:0]  pend_step,        // written step shift
  input  logic [2:0]  pend_lambda,      // written blend shift

  output logic [1:0]  word_phase,       // vector phase of word p
  output logic        word_last,        // word p is the window's last sample
  output logic        first_sample,     // word p is the first sample after reset
  output logic        win_close,        // window close pulse, cycle t+4
  output logic [3:0]  close_step,       // step shift of the closed window
  output logic [2:0]  close_lambda,     // blend shift of the closed window
  output logic        close_region,     // region of the closed window
  output logic [15:0] window_count      // windows closed, wraps
);

  // ---------------------------------------------------------------------------
  // Sample count
  // ---------------------------------------------------------------------------
  logic [14:0] samples_left;
  logic        sample;

  assign sample    = (st_kind == KIND_SAMPLE);
  assign word_last = sample & (samples_left == 15'd1);

  always_ff @(posedge aclk) begin
    if (rst_a) begin
      samples_left <= WINDOW_LEN_RESET;
    end else if (word_last) begin
      samples_left <= pend_window_len;
    end else if (sample) begin
      samples_left <= samples_left - 15'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // First sample after reset
  // ---------------------------------------------------------------------------
  // Only rst_a clears this flag. Lane resets and realignment leave it set, so
  // the default sets are written once per block reset.
  logic sample_seen;

  assign first_sample = sample & ~sample_seen;

  always_ff @(posedge aclk) begin
    if (rst_a) begin
      sample_seen <= 1'b0;
    end else if (sample) begin
      sample_seen <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Active copies
  // ---------------------------------------------------------------------------
  // The closing window's own step and lambda are kept for its close and solve,
  // while the next window already runs on the new copies.
  logic [1:0] active_phase;
  logic [3:0] active_step;
  logic [2:0] active_lambda;
  logic       active_region;

  assign word_phase = active_phase;

  always_ff @(posedge aclk) begin
    if (rst_a) begin
      active_phase  <= 2'd0;
      active_step   <= STEP_RESET;
      active_lambda <= LAMBDA_RESET;
      active_region <= 1'b0;
      close_step    <= STEP_RESET;
      close_lambda  <= LAMBDA_RESET;
      close_region  <= 1'b0;
    end else if (word_last) begin
      active_phase  <= pend_phase;
      active_step   <= pend_step;
      active_lambda <= pend_lambda;
      active_region <= ~active_region;
      close_step    <= active_step;
      close_lambda  <= active_lambda;
      close_region  <= active_region;
    end
  end

  // ---------------------------------------------------------------------------
  // Close pulse
  // ---------------------------------------------------------------------------
  logic [3:0] last_delay;

  assign win_close = last_delay[3];

  always_ff @(posedge aclk) begin
    if (rst_a) begin
      last_delay   <= 4'b0000;
      window_count <= 16'd0;
    end else begin
      last_delay <= {last_delay[2:0], word_last};
      if (win_close) begin
        window_count <= window_count + 16'd1;
      end
    end
  end

endmodule
