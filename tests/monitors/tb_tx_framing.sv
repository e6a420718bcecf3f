// ============================================================================
// tb_tx_framing.sv
// Idle TX word before every set header, and the set bounds
// ============================================================================

module tx_framing (
  input  logic        aclk,       // core clock
  input  logic        rst_n,      // block reset, active low
  input  logic        coef_write, // coefficient store write
  input  logic        tclk,       // forwarded TX clock
  input  logic [15:0] tx_data,    // TX word
  input  logic        tx_valid,   // TX word valid
  input  logic        tx_resp     // TX word belongs to a register response
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SET_WORDS = 257;
  localparam int SHOW_MAX  = 20;

  // Bounds of a later set, in ACLK cycles from the last coefficient write
  // of its solve to the launch of its header and of its last word
  // (Kirtle-NPA Interface, section 5)
  localparam int HEADER_BOUND    = 40;
  localparam int LAST_WORD_BOUND = 1608;

  // ---------------------------------------------------------------------------
  // Event classes
  // ---------------------------------------------------------------------------
  // A response near a header has a response word in one of the two words
  // before it. With the idle word in place that is the word before the idle
  // word (response_gap).
  typedef enum int {
    HEADER, FIRST_HEADER, LATER_HEADER, RESPONSE_NEAR, RESPONSE_GAP, LATER_RESET, CLASSES
  } event_t;

  string class_name [CLASSES] = '{
    "header", "first_header", "later_header", "response_near", "response_gap", "later_reset"
  };

  // Every run must show these. A case names the rest in +expect=NAME,NAME.
  event_t base_classes [1] = '{HEADER};

  longint counts [CLASSES];
  bit     expected [CLASSES];

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  typedef enum int {NO_WORD, IDLE_WORD, RESPONSE_WORD, SET_WORD, UNKNOWN_WORD} word_t;

  string word_name [5] = '{"no word", "an idle word", "a response word", "a set word", "an unknown word"};

  word_t       previous        = NO_WORD;
  word_t       earlier         = NO_WORD;
  logic [15:0] previous_data   = 16'h0;
  bit          in_set          = 1'b0;
  int          set_fill        = 0;
  int          epoch_sets      = 0;
  int          epoch           = 0;
  bit          released        = 1'b0;
  longint      words           = 0;
  longint      checks          = 0;
  longint      misses          = 0;
  longint      cycle           = 0;
  longint      last_write      = -1;
  longint      set_write       = -1;
  longint      header_worst    = -1;
  longint      last_word_worst = -1;

  function automatic void miss(input string message);
    misses++;
    if (misses <= SHOW_MAX)
      $display("MISS %0.3f ns, epoch %0d, TX word %0d: %s", $realtime, epoch, words, message);
    else if (misses == SHOW_MAX + 1)
      $display("MISS further misses are counted but not shown");
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // A set cut short by a reset is discarded, and the words before the reset
  // do not count for the first header after it.
  always @(negedge rst_n) begin
    if (released) begin
      counts[LATER_RESET]++;
      epoch++;
    end
    released   = 1'b0;
    in_set     = 1'b0;
    set_fill   = 0;
    epoch_sets = 0;
    previous   = NO_WORD;
    earlier    = NO_WORD;
  end

  always @(posedge rst_n)
    released = 1'b1;

  // ---------------------------------------------------------------------------
  // Coefficient writes
  // ---------------------------------------------------------------------------
  // The count runs ahead of the launch flops, which take their word in the
  // same time step, so a word seen on a rising tclk edge was launched on the
  // edge before, at cycle - 1.
  always @(posedge aclk) begin
    cycle++;
    if (coef_write === 1'b1)
      last_write = cycle;
  end

  // ---------------------------------------------------------------------------
  // TX words
  // ---------------------------------------------------------------------------
  // The detector samples each word on the rising edge of tclk. A word with
  // tx_valid high and tx_resp low outside a set is a header, and the 256
  // set words that follow it, responses aside, complete the set.
  always @(posedge tclk) begin
    word_t kind;
    if (rst_n === 1'b1) begin
      words++;

      if ($isunknown(tx_valid) || (tx_valid === 1'b1 && $isunknown(tx_resp))) begin
        kind = UNKNOWN_WORD;
        miss($sformatf("tx_valid %b, tx_resp %b", tx_valid, tx_resp));
      end else if (tx_valid === 1'b0) begin
        kind = IDLE_WORD;
        if (in_set)
          miss($sformatf("tx_valid fell inside a set after %0d words", set_fill));
        in_set = 1'b0;
      end else if (tx_resp === 1'b1) begin
        kind = RESPONSE_WORD;
      end else begin
        kind = SET_WORD;
        if (!in_set) begin
          checks++;
          counts[HEADER]++;
          counts[epoch_sets == 0 ? FIRST_HEADER : LATER_HEADER]++;
          if (previous == RESPONSE_WORD || earlier == RESPONSE_WORD)
            counts[RESPONSE_NEAR]++;
          if (previous == IDLE_WORD && earlier == RESPONSE_WORD)
            counts[RESPONSE_GAP]++;
          if (previous == NO_WORD)
            miss($sformatf("header %h is the first TX word after the reset", tx_data));
          else if (previous != IDLE_WORD)
            miss($sformatf("header %h follows %s %h, not an idle word", tx_data,
                           word_name[previous], previous_data));
          if (epoch_sets > 0) begin
            set_write = last_write;
            if (cycle - 1 - set_write > header_worst)
              header_worst = cycle - 1 - set_write;
            if (cycle - 1 - set_write > HEADER_BOUND)
              miss($sformatf("header %h launched %0d cycles after the last coefficient write, above %0d",
                             tx_data, cycle - 1 - set_write, HEADER_BOUND));
          end else begin
            set_write = -1;
          end
          in_set   = 1'b1;
          set_fill = 0;
          epoch_sets++;
        end
        set_fill++;
        if (set_fill == SET_WORDS) begin
          in_set = 1'b0;
          if (set_write >= 0) begin
            if (cycle - 1 - set_write > last_word_worst)
              last_word_worst = cycle - 1 - set_write;
            if (cycle - 1 - set_write > LAST_WORD_BOUND)
              miss($sformatf("last set word launched %0d cycles after the last coefficient write, above %0d",
                             cycle - 1 - set_write, LAST_WORD_BOUND));
          end
        end
      end

      earlier       = previous;
      previous      = kind;
      previous_data = tx_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  // The bench prints its own verdict and ends the run, so the monitor's comes
  // after it. A miss, no header or a missing event class fails the run.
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
    $display("tx framing: %0d TX words, %0d headers checked, %0d misses", words, checks, misses);
    $display("tx framing: later sets, worst header %0d and last word %0d cycles after the last coefficient write",
             header_worst, last_word_worst);
    $display("tx framing: events%s", line);
    if (misses == 0 && checks > 0 && missing == 0)
      $display("tx framing: PASS");
    else begin
      $error("tx framing: %0d misses, %0d headers checked, %0d event classes missing", misses, checks, missing);
      $display("BENCH FAIL: tx framing");
    end
  end

endmodule

// ============================================================================
// Top with the locked bench and the monitor on its DUT's ports
// ============================================================================
module tb_tx_framing;

  timeunit 1ns;
  timeprecision 1ps;

  tb_kirtle_npa u_bench ();

  tx_framing u_monitor (
    .aclk       (u_bench.dut.aclk),
    .rst_n      (u_bench.dut.rst_n),
    .coef_write (u_bench.dut.sv_req & u_bench.dut.sv_we),
    .tclk     (u_bench.dut.tclk),
    .tx_data  (u_bench.dut.tx_data),
    .tx_valid (u_bench.dut.tx_valid),
    .tx_resp  (u_bench.dut.tx_resp)
  );

endmodule
