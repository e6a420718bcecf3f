// ============================================================================
// fakeram7_128x64.sv
// Behavioural model of the 128x64 single-port SRAM
// ============================================================================

module fakeram7_128x64 (
  input  logic        clk,      // clock
  input  logic        ce_in,    // access enable
  input  logic        we_in,    // write, else read
  input  logic [6:0]  addr_in,  // word address
  input  logic [63:0] wd_in,    // write data
  output logic [63:0] rd_out    // read data, held until the next read
);

  logic [63:0] memory [128];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
