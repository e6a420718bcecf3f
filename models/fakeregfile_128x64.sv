// ============================================================================
// fakeregfile_128x64.sv
// Behavioural model of the 128x64 register file
// ============================================================================
// Written from the pins of the macro's Liberty view: a read port (rclk,
// ren_in, raddr_in, rdata_out) and a write port with bit enables (wclk,
// wen_in, waddr_in, wdata_in, wmask_in), 128 words of 64 bits.

module fakeregfile_128x64 (
  input  logic        rclk,       // read clock
  input  logic        ren_in,     // read enable
  input  logic [6:0]  raddr_in,   // read address
  output logic [63:0] rdata_out,  // read data, held until the next read
  input  logic        wclk,       // write clock
  input  logic        wen_in,     // write enable
  input  logic [6:0]  waddr_in,   // write address
  input  logic [63:0] wdata_in,   // write data
  input  logic [63:0] wmask_in    // write bit enables
);

  logic [63:0] memory [128];

  // Both ports update with nonblocking assignments, so a read on the edge of
  // a write to the same row returns the old data, as the macro does.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
