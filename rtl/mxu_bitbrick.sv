// ----------------------------------------------------------------------------
// mxu_bitbrick.sv : 2-bit by 2-bit multiplier brick
// ----------------------------------------------------------------------------
module mxu_bitbrick (
  input  logic        [1:0] a,
  input  logic        [1:0] b,
  input  logic              a_signed,
  input  logic              b_signed,
  output logic signed [4:0] product
);

  logic signed [2:0] a_wide;
  logic signed [2:0] b_wide;

  assign a_wide = {a_signed & a[1], a};
  assign b_wide = {b_signed & b[1], b};

  // Products span -6 to 9, so five bits hold them
  assign product = a_wide * b_wide;

endmodule
