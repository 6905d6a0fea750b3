// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift test of the routed scan chains
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef LEVEL_TOP
  localparam int CHAINS = 37;
`else
  localparam int CHAINS = 6;
`endif
  localparam int WINDOW = 256;
  localparam int SLACK  = 256;

  logic               clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;
  logic [CHAINS-1:0]  sent [];
  logic [CHAINS-1:0]  seen [];
  int                 expected [CHAINS];
  int                 cycles;
  int                 failures = 0;

  always #5 clk = ~clk;

  // Device under test
`ifdef LEVEL_TOP
  lahn_mxu dut (
    .core_clk    (clk),
    .core_rst_n  (1'b1),
    .apb_clk     (clk),
    .apb_rst_n   (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .op_tdata    ('0),
    .op_tvalid   (1'b0),
    .op_tlast    (1'b0),
    .op_tdest    (1'b0),
    .op_tready   (),
    .res_tdata   (),
    .res_tvalid  (),
    .res_tlast   (),
    .res_tready  (1'b0),
    .desc_data   ('0),
    .desc_valid  (1'b0),
    .desc_ready  (),
    .apb_paddr   ('0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  ('0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr ()
  );
`else
  mxu_band dut (
    .core_clk           (clk),
    .core_rst           (1'b0),
    .test_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .ctl_tile_start     (1'b0),
    .ctl_first          (1'b0),
    .ctl_last           (1'b0),
    .ctl_chained        (1'b0),
    .ctl_steps          ('0),
    .ctl_drain          (1'b0),
    .col_in_act         ('0),
    .col_in_act_valid   ('0),
    .col_in_tile_start  ('0),
    .col_in_prec        ('0),
    .col_in_wt          ('0),
    .col_in_wt_valid    (1'b0),
    .col_in_wt_hop      ('0),
    .col_out_act        (),
    .col_out_act_valid  (),
    .col_out_tile_start (),
    .col_out_prec       (),
    .col_out_wt         (),
    .col_out_wt_valid   (),
    .col_out_wt_hop     (),
    .sum_data           (),
    .sum_valid          (),
    .sum_last           ()
  );
`endif

  // Stimulus and capture
  // Each chain gets its own 32-bit LFSR. Sampling and driving both happen at
  // the falling edge, so a chain of N flops returns its input N samples later.
  // The run lasts SLACK samples beyond the longest expected chain, so that a
  // chain somewhat too long is still measured.
  initial begin : shift
    string       path;
    int          longest = 0;
    logic [31:0] lfsr [CHAINS];

    if (!$value$plusargs("lengths=%s", path)) $fatal(1, "no +lengths file");
    $readmemh(path, expected);
    for (int c = 0; c < CHAINS; c++) if (expected[c] > longest) longest = expected[c];
    cycles = longest + SLACK + WINDOW;
    sent   = new[cycles];
    seen   = new[cycles];

    for (int c = 0; c < CHAINS; c++) lfsr[c] = 32'h1234_5678 ^ (32'h9E37_79B9 * (c + 1));

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        scan_in[c] = lfsr[c][0];
      end
      sent[t] = scan_in;
    end

    check_chains();
    $finish;
  end

  // Delay and polarity search
  // The last WINDOW samples are matched against the input at every delay up
  // to cycles - WINDOW, either polarity. An X never matches.
  task automatic check_chains();
    for (int c = 0; c < CHAINS; c++) begin
      int  length = -1;
      bit  inverted = 0;
      for (int d = 1; d <= cycles - WINDOW && length < 0; d++) begin
        for (int p = 0; p < 2 && length < 0; p++) begin
          bit match = 1;
          for (int t = cycles - WINDOW; t < cycles && match; t++) begin
            if (seen[t][c] !== (sent[t-d][c] ^ p[0])) match = 0;
          end
          if (match) begin
            length   = d;
            inverted = p[0];
          end
        end
      end

      if (length == expected[c] && inverted == expected[c][0]) begin
        $display("PASS  chain %2d  length %4d  expected %4d  %s", c, length, expected[c],
                 inverted ? "inverted" : "true");
      end else begin
        failures++;
        $display("FAIL  chain %2d  length %4d  expected %4d  %s", c, length, expected[c],
                 length < 0 ? "no match" : (inverted ? "inverted" : "true"));
      end
    end

    if (failures == 0) $display("SCAN SHIFT PASS  %0d chains", CHAINS);
    else $error("SCAN SHIFT FAIL  %0d of %0d chains", failures, CHAINS);
  endtask

endmodule

// ----------------------------------------------------------------------------
// Delayed flops
// ----------------------------------------------------------------------------
// Every flop of the netlist copies is mapped to a wrapper of its kit model.
// The clock tree has no delay in simulation, so a flop whose clock passes
// more buffers would take its neighbour's new value in the same step. The
// wrapper passes QN on with a nonblocking assignment, which puts every
// capture of an edge ahead of every launch. A delay would do the same, but
// the simulator cannot compile a band with delays into a separate library.
`define DELAYED_SCAN_FLOP(CELL) \
  module delayed_``CELL (output logic QN, input wire D, SE, SI, CLK); \
    wire cell_qn; \
    CELL``_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK)); \
    always @(cell_qn) QN <= cell_qn; \
  endmodule

`define DELAYED_FLOP(CELL) \
  module delayed_``CELL (output logic QN, input wire D, CLK); \
    wire cell_qn; \
    CELL``_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .CLK(CLK)); \
    always @(cell_qn) QN <= cell_qn; \
  endmodule

`DELAYED_SCAN_FLOP(SDFHx1)
`DELAYED_SCAN_FLOP(SDFHx2)
`DELAYED_SCAN_FLOP(SDFHx3)
`DELAYED_FLOP(DFFHQNx1)
`DELAYED_FLOP(DFFHQNx2)
`DELAYED_FLOP(DFFHQNx3)

module delayed_DFFASRHQNx1 (
  output logic QN,
  input  wire  D,
  input  wire  RESETN,
  input  wire  SETN,
  input  wire  CLK
);

  wire cell_qn;

  DFFASRHQNx1_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));

  always @(cell_qn) QN <= cell_qn;

endmodule
