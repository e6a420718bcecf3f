// ============================================================================
// npa_target_adapt.sv
// Target taps, noise correlators and LMS update
// ============================================================================

module npa_target_adapt
  import npa_pkg::*;
(
  input  logic         aclk,          // core clock
  input  logic         rst_a,         // synchronous reset, active high

  input  logic [1:0]   nz_kind,       // word kind, cycle p+2
  input  logic         nz_last,       // last sample of the window
  input  logic [27:0]  nz_n0,         // reader 0 noise, sample k at [7k+6:7k]
  input  logic [27:0]  nz_n1,         // reader 1 noise
  input  logic [5:0]   nz_a0,         // track 0 bits, two of history in [1:0]
  input  logic [5:0]   nz_a1,         // track 1 bits, two of history in [1:0]

  input  logic         tap_wr,        // tap write, cycle p
  input  logic [3:0]   tap_wr_index,  // tap index r*6 + t*3 + j
  input  logic [9:0]   tap_wr_value,  // tap value

  input  logic         win_close,     // window close pulse, cycle t+4
  input  logic [3:0]   close_step,    // step shift of the closed window

  output logic [119:0] taps           // tap registers, tap i at [10i+9:10i]
);

  localparam int TAPS = 12;

  // ---------------------------------------------------------------------------
  // Word products
  // ---------------------------------------------------------------------------
  logic signed [9:0] product [TAPS];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int t = 0; t < 2; t++) begin
        for (int j = 0; j < 3; j++) begin
          logic signed [9:0] sum;
          sum = 10'sd0;
          for (int k = 0; k < 4; k++) begin
            logic signed [9:0] noise;
            logic              bit_value;
            noise     = (r == 0) ? 10'(signed'(nz_n0[7*k +: 7])) : 10'(signed'(nz_n1[7*k +: 7]));
            bit_value = (t == 0) ? nz_a0[k - j + 2] : nz_a1[k - j + 2];
            sum       = bit_value ? (sum + noise) : (sum - noise);
          end
          product[6*r + 3*t + j] = (nz_kind == KIND_SAMPLE) ? sum : 10'sd0;
        end
      end
    end
  end

  logic signed [9:0] product_q [TAPS];

  always_ff @(posedge aclk) begin
    if (rst_a) begin
      for (int i = 0; i < TAPS; i++) begin
        product_q[i] <= 10'sd0;
      end
    end else begin
      product_q <= product;
    end
  end

  // ---------------------------------------------------------------------------
  // Tap write tracking
  // ---------------------------------------------------------------------------
  // A write after the window's last sample cancels that tap's close update.
  // The last sample is seen here at t+2, so the write of t+1 is kept one
  // cycle in write_previous.
  logic [TAPS-1:0] write_now;
  logic [TAPS-1:0] write_previous;
  logic [TAPS-1:0] write_late;
  logic [TAPS-1:0] clear_now;
  logic [2:0]      clear_valid;
  logic [3:0]      clear_index [3];
  logic            last_sample;
  logic            close_ahead;

  assign last_sample = nz_last & (nz_kind == KIND_SAMPLE);

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      write_now[i] = tap_wr & (tap_wr_index == 4'(i));
      clear_now[i] = clear_valid[2] & (clear_index[2] == 4'(i));
    end
  end

  always_ff @(posedge aclk) begin
    if (rst_a) begin
      close_ahead    <= 1'b0;
      write_previous <= '0;
      write_late     <= '0;
      clear_valid    <= 3'b000;
      clear_index[0] <= 4'd0;
      clear_index[1] <= 4'd0;
      clear_index[2] <= 4'd0;
    end else begin
      close_ahead    <= last_sample;
      write_previous <= write_now;

      if (win_close) begin
        write_late <= '0;
      end else if (last_sample) begin
        write_late <= write_previous | write_now;
      end else begin
        write_late <= write_late | write_now;
      end

      clear_valid    <= {clear_valid[1:0], tap_wr};
      clear_index[0] <= tap_wr_index;
      clear_index[1] <= clear_index[0];
      clear_index[2] <= clear_index[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Correlators and taps
  // ---------------------------------------------------------------------------
  function automatic logic signed [23:0] saturate24(input logic signed [24:0] value);
    if (value > 25'sd8388607) begin
      return 24'sh7FFFFF;
    end else if (value < -25'sd8388608) begin
      return 24'sh800000;
    end else begin
      return value[23:0];
    end
  endfunction

  function automatic logic signed [9:0] saturate10(input logic signed [11:0] value);
    if (value > 12'sd511) begin
      return 10'sh1FF;
    end else if (value < -12'sd512) begin
      return 10'sh200;
    end else begin
      return value[9:0];
    end
  endfunction

  // The shifted correlation is clamped before the add. Any value beyond 11
  // bits saturates the 10-bit tap anyway. Clamping to 14 bits ahead of the
  // last shift of at most 3 gives the same result.
  function automatic logic signed [13:0] clamp14(input logic signed [23:0] value);
    if (value > 24'sd8191) begin
      return 14'sh1FFF;
    end else if (value < -24'sd8192) begin
      return 14'sh2000;
    end else begin
      return value[13:0];
    end
  endfunction

  function automatic logic signed [10:0] clamp11(input logic signed [13:0] value);
    if (value > 14'sd1023) begin
      return 11'sh3FF;
    end else if (value < -14'sd1024) begin
      return 11'sh400;
    end else begin
      return value[10:0];
    end
  endfunction

  // The step is stable from t+1 to the close, so a local copy serves both
  // close cycles and keeps its wide fan-out inside this unit.
  logic [3:0] step;

  always_ff @(posedge aclk) begin
    if (rst_a) begin
      step <= STEP_RESET;
    end else begin
      step <= close_step;
    end
  end

  logic signed [23:0] correlator [TAPS];
  logic signed [9:0]  tap        [TAPS];

  // The close update is split over two cycles. On the edge before the close
  // the correlator takes its final sum already shifted by the upper two step
  // bits and clamped, which it can because nothing else reads it before the
  // restart. The close cycle then shifts by the lower two bits only.
  for (genvar i = 0; i < TAPS; i++) begin : g_tap
    logic signed [23:0] sum;
    logic signed [13:0] shifted;
    logic signed [11:0] updated;
    logic               update;

    assign sum     = saturate24(25'(correlator[i]) + 25'(product_q[i]));
    assign shifted = signed'(correlator[i][13:0]) >>> step[1:0];
    assign updated = 12'(tap[i]) + 12'(clamp11(shifted));
    assign update  = win_close & ~write_late[i];
    assign taps[10*i +: 10] = tap[i];

    always_ff @(posedge aclk) begin
      if (rst_a) begin
        correlator[i] <= 24'sd0;
      end else if (clear_now[i]) begin
        correlator[i] <= 24'sd0;
      end else if (win_close) begin
        correlator[i] <= 24'(product_q[i]);
      end else if (close_ahead) begin
        correlator[i] <= 24'(clamp14(sum >>> {step[3:2], 2'b00}));
      end else begin
        correlator[i] <= sum;
      end
    end

    always_ff @(posedge aclk) begin
      if (rst_a) begin
        tap[i] <= 10'sd0;
      end else if (write_now[i]) begin
        tap[i] <= tap_wr_value;
      end else if (update) begin
        tap[i] <= saturate10(updated);
      end
    end
  end

endmodule
