// ----------------------------------------------------------------------------
// mxu_pe_env.sv : one PE with the band's reset and operand valid
// ----------------------------------------------------------------------------
// The reset register is the band's own. In the top, no operand valid reaches
// a band whose reset register is high, so the valid input is held to that.
module mxu_pe_env (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic [31:0] act_in,
  input  logic        act_valid_in,
  input  logic        act_start_in,
  input  logic [1:0]  act_prec_in,
  output logic [31:0] act_out,
  output logic        act_valid_out,
  output logic        act_start_out,
  output logic [1:0]  act_prec_out,
  input  logic [31:0] wt_in,
  input  logic        wt_valid_in,
  input  logic [2:0]  wt_hop_in,
  output logic [31:0] wt_out,
  output logic        wt_valid_out,
  output logic [2:0]  wt_hop_out,
  input  logic [31:0] psum_in,
  output logic [31:0] psum_out
);

  logic rst;

  always_ff @(posedge core_clk) begin
    rst <= core_rst;
  end

  mxu_pe u_pe (
    .clk           (core_clk),
    .rst           (rst),
    .act_in        (act_in),
    .act_valid_in  (act_valid_in & ~rst),
    .act_start_in  (act_start_in),
    .act_prec_in   (act_prec_in),
    .act_out       (act_out),
    .act_valid_out (act_valid_out),
    .act_start_out (act_start_out),
    .act_prec_out  (act_prec_out),
    .wt_in         (wt_in),
    .wt_valid_in   (wt_valid_in),
    .wt_hop_in     (wt_hop_in),
    .wt_out        (wt_out),
    .wt_valid_out  (wt_valid_out),
    .wt_hop_out    (wt_hop_out),
    .psum_in       (psum_in),
    .psum_out      (psum_out)
  );

endmodule
