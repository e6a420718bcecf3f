// ============================================================================
// tb_tx_framing.sv
// Idle TX word before every predictor-set header
// ============================================================================

module tx_framing (
  input  logic        rst_n,     // block reset, active low
  input  logic        tclk,      // forwarded TX clock
  input  logic [15:0] tx_data,   // TX word
  input  logic        tx_valid,  // TX word valid
  input  logic        tx_resp    // TX word belongs to a register response
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SET_WORDS = 257;
  localparam int SHOW_MAX  = 20;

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

  word_t       previous       = NO_WORD;
  word_t       earlier        = NO_WORD;
  logic [15:0] previous_data  = 16'h0;
  bit          in_set         = 1'b0;
  int          set_fill       = 0;
  int          epoch_sets     = 0;
  int          epoch          = 0;
  bit          released       = 1'b0;
  longint      words          = 0;
  longint      checks         = 0;
  longint      misses         = 0;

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
          in_set   = 1'b1;
          set_fill = 0;
          epoch_sets++;
        end
        set_fill++;
        if (set_fill == SET_WORDS)
          in_set = 1'b0;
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
    .rst_n    (u_bench.dut.rst_n),
    .tclk     (u_bench.dut.tclk),
    .tx_data  (u_bench.dut.tx_data),
    .tx_valid (u_bench.dut.tx_valid),
    .tx_resp  (u_bench.dut.tx_resp)
  );

endmodule
