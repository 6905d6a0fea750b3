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

  always_ff @(posedge clk) begin
    act_q      <= act_in;
    act_prec_q <= act_prec_in;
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
  // Weight pipeline, shadow and active weights
  // ==========================================================================
  // The register keeps the hop already reduced for the next row, so the
  // column outputs leave straight from flops.
  logic [31:0] wt_q;
  logic        wt_here_q;
  logic        wt_pass_q;
  logic [2:0]  wt_hop_q;
  logic [31:0] shadow_q;
  logic [31:0] active_q;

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

  // Commit beside step 0 of the tile
  always_ff @(posedge clk) begin
    if (act_valid_in && act_start_in) begin
      active_q <= shadow_q;
    end
  end

  assign wt_out       = wt_q;
  assign wt_valid_out = wt_pass_q;
  assign wt_hop_out   = wt_hop_q;

  // ==========================================================================
  // Bricks
  // ==========================================================================
  logic [79:0] bricks;

  for (genvar g = 0; g < 4; g++) begin : g_group
    for (genvar p = 0; p < 2; p++) begin : g_act_digit
      for (genvar q = 0; q < 2; q++) begin : g_wt_digit
        localparam int BRICK   = 4*g + 2*p + q;
        localparam int INT8_A  = 4*(g/2) + 2*p;
        localparam int INT8_B  = 4*(g%2) + 2*q;
        localparam int INT4_A  = 4*g + 2*p;
        localparam int INT4_B  = 4*g + 2*q;
        localparam int INT2_AB = 2*BRICK;

        logic [1:0] a;
        logic [1:0] b;
        logic       a_signed;
        logic       b_signed;

        always_comb begin
          case (act_prec_q)
            PREC_INT8: begin
              a        = act_q[INT8_A +: 2];
              b        = active_q[INT8_B +: 2];
              a_signed = (g / 2 == 1) && (p == 1);
              b_signed = (g % 2 == 1) && (q == 1);
            end
            PREC_INT2: begin
              a        = act_q[INT2_AB +: 2];
              b        = active_q[INT2_AB +: 2];
              a_signed = 1'b1;
              b_signed = 1'b1;
            end
            default: begin
              a        = act_q[INT4_A +: 2];
              b        = active_q[INT4_B +: 2];
              a_signed = (p == 1);
              b_signed = (q == 1);
            end
          endcase
        end

        mxu_bitbrick u_brick (
          .a        (a),
          .b        (b),
          .a_signed (a_signed),
          .b_signed (b_signed),
          .product  (bricks[5*BRICK +: 5])
        );
      end
    end
  end

  // ==========================================================================
  // Fusion and psum
  // ==========================================================================
  logic signed [15:0] product;

  mxu_fusion_tree u_fusion (
    .clk     (clk),
    .prec    (act_prec_q),
    .bricks  (bricks),
    .product (product)
  );

  always_ff @(posedge clk) begin
    psum_out <= psum_in + 32'(product);
  end

endmodule
