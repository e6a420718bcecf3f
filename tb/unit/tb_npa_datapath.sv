// ============================================================================
// tb_npa_datapath.sv
// Noise, correlator and window control testbench
// ============================================================================

`timescale 1ns / 1ps

module tb_npa_datapath;

  import npa_pkg::*;

  localparam int WINDOWS    = 24;
  localparam int LEAD_WORDS = 40;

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
  logic [31:0]  st_y1 = '0;
  logic [7:0]   st_bits = '0;
  logic         side_wr = 1'b0;
  logic [3:0]   side_index = '0;
  logic [9:0]   side_value = '0;

  logic         cfg_tap_wr;
  logic [3:0]   cfg_tap_index;
  logic [9:0]   cfg_tap_value;
  logic         tap_wr;
  logic [3:0]   tap_wr_index;
  logic [9:0]   tap_wr_value;
  logic [119:0] taps;
  logic [14:0]  pend_window_len;
  logic [1:0]   pend_phase;
  logic [3:0]   pend_step;
  logic [2:0]   pend_lambda;
  logic [15:0]  default_var;
  logic [1:0]   word_phase;
  logic         word_last;
  logic         first_sample;
  logic         win_close;
  logic [3:0]   close_step;
  logic [2:0]   close_lambda;
  logic         close_region;
  logic [15:0]  window_count;
  logic [1:0]   nz_kind;
  logic [1:0]   nz_phase;
  logic         nz_last;
  logic [27:0]  nz_n0;
  logic [27:0]  nz_n1;
  logic [5:0]   nz_a0;
  logic [5:0]   nz_a1;
  logic         resp_valid;
  logic [15:0]  resp_word0;
  logic [15:0]  resp_word1;
  logic         resp_pop;
  logic [2:0]   lane_rst_req;
  logic         rd_region;
  logic [3:0]   rd_cond;
  logic         cr_req;
  logic [6:0]   cr_addr;

  // A write from the bench lands on a sample word, which no packet can do.
  assign tap_wr       = cfg_tap_wr | side_wr;
  assign tap_wr_index = side_wr ? side_index : cfg_tap_index;
  assign tap_wr_value = side_wr ? side_value : cfg_tap_value;

  npa_config u_config (
    .aclk            (aclk),
    .rst_a           (rst_a),
    .scan_en         (1'b0),
    .st_kind         (st_kind),
    .st_y0           (st_y0),
    .ev_underflow    (1'b0),
    .ev_overflow     (1'b0),
    .ev_marker_lost  (1'b0),
    .aligned         (1'b1),
    .lane_rst_req    (lane_rst_req),
    .lane_rst_busy   (3'b000),
    .tap_wr          (cfg_tap_wr),
    .tap_wr_index    (cfg_tap_index),
    .tap_wr_value    (cfg_tap_value),
    .taps            (taps),
    .pend_window_len (pend_window_len),
    .pend_phase      (pend_phase),
    .pend_step       (pend_step),
    .pend_lambda     (pend_lambda),
    .default_var     (default_var),
    .window_count    (window_count),
    .rd_region       (rd_region),
    .rd_cond         (rd_cond),
    .rd_hits         (16'h0000),
    .ovf_flags0      (16'h0000),
    .ovf_flags1      (16'h0000),
    .ev_drop         (1'b0),
    .ev_acc_ovf      (1'b0),
    .hist_valid      (16'h0000),
    .ev_skip         (1'b0),
    .ev_pivot        (1'b0),
    .solve_cycles    (16'h0000),
    .cr_req          (cr_req),
    .cr_addr         (cr_addr),
    .cr_grant        (1'b0),
    .cr_rdata        (64'h0),
    .cr_rvalid       (1'b0),
    .resp_valid      (resp_valid),
    .resp_word0      (resp_word0),
    .resp_word1      (resp_word1),
    .resp_pop        (resp_pop),
    .ev_set_start    (1'b0)
  );

  assign resp_pop = resp_valid;

  npa_window_ctrl u_window (
    .aclk            (aclk),
    .rst_a           (rst_a),
    .st_kind         (st_kind),
    .pend_window_len (pend_window_len),
    .pend_phase      (pend_phase),
    .pend_step       (pend_step),
    .pend_lambda     (pend_lambda),
    .word_phase      (word_phase),
    .word_last       (word_last),
    .first_sample    (first_sample),
    .win_close       (win_close),
    .close_step      (close_step),
    .close_lambda    (close_lambda),
    .close_region    (close_region),
    .window_count    (window_count)
  );

  npa_noise_gen u_noise (
    .aclk       (aclk),
    .rst_a      (rst_a),
    .st_kind    (st_kind),
    .st_y0      (st_y0),
    .st_y1      (st_y1),
    .st_bits    (st_bits),
    .word_phase (word_phase),
    .word_last  (word_last),
    .taps       (taps),
    .nz_kind    (nz_kind),
    .nz_phase   (nz_phase),
    .nz_last    (nz_last),
    .nz_n0      (nz_n0),
    .nz_n1      (nz_n1),
    .nz_a0      (nz_a0),
    .nz_a1      (nz_a1)
  );

  npa_target_adapt u_target (
    .aclk         (aclk),
    .rst_a        (rst_a),
    .nz_kind      (nz_kind),
    .nz_last      (nz_last),
    .nz_n0        (nz_n0),
    .nz_n1        (nz_n1),
    .nz_a0        (nz_a0),
    .nz_a1        (nz_a1),
    .tap_wr       (tap_wr),
    .tap_wr_index (tap_wr_index),
    .tap_wr_value (tap_wr_value),
    .win_close    (win_close),
    .close_step   (close_step),
    .taps         (taps)
  );

  // ---------------------------------------------------------------------------
  // Reference helpers
  // ---------------------------------------------------------------------------
  function automatic int sat(input longint value, input int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low  = -(64'sd1 <<< (bits - 1));
    if (value > high) begin
      return int'(high);
    end
    if (value < low) begin
      return int'(low);
    end
    return int'(value);
  endfunction

  function automatic int sample_of(input logic [31:0] word, input int k);
    return int'(signed'(word[8*k +: 8]));
  endfunction

  // ---------------------------------------------------------------------------
  // Reference state
  // ---------------------------------------------------------------------------
  int   ref_tap [12];
  int   ref_corr [12];
  int   snap_corr [12];
  int   first_product [12];
  int   snap_first [12];
  bit   cancel [12];
  int   cancel_offset [12];
  bit   written_in_window [12];
  logic [1:0] ref_history0;
  logic [1:0] ref_history1;

  int   ref_pend_len;
  int   ref_pend_phase;
  int   ref_pend_step;
  int   ref_pend_lambda;
  int   ref_phase;
  int   ref_step;
  int   ref_lambda;
  int   ref_region;
  int   ref_left;
  int   ref_windows;
  bit   ref_sample_seen;
  int   first_sample_cycle;
  int   first_sample_pulses;

  int   close_at;
  int   close_last;
  int   close_step_ref;
  int   close_lambda_ref;
  int   close_region_ref;

  typedef struct {
    logic [1:0]  kind;
    logic [1:0]  phase;
    logic        last;
    logic [27:0] n0;
    logic [27:0] n1;
    logic [5:0]  a0;
    logic [5:0]  a1;
  } noise_t;

  noise_t expect_noise [int];

  int cycle;
  int errors;
  int checks;
  int saturated_high;
  int saturated_low;
  int packet_between;
  int cancelled_visible [5];
  int updated_over_write;
  int restart_visible;
  int closes_seen;

  // Half of the tap values are small, so that most noise stays in range.
  function automatic logic [9:0] random_tap();
    if ($urandom_range(0, 1) == 0) begin
      return 10'($signed($urandom_range(0, 64)) - 32);
    end
    return 10'($urandom);
  endfunction

  // Random samples saturate the noise. In a tracking window the samples
  // follow a fixed target plus a little noise, so the taps converge and the
  // updates stay in range.
  bit  tracking;
  int  target [12];

  function automatic logic [31:0] tracking_samples(input int r, input logic [7:0] bits,
                                                   input logic [1:0] history0, input logic [1:0] history1);
    logic [31:0] word;
    logic [5:0]  a0;
    logic [5:0]  a1;
    a0 = {bits[3:0], history0};
    a1 = {bits[7:4], history1};
    for (int k = 0; k < 4; k++) begin
      int sum;
      sum = 0;
      for (int t = 0; t < 2; t++) begin
        for (int j = 0; j < 3; j++) begin
          logic bit_value;
          bit_value = (t == 0) ? a0[k - j + 2] : a1[k - j + 2];
          sum += bit_value ? target[6*r + 3*t + j] : -target[6*r + 3*t + j];
        end
      end
      word[8*k +: 8] = 8'(sat(longint'(sum / 4 + $signed($urandom_range(0, 6)) - 3), 8));
    end
    return word;
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus state
  // ---------------------------------------------------------------------------
  int  late_slots;
  int  directed_left;
  bit  directed_pulse_done;
  bit  last_is_next;
  int  previous_kind;

  // Noise and products of one word, with the reference taps of its cycle
  task automatic word_noise(input logic [31:0] y0, input logic [31:0] y1,
                            input logic [5:0] a0, input logic [5:0] a1,
                            output logic [27:0] n0, output logic [27:0] n1,
                            output int product [12]);
    int noise [2][4];
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 4; k++) begin
        int sum;
        int error;
        sum = 0;
        for (int t = 0; t < 2; t++) begin
          for (int j = 0; j < 3; j++) begin
            logic bit_value;
            bit_value = (t == 0) ? a0[k - j + 2] : a1[k - j + 2];
            sum += bit_value ? ref_tap[6*r + 3*t + j] : -ref_tap[6*r + 3*t + j];
          end
        end
        error = 4 * sample_of((r == 0) ? y0 : y1, k) - sum;
        noise[r][k] = sat(longint'(error >>> 2), 7);
        if (noise[r][k] == 63 && (error >>> 2) > 63) begin
          saturated_high++;
        end
        if (noise[r][k] == -64 && (error >>> 2) < -64) begin
          saturated_low++;
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      n0[7*k +: 7] = 7'(noise[0][k]);
      n1[7*k +: 7] = 7'(noise[1][k]);
    end
    for (int r = 0; r < 2; r++) begin
      for (int t = 0; t < 2; t++) begin
        for (int j = 0; j < 3; j++) begin
          int sum;
          sum = 0;
          for (int k = 0; k < 4; k++) begin
            logic bit_value;
            bit_value = (t == 0) ? a0[k - j + 2] : a1[k - j + 2];
            sum += bit_value ? noise[r][k] : -noise[r][k];
          end
          product[6*r + 3*t + j] = sum;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Checks, reference step and next word, once per cycle
  // ---------------------------------------------------------------------------
  always @(posedge aclk) begin
    if (rst_a) begin
      cycle <= 0;
    end else begin
      logic [1:0]  kind;
      logic [5:0]  a0;
      logic [5:0]  a1;
      logic [27:0] n0;
      logic [27:0] n1;
      int          product [12];
      noise_t      entry;
      bit          is_last;
      bit          written [12];
      int          write_value [12];
      logic [3:0]  opcode;
      logic [11:0] address;
      logic [15:0] data;

      // Taps visible in this cycle
      for (int i = 0; i < 12; i++) begin
        checks++;
        if (int'(signed'(taps[10*i +: 10])) != ref_tap[i]) begin
          fail($sformatf("tap %0d is %0d, expected %0d", i, int'(signed'(taps[10*i +: 10])), ref_tap[i]));
        end
      end

      // Noise of the word two cycles back
      if (expect_noise.exists(cycle)) begin
        entry = expect_noise[cycle];
        expect_noise.delete(cycle);
        checks++;
        if (nz_kind !== entry.kind || nz_last !== entry.last) begin
          fail($sformatf("kind/last %0d/%0d, expected %0d/%0d", nz_kind, nz_last, entry.kind, entry.last));
        end
        if (entry.kind == KIND_SAMPLE && nz_phase !== entry.phase) begin
          fail($sformatf("phase %0d, expected %0d", nz_phase, entry.phase));
        end
        if (entry.kind == KIND_SAMPLE || entry.kind == KIND_IDLE) begin
          if (nz_n0 !== entry.n0 || nz_n1 !== entry.n1) begin
            fail($sformatf("noise %h %h, expected %h %h", nz_n0, nz_n1, entry.n0, entry.n1));
          end
          if (nz_a0 !== entry.a0 || nz_a1 !== entry.a1) begin
            fail($sformatf("bits %b %b, expected %b %b", nz_a0, nz_a1, entry.a0, entry.a1));
          end
        end
      end else if (cycle >= 2 && nz_kind !== KIND_NONE) begin
        fail("noise output without a word");
      end

      // Window outputs
      checks++;
      if (win_close !== (cycle == close_at)) begin
        fail($sformatf("win_close %0d, expected %0d", win_close, cycle == close_at));
      end
      if (cycle == close_at) begin
        closes_seen++;
        if (close_step !== 4'(close_step_ref) || close_lambda !== 3'(close_lambda_ref) || close_region !== 1'(close_region_ref)) begin
          fail($sformatf("close step/lambda/region %0d/%0d/%0d, expected %0d/%0d/%0d",
                         close_step, close_lambda, close_region, close_step_ref, close_lambda_ref, close_region_ref));
        end
      end
      if (window_count !== 16'(ref_windows)) begin
        fail($sformatf("window_count %0d, expected %0d", window_count, ref_windows));
      end

      // First sample pulse
      checks++;
      if (first_sample !== (st_kind == KIND_SAMPLE && !ref_sample_seen)) begin
        fail($sformatf("first_sample %b, expected %b", first_sample, st_kind == KIND_SAMPLE && !ref_sample_seen));
      end
      if (first_sample === 1'b1) begin
        first_sample_pulses++;
        first_sample_cycle = cycle;
      end
      if (st_kind == KIND_SAMPLE) begin
        ref_sample_seen = 1'b1;
      end

      // Reference step for word p = cycle
      kind = st_kind;
      a0   = {st_bits[3:0], ref_history0};
      a1   = {st_bits[7:4], ref_history1};
      word_noise(st_y0, st_y1, a0, a1, n0, n1, product);
      is_last = (kind == KIND_SAMPLE) && (ref_left == 1);

      entry.kind  = kind;
      entry.phase = 2'(ref_phase);
      entry.last  = is_last;
      entry.n0    = n0;
      entry.n1    = n1;
      entry.a0    = a0;
      entry.a1    = a1;
      expect_noise[cycle + 2] = entry;

      if (kind == KIND_IDLE || kind == KIND_SAMPLE) begin
        ref_history0 = st_bits[3:2];
        ref_history1 = st_bits[7:6];
      end
      if (kind == KIND_PACKET && (previous_kind == KIND_SAMPLE || previous_kind == KIND_IDLE)) begin
        packet_between++;
      end
      previous_kind = kind;

      if (kind == KIND_SAMPLE) begin
        for (int i = 0; i < 12; i++) begin
          ref_corr[i] = sat(longint'(ref_corr[i]) + product[i], 24);
        end
      end
      for (int i = 0; i < 12; i++) begin
        if (cycle == close_last + 1) begin
          first_product[i] = (kind == KIND_SAMPLE) ? product[i] : 0;
        end
      end

      // Tap writes of this cycle, from a packet or from the bench
      for (int i = 0; i < 12; i++) begin
        written[i] = 1'b0;
      end
      opcode  = st_y0[31:28];
      address = st_y0[27:16];
      data    = st_y0[15:0];
      if (kind == KIND_PACKET && opcode == OP_WRITE && address >= REG_TAP_BASE && address < REG_TAP_BASE + 12) begin
        written[address - REG_TAP_BASE] = 1'b1;
      end
      if (side_wr) begin
        written[side_index] = 1'b1;
      end

      for (int i = 0; i < 12; i++) begin
        write_value[i] = (side_wr && side_index == 4'(i)) ? int'(signed'(side_value))
                                                          : int'(signed'(data[9:0]));
        if (written[i]) begin
          ref_corr[i] = 0;
          if (close_at >= cycle && cycle > close_last) begin
            cancel[i]        = 1'b1;
            cancel_offset[i] = cycle - close_last;
          end else begin
            written_in_window[i] = 1'b1;
          end
        end
      end

      if (is_last) begin
        for (int i = 0; i < 12; i++) begin
          snap_corr[i] = ref_corr[i];
          snap_first[i] = first_product[i];
          ref_corr[i]  = 0;
          cancel[i]    = 1'b0;
        end
        close_last       = cycle;
        close_at         = cycle + 4;
        close_step_ref   = ref_step;
        close_lambda_ref = ref_lambda;
        close_region_ref = ref_region;
        ref_phase        = ref_pend_phase;
        ref_step         = ref_pend_step;
        ref_lambda       = ref_pend_lambda;
        ref_region       = 1 - ref_region;
        ref_left         = ref_pend_len;
      end else if (kind == KIND_SAMPLE) begin
        ref_left--;
      end

      // Close update at the end of t+4
      if (cycle == close_at) begin
        ref_windows++;
        for (int i = 0; i < 12; i++) begin
          int updated;
          updated = sat(longint'(ref_tap[i]) + (snap_corr[i] >>> close_step_ref), 10);
          if (cancel[i]) begin
            if (updated != (written[i] ? write_value[i] : ref_tap[i])) begin
              cancelled_visible[cancel_offset[i]]++;
            end
          end else begin
            if (written_in_window[i] && updated != ref_tap[i]) begin
              updated_over_write++;
            end
            if (!written_in_window[i] &&
                updated != sat(longint'(ref_tap[i]) + ((snap_corr[i] - snap_first[i]) >>> close_step_ref), 10)) begin
              restart_visible++;
            end
            ref_tap[i] = updated;
          end
          written_in_window[i] = 1'b0;
        end
      end

      // Register writes take effect at the end of p
      for (int i = 0; i < 12; i++) begin
        if (written[i]) begin
          ref_tap[i] = write_value[i];
        end
      end
      if (kind == KIND_PACKET && opcode == OP_WRITE) begin
        case (address)
          REG_WINDOW_LEN: ref_pend_len    = (data < 4096) ? 4096 : ((data > 16384) ? 16384 : int'(data));
          REG_PHASE:      ref_pend_phase  = int'(data[1:0]);
          REG_STEP:       ref_pend_step   = int'(data[3:0]);
          REG_LAMBDA:     ref_pend_lambda = int'(data[2:0]);
          default: ;
        endcase
      end

      // Next word
      side_wr <= 1'b0;
      begin
        int          choice;
        logic [1:0]  next_kind;
        logic [31:0] next_y0;

        choice    = $urandom_range(0, 99);
        next_y0   = $urandom;
        next_kind = KIND_SAMPLE;
        if (is_last) begin
          late_slots = 4;
        end
        if (late_slots > 0) begin
          late_slots--;
          if (choice < 50) begin
            next_kind = KIND_PACKET;
            next_y0   = {OP_WRITE, REG_TAP_BASE + 12'($urandom_range(0, 11)), 6'd0, random_tap()};
          end
        end else if (choice < 10) begin
          next_kind = KIND_IDLE;
        end else if (choice < 16) begin
          next_kind = KIND_NONE;
        end else if (choice < 28) begin
          int packet_choice;
          packet_choice = $urandom_range(0, 99);
          next_kind = KIND_PACKET;
          if (packet_choice < 10) begin
            next_y0 = {OP_WRITE, REG_TAP_BASE + 12'($urandom_range(0, 11)), 6'd0, random_tap()};
          end else if (packet_choice < 20) begin
            next_y0 = {OP_WRITE, REG_STEP, 16'($urandom_range(0, 15))};
          end else if (packet_choice < 30) begin
            next_y0 = {OP_WRITE, REG_PHASE, 16'($urandom)};
          end else if (packet_choice < 36) begin
            next_y0 = {OP_WRITE, REG_LAMBDA, 16'($urandom)};
          end else if (packet_choice < 42) begin
            case ($urandom_range(0, 3))
              0: next_y0 = {OP_WRITE, REG_WINDOW_LEN, 16'($urandom_range(4096, 4160))};
              1: next_y0 = {OP_WRITE, REG_WINDOW_LEN, 16'($urandom_range(0, 4095))};
              2: next_y0 = {OP_WRITE, REG_WINDOW_LEN, 16'($urandom_range(16385, 65535))};
              default: next_y0 = {OP_WRITE, REG_WINDOW_LEN, 16'd4097};
            endcase
          end else if (packet_choice < 80) begin
            next_y0 = {OP_READ, REG_TAP_BASE + 12'($urandom_range(0, 11)), 16'($urandom)};
          end else begin
            next_y0 = {4'($urandom_range(3, 15)), 12'($urandom), 16'($urandom)};
          end
        end
        // Window lengths above the minimum would stretch the run.
        if (next_kind == KIND_PACKET && next_y0[31:16] == {OP_WRITE, REG_WINDOW_LEN} && ref_pend_len > 4200) begin
          next_y0[15:0] = 16'd4100;
        end
        // No sample word in the lead, so that first_sample comes late
        if (cycle < LEAD_WORDS && next_kind == KIND_SAMPLE) begin
          next_kind = KIND_IDLE;
        end
        if (next_kind == KIND_SAMPLE && ref_left == 1 && $urandom_range(0, 2) == 0) begin
          side_wr    <= 1'b1;
          side_index <= 4'($urandom_range(0, 11));
          side_value <= random_tap();
        end
        if (is_last) begin
          tracking = ($urandom_range(0, 2) != 0);
        end
        begin
          logic [7:0] next_bits;
          next_bits = 8'($urandom);
          if (tracking && next_kind != KIND_PACKET) begin
            next_y0 = tracking_samples(0, next_bits, ref_history0, ref_history1);
            st_y1  <= tracking_samples(1, next_bits, ref_history0, ref_history1);
          end else begin
            st_y1  <= $urandom;
          end
          st_bits <= next_bits;
        end

        // Directed close: zero taps and zero samples give zero noise, so
        // with a step of 0 the next close moves each tap by exactly the
        // products of the random word after the last sample.
        if (ref_windows >= WINDOWS - 2) begin
          if (directed_left > 0) begin
            directed_left--;
            next_kind = KIND_PACKET;
            if (directed_left == 0) begin
              next_y0 = {OP_WRITE, REG_STEP, 16'd0};
            end else begin
              next_y0 = {OP_WRITE, REG_TAP_BASE + 12'(directed_left - 1), 16'd0};
            end
          end else if (is_last && !directed_pulse_done) begin
            next_kind           = KIND_SAMPLE;
            next_y0             = $urandom;
            directed_pulse_done = 1'b1;
            st_y1              <= $urandom;
          end else begin
            next_kind = KIND_SAMPLE;
            next_y0   = 32'd0;
            st_y1    <= 32'd0;
          end
          side_wr <= 1'b0;
        end

        st_kind <= next_kind;
        st_y0   <= next_y0;
      end

      cycle <= cycle + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  initial begin
    #1000000;
    $error("tb_npa_datapath: FAIL, timed out");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    errors           = 0;
    checks           = 0;
    saturated_high   = 0;
    saturated_low    = 0;
    packet_between   = 0;
    closes_seen      = 0;
    updated_over_write = 0;
    restart_visible    = 0;
    late_slots       = 0;
    directed_left       = 13;
    directed_pulse_done = 1'b0;
    previous_kind    = KIND_NONE;
    ref_history0     = 2'b00;
    ref_history1     = 2'b00;
    ref_pend_len     = 4096;
    ref_pend_phase   = 0;
    ref_pend_step    = 8;
    ref_pend_lambda  = 3;
    ref_phase        = 0;
    ref_step         = 8;
    ref_lambda       = 3;
    ref_region       = 0;
    ref_left         = 4096;
    ref_windows      = 0;
    ref_sample_seen  = 1'b0;
    first_sample_cycle  = -1;
    first_sample_pulses = 0;
    close_at         = -1;
    close_last       = -10;
    close_step_ref   = 8;
    close_lambda_ref = 3;
    close_region_ref = 0;
    for (int i = 0; i < 12; i++) begin
      ref_tap[i]   = 0;
      ref_corr[i]  = 0;
      snap_corr[i] = 0;
      first_product[i] = 0;
      snap_first[i]    = 0;
      cancel[i]    = 1'b0;
      cancel_offset[i]     = 0;
      written_in_window[i] = 1'b0;
    end
    for (int i = 0; i < 5; i++) begin
      cancelled_visible[i] = 0;
    end
    tracking = 1'b0;
    for (int i = 0; i < 12; i++) begin
      target[i] = $signed($urandom_range(0, 120)) - 60;
    end

    repeat (6) @(posedge aclk);
    rst_a <= 1'b0;

    wait (ref_windows == WINDOWS);
    repeat (10) @(posedge aclk);

    if (closes_seen != WINDOWS) begin
      fail($sformatf("%0d closes seen, expected %0d", closes_seen, WINDOWS));
    end
    if (first_sample_pulses != 1 || first_sample_cycle < LEAD_WORDS) begin
      fail($sformatf("%0d first_sample pulses, last at cycle %0d", first_sample_pulses, first_sample_cycle));
    end
    if (saturated_high == 0 || saturated_low == 0) begin
      fail("noise saturation not exercised");
    end
    if (packet_between == 0) begin
      fail("no packet between two history words");
    end
    if (updated_over_write == 0) begin
      fail("no close update on top of a tap write");
    end
    if (restart_visible == 0) begin
      fail("no close update that depends on the word after the last sample");
    end
    for (int d = 1; d <= 4; d++) begin
      if (cancelled_visible[d] == 0) begin
        fail($sformatf("no visible tap write at t+%0d", d));
      end
    end
    $display("tb_npa_datapath: %0d checks, %0d closes, saturation %0d/%0d, updates over writes %0d, restarts seen %0d",
             checks, closes_seen, saturated_high, saturated_low, updated_over_write, restart_visible);
    $display("tb_npa_datapath: late writes kept at t+1..t+4: %0d %0d %0d %0d",
             cancelled_visible[1], cancelled_visible[2], cancelled_visible[3], cancelled_visible[4]);
    $display("tb_npa_datapath: first_sample at cycle %0d", first_sample_cycle);
    if (errors != 0) begin
      $error("tb_npa_datapath: FAIL, %0d errors", errors);
    end else begin
      $display("tb_npa_datapath: PASS");
    end
    $finish;
  end

endmodule
