// ============================================================================
// tb_npa_cov_accum.sv
// Self-checking unit testbench of the covariance accumulator
// ============================================================================

module tb_npa_cov_accum;

  timeunit 1ps;
  timeprecision 1ps;

  import npa_pkg::*;

  // ---------------------------------------------------------------------------
  // Test plan
  // ---------------------------------------------------------------------------
  localparam int SEG_RANDOM   = 0;
  localparam int SEG_HOT      = 1;
  localparam int SEG_PAIR     = 2;
  localparam int SEG_PHASE    = 3;
  localparam int SEG_OVERFLOW = 4;

  localparam int OVERFLOW_WINDOW_LEN = 2150;
  localparam int READOUT_START       = 6;
  localparam int MID_RESET_LEN       = 3;
  localparam int DISTANCE_MIN_COUNT  = 20;
  localparam int DRAIN_ROWS          = 48;

  // ---------------------------------------------------------------------------
  // DUT ports
  // ---------------------------------------------------------------------------
  logic         aclk;
  logic         rst_a;
  logic [1:0]   nz_kind;
  logic [1:0]   nz_phase;
  logic         nz_last;
  logic [27:0]  nz_n0;
  logic [27:0]  nz_n1;
  logic [5:0]   nz_a0;
  logic [5:0]   nz_a1;
  logic         win_close;
  logic         close_region;
  logic         steal_rd;
  logic [5:0]   steal_rd_addr;
  logic [503:0] steal_rd_data;
  logic         steal_wr_reserve;
  logic         steal_wr;
  logic [5:0]   steal_wr_addr;
  logic [503:0] steal_wr_data;
  logic [3:0]   sv_cond;
  logic [15:0]  sv_hits;
  logic         sv_ovf;
  logic         rd_region;
  logic [3:0]   rd_cond;
  logic [15:0]  rd_hits;
  logic [15:0]  ovf_flags0;
  logic [15:0]  ovf_flags1;
  logic         ev_drop;
  logic         ev_acc_ovf;

  npa_cov_accum dut (
    .aclk             (aclk),
    .rst_a            (rst_a),
    .nz_kind          (nz_kind),
    .nz_phase         (nz_phase),
    .nz_last          (nz_last),
    .nz_n0            (nz_n0),
    .nz_n1            (nz_n1),
    .nz_a0            (nz_a0),
    .nz_a1            (nz_a1),
    .win_close        (win_close),
    .close_region     (close_region),
    .steal_rd         (steal_rd),
    .steal_rd_addr    (steal_rd_addr),
    .steal_rd_data    (steal_rd_data),
    .steal_wr_reserve (steal_wr_reserve),
    .steal_wr         (steal_wr),
    .steal_wr_addr    (steal_wr_addr),
    .steal_wr_data    (steal_wr_data),
    .sv_cond          (sv_cond),
    .sv_hits          (sv_hits),
    .sv_ovf           (sv_ovf),
    .rd_region        (rd_region),
    .rd_cond          (rd_cond),
    .rd_hits          (rd_hits),
    .ovf_flags0       (ovf_flags0),
    .ovf_flags1       (ovf_flags1),
    .ev_drop          (ev_drop),
    .ev_acc_ovf       (ev_acc_ovf)
  );

  initial begin
    aclk = 1'b0;
  end

  always #500 aclk = ~aclk;

  // ---------------------------------------------------------------------------
  // Scoreboard state
  // ---------------------------------------------------------------------------
  // The logical array takes every accepted vector at once. The landed array
  // holds what a macro read returns, which lags by the five-cycle write latency.
  logic [23:0]  logical [64][21];
  logic [23:0]  landed  [64][21];
  bit           known   [64];
  bit           mask    [2][16];
  logic [15:0]  hits    [2][16];
  bit           flags   [2][16];
  bit           solved_region;

  // vectors between C0 and their write, by C0 cycle modulo 8
  bit           flight_valid    [8];
  int           flight_cycle    [8];
  int           flight_row      [8];
  bit           flight_overflow [8];
  bit           flight_flag     [8];
  logic [23:0]  flight_value    [8][21];

  // solver accesses in flight
  bit           read_check_valid [4];
  int           read_check_cycle [4];
  int           read_check_row   [4];
  bit           read_check_known [4];
  logic [503:0] read_check_data  [4];
  bit           reserve_valid    [8];
  int           reserve_cycle    [8];
  bit           write_land_valid;
  int           write_land_row;
  logic [503:0] write_land_data;

  // vector in C0, formed from the word of the last cycle
  bit          c0_valid;
  int          c0_row;
  int          c0_vector [6];

  // vector former model
  int          noise_history [2][2];
  bit          region;

  // stream generator, acting as noise generator and window control
  int          cycle;
  int          segment;
  int          window_index;
  int          window_length;
  int          window_samples;
  int          window_phase;
  bit          hot_bit0;
  bit          hot_bit1;
  int          gap_left;
  int          max_gap;
  logic [1:0]  bit_history0;
  logic [1:0]  bit_history1;
  int          last_drive_cycle;
  bit          last_drive_region;
  bit          close_pending;
  bit          readout_active;
  int          readout_base;
  bit          readout_region;
  bit          in_reset;
  bit          draining;
  int          drain_row;
  int          reset_left;
  int          mid_reset_cycle;
  int          hot_row;

  // checks and coverage
  int          errors;
  int          checks;
  int          row_compares;
  int          row_unknown;
  int          drops;
  int          accepted;
  int          overflow_events;
  int          swap_in_flight;
  int          distance_count [1:5];
  int          last_accept [64];
  bit          expected_acc_ovf;
  int          total_cycles;

  // ---------------------------------------------------------------------------
  // Utilities
  // ---------------------------------------------------------------------------
  function automatic int sext7(logic [6:0] value);
    return int'(signed'(value));
  endfunction

  function automatic logic [503:0] landed_row(int row);
    logic [503:0] bits;
    for (int e = 0; e < 21; e++) begin
      bits[24*e +: 24] = landed[row][e];
    end
    return bits;
  endfunction

  function automatic logic [503:0] random_row();
    logic [503:0] bits;
    for (int w = 0; w < 16; w++) begin
      bits[32*w +: 24] = 24'($urandom());
      if (w < 15) begin
        bits[32*w+24 +: 8] = 8'($urandom());
      end
    end
    return bits;
  endfunction

  task automatic fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  task automatic check_equal(string name, logic [63:0] got, logic [63:0] expected);
    checks++;
    if (got !== expected) begin
      fail($sformatf("%s is %0h, expected %0h", name, got, expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Model reset
  // ---------------------------------------------------------------------------
  task automatic model_reset();
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 16; c++) begin
        mask[r][c]  = 1'b0;
        hits[r][c]  = '0;
        flags[r][c] = 1'b0;
      end
    end
    solved_region = 1'b1;
    region        = 1'b0;
    for (int r = 0; r < 2; r++) begin
      noise_history[r][0] = 0;
      noise_history[r][1] = 0;
    end
    c0_valid = 1'b0;

    // A vector reaches its write only if its C3 edge is before the reset.
    for (int s = 0; s < 8; s++) begin
      if (flight_valid[s] && (flight_cycle[s] >= cycle - 3)) begin
        flight_valid[s] = 1'b0;
      end
      flight_flag[s] = 1'b0;
    end

    window_samples = 0;
    close_pending  = 1'b0;
    readout_active = 1'b0;
    gap_left       = 0;
    for (int i = 0; i < 64; i++) begin
      last_accept[i] = -100;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Window plan
  // ---------------------------------------------------------------------------
  task automatic start_window();
    window_index++;
    window_samples = 0;
    if ((window_index % 17) == 4) begin
      segment = SEG_OVERFLOW;
    end else begin
      segment = $urandom_range(SEG_PHASE, SEG_RANDOM);
    end
    if (segment == SEG_OVERFLOW) begin
      window_length = OVERFLOW_WINDOW_LEN;
    end else begin
      window_length = $urandom_range(250, 40);
    end
    window_phase = $urandom_range(3, 0);
    max_gap      = $urandom_range(5, 0);
    if ($urandom_range(3, 0) != 0) begin
      hot_bit0 = 1'($urandom());
      hot_bit1 = 1'($urandom());
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stream word for this cycle
  // ---------------------------------------------------------------------------
  task automatic drive_word();
    logic [1:0] kind;
    logic [3:0] new_bits0;
    logic [3:0] new_bits1;
    logic [27:0] noise0;
    logic [27:0] noise1;
    int phase;

    noise0 = 28'($urandom());
    noise1 = 28'($urandom());
    new_bits0 = 4'($urandom());
    new_bits1 = 4'($urandom());
    phase = window_phase;

    if (gap_left > 0) begin
      kind = ($urandom_range(2, 0) == 0) ? KIND_IDLE : (($urandom_range(1, 0) == 0) ? KIND_PACKET : KIND_NONE);
      gap_left--;
    end else begin
      case (segment)
        SEG_HOT, SEG_OVERFLOW: begin
          kind = KIND_SAMPLE;
        end
        SEG_PAIR: begin
          kind = ($urandom_range(7, 0) == 0) ? KIND_IDLE : KIND_SAMPLE;
        end
        default: begin
          case ($urandom_range(9, 0))
            0: kind = KIND_IDLE;
            1: kind = KIND_PACKET;
            2: kind = KIND_NONE;
            default: kind = KIND_SAMPLE;
          endcase
        end
      endcase
    end

    case (segment)
      SEG_HOT: begin
        new_bits0 = {4{hot_bit0}};
        new_bits1 = {4{hot_bit1}};
      end
      SEG_PAIR: begin
        new_bits0 = {4{1'($urandom())}};
        new_bits1 = {4{hot_bit1}};
      end
      SEG_PHASE: begin
        phase = $urandom_range(3, 0);
      end
      // Full-scale noise wraps the positive entries of one row after 2,048
      // hits, and with opposite signs on the readers the negative ones after 2,081.
      SEG_OVERFLOW: begin
        new_bits0 = {4{hot_bit0}};
        new_bits1 = {4{hot_bit1}};
        noise0 = {4{7'h40}};
        noise1 = {4{7'h3F}};
        if (window_index % 2 == 0) begin
          noise1 = {4{7'h40}};
        end
      end
    endcase

    if (kind == KIND_SAMPLE && segment != SEG_OVERFLOW && segment != SEG_PAIR) begin
      gap_left = $urandom_range(max_gap, 0);
    end

    nz_kind  = kind;
    nz_phase = 2'(phase);
    nz_n0    = noise0;
    nz_n1    = noise1;
    nz_last  = 1'b0;
    if (kind == KIND_IDLE || kind == KIND_SAMPLE) begin
      nz_a0 = {new_bits0, bit_history0};
      nz_a1 = {new_bits1, bit_history1};
      bit_history0 = new_bits0[3:2];
      bit_history1 = new_bits1[3:2];
    end else begin
      nz_a0 = 6'($urandom());
      nz_a1 = 6'($urandom());
    end

    if (kind == KIND_SAMPLE) begin
      window_samples++;
      if (window_samples == window_length) begin
        nz_last = 1'b1;
        last_drive_cycle  = cycle;
        last_drive_region = region;
        close_pending     = 1'b1;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Inputs of one cycle
  // ---------------------------------------------------------------------------
  task automatic drive_inputs();
    int slot;
    bit quiet;

    steal_rd         = 1'b0;
    steal_rd_addr    = 6'($urandom());
    steal_wr_reserve = 1'b0;
    steal_wr         = 1'b0;
    steal_wr_addr    = 6'($urandom());
    steal_wr_data    = random_row();
    win_close        = 1'b0;
    close_region     = 1'($urandom());
    rd_region        = 1'($urandom());
    rd_cond          = 4'($urandom());
    sv_cond          = 4'($urandom());

    if (!in_reset && cycle == mid_reset_cycle) begin
      in_reset   = 1'b1;
      reset_left = MID_RESET_LEN;
    end
    rst_a = in_reset;

    if (in_reset) begin
      nz_kind  = KIND_NONE;
      nz_phase = 2'($urandom());
      nz_last  = 1'b0;
      nz_n0    = 28'($urandom());
      nz_n1    = 28'($urandom());
      nz_a0    = 6'($urandom());
      nz_a1    = 6'($urandom());
      return;
    end

    if (draining) begin
      nz_kind  = KIND_NONE;
      nz_phase = 2'($urandom());
      nz_last  = 1'b0;
      nz_n0    = 28'($urandom());
      nz_n1    = 28'($urandom());
      nz_a0    = 6'($urandom());
      nz_a1    = 6'($urandom());
    end else begin
      drive_word();
    end

    if (close_pending && cycle == last_drive_cycle + 2) begin
      win_close      = 1'b1;
      close_region   = last_drive_region;
      close_pending  = 1'b0;
      readout_active = 1'b1;
      readout_base   = cycle + READOUT_START;
      readout_region = last_drive_region;
    end

    // Steals stop ahead of the planned reset, because the solver is reset too.
    quiet = (mid_reset_cycle > cycle) && (mid_reset_cycle - cycle < 8);

    if (draining) begin
      if (cycle >= total_cycles + 8 && drain_row < DRAIN_ROWS) begin
        steal_rd      = 1'b1;
        steal_rd_addr = 6'(drain_row);
        drain_row++;
      end
    end else if (readout_active && cycle >= readout_base) begin
      steal_rd      = 1'b1;
      steal_rd_addr = {1'b0, readout_region, 4'(cycle - readout_base)};
      if (cycle - readout_base == 15) begin
        readout_active = 1'b0;
      end
    end else if (!quiet && $urandom_range(99, 0) < ((segment == SEG_HOT) ? 8 : 3)) begin
      if ($urandom_range(4, 0) < 3) begin
        steal_rd = 1'b1;
        case ($urandom_range(3, 0))
          0: steal_rd_addr = {2'b10, 4'($urandom())};
          1: steal_rd_addr = {1'b0, 1'($urandom()), 4'($urandom())};
          default: steal_rd_addr = 6'(hot_row);
        endcase
      end else begin
        steal_wr_reserve = 1'b1;
      end
    end

    slot = (cycle - 4) % 8;
    if (reserve_valid[slot] && reserve_cycle[slot] == cycle - 4) begin
      steal_wr      = 1'b1;
      steal_wr_addr = {2'b10, 4'($urandom())};
      reserve_valid[slot] = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Effects that become visible in this cycle
  // ---------------------------------------------------------------------------
  task automatic apply_visibility();
    int slot;

    if (write_land_valid) begin
      for (int e = 0; e < 21; e++) begin
        landed[write_land_row][e] = write_land_data[24*e +: 24];
      end
      known[write_land_row] = 1'b1;
      write_land_valid = 1'b0;
    end

    slot = (cycle - 5) % 8;
    if (flight_valid[slot] && flight_cycle[slot] == cycle - 5) begin
      for (int e = 0; e < 21; e++) begin
        landed[flight_row[slot]][e] = flight_value[slot][e];
      end
      known[flight_row[slot]] = 1'b1;
      if (flight_overflow[slot] && flight_flag[slot]) begin
        flags[flight_row[slot] / 16][flight_row[slot] % 16] = 1'b1;
      end
      flight_valid[slot] = 1'b0;
    end

    expected_acc_ovf = 1'b0;
    slot = (cycle - 4) % 8;
    if (flight_valid[slot] && flight_cycle[slot] == cycle - 4) begin
      hits[flight_row[slot] / 16][flight_row[slot] % 16] += 16'd1;
      expected_acc_ovf = flight_overflow[slot];
    end
  endtask

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------
  task automatic check_outputs();
    int slot;
    logic [15:0] flags0;
    logic [15:0] flags1;

    check_equal("ev_drop", 64'(ev_drop), 64'(c0_valid && (steal_rd || steal_wr_reserve)));
    check_equal("ev_acc_ovf", 64'(ev_acc_ovf), 64'(expected_acc_ovf));
    check_equal($sformatf("rd_hits[%0d][%0d]", rd_region, rd_cond), 64'(rd_hits), 64'(hits[rd_region][rd_cond]));
    check_equal($sformatf("sv_hits[%0d]", sv_cond), 64'(sv_hits), 64'(hits[solved_region][sv_cond]));
    check_equal($sformatf("sv_ovf[%0d]", sv_cond), 64'(sv_ovf), 64'(flags[solved_region][sv_cond]));
    for (int c = 0; c < 16; c++) begin
      flags0[c] = flags[0][c];
      flags1[c] = flags[1][c];
    end
    check_equal("ovf_flags0", 64'(ovf_flags0), 64'(flags0));
    check_equal("ovf_flags1", 64'(ovf_flags1), 64'(flags1));

    slot = (cycle - 2) % 4;
    if (read_check_valid[slot] && read_check_cycle[slot] == cycle - 2) begin
      if (read_check_known[slot]) begin
        row_compares++;
        checks++;
        if (steal_rd_data !== read_check_data[slot]) begin
          for (int e = 0; e < 21; e++) begin
            if (steal_rd_data[24*e +: 24] !== read_check_data[slot][24*e +: 24]) begin
              fail($sformatf("row %0d entry %0d read %h, expected %h", read_check_row[slot], e,
                             steal_rd_data[24*e +: 24], read_check_data[slot][24*e +: 24]));
            end
          end
        end
      end else begin
        row_unknown++;
      end
      read_check_valid[slot] = 1'b0;
    end

    if (steal_rd) begin
      slot = cycle % 4;
      read_check_valid[slot] = 1'b1;
      read_check_cycle[slot] = cycle;
      read_check_row[slot]   = int'(steal_rd_addr);
      read_check_known[slot] = known[steal_rd_addr];
      read_check_data[slot]  = landed_row(int'(steal_rd_addr));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Vector accepted in C0
  // ---------------------------------------------------------------------------
  task automatic accept_vector();
    int slot;
    bit first;
    bit any_overflow;
    int element [6];
    int product;
    int entry;
    int sum;
    int e;

    accepted++;
    first = !mask[c0_row / 16][c0_row % 16];
    mask[c0_row / 16][c0_row % 16] = 1'b1;

    if (cycle - last_accept[c0_row] <= 5) begin
      distance_count[cycle - last_accept[c0_row]]++;
    end
    last_accept[c0_row] = cycle;

    hot_row = c0_row;

    for (int i = 0; i < 6; i++) begin
      element[i] = c0_vector[i];
    end

    any_overflow = 1'b0;
    e = 0;
    for (int i = 0; i < 6; i++) begin
      for (int j = i; j < 6; j++) begin
        product = element[i] * element[j];
        entry   = first ? 0 : int'(signed'(logical[c0_row][e]));
        sum     = entry + product;
        if (sum > 8388607 || sum < -8388608) begin
          any_overflow = 1'b1;
        end
        logical[c0_row][e] = 24'(sum);
        e++;
      end
    end
    if (any_overflow) begin
      overflow_events++;
    end

    slot = cycle % 8;
    flight_valid[slot] = 1'b1;
    flight_cycle[slot] = cycle;
    flight_row[slot]   = c0_row;
    flight_overflow[slot]   = any_overflow;
    flight_flag[slot]  = 1'b1;
    for (int k = 0; k < 21; k++) begin
      flight_value[slot][k] = logical[c0_row][k];
    end
  endtask

  // ---------------------------------------------------------------------------
  // Vector former model, for the word of this cycle
  // ---------------------------------------------------------------------------
  task automatic form_vector();
    int extended [2][6];
    int phase;
    int cond;

    for (int r = 0; r < 2; r++) begin
      extended[r][0] = noise_history[r][0];
      extended[r][1] = noise_history[r][1];
    end
    for (int k = 0; k < 4; k++) begin
      extended[0][k+2] = sext7(nz_n0[7*k +: 7]);
      extended[1][k+2] = sext7(nz_n1[7*k +: 7]);
    end

    phase    = int'(nz_phase);
    c0_valid = (nz_kind == KIND_SAMPLE);
    cond     = int'({nz_a0[phase+2], nz_a0[phase+1], nz_a1[phase+2], nz_a1[phase+1]});
    c0_row   = int'(region) * 16 + cond;
    for (int r = 0; r < 2; r++) begin
      c0_vector[3*r]   = extended[r][phase+2];
      c0_vector[3*r+1] = extended[r][phase+1];
      c0_vector[3*r+2] = extended[r][phase];
    end

    if (c0_valid && nz_last) begin
      region = ~region;
    end
    if (nz_kind == KIND_SAMPLE || nz_kind == KIND_IDLE) begin
      for (int r = 0; r < 2; r++) begin
        noise_history[r][0] = extended[r][4];
        noise_history[r][1] = extended[r][5];
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // State change at the end of the cycle
  // ---------------------------------------------------------------------------
  task automatic end_of_cycle();
    if (in_reset) begin
      model_reset();
      reset_left--;
      if (reset_left == 0) begin
        in_reset = 1'b0;
        start_window();
      end
      return;
    end

    if (win_close) begin
      for (int c = 0; c < 16; c++) begin
        mask[~close_region][c]  = 1'b0;
        hits[~close_region][c]  = '0;
        flags[~close_region][c] = 1'b0;
      end
      solved_region = close_region;
      for (int c = 0; c < 16; c++) begin
        if (cycle - last_accept[close_region * 16 + c] <= 4) begin
          swap_in_flight++;
          break;
        end
      end
    end

    if (c0_valid) begin
      if (steal_rd || steal_wr_reserve) begin
        drops++;
      end else begin
        accept_vector();
      end
    end

    if (steal_wr_reserve) begin
      reserve_valid[cycle % 8]       = 1'b1;
      reserve_cycle[cycle % 8] = cycle;
    end

    if (steal_wr) begin
      for (int e = 0; e < 21; e++) begin
        logical[steal_wr_addr][e] = steal_wr_data[24*e +: 24];
      end
      write_land_valid = 1'b1;
      write_land_row   = int'(steal_wr_addr);
      write_land_data  = steal_wr_data;
    end

    form_vector();

    if (nz_last) begin
      start_window();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("cycles=%d", total_cycles)) begin
      total_cycles = 40000;
    end
    mid_reset_cycle = total_cycles * 3 / 5 + $urandom_range(40, 0);

    errors          = 0;
    checks          = 0;
    row_compares    = 0;
    row_unknown     = 0;
    drops           = 0;
    accepted        = 0;
    overflow_events = 0;
    swap_in_flight  = 0;
    window_index    = 0;
    hot_row         = 0;
    bit_history0      = 2'b00;
    bit_history1      = 2'b00;
    write_land_valid   = 1'b0;
    for (int d = 1; d <= 5; d++) begin
      distance_count[d] = 0;
    end
    for (int s = 0; s < 8; s++) begin
      flight_valid[s] = 1'b0;
      reserve_valid[s]  = 1'b0;
    end
    for (int s = 0; s < 4; s++) begin
      read_check_valid[s] = 1'b0;
    end
    for (int i = 0; i < 64; i++) begin
      known[i] = 1'b0;
    end

    rst_a            = 1'b1;
    nz_kind          = KIND_NONE;
    steal_rd         = 1'b0;
    steal_wr_reserve = 1'b0;
    steal_wr         = 1'b0;
    win_close        = 1'b0;

    draining   = 1'b0;
    drain_row  = 0;
    cycle      = -4;
    in_reset   = 1'b1;
    reset_left = 4;
    model_reset();

    // After the last word every row is read once, when all writes have landed.
    while (cycle < total_cycles + 8 + DRAIN_ROWS + 3) begin
      @(posedge aclk);
      #1;
      cycle++;
      draining = (cycle >= total_cycles);
      drive_inputs();
      @(negedge aclk);
      apply_visibility();
      if (!in_reset) begin
        check_outputs();
      end
      end_of_cycle();
    end

    $display("cycles %0d, windows %0d, vectors accepted %0d, dropped %0d", total_cycles, window_index, accepted, drops);
    $display("rows compared %0d, not yet written %0d, overflow vectors %0d, closes with the row in flight %0d",
             row_compares, row_unknown, overflow_events, swap_in_flight);
    $display("same-row distance 1..5: %0d %0d %0d %0d %0d", distance_count[1], distance_count[2],
             distance_count[3], distance_count[4], distance_count[5]);

    for (int d = 1; d <= 5; d++) begin
      if (distance_count[d] < DISTANCE_MIN_COUNT) begin
        fail($sformatf("distance %0d seen only %0d times", d, distance_count[d]));
      end
    end
    if (drops == 0 || overflow_events == 0 || swap_in_flight == 0 || row_compares < 100) begin
      fail("stimulus did not reach drops, overflow, region swaps in flight or row reads");
    end

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d of %0d checks failed", errors, checks);
    end
    $display("PASS: %0d checks", checks);
    $finish;
  end

endmodule
