// ============================================================================
// npa_rx_align.sv
// RX FIFO read sides and lane alignment
// ============================================================================

module npa_rx_align
  import npa_pkg::*;
(
  input  logic           aclk,             // core clock
  input  logic           rst_a,            // ACLK domain reset
  input  logic [2:0]     lane_hold,        // read-side hold: [0] lane 0, [1] lane C, [2] lane 1
  input  logic [8*32-1:0] lane0_words,     // lane 0 FIFO storage
  input  logic [3:0]     lane0_wptr_gray,  // lane 0 Gray write pointer
  input  logic [8*10-1:0] lanec_words,     // lane C FIFO storage, {pkt, valid, tbit}
  input  logic [3:0]     lanec_wptr_gray,  // lane C Gray write pointer
  input  logic [8*32-1:0] lane1_words,     // lane 1 FIFO storage
  input  logic [3:0]     lane1_wptr_gray,  // lane 1 Gray write pointer
  output logic [1:0]     st_kind,          // aligned stream word kind
  output logic [31:0]    st_y0,            // reader 0 word
  output logic [31:0]    st_y1,            // reader 1 word
  output logic [7:0]     st_bits,          // tentative bits
  output logic           ev_underflow,     // underflow while aligned
  output logic           ev_overflow,      // overflow while aligned
  output logic           ev_marker_lost,   // broken marker while aligned
  output logic           aligned           // alignment state
);

  localparam int LANES  = 3;
  localparam int LANE_C = 1;

  // A seen level above 4 counts as an overflow, well below the 8 entries.
  // A word is read up to three ACLK cycles after the write that the level
  // shows, and a fast lane clock can write four more entries in that time.
  // Aligned lanes sit at 3 or less.
  localparam logic [3:0] LEVEL_LIMIT = 4'd4;

  // A hunting lane sits at one entry. One that holds more after a clock fault
  // restarts from its write pointer, so that it enters alignment low. A marker
  // among the dropped words is lost and the next one is used.
  localparam logic [3:0] HUNT_LIMIT = 4'd2;

  // --------------------------------------------------------------------------
  // Lane inputs
  // --------------------------------------------------------------------------
  logic [31:0] lane_words [LANES][8];
  logic [3:0]  wptr_gray  [LANES];

  assign wptr_gray[0]      = lane0_wptr_gray;
  assign wptr_gray[LANE_C] = lanec_wptr_gray;
  assign wptr_gray[2]      = lane1_wptr_gray;

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    assign lane_words[0][entry]      = lane0_words[32*entry +: 32];
    assign lane_words[LANE_C][entry] = {22'd0, lanec_words[10*entry +: 10]};
    assign lane_words[2][entry]      = lane1_words[32*entry +: 32];
  end

  // --------------------------------------------------------------------------
  // Read sides
  // --------------------------------------------------------------------------
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0] head_marker;
  logic [31:0]      head_word [LANES];
  logic [LANES-1:0] level_over;
  logic [LANES-1:0] level_high;
  logic [LANES-1:0] consume;
  logic [LANES-1:0] flush;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_read
    logic [3:0]  wptr_sync;
    logic [3:0]  wptr_bin;
    logic [3:0]  rptr;
    logic [3:0]  level;
    logic        load;
    logic [31:0] read_data;
    logic        read_marker;

    npa_sync_bits #(
      .WIDTH (4)
    ) u_wptr_sync (
      .clk (aclk),
      .d   (wptr_gray[lane]),
      .q   (wptr_sync)
    );

    assign wptr_bin[3] = wptr_sync[3];
    assign wptr_bin[2] = wptr_bin[3] ^ wptr_sync[2];
    assign wptr_bin[1] = wptr_bin[2] ^ wptr_sync[1];
    assign wptr_bin[0] = wptr_bin[1] ^ wptr_sync[0];

    assign level            = wptr_bin - rptr;
    assign level_over[lane] = level > LEVEL_LIMIT;
    assign level_high[lane] = level > HUNT_LIMIT;

    // Storage is read only after its pointer has passed the synchronizer,
    // so the read mux sees stable entries.
    assign read_data = lane_words[lane][rptr[2:0]];

    if (lane == LANE_C) begin : g_control
      assign read_marker = read_data[9] & read_data[8];
    end else begin : g_reader
      assign read_marker = read_data == MARKER_WORD;
    end

    assign load = (~head_valid[lane] | consume[lane]) & (level != 4'd0);

    always_ff @(posedge aclk) begin
      if (rst_a) begin
        rptr             <= 4'd0;
        head_valid[lane] <= 1'b0;
      end else if (flush[lane]) begin
        rptr             <= wptr_bin;
        head_valid[lane] <= 1'b0;
      end else if (load) begin
        rptr             <= rptr + 4'd1;
        head_valid[lane] <= 1'b1;
      end else if (consume[lane]) begin
        head_valid[lane] <= 1'b0;
      end
    end

    always_ff @(posedge aclk) begin
      if (load) begin
        head_word[lane]   <= read_data;
        head_marker[lane] <= read_marker;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Alignment state
  // --------------------------------------------------------------------------
  localparam logic [1:0] HUNT    = 2'd0;
  localparam logic [1:0] SPARE   = 2'd1;
  localparam logic [1:0] ALIGNED = 2'd2;

  logic [1:0] state;
  logic [1:0] state_next;
  logic       any_hold;
  logic       any_over;
  logic       all_valid;
  logic       all_marker;
  logic       control_marker;
  logic       reader_markers;
  logic       underflow;
  logic       overflow;
  logic       marker_lost;
  logic       flush_all;
  logic       emit;
  logic [1:0] kind;

  assign any_hold       = |lane_hold;
  assign any_over       = |level_over;
  assign all_valid      = &head_valid;
  assign all_marker     = &(head_valid & head_marker);
  assign control_marker = head_marker[LANE_C];
  assign reader_markers = head_marker[0] & head_marker[2];

  // Errors count only while aligned and outside a lane reset
  assign overflow    = (state == ALIGNED) & ~any_hold & any_over;
  assign underflow   = (state == ALIGNED) & ~any_hold & ~any_over & ~all_valid;
  assign marker_lost = (state == ALIGNED) & ~any_hold & ~any_over & all_valid & control_marker & ~reader_markers;

  always_comb begin
    state_next = state;
    consume    = '0;
    flush_all  = 1'b0;
    emit       = 1'b0;
    case (state)
      HUNT: begin
        consume = head_valid & ~head_marker;
        if (all_marker & ~any_hold & ~any_over) begin
          state_next = SPARE;
        end
      end
      SPARE: begin
        if (any_hold | any_over) begin
          state_next = HUNT;
          flush_all  = 1'b1;
        end else begin
          consume    = '1;
          state_next = ALIGNED;
        end
      end
      ALIGNED: begin
        if (any_hold | overflow | underflow | marker_lost) begin
          state_next = HUNT;
          flush_all  = 1'b1;
        end else begin
          consume = '1;
          emit    = ~control_marker;
        end
      end
      default: begin
        state_next = HUNT;
        flush_all  = 1'b1;
      end
    endcase
  end

  // A held marker whose lane runs over the limit is stale, so hunting drops
  // it. Every lane restarts from its write pointer after a hold.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_flush
    logic holding;
    logic restart;

    assign holding     = head_valid[lane] & head_marker[lane];
    assign restart     = holding ? level_over[lane] : level_high[lane];
    assign flush[lane] = any_hold | flush_all | ((state == HUNT) & restart);
  end

  always_ff @(posedge aclk) begin
    if (rst_a) begin
      state <= HUNT;
    end else begin
      state <= state_next;
    end
  end

  assign aligned = state == ALIGNED;

  // --------------------------------------------------------------------------
  // Aligned stream
  // --------------------------------------------------------------------------
  always_comb begin
    case (head_word[LANE_C][9:8])
      2'b01:   kind = KIND_SAMPLE;
      2'b10:   kind = KIND_PACKET;
      default: kind = KIND_IDLE;
    endcase
  end

  always_ff @(posedge aclk) begin
    if (rst_a) begin
      st_kind        <= KIND_NONE;
      ev_underflow   <= 1'b0;
      ev_overflow    <= 1'b0;
      ev_marker_lost <= 1'b0;
    end else begin
      st_kind        <= emit ? kind : KIND_NONE;
      ev_underflow   <= underflow;
      ev_overflow    <= overflow;
      ev_marker_lost <= marker_lost;
    end
  end

  always_ff @(posedge aclk) begin
    if (emit) begin
      st_y0   <= head_word[0];
      st_y1   <= head_word[2];
      st_bits <= head_word[LANE_C][7:0];
    end
  end

endmodule
