// ----------------------------------------------------------------------------
// mxu_pe.sv : precision-scalable processing element
// ----------------------------------------------------------------------------
module mxu_pe
  import mxu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Activation column
  input  logic [31:0] act_in,
  input  logic        act_valid_in,
  input  logic        act_start_in,
  input  logic [1:0]  act_prec_in,
  output logic [31:0] act_out,
  output logic        act_valid_out,
  output logic        act_start_out,
  output logic [1:0]  act_prec_out,

  // Weight column
  input  logic [31:0] wt_in,
  input  logic        wt_valid_in,
  input  logic [2:0]  wt_hop_in,
  output logic [31:0] wt_out,
  output logic        wt_valid_out,
  output logic [2:0]  wt_hop_out,

  // Psum chain
  input  logic [31:0] psum_in,
  output logic [31:0] psum_out
);

  // ==========================================================================
  // Operand registers
  // ==========================================================================
  logic [31:0] act_q;
  logic        act_valid_q;
  logic        act_start_q;
  logic [1:0]  act_prec_q;
  logic        int8_q;
  logic        int4_q;
  logic [3:0]  int2_q;

  // The precision is also kept one-hot, because it selects the operands of
  // every brick at the head of the longest path. INT2 has a flop for each
  // brick group, as it also places every partial product. Code 3 runs as INT4.
  always_ff @(posedge clk) begin
    act_q      <= act_in;
    act_prec_q <= act_prec_in;
    int8_q     <= (act_prec_in == PREC_INT8);
    int4_q     <= (act_prec_in != PREC_INT8) && (act_prec_in != PREC_INT2);
    int2_q     <= {4{act_prec_in == PREC_INT2}};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      act_valid_q <= 1'b0;
      act_start_q <= 1'b0;
    end else begin
      act_valid_q <= act_valid_in;
      act_start_q <= act_start_in;
    end
  end

  assign act_out       = act_q;
  assign act_valid_out = act_valid_q;
  assign act_start_out = act_start_q;
  assign act_prec_out  = act_prec_q;

  // ==========================================================================
  // Weight pipeline and shadow weight
  // ==========================================================================
  // The register keeps the hop already reduced for the next row, so the
  // column outputs leave straight from flops.
  logic [31:0] wt_q;
  logic        wt_here_q;
  logic        wt_pass_q;
  logic [2:0]  wt_hop_q;
  logic [31:0] shadow_q;

  always_ff @(posedge clk) begin
    wt_q     <= wt_in;
    wt_hop_q <= wt_hop_in - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wt_here_q <= 1'b0;
      wt_pass_q <= 1'b0;
    end else begin
      wt_here_q <= wt_valid_in && (wt_hop_in == 3'd0);
      wt_pass_q <= wt_valid_in && (wt_hop_in != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (wt_here_q) begin
      shadow_q <= wt_q;
    end
  end

  assign wt_out       = wt_q;
  assign wt_valid_out = wt_pass_q;
  assign wt_hop_out   = wt_hop_q;

  // ==========================================================================
  // Brick operands
  // ==========================================================================
  // Brick 4g + 2p + q of group g takes activation digit p and weight digit q
  // of its group. INT8 groups are the nibble pairs (0,0), (0,1), (1,0), (1,1);
  // INT4 groups hold elements 0, 2, 3, 1, so that groups 0 and 3 read the
  // same digits in both; INT2 gives the bricks with p == q the INT4 digits.
  logic [31:0] brick_act;
  logic [31:0] brick_shadow;
  logic [15:0] act_signed;
  logic [15:0] wt_signed;

  for (genvar g = 0; g < 4; g++) begin : g_group
    for (genvar p = 0; p < 2; p++) begin : g_act_digit
      for (genvar q = 0; q < 2; q++) begin : g_wt_digit
        localparam int BRICK  = 4*g + 2*p + q;
        localparam int NIBBLE = (g == 0) ? 0 : (g == 3) ? 1 : (g == 1) ? 2 : 3;
        localparam int PAIR   = (p == q) ? (2*NIBBLE + p) : (8 + 2*NIBBLE + p);
        localparam int INT8_A = 2*(g / 2) + p;
        localparam int INT8_B = 2*(g % 2) + q;
        localparam int INT4_A = 2*NIBBLE + p;
        localparam int INT4_B = 2*NIBBLE + q;

        assign brick_act[2*BRICK +: 2] = ({2{int8_q}} & act_q[2*INT8_A +: 2]) |
                                         ({2{int4_q}} & act_q[2*INT4_A +: 2]) |
                                         ({2{int2_q[g]}} & act_q[2*PAIR +: 2]);

        assign brick_shadow[2*BRICK +: 2] = ({2{int8_q}} & shadow_q[2*INT8_B +: 2]) |
                                            ({2{int4_q}} & shadow_q[2*INT4_B +: 2]) |
                                            ({2{int2_q[g]}} & shadow_q[2*PAIR +: 2]);

        assign act_signed[BRICK] = (int8_q && (g / 2 == 1) && (p == 1)) ||
                                   (int4_q && (p == 1)) ||
                                   int2_q[g];
        assign wt_signed[BRICK]  = (int8_q && (g % 2 == 1) && (q == 1)) ||
                                   (int4_q && (q == 1)) ||
                                   int2_q[g];
      end
    end
  end

  // ==========================================================================
  // Active weight
  // ==========================================================================
  // Step 0 of a tile takes its weights straight from the shadow, and the
  // active register commits them in brick order on the next edge, so the
  // commit runs from flops and not from the column inputs. The next weight
  // load reaches the shadow only after the commit.
  logic [31:0] active_q;
  logic [31:0] brick_wt;

  always_ff @(posedge clk) begin
    if (act_valid_q && act_start_q) begin
      active_q <= brick_shadow;
    end
  end

  assign brick_wt = act_start_q ? brick_shadow : active_q;

  // ==========================================================================
  // Bricks, fusion and psum
  // ==========================================================================
  logic [63:0] partials;
  logic [15:0] product;

  for (genvar k = 0; k < 16; k++) begin : g_brick
    mxu_bitbrick u_brick (
      .a        (brick_act[2*k +: 2]),
      .b        (brick_wt[2*k +: 2]),
      .a_signed (act_signed[k]),
      .b_signed (wt_signed[k]),
      .partial  (partials[4*k +: 4])
    );
  end

  mxu_fusion_tree u_fusion (
    .clk      (clk),
    .int8     (int8_q),
    .int2     (int2_q),
    .partials (partials),
    .product  (product)
  );

  // The product comes offset by 2^15, so the upper half of the adder only
  // counts carries. The band takes the row's offsets off in one place.
  always_ff @(posedge clk) begin
    psum_out <= psum_in + 32'(product);
  end

endmodule
