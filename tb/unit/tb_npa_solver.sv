// ============================================================================
// tb_npa_solver.sv
// Unit testbench of the solver and coefficient store
// ============================================================================

`timescale 1ns / 1ps

module tb_npa_solver;

  localparam int WINDOWS_MAX   = 8;
  localparam int WINDOW_CYCLES = 4300;
  localparam int SLOT          = 240;
  localparam int START         = 6;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  logic [31:0]  meta [3];
  logic [503:0] history_init [16];
  logic [3:0]   windows [WINDOWS_MAX];
  logic [16:0]  counts [WINDOWS_MAX*16];
  logic [503:0] window_rows [WINDOWS_MAX*16];
  logic [503:0] expect_history [WINDOWS_MAX*16];
  logic [63:0]  expect_words [WINDOWS_MAX*64];
  logic [1:0]   expect_flags [WINDOWS_MAX*16];
  string        case_dir;
  int           window_count;
  int           solve_cycles_expected;
  logic [15:0]  default_var;

  initial begin
    case_dir = "tests/cases/solver";
    void'($value$plusargs("case_dir=%s", case_dir));
    $readmemh({case_dir, "/meta.hex"}, meta);
    window_count          = int'(meta[0]);
    solve_cycles_expected = int'(meta[1]);
    default_var           = meta[2][15:0];
    $readmemh({case_dir, "/history_init.hex"}, history_init);
    $readmemh({case_dir, "/windows.hex"}, windows, 0, window_count - 1);
    $readmemh({case_dir, "/counts.hex"}, counts, 0, window_count * 16 - 1);
    $readmemh({case_dir, "/window_rows.hex"}, window_rows, 0, window_count * 16 - 1);
    $readmemh({case_dir, "/expect_history.hex"}, expect_history, 0, window_count * 16 - 1);
    $readmemh({case_dir, "/expect_words.hex"}, expect_words, 0, window_count * 64 - 1);
    $readmemh({case_dir, "/expect_flags.hex"}, expect_flags, 0, window_count * 16 - 1);
  end

  // ---------------------------------------------------------------------------
  // Clock, reset, DUT
  // ---------------------------------------------------------------------------
  logic         aclk = 1'b0;
  logic         rst_a = 1'b1;
  logic         win_close = 1'b0;
  logic         first_sample = 1'b0;
  logic [15:0]  register_var = 16'h0000;
  logic         close_region = 1'b0;
  logic [2:0]   close_lambda = 3'd0;
  logic [3:0]   sv_cond;
  logic [15:0]  sv_hits;
  logic         sv_ovf;
  logic         steal_rd;
  logic [5:0]   steal_rd_addr;
  logic [503:0] steal_rd_data;
  logic         steal_wr_reserve;
  logic         steal_wr;
  logic [5:0]   steal_wr_addr;
  logic [503:0] steal_wr_data;
  logic         sv_req;
  logic         sv_we;
  logic [6:0]   sv_addr;
  logic [63:0]  sv_wdata;
  logic [63:0]  sv_rdata;
  logic         active_set;
  logic         solve_done;
  logic         init_busy;
  logic [15:0]  hist_valid;
  logic         ev_skip;
  logic         ev_pivot;
  logic [15:0]  solve_cycles;
  logic         stream_start;
  logic         stream_busy = 1'b0;
  logic         st_req = 1'b0;
  logic [6:0]   st_addr = 7'd0;
  logic [63:0]  st_rdata;
  logic         st_rvalid;
  logic         cr_req = 1'b0;
  logic [6:0]   cr_addr = 7'd0;
  logic         cr_grant;
  logic [63:0]  cr_rdata;
  logic         cr_rvalid;

  always #0.4545 aclk = ~aclk;

  npa_solver u_solver (
    .aclk             (aclk),
    .rst_a            (rst_a),
    .scan_en          (1'b0),
    .win_close        (win_close),
    .close_region     (close_region),
    .close_lambda     (close_lambda),
    .default_var      (register_var),
    .first_sample     (first_sample),
    .sv_cond          (sv_cond),
    .sv_hits          (sv_hits),
    .sv_ovf           (sv_ovf),
    .steal_rd         (steal_rd),
    .steal_rd_addr    (steal_rd_addr),
    .steal_rd_data    (steal_rd_data),
    .steal_wr_reserve (steal_wr_reserve),
    .steal_wr         (steal_wr),
    .steal_wr_addr    (steal_wr_addr),
    .steal_wr_data    (steal_wr_data),
    .sv_req           (sv_req),
    .sv_we            (sv_we),
    .sv_addr          (sv_addr),
    .sv_wdata         (sv_wdata),
    .sv_rdata         (sv_rdata),
    .active_set       (active_set),
    .solve_done       (solve_done),
    .init_busy        (init_busy),
    .hist_valid       (hist_valid),
    .ev_skip          (ev_skip),
    .ev_pivot         (ev_pivot),
    .solve_cycles     (solve_cycles)
  );

  npa_coef_store u_store (
    .aclk         (aclk),
    .rst_a        (rst_a),
    .sv_req       (sv_req),
    .sv_we        (sv_we),
    .sv_addr      (sv_addr),
    .sv_wdata     (sv_wdata),
    .sv_rdata     (sv_rdata),
    .solve_done   (solve_done),
    .init_busy    (init_busy),
    .active_set   (active_set),
    .stream_start (stream_start),
    .stream_busy  (stream_busy),
    .st_req       (st_req),
    .st_addr      (st_addr),
    .st_rdata     (st_rdata),
    .st_rvalid    (st_rvalid),
    .cr_req       (cr_req),
    .cr_addr      (cr_addr),
    .cr_grant     (cr_grant),
    .cr_rdata     (cr_rdata),
    .cr_rvalid    (cr_rvalid)
  );

  // ---------------------------------------------------------------------------
  // Checking state
  // ---------------------------------------------------------------------------
  int          errors = 0;
  int          checks = 0;
  int          window = -1;
  int          since_close = 0;
  logic [63:0] expected_set [2][64];
  int          init_writes = 0;
  int          coef_writes = 0;
  int          row_reads = 0;
  int          row_writes = 0;
  int          reserves = 0;
  int          skips_seen = 0;
  int          pivots_seen = 0;
  int          skips_expected = 0;
  int          pivots_expected = 0;
  int          streams = 0;
  int          stream_words = 0;
  int          register_reads = 0;
  int          done_pulses = 0;
  logic [15:0] hist_expected = 16'd0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $error("%s (window %0d, cycle %0d after close)", what, window, since_close);
    end
  endtask

  initial begin
    #1;
    for (int s = 0; s < 2; s++) begin
      for (int a = 0; a < 64; a++) begin
        expected_set[s][a] = (a % 2 == 1) ? {8'd0, default_var, 40'd0} : 64'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Covariance rows
  // ---------------------------------------------------------------------------
  logic [503:0] rows [64];
  logic [5:0]   read_addr_q;
  logic         read_pending = 1'b0;

  initial begin
    for (int r = 0; r < 64; r++) begin
      rows[r] = '0;
    end
    #1;
    for (int c = 0; c < 16; c++) begin
      rows[32 + c] = history_init[c];
    end
  end

  always @(posedge aclk) begin
    read_pending <= steal_rd;
    if (steal_rd) begin
      read_addr_q <= steal_rd_addr;
    end
    if (read_pending) begin
      steal_rd_data <= rows[read_addr_q];
    end
    if (steal_wr) begin
      rows[steal_wr_addr] <= steal_wr_data;
    end
  end

  assign sv_hits = (window >= 0) ? counts[window * 16 + int'(sv_cond)][15:0] : 16'd0;
  assign sv_ovf  = (window >= 0) ? counts[window * 16 + int'(sv_cond)][16] : 1'b0;

  // ---------------------------------------------------------------------------
  // Steal and coefficient port checks
  // ---------------------------------------------------------------------------
  always @(posedge aclk) begin
    if (!rst_a && window >= 0) begin : slot_checks
      int slot;
      int offset;
      int cond;
      int index;
      slot   = (since_close - START) / SLOT;
      offset = (since_close - START) % SLOT;
      cond   = slot;
      index  = window * 16 + cond;
      if (steal_rd) begin
        row_reads++;
        check(since_close >= START && slot < 16 && (offset == 0 || offset == 1), "row read off its slot offset");
        if (offset == 0) begin
          check(steal_rd_addr == {1'b0, windows[window][3], 4'(cond)}, "window row address");
        end else begin
          check(steal_rd_addr == {2'b10, 4'(cond)}, "history row address");
        end
      end
      if (steal_wr_reserve) begin
        reserves++;
        check(since_close >= START && slot < 16 && offset == 120, "reserve off its slot offset");
      end
      if (steal_wr) begin
        row_writes++;
        check(since_close >= START && slot < 16 && offset == 124, "history write off its slot offset");
        check(steal_wr_addr == {2'b10, 4'(cond)}, "history write address");
        check(steal_wr_data == expect_history[index], $sformatf("history row of condition %0d", cond));
      end
      if (sv_req && sv_we && !init_busy) begin : coefficient_write
        int word;
        word = (offset - 164) / 4;
        check(since_close >= START && slot < 16 && offset >= 164 && offset <= 176 && (offset - 164) % 4 == 0,
              "coefficient write off its slot offset");
        check(sv_addr == {~active_set, 4'(cond), 2'(word)}, "coefficient write address");
        check(sv_wdata == expect_words[index * 4 + word],
              $sformatf("coefficient word %0d of condition %0d: %h, expected %h",
                        word, cond, sv_wdata, expect_words[index * 4 + word]));
        expected_set[sv_addr[6]][sv_addr[5:0]] = sv_wdata;
        coef_writes++;
      end
      if (ev_skip) begin
        skips_seen++;
        check(expect_flags[index][0] && offset == 2, "skip event");
      end
      if (ev_pivot) begin
        pivots_seen++;
        check(expect_flags[index][1] && !expect_flags[index][0] && offset == 164, "pivot event");
      end
      if (solve_done) begin
        done_pulses++;
        check(since_close == solve_cycles_expected + 1, "solve_done cycle");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Defaults after reset
  // ---------------------------------------------------------------------------
  int cycle = 0;
  int start_cycle = -1;

  always @(posedge aclk) begin
    cycle <= cycle + 1;
    if (!rst_a && init_writes < 128) begin
      check(init_busy, "init_busy from reset to the last default write");
    end
    if (!rst_a && start_cycle < 0) begin
      check(!sv_req && !steal_rd && !steal_wr_reserve && !steal_wr && !solve_done,
            "solver active before first_sample");
    end
    if (!rst_a && init_busy && sv_req) begin
      if (init_writes == 0) begin
        check(cycle == start_cycle + 1, "first default write in the cycle after first_sample");
      end
      check(sv_we && sv_addr == 7'(init_writes), "default write order");
      check(sv_wdata == expected_set[sv_addr[6]][sv_addr[5:0]], "default word");
      init_writes++;
    end
  end

  // ---------------------------------------------------------------------------
  // Stream reader
  // ---------------------------------------------------------------------------
  int stream_index = 0;

  always @(posedge aclk) begin
    if (rst_a) begin
      stream_busy <= 1'b0;
      st_req      <= 1'b0;
    end else begin
      if (stream_start) begin
        check(!stream_busy, "stream start while busy");
        streams++;
        stream_busy  <= 1'b1;
        st_req       <= 1'b1;
        stream_index = 0;
        st_addr      <= {1'($urandom_range(1)), 6'd0};
      end
      if (st_rvalid) begin
        check(st_rdata == expected_set[active_set][stream_index],
              $sformatf("stream word %0d of set %0d", stream_index, active_set));
        stream_words++;
        stream_index = stream_index + 1;
        if (stream_index == 64) begin
          stream_busy <= 1'b0;
          st_req      <= 1'b0;
        end else begin
          st_addr <= {1'($urandom_range(1)), 6'(stream_index)};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register reads
  // ---------------------------------------------------------------------------
  int          read_timer = 0;
  logic [6:0]  read_addr_granted;
  logic        read_wait = 1'b0;

  always @(posedge aclk) begin
    if (rst_a) begin
      cr_req    <= 1'b0;
      read_wait <= 1'b0;
    end else begin
      read_timer <= read_timer + 1;
      if (!cr_req && !read_wait && !init_busy && read_timer % 29 == 0) begin
        cr_req  <= 1'b1;
        cr_addr <= {active_set, 6'($urandom_range(63))};
      end
      if (cr_grant) begin
        cr_req            <= 1'b0;
        read_wait         <= 1'b1;
        read_addr_granted <= cr_addr;
      end
      if (cr_rvalid) begin
        check(read_wait, "register read data without a grant");
        check(cr_rdata == expected_set[read_addr_granted[6]][read_addr_granted[5:0]],
              $sformatf("register read of word %h", read_addr_granted));
        register_reads++;
        read_wait <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  always @(posedge aclk) begin
    since_close <= win_close ? 1 : since_close + 1;
  end

  initial begin
    repeat (16) @(posedge aclk);
    rst_a <= 1'b0;

    // Nothing is written before first_sample, and a close meanwhile is ignored
    register_var = ~default_var;
    repeat (40) @(posedge aclk);
    @(negedge aclk);
    win_close = 1'b1;
    @(negedge aclk);
    win_close = 1'b0;
    repeat (400) @(posedge aclk);
    check(init_busy && init_writes == 0 && streams == 0, "defaults held until first_sample");

    // DEFAULT_VAR is taken in the pulse cycle and changed during the writes
    @(negedge aclk);
    first_sample = 1'b1;
    register_var = default_var;
    start_cycle  = cycle;
    @(negedge aclk);
    first_sample = 1'b0;
    register_var = default_var ^ 16'h5A5A;
    repeat (1500) @(posedge aclk);
    check(init_writes == 128, "128 default writes");
    check(!init_busy, "init_busy low after the defaults");
    check(streams == 1, "first stream after the defaults");

    // A second pulse writes nothing
    @(negedge aclk);
    first_sample = 1'b1;
    @(negedge aclk);
    first_sample = 1'b0;
    repeat (300) @(posedge aclk);
    check(init_writes == 128 && !init_busy && streams == 1, "second first_sample ignored");

    for (int w = 0; w < window_count; w++) begin : windows_loop
      logic start_set;
      start_set = active_set;
      for (int c = 0; c < 16; c++) begin
        rows[{1'b0, windows[w][3], 4'(c)}] = window_rows[w * 16 + c];
        if (expect_flags[w * 16 + c][0]) begin
          skips_expected++;
        end else begin
          hist_expected[c] = 1'b1;
          if (expect_flags[w * 16 + c][1]) begin
            pivots_expected++;
          end
        end
      end
      @(negedge aclk);
      window       = w;
      win_close    = 1'b1;
      close_region = windows[w][3];
      close_lambda = windows[w][2:0];
      @(negedge aclk);
      win_close    = 1'b0;
      close_region = ~close_region;
      close_lambda = ~close_lambda;
      repeat (WINDOW_CYCLES) @(posedge aclk);
      check(solve_cycles == 16'(solve_cycles_expected), $sformatf("solve_cycles %0d", solve_cycles));
      check(hist_valid == hist_expected, "history-valid flags");
      check(active_set == ~start_set, "sets swapped");
      check(skips_seen == skips_expected, $sformatf("skip events %0d of %0d", skips_seen, skips_expected));
      check(pivots_seen == pivots_expected, $sformatf("pivot events %0d of %0d", pivots_seen, pivots_expected));
      check(coef_writes == 64 * (w + 1), "64 coefficient writes per solve");
      check(row_reads == 32 * (w + 1) && reserves == 16 * (w + 1) && row_writes == 16 * (w + 1),
            "steal counts");
      check(streams == w + 2 && !stream_busy, "stream of the new set");
    end

    check(done_pulses == window_count, "one solve_done per window");
    check(stream_words == 64 * (window_count + 1), "stream words");
    check(register_reads > 100, "register reads served");
    check(pivots_expected > 0 && skips_expected > 0, "vectors include skips and pivot faults");
    $display("tb_npa_solver: %0d windows, %0d checks, %0d errors", window_count, checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_npa_solver FAILED");
    end
    $display("tb_npa_solver PASSED");
    $finish;
  end

endmodule
