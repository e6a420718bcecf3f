// ============================================================================
// npa_tx.sv
// TX framer, TCLK divider and launch flops
// ============================================================================

module npa_tx
  import npa_pkg::*;
#(
  parameter int FIFO_DEPTH = 4             // prefetched coefficient words, a power of 2
) (
  input  logic        aclk,                // core clock
  input  logic        rst_a,               // synchronous reset, active high
  input  logic        scan_en,             // clock gate test enable

  input  logic        stream_start,        // start streaming the active set
  input  logic        active_set,          // active coefficient set
  output logic        st_req,              // stream read request, held until st_rvalid
  output logic [6:0]  st_addr,             // stream read address
  input  logic [63:0] st_rdata,            // stream read data
  input  logic        st_rvalid,           // st_rdata valid
  output logic        stream_busy,         // set pending or on the link

  input  logic        resp_valid,          // response queue head ready
  input  logic [15:0] resp_word0,          // response opcode and address
  input  logic [15:0] resp_word1,          // response data
  output logic        resp_pop,            // second response word launched
  output logic        ev_set_start,        // set header launched

  output logic        tclk,                // forwarded TX clock
  output logic [15:0] tx_data,             // TX word
  output logic        tx_valid,            // TX word valid
  output logic        tx_resp              // TX word is a response
);

  localparam int SET_WORDS = 256;
  localparam int SET_FETCH = 64;

  // ---------------------------------------------------------------------------
  // TCLK divider
  // ---------------------------------------------------------------------------
  // The divider flop drives only the pin buffer and its own feedback. A twin
  // flop carries the phase to the launch logic, so that the fanout of the
  // enables stays off the clock net. Both are kept, as synthesis would
  // otherwise join two registers that are equal from reset.
  (* keep *) logic tclk_q;
  (* keep *) logic tclk_high;
  logic            launch;

  always_ff @(posedge aclk) begin
    if (rst_a) begin
      tclk_q    <= 1'b0;
      tclk_high <= 1'b0;
    end else begin
      tclk_q    <= ~tclk_q;
      tclk_high <= ~tclk_high;
    end
  end

  npa_tclk_buf u_tclk_buf (
    .clk_in  (tclk_q),
    .clk_out (tclk)
  );

  // Words launch on the edge on which TCLK falls.
  assign launch = tclk_high;

  // ---------------------------------------------------------------------------
  // Framer clock gate
  // ---------------------------------------------------------------------------
  logic       framer_clk;
  logic       framer_en;
  logic       set_pending;
  logic       in_set;
  logic       resp_second;
  logic       resp_ready;
  logic       request_q;
  logic [6:0] fetch_left;

  assign framer_en = stream_start | set_pending | in_set | resp_ready | resp_second | request_q | (fetch_left != 7'd0);

  npa_clock_gate u_framer_gate (
    .clk     (aclk),
    .en      (framer_en),
    .rst     (rst_a),
    .scan_en (scan_en),
    .gclk    (framer_clk)
  );

  // ---------------------------------------------------------------------------
  // Prefetch buffer
  // ---------------------------------------------------------------------------
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int COUNT_BITS   = POINTER_BITS + 1;

  logic [63:0]             fifo_word [FIFO_DEPTH];
  logic [POINTER_BITS-1:0] fifo_read;
  logic [POINTER_BITS-1:0] fifo_write;
  logic [COUNT_BITS-1:0]   fifo_count;
  logic                    fifo_pop;
  logic                    fifo_ready;
  logic [63:0]             fifo_head;
  logic [5:0]              fetch_addr;
  logic                    fetch_arrive;

  assign fetch_arrive = st_rvalid & request_q;
  assign fifo_head    = fifo_word[fifo_read];
  assign fifo_ready   = (fifo_count == COUNT_BITS'(FIFO_DEPTH)) | ((fetch_left == 7'd0) & (fifo_count != '0));
  assign st_req       = request_q;
  assign st_addr      = {active_set, fetch_addr};

  always_ff @(posedge framer_clk) begin
    if (rst_a) begin
      request_q  <= 1'b0;
      fetch_addr <= 6'd0;
      fetch_left <= 7'd0;
      fifo_read  <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
    end else begin
      if (stream_start) begin
        fetch_addr <= 6'd0;
        fetch_left <= 7'(SET_FETCH);
      end else if (fetch_arrive) begin
        fetch_addr <= fetch_addr + 6'd1;
        fetch_left <= fetch_left - 7'd1;
      end

      if (fetch_arrive) begin
        request_q <= 1'b0;
      end else if ((fetch_left != 7'd0) & (fifo_count != COUNT_BITS'(FIFO_DEPTH)) & ~stream_start) begin
        request_q <= 1'b1;
      end

      if (fetch_arrive) begin
        fifo_write <= fifo_write + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 1'b1;
      end
      fifo_count <= fifo_count + COUNT_BITS'(fetch_arrive) - COUNT_BITS'(fifo_pop);
    end
  end

  always_ff @(posedge framer_clk) begin
    if (fetch_arrive) begin
      fifo_word[fifo_write] <= st_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Response ready
  // ---------------------------------------------------------------------------
  // The queue head is taken through a flop to cut the path from the queue
  // pointers through the word choice and back. The head changes only on a
  // launch edge and launch edges are two cycles apart, so the flop always
  // shows the head that the next launch sends.
  always_ff @(posedge aclk) begin
    if (rst_a) begin
      resp_ready <= 1'b0;
    end else begin
      resp_ready <= resp_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Word selection
  // ---------------------------------------------------------------------------
  // A header needs one idle word before it, and the idle word is sent only
  // once the prefetch buffer is ready. The idle word and header go ahead of
  // a waiting response, and each response owes the set one data word, so
  // that a steady response load cannot hold a set on the link.
  typedef enum logic [2:0] {
    SLOT_IDLE,
    SLOT_GAP,
    SLOT_HEADER,
    SLOT_RESP0,
    SLOT_RESP1,
    SLOT_DATA
  } slot_t;

  slot_t       slot;
  logic [7:0]  word_index;
  logic [11:0] set_number;
  logic        data_owed;
  logic        tx_valid_q;
  logic        tx_resp_q;
  logic [15:0] tx_data_q;
  logic [15:0] next_data;
  logic        next_valid;
  logic        next_resp;

  always_comb begin
    if (resp_second) begin
      slot = SLOT_RESP1;
    end else if (set_pending & ~in_set & fifo_ready & tx_valid_q) begin
      slot = SLOT_GAP;
    end else if (set_pending & ~in_set & fifo_ready) begin
      slot = SLOT_HEADER;
    end else if (in_set & data_owed & (fifo_count != '0)) begin
      slot = SLOT_DATA;
    end else if (resp_ready) begin
      slot = SLOT_RESP0;
    end else if (in_set & (fifo_count != '0)) begin
      slot = SLOT_DATA;
    end else begin
      slot = SLOT_IDLE;
    end
  end

  always_comb begin
    next_data  = 16'h0000;
    next_valid = 1'b0;
    next_resp  = 1'b0;
    case (slot)
      SLOT_HEADER: begin
        next_data  = {SET_HEADER_TAG, set_number};
        next_valid = 1'b1;
      end
      SLOT_RESP0: begin
        next_data  = resp_word0;
        next_valid = 1'b1;
        next_resp  = 1'b1;
      end
      SLOT_RESP1: begin
        next_data  = resp_word1;
        next_valid = 1'b1;
        next_resp  = 1'b1;
      end
      SLOT_DATA: begin
        next_data  = fifo_head[16*word_index[1:0] +: 16];
        next_valid = 1'b1;
      end
      default: begin
        next_data  = 16'h0000;
        next_valid = 1'b0;
      end
    endcase
  end

  assign fifo_pop     = launch & (slot == SLOT_DATA) & (word_index[1:0] == 2'd3);
  assign resp_pop     = launch & (slot == SLOT_RESP1);
  assign ev_set_start = launch & (slot == SLOT_HEADER);
  assign stream_busy  = set_pending | in_set;

  // ---------------------------------------------------------------------------
  // Frame state
  // ---------------------------------------------------------------------------
  always_ff @(posedge framer_clk) begin
    if (rst_a) begin
      set_pending <= 1'b0;
      in_set      <= 1'b0;
      resp_second <= 1'b0;
      data_owed   <= 1'b0;
      word_index  <= 8'd0;
      set_number  <= 12'd0;
    end else begin
      if (stream_start) begin
        set_pending <= 1'b1;
      end else if (launch & (slot == SLOT_HEADER)) begin
        set_pending <= 1'b0;
      end

      if (launch) begin
        case (slot)
          SLOT_HEADER: begin
            in_set     <= 1'b1;
            data_owed  <= 1'b0;
            word_index <= 8'd0;
            set_number <= set_number + 12'd1;
          end
          SLOT_RESP0: begin
            resp_second <= 1'b1;
          end
          SLOT_RESP1: begin
            resp_second <= 1'b0;
            data_owed   <= in_set;
          end
          SLOT_DATA: begin
            data_owed  <= 1'b0;
            word_index <= word_index + 8'd1;
            if (word_index == 8'(SET_WORDS - 1)) begin
              in_set <= 1'b0;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Launch flops
  // ---------------------------------------------------------------------------
  always_ff @(posedge aclk) begin
    if (rst_a) begin
      tx_data_q  <= 16'h0000;
      tx_valid_q <= 1'b0;
      tx_resp_q  <= 1'b0;
    end else if (launch) begin
      tx_data_q  <= next_data;
      tx_valid_q <= next_valid;
      tx_resp_q  <= next_resp;
    end
  end

  assign tx_data  = tx_data_q;
  assign tx_valid = tx_valid_q;
  assign tx_resp  = tx_resp_q;

endmodule
