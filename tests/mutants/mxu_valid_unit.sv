// ----------------------------------------------------------------------------
// mxu_valid_unit.sv : core reset and unpacker, band 0's operand valid
// ----------------------------------------------------------------------------
// The units are connected as in lahn_mxu, and the unpacker's inputs are free.
module mxu_valid_unit
  import mxu_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            apb_rst_n,
  input  logic                            test_mode,
  input  logic                            tile_go,
  input  logic [STEP_BITS-1:0]            tile_steps,
  input  logic [7:0]                      tile_base,
  input  logic                            tile_pair,
  input  logic [1:0]                      tile_prec,
  input  logic                            tile_release,
  input  logic                            tile_final,
  output logic [1:0]                      read_enable,
  output logic [7:0]                      read_addr,
  input  logic [2*WORD_BITS-1:0]          read_data,
  output logic [COLUMNS*OPERAND_BITS-1:0] col_in_act,
  output logic [COLUMNS-1:0]              col_in_act_valid,
  output logic [COLUMNS-1:0]              col_in_tile_start,
  output logic [2*COLUMNS-1:0]            col_in_prec,
  output logic                            pair_release,
  output logic                            pair_release_index,
  output logic                            final_step,
  output logic                            step_valid,
  output logic [1:0]                      step_prec,
  output logic                            busy,
  output logic                            core_rst,
  output logic                            unit_rst
);

  logic [COLUMNS-1:0] act_valid;

  mxu_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_in_n   (core_rst_n),
    .peer_rst_n (apb_rst_n),
    .test_mode  (test_mode),
    .rst_out    (core_rst),
    .rst_late   (unit_rst)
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
    .read_enable        (read_enable),
    .read_addr          (read_addr),
    .read_data          (read_data),
    .col_in_act         (col_in_act),
    .col_in_act_valid   (act_valid),
    .col_in_tile_start  (col_in_tile_start),
    .col_in_prec        (col_in_prec),
    .pair_release       (pair_release),
    .pair_release_index (pair_release_index),
    .final_step         (final_step),
    .step_valid         (step_valid),
    .step_prec          (step_prec),
    .busy               (busy)
  );

  assign col_in_act_valid = act_valid;

endmodule
