// ----------------------------------------------------------------------------
// mxu_bitbrick.sv : 2-bit by 2-bit multiplier brick
// ----------------------------------------------------------------------------
module mxu_bitbrick (
  input  logic [1:0] a,
  input  logic [1:0] b,
  input  logic       a_signed,
  input  logic       b_signed,
  output logic [3:0] partial
);

  // Partial products of weight 1, 2, 2 and 4. A negative one is inverted, so
  // the product is their sum less 2 * b_signed + 2 * a_signed
  // + 4 * (a_signed ^ b_signed), which the fusion tree takes off.
  assign partial[0] = a[0] & b[0];
  assign partial[1] = (a[0] & b[1]) ^ b_signed;
  assign partial[2] = (a[1] & b[0]) ^ a_signed;
  assign partial[3] = (a[1] & b[1]) ^ (a_signed ^ b_signed);

endmodule
