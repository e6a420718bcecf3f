// ============================================================================
// npa_rsqrt.sv
// Seed unit: pivot normalization and rsqrt table
// ============================================================================

module npa_rsqrt (
  input  logic        aclk,          // core clock
  input  logic [23:0] operand,       // value to normalize, in the issue cycle
  output logic [23:0] mantissa,      // operand * 4^(10 - exponent), two cycles after issue
  output logic [3:0]  exponent,      // 0 to 11
  output logic [23:0] estimate,      // first 1/sqrt(mantissa), 22 fraction bits
  output logic        nonpositive    // operand at or below zero
);

  logic [23:0] operand_q;
  logic        negative_or_zero;
  logic [3:0]  exponent_next;
  logic [23:0] mantissa_next;
  logic [11:0] seed;

  always_ff @(posedge aclk) begin
    operand_q <= operand;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: exponent from the leading bit pair
  // ---------------------------------------------------------------------------
  assign negative_or_zero = operand_q[23] | (operand_q == 24'd0);

  always_comb begin
    exponent_next = 4'd0;
    for (int k = 1; k <= 11; k++) begin
      if (operand_q[2*k] | operand_q[2*k-1]) begin
        exponent_next = 4'(k);
      end
    end
  end

  always_comb begin
    if (negative_or_zero) begin
      mantissa_next = 24'h100000;
    end else if (exponent_next == 4'd11) begin
      mantissa_next = operand_q >> 2;
    end else begin
      mantissa_next = operand_q << (5'd20 - {exponent_next, 1'b0});
    end
  end

  always_ff @(posedge aclk) begin
    mantissa    <= mantissa_next;
    exponent    <= negative_or_zero ? 4'd0 : exponent_next;
    nonpositive <= negative_or_zero;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: table, round(2048 / sqrt((i + 0.5) / 32))
  // ---------------------------------------------------------------------------
  always_comb begin
    case (mantissa[20:15])
      6'd16: seed = 12'd2852;
      6'd17: seed = 12'd2769;
      6'd18: seed = 12'd2694;
      6'd19: seed = 12'd2624;
      6'd20: seed = 12'd2559;
      6'd21: seed = 12'd2499;
      6'd22: seed = 12'd2442;
      6'd23: seed = 12'd2390;
      6'd24: seed = 12'd2341;
      6'd25: seed = 12'd2294;
      6'd26: seed = 12'd2251;
      6'd27: seed = 12'd2209;
      6'd28: seed = 12'd2170;
      6'd29: seed = 12'd2133;
      6'd30: seed = 12'd2098;
      6'd31: seed = 12'd2064;
      6'd32: seed = 12'd2032;
      6'd33: seed = 12'd2002;
      6'd34: seed = 12'd1972;
      6'd35: seed = 12'd1944;
      6'd36: seed = 12'd1918;
      6'd37: seed = 12'd1892;
      6'd38: seed = 12'd1867;
      6'd39: seed = 12'd1843;
      6'd40: seed = 12'd1820;
      6'd41: seed = 12'd1798;
      6'd42: seed = 12'd1777;
      6'd43: seed = 12'd1757;
      6'd44: seed = 12'd1737;
      6'd45: seed = 12'd1718;
      6'd46: seed = 12'd1699;
      6'd47: seed = 12'd1681;
      6'd48: seed = 12'd1664;
      6'd49: seed = 12'd1647;
      6'd50: seed = 12'd1630;
      6'd51: seed = 12'd1614;
      6'd52: seed = 12'd1599;
      6'd53: seed = 12'd1584;
      6'd54: seed = 12'd1569;
      6'd55: seed = 12'd1555;
      6'd56: seed = 12'd1541;
      6'd57: seed = 12'd1528;
      6'd58: seed = 12'd1515;
      6'd59: seed = 12'd1502;
      6'd60: seed = 12'd1489;
      6'd61: seed = 12'd1477;
      6'd62: seed = 12'd1465;
      6'd63: seed = 12'd1454;
      default: seed = 12'd0;
    endcase
  end

  assign estimate = {1'b0, seed, 11'd0};

endmodule
