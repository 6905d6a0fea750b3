// ----------------------------------------------------------------------------
// mxu_reset_sync.sv : reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------
module mxu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out
);

  logic release_meta;
  logic release_q;

  // Release stages
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_meta <= 1'b0;
      release_q    <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_q    <= release_meta;
    end
  end

  // Scan shift takes the reset pin directly
  assign rst_out = test_mode ? ~rst_in_n : ~release_q;

endmodule
