// ============================================================================
// tb_scan_shift.sv
// Shift a pattern through every scan chain
// ============================================================================

// The bench is compiled only with the chain taps that the scan-shift rule
// writes (SCAN_CHAIN_TAPS), because other runs compile every file in tb/.
`ifdef SCAN_CHAIN_TAPS

module tb_scan_shift;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PERIOD_PS = 5000;
  localparam int SHOW_MAX  = 20;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic        aclk      = 1'b0;
  logic        rst_n     = 1'b1;
  logic        scan_mode = 1'b1;
  logic        scan_en   = 1'b1;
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

  // Chain lengths and the QN of every flop, from the chain list
  `include `SCAN_CHAIN_TAPS

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= SHOW_MAX)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Shift clock
  // ---------------------------------------------------------------------------
  initial begin : aclk_source
    forever begin
      #(PERIOD_PS / 2 * 1ps) aclk = 1'b1;
      #(PERIOD_PS / 2 * 1ps) aclk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------
  // Every chain gets its own random bits, so a swapped or merged chain shows.
  // The bit that enters before clock e is pattern[chain][e - 1]. Each stage
  // inverts, so after clock e the flop at position k holds that entry at
  // e - k inverted k times, and scan_out the entry at e - length inverted
  // length times.
  int unsigned seed = 1;
  int          longest;
  int          shift_cycles;
  bit          pattern      [CHAIN_COUNT][];
  int          first_known  [CHAIN_COUNT];
  int          bit_errors   [CHAIN_COUNT];

  function automatic logic expected_bit(input int chain, input int clocks, input int depth);
    return pattern[chain][clocks - depth] ^ depth[0];
  endfunction

  // ---------------------------------------------------------------------------
  // Checks at scan_out
  // ---------------------------------------------------------------------------
  // Flops start unknown, so the first known bit at scan_out gives the chain
  // length directly.
  task automatic check_outputs(input int clocks);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic observed;
      observed = scan_out[chain];
      if (first_known[chain] < 0 && !$isunknown(observed))
        first_known[chain] = clocks;
      if (clocks >= CHAIN_LENGTH[chain] && observed !== expected_bit(chain, clocks, CHAIN_LENGTH[chain])) begin
        bit_errors[chain]++;
        if (bit_errors[chain] <= 3)
          fail($sformatf("chain %0d after %0d clocks: scan_out %b, expected %b", chain, clocks,
                         observed, expected_bit(chain, clocks, CHAIN_LENGTH[chain])));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Checks at every flop
  // ---------------------------------------------------------------------------
  task automatic check_flops(input int clocks);
    int flop;
    int flop_errors;
    flop        = 0;
    flop_errors = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int position = 1; position <= CHAIN_LENGTH[chain]; position++) begin
        if (flop_qn[flop] !== expected_bit(chain, clocks, position)) begin
          flop_errors++;
          if (flop_errors <= 5)
            fail($sformatf("chain %0d position %0d: QN %b, expected %b", chain, position,
                           flop_qn[flop], expected_bit(chain, clocks, position)));
        end
        flop++;
      end
    end
    if (flop_errors > 0)
      fail($sformatf("%0d of %0d flops hold the wrong bit", flop_errors, FLOP_COUNT));
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin : run
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    longest = 0;
    foreach (CHAIN_LENGTH[chain])
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
    shift_cycles = 2 * longest + 16;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      pattern[chain] = new[shift_cycles];
      for (int index = 0; index < shift_cycles; index++)
        pattern[chain][index] = 1'($urandom);
      first_known[chain] = -1;
      bit_errors[chain]  = 0;
    end
    $display("run: %0d chains, %0d flops, longest %0d, %0d shift clocks at %0d ps",
             CHAIN_COUNT, FLOP_COUNT, longest, shift_cycles, PERIOD_PS);

    // Inputs change on the falling edge, outputs are read before it
    for (int clocks = 1; clocks <= shift_cycles; clocks++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        scan_in[chain] = pattern[chain][clocks - 1];
      @(posedge aclk);
      @(negedge aclk);
      check_outputs(clocks);
    end
    check_flops(shift_cycles);

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("chain %0d: length %0d in the list, first known bit after %0d clocks, %0d bit errors",
               chain, CHAIN_LENGTH[chain], first_known[chain], bit_errors[chain]);
      if (first_known[chain] != CHAIN_LENGTH[chain])
        fail($sformatf("chain %0d: the first known bit left after %0d clocks, the list gives %0d flops",
                       chain, first_known[chain], CHAIN_LENGTH[chain]));
      if (bit_errors[chain] > 3)
        fail($sformatf("chain %0d: %0d wrong bits at scan_out in all", chain, bit_errors[chain]));
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

`endif
