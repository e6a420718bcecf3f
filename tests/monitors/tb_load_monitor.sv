// ============================================================================
// tb_load_monitor.sv
// Reads of gated registers without a reset before their load
// ============================================================================

module load_monitor (
  input  logic        aclk,             // core clock
  input  logic        rst,              // core domain reset
  input  logic [55:0] word_clocks,      // gated clock of each solver bank word
  input  logic        in_slot,          // solver inside a condition slot
  input  logic [7:0]  offset,           // solver slot offset
  input  logic        mac_result,       // multiply-add result due this cycle
  input  logic        seed_result,      // seed result due this cycle
  input  logic [5:0]  result_dest,      // word that the result goes to
  input  logic        skip,             // condition skipped, results dropped
  input  logic        fault,            // pivot fault, coefficients copied
  input  logic        history_valid,    // condition's history is valid
  input  logic        op_valid,         // operation issued this cycle
  input  logic        op_seed,          // operation goes to the seed unit
  input  logic [5:0]  op_sel_a,         // operand a register
  input  logic [5:0]  op_sel_b,         // operand b register
  input  logic [5:0]  op_sel_c,         // operand c register
  input  logic [1:0]  op_cmode,         // operand c mode, 0 for none
  input  logic        op_history,       // operand c is a history word
  input  logic [57:0] sources_a,        // registers wired to operand a
  input  logic [57:0] sources_b,        // registers wired to operand b
  input  logic [57:0] sources_c,        // registers wired to operand c
  input  logic        coef_write_next,  // next operation writes a coefficient word
  input  logic [1:0]  coef_word_next,   // its word
  input  logic        history_write,    // covariance write port takes the bank's history
  input  logic        read_clock,       // gated clock of the coefficient read register
  input  logic        read_load,        // cycle after a coefficient macro read
  input  logic        stream_take,      // TX takes the read register
  input  logic        register_take     // response queue takes the read register
);

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Groups
  // ---------------------------------------------------------------------------
  // Bank words by their register codes (Kirtle-NPA Solver, section 9): H0 to
  // H20, T0 to T20, X0, MANT, Y, the hit count N and C0 to C9. The
  // coefficient read register is the last group.
  localparam int WORDS       = 56;
  localparam int READ_REG    = WORDS;
  localparam int GROUPS      = WORDS + 1;
  localparam int ENTRIES     = 21;
  localparam int CODE_WORK   = 21;
  localparam int CODE_MANT   = 43;
  localparam int CODE_Y      = 44;
  localparam int CODE_COUNT  = 45;
  localparam int CODE_COEF   = 46;

  // Slot offsets of the row loads (Kirtle-NPA Solver, section 5)
  localparam int OFFSET_COUNT   = 0;
  localparam int OFFSET_WINDOW  = 2;
  localparam int OFFSET_HISTORY = 3;

  localparam int SHOW_MAX = 20;

  function automatic string group_name(input int g);
    if (g == READ_REG)
      return "coefficient read register (u_coef_store.read_q)";
    if (g < ENTRIES)
      return $sformatf("bank word %0d (H%0d)", g, g);
    if (g < CODE_WORK + ENTRIES)
      return $sformatf("bank word %0d (T%0d)", g, g - CODE_WORK);
    if (g == CODE_MANT)
      return $sformatf("bank word %0d (MANT)", g);
    if (g == CODE_Y)
      return $sformatf("bank word %0d (Y)", g);
    if (g == CODE_COUNT)
      return $sformatf("bank word %0d (N)", g);
    if (g >= CODE_COEF)
      return $sformatf("bank word %0d (C%0d)", g, g - CODE_COEF);
    return $sformatf("bank word %0d (X0)", g);
  endfunction

  // ---------------------------------------------------------------------------
  // Event classes
  // ---------------------------------------------------------------------------
  typedef enum int {
    COUNT_LOAD, WINDOW_LOAD, HISTORY_LOAD, RESULT_LOAD, SEED_LOAD, READ_REG_LOAD,
    OPERAND_READ, HISTORY_WRITE_READ, COEF_WORD_READ, SOLVER_COPY_READ, STREAM_READ,
    REGISTER_READ, LATER_RESET, CLASSES
  } event_t;

  string class_name [CLASSES] = '{
    "count_load", "window_load", "history_load", "result_load", "seed_load", "read_register_load",
    "operand_read", "history_write_read", "coef_word_read", "solver_copy_read", "stream_read",
    "register_read", "later_reset"
  };

  // Every run must show these. A case names the rest in +expect=NAME,NAME.
  event_t base_classes [2] = '{READ_REG_LOAD, STREAM_READ};

  longint counts [CLASSES];
  bit     expected [CLASSES];

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  bit     armed         = 1'b0;
  bit     reset_q       = 1'b0;
  bit     clocked       [GROUPS];
  bit     loaded        [GROUPS];
  bit     writer_q      [GROUPS];
  event_t writer_kind_q [GROUPS];
  longint reset_cycle   = 0;
  longint cycle         = 0;
  longint checks        = 0;
  longint misses        = 0;

  function automatic void miss(input string message);
    misses++;
    if (misses <= SHOW_MAX)
      $display("MISS %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    else if (misses == SHOW_MAX + 1)
      $display("MISS further misses are counted but not shown");
  endfunction

  // Gated clock edges, seen at the falling edge that follows
  for (genvar r = 0; r < WORDS; r++) begin : g_word_edge
    always @(posedge word_clocks[r])
      clocked[r] = 1'b1;
  end

  always @(posedge read_clock)
    clocked[READ_REG] = 1'b1;

  // ---------------------------------------------------------------------------
  // Loads and reads
  // ---------------------------------------------------------------------------
  // A load is a rising edge of the group's gated clock, outside the reset,
  // at the end of a cycle in which one of its writers loads it:
  //   count word N       slot offset 0 (hit count)
  //   window words T     slot offset 2 (window row latch)
  //   history words H    slot offset 3 (history row latch)
  //   any bank word      multiply-add result with that destination, unless
  //                      the condition is skipped
  //   MANT and Y         seed result, unless the condition is skipped
  //   read register      the cycle after a coefficient macro read
  // A reset edge leaves every group unloaded, because the reset opens its
  // gate and it takes whatever its data input holds. An edge without a
  // writer, or a writer without an edge, also leaves it unloaded and is a
  // miss of its own.
  //
  // A read is a cycle outside the reset in which the group's value is
  // selected into logic that can reach state or outputs:
  //   bank word          operand a of an issued operation; operand b of a
  //                      multiply-add; operand c of a multiply-add that adds
  //                      it (mode not 0, and for a history operand only
  //                      while the history is valid); in each case only
  //                      while the condition is not skipped, since a skipped
  //                      condition keeps no result, and only through an
  //                      operand port that is wired to the word
  //   H0 to H20          the covariance write port taking the history row
  //   C0 to C9           the coefficient word of a shadow-set write, while
  //                      the condition is neither skipped nor faulted
  //   read register      the shadow-set write of a skipped or faulted
  //                      condition, the TX stream taking a set word, and
  //                      the response queue taking a coefficient word
  function automatic void take_read(input int g, input event_t kind, input string how);
    checks++;
    counts[kind]++;
    if (!loaded[g])
      miss($sformatf("%s read by %s, not loaded since the reset at cycle %0d", group_name(g), how,
                     reset_cycle));
  endfunction

  always @(negedge aclk) begin
    bit     writer      [GROUPS];
    event_t writer_kind [GROUPS];
    bit     results_kept;

    cycle++;

    if (!armed) begin
      if (rst === 1'b1) begin
        armed       = 1'b1;
        reset_q     = 1'b1;
        reset_cycle = cycle;
        foreach (loaded[g]) begin
          loaded[g]   = 1'b0;
          clocked[g]  = 1'b0;
          writer_q[g] = 1'b0;
        end
      end
    end else begin

      // Reset count
      if (rst === 1'b1 && !reset_q) begin
        counts[LATER_RESET]++;
        reset_cycle = cycle;
      end

      // Edge at the end of the previous cycle
      foreach (loaded[g]) begin
        if (reset_q) begin
          loaded[g] = 1'b0;
        end else if (clocked[g] && writer_q[g]) begin
          loaded[g] = 1'b1;
          counts[writer_kind_q[g]]++;
        end else if (clocked[g]) begin
          loaded[g] = 1'b0;
          miss($sformatf("%s clocked with no writer", group_name(g)));
        end else if (writer_q[g]) begin
          loaded[g] = 1'b0;
          miss($sformatf("%s not clocked for its %s", group_name(g), class_name[writer_kind_q[g]]));
        end
        clocked[g] = 1'b0;
      end

      // Reads in this cycle
      results_kept = (skip === 1'b0);
      if (rst === 1'b0) begin
        if (op_valid === 1'b1 && results_kept) begin
          if (op_sel_a < WORDS && sources_a[op_sel_a])
            take_read(op_sel_a, OPERAND_READ, $sformatf("operand a at slot offset %0d", offset));
          if (!op_seed && op_sel_b < WORDS && sources_b[op_sel_b])
            take_read(op_sel_b, OPERAND_READ, $sformatf("operand b at slot offset %0d", offset));
          if (!op_seed && op_cmode != 2'd0 && (!op_history || history_valid) &&
              op_sel_c < WORDS && sources_c[op_sel_c])
            take_read(op_sel_c, OPERAND_READ, $sformatf("operand c at slot offset %0d", offset));
        end

        if (history_write === 1'b1)
          for (int e = 0; e < ENTRIES; e++)
            take_read(e, HISTORY_WRITE_READ, "the covariance history write");

        if (coef_write_next === 1'b1) begin
          if (results_kept && fault === 1'b0) begin
            case (coef_word_next)
              2'd0: for (int v = 0; v < 3; v++) take_read(CODE_COEF + v, COEF_WORD_READ, "coefficient word 0");
              2'd1: for (int v = 2; v < 5; v++) take_read(CODE_COEF + v, COEF_WORD_READ, "coefficient word 1");
              2'd2: for (int v = 5; v < 8; v++) take_read(CODE_COEF + v, COEF_WORD_READ, "coefficient word 2");
              default: for (int v = 7; v < 10; v++) take_read(CODE_COEF + v, COEF_WORD_READ, "coefficient word 3");
            endcase
          end else begin
            take_read(READ_REG, SOLVER_COPY_READ, "the solver's copy to the shadow set");
          end
        end

        if (stream_take === 1'b1)
          take_read(READ_REG, STREAM_READ, "the TX stream");
        if (register_take === 1'b1)
          take_read(READ_REG, REGISTER_READ, "the response queue");
      end

      // Writers in this cycle, for the edge that ends it
      foreach (writer[g]) begin
        writer[g]      = 1'b0;
        writer_kind[g] = COUNT_LOAD;
      end
      if (rst === 1'b0) begin
        if (in_slot === 1'b1 && offset == OFFSET_COUNT) begin
          writer[CODE_COUNT]      = 1'b1;
          writer_kind[CODE_COUNT] = COUNT_LOAD;
        end
        if (in_slot === 1'b1 && offset == OFFSET_WINDOW)
          for (int e = 0; e < ENTRIES; e++) begin
            writer[CODE_WORK + e]      = 1'b1;
            writer_kind[CODE_WORK + e] = WINDOW_LOAD;
          end
        if (in_slot === 1'b1 && offset == OFFSET_HISTORY)
          for (int e = 0; e < ENTRIES; e++) begin
            writer[e]      = 1'b1;
            writer_kind[e] = HISTORY_LOAD;
          end
        if (mac_result === 1'b1 && results_kept && result_dest < WORDS) begin
          writer[result_dest]      = 1'b1;
          writer_kind[result_dest] = RESULT_LOAD;
        end
        if (seed_result === 1'b1 && results_kept) begin
          writer[CODE_MANT]      = 1'b1;
          writer[CODE_Y]         = 1'b1;
          writer_kind[CODE_MANT] = SEED_LOAD;
          writer_kind[CODE_Y]    = SEED_LOAD;
        end
        if (read_load === 1'b1) begin
          writer[READ_REG]      = 1'b1;
          writer_kind[READ_REG] = READ_REG_LOAD;
        end
      end
      foreach (writer[g]) begin
        writer_q[g]      = writer[g];
        writer_kind_q[g] = writer_kind[g];
      end
      reset_q = (rst !== 1'b0);
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  // The bench prints its own verdict and ends the run, so the monitor's comes
  // after it. A miss, no reads or a missing event class fails the run.
  initial begin
    string list;
    string name;
    bit    found;
    foreach (counts[i]) begin
      counts[i]   = 0;
      expected[i] = 1'b0;
    end
    foreach (base_classes[i])
      expected[base_classes[i]] = 1'b1;
    if ($value$plusargs("expect=%s", list)) begin
      list = {list, ","};
      name = "";
      for (int i = 0; i < list.len(); i++) begin
        if (list[i] == ",") begin
          if (name != "") begin
            found = 1'b0;
            foreach (class_name[k])
              if (class_name[k] == name) begin
                expected[k] = 1'b1;
                found       = 1'b1;
              end
            if (!found)
              miss($sformatf("+expect names %s, which is no event class", name));
          end
          name = "";
        end else
          name = {name, string'(list[i])};
      end
    end
  end

  final begin
    int    missing;
    string line;
    missing = 0;
    line    = "";
    foreach (counts[i]) begin
      line = {line, $sformatf(" %s %0d", class_name[i], counts[i])};
      if (expected[i] && counts[i] == 0) begin
        missing++;
        $display("MISS no %s in the run, which the case must show", class_name[i]);
      end
    end
    $display("load monitor: %0d cycles, %0d reads checked, %0d misses", cycle, checks, misses);
    $display("load monitor: events%s", line);
    if (misses == 0 && checks > 0 && missing == 0)
      $display("load monitor: PASS");
    else begin
      $error("load monitor: %0d misses, %0d reads checked, %0d event classes missing", misses, checks, missing);
      $display("BENCH FAIL: load monitor");
    end
  end

endmodule

// ============================================================================
// Top with the locked bench and the monitor on its DUT
// ============================================================================
module tb_load_monitor;

  timeunit 1ns;
  timeprecision 1ps;

  tb_kirtle_npa u_bench ();

  logic [55:0] word_clocks;

  for (genvar r = 0; r < 56; r++) begin : g_word
    assign word_clocks[r] = u_bench.dut.u_solver.g_bank[r].word_clk;
  end

  load_monitor u_monitor (
    .aclk            (u_bench.dut.aclk),
    .rst             (u_bench.dut.rst_a),
    .word_clocks     (word_clocks),
    .in_slot         (u_bench.dut.u_solver.in_slot),
    .offset          (u_bench.dut.u_solver.offset),
    .mac_result      (u_bench.dut.u_solver.mac_valid2),
    .seed_result     (u_bench.dut.u_solver.seed_valid2),
    .result_dest     (u_bench.dut.u_solver.dest2),
    .skip            (u_bench.dut.u_solver.skip_q),
    .fault           (u_bench.dut.u_solver.fault_q),
    .history_valid   (u_bench.dut.u_solver.history_q),
    .op_valid        (u_bench.dut.u_solver.op.valid),
    .op_seed         (u_bench.dut.u_solver.op.seed),
    .op_sel_a        (u_bench.dut.u_solver.op.sel_a),
    .op_sel_b        (u_bench.dut.u_solver.op.sel_b),
    .op_sel_c        (u_bench.dut.u_solver.op.sel_c),
    .op_cmode        (u_bench.dut.u_solver.op.cmode),
    .op_history      (u_bench.dut.u_solver.op.history),
    .sources_a       (u_bench.dut.u_solver.sources_a),
    .sources_b       (u_bench.dut.u_solver.sources_b),
    .sources_c       (u_bench.dut.u_solver.sources_c),
    .coef_write_next (u_bench.dut.u_solver.op_next.coef_write),
    .coef_word_next  (u_bench.dut.u_solver.op_next.coef_word),
    .history_write   (u_bench.dut.u_cov_accum.u_control.mem_write_en &
                      u_bench.dut.u_cov_accum.u_control.mem_write_steal),
    .read_clock      (u_bench.dut.u_coef_store.read_clk),
    .read_load       (u_bench.dut.u_coef_store.read1),
    .stream_take     (u_bench.dut.u_tx.fetch_arrive),
    .register_take   (u_bench.dut.u_config.fetch_done)
  );

endmodule
