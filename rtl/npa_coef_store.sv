// ============================================================================
// npa_coef_store.sv
// Coefficient store: macro, arbiter, active set, swap
// ============================================================================

module npa_coef_store (
  input  logic        aclk,          // core clock
  input  logic        rst_a,         // synchronous reset, active high
  input  logic        sv_req,        // solver access, always granted
  input  logic        sv_we,         // solver write
  input  logic [6:0]  sv_addr,       // solver word address
  input  logic [63:0] sv_wdata,      // solver write data
  output logic [63:0] sv_rdata,      // read data, two cycles after the grant
  input  logic        solve_done,    // conditions processed, or defaults written
  input  logic        init_busy,     // defaults being written
  input  logic [15:0] init_variance, // variance of the default sets
  output logic        active_set,    // set being streamed
  output logic        stream_start,  // start of a set's stream
  input  logic        stream_busy,   // stream in progress
  input  logic        st_req,        // stream read, held until st_rvalid
  input  logic [6:0]  st_addr,       // stream word, bit 6 replaced by the active set
  output logic [63:0] st_rdata,      // stream read data
  output logic        st_rvalid,     // stream read data valid
  input  logic        cr_req,        // register read, held until cr_grant
  input  logic [6:0]  cr_addr,       // register read word address
  output logic        cr_grant,      // register read granted
  output logic [63:0] cr_rdata,      // register read data
  output logic        cr_rvalid      // register read data valid
);

  logic        st_grant;
  logic        st_outstanding;
  logic        ram_enable;
  logic        ram_write;
  logic [6:0]  ram_addr;
  logic [63:0] ram_read_data;
  logic        read1;
  logic        stream_read1;
  logic        register_read1;
  logic        stream_read2;
  logic        register_read2;
  logic        default_read1;
  logic        default_read2;
  logic        odd_word1;
  logic        odd_word2;
  logic [63:0] read_q;
  logic        first_pending;
  logic        swap_pending;
  logic        stream_owed;
  logic        start_now;

  // ---------------------------------------------------------------------------
  // Arbiter: solver, stream, register reads
  // ---------------------------------------------------------------------------
  // Until the defaults are written a register read is answered with the
  // default word of its address and needs no macro cycle, so it is granted
  // beside the solver's 128 back-to-back default writes.
  assign st_grant = ~rst_a & ~sv_req & st_req & ~st_outstanding;
  assign cr_grant = ~rst_a & ~st_grant & cr_req & (~sv_req | init_busy);

  assign ram_enable = ~rst_a & (sv_req | st_grant | cr_grant);
  assign ram_write  = sv_req & sv_we;

  always_comb begin
    if (sv_req) begin
      ram_addr = sv_addr;
    end else if (st_grant) begin
      ram_addr = {active_set, st_addr[5:0]};
    end else begin
      ram_addr = cr_addr;
    end
  end

  npa_ram_128x64 u_ram (
    .clk        (aclk),
    .enable     (ram_enable),
    .write_en   (ram_write),
    .addr       (ram_addr),
    .write_data (sv_wdata),
    .read_data  (ram_read_data)
  );

  // ---------------------------------------------------------------------------
  // Read return
  // ---------------------------------------------------------------------------
  always_ff @(posedge aclk) begin
    if (rst_a) begin
      read1          <= 1'b0;
      stream_read1   <= 1'b0;
      register_read1 <= 1'b0;
      stream_read2   <= 1'b0;
      register_read2 <= 1'b0;
      default_read1  <= 1'b0;
      default_read2  <= 1'b0;
      odd_word1      <= 1'b0;
      odd_word2      <= 1'b0;
      st_outstanding <= 1'b0;
    end else begin
      read1          <= ram_enable & ~ram_write;
      stream_read1   <= st_grant;
      register_read1 <= cr_grant;
      stream_read2   <= stream_read1;
      register_read2 <= register_read1;
      default_read1  <= cr_grant & init_busy;
      default_read2  <= default_read1;
      odd_word1      <= cr_addr[0];
      odd_word2      <= odd_word1;
      if (st_grant) begin
        st_outstanding <= 1'b1;
      end else if (stream_read2) begin
        st_outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (read1) begin
      read_q <= ram_read_data;
    end
  end

  assign sv_rdata  = read_q;
  assign st_rdata  = read_q;
  assign cr_rdata  = default_read2 ? {8'd0, odd_word2 ? init_variance : 16'd0, 40'd0} : read_q;
  assign st_rvalid = stream_read2;
  assign cr_rvalid = register_read2;

  // ---------------------------------------------------------------------------
  // Active set and stream start
  // ---------------------------------------------------------------------------
  // A start waits until the stream it launched has been seen busy, so that a
  // slow rise of stream_busy cannot let a second start through.
  assign start_now = (first_pending | swap_pending) & ~stream_busy & ~stream_owed;

  always_ff @(posedge aclk) begin
    if (rst_a) begin
      active_set    <= 1'b0;
      stream_start  <= 1'b0;
      first_pending <= 1'b0;
      swap_pending  <= 1'b0;
      stream_owed   <= 1'b0;
    end else begin
      stream_start <= start_now;
      if (start_now) begin
        first_pending <= 1'b0;
        swap_pending  <= 1'b0;
        stream_owed   <= 1'b1;
        if (swap_pending) begin
          active_set <= ~active_set;
        end
      end else if (solve_done) begin
        first_pending <= first_pending | init_busy;
        swap_pending  <= swap_pending | ~init_busy;
      end
      if (stream_busy) begin
        stream_owed <= 1'b0;
      end
    end
  end

endmodule
