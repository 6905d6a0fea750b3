// ----------------------------------------------------------------------------
// mxu_sram_256x128.sv : 256x128 SRAM with read data register
// ----------------------------------------------------------------------------
module mxu_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [127:0] macro_data;

  fakeram_256x128 u_sram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_data)
  );

  // Read data register
  // It samples every cycle, because the macro holds its read data while it
  // is idle or written, so a word stays here until the next read.
  always_ff @(posedge clk) begin
    rdata <= macro_data;
  end

endmodule
