// ============================================================================
// npa_lane_reset.sv
// Self-clearing lane reset pulses and read-side holds
// ============================================================================

module npa_lane_reset
  import npa_pkg::*;
(
  input  logic       aclk,           // core clock
  input  logic       rst_a,          // ACLK domain reset
  input  logic [2:0] lane_rst_req,   // request pulse per lane
  output logic [2:0] lane_rst_rclk,  // reset request into each lane's reset synchronizer
  output logic [2:0] lane_hold,      // read-side hold per lane
  output logic [2:0] lane_rst_busy   // pulse active per lane
);

  localparam int          TOTAL_CYCLES = LANE_RESET_CYCLES + LANE_HOLD_CYCLES;
  localparam logic [4:0]  TOTAL        = 5'(TOTAL_CYCLES);
  localparam logic [4:0]  HOLD         = 5'(LANE_HOLD_CYCLES);

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    logic [4:0] count;
    logic [4:0] count_next;
    logic       pulse_q;
    logic       hold_q;

    always_comb begin
      if (lane_rst_req[lane]) begin
        count_next = TOTAL;
      end else if (count != 5'd0) begin
        count_next = count - 5'd1;
      end else begin
        count_next = 5'd0;
      end
    end

    // The pulse leaves from a flop because it crosses into the lane clock.
    always_ff @(posedge aclk) begin
      if (rst_a) begin
        count   <= 5'd0;
        pulse_q <= 1'b0;
        hold_q  <= 1'b0;
      end else begin
        count   <= count_next;
        pulse_q <= count_next > HOLD;
        hold_q  <= count_next != 5'd0;
      end
    end

    assign lane_rst_rclk[lane] = pulse_q;
    assign lane_hold[lane]     = hold_q;
    assign lane_rst_busy[lane] = pulse_q;
  end

endmodule
