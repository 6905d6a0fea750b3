// ----------------------------------------------------------------------------
// mxu_weight_loader.sv : weight ring slots to band 0's weight bus
// ----------------------------------------------------------------------------
module mxu_weight_loader
  import mxu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // Ring pointers, one count per tile slot
  input  logic [5:0]          slot_filled,
  output logic [5:0]          slot_loaded,

  // Planner
  input  logic                load_arm,
  input  logic                tile_issue,
  output logic                weights_ready,

  // Weight buffer
  output logic                read_request,
  output logic [7:0]          read_addr,
  input  logic                read_grant,

  // Band 0 weight tags, beside the buffer's read data
  output logic                col_in_wt_valid,
  output logic [HOP_BITS-1:0] col_in_wt_hop
);

  logic                armed;
  logic [HOP_BITS-1:0] row;
  logic                slot_ready;
  logic                start;
  logic                last_read;

  assign slot_ready = (slot_filled != slot_loaded);
  assign start      = (armed | load_arm) & ~read_request & ~weights_ready & slot_ready;
  assign last_read  = read_grant & (row == '0);

  // ==========================================================================
  // Load sequencer
  // ==========================================================================
  // Rows are read from 7 down to 0, each word carrying its row as hop count,
  // so every row's shadow register captures in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed         <= 1'b1;
      read_request  <= 1'b0;
      weights_ready <= 1'b0;
      slot_loaded   <= '0;
    end else begin
      if (start) begin
        armed <= 1'b0;
      end else if (load_arm) begin
        armed <= 1'b1;
      end

      if (start) begin
        read_request <= 1'b1;
      end else if (last_read) begin
        read_request <= 1'b0;
      end

      if (last_read) begin
        weights_ready <= 1'b1;
      end else if (tile_issue) begin
        weights_ready <= 1'b0;
      end

      // The slot is free once its last word has been read
      if (last_read) begin
        slot_loaded <= slot_loaded + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      row <= HOP_BITS'(ROWS - 1);
    end else if (read_grant) begin
      row <= row - 1'b1;
    end
  end

  assign read_addr = {slot_loaded[4:0], row};

  // ==========================================================================
  // Tags aligned with the read data register
  // ==========================================================================
  logic                valid_q [2];
  logic [HOP_BITS-1:0] hop_q   [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q[0] <= 1'b0;
      valid_q[1] <= 1'b0;
    end else begin
      valid_q[0] <= read_grant;
      valid_q[1] <= valid_q[0];
    end
  end

  always_ff @(posedge clk) begin
    hop_q[0] <= row;
    hop_q[1] <= hop_q[0];
  end

  assign col_in_wt_valid = valid_q[1];
  assign col_in_wt_hop   = hop_q[1];

endmodule
