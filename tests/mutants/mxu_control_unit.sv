// ----------------------------------------------------------------------------
// mxu_control_unit.sv : core reset, planner, weight loader and drain
// ----------------------------------------------------------------------------
// The units are connected as in lahn_mxu. Every other unit that drives them
// is left out, so its outputs are free inputs here, and every output of the
// group is a port. The weight buffer is left out too, because its macro pins
// are compared from power-up, and its address may differ while the macro is
// idle in the reset. Its read grant is kept as the buffer forms it.
module mxu_control_unit
  import mxu_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 apb_rst_n,
  input  logic                 test_mode,

  // Descriptor port and ingress
  input  logic [127:0]         desc_data,
  input  logic                 desc_valid,
  output logic                 desc_ready,
  output logic                 desc_available,
  output logic                 desc_refused,
  output logic [1:0]           desc_prec,
  output logic [11:0]          desc_row_max,
  output logic [7:0]           desc_k_max,
  output logic [7:0]           desc_n_max,
  input  logic                 desc_take,
  input  logic [1:0]           pair_full,
  input  logic [5:0]           slot_filled,
  output logic [5:0]           slot_loaded,
  input  logic                 weight_write,
  output logic                 weight_request,
  output logic [7:0]           weight_read_addr,

  // Unpacker
  output logic                 tile_go,
  output logic [STEP_BITS-1:0] tile_steps,
  output logic [7:0]           tile_base,
  output logic                 tile_pair,
  output logic [1:0]           tile_prec,
  output logic                 tile_release,
  output logic                 tile_final,
  input  logic                 final_step,

  // Band 0
  output logic                 col_wt_valid,
  output logic [HOP_BITS-1:0]  col_wt_hop,
  output logic                 ctl_tile_start,
  output logic                 ctl_first,
  output logic                 ctl_last,
  output logic                 ctl_chained,
  output logic [STEP_BITS-1:0] ctl_steps,
  output logic                 ctl_drain,

  // Band sums and egress
  input  logic [WORD_BITS-1:0] sum_data,
  input  logic [BANDS-1:0]     sum_valid,
  input  logic [BANDS-1:0]     sum_last,
  output logic                 beat_valid,
  output logic [WORD_BITS-1:0] beat_data,
  output logic                 beat_last,
  input  logic                 credit,

  // Status
  output logic                 core_rst,
  output logic                 unit_rst,
  output logic                 desc_full,
  output logic                 err_refused,
  output logic                 desc_done,
  output logic                 planner_busy,
  output logic                 drain_busy
);

  logic       weights_ready;
  logic       load_arm;
  logic       tile_issue;
  logic       drain_step;
  logic       drain_ok;
  logic       tile_drained;
  logic       weight_grant;

  mxu_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_in_n   (core_rst_n),
    .peer_rst_n (apb_rst_n),
    .test_mode  (test_mode),
    .rst_out    (core_rst),
    .rst_late   (unit_rst)
  );

  mxu_tile_planner u_tile_planner (
    .clk                    (core_clk),
    .rst                    (core_rst),
    .desc_data              (desc_data),
    .desc_valid             (desc_valid),
    .desc_ready             (desc_ready),
    .ingress_desc_available (desc_available),
    .ingress_desc_refused   (desc_refused),
    .ingress_desc_prec      (desc_prec),
    .ingress_desc_row_max   (desc_row_max),
    .ingress_desc_k_max     (desc_k_max),
    .ingress_desc_n_max     (desc_n_max),
    .ingress_desc_take      (desc_take),
    .pair_full              (pair_full),
    .weights_ready          (weights_ready),
    .load_arm               (load_arm),
    .tile_issue             (tile_issue),
    .tile_go                (tile_go),
    .tile_steps             (tile_steps),
    .tile_base              (tile_base),
    .tile_pair              (tile_pair),
    .tile_prec              (tile_prec),
    .tile_release           (tile_release),
    .tile_final             (tile_final),
    .final_step             (final_step),
    .drain_step             (drain_step),
    .drain_ok               (drain_ok),
    .tile_drained           (tile_drained),
    .ctl_tile_start         (ctl_tile_start),
    .ctl_first              (ctl_first),
    .ctl_last               (ctl_last),
    .ctl_chained            (ctl_chained),
    .ctl_steps              (ctl_steps),
    .ctl_drain              (ctl_drain),
    .desc_full              (desc_full),
    .err_refused            (err_refused),
    .desc_done              (desc_done),
    .busy                   (planner_busy)
  );

  // The ingress write wins, as in mxu_weight_buffer
  assign weight_grant = weight_request & ~weight_write;

  mxu_weight_loader u_weight_loader (
    .clk             (core_clk),
    .rst             (unit_rst),
    .slot_filled     (slot_filled),
    .slot_loaded     (slot_loaded),
    .load_arm        (load_arm),
    .tile_issue      (tile_issue),
    .weights_ready   (weights_ready),
    .read_request    (weight_request),
    .read_addr       (weight_read_addr),
    .read_grant      (weight_grant),
    .col_in_wt_valid (col_wt_valid),
    .col_in_wt_hop   (col_wt_hop)
  );

  mxu_drain u_drain (
    .clk          (core_clk),
    .rst          (unit_rst),
    .drain_ok     (drain_ok),
    .drain_step   (drain_step),
    .sum_data     (sum_data),
    .sum_valid    (sum_valid),
    .sum_last     (sum_last),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .credit       (credit),
    .tile_drained (tile_drained),
    .busy         (drain_busy)
  );

endmodule
