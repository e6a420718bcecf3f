// ============================================================================
// npa_solver.sv
// Predictor solver: blend, LDL factorization, coefficient writes
// ============================================================================

module npa_solver (
  input  logic         aclk,              // core clock
  input  logic         rst_a,             // synchronous reset, active high
  input  logic         scan_en,           // clock gate test enable
  input  logic         win_close,         // window close, cycle CLOSE
  input  logic         close_region,      // region of the window that closed
  input  logic [2:0]   close_lambda,      // blend shift of that window
  input  logic [15:0]  default_var,       // variance written after reset
  input  logic         first_sample,      // first sample word after reset
  output logic [3:0]   sv_cond,           // condition whose hit count is read
  input  logic [15:0]  sv_hits,           // hit count of sv_cond, closed region
  input  logic         sv_ovf,            // overflow flag of sv_cond, closed region
  output logic         steal_rd,          // covariance row read
  output logic [5:0]   steal_rd_addr,     // covariance row read address
  input  logic [503:0] steal_rd_data,     // row data, two cycles after steal_rd
  output logic         steal_wr_reserve,  // history write slot
  output logic         steal_wr,          // history row write
  output logic [5:0]   steal_wr_addr,     // history row address
  output logic [503:0] steal_wr_data,     // history row data
  output logic         sv_req,            // coefficient store access
  output logic         sv_we,             // coefficient store write
  output logic [6:0]   sv_addr,           // coefficient word address
  output logic [63:0]  sv_wdata,          // coefficient write data
  input  logic [63:0]  sv_rdata,          // read data, two cycles after sv_req
  input  logic         active_set,        // set being streamed
  output logic         solve_done,        // all conditions processed, or defaults written
  output logic         init_busy,         // defaults being written
  output logic [15:0]  init_variance,     // variance of the default sets
  output logic [15:0]  hist_valid,        // history-valid flags
  output logic         ev_skip,           // skipped condition
  output logic         ev_pivot,          // pivot fault
  output logic [15:0]  solve_cycles       // CLOSE to the last coefficient write
);

  import npa_pkg::*;

  // ---------------------------------------------------------------------------
  // Register codes and microcode fields
  // ---------------------------------------------------------------------------
  localparam int REGISTERS = 56;
  localparam logic [5:0] CODE_WORK   = 6'd21;
  localparam logic [5:0] CODE_MANT   = 6'd43;
  localparam logic [5:0] CODE_Y      = 6'd44;
  localparam logic [5:0] CODE_COUNT  = 6'd45;
  localparam logic [5:0] CODE_COEF   = 6'd46;
  localparam logic [5:0] CODE_ONE    = 6'd56;
  localparam logic [5:0] CODE_ONE22  = 6'd57;

  localparam logic [7:0] OFFSET_WINDOW_LATCH  = 8'(STEAL_WINDOW_READ + 2);
  localparam logic [7:0] OFFSET_HISTORY_LATCH = 8'(STEAL_HIST_READ + 2);
  localparam logic [7:0] OFFSET_RESERVE       = 8'(STEAL_HIST_WRITE);
  localparam logic [7:0] OFFSET_WRITE         = 8'(STEAL_HIST_WRITE + 4);

  typedef struct packed {
    logic [1:0] coef_word;
    logic       coef_write;
    logic       coef_read;
    logic [5:0] dest;
    logic       check;
    logic       history;
    logic [2:0] dynamic;
    logic [4:0] shift;
    logic       negate;
    logic [1:0] cmode;
    logic [5:0] sel_c;
    logic [5:0] sel_b;
    logic [5:0] sel_a;
    logic       seed;
    logic       valid;
  } micro_t;

  logic         gclk;
  logic         gate_en;
  logic         running;
  logic         in_slot;
  logic [7:0]   offset;
  logic [7:0]   offset_ahead;
  logic [3:0]   cond;
  logic [11:0]  elapsed;
  logic         finish;
  logic         last_write;
  logic [42:0]  rom_word;
  logic [57:0]  sources_a;
  logic [57:0]  sources_b;
  logic [57:0]  sources_c;
  logic [23:0]  file [58];
  micro_t       op;
  logic         region_q;
  logic [2:0]   lambda_q;
  logic         skip_q;
  logic         history_q;
  logic         fault_q;
  logic [23:0]  bank [REGISTERS];
  logic [3:0]   exponents [8];
  logic [23:0]  value_a;
  logic [23:0]  value_b;
  logic [23:0]  value_c;
  logic         keep_history;
  logic [4:0]   dynamic_shift;
  logic [23:0]  addend;
  logic [4:0]   shift;
  logic         mac_valid1;
  logic         seed_valid1;
  logic         check1;
  logic [5:0]   dest1;
  logic [2:0]   exp_index1;
  logic         mac_valid2;
  logic         seed_valid2;
  logic         check2;
  logic [5:0]   dest2;
  logic [2:0]   exp_index2;
  logic [23:0]  mac_result;
  logic         mac_low;
  logic [23:0]  seed_mantissa;
  logic [3:0]   seed_exponent;
  logic [23:0]  seed_estimate;
  logic         seed_nonpositive;
  logic         write_enable;
  micro_t       op_next;
  logic         in_slot_next;
  logic [63:0]  solved_word;
  logic         access_q;
  logic         access_write_q;
  logic [6:0]   access_addr_q;
  logic [63:0]  access_data_q;
  logic         init_pending;
  logic         init_start;
  logic [15:0]  init_var;
  logic         init_active;
  logic         init_done;
  logic [6:0]   init_addr;
  logic         finish_done;
  logic         accept_close;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  assign gate_en = win_close | running | init_start | init_active | init_done | finish_done;

  npa_clock_gate u_gate (
    .clk     (aclk),
    .en      (gate_en),
    .rst     (rst_a),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------------------
  // Slot timer and microcode
  // ---------------------------------------------------------------------------
  assign accept_close = win_close & ~running & ~init_busy;
  assign last_write   = in_slot & op.coef_write & (op.coef_word == 2'd3);

  npa_solver_seq u_seq (
    .aclk         (gclk),
    .rst_a        (rst_a),
    .win_close    (accept_close),
    .last_write   (last_write),
    .running      (running),
    .in_slot      (in_slot),
    .offset       (offset),
    .offset_ahead (offset_ahead),
    .cond         (cond),
    .elapsed      (elapsed),
    .finish       (finish)
  );

  npa_solver_rom u_rom (
    .offset    (offset_ahead),
    .word      (rom_word),
    .sources_a (sources_a),
    .sources_b (sources_b),
    .sources_c (sources_c)
  );

  // The microcode is read one offset ahead. Offsets after the last write of a
  // slot are empty, so the word read in the cycle that ends a solve is zero.
  assign op_next      = running ? micro_t'(rom_word) : '0;
  assign in_slot_next = running & (offset_ahead < 8'(SLOT_CYCLES));

  always_ff @(posedge gclk) begin
    if (rst_a) begin
      op <= '0;
    end else begin
      op <= op_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Per-solve and per-slot state
  // ---------------------------------------------------------------------------
  always_ff @(posedge gclk) begin
    if (rst_a) begin
      region_q  <= 1'b0;
      lambda_q  <= 3'd0;
      skip_q    <= 1'b0;
      history_q <= 1'b0;
    end else begin
      if (accept_close) begin
        region_q <= close_region;
        lambda_q <= close_lambda;
      end
      if (in_slot & (offset == 8'(STEAL_WINDOW_READ))) begin
        skip_q    <= (sv_hits == 16'd0) | sv_ovf;
        history_q <= hist_valid[cond];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_a) begin
      fault_q <= 1'b0;
    end else if (in_slot & (offset == 8'd0)) begin
      fault_q <= 1'b0;
    end else if (check2 & ~skip_q) begin
      if (seed_valid2 ? seed_nonpositive : mac_low) begin
        fault_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_a) begin
      hist_valid <= 16'd0;
    end else if (in_slot & (offset == OFFSET_WRITE) & ~skip_q) begin
      hist_valid[cond] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Operand read
  // ---------------------------------------------------------------------------
  // Each port is an AND-OR over the registers that the microcode lets it
  // read, so that the unused inputs drop out of the multiplexer.
  for (genvar r = 0; r < REGISTERS; r++) begin : g_file
    assign file[r] = bank[r];
  end
  assign file[CODE_ONE]   = 24'd1;
  assign file[CODE_ONE22] = 24'h400000;

  always_comb begin
    value_a = 24'd0;
    value_b = 24'd0;
    value_c = 24'd0;
    for (int r = 0; r < 58; r++) begin
      if (sources_a[r] & (op.sel_a == 6'(r))) begin
        value_a = value_a | file[r];
      end
      if (sources_b[r] & (op.sel_b == 6'(r))) begin
        value_b = value_b | file[r];
      end
      if (sources_c[r] & (op.sel_c == 6'(r))) begin
        value_c = value_c | file[r];
      end
    end
  end

  assign keep_history = ~op.history | history_q;

  always_comb begin
    dynamic_shift = 5'd0;
    if (op.dynamic == 3'd1) begin
      dynamic_shift = keep_history ? {2'd0, lambda_q} : 5'd0;
    end else if (op.dynamic >= 3'd2) begin
      dynamic_shift = {exponents[op.dynamic - 3'd2], 1'b0};
    end
  end

  assign shift  = op.shift + dynamic_shift;
  assign addend = ((op.cmode == 2'd0) | ~keep_history) ? 24'd0 : value_c;

  // ---------------------------------------------------------------------------
  // Control pipeline
  // ---------------------------------------------------------------------------
  always_ff @(posedge gclk) begin
    if (rst_a) begin
      mac_valid1  <= 1'b0;
      seed_valid1 <= 1'b0;
      check1      <= 1'b0;
      mac_valid2  <= 1'b0;
      seed_valid2 <= 1'b0;
      check2      <= 1'b0;
    end else begin
      mac_valid1  <= op.valid & ~op.seed;
      seed_valid1 <= op.valid & op.seed;
      check1      <= op.valid & op.check;
      mac_valid2  <= mac_valid1;
      seed_valid2 <= seed_valid1;
      check2      <= check1;
    end
  end

  always_ff @(posedge gclk) begin
    dest1      <= op.dest;
    exp_index1 <= op.dynamic - 3'd2;
    dest2      <= dest1;
    exp_index2 <= exp_index1;
  end

  // ---------------------------------------------------------------------------
  // Multiply-add and seed units
  // ---------------------------------------------------------------------------
  npa_solver_mac u_mac (
    .aclk          (gclk),
    .operand_a     (value_a),
    .operand_b     (value_b),
    .negate        (op.negate),
    .addend        (addend),
    .addend_negate (op.cmode == 2'd2),
    .shift         (shift),
    .result        (mac_result),
    .result_low    (mac_low)
  );

  npa_rsqrt u_seed (
    .aclk        (gclk),
    .operand     (value_a),
    .mantissa    (seed_mantissa),
    .exponent    (seed_exponent),
    .estimate    (seed_estimate),
    .nonpositive (seed_nonpositive)
  );

  // ---------------------------------------------------------------------------
  // Register bank
  // ---------------------------------------------------------------------------
  // A skipped condition writes no result, so its history row is written back
  // as it was read.
  assign write_enable = ~skip_q;

  always_ff @(posedge gclk) begin
    if (in_slot & (offset == 8'(STEAL_WINDOW_READ))) begin
      bank[CODE_COUNT] <= {8'd0, sv_hits};
    end
    if (in_slot & (offset == OFFSET_WINDOW_LATCH)) begin
      for (int e = 0; e < ENTRIES; e++) begin
        bank[int'(CODE_WORK) + e] <= steal_rd_data[24*e +: 24];
      end
    end
    if (in_slot & (offset == OFFSET_HISTORY_LATCH)) begin
      for (int e = 0; e < ENTRIES; e++) begin
        bank[e] <= steal_rd_data[24*e +: 24];
      end
    end
    if (mac_valid2 & write_enable) begin
      bank[dest2] <= mac_result;
    end
    if (seed_valid2 & write_enable) begin
      bank[CODE_MANT] <= seed_mantissa;
      bank[CODE_Y]    <= seed_estimate;
    end
  end

  always_ff @(posedge gclk) begin
    if (seed_valid2 & write_enable) begin
      exponents[exp_index2] <= seed_exponent;
    end
  end

  // ---------------------------------------------------------------------------
  // Covariance row accesses
  // ---------------------------------------------------------------------------
  assign sv_cond          = cond;
  assign steal_rd         = in_slot & ((offset == 8'(STEAL_WINDOW_READ)) | (offset == 8'(STEAL_HIST_READ)));
  assign steal_rd_addr    = (offset == 8'(STEAL_WINDOW_READ)) ? {1'b0, region_q, cond} : {2'b10, cond};
  assign steal_wr_reserve = in_slot & (offset == OFFSET_RESERVE);
  assign steal_wr         = in_slot & (offset == OFFSET_WRITE);
  assign steal_wr_addr    = {2'b10, cond};

  for (genvar e = 0; e < ENTRIES; e++) begin : g_history_out
    assign steal_wr_data[24*e +: 24] = bank[e];
  end

  // ---------------------------------------------------------------------------
  // Coefficient words
  // ---------------------------------------------------------------------------
  always_comb begin
    case (op_next.coef_word)
      2'd0:    solved_word = {bank[CODE_COEF + 6'd2][15:0], bank[CODE_COEF + 6'd1], bank[CODE_COEF]};
      2'd1:    solved_word = {8'd0, bank[CODE_COEF + 6'd4], bank[CODE_COEF + 6'd3], bank[CODE_COEF + 6'd2][23:16]};
      2'd2:    solved_word = {bank[CODE_COEF + 6'd7][15:0], bank[CODE_COEF + 6'd6], bank[CODE_COEF + 6'd5]};
      default: solved_word = {8'd0, bank[CODE_COEF + 6'd9], bank[CODE_COEF + 6'd8], bank[CODE_COEF + 6'd7][23:16]};
    endcase
  end

  // Accesses are registered from the next microcode word. The active-set word
  // of a copy arrives on sv_rdata in the cycle before its write.
  always_ff @(posedge gclk) begin
    if (rst_a) begin
      access_q       <= 1'b0;
      access_write_q <= 1'b0;
    end else begin
      access_q       <= in_slot_next & (op_next.coef_read | op_next.coef_write);
      access_write_q <= in_slot_next & op_next.coef_write;
    end
  end

  always_ff @(posedge gclk) begin
    access_addr_q <= {active_set ^ op_next.coef_write, cond, op_next.coef_word};
    if (op_next.coef_write) begin
      access_data_q <= (skip_q | fault_q) ? sv_rdata : solved_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Defaults after reset
  // ---------------------------------------------------------------------------
  // The writes wait for the first sample word, so that a DEFAULT_VAR write in
  // the gap after the first marker is used. The variance is captured once, and
  // a later write cannot mix two values into the sets.
  assign init_start = first_sample & init_pending;

  always_ff @(posedge gclk) begin
    if (rst_a) begin
      init_pending <= 1'b1;
      init_active  <= 1'b0;
      init_done    <= 1'b0;
      init_addr    <= 7'd0;
    end else begin
      init_done <= init_active & (init_addr == 7'd127);
      if (init_start) begin
        init_pending <= 1'b0;
        init_active  <= 1'b1;
      end else if (init_active & (init_addr == 7'd127)) begin
        init_active <= 1'b0;
      end
      if (init_active) begin
        init_addr <= init_addr + 7'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (init_start) begin
      init_var <= default_var;
    end
  end

  assign init_busy     = init_pending | init_active | init_done;
  assign init_variance = init_pending ? default_var : init_var;

  // ---------------------------------------------------------------------------
  // Coefficient store port
  // ---------------------------------------------------------------------------
  assign sv_req   = init_active | access_q;
  assign sv_we    = init_active | access_write_q;
  assign sv_addr  = init_active ? init_addr : access_addr_q;
  assign sv_wdata = init_active ? (init_addr[0] ? {8'd0, init_var, 40'd0} : 64'd0) : access_data_q;

  // ---------------------------------------------------------------------------
  // Events and status
  // ---------------------------------------------------------------------------
  assign ev_skip  = in_slot & (offset == OFFSET_WINDOW_LATCH) & skip_q;
  assign ev_pivot = in_slot & op.coef_write & (op.coef_word == 2'd0) & fault_q & ~skip_q;

  always_ff @(posedge gclk) begin
    if (rst_a) begin
      finish_done  <= 1'b0;
      solve_cycles <= 16'd0;
    end else begin
      finish_done <= finish;
      if (finish) begin
        solve_cycles <= {4'd0, elapsed};
      end
    end
  end

  assign solve_done = finish_done | init_done;

endmodule
