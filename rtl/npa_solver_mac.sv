// ============================================================================
// npa_solver_mac.sv
// Two-stage 24-bit multiply-add of the solver
// ============================================================================

module npa_solver_mac (
  input  logic        aclk,           // core clock
  input  logic [23:0] operand_a,      // multiplicand, in the issue cycle
  input  logic [23:0] operand_b,      // multiplier
  input  logic        negate,         // subtract the product
  input  logic [23:0] addend,         // c, or zero
  input  logic        addend_negate,  // subtract the addend
  input  logic [4:0]  shift,          // right shift of the sum
  output logic [23:0] result,         // saturated result, two cycles after issue
  output logic        result_low      // result at or below zero
);

  localparam int SUM_BITS = 56;
  localparam int DIGITS   = 12;

  logic [23:0]          operand_a_q;
  logic [24:0]          operand_a_negative_q;
  logic [24:0]          top_multiple;
  logic [DIGITS-1:0]    select_one_q;
  logic [DIGITS-1:0]    select_two_q;
  logic [DIGITS-1:0]    row_negative_q;
  logic [23:0]          addend_q;
  logic                 addend_negate_q;
  logic [4:0]           shift_stage1_q;
  logic [24:0]          multiplicand;
  logic [24:0]          multiplicand_double;
  logic [SUM_BITS-1:0]  rows [DIGITS];
  logic [SUM_BITS-1:0]  addend_row;
  logic [SUM_BITS-1:0]  low_ones;
  logic [SUM_BITS-1:0]  level1 [9];
  logic [SUM_BITS-1:0]  level2 [6];
  logic [SUM_BITS-1:0]  level3 [4];
  logic [SUM_BITS-1:0]  level4 [3];
  logic [SUM_BITS-1:0]  level5 [2];
  logic [SUM_BITS-1:0]  sum_q;
  logic [SUM_BITS-1:0]  carry_q;
  logic                 carry_in_q;
  logic [4:0]           shift_q;
  logic [SUM_BITS-1:23] range_mask;
  logic [SUM_BITS-1:23] range_mask_q;
  logic                 sign;
  logic                 overflow;
  logic [SUM_BITS-1:0]  total;
  logic [SUM_BITS-1:0]  shifted;

  // ---------------------------------------------------------------------------
  // Issue: operand registers and Booth digits
  // ---------------------------------------------------------------------------
  // A subtracted product flips the sign of every digit, so no negated
  // operand is formed ahead of the multiplier.
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic low;
    logic middle;
    logic high;

    assign low    = (i == 0) ? 1'b0 : operand_b[2*i-1];
    assign middle = operand_b[2*i];
    assign high   = operand_b[2*i+1];

    always_ff @(posedge aclk) begin
      select_one_q[i]   <= middle ^ low;
      select_two_q[i]   <= (high & ~middle & ~low) | (~high & middle & low);
      row_negative_q[i] <= high ^ negate;
    end
  end

  always_ff @(posedge aclk) begin
    operand_a_q          <= operand_a;
    operand_a_negative_q <= -{operand_a[23], operand_a};
    addend_q        <= addend;
    addend_negate_q <= addend_negate;
    shift_stage1_q  <= shift;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: radix-4 Booth rows
  // ---------------------------------------------------------------------------
  assign multiplicand        = {operand_a_q[23], operand_a_q};
  assign multiplicand_double = {operand_a_q, 1'b0};

  // Row i+1 is zero below bit 2i+2, so it carries the +1 of a negative row
  // i at bit 2i. The last row has no row above it and takes its negative
  // multiple from -a, formed in the issue cycle.
  assign top_multiple = row_negative_q[DIGITS-1] ? operand_a_negative_q : multiplicand;

  for (genvar i = 0; i < DIGITS; i++) begin : g_booth
    if (i == 0) begin : g_first
      logic [24:0] magnitude;
      logic [24:0] signed_row;

      assign magnitude  = select_one_q[i] ? multiplicand : (select_two_q[i] ? multiplicand_double : 25'd0);
      assign signed_row = row_negative_q[i] ? ~magnitude : magnitude;
      assign rows[i]    = {{(SUM_BITS-25){signed_row[24]}}, signed_row};
    end else if (i < DIGITS - 1) begin : g_middle
      logic [24:0] magnitude;
      logic [24:0] signed_row;

      assign magnitude  = select_one_q[i] ? multiplicand : (select_two_q[i] ? multiplicand_double : 25'd0);
      assign signed_row = row_negative_q[i] ? ~magnitude : magnitude;
      assign rows[i]    = ({{(SUM_BITS-25){signed_row[24]}}, signed_row} << (2 * i))
                        | ({{(SUM_BITS-1){1'b0}}, row_negative_q[i-1]} << (2 * i - 2));
    end else begin : g_top
      logic [25:0] multiple;

      assign multiple = select_one_q[i] ? {top_multiple[24], top_multiple} : (select_two_q[i] ? {top_multiple, 1'b0} : 26'd0);
      assign rows[i]  = ({{(SUM_BITS-26){multiple[25]}}, multiple} << (2 * i))
                      | ({{(SUM_BITS-1){1'b0}}, row_negative_q[i-1]} << (2 * i - 2));
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: addend row
  // ---------------------------------------------------------------------------
  // -(c << S) is taken as (~c << S) with ones below bit S, plus one.
  assign low_ones   = addend_negate_q ? ~({SUM_BITS{1'b1}} << shift_stage1_q) : '0;
  assign addend_row = ({{(SUM_BITS-24){addend_q[23]}}, addend_q} ^ {SUM_BITS{addend_negate_q}}) << shift_stage1_q | low_ones;

  // ---------------------------------------------------------------------------
  // Stage 1: carry-save tree, the addend joins at the second level
  // ---------------------------------------------------------------------------
  for (genvar g = 0; g < 4; g++) begin : g_level1
    assign level1[2*g]   = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
    assign level1[2*g+1] = ((rows[3*g] & rows[3*g+1]) | (rows[3*g] & rows[3*g+2]) | (rows[3*g+1] & rows[3*g+2])) << 1;
  end
  assign level1[8] = addend_row;

  for (genvar g = 0; g < 3; g++) begin : g_level2
    assign level2[2*g]   = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
    assign level2[2*g+1] = ((level1[3*g] & level1[3*g+1]) | (level1[3*g] & level1[3*g+2]) | (level1[3*g+1] & level1[3*g+2])) << 1;
  end

  for (genvar g = 0; g < 2; g++) begin : g_level3
    assign level3[2*g]   = level2[3*g] ^ level2[3*g+1] ^ level2[3*g+2];
    assign level3[2*g+1] = ((level2[3*g] & level2[3*g+1]) | (level2[3*g] & level2[3*g+2]) | (level2[3*g+1] & level2[3*g+2])) << 1;
  end

  assign level4[0] = level3[0] ^ level3[1] ^ level3[2];
  assign level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
  assign level4[2] = level3[3];

  assign level5[0] = level4[0] ^ level4[1] ^ level4[2];
  assign level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;

  // Bits 23 + S and up of the sum must equal its sign for the shifted
  // result to fit, so the range check runs beside the shifter.
  assign range_mask = {(SUM_BITS-23){1'b1}} << shift_stage1_q;

  always_ff @(posedge aclk) begin
    sum_q        <= level5[0];
    carry_q      <= level5[1];
    carry_in_q   <= addend_negate_q;
    shift_q      <= shift_stage1_q;
    range_mask_q <= range_mask;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: add, shift, saturate
  // ---------------------------------------------------------------------------
  assign total    = sum_q + carry_q + {{(SUM_BITS-1){1'b0}}, carry_in_q};
  assign shifted  = $signed(total) >>> shift_q;
  assign sign     = total[SUM_BITS-1];
  assign overflow = |((total[SUM_BITS-1:23] ^ {(SUM_BITS-23){sign}}) & range_mask_q);

  always_comb begin
    if (overflow) begin
      result = sign ? 24'h800000 : 24'h7FFFFF;
    end else begin
      result = shifted[23:0];
    end
  end

  assign result_low = result[23] | (result == 24'd0);

endmodule
