// ============================================================================
// npa_product_array.sv
// Unique pair products of the noise vector
// ============================================================================

module npa_product_array (
  input  logic         aclk,      // core clock
  input  logic [41:0]  vec_data,  // C0: six 7-bit elements
  output logic [293:0] products   // C3: 21 products of 14 bits, entry order
);

  logic [41:0] vector_c1;
  logic [41:0] vector_c2;

  // ---------------------------------------------------------------------------
  // Vector delay to C2
  // ---------------------------------------------------------------------------
  // A 7-bit by 7-bit product settles well inside one cycle, so the vector is
  // carried to C2 (84 flops) rather than the products to C3 (294 flops).
  always_ff @(posedge aclk) begin
    vector_c1 <= vec_data;
    vector_c2 <= vector_c1;
  end

  // ---------------------------------------------------------------------------
  // Pair products, registered at the end of C2
  // ---------------------------------------------------------------------------
  // Entry e = 6i - i(i-1)/2 + (j - i) for the pair (i, j), i <= j.
  for (genvar i = 0; i < 6; i++) begin : g_row
    for (genvar j = i; j < 6; j++) begin : g_col
      localparam int E = 6*i - (i*(i-1))/2 + (j - i);

      logic signed [6:0]  element_i;
      logic signed [6:0]  element_j;
      logic signed [13:0] product;

      assign element_i = vector_c2[7*i +: 7];
      assign element_j = vector_c2[7*j +: 7];
      assign product   = element_i * element_j;

      // A square is never negative and is 0 or 1 modulo 4, so its bits 13 and 1
      // are zero and get no flop.
      if (i == j) begin : g_square
        assign products[14*E+13] = 1'b0;
        assign products[14*E+1]  = 1'b0;

        always_ff @(posedge aclk) begin
          products[14*E+2 +: 11] <= product[12:2];
          products[14*E]         <= product[0];
        end
      end else begin : g_cross
        always_ff @(posedge aclk) begin
          products[14*E +: 14] <= product;
        end
      end
    end
  end

endmodule
