// ----------------------------------------------------------------------------
// mxu_egress.sv : result buffer and res_ port registers
// ----------------------------------------------------------------------------
module mxu_egress
  import mxu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [WORD_BITS-1:0] in_data,
  input  logic                 in_last,
  output logic                 credit,
  output logic [WORD_BITS-1:0] res_tdata,
  output logic                 res_tvalid,
  output logic                 res_tlast,
  input  logic                 res_tready,
  output logic                 egress_wait,
  output logic                 tile_sent
);

  localparam int POINTER_BITS = $clog2(EGRESS_DEPTH);
  localparam int FILL_BITS    = $clog2(EGRESS_DEPTH + 1);

  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(EGRESS_DEPTH - 1);
  localparam logic [FILL_BITS-1:0]    FULL       = FILL_BITS'(EGRESS_DEPTH);

  logic [WORD_BITS-1:0]    entry_data [EGRESS_DEPTH];
  logic                    entry_last [EGRESS_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [FILL_BITS-1:0]    fill;
  logic [FILL_BITS-1:0]    fill_next;
  logic                    occupied;
  logic                    valid_q;
  logic                    load;
  logic                    pop;

  // Port register enable
  assign load = ~valid_q | res_tready;
  assign pop  = load & occupied;

  // Buffer entries
  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry_data[write_pointer] <= in_data;
      entry_last[write_pointer] <= in_last;
    end
  end

  // Buffer occupancy
  always_comb begin
    fill_next = fill;
    if (in_valid && !pop) begin
      fill_next = fill + 1'b1;
    end
    if (!in_valid && pop) begin
      fill_next = fill - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
      occupied      <= 1'b0;
      credit        <= 1'b0;
    end else begin
      if (in_valid) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      fill     <= fill_next;
      occupied <= (fill_next != '0);
      credit   <= pop;
    end
  end

  // Port registers
  // The data registers load on every enabled edge, even from an empty buffer,
  // so that res_tready meets only the OR with valid_q before the fan-out.
  always_ff @(posedge clk) begin
    if (load) begin
      res_tdata <= entry_data[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q     <= 1'b0;
      res_tlast   <= 1'b0;
      egress_wait <= 1'b0;
      tile_sent   <= 1'b0;
    end else begin
      if (load) begin
        valid_q <= occupied;
      end
      if (pop) begin
        res_tlast <= entry_last[read_pointer];
      end
      egress_wait <= valid_q & ~res_tready;
      tile_sent   <= valid_q & res_tready & res_tlast;
    end
  end

  assign res_tvalid = valid_q & ~rst;

  // Drain credits keep the buffer from overflowing
  assert property (@(posedge clk) disable iff (rst) in_valid |-> (fill != FULL));

endmodule
