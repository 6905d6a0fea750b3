// ----------------------------------------------------------------------------
// tb_four_state.sv : X and Z check of control outputs after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_four_state;

  localparam real CORE_HALF_NS = 1.0;
  localparam real APB_HALF_NS  = 5.0;
  localparam int  IDLE_CYCLES  = 300;
  localparam int  SYNC_STAGES  = 3;

  logic         core_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_clk    = 1'b0;
  logic         apb_rst_n  = 1'b0;
  logic [36:0]  scan_out;
  logic         op_tready;
  logic [255:0] res_tdata;
  logic         res_tvalid;
  logic         res_tlast;
  logic         desc_ready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  int core_checks = 0;
  int apb_checks  = 0;
  int errors      = 0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(APB_HALF_NS)  apb_clk  = ~apb_clk;

  // Device under test
  lahn_mxu dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .op_tdata    ('0),
    .op_tvalid   (1'b0),
    .op_tlast    (1'b0),
    .op_tdest    (1'b0),
    .op_tready   (op_tready),
    .res_tdata   (res_tdata),
    .res_tvalid  (res_tvalid),
    .res_tlast   (res_tlast),
    .res_tready  (1'b1),
    .desc_data   ('0),
    .desc_valid  (1'b0),
    .desc_ready  (desc_ready),
    .apb_paddr   ('0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  ('0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // Release tracking
  // A domain is checked from the edge after its last synchronizer stage
  // has taken the released pin.
  int core_released = 0;
  int apb_released  = 0;

  always @(posedge core_clk) if (core_rst_n && core_released <= SYNC_STAGES) core_released++;
  always @(posedge apb_clk)  if (apb_rst_n && apb_released <= SYNC_STAGES) apb_released++;

  // Core domain outputs
  always @(posedge core_clk) begin
    if (core_released > SYNC_STAGES) begin
      core_checks++;
      if ($isunknown({op_tready, res_tvalid, res_tlast, desc_ready, scan_out[35:0]})) begin
        errors++;
        if (errors <= 10)
          $display("X/Z at %0t: op_tready %b res_tvalid %b res_tlast %b desc_ready %b scan_out %h",
                   $realtime, op_tready, res_tvalid, res_tlast, desc_ready, scan_out[35:0]);
      end
    end
  end

  // APB domain outputs
  always @(posedge apb_clk) begin
    if (apb_released > SYNC_STAGES) begin
      apb_checks++;
      if ($isunknown({apb_pready, apb_pslverr, scan_out[36]})) begin
        errors++;
        if (errors <= 10)
          $display("X/Z at %0t: apb_pready %b apb_pslverr %b scan_out[36] %b",
                   $realtime, apb_pready, apb_pslverr, scan_out[36]);
      end
    end
  end

  // Reset, release and idle run
  initial begin
    repeat (4) @(posedge apb_clk);
    @(negedge apb_clk) apb_rst_n = 1'b1;
    @(negedge core_clk) core_rst_n = 1'b1;

    repeat (IDLE_CYCLES) @(posedge core_clk);
    #1;

    if (errors == 0 && core_checks > 0 && apb_checks > 0) begin
      $display("FOUR-STATE PASS  %0d core and %0d APB edges", core_checks, apb_checks);
      $finish;
    end
    $display("FOUR-STATE FAIL  %0d X/Z samples in %0d core and %0d APB edges",
             errors, core_checks, apb_checks);
    $fatal(1, "four-state check failed");
  end

endmodule
