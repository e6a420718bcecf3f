// ============================================================================
// tb_npa_rx_frontend.sv
// Self-checking testbench of the RX front end
// ============================================================================

`timescale 1ps/1ps

module tb_npa_rx_frontend;

  import npa_pkg::*;

  localparam int  T         = 909;
  localparam int  WORDS     = 8192;
  localparam int  LANES     = 3;
  localparam int  LANE_C    = 1;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_a;
  logic        scan_mode = 1'b0;
  logic [2:0]  rclk = 3'b000;
  logic [31:0] rx0_data;
  logic [7:0]  rxc_tbit;
  logic        rxc_valid;
  logic        rxc_pkt;
  logic [31:0] rx1_data;
  logic [2:0]  lane_rst_req = 3'b000;
  logic [2:0]  lane_rst_busy;
  logic [1:0]  st_kind;
  logic [31:0] st_y0;
  logic [31:0] st_y1;
  logic [7:0]  st_bits;
  logic        ev_underflow;
  logic        ev_overflow;
  logic        ev_marker_lost;
  logic        aligned;

  npa_reset_sync u_reset_sync_a (
    .clk      (aclk),
    .rst_n_in (rst_n),
    .rst_req  (1'b0),
    .rst      (rst_a)
  );

  npa_rx_frontend u_dut (
    .aclk           (aclk),
    .rst_n          (rst_n),
    .rst_a          (rst_a),
    .scan_mode      (scan_mode),
    .rclk0          (rclk[0]),
    .rx0_data       (rx0_data),
    .rclkc          (rclk[LANE_C]),
    .rxc_tbit       (rxc_tbit),
    .rxc_valid      (rxc_valid),
    .rxc_pkt        (rxc_pkt),
    .rclk1          (rclk[2]),
    .rx1_data       (rx1_data),
    .lane_rst_req   (lane_rst_req),
    .lane_rst_busy  (lane_rst_busy),
    .st_kind        (st_kind),
    .st_y0          (st_y0),
    .st_y1          (st_y1),
    .st_bits        (st_bits),
    .ev_underflow   (ev_underflow),
    .ev_overflow    (ev_overflow),
    .ev_marker_lost (ev_marker_lost),
    .aligned        (aligned)
  );

  initial begin
    forever begin
      #(T - T/2);
      aclk = 1'b1;
      #(T/2);
      aclk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Word stream
  // --------------------------------------------------------------------------
  // Control word is {pkt, valid, tbit}. Every lane carries word i in its own
  // i-th cycle.
  logic [9:0]  stream_ctl [WORDS];
  logic [31:0] stream_y0  [WORDS];
  logic [31:0] stream_y1  [WORDS];

  int          errors = 0;

  function automatic logic [31:0] random_word();
    logic [31:0] word;
    word = $urandom();
    if (word == MARKER_WORD) begin
      word = ~word;
    end
    return word;
  endfunction

  function automatic logic [9:0] random_control();
    int          pick;
    logic [7:0]  bits;
    pick = $urandom_range(99);
    bits = 8'($urandom());
    if (pick < 70) begin
      return {2'b01, bits};
    end else if (pick < 85) begin
      return {2'b00, bits};
    end else begin
      return {2'b10, bits};
    end
  endfunction

  function automatic logic is_control_marker(int index);
    return stream_ctl[index][9] & stream_ctl[index][8];
  endfunction

  function automatic logic is_good_marker(int index);
    return is_control_marker(index) && stream_y0[index] == MARKER_WORD && stream_y1[index] == MARKER_WORD;
  endfunction

  function automatic logic [1:0] kind_of(int index);
    case (stream_ctl[index][9:8])
      2'b01:   return KIND_SAMPLE;
      2'b10:   return KIND_PACKET;
      default: return KIND_IDLE;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Lane clocks and drivers
  // --------------------------------------------------------------------------
  int          phase        [LANES];
  int          driven_index [LANES];
  int          edge_index   [LANES];
  longint      edge_time    [LANES];
  int          skip_request [LANES];
  int          fast_request [LANES];

  task automatic drive_lane(input int lane);
    int index;
    index = driven_index[lane];
    case (lane)
      0:       rx0_data = stream_y0[index];
      LANE_C:  {rxc_pkt, rxc_valid, rxc_tbit} = stream_ctl[index];
      default: rx1_data = stream_y1[index];
    endcase
  endtask

  task automatic lane_rise(input int lane);
    rclk[lane]       = 1'b1;
    edge_index[lane] = driven_index[lane];
    edge_time[lane]  = $time;
  endtask

  task automatic lane_fall(input int lane);
    rclk[lane] = 1'b0;
    driven_index[lane] = driven_index[lane] + 1;
    drive_lane(lane);
  endtask

  // Delays of a variable length are built from 1 ps steps
  task automatic wait_ps(input int length);
    repeat (length) #1;
  endtask

  // One lane period with its word
  task automatic lane_period(input int lane, input int period);
    lane_rise(lane);
    wait_ps(period/2);
    lane_fall(lane);
    wait_ps(period - period/2);
  endtask

  // A slow step puts 7 edges into 8 ACLK periods, a fast step 8 into 7.
  // Each step moves a lane by one word and keeps its phase.
  task automatic run_lane_clock(input int lane);
    wait_ps(phase[lane]);
    forever begin
      if (skip_request[lane] > 0) begin
        for (int k = 0; k < 6; k++) begin
          lane_period(lane, 1039);
        end
        lane_period(lane, 8*T - 6*1039);
        skip_request[lane] = skip_request[lane] - 1;
      end else if (fast_request[lane] > 0) begin
        for (int k = 0; k < 7; k++) begin
          lane_period(lane, 795);
        end
        lane_period(lane, 7*T - 7*795);
        fast_request[lane] = fast_request[lane] - 1;
      end else begin
        lane_period(lane, T);
      end
    end
  endtask

  // Index of the first word that a lane captures strictly after time limit
  function automatic int lane_index_after(int lane, longint limit);
    return edge_index[lane] + int'((limit - edge_time[lane]) / longint'(T)) + 1;
  endfunction

  function automatic int index_after(longint limit);
    int result;
    result = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_index_after(lane, limit) > result) begin
        result = lane_index_after(lane, limit);
      end
    end
    return result;
  endfunction

  function automatic int newest_index();
    int result;
    result = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (driven_index[lane] > result) begin
        result = driven_index[lane];
      end
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------------
  localparam int FALL_NONE  = 0;
  localparam int FALL_LOST  = 1;
  localparam int FALL_UNDER = 2;
  localparam int FALL_OVER  = 3;
  localparam int FALL_RESET = 4;

  int          expected_markers [$];
  int          expected_fall = FALL_NONE;
  logic        reset_window = 1'b1;
  logic        was_aligned = 1'b0;
  int          next_index = 0;
  int          alignments = 0;
  int          count_underflow = 0;
  int          count_overflow = 0;
  int          count_lost = 0;
  int          count_markers_kept = 0;
  int          count_words = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $error("%0t: %s", $time, message);
  endtask

  always @(negedge aclk) begin
    if (st_kind !== KIND_NONE && aligned !== 1'b1 && !(was_aligned && !aligned)) begin
      fail($sformatf("word of kind %0d on the stream while not aligned", st_kind));
    end

    if (!reset_window) begin
      if (ev_underflow === 1'b1) count_underflow = count_underflow + 1;
      if (ev_overflow === 1'b1) count_overflow = count_overflow + 1;
      if (ev_marker_lost === 1'b1) count_lost = count_lost + 1;
      if ((ev_underflow | ev_overflow | ev_marker_lost) === 1'b1 && !(was_aligned && !aligned)) begin
        fail("event without the end of alignment");
      end
    end

    if (aligned === 1'b1 && !was_aligned) begin
      alignments = alignments + 1;
      if (expected_markers.size() == 0) begin
        fail("alignment that no marker was sent for");
        next_index = 0;
      end else begin
        next_index = expected_markers.pop_front();
        if (st_kind !== KIND_NONE) begin
          fail("marker cycle not consumed at alignment");
        end
        next_index = next_index + 1;
      end
    end else if (aligned === 1'b1) begin
      if (is_good_marker(next_index)) begin
        count_markers_kept = count_markers_kept + 1;
        if (st_kind !== KIND_NONE) begin
          fail($sformatf("marker %0d not consumed", next_index));
        end
      end else if (is_control_marker(next_index)) begin
        fail($sformatf("broken marker %0d passed while aligned", next_index));
      end else begin
        count_words = count_words + 1;
        if (st_kind !== kind_of(next_index) || st_y0 !== stream_y0[next_index] ||
            st_y1 !== stream_y1[next_index] || st_bits !== stream_ctl[next_index][7:0]) begin
          fail($sformatf("word %0d: kind %0d y0 %h y1 %h bits %h, expected kind %0d y0 %h y1 %h bits %h",
                         next_index, st_kind, st_y0, st_y1, st_bits, kind_of(next_index),
                         stream_y0[next_index], stream_y1[next_index], stream_ctl[next_index][7:0]));
        end
      end
      next_index = next_index + 1;
    end else if (was_aligned) begin
      case (expected_fall)
        FALL_LOST: begin
          if (ev_marker_lost !== 1'b1 || !is_control_marker(next_index) || is_good_marker(next_index)) begin
            fail($sformatf("alignment ended at word %0d, expected marker lost there", next_index));
          end
        end
        FALL_UNDER: begin
          if (ev_underflow !== 1'b1) fail("alignment ended without the expected underflow");
        end
        FALL_OVER: begin
          if (ev_overflow !== 1'b1) fail("alignment ended without the expected overflow");
        end
        FALL_RESET: begin
          if (!reset_window && (ev_underflow | ev_overflow | ev_marker_lost) !== 1'b0) begin
            fail("event at a lane reset");
          end
        end
        default: begin
          fail($sformatf("unexpected end of alignment at word %0d", next_index));
        end
      endcase
      expected_fall = FALL_NONE;
    end
    was_aligned = aligned === 1'b1;
  end

  // --------------------------------------------------------------------------
  // Scenario helpers
  // --------------------------------------------------------------------------
  task automatic cycles(input int count);
    repeat (count) @(posedge aclk);
  endtask

  task automatic place(input int index, input logic [9:0] ctl, input logic [31:0] y0, input logic [31:0] y1);
    if (index <= newest_index() + 1) begin
      $fatal(1, "word %0d placed after it was driven", index);
    end
    stream_ctl[index] = ctl;
    stream_y0[index]  = y0;
    stream_y1[index]  = y1;
  endtask

  task automatic place_marker(input int index);
    place(index, {2'b11, 8'($urandom())}, MARKER_WORD, MARKER_WORD);
  endtask

  // The expected marker goes in the queue before it can arrive
  task automatic align_on(input int index);
    place_marker(index);
    expected_markers.push_back(index);
  endtask

  task automatic wait_aligned(input string name, input int limit);
    int waited;
    waited = 0;
    while ((expected_markers.size() != 0 || aligned !== 1'b1) && waited < limit) begin
      @(posedge aclk);
      waited = waited + 1;
    end
    if (expected_markers.size() != 0 || aligned !== 1'b1) begin
      fail($sformatf("%s: no alignment within %0d cycles", name, limit));
      expected_markers.delete();
    end
  endtask

  task automatic wait_fall(input string name, input int limit);
    int waited;
    waited = 0;
    while (aligned === 1'b1 && waited < limit) begin
      @(posedge aclk);
      waited = waited + 1;
    end
    @(negedge aclk);
    if (aligned === 1'b1 || expected_fall != FALL_NONE) begin
      fail($sformatf("%s: alignment did not end as expected", name));
      expected_fall = FALL_NONE;
    end
  endtask

  function automatic logic clocks_regular();
    for (int lane = 0; lane < LANES; lane++) begin
      if (skip_request[lane] != 0 || fast_request[lane] != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic realign(input string name);
    int index;
    cycles(20);
    index = newest_index() + 8;
    align_on(index);
    wait_aligned(name, 60);
  endtask

  // Lane reset: the request is sampled at edge t. Words captured after
  // t + 21 cycles are used. A marker in the pulse is not, nor, with late set,
  // one captured between the end of the lane's own reset and t + 21 cycles.
  task automatic lane_reset_test(input int lane, input logic late);
    longint request_edge;
    int     early;
    int     first;
    int     late_index;
    int     words_before;
    words_before = count_words;
    @(posedge aclk);
    #1;
    lane_rst_req[lane] = 1'b1;
    expected_fall      = FALL_RESET;
    @(posedge aclk);
    request_edge = $time;
    #1;
    lane_rst_req[lane] = 1'b0;
    early = index_after(request_edge + 8*T);
    first = index_after(request_edge + 21*T);
    place_marker(early);
    if (late) begin
      late_index = index_after(request_edge + 19*T);
      place_marker(late_index);
      first = late_index + 16;
    end
    align_on(first);
    place(first + 1, {2'b10, 8'($urandom())}, random_word(), random_word());
    for (int cycle = 1; cycle <= 17; cycle++) begin
      @(negedge aclk);
      if (lane_rst_busy !== (cycle <= 16 ? 3'(1 << lane) : 3'b000)) begin
        fail($sformatf("lane %0d reset: busy %b in cycle %0d", lane, lane_rst_busy, cycle));
      end
      if (cycle == 2 && aligned === 1'b1) begin
        fail($sformatf("lane %0d reset: still aligned", lane));
      end
    end
    wait_aligned($sformatf("lane %0d reset", lane), 60);
    cycles(30);
    if (count_words - words_before < 20) begin
      fail($sformatf("lane %0d reset: stream did not resume", lane));
    end
  endtask

  // Block reset at its minimum length, released asynchronously at time r.
  // The first word captured after r + 2 cycles is used. With boundary set,
  // the marker is the last word before it and must not be used. With a lane
  // given, that lane's reset is requested 5 cycles earlier and cut short.
  task automatic block_reset_test(input int lane, input logic boundary);
    longint release_time;
    int     early;
    int     first;
    @(posedge aclk);
    if (lane >= 0) begin
      #1;
      lane_rst_req[lane] = 1'b1;
      expected_fall      = FALL_RESET;
      @(posedge aclk);
      #1;
      lane_rst_req[lane] = 1'b0;
      repeat (4) @(posedge aclk);
    end
    #300;
    reset_window  = 1'b1;
    expected_fall = FALL_RESET;
    rst_n         = 1'b0;
    release_time = $time + 16*T;
    early = index_after($time + 8*T);
    first = index_after(release_time + 2*T);
    place_marker(early);
    if (boundary) begin
      place_marker(first - 1);
      first = first + 16;
    end
    align_on(first);
    place(first + 1, {2'b10, 8'($urandom())}, random_word(), random_word());
    #(16*T);
    rst_n = 1'b1;
    cycles(4);
    reset_window = 1'b0;
    if (lane_rst_busy !== 3'b000) begin
      fail("lane reset survived the block reset");
    end
    wait_aligned("block reset", 60);
    expected_fall = FALL_NONE;
  endtask

  // --------------------------------------------------------------------------
  // Scenario
  // --------------------------------------------------------------------------
  initial begin
    int seed_phase;
    int index;
    int lane;

    for (int i = 0; i < WORDS; i++) begin
      stream_ctl[i] = random_control();
      stream_y0[i]  = random_word();
      stream_y1[i]  = random_word();
    end

    // Half of the lanes sit within 4 ps of an ACLK edge
    for (int l = 0; l < LANES; l++) begin
      seed_phase = $urandom_range(3);
      case (seed_phase)
        0:       phase[l] = $urandom_range(4, 1);
        1:       phase[l] = T - int'($urandom_range(4, 1));
        default: phase[l] = $urandom_range(T - 1, 1);
      endcase
      driven_index[l] = 0;
      edge_index[l]   = -1;
      edge_time[l]    = 0;
      skip_request[l] = 0;
      fast_request[l] = 0;
      drive_lane(l);
    end
    $display("lane phases (ps): lane 0 %0d, lane C %0d, lane 1 %0d", phase[0], phase[LANE_C], phase[2]);

    fork
      run_lane_clock(0);
      run_lane_clock(1);
      run_lane_clock(2);
    join_none

    // Power-up reset, then the first marker in the first cycle after it
    #(20*T);
    if ($isunknown({aligned, st_kind, ev_underflow, ev_overflow, ev_marker_lost, lane_rst_busy})) begin
      fail("control output unknown at the end of the power-up reset");
    end
    rst_n = 1'b1;
    align_on(index_after($time + 2*T));
    cycles(4);
    reset_window = 1'b0;
    wait_aligned("power-up", 60);

    // Markers in mid-stream keep alignment
    for (int k = 0; k < 4; k++) begin
      cycles($urandom_range(200, 30));
      place_marker(newest_index() + 6);
    end
    cycles(200);

    // A reader marker word without the control marker is data
    place(newest_index() + 6, {2'b01, 8'($urandom())}, MARKER_WORD, MARKER_WORD);
    cycles(30);

    // Broken markers
    for (int k = 0; k < 3; k++) begin
      index = newest_index() + 6;
      case (k)
        0:       place(index, {2'b11, 8'($urandom())}, MARKER_WORD, random_word());
        1:       place(index, {2'b11, 8'($urandom())}, random_word(), MARKER_WORD);
        default: place(index, {2'b11, 8'($urandom())}, random_word(), random_word());
      endcase
      expected_fall = FALL_LOST;
      wait_fall("marker lost", 40);
      realign("after marker lost");
      cycles(30);
    end

    // Lane resets in mid-traffic
    for (int l = 0; l < LANES; l++) begin
      lane_reset_test(l, 1'b0);
    end
    lane_reset_test($urandom_range(LANES - 1), 1'b1);

    // Block reset in mid-traffic, alone and during a lane reset
    cycles(20);
    block_reset_test(-1, 1'b0);
    cycles(40);
    block_reset_test(-1, 1'b1);
    cycles(40);
    block_reset_test($urandom_range(LANES - 1), 1'b0);
    cycles(40);

    // Underflow: a lane clock stops, later catches up
    lane = $urandom_range(LANES - 1);
    expected_fall = FALL_UNDER;
    skip_request[lane] = 7;
    wait_fall("underflow", 80);
    cycles(10);
    fast_request[lane] = 7;
    wait (clocks_regular());
    realign("after underflow");
    cycles(40);

    // Overflow: a lane clock runs fast, later falls back
    lane = $urandom_range(LANES - 1);
    expected_fall = FALL_OVER;
    fast_request[lane] = 7;
    wait_fall("overflow", 80);
    cycles(10);
    skip_request[lane] = 7;
    wait (clocks_regular());
    realign("after overflow");
    cycles(60);

    // Totals
    if (count_lost != 3) fail($sformatf("marker lost events %0d, expected 3", count_lost));
    if (count_underflow != 1) fail($sformatf("underflow events %0d, expected 1", count_underflow));
    if (count_overflow != 1) fail($sformatf("overflow events %0d, expected 1", count_overflow));
    if (alignments != 13) fail($sformatf("alignments %0d, expected 13", alignments));
    if (count_markers_kept != 4) fail($sformatf("markers kept %0d, expected 4", count_markers_kept));
    $display("words checked %0d, alignments %0d, markers kept %0d, lost %0d, underflow %0d, overflow %0d",
             count_words, alignments, count_markers_kept, count_lost, count_underflow, count_overflow);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #(20_000*T);
    $fatal(1, "FAIL: timeout");
  end

endmodule
