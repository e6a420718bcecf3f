// ============================================================================
// npa_ram_128x64.sv
// Wrapper of the 128x64 single-port SRAM macro
// ============================================================================

module npa_ram_128x64 (
  input  logic        clk,         // clock
  input  logic        enable,      // access enable
  input  logic        write_en,    // write, else read
  input  logic [6:0]  addr,        // word address
  input  logic [63:0] write_data,  // write data
  output logic [63:0] read_data    // read data, held until the next read
);

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_en),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
