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

  // Test mode takes the reset pin directly
  // The selects are kit cells, so that holding test_mode at 0 cuts the pin's
  // path to the reset outputs. A synthesized select had a consensus term
  // that kept the pin on that path whatever test_mode was.
  logic test_mode_n;
  logic pin_reset;
  logic held_reset;
  logic held_reset_late;

  assign held_reset      = ~release_q;
  assign held_reset_late = ~release_late;

  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  INVx1_ASAP7_75t_R u_pin_inv (
    .A (rst_in_n),
    .Y (pin_reset)
  );

  AO22x1_ASAP7_75t_R u_out_select (
    .A1 (test_mode),
    .A2 (pin_reset),
    .B1 (test_mode_n),
    .B2 (held_reset),
    .Y  (rst_out)
  );

  // Released one edge later for the units behind the ports, but asserted
  // with the pin like the first output.
  AO22x1_ASAP7_75t_R u_late_select (
    .A1 (test_mode),
    .A2 (pin_reset),
    .B1 (test_mode_n),
    .B2 (held_reset_late),
    .Y  (rst_late)
  );

endmodule
