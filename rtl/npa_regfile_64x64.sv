// ============================================================================
// npa_regfile_64x64.sv
// Wrapper of the 64x64 two-port register file macro
// ============================================================================

module npa_regfile_64x64 (
  input  logic        clk,         // read and write clock
  input  logic        read_en,     // read enable
  input  logic [5:0]  read_addr,   // read row
  output logic [63:0] read_data,   // read data, held until the next read
  input  logic        write_en,    // write enable
  input  logic [5:0]  write_addr,  // write row
  input  logic [63:0] write_data   // write data
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
