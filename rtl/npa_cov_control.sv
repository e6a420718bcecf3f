// ============================================================================
// npa_cov_control.sv
// Row tags, forwarding, steals, hit counters and flags
// ============================================================================

module npa_cov_control (
  input  logic        aclk,              // core clock
  input  logic        rst_a,             // synchronous reset, active high
  input  logic        vec_valid,         // C0: a vector is present
  input  logic [3:0]  vec_cond,          // C0: condition
  input  logic        vec_region,        // C0: accumulating region
  input  logic        steal_rd,          // solver read, drops the C0 vector
  input  logic [5:0]  steal_rd_addr,     // solver read row
  input  logic        steal_wr_reserve,  // solver write slot, drops the C0 vector
  input  logic        steal_wr,          // solver write, four cycles after its reserve
  input  logic [5:0]  steal_wr_addr,     // solver write row
  input  logic        win_close,         // window close
  input  logic        close_region,      // region of the window that closed
  input  logic [20:0] entry_overflow,    // C4: overflow of each entry add
  input  logic        rd_region,         // register read region
  input  logic [3:0]  rd_cond,           // register read condition
  input  logic [3:0]  sv_cond,           // solver condition
  output logic        mem_read_en,       // macro read enable
  output logic [5:0]  mem_read_addr,     // macro read row
  output logic        mem_write_en,      // macro write enable
  output logic [5:0]  mem_write_addr,    // macro write row
  output logic        mem_write_steal,   // write slot reserved by the solver
  output logic        first_hit,         // C1: vector adds to zero
  output logic        take_sum,          // C2: base from the sum register
  output logic        take_history1,     // C2: base from history 1
  output logic        take_history2,     // C2: base from history 2
  output logic        hit_loop,          // C2: base from the sum register in C3
  output logic [15:0] rd_hits,           // hit count at rd_region, rd_cond
  output logic [15:0] ovf_flags0,        // overflow flags of region 0
  output logic [15:0] ovf_flags1,        // overflow flags of region 1
  output logic [15:0] sv_hits,           // hit count of the closed region
  output logic        sv_ovf,            // overflow flag of the closed region
  output logic        ev_drop,           // a vector was dropped
  output logic        ev_acc_ovf         // an entry overflowed
);

  logic        valid_c0;
  logic        valid_stage    [1:5];
  logic [4:0]  row_stage      [1:5];
  logic        reserve_stage  [1:4];
  logic        hit_c3;
  logic        hit_c4;
  logic        hit_c5;
  logic        new_region;
  logic [15:0] first_mask     [2];
  logic [15:0] hits           [2][16];
  logic [15:0] overflow_flags [2];
  logic        any_overflow;
  logic        solved_region;

  // ---------------------------------------------------------------------------
  // C0 slot and macro ports
  // ---------------------------------------------------------------------------
  assign ev_drop  = vec_valid & (steal_rd | steal_wr_reserve);
  assign valid_c0 = vec_valid & ~steal_rd & ~steal_wr_reserve;

  assign mem_read_en     = valid_c0 | steal_rd;
  assign mem_read_addr   = steal_rd ? steal_rd_addr : {1'b0, vec_region, vec_cond};
  assign mem_write_en    = valid_stage[4] | (reserve_stage[4] & steal_wr);
  assign mem_write_addr  = reserve_stage[4] ? steal_wr_addr : {1'b0, row_stage[4]};
  assign mem_write_steal = reserve_stage[4];

  // ---------------------------------------------------------------------------
  // Row tags C1 to C5
  // ---------------------------------------------------------------------------
  // Dropped and solver slots travel with valid low, so nothing forwards from
  // them. A reserved slot is marked, so that the 504-bit write data select
  // comes from a flop here rather than from the solver's steal_wr.
  always_ff @(posedge aclk) begin
    if (rst_a) begin
      for (int s = 1; s <= 5; s++) begin
        valid_stage[s] <= 1'b0;
      end
      for (int s = 1; s <= 4; s++) begin
        reserve_stage[s] <= 1'b0;
      end
    end else begin
      valid_stage[1]   <= valid_c0;
      reserve_stage[1] <= steal_wr_reserve;
      for (int s = 2; s <= 5; s++) begin
        valid_stage[s] <= valid_stage[s-1];
      end
      for (int s = 2; s <= 4; s++) begin
        reserve_stage[s] <= reserve_stage[s-1];
      end
    end
  end

  always_ff @(posedge aclk) begin
    row_stage[1] <= {vec_region, vec_cond};
    for (int s = 2; s <= 5; s++) begin
      row_stage[s] <= row_stage[s-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Forwarding selects
  // ---------------------------------------------------------------------------
  // Matches are taken one stage early and registered, so the 504-bit muxes see
  // flop-driven selects. The vectors two, three and four ahead are in C3, C4
  // and C5 while this one is in C1, and in the sum and history registers a
  // cycle later. The youngest match wins. The loop match is registered in the
  // entry lanes.
  assign hit_c3   = valid_stage[3] & (row_stage[1] == row_stage[3]);
  assign hit_c4   = valid_stage[4] & (row_stage[1] == row_stage[4]);
  assign hit_c5   = valid_stage[5] & (row_stage[1] == row_stage[5]);
  assign hit_loop = valid_stage[3] & (row_stage[2] == row_stage[3]);

  always_ff @(posedge aclk) begin
    take_sum      <= hit_c3;
    take_history1 <= hit_c4 & ~hit_c3;
    take_history2 <= hit_c5 & ~hit_c4 & ~hit_c3;
  end

  // ---------------------------------------------------------------------------
  // First-hit mask
  // ---------------------------------------------------------------------------
  // The mask is looked up in C1. The first vector of a window is in C0 in the
  // cycle of the close, and the clear only lands at the end of that cycle.
  assign new_region = ~close_region;
  assign first_hit  = valid_stage[1] & ~first_mask[row_stage[1][4]][row_stage[1][3:0]];

  always_ff @(posedge aclk) begin
    if (rst_a) begin
      first_mask[0] <= '0;
      first_mask[1] <= '0;
    end else begin
      if (win_close) begin
        first_mask[new_region] <= '0;
      end
      if (valid_stage[1]) begin
        first_mask[row_stage[1][4]][row_stage[1][3:0]] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hit counters
  // ---------------------------------------------------------------------------
  always_ff @(posedge aclk) begin
    if (rst_a) begin
      for (int r = 0; r < 2; r++) begin
        for (int c = 0; c < 16; c++) begin
          hits[r][c] <= '0;
        end
      end
    end else begin
      if (win_close) begin
        for (int c = 0; c < 16; c++) begin
          hits[new_region][c] <= '0;
        end
      end
      if (valid_stage[3]) begin
        hits[row_stage[3][4]][row_stage[3][3:0]] <= hits[row_stage[3][4]][row_stage[3][3:0]] + 16'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Overflow flags
  // ---------------------------------------------------------------------------
  assign any_overflow = valid_stage[4] & (|entry_overflow);
  assign ev_acc_ovf   = any_overflow;

  always_ff @(posedge aclk) begin
    if (rst_a) begin
      overflow_flags[0] <= '0;
      overflow_flags[1] <= '0;
    end else begin
      if (win_close) begin
        overflow_flags[new_region] <= '0;
      end
      if (any_overflow) begin
        overflow_flags[row_stage[4][4]][row_stage[4][3:0]] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------
  always_ff @(posedge aclk) begin
    if (rst_a) begin
      solved_region <= 1'b1;
    end else if (win_close) begin
      solved_region <= close_region;
    end
  end

  assign rd_hits    = hits[rd_region][rd_cond];
  assign sv_hits    = hits[solved_region][sv_cond];
  assign sv_ovf     = overflow_flags[solved_region][sv_cond];
  assign ovf_flags0 = overflow_flags[0];
  assign ovf_flags1 = overflow_flags[1];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
`ifndef SYNTHESIS
  // From a random start rst_a can be low before any reset has acted, and the
  // solver may then show a steal. The checks start one edge after the first
  // reset edge, because they sample the values from before each edge.
  logic reset_edge_seen = 1'b0;
  logic reset_acted     = 1'b0;

  always @(posedge aclk) begin
    if (rst_a === 1'b1)
      reset_edge_seen <= 1'b1;
    reset_acted <= reset_edge_seen;
  end

  a_one_steal : assert property (@(posedge aclk) disable iff (rst_a !== 1'b0 || !reset_acted) !(steal_rd && steal_wr_reserve));

  a_write_slot : assert property (@(posedge aclk) disable iff (rst_a !== 1'b0 || !reset_acted) steal_wr |-> reserve_stage[4]);

  a_close_region : assert property (@(posedge aclk) disable iff (rst_a !== 1'b0 || !reset_acted) win_close |-> (vec_region != close_region));
`endif

endmodule
