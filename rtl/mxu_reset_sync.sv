// ----------------------------------------------------------------------------
// mxu_reset_sync.sv : reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------
module mxu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out,
  output logic rst_late
);

  logic release_meta;
  logic release_q;
  logic release_late;

  // Release stages
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_meta <= 1'b0;
      release_q    <= 1'b0;
      release_late <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_q    <= release_meta;
      release_late <= release_q;
    end
  end

  // Scan shift takes the reset pin directly
  assign rst_out  = test_mode ? ~rst_in_n : ~release_q;

  // Released one edge later for the units behind the ports, but asserted
  // with the pin like the first output.
  assign rst_late = test_mode ? ~rst_in_n : ~release_late;

endmodule
