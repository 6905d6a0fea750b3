// ----------------------------------------------------------------------------
// mxu_band_env.sv : band with the operand valid the top gives it
// ----------------------------------------------------------------------------
// In the top, the unpacker's valid registers take the core reset one edge
// ahead of the band's own reset register, so no operand valid reaches a band
// whose reset register is high. The gate below holds the valid inputs to
// that, and changes no input sequence that the top can give.
module mxu_band_env (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,
  input  logic         ctl_tile_start,
  input  logic         ctl_first,
  input  logic         ctl_last,
  input  logic         ctl_chained,
  input  logic [6:0]   ctl_steps,
  input  logic         ctl_drain,
  input  logic [255:0] col_in_act,
  input  logic [7:0]   col_in_act_valid,
  input  logic [7:0]   col_in_tile_start,
  input  logic [15:0]  col_in_prec,
  input  logic [255:0] col_in_wt,
  input  logic         col_in_wt_valid,
  input  logic [2:0]   col_in_wt_hop,
  output logic [255:0] col_out_act,
  output logic [7:0]   col_out_act_valid,
  output logic [7:0]   col_out_tile_start,
  output logic [15:0]  col_out_prec,
  output logic [255:0] col_out_wt,
  output logic         col_out_wt_valid,
  output logic [2:0]   col_out_wt_hop,
  output logic [63:0]  sum_data,
  output logic         sum_valid,
  output logic         sum_last
);

  logic reset_seen;

  always_ff @(posedge core_clk) begin
    reset_seen <= core_rst;
  end

  mxu_band u_band (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .ctl_tile_start     (ctl_tile_start),
    .ctl_first          (ctl_first),
    .ctl_last           (ctl_last),
    .ctl_chained        (ctl_chained),
    .ctl_steps          (ctl_steps),
    .ctl_drain          (ctl_drain),
    .col_in_act         (col_in_act),
    .col_in_act_valid   (col_in_act_valid & {8{~reset_seen}}),
    .col_in_tile_start  (col_in_tile_start),
    .col_in_prec        (col_in_prec),
    .col_in_wt          (col_in_wt),
    .col_in_wt_valid    (col_in_wt_valid),
    .col_in_wt_hop      (col_in_wt_hop),
    .col_out_act        (col_out_act),
    .col_out_act_valid  (col_out_act_valid),
    .col_out_tile_start (col_out_tile_start),
    .col_out_prec       (col_out_prec),
    .col_out_wt         (col_out_wt),
    .col_out_wt_valid   (col_out_wt_valid),
    .col_out_wt_hop     (col_out_wt_hop),
    .sum_data           (sum_data),
    .sum_valid          (sum_valid),
    .sum_last           (sum_last)
  );

endmodule
