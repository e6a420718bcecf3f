// ============================================================================
// npa_cov_accum.sv
// Covariance accumulator of the noise predictor
// ============================================================================

module npa_cov_accum #(
  parameter int PA_COLS = 21                 // product-array columns
) (
  input  logic         aclk,                 // core clock
  input  logic         rst_a,                // synchronous reset, active high
  input  logic [1:0]   nz_kind,              // word kind, cycle p+2
  input  logic [1:0]   nz_phase,             // sample phase of the word
  input  logic         nz_last,              // last sample word of the window
  input  logic [27:0]  nz_n0,                // reader 0 noise, four 7-bit samples
  input  logic [27:0]  nz_n1,                // reader 1 noise, four 7-bit samples
  input  logic [5:0]   nz_a0,                // track 0 bits, two of history first
  input  logic [5:0]   nz_a1,                // track 1 bits, two of history first
  input  logic         win_close,            // window close, cycle t+4
  input  logic         close_region,         // region of the window that closed
  input  logic         steal_rd,             // solver row read
  input  logic [5:0]   steal_rd_addr,        // solver read row
  output logic [503:0] steal_rd_data,        // solver read data, two cycles after steal_rd
  input  logic         steal_wr_reserve,     // solver write slot
  input  logic         steal_wr,             // solver row write, four cycles after the slot
  input  logic [5:0]   steal_wr_addr,        // solver write row
  input  logic [503:0] steal_wr_data,        // solver write data
  input  logic [3:0]   sv_cond,              // solver condition
  output logic [15:0]  sv_hits,              // hit count of sv_cond in the closed region
  output logic         sv_ovf,               // overflow flag of sv_cond in the closed region
  input  logic         rd_region,            // register read region
  input  logic [3:0]   rd_cond,              // register read condition
  output logic [15:0]  rd_hits,              // hit count of rd_cond in rd_region
  output logic [15:0]  ovf_flags0,           // overflow flags of region 0
  output logic [15:0]  ovf_flags1,           // overflow flags of region 1
  output logic         ev_drop,              // pulse per vector dropped by a steal
  output logic         ev_acc_ovf            // pulse per vector with an entry overflow
);

  // Only the full-width array is built. Fewer columns would need the
  // two-cycle vector schedule, which this pipeline does not have.
  if (PA_COLS != 21) begin : g_pa_cols_check
    $error("PA_COLS = %0d is not supported, only 21", PA_COLS);
  end

  logic         vec_valid;
  logic [41:0]  vec_data;
  logic [3:0]   vec_cond;
  logic         vec_region;
  logic [293:0] products;
  logic         mem_read_en;
  logic [5:0]   mem_read_addr;
  logic         mem_write_en;
  logic [5:0]   mem_write_addr;
  logic         mem_write_steal;
  logic         first_hit;
  logic         take_sum;
  logic         take_history1;
  logic         take_history2;
  logic         hit_loop;
  logic [20:0]  entry_overflow;
  logic [511:0] read_row;
  logic [503:0] sum_row;
  logic [503:0] write_row;

  // ---------------------------------------------------------------------------
  // Vector former
  // ---------------------------------------------------------------------------
  npa_vector_former u_former (
    .aclk       (aclk),
    .rst_a      (rst_a),
    .nz_kind    (nz_kind),
    .nz_phase   (nz_phase),
    .nz_last    (nz_last),
    .nz_n0      (nz_n0),
    .nz_n1      (nz_n1),
    .nz_a0      (nz_a0),
    .nz_a1      (nz_a1),
    .vec_valid  (vec_valid),
    .vec_data   (vec_data),
    .vec_cond   (vec_cond),
    .vec_region (vec_region)
  );

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  npa_cov_control u_control (
    .aclk             (aclk),
    .rst_a            (rst_a),
    .vec_valid        (vec_valid),
    .vec_cond         (vec_cond),
    .vec_region       (vec_region),
    .steal_rd         (steal_rd),
    .steal_rd_addr    (steal_rd_addr),
    .steal_wr_reserve (steal_wr_reserve),
    .steal_wr         (steal_wr),
    .steal_wr_addr    (steal_wr_addr),
    .win_close        (win_close),
    .close_region     (close_region),
    .entry_overflow   (entry_overflow),
    .rd_region        (rd_region),
    .rd_cond          (rd_cond),
    .sv_cond          (sv_cond),
    .mem_read_en      (mem_read_en),
    .mem_read_addr    (mem_read_addr),
    .mem_write_en     (mem_write_en),
    .mem_write_addr   (mem_write_addr),
    .mem_write_steal  (mem_write_steal),
    .first_hit        (first_hit),
    .take_sum         (take_sum),
    .take_history1    (take_history1),
    .take_history2    (take_history2),
    .hit_loop         (hit_loop),
    .rd_hits          (rd_hits),
    .ovf_flags0       (ovf_flags0),
    .ovf_flags1       (ovf_flags1),
    .sv_hits          (sv_hits),
    .sv_ovf           (sv_ovf),
    .ev_drop          (ev_drop),
    .ev_acc_ovf       (ev_acc_ovf)
  );

  // ---------------------------------------------------------------------------
  // Product array
  // ---------------------------------------------------------------------------
  npa_product_array u_products (
    .aclk     (aclk),
    .vec_data (vec_data),
    .products (products)
  );

  // ---------------------------------------------------------------------------
  // Entry lanes
  // ---------------------------------------------------------------------------
  for (genvar e = 0; e < 21; e++) begin : g_entry
    npa_cov_entry u_entry (
      .aclk          (aclk),
      .read_word     (read_row[24*e +: 24]),
      .first_hit     (first_hit),
      .take_sum      (take_sum),
      .take_history1 (take_history1),
      .take_history2 (take_history2),
      .hit_loop      (hit_loop),
      .product       (products[14*e +: 14]),
      .read_q        (steal_rd_data[24*e +: 24]),
      .sum_q         (sum_row[24*e +: 24]),
      .overflow_q    (entry_overflow[e])
    );
  end

  // ---------------------------------------------------------------------------
  // Row macros
  // ---------------------------------------------------------------------------
  // Bits 504 to 511 of a row are written as zero.
  assign write_row = mem_write_steal ? steal_wr_data : sum_row;

  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic [63:0] write_slice;

    if (m < 7) begin : g_full
      assign write_slice = write_row[64*m +: 64];
    end else begin : g_top
      assign write_slice = {8'h00, write_row[503:448]};
    end

    npa_regfile_64x64 u_regfile (
      .clk        (aclk),
      .read_en    (mem_read_en),
      .read_addr  (mem_read_addr),
      .read_data  (read_row[64*m +: 64]),
      .write_en   (mem_write_en),
      .write_addr (mem_write_addr),
      .write_data (write_slice)
    );
  end

endmodule
