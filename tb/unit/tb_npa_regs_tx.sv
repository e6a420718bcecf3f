// ============================================================================
// tb_npa_regs_tx.sv
// Register bank, response queue and TX framing testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_npa_regs_tx;

  import npa_pkg::*;

  localparam int SOLVER_BURST_MAX = 8;

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------
  logic aclk = 1'b0;
  logic rst_a = 1'b1;

  always #0.4545 aclk = ~aclk;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic [1:0]   st_kind = KIND_NONE;
  logic [31:0]  st_y0 = '0;

  logic         ev_underflow = 1'b0;
  logic         ev_overflow = 1'b0;
  logic         ev_marker_lost = 1'b0;
  logic         aligned = 1'b0;
  logic [2:0]   lane_rst_busy = '0;
  logic [119:0] taps = '0;
  logic [15:0]  window_count = '0;
  logic [15:0]  hits_salt = '0;
  logic [15:0]  ovf_flags0 = '0;
  logic [15:0]  ovf_flags1 = '0;
  logic         ev_drop = 1'b0;
  logic         ev_acc_ovf = 1'b0;
  logic [15:0]  hist_valid = '0;
  logic         ev_skip = 1'b0;
  logic         ev_pivot = 1'b0;
  logic [15:0]  solve_cycles = '0;

  logic [2:0]   lane_rst_req;
  logic         tap_wr;
  logic [3:0]   tap_wr_index;
  logic [9:0]   tap_wr_value;
  logic [14:0]  pend_window_len;
  logic [1:0]   pend_phase;
  logic [3:0]   pend_step;
  logic [2:0]   pend_lambda;
  logic [15:0]  default_var;
  logic         rd_region;
  logic [3:0]   rd_cond;
  logic [15:0]  rd_hits;
  logic         cr_req;
  logic [6:0]   cr_addr;
  logic         cr_grant;
  logic [63:0]  cr_rdata;
  logic         cr_rvalid;
  logic         resp_valid;
  logic [15:0]  resp_word0;
  logic [15:0]  resp_word1;
  logic         resp_pop;
  logic         ev_set_start;

  logic         stream_start = 1'b0;
  logic         active_set = 1'b0;
  logic         st_req;
  logic [6:0]   st_addr;
  logic [63:0]  st_rdata;
  logic         st_rvalid;
  logic         stream_busy;
  logic         tclk;
  logic [15:0]  tx_data;
  logic         tx_valid;
  logic         tx_resp;

  assign rd_hits = hits_salt ^ {11'd0, rd_region, rd_cond};

  npa_config u_config (
    .aclk            (aclk),
    .rst_a           (rst_a),
    .scan_en         (1'b0),
    .st_kind         (st_kind),
    .st_y0           (st_y0),
    .ev_underflow    (ev_underflow),
    .ev_overflow     (ev_overflow),
    .ev_marker_lost  (ev_marker_lost),
    .aligned         (aligned),
    .lane_rst_req    (lane_rst_req),
    .lane_rst_busy   (lane_rst_busy),
    .tap_wr          (tap_wr),
    .tap_wr_index    (tap_wr_index),
    .tap_wr_value    (tap_wr_value),
    .taps            (taps),
    .pend_window_len (pend_window_len),
    .pend_phase      (pend_phase),
    .pend_step       (pend_step),
    .pend_lambda     (pend_lambda),
    .default_var     (default_var),
    .window_count    (window_count),
    .rd_region       (rd_region),
    .rd_cond         (rd_cond),
    .rd_hits         (rd_hits),
    .ovf_flags0      (ovf_flags0),
    .ovf_flags1      (ovf_flags1),
    .ev_drop         (ev_drop),
    .ev_acc_ovf      (ev_acc_ovf),
    .hist_valid      (hist_valid),
    .ev_skip         (ev_skip),
    .ev_pivot        (ev_pivot),
    .solve_cycles    (solve_cycles),
    .cr_req          (cr_req),
    .cr_addr         (cr_addr),
    .cr_grant        (cr_grant),
    .cr_rdata        (cr_rdata),
    .cr_rvalid       (cr_rvalid),
    .resp_valid      (resp_valid),
    .resp_word0      (resp_word0),
    .resp_word1      (resp_word1),
    .resp_pop        (resp_pop),
    .ev_set_start    (ev_set_start)
  );

  npa_tx u_tx (
    .aclk         (aclk),
    .rst_a        (rst_a),
    .scan_en      (1'b0),
    .stream_start (stream_start),
    .active_set   (active_set),
    .st_req       (st_req),
    .st_addr      (st_addr),
    .st_rdata     (st_rdata),
    .st_rvalid    (st_rvalid),
    .stream_busy  (stream_busy),
    .resp_valid   (resp_valid),
    .resp_word0   (resp_word0),
    .resp_word1   (resp_word1),
    .resp_pop     (resp_pop),
    .ev_set_start (ev_set_start),
    .tclk         (tclk),
    .tx_data      (tx_data),
    .tx_valid     (tx_valid),
    .tx_resp      (tx_resp)
  );

  // ---------------------------------------------------------------------------
  // Common state
  // ---------------------------------------------------------------------------
  int cycle;
  int errors;
  int checks;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Coefficient store model
  // ---------------------------------------------------------------------------
  // The solver takes the port in bursts of up to eight cycles with a rest
  // between them, the stream comes next and register reads last. Read data
  // returns two cycles after the grant. The rest is one solver slot at the
  // allowed read rate and far shorter elsewhere.
  logic [63:0] coef_memory [128];
  int          solver_left;
  int          solver_chance;
  int          solver_rest;
  int          solver_rest_cycles;
  bit          stream_outstanding;
  logic [63:0] stream_pipe [2];
  logic [1:0]  stream_valid_pipe;
  logic [63:0] coef_pipe [2];
  logic [1:0]  coef_valid_pipe;
  logic        coef_grant_now;

  assign st_rdata  = stream_pipe[1];
  assign st_rvalid = stream_valid_pipe[1];
  assign cr_rdata  = coef_pipe[1];
  assign cr_rvalid = coef_valid_pipe[1];
  assign cr_grant  = coef_grant_now;

  always_comb begin
    coef_grant_now = 1'b0;
    if (!rst_a && solver_left == 0 && !(st_req && !stream_outstanding) && cr_req) begin
      coef_grant_now = 1'b1;
    end
  end

  always @(posedge aclk) begin
    if (rst_a) begin
      solver_left        <= 0;
      solver_rest        <= 0;
      stream_outstanding <= 1'b0;
      stream_valid_pipe  <= 2'b00;
      coef_valid_pipe    <= 2'b00;
    end else begin
      bit stream_grant;
      stream_grant = (solver_left == 0) && st_req && !stream_outstanding;

      if (solver_left > 0) begin
        solver_left <= solver_left - 1;
        solver_rest <= solver_rest_cycles;
      end else if (solver_rest > 0) begin
        solver_rest <= solver_rest - 1;
      end else if ($urandom_range(0, 99) < solver_chance) begin
        solver_left <= $urandom_range(1, SOLVER_BURST_MAX);
      end

      if (stream_grant) begin
        stream_outstanding <= 1'b1;
        if (st_addr[6] !== active_set) begin
          fail("stream address outside the active set");
        end
      end else if (st_rvalid) begin
        stream_outstanding <= 1'b0;
      end
      stream_pipe[0]    <= coef_memory[st_addr];
      stream_pipe[1]    <= stream_pipe[0];
      stream_valid_pipe <= {stream_valid_pipe[0], stream_grant};

      coef_pipe[0]    <= coef_memory[cr_addr];
      coef_pipe[1]    <= coef_pipe[0];
      coef_valid_pipe <= {coef_valid_pipe[0], coef_grant_now};
    end
  end

  // ---------------------------------------------------------------------------
  // Stream starts
  // ---------------------------------------------------------------------------
  int stream_wait;
  int sets_started_model;

  always @(posedge aclk) begin
    if (rst_a) begin
      stream_start <= 1'b0;
      active_set   <= 1'b0;
      stream_wait  <= $urandom_range(40, 160);
    end else begin
      stream_start <= 1'b0;
      if (stream_busy || stream_start) begin
        stream_wait <= $urandom_range(4, 300);
      end else if (stream_wait > 0) begin
        stream_wait <= stream_wait - 1;
      end else begin
        stream_start <= 1'b1;
        if (sets_started_model > 0) begin
          active_set <= ~active_set;
        end
        sets_started_model <= sets_started_model + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Live inputs and event pulses
  // ---------------------------------------------------------------------------
  int event_chance;

  always @(posedge aclk) begin
    aligned        <= $urandom_range(0, 1);
    lane_rst_busy  <= 3'($urandom);
    taps           <= {$urandom, $urandom, $urandom, $urandom};
    window_count   <= 16'($urandom);
    hits_salt      <= 16'($urandom);
    ovf_flags0     <= 16'($urandom);
    ovf_flags1     <= 16'($urandom);
    hist_valid     <= 16'($urandom);
    solve_cycles   <= 16'($urandom);
    ev_underflow   <= ($urandom_range(0, 99) < event_chance);
    ev_overflow    <= ($urandom_range(0, 99) < event_chance);
    ev_marker_lost <= ($urandom_range(0, 99) < event_chance);
    ev_drop        <= ($urandom_range(0, 99) < event_chance);
    ev_acc_ovf     <= ($urandom_range(0, 99) < event_chance);
    ev_skip        <= ($urandom_range(0, 99) < event_chance);
    ev_pivot       <= ($urandom_range(0, 99) < event_chance);
  end

  // ---------------------------------------------------------------------------
  // Register reference
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [11:0] address;
    logic [15:0] data;
    bit          any_data;
  } response_t;

  response_t expected [$];

  int          ref_window_len;
  int          ref_lambda;
  int          ref_step;
  int          ref_phase;
  logic [15:0] ref_default_var;
  logic [6:1]  ref_sticky;
  logic [15:0] ref_drop;
  logic [15:0] ref_skip;
  logic [15:0] ref_pivot;
  logic [15:0] ref_read_drop;
  logic [15:0] ref_set;
  logic [15:0] ref_bad;
  int          ref_occupancy;
  bit          read_before;
  logic [11:0] read_before_address;
  logic [2:0]  lane_expect;
  int          reads_sent;
  int          reads_dropped;
  int          window_drops;

  task automatic reference_reset();
    ref_window_len  = 4096;
    ref_lambda      = 3;
    ref_step        = 8;
    ref_phase       = 0;
    ref_default_var = 16'h0100;
    ref_sticky      = '0;
    ref_drop        = '0;
    ref_skip        = '0;
    ref_pivot       = '0;
    ref_read_drop   = '0;
    ref_set         = '0;
    ref_bad         = '0;
    ref_occupancy   = 0;
    read_before     = 1'b0;
    lane_expect     = 3'b000;
    expected.delete();
  endtask

  function automatic logic [15:0] register_value(input logic [11:0] address);
    if (address >= REG_HIT_COUNT_BASE && address < REG_HIT_COUNT_BASE + 32) begin
      return hits_salt ^ {11'd0, address[4:0]};
    end
    if (address >= REG_TAP_BASE && address < REG_TAP_BASE + 12) begin
      return 16'(signed'(taps[10*(address - REG_TAP_BASE) +: 10]));
    end
    if (address >= REG_COEF_BASE && address < REG_COEF_BASE + 12'h200) begin
      return coef_memory[address[8:2]][16*address[1:0] +: 16];
    end
    case (address)
      REG_ID:              return ID_VALUE;
      REG_STATUS:          return {9'd0, ref_sticky, aligned};
      REG_LANE_RESET:      return {13'd0, lane_rst_busy};
      REG_WINDOW_LEN:      return 16'(ref_window_len);
      REG_LAMBDA:          return 16'(ref_lambda);
      REG_STEP:            return 16'(ref_step);
      REG_PHASE:           return 16'(ref_phase);
      REG_DEFAULT_VAR:     return ref_default_var;
      REG_WINDOW_COUNT:    return window_count;
      REG_SOLVE_CYCLES:    return solve_cycles;
      REG_DROP_COUNT:      return ref_drop;
      REG_SKIP_COUNT:      return ref_skip;
      REG_PIVOT_COUNT:     return ref_pivot;
      REG_READ_DROP_COUNT: return ref_read_drop;
      REG_SET_COUNT:       return ref_set;
      REG_BAD_PKT_COUNT:   return ref_bad;
      REG_OVF_FLAGS0:      return ovf_flags0;
      REG_OVF_FLAGS1:      return ovf_flags1;
      REG_HIST_VALID:      return hist_valid;
      default:             return 16'h0000;
    endcase
  endfunction

  always @(posedge aclk) begin
    if (rst_a) begin
      reference_reset();
      cycle <= 0;
    end else begin
      logic [3:0]  opcode;
      logic [11:0] address;
      logic [15:0] data;
      bit          is_write;
      bit          tap_expect;
      bit          dropped_now;

      opcode   = st_y0[31:28];
      address  = st_y0[27:16];
      data     = st_y0[15:0];
      is_write = (st_kind == KIND_PACKET) && (opcode == OP_WRITE);

      // Outputs visible in this cycle
      checks++;
      tap_expect = is_write && address >= REG_TAP_BASE && address < REG_TAP_BASE + 12;
      if (tap_wr !== tap_expect) begin
        fail($sformatf("tap_wr %0d, expected %0d", tap_wr, tap_expect));
      end else if (tap_expect && (tap_wr_index !== 4'(address - REG_TAP_BASE) || tap_wr_value !== data[9:0])) begin
        fail("tap write index or value");
      end
      if (lane_rst_req !== lane_expect) begin
        fail($sformatf("lane_rst_req %b, expected %b", lane_rst_req, lane_expect));
      end
      if (pend_window_len !== 15'(ref_window_len) || pend_lambda !== 3'(ref_lambda) ||
          pend_step !== 4'(ref_step) || pend_phase !== 2'(ref_phase) || default_var !== ref_default_var) begin
        fail("pending register outputs");
      end

      // Read of the cycle before, sampled now
      dropped_now = 1'b0;
      if (read_before) begin
        response_t entry;
        reads_sent++;
        if (ref_occupancy == 4) begin
          reads_dropped++;
          window_drops++;
          ref_read_drop = ref_read_drop + 16'd1;
          dropped_now   = 1'b1;
        end else begin
          entry.address  = read_before_address;
          entry.data     = register_value(read_before_address);
          entry.any_data = 1'b0;
          expected.push_back(entry);
          ref_occupancy++;
        end
      end
      read_before         = (st_kind == KIND_PACKET) && (opcode == OP_READ);
      read_before_address = address;

      // Events of this cycle
      ref_drop  = ref_drop + 16'(ev_drop);
      ref_skip  = ref_skip + 16'(ev_skip);
      ref_pivot = ref_pivot + 16'(ev_pivot);
      ref_set   = ref_set + 16'(ev_set_start);
      if (st_kind == KIND_PACKET && opcode != OP_WRITE && opcode != OP_READ) begin
        ref_bad = ref_bad + 16'd1;
      end
      if (is_write && address == REG_STATUS) begin
        ref_sticky = ref_sticky & ~data[6:1];
      end
      ref_sticky = ref_sticky | {ev_acc_ovf, ev_pivot, dropped_now, ev_marker_lost, ev_overflow, ev_underflow};

      // Writes
      lane_expect = 3'b000;
      if (is_write) begin
        case (address)
          REG_WINDOW_LEN:  ref_window_len  = (data < 4096) ? 4096 : ((data > 16384) ? 16384 : int'(data));
          REG_LAMBDA:      ref_lambda      = int'(data[2:0]);
          REG_STEP:        ref_step        = int'(data[3:0]);
          REG_PHASE:       ref_phase       = int'(data[1:0]);
          REG_DEFAULT_VAR: ref_default_var = data;
          REG_LANE_RESET:  lane_expect     = data[2:0];
          default: ;
        endcase
      end

      if (resp_pop) begin
        ref_occupancy--;
      end

      cycle <= cycle + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Launch edge check
  // ---------------------------------------------------------------------------
  // Outputs may change only on the ACLK edge on which TCLK falls. Reset is
  // the one exception, and then TCLK, tx_valid and tx_resp must be low.
  int launch_changes;

  always @(posedge aclk) begin
    logic        tclk_before;
    logic [17:0] pins_before;
    logic        reset_before;
    tclk_before  = tclk;
    pins_before  = {tx_data, tx_valid, tx_resp};
    reset_before = rst_a;
    #0.2;
    if (reset_before) begin
      if (tclk !== 1'b0 || tx_valid !== 1'b0 || tx_resp !== 1'b0) begin
        fail("tclk, tx_valid or tx_resp not low in reset");
      end
    end else begin
      checks++;
      if (tclk !== ~tclk_before) begin
        fail("tclk did not toggle");
      end
      if ({tx_data, tx_valid, tx_resp} !== pins_before) begin
        launch_changes++;
        if (tclk_before !== 1'b1) begin
          fail("TX outputs changed on a TCLK rise edge");
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Detector model
  // ---------------------------------------------------------------------------
  bit          in_set;
  int          set_words;
  int          set_index;
  bit          set_set;
  bit          previous_valid;
  bit          resp_half;
  logic [15:0] resp_first;
  int          responses_seen;
  int          responses_in_set;
  int          sets_done;
  int          headers_after_response;
  bit          last_was_response;
  bit          response_before_idle;

  task automatic detector_reset();
    in_set            = 1'b0;
    set_words         = 0;
    previous_valid    = 1'b0;
    resp_half         = 1'b0;
    last_was_response    = 1'b0;
    response_before_idle = 1'b0;
  endtask

  always @(posedge tclk) begin
    checks++;
    if (in_set && !tx_valid) begin
      fail($sformatf("set interrupted after %0d words", set_words));
      in_set = 1'b0;
    end
    if (tx_valid && tx_resp) begin
      if (!resp_half) begin
        resp_first = tx_data;
        resp_half  = 1'b1;
      end else begin
        resp_half = 1'b0;
        responses_seen++;
        if (in_set) begin
          responses_in_set++;
        end
        if (expected.size() == 0) begin
          fail("response without a read");
        end else begin
          response_t entry;
          entry = expected.pop_front();
          if (resp_first !== {OP_READ, entry.address} || (!entry.any_data && tx_data !== entry.data)) begin
            fail($sformatf("response %h %h, expected %h %h", resp_first, tx_data, {OP_READ, entry.address}, entry.data));
          end
        end
      end
      last_was_response = 1'b1;
    end else if (tx_valid) begin
      if (resp_half) begin
        fail("response split by a stream word");
        resp_half = 1'b0;
      end
      if (!in_set) begin
        if (previous_valid) begin
          fail("header without an idle word before it");
        end
        if (tx_data !== {SET_HEADER_TAG, 12'(set_index)}) begin
          fail($sformatf("header %h, expected %h", tx_data, {SET_HEADER_TAG, 12'(set_index)}));
        end
        if (response_before_idle) begin
          headers_after_response++;
        end
        in_set    = 1'b1;
        set_words = 0;
        set_set   = active_set;
      end else begin
        logic [63:0] word;
        word = coef_memory[{set_set, 6'(set_words / 4)}];
        if (tx_data !== word[16*(set_words % 4) +: 16]) begin
          fail($sformatf("set word %0d is %h, expected %h", set_words, tx_data, word[16*(set_words % 4) +: 16]));
        end
        set_words++;
        if (set_words == 256) begin
          in_set = 1'b0;
          sets_done++;
          set_index++;
        end
      end
      last_was_response = 1'b0;
    end else begin
      if (resp_half) begin
        fail("response split by an idle word");
        resp_half = 1'b0;
      end
      response_before_idle = last_was_response;
      last_was_response    = 1'b0;
    end
    previous_valid = tx_valid;
  end

  // ---------------------------------------------------------------------------
  // Packet driver
  // ---------------------------------------------------------------------------
  // Stimulus changes 100 ps after the edge, as a flop output would. Driven
  // on the edge itself, it races the gated clocks in a zero-delay run.
  task automatic next_cycle();
    @(posedge aclk);
    #0.1;
  endtask

  task automatic send(input logic [1:0] kind, input logic [31:0] word);
    next_cycle();
    st_kind = kind;
    st_y0   = word;
  endtask

  task automatic gap(input int cycles);
    repeat (cycles) begin
      send(($urandom_range(0, 1) == 0) ? KIND_SAMPLE : KIND_IDLE, $urandom);
    end
  endtask

  function automatic logic [11:0] random_address();
    case ($urandom_range(0, 9))
      0: return REG_COEF_BASE + 12'($urandom_range(0, 511));
      1: return REG_HIT_COUNT_BASE + 12'($urandom_range(0, 31));
      2: return REG_TAP_BASE + 12'($urandom_range(0, 15));
      3: return 12'($urandom);
      default: return 12'($urandom_range(0, 12'h062));
    endcase
  endfunction

  task automatic random_write();
    logic [11:0] address;
    logic [15:0] data;
    address = 12'($urandom_range(0, 12'h01F));
    data    = 16'($urandom);
    if ($urandom_range(0, 3) == 0) begin
      address = REG_WINDOW_LEN;
      case ($urandom_range(0, 2))
        0: data = 16'($urandom_range(0, 4095));
        1: data = 16'($urandom_range(16385, 65535));
        default: data = 16'($urandom_range(4096, 16384));
      endcase
    end
    send(KIND_PACKET, {OP_WRITE, address, data});
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  initial begin
    #200000;
    $error("tb_npa_regs_tx: FAIL, timed out");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------------
  int drops_at_rate;

  initial begin
    errors                 = 0;
    checks                 = 0;
    reads_sent             = 0;
    reads_dropped          = 0;
    responses_seen         = 0;
    responses_in_set       = 0;
    sets_done              = 0;
    set_index              = 0;
    headers_after_response = 0;
    launch_changes         = 0;
    sets_started_model     = 0;
    solver_chance          = 4;
    solver_rest_cycles     = 24;
    event_chance           = 5;
    for (int i = 0; i < 128; i++) begin
      coef_memory[i] = {$urandom, $urandom};
    end
    detector_reset();
    reference_reset();

    repeat (8) next_cycle();
    rst_a = 1'b0;

    // A read in the first cycle out of reset
    next_cycle();
    st_kind = KIND_PACKET;
    st_y0   = {OP_READ, REG_ID, 16'h0000};
    gap(3);

    // Writes and read-back, reads at the rate that is never dropped beside
    // sets, one per eight cycles
    solver_rest_cycles = 240;
    window_drops = 0;
    repeat (600) begin
      case ($urandom_range(0, 3))
        0: random_write();
        default: send(KIND_PACKET, {OP_READ, random_address(), 16'($urandom)});
      endcase
      gap(7);
    end
    drops_at_rate = window_drops;
    solver_rest_cycles = 24;

    // Bursts above the rate
    window_drops = 0;
    repeat (40) begin
      repeat ($urandom_range(5, 12)) begin
        send(KIND_PACKET, {OP_READ, random_address(), 16'($urandom)});
      end
      gap($urandom_range(0, 40));
    end
    if (window_drops == 0) begin
      fail("bursts dropped no read");
    end

    // Random mix with unknown opcodes and status clears
    repeat (3000) begin
      case ($urandom_range(0, 9))
        0: send(KIND_PACKET, {4'($urandom_range(3, 15)), 12'($urandom), 16'($urandom)});
        1: send(KIND_PACKET, {OP_WRITE, REG_STATUS, 16'($urandom)});
        2: random_write();
        3: send(KIND_PACKET, {OP_WRITE, REG_LANE_RESET, 16'($urandom)});
        4, 5: send(KIND_PACKET, {OP_READ, random_address(), 16'($urandom)});
        default: gap($urandom_range(1, 6));
      endcase
    end

    // Status clears against events on the same edge
    event_chance = 25;
    repeat (300) begin
      send(KIND_PACKET, {OP_WRITE, REG_STATUS, 16'h007E});
      send(KIND_PACKET, {OP_READ, REG_STATUS, 16'h0000});
      gap(2);
    end
    event_chance = 5;

    // Every counter read at the allowed rate
    for (int a = 0; a <= 12'h062; a++) begin
      send(KIND_PACKET, {OP_READ, 12'(a), 16'h0000});
      gap(3);
    end

    // Reset in mid-traffic and a read in the first cycle after it
    wait (in_set && set_words > 40);
    next_cycle();
    rst_a   = 1'b1;
    st_kind = KIND_PACKET;
    st_y0   = {OP_READ, REG_ID, 16'h0000};
    repeat (16) next_cycle();
    detector_reset();
    set_index = 0;
    rst_a   = 1'b0;
    st_kind = KIND_PACKET;
    st_y0   = {OP_READ, REG_READ_DROP_COUNT, 16'h0000};
    gap(3);
    repeat (400) begin
      send(KIND_PACKET, {OP_READ, random_address(), 16'($urandom)});
      gap(3);
    end

    // Drain
    gap(400);
    wait (!in_set);
    repeat (40) @(posedge aclk);

    if (drops_at_rate != 0) begin
      fail($sformatf("%0d reads dropped at one per eight cycles", drops_at_rate));
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d responses never sent", expected.size()));
    end
    if (sets_done < 4 || responses_in_set == 0 || headers_after_response == 0) begin
      fail($sformatf("coverage: %0d sets, %0d responses in sets, %0d headers after responses",
                     sets_done, responses_in_set, headers_after_response));
    end
    $display("tb_npa_regs_tx: %0d checks, %0d reads, %0d dropped, %0d responses (%0d inside sets), %0d sets",
             checks, reads_sent, reads_dropped, responses_seen, responses_in_set, sets_done);
    if (errors != 0) begin
      $error("tb_npa_regs_tx: FAIL, %0d errors", errors);
    end else begin
      $display("tb_npa_regs_tx: PASS");
    end
    $finish;
  end

endmodule
