// ============================================================================
// tb_four_state.sv
// Unknown values at the outputs after reset
// ============================================================================

module tb_four_state;

  timeunit 1ns;
  timeprecision 1ps;

  import npa_pkg::*;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  localparam int PERIOD_PS     = 909;
  localparam int RESET_CYCLES  = 16;
  localparam int ENTRY_CYCLES  = 3;
  localparam int QUIET_CYCLES  = 200;
  localparam int SETTLE_WORDS  = 700;
  localparam int TAIL_WORDS    = 700;
  localparam int WATCHDOG      = 8000;
  localparam int SET_WORDS     = 257;
  localparam int SHOW_MAX      = 20;

  // Lane phases against ACLK, in ps
  localparam int PHASE_LANE_0  = 137;
  localparam int PHASE_LANE_C  = 401;
  localparam int PHASE_LANE_1  = 733;

  localparam logic [15:0] FIRST_HEADER = {SET_HEADER_TAG, 12'h000};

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

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= SHOW_MAX)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  initial begin : aclk_source
    forever begin
      #(455ps) aclk = 1'b1;
      #(454ps) aclk = 1'b0;
    end
  end

  task automatic run_rclk(input int lane, input int phase_ps);
    #(phase_ps * 1ps);
    forever begin
      case (lane)
        0:       rclk0 = 1'b1;
        1:       rclkc = 1'b1;
        default: rclk1 = 1'b1;
      endcase
      #(454ps);
      case (lane)
        0:       rclk0 = 1'b0;
        1:       rclkc = 1'b0;
        default: rclk1 = 1'b0;
      endcase
      #(455ps);
    end
  endtask

  initial begin : rclk_sources
    fork
      run_rclk(0, PHASE_LANE_0);
      run_rclk(1, PHASE_LANE_C);
      run_rclk(2, PHASE_LANE_1);
    join_none
  end

  // ---------------------------------------------------------------------------
  // RX stream
  // ---------------------------------------------------------------------------
  // A word is {rxc_pkt, rxc_valid, rxc_tbit, rx1_data, rx0_data}, the same on
  // every lane, and each lane sends it on its own RCLK.
  typedef logic [73:0] rx_word_t;

  rx_word_t stream [$];
  bit       stream_start = 1'b0;

  function automatic rx_word_t idle_word();
    return {1'b0, 1'b0, 8'h00, 32'h0, 32'h0};
  endfunction

  function automatic rx_word_t marker_word();
    return {1'b1, 1'b1, 8'h00, MARKER_WORD, MARKER_WORD};
  endfunction

  function automatic rx_word_t sample_word(input logic [7:0] bits, input logic [31:0] reader1,
                                           input logic [31:0] reader0);
    return {1'b0, 1'b1, bits, reader1, reader0};
  endfunction

  function automatic rx_word_t packet_word(input logic [3:0] opcode, input logic [11:0] address,
                                           input logic [15:0] data);
    return {1'b1, 1'b0, 8'h00, 32'h0, opcode, address, data};
  endfunction

  function automatic void add_idle(input int count);
    for (int i = 0; i < count; i++)
      stream.push_back(idle_word());
  endfunction

  task automatic drive_lane(input int lane);
    rx_word_t word;
    wait (stream_start);
    for (int index = 0; ; index++) begin
      case (lane)
        0:       @(posedge rclk0);
        1:       @(posedge rclkc);
        default: @(posedge rclk1);
      endcase
      #((PERIOD_PS / 2) * 1ps);
      word = (index < stream.size()) ? stream[index] : idle_word();
      case (lane)
        0: rx0_data = word[31:0];
        1: begin
          rxc_tbit  = word[71:64];
          rxc_valid = word[72];
          rxc_pkt   = word[73];
        end
        default: rx1_data = word[63:32];
      endcase
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register reads
  // ---------------------------------------------------------------------------
  // Each read is followed by three idle words, which keeps to one read per
  // four ACLK cycles, so no read is dropped.
  typedef struct {
    logic [11:0] address;
    logic [15:0] value;
    bit          known_value;
  } read_t;

  read_t reads [$];

  function automatic void add_read(input logic [11:0] address, input logic [15:0] value = 16'h0,
                                   input bit known_value = 1'b0);
    read_t entry;
    entry.address     = address;
    entry.value       = value;
    entry.known_value = known_value;
    reads.push_back(entry);
    stream.push_back(packet_word(OP_READ, address, 16'h0));
    add_idle(3);
  endfunction

  // Every register at its reset value, and one unmapped address, before any
  // sample word
  function automatic void add_reset_reads();
    add_read(REG_ID,          ID_VALUE,               1'b1);
    add_read(REG_STATUS,      16'h0001,               1'b1);
    add_read(REG_LANE_RESET,  16'h0000,               1'b1);
    add_read(12'h003,         16'h0000,               1'b1);
    add_read(REG_WINDOW_LEN,  16'(WINDOW_LEN_RESET),  1'b1);
    add_read(REG_LAMBDA,      16'(LAMBDA_RESET),      1'b1);
    add_read(REG_STEP,        16'(STEP_RESET),        1'b1);
    add_read(REG_PHASE,       16'h0000,               1'b1);
    add_read(REG_DEFAULT_VAR, DEFAULT_VAR_RESET,      1'b1);
    for (int tap = 0; tap < 12; tap++)
      add_read(REG_TAP_BASE + 12'(tap), 16'h0000, 1'b1);
    for (int address = REG_WINDOW_COUNT; address <= REG_BAD_PKT_COUNT; address++)
      add_read(12'(address), 16'h0000, 1'b1);
    for (int counter = 0; counter < 32; counter++)
      add_read(REG_HIT_COUNT_BASE + 12'(counter), 16'h0000, 1'b1);
    add_read(REG_OVF_FLAGS0,  16'h0000,               1'b1);
    add_read(REG_OVF_FLAGS1,  16'h0000,               1'b1);
    add_read(REG_HIST_VALID,  16'h0000,               1'b1);
  endfunction

  // After the first sample word: the coefficient store and the counters
  // that it moves
  function automatic void add_traffic_reads();
    for (int address = 0; address < 16; address++)
      add_read(REG_COEF_BASE + 12'(address));
    add_read(REG_STATUS);
    add_read(REG_SET_COUNT);
    add_read(REG_DROP_COUNT);
    for (int counter = 0; counter < 32; counter++)
      add_read(REG_HIT_COUNT_BASE + 12'(counter));
  endfunction

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  // The outputs are judged from ENTRY_CYCLES into the reset, once the reset
  // synchronizer and the output flops have taken it.
  int cycle        = 0;
  int reset_checks = 0;
  int known_checks = 0;
  bit in_reset     = 1'b1;

  always @(posedge aclk)
    cycle <= cycle + 1;

  always @(negedge aclk) begin
    if (cycle >= ENTRY_CYCLES) begin
      known_checks++;
      if ($isunknown({tclk, tx_valid, tx_resp, scan_out}))
        fail($sformatf("unknown control output: tclk %b tx_valid %b tx_resp %b scan_out %b",
                       tclk, tx_valid, tx_resp, scan_out));
      if (in_reset) begin
        reset_checks++;
        if ({tclk, tx_valid, tx_resp} !== 3'b000)
          fail($sformatf("in reset: tclk %b tx_valid %b tx_resp %b, all must be 0",
                         tclk, tx_valid, tx_resp));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // TX receiver
  // ---------------------------------------------------------------------------
  int          valid_words   = 0;
  int          set_words     = 0;
  int          responses     = 0;
  bit          in_set        = 1'b0;
  bit          response_half = 1'b0;
  logic [15:0] response_head = 16'h0;

  task automatic take_response(input logic [15:0] head, input logic [15:0] data);
    read_t expected;
    responses++;
    if (reads.size() == 0) begin
      fail($sformatf("response %h %h without a read", head, data));
      return;
    end
    expected = reads.pop_front();
    if (head !== {OP_READ, expected.address})
      fail($sformatf("response head %h, expected %h", head, {OP_READ, expected.address}));
    else if ($isunknown(data))
      fail($sformatf("read of register %h returned %h", expected.address, data));
    else if (expected.known_value && data !== expected.value)
      fail($sformatf("register %h read %h, its reset value is %h", expected.address, data,
                     expected.value));
  endtask

  always @(posedge tclk) begin
    if (!in_reset && tx_valid === 1'b1) begin
      valid_words++;
      if ($isunknown(tx_data))
        fail($sformatf("valid TX word %h (tx_resp %b) has unknown bits", tx_data, tx_resp));
      if (tx_resp === 1'b1) begin
        if (response_half)
          take_response(response_head, tx_data);
        else
          response_head = tx_data;
        response_half = !response_half;
      end else begin
        if (!in_set && set_words == 0 && tx_data !== FIRST_HEADER)
          fail($sformatf("first set header %h, expected %h", tx_data, FIRST_HEADER));
        in_set = 1'b1;
        set_words++;
      end
    end else if (!in_reset) begin
      in_set = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  int reads_sent;

  initial begin : run
    fork
      drive_lane(0);
      drive_lane(1);
      drive_lane(2);
    join_none

    // Reset at its minimum length, from an unknown start
    repeat (RESET_CYCLES) @(negedge aclk);
    rst_n    = 1'b1;
    in_reset = 1'b0;

    // No traffic
    repeat (QUIET_CYCLES) @(negedge aclk);
    if (valid_words != 0)
      fail($sformatf("%0d TX words were sent with no traffic", valid_words));

    // Alignment, reset values, one sample word, then the coefficient store
    add_idle(4);
    stream.push_back(marker_word());
    add_idle(4);
    add_reset_reads();
    stream.push_back(idle_word());
    stream.push_back(sample_word(8'b1010_0110, 32'hF0_1C_E3_07, 32'h12_FE_40_C1));
    add_idle(SETTLE_WORDS);
    add_traffic_reads();
    add_idle(TAIL_WORDS);
    reads_sent = reads.size();
    $display("run: %0d RX words, %0d register reads", stream.size(), reads_sent);
    stream_start = 1'b1;

    wait (responses == reads_sent && set_words >= SET_WORDS && !in_set);
    repeat (8) @(negedge aclk);
    finish_run();
  end

  task automatic finish_run();
    $display("summary: %0d cycles, %0d known-output samples, %0d in reset", cycle, known_checks,
             reset_checks);
    $display("summary: %0d valid TX words, %0d set words, %0d responses of %0d reads",
             valid_words, set_words, responses, reads_sent);
    if (reset_checks < RESET_CYCLES - ENTRY_CYCLES - 1)
      fail($sformatf("only %0d output samples in reset", reset_checks));
    if (set_words != SET_WORDS)
      fail($sformatf("%0d set words, expected %0d", set_words, SET_WORDS));
    if (reads.size() != 0)
      fail($sformatf("%0d reads unanswered", reads.size()));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin : watchdog
    #(WATCHDOG * PERIOD_PS * 1ps);
    $display("summary: %0d set words, %0d responses of %0d reads", set_words, responses, reads_sent);
    $error("BENCH FAIL: watchdog after %0d ACLK cycles", WATCHDOG);
    $finish;
  end

endmodule
