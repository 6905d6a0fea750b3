// ----------------------------------------------------------------------------
// mxu_fusion_tree.sv : two-level shift-add of the sixteen bricks
// ----------------------------------------------------------------------------
module mxu_fusion_tree
  import mxu_pkg::*;
(
  input  logic               clk,
  input  logic        [1:0]  prec,
  input  logic        [79:0] bricks,
  output logic signed [15:0] product
);

  // Brick 4g + 2p + q of group g pairs digit p of the activation with digit q
  // of the weight. INT8 and INT4 shift the digits inside a group, INT2 adds them flat.
  logic                    nibble_mode;
  logic signed [8:0]       group_sum [4];
  logic signed [8:0]       group_q   [4];
  logic                    int8_q;

  assign nibble_mode = (prec != PREC_INT2);

  // First level
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic signed [4:0] low;
    logic signed [4:0] side_a;
    logic signed [4:0] side_b;
    logic signed [4:0] high;
    logic signed [8:0] side;
    logic signed [8:0] side_shifted;
    logic signed [8:0] high_shifted;

    assign low     = bricks[20*g +: 5];
    assign side_a = bricks[20*g + 5 +: 5];
    assign side_b = bricks[20*g + 10 +: 5];
    assign high    = bricks[20*g + 15 +: 5];

    assign side         = 9'(side_a) + 9'(side_b);
    assign side_shifted = nibble_mode ? (side <<< 2) : side;
    assign high_shifted  = nibble_mode ? (9'(high) <<< 4) : 9'(high);
    assign group_sum[g]  = 9'(low) + side_shifted + high_shifted;
  end

  always_ff @(posedge clk) begin
    group_q <= group_sum;
    int8_q  <= (prec == PREC_INT8);
  end

  // Second level
  logic signed [15:0] middle;
  logic signed [15:0] middle_shifted;
  logic signed [15:0] top_shifted;

  assign middle         = 16'(group_q[1]) + 16'(group_q[2]);
  assign middle_shifted = int8_q ? (middle <<< 4) : middle;
  assign top_shifted    = int8_q ? (16'(group_q[3]) <<< 8) : 16'(group_q[3]);

  always_ff @(posedge clk) begin
    product <= 16'(group_q[0]) + middle_shifted + top_shifted;
  end

endmodule
