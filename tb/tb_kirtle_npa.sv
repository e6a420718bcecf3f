// ============================================================================
// tb_kirtle_npa.sv
// Self-checking top-level testbench of kirtle_npa
// ============================================================================

module tb_kirtle_npa;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Case file sizes
  // ---------------------------------------------------------------------------
  localparam int RX_MAX       = 1 << 18;
  localparam int SET_LINE_MAX = 1 << 15;
  localparam int RESP_MAX     = 1 << 16;
  localparam int WIN_MAX      = 64;
  localparam int META_LINES   = 16;
  localparam int SET_WORDS    = 257;
  localparam int TAIL_WORDS   = 2000;
  localparam int DRAIN_CYCLES = 8;
  localparam int SOLVE_LIMIT  = 4000;
  localparam int HIT_READS    = 16;
  localparam int SHOW_MAX     = 20;

  localparam logic [15:0] SOLVE_CYCLES_WORD = 16'h2021;
  localparam logic [7:0]  NO_TAG            = 8'hFF;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic        aclk      = 1'b0;
  logic        rst_n     = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = 8'h00;
  logic [7:0]  scan_out;
  logic        rclk0     = 1'b0;
  logic [31:0] rx0_data  = 32'h0;
  logic        rclkc     = 1'b0;
  logic [7:0]  rxc_tbit  = 8'h00;
  logic        rxc_valid = 1'b0;
  logic        rxc_pkt   = 1'b0;
  logic        rclk1     = 1'b0;
  logic [31:0] rx1_data  = 32'h0;
  logic        tclk;
  logic [15:0] tx_data;
  logic        tx_valid;
  logic        tx_resp;

  kirtle_npa dut (
    .aclk      (aclk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .rclk0     (rclk0),
    .rx0_data  (rx0_data),
    .rclkc     (rclkc),
    .rxc_tbit  (rxc_tbit),
    .rxc_valid (rxc_valid),
    .rxc_pkt   (rxc_pkt),
    .rclk1     (rclk1),
    .rx1_data  (rx1_data),
    .tclk      (tclk),
    .tx_data   (tx_data),
    .tx_valid  (tx_valid),
    .tx_resp   (tx_resp)
  );

  int launch_edges;
  int reset_samples;
  int known_samples;
  int violations;

  tb_output_checks output_checks (
    .aclk          (aclk),
    .rst_n         (rst_n),
    .tclk          (tclk),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .tx_resp       (tx_resp),
    .scan_out      (scan_out),
    .launch_edges  (launch_edges),
    .reset_samples (reset_samples),
    .known_samples (known_samples),
    .violations    (violations)
  );

  // ---------------------------------------------------------------------------
  // Run settings and case files
  // ---------------------------------------------------------------------------
  string       test_name = "workload";
  string       case_root = "tests/cases";
  string       case_dir  = "";
  int unsigned seed      = 1;
  real         period_ns = 0.909;
  int          period_ps = 909;
  int          high_ps   = 454;
  int          low_ps    = 455;
  int          phase_ps [3];
  int unsigned settle_late = 16;

  logic [31:0] meta       [META_LINES];
  logic [79:0] rx_words   [RX_MAX];
  logic [19:0] set_lines  [SET_LINE_MAX];
  logic [47:0] responses  [RESP_MAX];
  logic [31:0] windows    [WIN_MAX];

  int n_rx    = 0;
  int rst_len = 16;
  int n_setw  = 0;
  int n_sets  = 0;
  int n_resp  = 0;
  int n_win   = 0;

  int errors  = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= SHOW_MAX)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    else if (errors == SHOW_MAX + 1)
      $display("ERROR: further errors are counted but not shown");
  endfunction

  function automatic bit is_hex_line(input string line);
    byte first;
    if (line.len() == 0)
      return 1'b0;
    first = line.getc(0);
    return (first >= "0" && first <= "9") || (first >= "a" && first <= "f") || (first >= "A" && first <= "F");
  endfunction

  // $readmemh cannot tell a short file from a full one, so the data lines
  // are counted and compared with meta.hex.
  function automatic int count_lines(input string path);
    int    handle;
    int    lines;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return -1;
    end
    lines = 0;
    while ($fgets(line, handle))
      if (is_hex_line(line))
        lines++;
    $fclose(handle);
    return lines;
  endfunction

  task automatic load_file(input string name, input int expected, input int limit);
    string path;
    int    lines;
    path  = {case_dir, name};
    lines = count_lines(path);
    if (lines >= 0 && lines != expected)
      fail($sformatf("%s holds %0d lines, meta.hex gives %0d", path, lines, expected));
    if (expected > limit)
      fail($sformatf("%s: %0d lines exceed the testbench limit of %0d", path, expected, limit));
  endtask

  task automatic load_case();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("settle_late=%d", settle_late));
    case_dir = {case_root, "/", test_name, "/"};

    if (test_name == "bad_packets") begin
      make_bad_packets();
      return;
    end

    for (int i = 0; i < META_LINES; i++)
      meta[i] = 32'h0;
    if (count_lines({case_dir, "meta.hex"}) < 5)
      fail($sformatf("%smeta.hex is missing or short", case_dir));
    $readmemh({case_dir, "meta.hex"}, meta);
    n_rx    = int'(meta[0]);
    rst_len = int'(meta[1]);
    n_setw  = int'(meta[2]);
    n_resp  = int'(meta[3]);
    n_win   = int'(meta[4]);
    n_sets  = n_setw / SET_WORDS;

    if (rst_len < 16)
      fail($sformatf("RST_LEN %0d is below the 16-cycle minimum", rst_len));
    if (n_setw % SET_WORDS != 0)
      fail($sformatf("N_SETW %0d is not a multiple of %0d", n_setw, SET_WORDS));

    load_file("rx.hex", n_rx, RX_MAX);
    load_file("sets.hex", n_setw, SET_LINE_MAX);
    load_file("resp.hex", n_resp, RESP_MAX);
    load_file("figures.hex", n_win, WIN_MAX);
    if (n_rx > 0 && n_rx <= RX_MAX)
      $readmemh({case_dir, "rx.hex"}, rx_words, 0, n_rx - 1);
    if (n_setw > 0 && n_setw <= SET_LINE_MAX)
      $readmemh({case_dir, "sets.hex"}, set_lines, 0, n_setw - 1);
    if (n_resp > 0 && n_resp <= RESP_MAX)
      $readmemh({case_dir, "resp.hex"}, responses, 0, n_resp - 1);
    if (n_win > 0 && n_win <= WIN_MAX)
      $readmemh({case_dir, "figures.hex"}, windows, 0, n_win - 1);

  endtask

  // ---------------------------------------------------------------------------
  // Built-in case: bad packets
  // ---------------------------------------------------------------------------
  // BAD_PKT_COUNT is read after 0x5555 and after 0xAAAA packets with unknown
  // opcodes, so that each of its bits is read both as 0 and as 1, and again
  // once it has wrapped. The packets name STEP, which must keep its reset
  // value. A sample word then starts the default set, without which the run
  // cannot pass.
  localparam logic [11:0] REG_STEP          = 12'h006;
  localparam logic [11:0] REG_BAD_PKT_COUNT = 12'h027;
  localparam logic [15:0] STEP_RESET        = 16'h0008;
  localparam logic [15:0] DEFAULT_VAR_RESET = 16'h0100;
  localparam logic [31:0] MARKER_WORD       = 32'h5AC3_3CA5;
  localparam logic [79:0] SAMPLE_WORD       = {6'b0, 1'b0, 1'b1, 72'h0};
  localparam int          BAD_COUNTS [3]    = '{'h5555, 'hAAAA, 'h1_0005};

  task automatic add_word(input logic [79:0] word);
    if (n_rx >= RX_MAX) begin
      fail($sformatf("built-in RX words exceed the testbench limit of %0d", RX_MAX));
      return;
    end
    rx_words[n_rx] = word;
    n_rx++;
  endtask

  task automatic add_packet(input logic [3:0] opcode, input logic [11:0] address, input logic [15:0] data);
    add_word({6'b0, 1'b1, 1'b0, 8'h00, 32'h0, opcode, address, data});
  endtask

  task automatic add_read_packet(input logic [11:0] address, input logic [15:0] data, input int read_epoch);
    add_packet(4'h2, address, 16'h0000);
    if (n_resp >= RESP_MAX) begin
      fail($sformatf("built-in reads exceed the testbench limit of %0d", RESP_MAX));
      return;
    end
    responses[n_resp] = {NO_TAG, 4'h0, 4'(read_epoch), 4'h2, address, data};
    n_resp++;
  endtask

  task automatic add_read(input logic [11:0] address, input logic [15:0] data);
    add_read_packet(address, data, 0);
    repeat (8) add_word('0);
  endtask

  // Zero taps and a variance of {DEFAULT_VAR, 8'h00} in every condition
  task automatic add_default_set(input int set_epoch, input int started);
    logic [127:0] pair;
    int           base;
    pair = {8'h00, DEFAULT_VAR_RESET, 8'h00, 96'h0};
    base = n_sets * SET_WORDS;
    if (base + SET_WORDS > SET_LINE_MAX) begin
      fail($sformatf("expected sets exceed the testbench limit of %0d lines", SET_LINE_MAX));
      return;
    end
    set_lines[base] = {4'(set_epoch), 4'hA, 12'(started)};
    for (int word = 1; word < SET_WORDS; word++)
      set_lines[base + word] = {4'(set_epoch), pair[64 * ((word - 1) / 4 % 2) + 16 * ((word - 1) % 4) +: 16]};
    n_sets++;
    n_setw = n_sets * SET_WORDS;
  endtask

  task automatic make_bad_packets();
    int sent;
    n_rx    = 0;
    n_resp  = 0;
    n_win   = 0;
    rst_len = 16;

    // Marker, then bad packets with every unknown opcode in turn
    repeat (32) add_word('0);
    add_word({6'b0, 1'b1, 1'b1, 8'h00, MARKER_WORD, MARKER_WORD});
    add_read(REG_BAD_PKT_COUNT, 16'h0000);
    sent = 0;
    foreach (BAD_COUNTS[i]) begin
      while (sent < BAD_COUNTS[i]) begin
        add_packet((sent % 14 == 0) ? 4'h0 : 4'(sent % 14 + 2), REG_STEP, 16'(sent) ^ 16'h5A5A);
        sent++;
      end
      add_read(REG_BAD_PKT_COUNT, 16'(sent));
    end
    add_read(REG_STEP, STEP_RESET);

    // One sample word, and the default set that it starts
    add_word(SAMPLE_WORD);
    add_default_set(0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // Lane phases come from a hash of the seed so that both simulators give the
  // same phases for the same seed.
  function automatic int phase_of(input int unsigned run_seed, input int lane);
    int unsigned x;
    x = run_seed * 32'h9E37_79B1 + (lane + 1) * 32'h85EB_CA6B;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    return int'(x % period_ps);
  endfunction

  function automatic realtime ps(input int value);
    return value / 1000.0;
  endfunction

  task automatic run_aclk();
    forever begin
      #(ps(low_ps)) aclk = 1'b1;
      #(ps(high_ps)) aclk = 1'b0;
    end
  endtask

  task automatic run_rclk(input int lane);
    #(ps(phase_ps[lane]));
    forever begin
      case (lane)
        0:       rclk0 = 1'b1;
        1:       rclkc = 1'b1;
        default: rclk1 = 1'b1;
      endcase
      #(ps(high_ps));
      case (lane)
        0:       rclk0 = 1'b0;
        1:       rclkc = 1'b0;
        default: rclk1 = 1'b0;
      endcase
      #(ps(low_ps));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  // rst_n moves on the falling ACLK edge, so the reset synchronizers never
  // sample it as it changes.
  int  epoch          = 0;
  int  reset_requests = 0;
  int  resets_applied = 0;
  bit  stream_start   = 1'b0;

  task automatic apply_resets();
    forever begin
      wait (reset_requests > resets_applied);
      @(negedge aclk);
      rst_n = 1'b0;
      close_epoch(1'b0);
      epoch++;
      repeat (rst_len) @(negedge aclk);
      rst_n = 1'b1;
      resets_applied++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // RX lanes
  // ---------------------------------------------------------------------------
  // Lane 0 is reader 0, lane 1 the control lane and lane 2 reader 1. Every
  // lane counts its own RCLK cycles from its first rising edge after the
  // start and changes its pins half a period after each rising edge.
  task automatic wait_rclk(input int lane);
    case (lane)
      0:       @(posedge rclk0);
      1:       @(posedge rclkc);
      default: @(posedge rclk1);
    endcase
  endtask

  int lanes_done   = 0;
  int words_driven = 0;

  task automatic drive_lane(input int lane);
    logic [79:0] word;
    wait (stream_start);
    for (int index = 0; index < n_rx + TAIL_WORDS; index++) begin
      wait_rclk(lane);
      #(ps(period_ps / 2));
      word = (index < n_rx) ? rx_words[index] : 80'h0;
      case (lane)
        0: rx0_data = word[31:0];
        1: begin
          rxc_tbit  = word[71:64];
          rxc_valid = word[72];
          rxc_pkt   = word[73];
          if (word[77])
            reset_requests++;
        end
        default: rx1_data = word[63:32];
      endcase
      if (index >= words_driven)
        words_driven = index + 1;
    end
    lanes_done++;
  endtask

  // ---------------------------------------------------------------------------
  // TX receiver
  // ---------------------------------------------------------------------------
  logic [15:0] set_buffer [SET_WORDS];

  bit          in_set         = 1'b0;
  bit          idle_seen      = 1'b0;
  bit          resync         = 1'b0;
  bit          resp_half      = 1'b0;
  logic [15:0] resp_address   = 16'h0;
  int          set_fill       = 0;
  int          set_index      = 0;
  int          resp_index     = 0;
  int          dropped        = 0;
  int          tx_words       = 0;
  int          sets_received  = 0;
  int          sets_matched   = 0;
  int          words_compared = 0;
  int          resp_received  = 0;
  int          resp_matched   = 0;
  int          resp_dropped   = 0;

  int          solve_worst    = -1;
  int          solve_reads    = 0;
  int          window_hits  [WIN_MAX];
  int          window_reads [WIN_MAX];

  function automatic int set_epoch(input int index);
    return int'(set_lines[index * SET_WORDS][19:16]);
  endfunction

  function automatic int resp_epoch(input int index);
    return int'(responses[index][35:32]);
  endfunction

  function automatic bit resp_droppable(input int index);
    return responses[index][37];
  endfunction

  task automatic compare_set();
    int mismatches;
    sets_received++;
    if (set_index >= n_sets || set_epoch(set_index) != epoch) begin
      fail($sformatf("set with header %h in epoch %0d is not in sets.hex", set_buffer[0], epoch));
      return;
    end
    mismatches = 0;
    for (int word = 0; word < SET_WORDS; word++) begin
      logic [15:0] expected;
      expected = set_lines[set_index * SET_WORDS + word][15:0];
      words_compared++;
      if (set_buffer[word] !== expected) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("set %0d (epoch %0d) word %0d (sets.hex line %0d): expected %h, got %h",
                         set_index, epoch, word, set_index * SET_WORDS + word, expected, set_buffer[word]));
      end
    end
    if (mismatches > 4)
      fail($sformatf("set %0d: %0d words differ in all", set_index, mismatches));
    if (mismatches == 0)
      sets_matched++;
    set_index++;
  endtask

  task automatic compare_response(input logic [15:0] address_word, input logic [15:0] data_word);
    logic [47:0] entry;
    logic [15:0] expected;
    resp_received++;

    while (resp_index < n_resp && resp_droppable(resp_index) && resp_epoch(resp_index) == epoch
           && responses[resp_index][31:16] !== address_word) begin
      dropped++;
      resp_dropped++;
      resp_index++;
    end

    if (resp_index >= n_resp || resp_epoch(resp_index) != epoch) begin
      fail($sformatf("response %h %h in epoch %0d is not in resp.hex", address_word, data_word, epoch));
      return;
    end

    entry    = responses[resp_index];
    expected = entry[15:0];
    if (entry[38])
      expected = expected + 16'(dropped);
    if (entry[39] && dropped > 0)
      expected = expected | 16'h0010;

    if (address_word !== entry[31:16])
      fail($sformatf("response %0d (resp.hex line %0d): expected address word %h, got %h",
                     resp_received - 1, resp_index, entry[31:16], address_word));
    else if (!entry[36] && data_word !== expected)
      fail($sformatf("response %0d (resp.hex line %0d, address word %h): expected data %h, got %h",
                     resp_received - 1, resp_index, address_word, expected, data_word));
    else begin
      resp_matched++;
      if (address_word == SOLVE_CYCLES_WORD) begin
        solve_reads++;
        if (int'(data_word) > solve_worst)
          solve_worst = int'(data_word);
      end
      if (entry[47:40] != NO_TAG && int'(entry[47:40]) < WIN_MAX) begin
        window_hits[entry[47:40]]  += int'(data_word);
        window_reads[entry[47:40]] += 1;
      end
    end
    resp_index++;
  endtask

  // A reset ends the epoch, and whatever the epoch still owes is missing. No
  // TX word may follow until tx_valid has been seen low.
  task automatic close_epoch(input bit last);
    if (in_set)
      fail($sformatf("set %0d ended early, after %0d words, at the %s", set_index, set_fill,
                     last ? "end of the run" : "reset"));
    if (resp_half)
      fail($sformatf("response with address word %h ended early at the %s", resp_address,
                     last ? "end of the run" : "reset"));
    while (set_index < n_sets && (last || set_epoch(set_index) <= epoch)) begin
      fail($sformatf("set %0d (epoch %0d) missing", set_index, set_epoch(set_index)));
      set_index++;
    end
    while (resp_index < n_resp && (last || resp_epoch(resp_index) <= epoch)) begin
      if (resp_droppable(resp_index))
        resp_dropped++;
      else
        fail($sformatf("response %h %h (resp.hex line %0d, epoch %0d) missing",
                       responses[resp_index][31:16], responses[resp_index][15:0], resp_index, resp_epoch(resp_index)));
      resp_index++;
    end
    in_set    = 1'b0;
    resp_half = 1'b0;
    idle_seen = 1'b0;
    resync    = 1'b1;
    dropped   = 0;
  endtask

  task automatic take_word(input logic valid, input logic response, input logic [15:0] data);
    if (resync && valid === 1'b1) begin
      fail($sformatf("TX word %h (tx_resp %b) sent while a reset took effect", data, response));
      return;
    end
    resync = 1'b0;

    if (valid !== 1'b1) begin
      if (in_set)
        fail($sformatf("tx_valid fell inside set %0d after %0d words", set_index, set_fill));
      if (resp_half)
        fail($sformatf("tx_valid fell between the two words of response %h", resp_address));
      in_set    = 1'b0;
      resp_half = 1'b0;
      idle_seen = 1'b1;
      return;
    end

    tx_words++;
    if (response === 1'b1) begin
      if (!resp_half) begin
        resp_address = data;
        resp_half    = 1'b1;
      end else begin
        compare_response(resp_address, data);
        resp_half = 1'b0;
      end
      return;
    end

    if (resp_half) begin
      fail($sformatf("stream word %h between the two words of response %h", data, resp_address));
      resp_half = 1'b0;
    end

    if (!in_set) begin
      if (!idle_seen)
        fail($sformatf("header %h without an idle word before it", data));
      in_set    = 1'b1;
      idle_seen = 1'b0;
      set_fill  = 0;
    end
    set_buffer[set_fill] = data;
    set_fill++;
    if (set_fill == SET_WORDS) begin
      compare_set();
      in_set = 1'b0;
    end
  endtask

  bit receiving = 1'b0;

  always @(posedge tclk)
    if (receiving)
      take_word(tx_valid, tx_resp, tx_data);

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  task automatic report_figures();
    longint shortfall;
    shortfall = 0;
    for (int w = 0; w < n_win; w++) begin
      int offered;
      int skips;
      offered   = int'(windows[w][31:16]);
      skips     = int'(windows[w][15:0]);
      shortfall += offered - window_hits[w] - skips;
      $display("window %0d: offered %0d, hits %0d from %0d reads, allowed skips %0d",
               w, offered, window_hits[w], window_reads[w], skips);
      if (window_reads[w] != HIT_READS)
        fail($sformatf("window %0d: %0d HIT_COUNT responses received, %0d expected", w, window_reads[w], HIT_READS));
    end
    $display("FIGURE solve_cycles %0d", solve_worst);
    $display("FIGURE vector_shortfall %0d", shortfall);
    if (solve_reads == 0)
      fail("no SOLVE_CYCLES response was received");
    else if (solve_worst > SOLVE_LIMIT)
      fail($sformatf("solve_cycles %0d is above %0d", solve_worst, SOLVE_LIMIT));
    if (shortfall != 0)
      fail($sformatf("vector_shortfall %0d is not 0", shortfall));
  endtask

  // A run passes only if it compared at least one whole predictor set,
  // checked the launch edge and the reset levels, and received every
  // response that resp.hex does not mark as droppable.
  task automatic finish_run();
    close_epoch(1'b1);
    if (n_win > 0)
      report_figures();
    else if (test_name == "workload")
      fail("the workload case has no tagged windows in figures.hex");

    $display("summary: test %s seed %0d, %0d TX words, sets %0d of %0d received and %0d matched, %0d words compared",
             test_name, seed, tx_words, sets_received, n_sets, sets_matched, words_compared);
    $display("summary: responses %0d received, %0d matched, %0d dropped of %0d expected",
             resp_received, resp_matched, resp_dropped, n_resp);
    $display("summary: %0d launch edges, %0d reset samples, %0d known-output samples, %0d resets",
             launch_edges, reset_samples, known_samples, resets_applied);

    if (words_compared < SET_WORDS)
      fail("no whole predictor set was compared");
    if (launch_edges < SET_WORDS)
      fail($sformatf("only %0d TCLK-fall edges were checked", launch_edges));
    if (reset_samples == 0 || known_samples == 0)
      fail("reset levels or known outputs were never checked");
    if (resets_applied != reset_requests)
      fail($sformatf("%0d reset marks but %0d resets applied", reset_requests, resets_applied));

    if (errors == 0 && violations == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, %0d assertion failures", errors, violations);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin : run
    for (int w = 0; w < WIN_MAX; w++) begin
      window_hits[w]  = 0;
      window_reads[w] = 0;
    end
    load_case();

    period_ps = int'(period_ns * 1000.0);
    high_ps   = period_ps / 2;
    low_ps    = period_ps - high_ps;
    for (int lane = 0; lane < 3; lane++)
      phase_ps[lane] = phase_of(seed, lane);
    $display("run: test %s seed %0d, period %0d ps, lane phases %0d %0d %0d ps, %0d RX words, %0d sets, %0d responses",
             test_name, seed, period_ps, phase_ps[0], phase_ps[1], phase_ps[2], n_rx, n_sets, n_resp);

    // Synchronizer settling, late captures per 4096 changes
`ifdef NPA_SYNC_SETTLE
    npa_sync_settle::seed         = seed;
    npa_sync_settle::late_in_4096 = settle_late;
    $display("run: synchronizers settle late in %0d of 4096 changes", settle_late);
`else
    $display("run: synchronizers without settling model");
`endif

    fork
      run_aclk();
      run_rclk(0);
      run_rclk(1);
      run_rclk(2);
      watchdog();
    join_none

    repeat (rst_len) @(negedge aclk);
    rst_n        = 1'b1;
    receiving    = 1'b1;
    stream_start = 1'b1;

    fork
      apply_resets();
    join_none

    // A blocking join here does not build with line coverage in Verilator,
    // so the lanes count themselves done instead.
    fork
      drive_lane(0);
      drive_lane(1);
      drive_lane(2);
    join_none
    wait (lanes_done == 3);

    repeat (DRAIN_CYCLES) @(posedge aclk);
    finish_run();
  end

  // The run ends by itself after the tail of idle words, so the watchdog only
  // fires when a clock or a lane stops.
  task automatic watchdog();
    longint cycles;
    cycles = longint'(rst_len) + n_rx + TAIL_WORDS + 1000;
    void'($value$plusargs("watchdog_cycles=%d", cycles));
    #(ps(period_ps) * cycles);
    $display("BENCH FAIL: watchdog after %0d ACLK cycles", cycles);
    $error("watchdog: the run did not finish in %0d ACLK cycles", cycles);
    $finish;
  endtask

endmodule
