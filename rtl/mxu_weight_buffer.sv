// ----------------------------------------------------------------------------
// mxu_weight_buffer.sv : weight bank pair holding the 32-slot ring
// ----------------------------------------------------------------------------
module mxu_weight_buffer
  import mxu_pkg::*;
(
  input  logic                 clk,

  // Ingress writes
  input  logic                 write_enable,
  input  logic [7:0]           write_addr,
  input  logic [WORD_BITS-1:0] write_data,

  // Weight loader reads
  input  logic                 read_request,
  input  logic [7:0]           read_addr,
  output logic                 read_grant,
  output logic [WORD_BITS-1:0] read_data
);

  logic       ce;
  logic [7:0] addr;

  // The ingress write wins, the load retries next cycle
  assign read_grant = read_request & ~write_enable;
  assign ce         = write_enable | read_request;
  assign addr       = write_enable ? write_addr : read_addr;

  mxu_sram_256x128 u_bank_0 (
    .clk   (clk),
    .ce    (ce),
    .we    (write_enable),
    .addr  (addr),
    .wdata (write_data[127:0]),
    .rdata (read_data[127:0])
  );

  mxu_sram_256x128 u_bank_1 (
    .clk   (clk),
    .ce    (ce),
    .we    (write_enable),
    .addr  (addr),
    .wdata (write_data[255:128]),
    .rdata (read_data[255:128])
  );

endmodule
