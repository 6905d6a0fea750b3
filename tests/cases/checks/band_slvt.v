// ----------------------------------------------------------------------------
// band_slvt.v : small band netlist for the SLVT share self-test
// ----------------------------------------------------------------------------

module mxu_pe (input clk, input a, input b, output q);
  wire n1;
  wire n2;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n2), .QN(q));
  TAPCELL_ASAP7_75t_SL u_tap ();
endmodule

module mxu_band (input clk, input [1:0] a, input [1:0] b, output [1:0] q);
  wire [63:0] rd;
  mxu_pe u_pe_0 (.clk(clk), .a(a[0]), .b(b[0]), .q(q[0]));
  mxu_pe u_pe_1 (.clk(clk), .a(a[1]), .b(b[1]), .q(q[1]));
  BUFx2_ASAP7_75t_R u_buf (.A(clk), .Y());
  BUFx2_ASAP7_75t_L \u_buf_late (.A(clk), .Y());
  fakeram7_128x64 u_sram (.clk(clk), .ce_in(1'b1), .we_in(1'b0), .addr_in(7'd0), .wd_in(64'd0), .rd_out(rd));
endmodule
