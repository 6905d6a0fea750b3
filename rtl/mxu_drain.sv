// ----------------------------------------------------------------------------
// mxu_drain.sv : drain steps, band sum alignment and join
// ----------------------------------------------------------------------------
module mxu_drain
  import mxu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Drain steps into the command path
  input  logic                 drain_ok,
  output logic                 drain_step,

  // Band sums, band b in [64b+63:64b]
  input  logic [WORD_BITS-1:0] sum_data,
  input  logic [BANDS-1:0]     sum_valid,
  input  logic [BANDS-1:0]     sum_last,

  // Egress
  output logic                 beat_valid,
  output logic [WORD_BITS-1:0] beat_data,
  output logic                 beat_last,
  input  logic                 credit,

  output logic                 tile_drained,
  output logic                 busy
);

  localparam int CREDIT_BITS = $clog2(EGRESS_DEPTH + 1);
  localparam int BAND_BITS   = BAND_ROWS * SUM_BITS;

  // ==========================================================================
  // Drain credits
  // ==========================================================================
  // One credit per egress entry. A step is issued only against a credit, so
  // every beat it returns finds room however long res_tready stays low.
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_kept;
  logic [CREDIT_BITS-1:0] credits_spent;
  logic                   issue;

  // Both outcomes are formed ahead, so drain_ok only selects
  assign issue         = drain_ok & (credits != '0);
  assign credits_kept  = credits + CREDIT_BITS'(credit);
  assign credits_spent = credit ? credits : credits - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits    <= CREDIT_BITS'(EGRESS_DEPTH);
      drain_step <= 1'b0;
    end else begin
      credits    <= issue ? credits_spent : credits_kept;
      drain_step <= issue;
    end
  end

  assign busy = (credits != CREDIT_BITS'(EGRESS_DEPTH));

  // ==========================================================================
  // Band alignment and join
  // ==========================================================================
  // Band b drains 2b cycles after band 0, so its word waits 2(3 - b) cycles.
  // The last register of every line is the join register.
  logic [BANDS-1:0] aligned_valid;
  logic [BANDS-1:0] aligned_last;

  for (genvar b = 0; b < BANDS; b++) begin : g_band
    mxu_delay_line #(
      .CONTROL_WIDTH (2),
      .DATA_WIDTH    (BAND_BITS),
      .DEPTH         (2 * (BANDS - 1 - b) + 1)
    ) u_align (
      .clk         (clk),
      .rst         (rst),
      .control_in  ({sum_last[b], sum_valid[b]}),
      .data_in     (sum_data[BAND_BITS*b +: BAND_BITS]),
      .control_out ({aligned_last[b], aligned_valid[b]}),
      .data_out    (beat_data[BAND_BITS*b +: BAND_BITS])
    );
  end

  assign beat_valid   = aligned_valid[0];
  assign beat_last    = aligned_last[0];
  assign tile_drained = aligned_valid[0] & aligned_last[0];

  // Every band drains the same step. The checks wait for a known reset,
  // because the reset register is unknown until the first edge.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (aligned_valid == '0) || (aligned_valid == '1));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (aligned_last == '0) || (aligned_last == '1));

endmodule
