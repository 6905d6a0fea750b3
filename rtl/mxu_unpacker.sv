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
  output logic [1:0]                    read_enable,
  output logic [7:0]                    read_addr,
  input  logic [2*WORD_BITS-1:0]        read_data,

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
  // The read enables are registers, so that only the port selection lies
  // between them and the macros.
  logic                 active;
  logic                 first;
  logic [STEP_BITS-1:0] steps_left;
  logic [1:0]           slot;
  logic [1:0]           slot_next;
  logic [1:0]           last_slot;
  logic [7:0]           word;
  logic                 pair;
  logic [1:0]           prec;
  logic                 release_pair;
  logic                 final_tile;
  logic                 last_step;
  logic                 word_end;

  always_comb begin
    case (prec)
      PREC_INT8: last_slot = 2'd3;
      PREC_INT4: last_slot = 2'd1;
      default:   last_slot = 2'd0;
    endcase
  end

  assign last_step = active & (steps_left == '0);
  assign word_end  = (slot == last_slot);
  assign slot_next = word_end ? 2'd0 : slot + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      active      <= 1'b0;
      read_enable <= 2'b00;
    end else if (tile_go) begin
      active      <= 1'b1;
      read_enable <= tile_pair ? 2'b10 : 2'b01;
    end else begin
      if (last_step) begin
        active <= 1'b0;
      end
      if (active && !last_step && word_end) begin
        read_enable <= pair ? 2'b10 : 2'b01;
      end else begin
        read_enable <= 2'b00;
      end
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
      slot       <= slot_next;
      if (word_end) begin
        word <= word + 1'b1;
      end
    end
  end

  assign read_addr = word;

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
  logic       read_valid [2];
  logic       read_start [2];
  logic [1:0] read_slot;
  logic [1:0] read_prec  [2];
  logic       read_pair;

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
    read_slot    <= slot;
    read_prec[0] <= prec;
    read_prec[1] <= read_prec[0];
    read_pair    <= pair;
  end

  // ==========================================================================
  // Slicing by precision
  // ==========================================================================
  // Column c takes an 8-, 16- or 32-bit field of the step slot, zero-extended.
  // The field selects are decoded a cycle early into one-hot registers, so
  // the read data passes a single AND-OR level per bit.
  logic [1:0]      select_int2;
  logic [1:0][1:0] select_int4;
  logic [1:0][3:0] select_int8;

  for (genvar p = 0; p < 2; p++) begin : g_select
    always_ff @(posedge clk) begin
      select_int2[p] <= (read_pair == p[0]) & (read_prec[0] == PREC_INT2);
      for (int q = 0; q < 2; q++) begin
        select_int4[p][q] <= (read_pair == p[0]) & (read_prec[0] == PREC_INT4) & (read_slot[0] == q[0]);
      end
      for (int q = 0; q < 4; q++) begin
        select_int8[p][q] <= (read_pair == p[0]) & (read_prec[0] == PREC_INT8) & (read_slot == q[1:0]);
      end
    end
  end

  logic [OPERAND_BITS-1:0] operand [COLUMNS];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_slice
    always_comb begin
      operand[c] = '0;
      for (int p = 0; p < 2; p++) begin
        operand[c] = operand[c] | ({32{select_int2[p]}} & read_data[WORD_BITS*p + 32*c +: 32]);
        for (int q = 0; q < 2; q++) begin
          operand[c][15:0] = operand[c][15:0] | ({16{select_int4[p][q]}} & read_data[WORD_BITS*p + 128*q + 16*c +: 16]);
        end
        for (int q = 0; q < 4; q++) begin
          operand[c][7:0] = operand[c][7:0] | ({8{select_int8[p][q]}} & read_data[WORD_BITS*p + 64*q + 8*c +: 8]);
        end
      end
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
