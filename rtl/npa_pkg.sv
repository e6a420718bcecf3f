// ============================================================================
// npa_pkg.sv
// Shared constants of the Kirtle-NPA block
// ============================================================================

package npa_pkg;

  // ---------------------------------------------------------------------------
  // Stream word kinds
  // ---------------------------------------------------------------------------
  localparam logic [1:0] KIND_NONE   = 2'd0;
  localparam logic [1:0] KIND_IDLE   = 2'd1;
  localparam logic [1:0] KIND_SAMPLE = 2'd2;
  localparam logic [1:0] KIND_PACKET = 2'd3;

  localparam logic [31:0] MARKER_WORD = 32'h5AC3_3CA5;

  // ---------------------------------------------------------------------------
  // Packet opcodes
  // ---------------------------------------------------------------------------
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ  = 4'h2;

  // ---------------------------------------------------------------------------
  // Register addresses
  // ---------------------------------------------------------------------------
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_STATUS          = 12'h001;
  localparam logic [11:0] REG_LANE_RESET      = 12'h002;
  localparam logic [11:0] REG_WINDOW_LEN      = 12'h004;
  localparam logic [11:0] REG_LAMBDA          = 12'h005;
  localparam logic [11:0] REG_STEP            = 12'h006;
  localparam logic [11:0] REG_PHASE           = 12'h007;
  localparam logic [11:0] REG_DEFAULT_VAR     = 12'h008;
  localparam logic [11:0] REG_TAP_BASE        = 12'h010;
  localparam logic [11:0] REG_WINDOW_COUNT    = 12'h020;
  localparam logic [11:0] REG_SOLVE_CYCLES    = 12'h021;
  localparam logic [11:0] REG_DROP_COUNT      = 12'h022;
  localparam logic [11:0] REG_SKIP_COUNT      = 12'h023;
  localparam logic [11:0] REG_PIVOT_COUNT     = 12'h024;
  localparam logic [11:0] REG_READ_DROP_COUNT = 12'h025;
  localparam logic [11:0] REG_SET_COUNT       = 12'h026;
  localparam logic [11:0] REG_BAD_PKT_COUNT   = 12'h027;
  localparam logic [11:0] REG_HIT_COUNT_BASE  = 12'h040;
  localparam logic [11:0] REG_OVF_FLAGS0      = 12'h060;
  localparam logic [11:0] REG_OVF_FLAGS1      = 12'h061;
  localparam logic [11:0] REG_HIST_VALID      = 12'h062;
  localparam logic [11:0] REG_COEF_BASE       = 12'h800;

  localparam logic [15:0] ID_VALUE            = 16'h4E50;

  // ---------------------------------------------------------------------------
  // Reset values and ranges
  // ---------------------------------------------------------------------------
  localparam logic [14:0] WINDOW_LEN_MIN      = 15'd4096;
  localparam logic [14:0] WINDOW_LEN_MAX      = 15'd16384;
  localparam logic [14:0] WINDOW_LEN_RESET    = 15'd4096;
  localparam logic [2:0]  LAMBDA_RESET        = 3'd3;
  localparam logic [3:0]  STEP_RESET          = 4'd8;
  localparam logic [15:0] DEFAULT_VAR_RESET   = 16'h0100;

  localparam int LANE_RESET_CYCLES = 16;
  localparam int LANE_HOLD_CYCLES  = 8;

  // ---------------------------------------------------------------------------
  // Solver schedule
  // ---------------------------------------------------------------------------
  localparam int SOLVE_START       = 6;
  localparam int SLOT_CYCLES       = 240;
  localparam int STEAL_WINDOW_READ = 0;
  localparam int STEAL_HIST_READ   = 1;
  localparam int STEAL_HIST_WRITE  = 120;
  localparam int CONDITIONS        = 16;
  localparam int ENTRIES           = 21;

  localparam logic [3:0] SET_HEADER_TAG = 4'hA;

endpackage
