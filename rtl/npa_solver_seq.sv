// ============================================================================
// npa_solver_seq.sv
// Solver slot timer and condition counter
// ============================================================================

module npa_solver_seq (
  input  logic        aclk,          // gated solver clock
  input  logic        rst_a,         // synchronous reset, active high
  input  logic        win_close,     // window close, cycle CLOSE
  input  logic        last_write,    // last coefficient write of the slot
  output logic        running,       // a solve is in progress
  output logic        in_slot,       // offset is inside a condition slot
  output logic [7:0]  offset,        // slot offset
  output logic [7:0]  offset_ahead,  // offset of the next cycle while running
  output logic [3:0]  cond,          // condition of the slot
  output logic [11:0] elapsed,       // cycles since CLOSE
  output logic        finish         // last coefficient write of condition 15
);

  localparam logic [7:0] SLOT_LAST = 8'(npa_pkg::SLOT_CYCLES - 1);

  // The offset starts at -5 (251), so that slot 0 begins SOLVE_START cycles
  // after the close and the ROM, which is empty above 239, issues nothing.
  localparam logic [7:0] OFFSET_START = 8'(256 - npa_pkg::SOLVE_START + 1);

  logic       start;
  logic       stop;
  logic       running_next;
  logic [7:0] offset_next;
  logic [3:0] cond_next;

  assign start  = win_close & ~running;
  assign finish = running & last_write & (cond == 4'd15);
  assign stop   = finish;

  // ---------------------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------------------
  assign offset_ahead = (offset == SLOT_LAST) ? 8'd0 : offset + 8'd1;

  always_comb begin
    running_next = running;
    offset_next  = offset;
    cond_next    = cond;
    if (start) begin
      running_next = 1'b1;
      offset_next  = OFFSET_START;
      cond_next    = 4'd0;
    end else if (running) begin
      offset_next = offset_ahead;
      if (offset == SLOT_LAST) begin
        cond_next = cond + 4'd1;
      end
      if (stop) begin
        running_next = 1'b0;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (rst_a) begin
      running <= 1'b0;
      offset  <= 8'd0;
      cond    <= 4'd0;
      elapsed <= 12'd0;
    end else begin
      running <= running_next;
      offset  <= offset_next;
      cond    <= cond_next;
      elapsed <= start ? 12'd1 : elapsed + {11'd0, running};
    end
  end

  assign in_slot = running & (offset <= SLOT_LAST);

endmodule
