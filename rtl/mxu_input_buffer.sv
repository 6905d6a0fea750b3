// ----------------------------------------------------------------------------
// mxu_input_buffer.sv : four input banks as two ping-pong pairs
// ----------------------------------------------------------------------------
module mxu_input_buffer
  import mxu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // Ingress writes, one enable per pair
  input  logic [1:0]             write_enable,
  input  logic [7:0]             write_addr,
  input  logic [WORD_BITS-1:0]   write_data,

  // Unpacker reads, one enable per pair, pair p in [256p+255:256p]
  input  logic [1:0]             read_enable,
  input  logic [7:0]             read_addr,
  output logic [2*WORD_BITS-1:0] read_data
);

  logic [1:0] pair_ce;
  logic [7:0] pair_addr [2];

  // Port selection per pair
  for (genvar p = 0; p < 2; p++) begin : g_port
    assign pair_ce[p]   = write_enable[p] | read_enable[p];
    assign pair_addr[p] = write_enable[p] ? write_addr : read_addr;
  end

  // Pair 0
  mxu_sram_256x128 u_bank_0 (
    .clk   (clk),
    .ce    (pair_ce[0]),
    .we    (write_enable[0]),
    .addr  (pair_addr[0]),
    .wdata (write_data[127:0]),
    .rdata (read_data[127:0])
  );

  mxu_sram_256x128 u_bank_1 (
    .clk   (clk),
    .ce    (pair_ce[0]),
    .we    (write_enable[0]),
    .addr  (pair_addr[0]),
    .wdata (write_data[255:128]),
    .rdata (read_data[255:128])
  );

  // Pair 1
  mxu_sram_256x128 u_bank_2 (
    .clk   (clk),
    .ce    (pair_ce[1]),
    .we    (write_enable[1]),
    .addr  (pair_addr[1]),
    .wdata (write_data[127:0]),
    .rdata (read_data[383:256])
  );

  mxu_sram_256x128 u_bank_3 (
    .clk   (clk),
    .ce    (pair_ce[1]),
    .we    (write_enable[1]),
    .addr  (pair_addr[1]),
    .wdata (write_data[255:128]),
    .rdata (read_data[511:384])
  );

  // The ingress fills only a pair that the unpacker does not read. The check
  // waits for a known reset, because the reset register is unknown until the
  // first edge.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(|(write_enable & read_enable)));

endmodule
