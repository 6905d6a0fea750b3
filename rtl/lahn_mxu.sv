// ----------------------------------------------------------------------------
// lahn_mxu.sv : precision-scalable matrix core, top level
// ----------------------------------------------------------------------------
module lahn_mxu
  import mxu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out,

  // Operand ingress
  input  logic [255:0] op_tdata,
  input  logic         op_tvalid,
  input  logic         op_tlast,
  input  logic         op_tdest,
  output logic         op_tready,

  // Result egress
  output logic [255:0] res_tdata,
  output logic         res_tvalid,
  output logic         res_tlast,
  input  logic         res_tready,

  // Descriptors
  input  logic [127:0] desc_data,
  input  logic         desc_valid,
  output logic         desc_ready,

  // APB
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  localparam int ACT_BITS   = COLUMNS * OPERAND_BITS;
  localparam int CHAIN_BITS = 6;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst;
  logic apb_rst;

  // The port units take the synchronizer output, so that a transfer in the
  // first cycle after the release is kept. The units behind them are
  // released one cycle later, as each band is, which keeps the first
  // output's load small.
  logic unit_rst;

  mxu_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_in_n   (core_rst_n),
    .peer_rst_n (apb_rst_n),
    .test_mode  (test_mode),
    .rst_out    (core_rst),
    .rst_late   (unit_rst)
  );

  mxu_reset_sync u_apb_reset_sync (
    .clk        (apb_clk),
    .rst_in_n   (apb_rst_n),
    .peer_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .rst_out    (apb_rst),
    .rst_late   ()
  );

  // ==========================================================================
  // Ingress and buffers
  // ==========================================================================
  logic                 desc_available;
  logic                 desc_refused;
  logic [1:0]           desc_prec;
  logic [11:0]          desc_row_max;
  logic [7:0]           desc_k_max;
  logic [7:0]           desc_n_max;
  logic                 desc_take;
  logic [1:0]           pair_full;
  logic                 pair_release;
  logic                 pair_release_index;
  logic [5:0]           slot_filled;
  logic [5:0]           slot_loaded;
  logic [1:0]           input_write;
  logic                 weight_write;
  logic [7:0]           write_addr;
  logic [WORD_BITS-1:0] write_data;
  logic                 ingress_wait;
  logic                 err_tlast;
  logic                 ingress_busy;

  mxu_ingress u_ingress (
    .clk                (core_clk),
    .rst                (core_rst),
    .op_tdata           (op_tdata),
    .op_tvalid          (op_tvalid),
    .op_tlast           (op_tlast),
    .op_tdest           (op_tdest),
    .op_tready          (op_tready),
    .desc_available     (desc_available),
    .desc_refused       (desc_refused),
    .desc_prec          (desc_prec),
    .desc_row_max       (desc_row_max),
    .desc_k_max         (desc_k_max),
    .desc_n_max         (desc_n_max),
    .desc_take          (desc_take),
    .pair_full          (pair_full),
    .pair_release       (pair_release),
    .pair_release_index (pair_release_index),
    .slot_filled        (slot_filled),
    .slot_loaded        (slot_loaded),
    .input_write        (input_write),
    .weight_write       (weight_write),
    .write_addr         (write_addr),
    .write_data         (write_data),
    .ingress_wait       (ingress_wait),
    .err_tlast          (err_tlast),
    .busy               (ingress_busy)
  );

  logic [1:0]           input_read;
  logic [7:0]           input_read_addr;
  logic [2*WORD_BITS-1:0] input_data;

  mxu_input_buffer u_input_buffer (
    .clk          (core_clk),
    .rst          (unit_rst),
    .write_enable (input_write),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_enable  (input_read),
    .read_addr    (input_read_addr),
    .read_data    (input_data)
  );

  logic                 weight_request;
  logic [7:0]           weight_read_addr;
  logic                 weight_grant;

  // Band 0 south edge
  logic [ACT_BITS-1:0]  col_act       [BANDS+1];
  logic [COLUMNS-1:0]   col_act_valid [BANDS+1];
  logic [COLUMNS-1:0]   col_start     [BANDS+1];
  logic [2*COLUMNS-1:0] col_prec      [BANDS+1];
  logic [ACT_BITS-1:0]  col_wt        [BANDS+1];
  logic                 col_wt_valid  [BANDS+1];
  logic [HOP_BITS-1:0]  col_wt_hop    [BANDS+1];

  mxu_weight_buffer u_weight_buffer (
    .clk          (core_clk),
    .write_enable (weight_write),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_request (weight_request),
    .read_addr    (weight_read_addr),
    .read_grant   (weight_grant),
    .read_data    (col_wt[0])
  );

  // ==========================================================================
  // Planner, unpacker and weight loader
  // ==========================================================================
  logic                 weights_ready;
  logic                 load_arm;
  logic                 tile_issue;
  logic                 tile_go;
  logic [STEP_BITS-1:0] tile_steps;
  logic [7:0]           tile_base;
  logic                 tile_pair;
  logic [1:0]           tile_prec;
  logic                 tile_release;
  logic                 tile_final;
  logic                 final_step;
  logic                 drain_step;
  logic                 drain_ok;
  logic                 tile_drained;
  logic                 tile_sent;
  logic                 desc_full;
  logic                 err_refused;
  logic                 desc_done;
  logic                 planner_busy;
  logic                 unpacker_busy;
  logic                 drain_busy;
  logic                 step_valid;
  logic [1:0]           step_prec;

  // Commands, index b for band b
  logic                 ctl_tile_start [BANDS];
  logic                 ctl_first      [BANDS];
  logic                 ctl_last       [BANDS];
  logic                 ctl_chained    [BANDS];
  logic [STEP_BITS-1:0] ctl_steps      [BANDS];
  logic                 ctl_drain      [BANDS];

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
    .tile_sent              (tile_sent),
    .ctl_tile_start         (ctl_tile_start[0]),
    .ctl_first              (ctl_first[0]),
    .ctl_last               (ctl_last[0]),
    .ctl_chained            (ctl_chained[0]),
    .ctl_steps              (ctl_steps[0]),
    .ctl_drain              (ctl_drain[0]),
    .desc_full              (desc_full),
    .err_refused            (err_refused),
    .desc_done              (desc_done),
    .busy                   (planner_busy)
  );

  mxu_unpacker u_unpacker (
    .clk                (core_clk),
    .rst                (unit_rst),
    .tile_go            (tile_go),
    .tile_steps         (tile_steps),
    .tile_base          (tile_base),
    .tile_pair          (tile_pair),
    .tile_prec          (tile_prec),
    .tile_release       (tile_release),
    .tile_final         (tile_final),
    .read_enable        (input_read),
    .read_addr          (input_read_addr),
    .read_data          (input_data),
    .col_in_act         (col_act[0]),
    .col_in_act_valid   (col_act_valid[0]),
    .col_in_tile_start  (col_start[0]),
    .col_in_prec        (col_prec[0]),
    .pair_release       (pair_release),
    .pair_release_index (pair_release_index),
    .final_step         (final_step),
    .step_valid         (step_valid),
    .step_prec          (step_prec),
    .busy               (unpacker_busy)
  );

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
    .col_in_wt_valid (col_wt_valid[0]),
    .col_in_wt_hop   (col_wt_hop[0])
  );

  // ==========================================================================
  // Bands
  // ==========================================================================
  // Band b takes every command 2b cycles after band 0, in step with the
  // column buses that climb two rows per band.
  for (genvar b = 1; b < BANDS; b++) begin : g_command_delay
    mxu_delay_line #(
      .CONTROL_WIDTH (2),
      .DATA_WIDTH    (3 + STEP_BITS),
      .DEPTH         (2 * b)
    ) u_delay (
      .clk         (core_clk),
      .rst         (unit_rst),
      .control_in  ({ctl_drain[0], ctl_tile_start[0]}),
      .data_in     ({ctl_first[0], ctl_last[0], ctl_chained[0], ctl_steps[0]}),
      .control_out ({ctl_drain[b], ctl_tile_start[b]}),
      .data_out    ({ctl_first[b], ctl_last[b], ctl_chained[b], ctl_steps[b]})
    );
  end

  logic [WORD_BITS-1:0] sum_data;
  logic [BANDS-1:0]     sum_valid;
  logic [BANDS-1:0]     sum_last;

  mxu_band u_band_0 (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[CHAIN_BITS*0 +: CHAIN_BITS]),
    .scan_out           (scan_out[CHAIN_BITS*0 +: CHAIN_BITS]),
    .ctl_tile_start     (ctl_tile_start[0]),
    .ctl_first          (ctl_first[0]),
    .ctl_last           (ctl_last[0]),
    .ctl_chained        (ctl_chained[0]),
    .ctl_steps          (ctl_steps[0]),
    .ctl_drain          (ctl_drain[0]),
    .col_in_act         (col_act[0]),
    .col_in_act_valid   (col_act_valid[0]),
    .col_in_tile_start  (col_start[0]),
    .col_in_prec        (col_prec[0]),
    .col_in_wt          (col_wt[0]),
    .col_in_wt_valid    (col_wt_valid[0]),
    .col_in_wt_hop      (col_wt_hop[0]),
    .col_out_act        (col_act[1]),
    .col_out_act_valid  (col_act_valid[1]),
    .col_out_tile_start (col_start[1]),
    .col_out_prec       (col_prec[1]),
    .col_out_wt         (col_wt[1]),
    .col_out_wt_valid   (col_wt_valid[1]),
    .col_out_wt_hop     (col_wt_hop[1]),
    .sum_data           (sum_data[64*0 +: 64]),
    .sum_valid          (sum_valid[0]),
    .sum_last           (sum_last[0])
  );

  mxu_band u_band_1 (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[CHAIN_BITS*1 +: CHAIN_BITS]),
    .scan_out           (scan_out[CHAIN_BITS*1 +: CHAIN_BITS]),
    .ctl_tile_start     (ctl_tile_start[1]),
    .ctl_first          (ctl_first[1]),
    .ctl_last           (ctl_last[1]),
    .ctl_chained        (ctl_chained[1]),
    .ctl_steps          (ctl_steps[1]),
    .ctl_drain          (ctl_drain[1]),
    .col_in_act         (col_act[1]),
    .col_in_act_valid   (col_act_valid[1]),
    .col_in_tile_start  (col_start[1]),
    .col_in_prec        (col_prec[1]),
    .col_in_wt          (col_wt[1]),
    .col_in_wt_valid    (col_wt_valid[1]),
    .col_in_wt_hop      (col_wt_hop[1]),
    .col_out_act        (col_act[2]),
    .col_out_act_valid  (col_act_valid[2]),
    .col_out_tile_start (col_start[2]),
    .col_out_prec       (col_prec[2]),
    .col_out_wt         (col_wt[2]),
    .col_out_wt_valid   (col_wt_valid[2]),
    .col_out_wt_hop     (col_wt_hop[2]),
    .sum_data           (sum_data[64*1 +: 64]),
    .sum_valid          (sum_valid[1]),
    .sum_last           (sum_last[1])
  );

  mxu_band u_band_2 (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[CHAIN_BITS*2 +: CHAIN_BITS]),
    .scan_out           (scan_out[CHAIN_BITS*2 +: CHAIN_BITS]),
    .ctl_tile_start     (ctl_tile_start[2]),
    .ctl_first          (ctl_first[2]),
    .ctl_last           (ctl_last[2]),
    .ctl_chained        (ctl_chained[2]),
    .ctl_steps          (ctl_steps[2]),
    .ctl_drain          (ctl_drain[2]),
    .col_in_act         (col_act[2]),
    .col_in_act_valid   (col_act_valid[2]),
    .col_in_tile_start  (col_start[2]),
    .col_in_prec        (col_prec[2]),
    .col_in_wt          (col_wt[2]),
    .col_in_wt_valid    (col_wt_valid[2]),
    .col_in_wt_hop      (col_wt_hop[2]),
    .col_out_act        (col_act[3]),
    .col_out_act_valid  (col_act_valid[3]),
    .col_out_tile_start (col_start[3]),
    .col_out_prec       (col_prec[3]),
    .col_out_wt         (col_wt[3]),
    .col_out_wt_valid   (col_wt_valid[3]),
    .col_out_wt_hop     (col_wt_hop[3]),
    .sum_data           (sum_data[64*2 +: 64]),
    .sum_valid          (sum_valid[2]),
    .sum_last           (sum_last[2])
  );

  mxu_band u_band_3 (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[CHAIN_BITS*3 +: CHAIN_BITS]),
    .scan_out           (scan_out[CHAIN_BITS*3 +: CHAIN_BITS]),
    .ctl_tile_start     (ctl_tile_start[3]),
    .ctl_first          (ctl_first[3]),
    .ctl_last           (ctl_last[3]),
    .ctl_chained        (ctl_chained[3]),
    .ctl_steps          (ctl_steps[3]),
    .ctl_drain          (ctl_drain[3]),
    .col_in_act         (col_act[3]),
    .col_in_act_valid   (col_act_valid[3]),
    .col_in_tile_start  (col_start[3]),
    .col_in_prec        (col_prec[3]),
    .col_in_wt          (col_wt[3]),
    .col_in_wt_valid    (col_wt_valid[3]),
    .col_in_wt_hop      (col_wt_hop[3]),
    .col_out_act        (col_act[4]),
    .col_out_act_valid  (col_act_valid[4]),
    .col_out_tile_start (col_start[4]),
    .col_out_prec       (col_prec[4]),
    .col_out_wt         (col_wt[4]),
    .col_out_wt_valid   (col_wt_valid[4]),
    .col_out_wt_hop     (col_wt_hop[4]),
    .sum_data           (sum_data[64*3 +: 64]),
    .sum_valid          (sum_valid[3]),
    .sum_last           (sum_last[3])
  );

  // The top's own chains are stitched after placement
  assign scan_out[36:24] = '0;

  // ==========================================================================
  // Drain and egress
  // ==========================================================================
  logic                 beat_valid;
  logic [WORD_BITS-1:0] beat_data;
  logic                 beat_last;
  logic                 credit;
  logic                 egress_wait;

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

  mxu_egress u_egress (
    .clk         (core_clk),
    .rst         (core_rst),
    .in_valid    (beat_valid),
    .in_data     (beat_data),
    .in_last     (beat_last),
    .credit      (credit),
    .res_tdata   (res_tdata),
    .res_tvalid  (res_tvalid),
    .res_tlast   (res_tlast),
    .res_tready  (res_tready),
    .egress_wait (egress_wait),
    .tile_sent   (tile_sent)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic stat_busy;

  assign stat_busy = ingress_busy | planner_busy | unpacker_busy | drain_busy;

  mxu_apb_regs u_apb_regs (
    .apb_clk           (apb_clk),
    .apb_rst           (apb_rst),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .stat_busy         (stat_busy),
    .stat_desc_full    (desc_full),
    .stat_ingress_wait (ingress_wait),
    .stat_egress_wait  (egress_wait),
    .err_refused       (err_refused),
    .err_tlast         (err_tlast),
    .desc_done         (desc_done),
    .step_valid        (step_valid),
    .step_prec         (step_prec),
    .tile_cycle        (step_valid),
    .tile_prec         (step_prec)
  );

endmodule
