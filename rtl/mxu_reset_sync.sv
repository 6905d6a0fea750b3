// ----------------------------------------------------------------------------
// mxu_reset_sync.sv : reset synchronizer, synchronous assert and release
// ----------------------------------------------------------------------------
module mxu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic peer_rst_n,
  input  logic test_mode,
  output logic rst_out,
  output logic rst_late
);

  // Power-up reset
  // Both reset pins low is the power-up reset. Only then is the domain
  // reset asynchronously, because its clock may not yet run. A reset of
  // this domain alone passes the stages below, so that the handshake
  // outputs fall on a clock edge together with the logic behind them.
  logic power_up_n;

  OR2x2_ASAP7_75t_R u_power_up (
    .A (rst_in_n),
    .B (peer_rst_n),
    .Y (power_up_n)
  );

  // Assertion and release stages
  logic reset_meta;
  logic reset_q;
  logic reset_late;

  always_ff @(posedge clk or negedge power_up_n) begin
    if (!power_up_n) begin
      reset_meta <= 1'b1;
      reset_q    <= 1'b1;
      reset_late <= 1'b1;
    end else begin
      reset_meta <= ~rst_in_n;
      reset_q    <= reset_meta;
      reset_late <= reset_q;
    end
  end

  // Test mode takes the reset pin directly
  // The selects are kit cells, so that holding test_mode at 0 cuts the pin's
  // path to the reset outputs. A synthesized select had a consensus term
  // that kept the pin on that path whatever test_mode was.
  logic test_mode_n;
  logic pin_reset;
  logic held_reset_late;

  assign held_reset_late = reset_q | reset_late;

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
    .B2 (reset_q),
    .Y  (rst_out)
  );

  // Released one edge later for the units behind the ports, but asserted
  // on the same edge as the first output.
  AO22x1_ASAP7_75t_R u_late_select (
    .A1 (test_mode),
    .A2 (pin_reset),
    .B1 (test_mode_n),
    .B2 (held_reset_late),
    .Y  (rst_late)
  );

endmodule
