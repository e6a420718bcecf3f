// ============================================================================
// npa_config.sv
// Packet decoder, register bank and response queue
// ============================================================================

module npa_config
  import npa_pkg::*;
(
  input  logic          aclk,            // core clock
  input  logic          rst_a,           // synchronous reset, active high
  input  logic          scan_en,         // clock gate test enable

  input  logic [1:0]    st_kind,         // aligned stream word kind, cycle p
  input  logic [31:0]   st_y0,           // packet word when st_kind is a packet

  input  logic          ev_underflow,    // lane FIFO underflow pulse
  input  logic          ev_overflow,     // lane FIFO overflow pulse
  input  logic          ev_marker_lost,  // lost marker pulse
  input  logic          aligned,         // lanes aligned, live
  output logic [2:0]    lane_rst_req,    // lane reset start pulses
  input  logic [2:0]    lane_rst_busy,   // lane reset pulses active

  output logic          tap_wr,          // tap write, cycle p
  output logic [3:0]    tap_wr_index,    // tap index r*6 + t*3 + j
  output logic [9:0]    tap_wr_value,    // tap value
  input  logic [119:0]  taps,            // tap registers, tap i at [10i+9:10i]

  output logic [14:0]   pend_window_len, // window length for the next window
  output logic [1:0]    pend_phase,      // vector phase for the next window
  output logic [3:0]    pend_step,       // step shift for the next window
  output logic [2:0]    pend_lambda,     // blend shift for the next window
  output logic [15:0]   default_var,     // default noise variance
  input  logic [15:0]   window_count,    // windows closed

  output logic          rd_region,       // hit count read region
  output logic [3:0]    rd_cond,         // hit count read condition
  input  logic [15:0]   rd_hits,         // hit count of rd_cond in rd_region
  input  logic [15:0]   ovf_flags0,      // overflow flags of region 0
  input  logic [15:0]   ovf_flags1,      // overflow flags of region 1
  input  logic          ev_drop,         // vector dropped by a steal
  input  logic          ev_acc_ovf,      // accumulator entry overflow

  input  logic [15:0]   hist_valid,      // history valid per condition
  input  logic          ev_skip,         // condition skipped
  input  logic          ev_pivot,        // pivot at or below zero
  input  logic [15:0]   solve_cycles,    // cycles of the last solve

  output logic          cr_req,          // coefficient read request
  output logic [6:0]    cr_addr,         // coefficient store word address
  input  logic          cr_grant,        // request taken by the arbiter
  input  logic [63:0]   cr_rdata,        // coefficient word
  input  logic          cr_rvalid,       // cr_rdata valid

  output logic          resp_valid,      // queue head ready for TX
  output logic [15:0]   resp_word0,      // opcode and address word
  output logic [15:0]   resp_word1,      // data word
  input  logic          resp_pop,        // second word of the head launched
  input  logic          ev_set_start     // predictor set started on TX
);

  localparam int QUEUE_DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Packet decode
  // ---------------------------------------------------------------------------
  logic        packet;
  logic [3:0]  opcode;
  logic [11:0] address;
  logic [15:0] data;
  logic        write;
  logic        read;
  logic        bad_packet;

  assign packet     = (st_kind == KIND_PACKET);
  assign opcode     = st_y0[31:28];
  assign address    = st_y0[27:16];
  assign data       = st_y0[15:0];
  assign write      = packet & (opcode == OP_WRITE);
  assign read       = packet & (opcode == OP_READ);
  assign bad_packet = packet & (opcode != OP_WRITE) & (opcode != OP_READ);

  logic write_window_len;
  logic write_lambda;
  logic write_step;
  logic write_phase;
  logic write_default_var;
  logic write_status;
  logic write_lane_reset;
  logic write_tap;

  assign write_window_len  = write & (address == REG_WINDOW_LEN);
  assign write_lambda      = write & (address == REG_LAMBDA);
  assign write_step        = write & (address == REG_STEP);
  assign write_phase       = write & (address == REG_PHASE);
  assign write_default_var = write & (address == REG_DEFAULT_VAR);
  assign write_status      = write & (address == REG_STATUS);
  assign write_lane_reset  = write & (address == REG_LANE_RESET);
  assign write_tap         = write & (address[11:4] == REG_TAP_BASE[11:4]) & (address[3:0] < 4'd12);

  // ---------------------------------------------------------------------------
  // Tap writes
  // ---------------------------------------------------------------------------
  assign tap_wr       = write_tap;
  assign tap_wr_index = address[3:0];
  assign tap_wr_value = data[9:0];

  // ---------------------------------------------------------------------------
  // Gated register bank
  // ---------------------------------------------------------------------------
  logic bank_clk;
  logic bank_en;

  assign bank_en = write_window_len | write_lambda | write_step | write_phase | write_default_var;

  npa_clock_gate u_bank_gate (
    .clk     (aclk),
    .en      (bank_en),
    .rst     (rst_a),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

  logic [14:0] window_len_clamped;

  always_comb begin
    if (data < 16'(WINDOW_LEN_MIN)) begin
      window_len_clamped = WINDOW_LEN_MIN;
    end else if (data > 16'(WINDOW_LEN_MAX)) begin
      window_len_clamped = WINDOW_LEN_MAX;
    end else begin
      window_len_clamped = data[14:0];
    end
  end

  always_ff @(posedge bank_clk) begin
    if (rst_a) begin
      pend_window_len <= WINDOW_LEN_RESET;
      pend_lambda     <= LAMBDA_RESET;
      pend_step       <= STEP_RESET;
      pend_phase      <= 2'd0;
      default_var     <= DEFAULT_VAR_RESET;
    end else begin
      if (write_window_len) begin
        pend_window_len <= window_len_clamped;
      end
      if (write_lambda) begin
        pend_lambda <= data[2:0];
      end
      if (write_step) begin
        pend_step <= data[3:0];
      end
      if (write_phase) begin
        pend_phase <= data[1:0];
      end
      if (write_default_var) begin
        default_var <= data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane reset pulses
  // ---------------------------------------------------------------------------
  always_ff @(posedge aclk) begin
    if (rst_a) begin
      lane_rst_req <= 3'b000;
    end else begin
      lane_rst_req <= write_lane_reset ? data[2:0] : 3'b000;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  logic       read_dropped;
  logic [6:1] sticky;
  logic [6:1] sticky_set;
  logic [6:1] sticky_clear;

  assign sticky_set   = {ev_acc_ovf, ev_pivot, read_dropped, ev_marker_lost, ev_overflow, ev_underflow};
  assign sticky_clear = write_status ? data[6:1] : 6'b000000;

  // An event on the edge of a clearing write stays set, so no event is lost.
  always_ff @(posedge aclk) begin
    if (rst_a) begin
      sticky <= 6'b000000;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------
  logic [15:0] drop_count;
  logic [15:0] skip_count;
  logic [15:0] pivot_count;
  logic [15:0] read_drop_count;
  logic [15:0] set_count;
  logic [15:0] bad_packet_count;

  always_ff @(posedge aclk) begin
    if (rst_a) begin
      drop_count       <= 16'd0;
      skip_count       <= 16'd0;
      pivot_count      <= 16'd0;
      read_drop_count  <= 16'd0;
      set_count        <= 16'd0;
      bad_packet_count <= 16'd0;
    end else begin
      drop_count       <= drop_count + 16'(ev_drop);
      skip_count       <= skip_count + 16'(ev_skip);
      pivot_count      <= pivot_count + 16'(ev_pivot);
      read_drop_count  <= read_drop_count + 16'(read_dropped);
      set_count        <= set_count + 16'(ev_set_start);
      bad_packet_count <= bad_packet_count + 16'(bad_packet);
    end
  end

  // ---------------------------------------------------------------------------
  // Read sample
  // ---------------------------------------------------------------------------
  // A read is registered at the end of p and its register sampled in p+1.
  logic        read_pending;
  logic [11:0] read_address;

  always_ff @(posedge aclk) begin
    if (rst_a) begin
      read_pending <= 1'b0;
      read_address <= 12'h000;
    end else begin
      read_pending <= read;
      if (read) begin
        read_address <= address;
      end
    end
  end

  assign rd_region = read_address[4];
  assign rd_cond   = read_address[3:0];

  logic         read_coef;
  logic         read_tap;
  logic [159:0] tap_table;
  logic [9:0]   tap_value;
  logic [15:0]  read_value;

  assign read_coef = (read_address[11:9] == REG_COEF_BASE[11:9]);
  assign read_tap  = (read_address[11:4] == REG_TAP_BASE[11:4]) & (read_address[3:0] < 4'd12);
  assign tap_table = {40'd0, taps};
  assign tap_value = tap_table[10*read_address[3:0] +: 10];

  always_comb begin
    read_value = 16'h0000;
    if (read_address[11:5] == REG_HIT_COUNT_BASE[11:5]) begin
      read_value = rd_hits;
    end else if (read_tap) begin
      read_value = {{6{tap_value[9]}}, tap_value};
    end else begin
      case (read_address)
        REG_ID:              read_value = ID_VALUE;
        REG_STATUS:          read_value = {9'd0, sticky, aligned};
        REG_LANE_RESET:      read_value = {13'd0, lane_rst_busy};
        REG_WINDOW_LEN:      read_value = {1'b0, pend_window_len};
        REG_LAMBDA:          read_value = {13'd0, pend_lambda};
        REG_STEP:            read_value = {12'd0, pend_step};
        REG_PHASE:           read_value = {14'd0, pend_phase};
        REG_DEFAULT_VAR:     read_value = default_var;
        REG_WINDOW_COUNT:    read_value = window_count;
        REG_SOLVE_CYCLES:    read_value = solve_cycles;
        REG_DROP_COUNT:      read_value = drop_count;
        REG_SKIP_COUNT:      read_value = skip_count;
        REG_PIVOT_COUNT:     read_value = pivot_count;
        REG_READ_DROP_COUNT: read_value = read_drop_count;
        REG_SET_COUNT:       read_value = set_count;
        REG_BAD_PKT_COUNT:   read_value = bad_packet_count;
        REG_OVF_FLAGS0:      read_value = ovf_flags0;
        REG_OVF_FLAGS1:      read_value = ovf_flags1;
        REG_HIST_VALID:      read_value = hist_valid;
        default:             read_value = 16'h0000;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Response queue
  // ---------------------------------------------------------------------------
  // Pointers carry a wrap bit, so a full queue differs from an empty one.
  logic [11:0] entry_address [QUEUE_DEPTH];
  logic [15:0] entry_data    [QUEUE_DEPTH];
  logic        entry_ready   [QUEUE_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  fetch_pointer;
  logic [2:0]  occupancy;
  logic        queue_full;
  logic        push;

  assign occupancy    = write_pointer - read_pointer;
  assign queue_full   = (occupancy == 3'(QUEUE_DEPTH));
  assign push         = read_pending & ~queue_full;
  assign read_dropped = read_pending & queue_full;

  assign resp_valid = (occupancy != 3'd0) & entry_ready[read_pointer[1:0]];
  assign resp_word0 = {OP_READ, entry_address[read_pointer[1:0]]};
  assign resp_word1 = entry_data[read_pointer[1:0]];

  always_ff @(posedge aclk) begin
    if (rst_a) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (resp_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient fetch
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    FETCH_SCAN,
    FETCH_REQUEST,
    FETCH_WAIT
  } fetch_state_t;

  fetch_state_t fetch_state;
  logic [1:0]   fetch_slot;
  logic         fetch_behind;
  logic         fetch_coef;
  logic         fetch_done;
  logic [15:0]  fetch_part;

  assign fetch_slot   = fetch_pointer[1:0];
  assign fetch_behind = (fetch_pointer != write_pointer);
  assign fetch_coef   = (entry_address[fetch_slot][11:9] == REG_COEF_BASE[11:9]);
  assign fetch_done   = (fetch_state == FETCH_WAIT) & cr_rvalid;
  assign fetch_part   = cr_rdata[16*entry_address[fetch_slot][1:0] +: 16];

  // The request is raised from the scan state as well, to save a cycle of
  // read latency against the four-entry queue.
  assign cr_req  = (fetch_state == FETCH_REQUEST) | ((fetch_state == FETCH_SCAN) & fetch_behind & fetch_coef);
  assign cr_addr = entry_address[fetch_slot][8:2];

  always_ff @(posedge aclk) begin
    if (rst_a) begin
      fetch_state   <= FETCH_SCAN;
      fetch_pointer <= 3'd0;
    end else begin
      case (fetch_state)
        FETCH_SCAN: begin
          if (fetch_behind) begin
            if (fetch_coef) begin
              fetch_state <= cr_grant ? FETCH_WAIT : FETCH_REQUEST;
            end else begin
              fetch_pointer <= fetch_pointer + 3'd1;
            end
          end
        end
        FETCH_REQUEST: begin
          if (cr_grant) begin
            fetch_state <= FETCH_WAIT;
          end
        end
        FETCH_WAIT: begin
          if (cr_rvalid) begin
            fetch_state   <= FETCH_SCAN;
            fetch_pointer <= fetch_pointer + 3'd1;
          end
        end
        default: begin
          fetch_state <= FETCH_SCAN;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Queue entries
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic push_here;
    logic fill_here;

    assign push_here = push & (write_pointer[1:0] == 2'(i));
    assign fill_here = fetch_done & (fetch_slot == 2'(i));

    always_ff @(posedge aclk) begin
      if (rst_a) begin
        entry_address[i] <= 12'h000;
        entry_data[i]    <= 16'h0000;
        entry_ready[i]   <= 1'b0;
      end else if (push_here) begin
        entry_address[i] <= read_address;
        entry_data[i]    <= read_value;
        entry_ready[i]   <= ~read_coef;
      end else if (fill_here) begin
        entry_data[i]  <= fetch_part;
        entry_ready[i] <= 1'b1;
      end
    end
  end

endmodule
