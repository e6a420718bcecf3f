// ============================================================================
// tb_wrapper_lockstep.sv
// Release 1.3 and derivative memory wrappers in lockstep
// ============================================================================

module tb_wrapper_lockstep;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  localparam int RF_ROWS        = 64;
  localparam int RAM_WORDS      = 128;
  localparam int START_CYCLES   = 16;
  localparam int DEFAULT_CYCLES = 20000;
  localparam int PAUSE_ODDS     = 400;
  localparam int PAUSE_MIN      = 4;
  localparam int PAUSE_MAX      = 24;
  localparam int RECENT_PCT     = 30;
  localparam int SHOW_MAX       = 20;

  int  seed      = 1;
  int  cycles    = DEFAULT_CYCLES;
  real period_ns = 0.909;
  int  period_ps;

  // ---------------------------------------------------------------------------
  // Clock and cycle count
  // ---------------------------------------------------------------------------
  logic clk   = 1'b0;
  int   cycle = 0;

  task automatic run_clock();
    int high_ps;
    high_ps = period_ps / 2;
    forever begin
      #(high_ps * 1ps) clk = 1'b1;
      cycle++;
      #((period_ps - high_ps) * 1ps) clk = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register file, release 1.3 and derivative
  // ---------------------------------------------------------------------------
  logic        rf_read_en    = 1'b0;
  logic [5:0]  rf_read_addr  = '0;
  logic        rf_write_en   = 1'b0;
  logic [5:0]  rf_write_addr = '0;
  logic [63:0] rf_write_data = '0;
  logic [63:0] rf_data_r13;
  logic [63:0] rf_data_new;

  npa_regfile_64x64_r13 u_regfile_r13 (
    .clk        (clk),
    .read_en    (rf_read_en),
    .read_addr  (rf_read_addr),
    .read_data  (rf_data_r13),
    .write_en   (rf_write_en),
    .write_addr (rf_write_addr),
    .write_data (rf_write_data)
  );

  npa_regfile_64x64 u_regfile (
    .clk        (clk),
    .read_en    (rf_read_en),
    .read_addr  (rf_read_addr),
    .read_data  (rf_data_new),
    .write_en   (rf_write_en),
    .write_addr (rf_write_addr),
    .write_data (rf_write_data)
  );

  // ---------------------------------------------------------------------------
  // Single-port RAM, release 1.3 and derivative
  // ---------------------------------------------------------------------------
  logic        ram_enable     = 1'b0;
  logic        ram_write_en   = 1'b0;
  logic [6:0]  ram_addr       = '0;
  logic [63:0] ram_write_data = '0;
  logic [63:0] ram_data_r13;
  logic [63:0] ram_data_new;

  npa_ram_128x64_r13 u_ram_r13 (
    .clk        (clk),
    .enable     (ram_enable),
    .write_en   (ram_write_en),
    .addr       (ram_addr),
    .write_data (ram_write_data),
    .read_data  (ram_data_r13)
  );

  npa_ram_128x64 u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write_en   (ram_write_en),
    .addr       (ram_addr),
    .write_data (ram_write_data),
    .read_data  (ram_data_new)
  );

  // ---------------------------------------------------------------------------
  // Reference contents and expected read data
  // ---------------------------------------------------------------------------
  // Every row and word is written before the first compare, so a read of an
  // unknown row can neither pass as a match of two X values nor fail on one.
  logic [63:0] rf_rows [RF_ROWS];
  logic [63:0] ram_words [RAM_WORDS];
  logic [63:0] rf_expected;
  logic [63:0] ram_expected;
  bit          rf_armed  = 1'b0;
  bit          ram_armed = 1'b0;

  // ---------------------------------------------------------------------------
  // Stream state, cleared by the bench reset
  // ---------------------------------------------------------------------------
  bit         stream_reset     = 1'b1;
  bit         rf_wrote         = 1'b0;
  logic [5:0] rf_last_row      = '0;
  bit         ram_wrote        = 1'b0;
  logic [6:0] ram_last_word    = '0;
  logic       ram_last_idle_we = 1'b0;
  bit         ram_last_idle    = 1'b0;

  task automatic clear_stream();
    rf_wrote         = 1'b0;
    rf_last_row      = '0;
    ram_wrote        = 1'b0;
    ram_last_word    = '0;
    ram_last_idle_we = 1'b0;
    ram_last_idle    = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Access counts
  // ---------------------------------------------------------------------------
  int    rf_idle         = 0;
  int    rf_read         = 0;
  int    rf_write        = 0;
  int    rf_same_row     = 0;
  int    rf_two_rows     = 0;
  int    rf_after_write  = 0;
  int    ram_read        = 0;
  int    ram_write       = 0;
  int    ram_idle_low    = 0;
  int    ram_idle_high   = 0;
  int    ram_idle_flips  = 0;
  int    ram_after_write = 0;
  int    pauses          = 0;
  int    pause_cycles    = 0;
  int    compares        = 0;
  int    misses          = 0;
  string first_miss      = "";

  // ---------------------------------------------------------------------------
  // Random values
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  // A share of the addresses repeats the last written one, so that same-row
  // and read-after-write cases are frequent.
  function automatic logic [5:0] rf_pick();
    if (rf_wrote && chance(RECENT_PCT))
      return rf_last_row;
    return 6'($urandom_range(0, RF_ROWS - 1));
  endfunction

  function automatic logic [6:0] ram_pick();
    if (ram_wrote && chance(RECENT_PCT))
      return ram_last_word;
    return 7'($urandom_range(0, RAM_WORDS - 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Drive
  // ---------------------------------------------------------------------------
  // Ports that are not enabled still get random addresses and data, so that
  // a wrapper which acts on them shows it.
  task automatic drive_pause();
    rf_read_en     = 1'b0;
    rf_read_addr   = 6'($urandom);
    rf_write_en    = 1'b0;
    rf_write_addr  = 6'($urandom);
    rf_write_data  = random_word();
    ram_enable     = 1'b0;
    ram_write_en   = 1'($urandom);
    ram_addr       = 7'($urandom);
    ram_write_data = random_word();
  endtask

  task automatic rf_access(input bit read, input logic [5:0] read_row, input bit write,
                           input logic [5:0] write_row, input logic [63:0] data);
    rf_read_en    = read;
    rf_read_addr  = read_row;
    rf_write_en   = write;
    rf_write_addr = write_row;
    rf_write_data = data;
    if (read) begin
      if (rf_wrote && read_row == rf_last_row)
        rf_after_write++;
      rf_expected = rf_rows[read_row];
      rf_armed    = 1'b1;
    end
    rf_wrote = write;
    if (write) begin
      rf_rows[write_row] = data;
      rf_last_row        = write_row;
    end
  endtask

  task automatic ram_access(input bit enable, input bit write, input logic [6:0] word,
                            input logic [63:0] data);
    ram_enable     = enable;
    ram_write_en   = write;
    ram_addr       = word;
    ram_write_data = data;
    if (enable && !write) begin
      if (ram_wrote && word == ram_last_word)
        ram_after_write++;
      ram_expected = ram_words[word];
      ram_armed    = 1'b1;
    end
    if (!enable && ram_last_idle && write != ram_last_idle_we)
      ram_idle_flips++;
    ram_last_idle    = !enable;
    ram_last_idle_we = write;
    ram_wrote        = enable && write;
    if (enable && write) begin
      ram_words[word] = data;
      ram_last_word   = word;
    end
  endtask

  task automatic drive_register_file();
    int         kind;
    logic [5:0] read_row;
    logic [5:0] write_row;
    kind      = $urandom_range(0, 99);
    read_row  = rf_pick();
    write_row = rf_pick();
    if (kind < 15) begin
      rf_idle++;
      rf_access(1'b0, read_row, 1'b0, write_row, random_word());
    end else if (kind < 45) begin
      rf_read++;
      rf_access(1'b1, read_row, 1'b0, write_row, random_word());
    end else if (kind < 70) begin
      rf_write++;
      rf_access(1'b0, read_row, 1'b1, write_row, random_word());
    end else begin
      if (kind < 85)
        read_row = write_row;
      if (read_row == write_row)
        rf_same_row++;
      else
        rf_two_rows++;
      rf_access(1'b1, read_row, 1'b1, write_row, random_word());
    end
  endtask

  task automatic drive_ram();
    int         kind;
    logic [6:0] word;
    kind = $urandom_range(0, 99);
    word = ram_pick();
    if (kind < 35) begin
      ram_read++;
      ram_access(1'b1, 1'b0, word, random_word());
    end else if (kind < 65) begin
      ram_write++;
      ram_access(1'b1, 1'b1, word, random_word());
    end else if (kind < 80) begin
      ram_idle_low++;
      ram_access(1'b0, 1'b0, word, random_word());
    end else begin
      ram_idle_high++;
      ram_access(1'b0, 1'b1, word, random_word());
    end
  endtask

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------
  // The derivative must match release 1.3 exactly, X included. Release 1.3
  // must also match the reference, which catches a bench or copy that has
  // gone wrong on both sides alike.
  function automatic void compare(input string port, input logic [63:0] data_r13,
                                  input logic [63:0] data_new, input logic [63:0] expected);
    string message;
    compares++;
    if (data_new === data_r13 && data_r13 === expected && !$isunknown(data_r13))
      return;
    misses++;
    message = $sformatf("cycle %0d %s read_data: release 1.3 %h, derivative %h, expected %h",
                        cycle, port, data_r13, data_new, expected);
    if (misses == 1)
      first_miss = message;
    if (misses <= SHOW_MAX)
      $display("MISS %s", message);
  endfunction

  function automatic void compare_outputs();
    if (rf_armed)
      compare("npa_regfile_64x64", rf_data_r13, rf_data_new, rf_expected);
    if (ram_armed)
      compare("npa_ram_128x64", ram_data_r13, ram_data_new, ram_expected);
  endfunction

  function automatic void need(input string what, input int count);
    if (count > 0)
      return;
    misses++;
    $display("MISS never exercised: %s", what);
    if (first_miss == "")
      first_miss = {"never exercised: ", what};
  endfunction

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  task automatic watchdog(input int limit);
    longint limit_ps;
    limit_ps = longint'(period_ps) * limit;
    #(limit_ps * 1ps);
    $display("BENCH FAIL: watchdog after %0d cycles", limit);
    $error("watchdog: the run did not finish in %0d cycles", limit);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin : run
    int pause_left;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    period_ps = int'(period_ns * 1000.0);
    $display("run: seed %0d, %0d cycles, period %0d ps", seed, cycles, period_ps);

    fork
      run_clock();
      watchdog(START_CYCLES + RAM_WORDS + cycles + 100);
    join_none

    // Bench reset with every enable low
    repeat (START_CYCLES) begin
      @(negedge clk);
      clear_stream();
      drive_pause();
    end
    stream_reset = 1'b0;

    // Fill every row and word in order
    for (int index = 0; index < RAM_WORDS; index++) begin
      @(negedge clk);
      if (index < RF_ROWS)
        rf_access(1'b0, 6'($urandom), 1'b1, 6'(index), random_word());
      else
        rf_access(1'b0, 6'($urandom), 1'b0, 6'($urandom), random_word());
      ram_access(1'b1, 1'b1, 7'(index), random_word());
    end

    // Random stream with bench resets
    pause_left = 0;
    for (int step = 0; step < cycles; step++) begin
      @(negedge clk);
      compare_outputs();
      if (pause_left == 0 && $urandom_range(0, PAUSE_ODDS - 1) == 0) begin
        pause_left = $urandom_range(PAUSE_MIN, PAUSE_MAX);
        pauses++;
      end
      stream_reset = pause_left > 0;
      if (stream_reset) begin
        pause_left--;
        pause_cycles++;
        clear_stream();
        drive_pause();
      end else begin
        drive_register_file();
        drive_ram();
      end
    end
    @(negedge clk);
    compare_outputs();

    // Counts
    $display("summary: register file %0d idle, %0d read, %0d write, %0d read and write of one row, %0d of two rows, %0d read after write",
             rf_idle, rf_read, rf_write, rf_same_row, rf_two_rows, rf_after_write);
    $display("summary: RAM %0d read, %0d write, %0d idle with write_en low, %0d with write_en high, %0d write_en changes while idle, %0d read after write",
             ram_read, ram_write, ram_idle_low, ram_idle_high, ram_idle_flips, ram_after_write);
    $display("summary: %0d bench resets over %0d cycles, %0d compares, %0d misses",
             pauses, pause_cycles, compares, misses);

    need("register file idle", rf_idle);
    need("register file read", rf_read);
    need("register file write", rf_write);
    need("register file read and write of one row", rf_same_row);
    need("register file read and write of two rows", rf_two_rows);
    need("register file read after write", rf_after_write);
    need("RAM read", ram_read);
    need("RAM write", ram_write);
    need("RAM idle with write_en low", ram_idle_low);
    need("RAM idle with write_en high", ram_idle_high);
    need("RAM write_en change while idle", ram_idle_flips);
    need("RAM read after write", ram_after_write);
    need("bench reset", pauses);
    need("compare", compares);

    // The verdict is printed before the $error, because Verilator stops at
    // the first $error.
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d misses", misses);
      $error("%s", first_miss);
    end
    $finish;
  end

endmodule
