// ----------------------------------------------------------------------------
// mxu_unpacker.sv : input words to skewed column operands
// ----------------------------------------------------------------------------
module mxu_unpacker
  import mxu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // Tile command
  input  logic                          tile_go,
  input  logic [STEP_BITS-1:0]          tile_steps,
  input  logic [7:0]                    tile_base,
  input  logic                          tile_pair,
  input  logic [1:0]                    tile_prec,
  input  logic                          tile_release,
  input  logic                          tile_final,

  // Input buffer
  output logic                          read_enable,
  output logic                          read_pair,
  output logic [7:0]                    read_addr,
  output logic                          data_pair,
  input  logic [WORD_BITS-1:0]          read_data,

  // Band 0 activations
  output logic [COLUMNS*OPERAND_BITS-1:0] col_in_act,
  output logic [COLUMNS-1:0]            col_in_act_valid,
  output logic [COLUMNS-1:0]            col_in_tile_start,
  output logic [2*COLUMNS-1:0]          col_in_prec,

  // Completion
  output logic                          pair_release,
  output logic                          pair_release_index,
  output logic                          final_step,
  output logic                          step_valid,
  output logic [1:0]                    step_prec,
  output logic                          busy
);

  // ==========================================================================
  // Step sequencer
  // ==========================================================================
  logic                 active;
  logic                 first;
  logic [STEP_BITS-1:0] steps_left;
  logic [1:0]           slot;
  logic [1:0]           last_slot;
  logic [7:0]           word;
  logic                 pair;
  logic [1:0]           prec;
  logic                 release_pair;
  logic                 final_tile;
  logic                 last_step;

  always_comb begin
    case (prec)
      PREC_INT8: last_slot = 2'd3;
      PREC_INT4: last_slot = 2'd1;
      default:   last_slot = 2'd0;
    endcase
  end

  assign last_step = active & (steps_left == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (tile_go) begin
      active <= 1'b1;
    end else if (last_step) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_go) begin
      first        <= 1'b1;
      steps_left   <= tile_steps;
      slot         <= 2'd0;
      word         <= tile_base;
      pair         <= tile_pair;
      prec         <= tile_prec;
      release_pair <= tile_release;
      final_tile   <= tile_final;
    end else if (active) begin
      first      <= 1'b0;
      steps_left <= steps_left - 1'b1;
      if (slot == last_slot) begin
        slot <= 2'd0;
        word <= word + 1'b1;
      end else begin
        slot <= slot + 1'b1;
      end
    end
  end

  // One read per word, at its first step
  assign read_enable = active & (slot == 2'd0);
  assign read_pair   = pair;
  assign read_addr   = word;

  // Release and completion pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_release <= 1'b0;
      final_step   <= 1'b0;
    end else begin
      pair_release <= last_step & release_pair;
      final_step   <= last_step & final_tile;
    end
  end

  always_ff @(posedge clk) begin
    pair_release_index <= pair;
  end

  // ==========================================================================
  // Step tags through the bank read and the read data register
  // ==========================================================================
  logic       read_valid  [2];
  logic       read_start  [2];
  logic [1:0] read_slot   [2];
  logic [1:0] read_prec   [2];
  logic       read_source [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
      read_start[0] <= 1'b0;
      read_start[1] <= 1'b0;
    end else begin
      read_valid[0] <= active;
      read_valid[1] <= read_valid[0];
      read_start[0] <= active & first;
      read_start[1] <= read_start[0];
    end
  end

  always_ff @(posedge clk) begin
    read_slot[0]   <= slot;
    read_slot[1]   <= read_slot[0];
    read_prec[0]   <= prec;
    read_prec[1]   <= read_prec[0];
    read_source[0] <= pair;
    read_source[1] <= read_source[0];
  end

  assign data_pair = read_source[1];

  // ==========================================================================
  // Slicing by precision
  // ==========================================================================
  // Column c takes an 8-, 16- or 32-bit field of the step slot, zero-extended.
  logic [OPERAND_BITS-1:0] operand [COLUMNS];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_slice
    always_comb begin
      case (read_prec[1])
        PREC_INT8: operand[c] = {24'd0, read_data[64*read_slot[1] + 8*c +: 8]};
        PREC_INT4: operand[c] = {16'd0, read_data[128*read_slot[1][0] + 16*c +: 16]};
        default:   operand[c] = read_data[32*c +: 32];
      endcase
    end
  end

  // ==========================================================================
  // Skew registers
  // ==========================================================================
  // Column c passes c + 1 registers, so its operand of a step reaches band 0
  // one cycle after that of column c - 1.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_skew
    logic [OPERAND_BITS-1:0] operand_q [c+1];
    logic [1:0]              prec_q    [c+1];
    logic                    valid_q   [c+1];
    logic                    start_q   [c+1];

    always_ff @(posedge clk) begin
      operand_q[0] <= operand[c];
      prec_q[0]    <= read_prec[1];
      for (int i = 1; i <= c; i++) begin
        operand_q[i] <= operand_q[i-1];
        prec_q[i]    <= prec_q[i-1];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        for (int i = 0; i <= c; i++) begin
          valid_q[i] <= 1'b0;
          start_q[i] <= 1'b0;
        end
      end else begin
        valid_q[0] <= read_valid[1];
        start_q[0] <= read_start[1];
        for (int i = 1; i <= c; i++) begin
          valid_q[i] <= valid_q[i-1];
          start_q[i] <= start_q[i-1];
        end
      end
    end

    assign col_in_act[OPERAND_BITS*c +: OPERAND_BITS] = operand_q[c];
    assign col_in_prec[2*c +: 2]                      = prec_q[c];
    assign col_in_act_valid[c]                        = valid_q[c];
    assign col_in_tile_start[c]                       = start_q[c];
  end

  // Counter strobes from column 0
  assign step_valid = col_in_act_valid[0];
  assign step_prec  = col_in_prec[1:0];

  assign busy = active | read_valid[0] | read_valid[1];

endmodule
