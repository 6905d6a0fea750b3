// ----------------------------------------------------------------------------
// mxu_band.sv : two PE rows with their four psum banks
// ----------------------------------------------------------------------------
module mxu_band
  import mxu_pkg::*;
(
  // West: clock, reset, test
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out,

  // West: tile commands
  input  logic         ctl_tile_start,
  input  logic         ctl_first,
  input  logic         ctl_last,
  input  logic         ctl_chained,
  input  logic [6:0]   ctl_steps,
  input  logic         ctl_drain,

  // South: column buses in
  input  logic [255:0] col_in_act,
  input  logic [7:0]   col_in_act_valid,
  input  logic [7:0]   col_in_tile_start,
  input  logic [15:0]  col_in_prec,
  input  logic [255:0] col_in_wt,
  input  logic         col_in_wt_valid,
  input  logic [2:0]   col_in_wt_hop,

  // North: column buses out
  output logic [255:0] col_out_act,
  output logic [7:0]   col_out_act_valid,
  output logic [7:0]   col_out_tile_start,
  output logic [15:0]  col_out_prec,
  output logic [255:0] col_out_wt,
  output logic         col_out_wt_valid,
  output logic [2:0]   col_out_wt_hop,

  // East: drained sums
  output logic [63:0]  sum_data,
  output logic         sum_valid,
  output logic         sum_last
);

  // Chains are stitched after placement
  assign scan_out = 6'd0;

  // ==========================================================================
  // Reset and command registers
  // ==========================================================================
  logic       rst;
  logic       tile_start_q;
  logic       first_q;
  logic       last_q;
  logic       chained_q;
  logic [6:0] steps_q;
  logic       drain_q;

  always_ff @(posedge core_clk) begin
    rst <= core_rst;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      tile_start_q <= 1'b0;
      drain_q      <= 1'b0;
    end else begin
      tile_start_q <= ctl_tile_start;
      drain_q      <= ctl_drain;
    end
  end

  always_ff @(posedge core_clk) begin
    first_q   <= ctl_first;
    last_q    <= ctl_last;
    chained_q <= ctl_chained;
    steps_q   <= ctl_steps;
  end

  // ==========================================================================
  // PE array
  // ==========================================================================
  // Level r of each bus feeds row r, level 2 leaves at the north edge
  logic [31:0] act       [3][COLUMNS];
  logic        act_valid [3][COLUMNS];
  logic        act_start [3][COLUMNS];
  logic [1:0]  act_prec  [3][COLUMNS];
  logic [31:0] wt        [3][COLUMNS];
  logic        wt_valid  [3][COLUMNS];
  logic [2:0]  wt_hop    [3][COLUMNS];
  logic [31:0] psum      [BAND_ROWS][COLUMNS + 1];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_bus
    assign act[0][c]       = col_in_act[32*c +: 32];
    assign act_valid[0][c] = col_in_act_valid[c];
    assign act_start[0][c] = col_in_tile_start[c];
    assign act_prec[0][c]  = col_in_prec[2*c +: 2];
    assign wt[0][c]        = col_in_wt[32*c +: 32];
    assign wt_valid[0][c]  = col_in_wt_valid;
    assign wt_hop[0][c]    = col_in_wt_hop;

    assign col_out_act[32*c +: 32]  = act[2][c];
    assign col_out_act_valid[c]     = act_valid[2][c];
    assign col_out_tile_start[c]    = act_start[2][c];
    assign col_out_prec[2*c +: 2]   = act_prec[2][c];
    assign col_out_wt[32*c +: 32]   = wt[2][c];
  end

  // Every column carries the same weight valid and hop
  assign col_out_wt_valid = wt_valid[2][0];
  assign col_out_wt_hop   = wt_hop[2][0];

  for (genvar r = 0; r < BAND_ROWS; r++) begin : g_row
    for (genvar c = 0; c < COLUMNS; c++) begin : g_col
      mxu_pe u_pe (
        .clk           (core_clk),
        .rst           (rst),
        .act_in        (act[r][c]),
        .act_valid_in  (act_valid[r][c]),
        .act_start_in  (act_start[r][c]),
        .act_prec_in   (act_prec[r][c]),
        .act_out       (act[r + 1][c]),
        .act_valid_out (act_valid[r + 1][c]),
        .act_start_out (act_start[r + 1][c]),
        .act_prec_out  (act_prec[r + 1][c]),
        .wt_in         (wt[r][c]),
        .wt_valid_in   (wt_valid[r][c]),
        .wt_hop_in     (wt_hop[r][c]),
        .wt_out        (wt[r + 1][c]),
        .wt_valid_out  (wt_valid[r + 1][c]),
        .wt_hop_out    (wt_hop[r + 1][c]),
        .psum_in       (psum[r][c]),
        .psum_out      (psum[r][c + 1])
      );
    end
  end

  // ==========================================================================
  // Psum path: read, align, write
  // ==========================================================================
  logic [63:0] read_data;
  logic [63:0] read_q;
  logic [31:0] read_row1_q;
  logic [31:0] align_q;
  logic [63:0] write_q;

  // Every PE adds its product offset by 2^15, and the row's total offset
  // comes off as the sums enter the write register.
  localparam logic [31:0] ROW_OFFSET = 32'(COLUMNS) << 15;

  // Row 1 runs one edge behind row 0
  always_ff @(posedge core_clk) begin
    read_q      <= read_data;
    read_row1_q <= read_q[63:32];
    align_q     <= psum[0][COLUMNS];
    write_q     <= {psum[1][COLUMNS] - ROW_OFFSET, align_q - ROW_OFFSET};
  end

  assign psum[0][0] = read_q[31:0];
  assign psum[1][0] = read_row1_q;

  // ==========================================================================
  // Bank control and psum banks
  // ==========================================================================
  logic [3:0]       bank_ce;
  logic [3:0]       bank_we;
  logic [3:0][6:0]  bank_addr;
  logic [3:0][63:0] bank_wdata;
  logic [3:0][63:0] bank_rdata;
  logic [63:0]      drain_word;
  logic             drain_word_valid;
  logic             drain_word_last;

  mxu_band_ctrl u_ctrl (
    .clk              (core_clk),
    .rst              (rst),
    .check_rst        (core_rst),
    .tile_start       (tile_start_q),
    .first            (first_q),
    .last             (last_q),
    .chained          (chained_q),
    .steps            (steps_q),
    .drain            (drain_q),
    .bank_ce          (bank_ce),
    .bank_we          (bank_we),
    .bank_addr        (bank_addr),
    .bank_wdata       (bank_wdata),
    .bank_rdata       (bank_rdata),
    .write_data       (write_q),
    .read_data        (read_data),
    .drain_word       (drain_word),
    .drain_word_valid (drain_word_valid),
    .drain_word_last  (drain_word_last)
  );

  mxu_psum_bank u_bank_0 (
    .clk   (core_clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  mxu_psum_bank u_bank_1 (
    .clk   (core_clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  mxu_psum_bank u_bank_2 (
    .clk   (core_clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  mxu_psum_bank u_bank_3 (
    .clk   (core_clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // ==========================================================================
  // Sum outputs
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    sum_data <= drain_word;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_last  <= 1'b0;
    end else begin
      sum_valid <= drain_word_valid;
      sum_last  <= drain_word_last;
    end
  end

endmodule
