// ----------------------------------------------------------------------------
// mxu_sync.sv : two-flop synchronizer
// ----------------------------------------------------------------------------
module mxu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // The first stage has no reset, so that no gate sits between the crossing
  // and the flop that may go metastable.
  always_ff @(posedge clk) begin
    meta <= d;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      q <= '0;
    end else begin
      q <= meta;
    end
  end

endmodule
