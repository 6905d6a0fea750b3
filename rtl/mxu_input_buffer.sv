// ----------------------------------------------------------------------------
// mxu_input_buffer.sv : four input banks as two ping-pong pairs
// ----------------------------------------------------------------------------
module mxu_input_buffer
  import mxu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Ingress writes
  input  logic                 write_enable,
  input  logic                 write_pair,
  input  logic [7:0]           write_addr,
  input  logic [WORD_BITS-1:0] write_data,

  // Unpacker reads
  input  logic                 read_enable,
  input  logic                 read_pair,
  input  logic [7:0]           read_addr,
  input  logic                 data_pair,
  output logic [WORD_BITS-1:0] read_data
);

  logic [1:0]           pair_write;
  logic [1:0]           pair_read;
  logic [1:0]           pair_ce;
  logic [7:0]           pair_addr [2];
  logic [WORD_BITS-1:0] pair_data [2];

  // Port selection per pair
  for (genvar p = 0; p < 2; p++) begin : g_port
    assign pair_write[p] = write_enable & (write_pair == p[0]);
    assign pair_read[p]  = read_enable & (read_pair == p[0]);
    assign pair_ce[p]    = pair_write[p] | pair_read[p];
    assign pair_addr[p]  = pair_write[p] ? write_addr : read_addr;
  end

  // Pair 0
  mxu_sram_256x128 u_bank_0 (
    .clk   (clk),
    .ce    (pair_ce[0]),
    .we    (pair_write[0]),
    .addr  (pair_addr[0]),
    .wdata (write_data[127:0]),
    .rdata (pair_data[0][127:0])
  );

  mxu_sram_256x128 u_bank_1 (
    .clk   (clk),
    .ce    (pair_ce[0]),
    .we    (pair_write[0]),
    .addr  (pair_addr[0]),
    .wdata (write_data[255:128]),
    .rdata (pair_data[0][255:128])
  );

  // Pair 1
  mxu_sram_256x128 u_bank_2 (
    .clk   (clk),
    .ce    (pair_ce[1]),
    .we    (pair_write[1]),
    .addr  (pair_addr[1]),
    .wdata (write_data[127:0]),
    .rdata (pair_data[1][127:0])
  );

  mxu_sram_256x128 u_bank_3 (
    .clk   (clk),
    .ce    (pair_ce[1]),
    .we    (pair_write[1]),
    .addr  (pair_addr[1]),
    .wdata (write_data[255:128]),
    .rdata (pair_data[1][255:128])
  );

  assign read_data = data_pair ? pair_data[1] : pair_data[0];

  // The ingress fills only a pair that the unpacker does not read
  assert property (@(posedge clk) disable iff (rst) !(|(pair_write & pair_read)));

endmodule
