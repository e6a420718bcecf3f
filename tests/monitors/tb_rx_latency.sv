// ============================================================================
// tb_rx_latency.sv
// RX capture latency and the words around a lane reset
// ============================================================================

module rx_latency (
  input  logic             aclk,             // core clock
  input  logic             rst,              // core domain reset
  input  logic             stream_start,     // bench starts its lanes
  input  int               period_ps,        // clock period of every lane and aclk
  input  int               phase0_ps,        // lane 0 clock phase
  input  int               phasec_ps,        // lane C clock phase
  input  int               phase1_ps,        // lane 1 clock phase
  input  int               words_in_case,    // RX words of the case, idle words after
  input  logic [31:0]      rx0_data,         // lane 0 pins
  input  logic [9:0]       rxc_word,         // lane C pins, {pkt, valid, tbit}
  input  logic [31:0]      rx1_data,         // lane 1 pins
  input  logic [2:0]       lane_clk,         // lane clocks after the test mux
  input  logic [2:0]       write_word,       // FIFO write on the next lane edge
  input  logic [2:0][2:0]  write_slot,       // entry that the write goes to
  input  logic [2:0]       load,             // read side takes a word into its head
  input  logic [2:0]       flush,            // read side restarts from the write pointer
  input  logic [2:0][2:0]  read_slot,        // entry that a load takes
  input  logic [2:0]       lane_hold,        // read-side hold of the lane resets
  input  logic [1:0]       state,            // aligner state
  input  logic [1:0]       state_next,       // aligner next state
  input  logic             emit,             // aligner sends its heads this cycle
  input  logic [1:0]       st_kind,          // stream word kind, cycle p
  input  logic             lane_reset_write, // LANE_RESET write in this cycle
  input  logic [2:0]       lane_reset_bits   // its lane bits
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int          LANES       = 3;
  localparam int          LANE_C      = 1;
  localparam int          WORDS_MAX   = 1 << 19;
  localparam int          SHOW_MAX    = 20;
  localparam int          GAP_MAX     = 256;
  localparam logic [1:0]  SPARE       = 2'd1;
  localparam logic [1:0]  ALIGNED     = 2'd2;
  localparam logic [1:0]  KIND_NONE   = 2'd0;
  localparam logic [31:0] MARKER_WORD = 32'h5AC3_3CA5;

  string lane_name [LANES] = '{"lane0", "lanec", "lane1"};

  // ---------------------------------------------------------------------------
  // Bounds
  // ---------------------------------------------------------------------------
  int latency_min = -1;
  int latency_max = -1;
  int used_after  = -1;
  int marker_min  = -1;
  int marker_max  = -1;

  longint misses = 0;

  function automatic void miss(input string message);
    misses++;
    if (misses <= SHOW_MAX)
      $display("MISS %0.3f ns: %s", $realtime, message);
    else if (misses == SHOW_MAX + 1)
      $display("MISS further misses are counted but not shown");
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic int phase_of(input int lane);
    case (lane)
      0:       return phase0_ps;
      1:       return phasec_ps;
      default: return phase1_ps;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Figures
  // ---------------------------------------------------------------------------
  typedef struct {
    longint low;
    longint high;
    longint count;
  } range_t;

  function automatic void take(ref range_t range, input longint value);
    if (range.count == 0 || value < range.low)
      range.low = value;
    if (range.count == 0 || value > range.high)
      range.high = value;
    range.count++;
  endfunction

  range_t latency_cycles [LANES];
  range_t latency_ps     [LANES];
  range_t latest_cycles;
  range_t earliest_cycles;
  range_t latest_ps;
  range_t earliest_ps;
  range_t used_words;
  range_t first_used;
  range_t kept_after_edge;
  range_t flushed_after_edge;
  range_t clock_delay;

  int     used_markers    [GAP_MAX];
  int     ignored_markers [GAP_MAX];
  int     lane_resets     = 0;
  int     cut_short       = 0;

  // ---------------------------------------------------------------------------
  // Captures
  // ---------------------------------------------------------------------------
  // Word i of a lane is the one that the bench drives after the lane's first
  // edge from the start, and its capture edge is the lane's next rising edge
  // at the pin. The lane clock after the mux is timed back to that pin edge.
  longint start_ps = -1;
  longint capture_ps    [LANES][WORDS_MAX];
  int     captured_word [LANES] = '{-1, -1, -1};
  int     slot_word     [LANES][8];

  always @(posedge stream_start)
    start_ps = now_ps();

  // Past the case's words the bench drives zero
  function automatic logic [31:0] expected_pins(input int lane, input int word);
    logic [79:0] value;
    value = (word < words_in_case) ? tb_rx_latency.u_bench.rx_words[word] : 80'h0;
    case (lane)
      0:       return value[31:0];
      1:       return {22'd0, value[73:64]};
      default: return value[63:32];
    endcase
  endfunction

  function automatic logic [31:0] lane_pins(input int lane);
    case (lane)
      0:       return rx0_data;
      1:       return {22'd0, rxc_word};
      default: return rx1_data;
    endcase
  endfunction

  function automatic bit is_marker(input int word);
    logic [79:0] value;
    if (word < 0 || word >= words_in_case)
      return 1'b0;
    value = tb_rx_latency.u_bench.rx_words[word];
    return value[73:72] == 2'b11 && value[31:0] == MARKER_WORD && value[63:32] == MARKER_WORD;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always @(posedge lane_clk[lane]) begin
      longint edge_ps;
      longint pin_ps;
      longint edge_count;
      longint first_edge;
      int     word;

      edge_ps    = now_ps();
      edge_count = (edge_ps - phase_of(lane)) / period_ps;
      pin_ps     = phase_of(lane) + edge_count * period_ps;
      take(clock_delay, edge_ps - pin_ps);

      word = -1;
      if (start_ps >= 0) begin
        first_edge = (start_ps < phase_of(lane)) ? 0 : (start_ps - phase_of(lane)) / period_ps + 1;
        if (edge_count > first_edge && edge_count - first_edge - 1 < WORDS_MAX)
          word = int'(edge_count - first_edge - 1);
      end

      if (write_word[lane])
        slot_word[lane][write_slot[lane]] = captured_word[lane];
      captured_word[lane] = word;

      if (word >= 0) begin
        capture_ps[lane][word] = pin_ps;
        if (lane_pins(lane) !== expected_pins(lane, word))
          miss($sformatf("%s word %0d: pins %h, the bench drives %h", lane_name[lane], word,
                         lane_pins(lane), expected_pins(lane, word)));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read sides and stream
  // ---------------------------------------------------------------------------
  int     head_word   [LANES] = '{-1, -1, -1};
  int     stream_word [LANES] = '{-1, -1, -1};

  // Open lane reset, from the edge that samples the write to the next alignment
  bit     in_reset    = 1'b0;
  bit     hold_seen   = 1'b0;
  bit     stopped     = 1'b0;
  int     write_word_index;
  longint sample_ps;
  int     offset;
  int     words_after;
  int     last_after;
  int     first_kept  [LANES];

  function automatic bit same_word(input int words [LANES]);
    return words[0] == words[1] && words[1] == words[2];
  endfunction

  task automatic close_reset(input int marker);
    int threshold;
    int gap;
    // A marker at a lane's first kept word would be held there, so the last
    // of these over the lanes is the first marker that the block can use.
    threshold = -1;
    foreach (first_kept[lane]) begin
      if (first_kept[lane] < 0)
        miss($sformatf("%s took no word after the hold of the lane reset at word %0d",
                       lane_name[lane], write_word_index));
      else if (first_kept[lane] - write_word_index > threshold)
        threshold = first_kept[lane] - write_word_index;
    end
    gap = marker - write_word_index;

    take(used_words, words_after);
    if (words_after != last_after)
      miss($sformatf("lane reset at word %0d: %0d words used after it, the last at p+%0d",
                     write_word_index, words_after, last_after));
    if (words_after != used_after)
      miss($sformatf("lane reset at word %0d: %0d words used after it, bound %0d",
                     write_word_index, words_after, used_after));

    take(first_used, threshold);
    if (threshold < marker_min || threshold > marker_max)
      miss($sformatf("lane reset at word %0d: first word kept %0d words after it, bounds %0d to %0d",
                     write_word_index, threshold, marker_min, marker_max));

    // The marker that aligned must be the first one at or after the first
    // word that every lane kept.
    if (gap < threshold)
      miss($sformatf("lane reset at word %0d: marker %0d words after it aligned, though a lane dropped it",
                     write_word_index, gap));
    for (int word = write_word_index + 1; word < marker; word++)
      if (is_marker(word)) begin
        if (word - write_word_index >= threshold)
          miss($sformatf("lane reset at word %0d: marker %0d words after it kept on every lane but not used",
                         write_word_index, word - write_word_index));
        if (word - write_word_index < GAP_MAX)
          ignored_markers[word - write_word_index]++;
      end
    if (gap < GAP_MAX)
      used_markers[gap]++;

    foreach (first_kept[lane])
      if (first_kept[lane] > 0) begin
        take(kept_after_edge, capture_ps[lane][first_kept[lane]] - sample_ps);
        take(flushed_after_edge, capture_ps[lane][first_kept[lane] - 1] - sample_ps);
      end

    lane_resets++;
    in_reset = 1'b0;
  endtask

  always @(posedge aclk) begin
    longint edge_ps;
    int     loaded [LANES];
    edge_ps = now_ps();

    if (rst) begin
      if (in_reset)
        cut_short++;
      in_reset    = 1'b0;
      head_word   = '{-1, -1, -1};
      stream_word = '{-1, -1, -1};
    end else begin

      // Stream word of the cycle that ends here
      if (in_reset) begin
        offset++;
        if (|lane_hold)
          hold_seen = 1'b1;
        if (st_kind != KIND_NONE) begin
          if (stopped)
            miss($sformatf("lane reset at word %0d: word %0d used at p+%0d, after the stream stopped",
                           write_word_index, stream_word[LANE_C], offset));
          else begin
            words_after++;
            last_after = offset;
            if (stream_word[LANE_C] != write_word_index + offset)
              miss($sformatf("lane reset at word %0d: word %0d at p+%0d", write_word_index,
                             stream_word[LANE_C], offset));
          end
        end else
          stopped = 1'b1;
      end

      if (lane_reset_write && lane_reset_bits != 3'b000) begin
        if (in_reset)
          miss($sformatf("lane reset write at word %0d inside the lane reset at word %0d",
                         stream_word[LANE_C], write_word_index));
        in_reset         = 1'b1;
        hold_seen        = 1'b0;
        stopped          = 1'b0;
        write_word_index = stream_word[LANE_C];
        sample_ps        = edge_ps;
        offset           = 0;
        words_after      = 0;
        last_after       = 0;
        first_kept       = '{-1, -1, -1};
      end

      // Loads, and the first word that each lane keeps after the hold
      foreach (loaded[lane]) begin
        loaded[lane] = load[lane] ? slot_word[lane][read_slot[lane]] : head_word[lane];
        if (in_reset && hold_seen && load[lane] && !flush[lane] && first_kept[lane] < 0)
          first_kept[lane] = loaded[lane];
      end

      // Alignment on the held markers
      if (state == SPARE && state_next == ALIGNED) begin
        if (!same_word(head_word))
          miss($sformatf("aligned on words %0d %0d %0d", head_word[0], head_word[1], head_word[2]));
        if (in_reset)
          close_reset(head_word[LANE_C]);
      end

      // Words leaving the aligner, in stream position p from this edge on.
      // The latency in cycles counts the ACLK edges after the capture edge up
      // to the one that starts cycle p.
      if (emit) begin
        int     newest;
        int     oldest;
        longint newest_ps;
        longint oldest_ps;
        if (!same_word(head_word) || head_word[0] < 0)
          miss($sformatf("stream word from lane words %0d %0d %0d", head_word[0], head_word[1], head_word[2]));
        else begin
          newest    = -1;
          oldest    = -1;
          newest_ps = -1;
          oldest_ps = -1;
          foreach (head_word[lane]) begin
            longint delay;
            int     cycles;
            delay  = edge_ps - capture_ps[lane][head_word[lane]];
            cycles = int'((delay + period_ps - 1) / period_ps);
            take(latency_ps[lane], delay);
            take(latency_cycles[lane], cycles);
            if (cycles < latency_min || cycles > latency_max)
              miss($sformatf("%s word %0d: %0d cycles from its capture to its stream position, bounds %0d to %0d",
                             lane_name[lane], head_word[lane], cycles, latency_min, latency_max));
            if (newest < 0 || cycles < newest)
              newest = cycles;
            if (cycles > oldest)
              oldest = cycles;
            if (newest_ps < 0 || delay < newest_ps)
              newest_ps = delay;
            if (delay > oldest_ps)
              oldest_ps = delay;
          end
          take(latest_cycles, newest);
          take(earliest_cycles, oldest);
          take(latest_ps, newest_ps);
          take(earliest_ps, oldest_ps);
        end
        stream_word = head_word;
      end else
        stream_word = '{-1, -1, -1};

      head_word = loaded;
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("latency_min=%d", latency_min));
    void'($value$plusargs("latency_max=%d", latency_max));
    void'($value$plusargs("used_after=%d", used_after));
    void'($value$plusargs("marker_min=%d", marker_min));
    void'($value$plusargs("marker_max=%d", marker_max));
    foreach (used_markers[gap]) begin
      used_markers[gap]    = 0;
      ignored_markers[gap] = 0;
    end
    foreach (slot_word[lane, entry])
      slot_word[lane][entry] = -1;
  end

  function automatic string gap_list(input int counts [GAP_MAX]);
    string line;
    line = "";
    foreach (counts[gap])
      if (counts[gap] > 0)
        line = {line, $sformatf(" %0d (%0dx)", gap, counts[gap])};
    return (line == "") ? " none" : line;
  endfunction

  function automatic void figure(input string name, input range_t range);
    if (range.count > 0)
      $display("rx latency: figure %s %0d %0d", name, range.low, range.high);
  endfunction

  final begin
    bit bounded;
    bounded = latency_min >= 0 && latency_max >= 0 && used_after >= 0 && marker_min >= 0 && marker_max >= 0;
    if (!bounded)
      miss("bounds missing: +latency_min, +latency_max, +used_after, +marker_min and +marker_max are needed");
    if (latest_cycles.count == 0)
      miss("no word left the aligner");
    if (lane_resets == 0)
      miss("no lane reset was followed by an alignment");

    $display("rx latency: period %0d ps, lane phases %0d %0d %0d ps, aclk rises at %0d ps",
             period_ps, phase0_ps, phasec_ps, phase1_ps, period_ps - period_ps / 2);
    $display("rx latency: %0d stream words, %0d lane resets, %0d cut short by a block reset",
             latest_cycles.count, lane_resets, cut_short);
    foreach (latency_cycles[lane]) begin
      figure({"latency_", lane_name[lane]}, latency_cycles[lane]);
      figure({"latency_ps_", lane_name[lane]}, latency_ps[lane]);
    end
    figure("latency_latest", latest_cycles);
    figure("latency_earliest", earliest_cycles);
    figure("latency_ps_latest", latest_ps);
    figure("latency_ps_earliest", earliest_ps);
    figure("used_after_write", used_words);
    figure("first_used_marker", first_used);
    figure("kept_after_edge_ps", kept_after_edge);
    figure("flushed_after_edge_ps", flushed_after_edge);
    figure("lane_clock_delay_ps", clock_delay);
    $display("rx latency: markers used at%s words after the write", gap_list(used_markers));
    $display("rx latency: markers ignored at%s words after the write", gap_list(ignored_markers));

    if (misses == 0)
      $display("rx latency: PASS");
    else begin
      $error("rx latency: %0d misses", misses);
      $display("BENCH FAIL: rx latency");
    end
  end

endmodule

// ============================================================================
// Top with the locked bench and the monitor on its RX front end
// ============================================================================
module tb_rx_latency;

  timeunit 1ns;
  timeprecision 1ps;

  tb_kirtle_npa u_bench ();

  logic [2:0]      write_word;
  logic [2:0][2:0] write_slot;
  logic [2:0]      load;
  logic [2:0][2:0] read_slot;

  assign write_word[0] = u_bench.dut.u_rx_frontend.u_lane_0.write_word;
  assign write_word[1] = u_bench.dut.u_rx_frontend.u_lane_c.write_word;
  assign write_word[2] = u_bench.dut.u_rx_frontend.u_lane_1.write_word;
  assign write_slot[0] = u_bench.dut.u_rx_frontend.u_lane_0.wptr_bin[2:0];
  assign write_slot[1] = u_bench.dut.u_rx_frontend.u_lane_c.wptr_bin[2:0];
  assign write_slot[2] = u_bench.dut.u_rx_frontend.u_lane_1.wptr_bin[2:0];
  assign load[0]       = u_bench.dut.u_rx_frontend.u_align.g_read[0].load;
  assign load[1]       = u_bench.dut.u_rx_frontend.u_align.g_read[1].load;
  assign load[2]       = u_bench.dut.u_rx_frontend.u_align.g_read[2].load;
  assign read_slot[0]  = u_bench.dut.u_rx_frontend.u_align.g_read[0].rptr[2:0];
  assign read_slot[1]  = u_bench.dut.u_rx_frontend.u_align.g_read[1].rptr[2:0];
  assign read_slot[2]  = u_bench.dut.u_rx_frontend.u_align.g_read[2].rptr[2:0];

  rx_latency u_monitor (
    .aclk             (u_bench.dut.aclk),
    .rst              (u_bench.dut.rst_a),
    .stream_start     (u_bench.stream_start),
    .period_ps        (u_bench.period_ps),
    .phase0_ps        (u_bench.phase_ps[0]),
    .phasec_ps        (u_bench.phase_ps[1]),
    .phase1_ps        (u_bench.phase_ps[2]),
    .words_in_case    (u_bench.n_rx),
    .rx0_data         (u_bench.rx0_data),
    .rxc_word         ({u_bench.rxc_pkt, u_bench.rxc_valid, u_bench.rxc_tbit}),
    .rx1_data         (u_bench.rx1_data),
    .lane_clk         (u_bench.dut.u_rx_frontend.lane_clk),
    .write_word       (write_word),
    .write_slot       (write_slot),
    .load             (load),
    .flush            (u_bench.dut.u_rx_frontend.u_align.flush),
    .read_slot        (read_slot),
    .lane_hold        (u_bench.dut.u_rx_frontend.lane_hold),
    .state            (u_bench.dut.u_rx_frontend.u_align.state),
    .state_next       (u_bench.dut.u_rx_frontend.u_align.state_next),
    .emit             (u_bench.dut.u_rx_frontend.u_align.emit),
    .st_kind          (u_bench.dut.st_kind),
    .lane_reset_write (u_bench.dut.u_config.write_lane_reset),
    .lane_reset_bits  (u_bench.dut.u_config.data[2:0])
  );

endmodule
