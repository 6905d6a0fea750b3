// ----------------------------------------------------------------------------
// mxu_fusion_tree.sv : two-level shift-add of the sixteen bricks
// ----------------------------------------------------------------------------
module mxu_fusion_tree (
  input  logic        clk,
  input  logic        int8,
  input  logic [3:0]  int2,
  input  logic [63:0] partials,
  output logic [15:0] product
);

  // Bricks 4g to 4g + 3 form group g, brick 4g + 2p + q standing at 2(p + q)
  // inside it. INT8 and INT4 shift the bricks inside a group, and INT8 also
  // shifts the groups. INT2 adds them all flat.
  //
  // The bricks' offsets are left in the groups, which keeps every group sum
  // between 0 and 225, and come off the product as one constant. Per group
  // they are 16 at INT2, 112 at INT4, and 0, 120, 120, 112 at INT8. The
  // product leaves offset by 2^15, which makes it a positive number.
  localparam logic [15:0] INT8_OFFSET = 16'(32768 - (2 * (120 << 4) + (112 << 8)));
  localparam logic [15:0] INT4_OFFSET = 16'(32768 - (4 * 112));
  localparam logic [15:0] INT2_OFFSET = 16'(32768 - (4 * 16));

  logic [7:0] group_sum [4];
  logic [7:0] group_q   [4];
  logic       int8_q;
  logic       int2_q;

  // ==========================================================================
  // First level
  // ==========================================================================
  for (genvar g = 0; g < 4; g++) begin : g_group
    always_comb begin
      group_sum[g] = '0;
      for (int brick = 0; brick < 4; brick++) begin
        for (int part = 0; part < 4; part++) begin
          logic [7:0] term;
          int         weight;
          int         place;
          weight = (part == 0) ? 0 : (part == 3) ? 2 : 1;
          place  = 2 * ((brick / 2) + (brick % 2));
          term   = {7'd0, partials[16*g + 4*brick + part]};
          group_sum[g] = group_sum[g] + (int2[g] ? (term << weight) : (term << (place + weight)));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    group_q <= group_sum;
    int8_q  <= int8;
    int2_q  <= int2[0];
  end

  // ==========================================================================
  // Second level
  // ==========================================================================
  logic [15:0] level_0;
  logic [15:0] level_1;
  logic [15:0] level_2;
  logic [15:0] level_3;
  logic [15:0] offset;

  assign level_0 = 16'(group_q[0]);
  assign level_1 = int8_q ? (16'(group_q[1]) << 4) : 16'(group_q[1]);
  assign level_2 = int8_q ? (16'(group_q[2]) << 4) : 16'(group_q[2]);
  assign level_3 = int8_q ? (16'(group_q[3]) << 8) : 16'(group_q[3]);
  assign offset  = int8_q ? INT8_OFFSET : int2_q ? INT2_OFFSET : INT4_OFFSET;

  always_ff @(posedge clk) begin
    product <= level_0 + level_1 + level_2 + level_3 + offset;
  end

endmodule
