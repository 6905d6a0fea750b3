// ----------------------------------------------------------------------------
// mxu_delay_line.sv : fixed register delay for a command or word
// ----------------------------------------------------------------------------
module mxu_delay_line #(
  parameter int CONTROL_WIDTH = 1,
  parameter int DATA_WIDTH    = 1,
  parameter int DEPTH         = 1
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [CONTROL_WIDTH-1:0] control_in,
  input  logic [DATA_WIDTH-1:0]    data_in,
  output logic [CONTROL_WIDTH-1:0] control_out,
  output logic [DATA_WIDTH-1:0]    data_out
);

  logic [CONTROL_WIDTH-1:0] control_q [DEPTH];
  logic [DATA_WIDTH-1:0]    data_q    [DEPTH];

  // Control bits, reset
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < DEPTH; i++) begin
        control_q[i] <= '0;
      end
    end else begin
      control_q[0] <= control_in;
      for (int i = 1; i < DEPTH; i++) begin
        control_q[i] <= control_q[i-1];
      end
    end
  end

  // Data bits, no reset
  always_ff @(posedge clk) begin
    data_q[0] <= data_in;
    for (int i = 1; i < DEPTH; i++) begin
      data_q[i] <= data_q[i-1];
    end
  end

  assign control_out = control_q[DEPTH-1];
  assign data_out    = data_q[DEPTH-1];

endmodule
