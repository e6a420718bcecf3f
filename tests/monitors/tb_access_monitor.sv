// ============================================================================
// tb_access_monitor.sv
// Macro enables of the derivative against the access schedule
// ============================================================================

module access_monitor (
  input  logic       aclk,           // core clock
  input  logic       rst,            // core domain reset
  input  logic [1:0] word_kind,      // stream word kind at the accumulator input
  input  logic       close,          // window close pulse
  input  logic       solver_req,     // solver access request
  input  logic       solver_write,   // solver request is a write
  input  logic       stream_req,     // stream read request
  input  logic       register_req,   // register read request
  input  logic [7:0] cov_read_en,    // ren_in of the covariance macros
  input  logic [7:0] cov_write_en,   // wen_in of the covariance macros
  input  logic       coef_read_en,   // ren_in of the coefficient macro
  input  logic       coef_write_en   // wen_in of the coefficient macro
);

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------------------
  // Kirtle-NPA Specification, sections 3.2, 3.4, 4 and 14.6. The numbers are
  // the specification's, not the package's, so that a changed constant in
  // the design shows as a miss.
  localparam logic [1:0] SAMPLE_WORD = npa_pkg::KIND_SAMPLE;

  localparam int SOLVE_START   = 6;
  localparam int SLOT_CYCLES   = 240;
  localparam int CONDITIONS    = 16;
  localparam int WINDOW_READ   = 0;
  localparam int HISTORY_READ  = 1;
  localparam int WRITE_SLOT    = 120;
  localparam int WRITE_STAGE   = 4;
  localparam int SOLVE_CYCLES  = SOLVE_START + CONDITIONS * SLOT_CYCLES;
  localparam int STREAM_RETURN = 2;
  localparam int SHOW_MAX      = 20;

  // ---------------------------------------------------------------------------
  // Event classes
  // ---------------------------------------------------------------------------
  typedef enum int {
    VECTOR_READ, VECTOR_WRITE, WINDOW_ROW_READ, HISTORY_ROW_READ, HISTORY_ROW_WRITE,
    CLOSE, SOLVER_WRITE, SOLVER_READ, STREAM_READ, REGISTER_READ, LATER_RESET, CLASSES
  } event_t;

  string class_name [CLASSES] = '{
    "vector_read", "vector_write", "window_row_read", "history_row_read", "history_row_write",
    "close", "solver_write", "solver_read", "stream_read", "register_read", "later_reset"
  };

  // Every run must show these. A case names the rest in +expect=NAME,NAME.
  event_t base_classes [4] = '{VECTOR_READ, VECTOR_WRITE, SOLVER_WRITE, STREAM_READ};

  longint counts [CLASSES];
  bit     expected [CLASSES];

  // ---------------------------------------------------------------------------
  // Model state, one step per ACLK cycle
  // ---------------------------------------------------------------------------
  bit     armed         = 1'b0;
  bit     reset_q       = 1'b0;
  bit     vector        = 1'b0;
  bit     vector_stage  [1:WRITE_STAGE];
  bit     reserve_stage [1:WRITE_STAGE];
  int     reserve_cond  [1:WRITE_STAGE];
  bit     solving       = 1'b0;
  int     elapsed       = 0;
  int     stream_wait   = 0;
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

  function automatic void compare(input string macro, input string pin, input logic actual,
                                  input bit wanted, input string reason);
    checks++;
    if (actual !== wanted)
      miss($sformatf("%s %s %b, expected %0d (%s)", macro, pin, actual, wanted, reason));
  endfunction

  // The eight covariance macros share their enables, so the macros that
  // miss with one value in one cycle are reported on one line.
  function automatic void compare_cov(input string pin, input logic [7:0] actual, input bit wanted,
                                      input string reason);
    logic  values [4];
    string macros;
    int    count;
    values = '{1'b0, 1'b1, 1'bx, 1'bz};
    checks += 8;
    foreach (values[v]) begin
      macros = "";
      count  = 0;
      for (int m = 0; m < 8; m++)
        if (actual[m] !== wanted && actual[m] === values[v]) begin
          macros = {macros, (count == 0) ? "" : " ", $sformatf("%0d", m)};
          count++;
        end
      if (count > 0)
        miss($sformatf("covariance macro%s %s (u_cov_accum.g_macro[m].u_regfile.u_macro) %s %b, expected %0d (%s)",
                       (count > 1) ? "s" : "", macros, pin, values[v], wanted, reason));
    end
  endfunction

  task automatic clear_pipeline();
    vector      = 1'b0;
    solving     = 1'b0;
    elapsed     = 0;
    stream_wait = 0;
    for (int s = 1; s <= WRITE_STAGE; s++) begin
      vector_stage[s]  = 1'b0;
      reserve_stage[s] = 1'b0;
      reserve_cond[s]  = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Check per cycle
  // ---------------------------------------------------------------------------
  // Values are taken at the falling edge, when the cycle's enables have
  // settled. An enable high in a cycle acts on the rising edge that ends it.
  always @(negedge aclk) begin
    bit    steal_read;
    bit    reserve;
    bit    accumulate;
    bit    cov_read;
    bit    cov_write;
    int    offset;
    int    cond;
    string read_reason;
    string write_reason;
    bit    coef_read;
    bit    coef_write;
    bit    stream_access;
    string coef_reason;

    cycle++;

    // First reset
    // Nothing before the first reset is known, and the cycle in which it is
    // first seen still carries the state from before it.
    if (!armed) begin
      if (rst === 1'b1) begin
        armed   = 1'b1;
        reset_q = 1'b1;
        clear_pipeline();
      end
    end else begin

      // Solver slots
      steal_read = 1'b0;
      reserve    = 1'b0;
      cond       = 0;
      offset     = -1;
      if (solving && elapsed >= SOLVE_START) begin
        offset = (elapsed - SOLVE_START) % SLOT_CYCLES;
        cond   = (elapsed - SOLVE_START) / SLOT_CYCLES;
        if (cond < CONDITIONS) begin
          steal_read = (offset == WINDOW_READ) || (offset == HISTORY_READ);
          reserve    = (offset == WRITE_SLOT);
        end
      end

      // Covariance macros
      accumulate = vector && !steal_read && !reserve;
      cov_read   = steal_read || accumulate;
      cov_write  = vector_stage[WRITE_STAGE] || reserve_stage[WRITE_STAGE];

      if (steal_read)
        read_reason = $sformatf("%s row read of condition %0d", (offset == WINDOW_READ) ? "window" : "history", cond);
      else if (accumulate)
        read_reason = "vector in C0";
      else if (vector)
        read_reason = $sformatf("vector dropped in slot cycle %0d of condition %0d", offset, cond);
      else
        read_reason = "no read scheduled";

      if (reserve_stage[WRITE_STAGE])
        write_reason = $sformatf("history row write of condition %0d", reserve_cond[WRITE_STAGE]);
      else if (vector_stage[WRITE_STAGE])
        write_reason = "vector in C4";
      else
        write_reason = "no write scheduled";

      compare_cov("ren_in", cov_read_en, cov_read, read_reason);
      compare_cov("wen_in", cov_write_en, cov_write, write_reason);

      // Coefficient macro, solver first, then stream, then register reads
      coef_read     = 1'b0;
      coef_write    = 1'b0;
      stream_access = 1'b0;
      coef_reason   = "no access requested";
      if (rst !== 1'b0) begin
        coef_reason = "reset";
      end else if (solver_req) begin
        coef_write  = solver_write;
        coef_read   = !solver_write;
        coef_reason = solver_write ? "solver write" : "solver read";
      end else if (stream_req && stream_wait == 0) begin
        coef_read     = 1'b1;
        stream_access = 1'b1;
        coef_reason   = "stream read";
      end else if (register_req) begin
        coef_read   = 1'b1;
        coef_reason = "register read";
      end

      compare("coefficient macro (u_coef_store.u_ram.u_macro)", "ren_in", coef_read_en, coef_read, coef_reason);
      compare("coefficient macro (u_coef_store.u_ram.u_macro)", "wen_in", coef_write_en, coef_write, coef_reason);

      // Event counts
      if (accumulate)
        counts[VECTOR_READ]++;
      if (steal_read && offset == WINDOW_READ)
        counts[WINDOW_ROW_READ]++;
      if (steal_read && offset == HISTORY_READ)
        counts[HISTORY_ROW_READ]++;
      if (vector_stage[WRITE_STAGE])
        counts[VECTOR_WRITE]++;
      if (reserve_stage[WRITE_STAGE])
        counts[HISTORY_ROW_WRITE]++;
      if (coef_write)
        counts[SOLVER_WRITE]++;
      else if (coef_read && solver_req)
        counts[SOLVER_READ]++;
      else if (stream_access)
        counts[STREAM_READ]++;
      else if (coef_read)
        counts[REGISTER_READ]++;
      if (rst === 1'b1 && !reset_q)
        counts[LATER_RESET]++;

      // Next cycle
      // The reset is synchronous. What is scheduled for a reset cycle still
      // happens, and everything later is cancelled.
      if (rst !== 1'b0) begin
        clear_pipeline();
      end else begin
        for (int s = WRITE_STAGE; s > 1; s--) begin
          vector_stage[s]  = vector_stage[s-1];
          reserve_stage[s] = reserve_stage[s-1];
          reserve_cond[s]  = reserve_cond[s-1];
        end
        vector_stage[1]  = accumulate;
        reserve_stage[1] = reserve;
        reserve_cond[1]  = cond;
        vector           = (word_kind == SAMPLE_WORD);

        if (stream_access)
          stream_wait = STREAM_RETURN;
        else if (stream_wait > 0)
          stream_wait--;

        if (close === 1'b1) begin
          counts[CLOSE]++;
          if (solving)
            miss($sformatf("window close %0d cycles into a solve, which the schedule does not allow", elapsed));
          solving = 1'b1;
          elapsed = 1;
        end else if (solving) begin
          elapsed++;
          if (elapsed >= SOLVE_CYCLES)
            solving = 1'b0;
        end
      end
      reset_q = (rst !== 1'b0);
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  // The bench prints its own verdict and ends the run, so the monitor's comes
  // after it. A miss, no checks or a missing event class fails the run.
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
    $display("access monitor: %0d cycles, %0d checks, %0d misses", cycle, checks, misses);
    $display("access monitor: events%s", line);
    if (misses == 0 && checks > 0 && missing == 0)
      $display("access monitor: PASS");
    else begin
      $error("access monitor: %0d misses, %0d checks, %0d event classes missing", misses, checks, missing);
      $display("BENCH FAIL: access monitor");
    end
  end

endmodule

// ============================================================================
// Top with the locked bench and the monitor on its DUT
// ============================================================================
module tb_access_monitor;

  timeunit 1ns;
  timeprecision 1ps;

  tb_kirtle_npa u_bench ();

  logic [7:0] cov_read_en;
  logic [7:0] cov_write_en;

  for (genvar m = 0; m < 8; m++) begin : g_cov
    assign cov_read_en[m]  = u_bench.dut.u_cov_accum.g_macro[m].u_regfile.u_macro.ren_in;
    assign cov_write_en[m] = u_bench.dut.u_cov_accum.g_macro[m].u_regfile.u_macro.wen_in;
  end

  // The schedule's inputs are the word kind and the close at the
  // accumulator's input ports, from the noise generator and window control,
  // and the requests at the coefficient store's input ports, from the
  // solver, TX and the configuration. The enables come from logic after
  // them: the accumulator's vector former, row tags and port selects, the
  // solver's slot timer, and the store's arbiter and both wrappers. The
  // monitor rebuilds the C0 to C4 timing, the slot offsets, the drops, the
  // priority and the stream's wait from the specification's numbers, so
  // none of that logic feeds its expectation.
  access_monitor u_monitor (
    .aclk          (u_bench.dut.aclk),
    .rst           (u_bench.dut.rst_a),
    .word_kind     (u_bench.dut.u_cov_accum.nz_kind),
    .close         (u_bench.dut.u_cov_accum.win_close),
    .solver_req    (u_bench.dut.u_coef_store.sv_req),
    .solver_write  (u_bench.dut.u_coef_store.sv_we),
    .stream_req    (u_bench.dut.u_coef_store.st_req),
    .register_req  (u_bench.dut.u_coef_store.cr_req),
    .cov_read_en   (cov_read_en),
    .cov_write_en  (cov_write_en),
    .coef_read_en  (u_bench.dut.u_coef_store.u_ram.u_macro.ren_in),
    .coef_write_en (u_bench.dut.u_coef_store.u_ram.u_macro.wen_in)
  );

endmodule
