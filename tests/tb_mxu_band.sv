// ----------------------------------------------------------------------------
// tb_mxu_band.sv : self-checking testbench of one band
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_mxu_band;
  import mxu_model_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  // A first tile waits FILL_CYCLES after a reset or a drain, which covers a
  // 128-cycle bank fill. A load starts LOAD_AFTER cycles after a tile, once
  // its tag has passed PE (7, 7) in the top, and a drain DRAIN_AFTER cycles
  // after the last step, two more than the last write needs.
  localparam real DRIVE_NS      = 0.001;
  localparam int  FILL_CYCLES   = 140;
  localparam int  MIN_SPACING   = 23;
  localparam int  LOAD_AFTER    = 15;
  localparam int  DRAIN_AFTER   = 14;
  localparam int  POWER_UP      = 4;

  string       test_name   = "tiles";
  int unsigned seed        = 1;
  real         period_ns   = 0.943;
  real         high_ns;
  real         low_ns;
  real         watchdog_us = 30.0;

  mxu_random   random;
  int          errors      = 0;
  int          cycle       = 0;
  bit          checking    = 0;
  int          words_seen  = 0;
  int          tiles_run   = 0;
  int          resets_run  = 0;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         core_clk          = 0;
  logic         core_rst          = 1;
  logic         test_mode         = 0;
  logic         scan_en           = 0;
  logic [5:0]   scan_in           = '0;
  wire  [5:0]   scan_out;

  logic         ctl_tile_start    = 0;
  logic         ctl_first         = 0;
  logic         ctl_last          = 0;
  logic         ctl_chained       = 0;
  logic [6:0]   ctl_steps         = '0;
  logic         ctl_drain         = 0;

  logic [255:0] col_in_act        = '0;
  logic [7:0]   col_in_act_valid  = '0;
  logic [7:0]   col_in_tile_start = '0;
  logic [15:0]  col_in_prec       = '0;
  logic [255:0] col_in_wt         = '0;
  logic         col_in_wt_valid   = 0;
  logic [2:0]   col_in_wt_hop     = '0;

  wire  [255:0] col_out_act;
  wire  [7:0]   col_out_act_valid;
  wire  [7:0]   col_out_tile_start;
  wire  [15:0]  col_out_prec;
  wire  [255:0] col_out_wt;
  wire          col_out_wt_valid;
  wire  [2:0]   col_out_wt_hop;
  wire  [63:0]  sum_data;
  wire          sum_valid;
  wire          sum_last;

  mxu_band dut (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .ctl_tile_start     (ctl_tile_start),
    .ctl_first          (ctl_first),
    .ctl_last           (ctl_last),
    .ctl_chained        (ctl_chained),
    .ctl_steps          (ctl_steps),
    .ctl_drain          (ctl_drain),
    .col_in_act         (col_in_act),
    .col_in_act_valid   (col_in_act_valid),
    .col_in_tile_start  (col_in_tile_start),
    .col_in_prec        (col_in_prec),
    .col_in_wt          (col_in_wt),
    .col_in_wt_valid    (col_in_wt_valid),
    .col_in_wt_hop      (col_in_wt_hop),
    .col_out_act        (col_out_act),
    .col_out_act_valid  (col_out_act_valid),
    .col_out_tile_start (col_out_tile_start),
    .col_out_prec       (col_out_prec),
    .col_out_wt         (col_out_wt),
    .col_out_wt_valid   (col_out_wt_valid),
    .col_out_wt_hop     (col_out_wt_hop),
    .sum_data           (sum_data),
    .sum_valid          (sum_valid),
    .sum_last           (sum_last)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  // The closing $error also gives the simulator's exit status
  function automatic void stop_failed(string reason);
    $display("BENCH FAIL: %s", reason);
    $error("%s: %s", test_name, reason);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[%0t] ERROR cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 20)
      stop_failed($sformatf("%0d errors, stopped", errors));
  endfunction

  task automatic finish_run();
    $display("[%0t] %s: %0d cycles, %0d tiles, %0d resets, %0d sum words, %0d errors",
             $realtime, test_name, cycle, tiles_run, resets_run, words_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      stop_failed($sformatf("%0d errors", errors));
    end
  endtask

  // ==========================================================================
  // Cycle plan
  // ==========================================================================
  // Every input is planned per cycle ahead of time. A cycle with no plan is
  // idle, and its data buses carry junk, which the band must pass north
  // unchanged and never add into a sum that it drains.

  typedef struct {
    logic [255:0] act;
    logic [7:0]   act_valid;
    logic [7:0]   start;
    logic [15:0]  prec;
    logic [255:0] wt;
    logic         wt_valid;
    logic [2:0]   wt_hop;
    logic         tile_start;
    logic         first;
    logic         last;
    logic         chained;
    logic [6:0]   steps;
    logic         drain;
    logic         drain_last;
    logic [63:0]  drain_word;
    logic         reset;
  } drive_t;

  drive_t plan[int];

  function automatic drive_t idle_cycle();
    drive_t item;
    item            = '{default: '0};
    item.act        = random.word();
    item.prec       = random.next();
    item.wt         = random.word();
    item.wt_hop     = random.next();
    return item;
  endfunction

  function automatic void touch(int at);
    if (at <= cycle)
      fail($sformatf("plan for cycle %0d made too late", at));
    if (!plan.exists(at))
      plan[at] = idle_cycle();
  endfunction

  // ==========================================================================
  // Clock and driver
  // ==========================================================================

  logic         drive_drain_last = 0;
  logic [63:0]  drive_drain_word = '0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    $timeformat(-9, 3, " ns", 12);
    random = new(seed);

    // Split the period to whole picoseconds so that it stays exact.
    high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns  = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - high_ns;
    fork
      forever begin
        #(low_ns) core_clk = 1;
        #(high_ns) core_clk = 0;
      end
    join_none

    // Watchdog at several times the longest run
    #(watchdog_us * 1000.0);
    $display("[%0t] ERROR watchdog: %s still running after %0.0f us", $realtime, test_name, watchdog_us);
    stop_failed("watchdog");
  end

  // Inputs change just after the edge and hold for the whole cycle
  always @(posedge core_clk) begin
    drive_t item;
    cycle++;
    #(DRIVE_NS);
    if (plan.exists(cycle)) begin
      item = plan[cycle];
      plan.delete(cycle);
    end
    else begin
      item = idle_cycle();
    end
    core_rst          <= (cycle < POWER_UP) || item.reset;
    col_in_act        <= item.act;
    col_in_act_valid  <= item.act_valid;
    col_in_tile_start <= item.start;
    col_in_prec       <= item.prec;
    col_in_wt         <= item.wt;
    col_in_wt_valid   <= item.wt_valid;
    col_in_wt_hop     <= item.wt_hop;
    ctl_tile_start    <= item.tile_start;
    ctl_drain         <= item.drain;
    drive_drain_last  <= item.drain_last;
    drive_drain_word  <= item.drain_word;
    // The planner holds its command fields between tiles
    if (item.tile_start) begin
      ctl_first   <= item.first;
      ctl_last    <= item.last;
      ctl_chained <= item.chained;
      ctl_steps   <= item.steps;
    end
  end

  // ==========================================================================
  // Expected outputs
  // ==========================================================================
  // The band registers its reset pin once, and each PE row and each stage of
  // the sum path is one register. A row clears its tags and passes the
  // weight count on less one, and data bits are never reset.

  logic         model_rst = 1;
  logic [255:0] act_stage       [2];
  logic [7:0]   act_valid_stage [2];
  logic [7:0]   start_stage     [2];
  logic [15:0]  prec_stage      [2];
  logic [255:0] wt_stage        [2];
  logic         wt_valid_stage  [2];
  logic [2:0]   wt_hop_stage    [2];
  logic [2:0]   drain_stage;
  logic [2:0]   drain_last_stage;
  logic [63:0]  drain_word_stage [3];

  initial begin
    drain_stage      = '0;
    drain_last_stage = '0;
  end

  always @(posedge core_clk) begin
    model_rst <= core_rst;

    act_stage[0]       <= col_in_act;
    prec_stage[0]      <= col_in_prec;
    wt_stage[0]        <= col_in_wt;
    wt_hop_stage[0]    <= col_in_wt_hop - 3'd1;
    act_stage[1]       <= act_stage[0];
    prec_stage[1]      <= prec_stage[0];
    wt_stage[1]        <= wt_stage[0];
    wt_hop_stage[1]    <= wt_hop_stage[0] - 3'd1;

    act_valid_stage[0] <= model_rst ? '0 : col_in_act_valid;
    start_stage[0]     <= model_rst ? '0 : col_in_tile_start;
    wt_valid_stage[0]  <= model_rst ? 1'b0 : (col_in_wt_valid && (col_in_wt_hop != 3'd0));
    act_valid_stage[1] <= model_rst ? '0 : act_valid_stage[0];
    start_stage[1]     <= model_rst ? '0 : start_stage[0];
    wt_valid_stage[1]  <= model_rst ? 1'b0 : (wt_valid_stage[0] && (wt_hop_stage[0] != 3'd0));

    // Drain step, bank read, sum output register
    drain_stage         <= model_rst ? 3'b000 : {drain_stage[1:0], ctl_drain};
    drain_last_stage    <= {drain_last_stage[1:0], drive_drain_last};
    drain_word_stage[0] <= drive_drain_word;
    drain_word_stage[1] <= drain_word_stage[0];
    drain_word_stage[2] <= drain_word_stage[1];
  end

  // Every output, every cycle, read mid-cycle
  always @(negedge core_clk) begin
    logic expect_valid;
    logic expect_last;
    if (checking) begin
      if (col_out_act !== act_stage[1])
        fail($sformatf("col_out_act %h, expected %h", col_out_act, act_stage[1]));
      if (col_out_prec !== prec_stage[1])
        fail($sformatf("col_out_prec %h, expected %h", col_out_prec, prec_stage[1]));
      if (col_out_act_valid !== act_valid_stage[1])
        fail($sformatf("col_out_act_valid %b, expected %b", col_out_act_valid, act_valid_stage[1]));
      if (col_out_tile_start !== start_stage[1])
        fail($sformatf("col_out_tile_start %b, expected %b", col_out_tile_start, start_stage[1]));
      if (col_out_wt !== wt_stage[1])
        fail($sformatf("col_out_wt %h, expected %h", col_out_wt, wt_stage[1]));
      if (col_out_wt_valid !== wt_valid_stage[1])
        fail($sformatf("col_out_wt_valid %b, expected %b", col_out_wt_valid, wt_valid_stage[1]));
      if (col_out_wt_hop !== wt_hop_stage[1])
        fail($sformatf("col_out_wt_hop %0d, expected %0d", col_out_wt_hop, wt_hop_stage[1]));

      expect_valid = drain_stage[2];
      expect_last  = drain_stage[2] && drain_last_stage[2];
      if (sum_valid !== expect_valid)
        fail($sformatf("sum_valid %b, expected %b", sum_valid, expect_valid));
      if (sum_last !== expect_last)
        fail($sformatf("sum_last %b, expected %b", sum_last, expect_last));
      if (expect_valid && sum_data !== drain_word_stage[2])
        fail($sformatf("sum_data %h, expected %h (row 1, row 0)", sum_data, drain_word_stage[2]));
      if (expect_valid)
        words_seen++;
    end
  end

  // ==========================================================================
  // Reference sums
  // ==========================================================================

  // Shadow contents as the band should hold them, rows 0 and 1
  logic [255:0] shadow [2];

  function automatic int element(logic [31:0] operand, logic [1:0] prec, int index);
    int bits;
    int value;
    bits  = element_bits(prec);
    value = int'((operand >> (bits * index)) & ((32'd1 << bits) - 1));
    if (value >= (1 << (bits - 1)))
      value -= (1 << bits);
    return value;
  endfunction

  function automatic logic [31:0] product(logic [31:0] act, logic [31:0] weight, logic [1:0] prec);
    logic [31:0] sum;
    sum = '0;
    for (int i = 0; i < elements(prec); i++)
      sum += 32'(element(act, prec, i) * element(weight, prec, i));
    return sum;
  endfunction

  // Random elements in the used bits, zeros above them
  function automatic logic [31:0] operand(logic [1:0] prec);
    int bits;
    bits = element_bits(prec) * elements(prec);
    return (bits == 32) ? 32'(random.next()) : (32'(random.next()) & ((32'd1 << bits) - 1));
  endfunction

  // Every used bit of every column, so that a stray word differs everywhere
  function automatic logic [255:0] weight_mask(logic [1:0] prec);
    int bits;
    bits = element_bits(prec) * elements(prec);
    return {COLUMNS{(bits == 32) ? 32'hFFFF_FFFF : ((32'd1 << bits) - 1)}};
  endfunction

  function automatic logic [255:0] weight_word(logic [1:0] prec);
    logic [255:0] word;
    for (int c = 0; c < COLUMNS; c++)
      word[32*c +: 32] = operand(prec);
    return word;
  endfunction

  // ==========================================================================
  // Planning
  // ==========================================================================

  // Accumulated sums of the output tile in progress, by step and row
  logic [31:0] total [128][2];

  int last_start   = -1000;
  int last_steps   = 0;
  int tile_end     = 0;
  int layer_end    = 0;

  // Eight words from row 7 down to row 0, one a cycle, from cycle at. A load
  // cut at cycle cut_at never lands, because its row-0 word is never sent.
  function automatic void plan_load(int at, logic [255:0] words [8], int cut_at = -1);
    for (int h = 7; h >= 0; h--) begin
      int when;
      when = at + 7 - h;
      if (cut_at >= 0 && when > cut_at)
        break;
      touch(when);
      plan[when].wt       = words[h];
      plan[when].wt_valid = 1'b1;
      plan[when].wt_hop   = 3'(h);
    end
    if (cut_at < 0) begin
      shadow[0] = words[0];
      shadow[1] = words[1];
    end
  endfunction

  function automatic void random_load(int at, logic [1:0] prec);
    logic [255:0] words [8];
    for (int r = 0; r < ROWS; r++)
      words[r] = weight_word(prec);
    plan_load(at, words);
  endfunction

  // Command and step 0 at cycle at, column c c cycles later
  function automatic void plan_tile(int at, logic [1:0] prec, int steps, bit first, bit last, bit chained);
    touch(at);
    plan[at].tile_start = 1'b1;
    plan[at].first      = first;
    plan[at].last       = last;
    plan[at].chained    = chained;
    plan[at].steps      = 7'(steps - 1);
    for (int s = 0; s < steps; s++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        logic [31:0] act;
        int          when;
        act  = operand(prec);
        when = at + s + c;
        touch(when);
        plan[when].act[32*c +: 32]  = act;
        plan[when].prec[2*c +: 2]   = prec;
        plan[when].act_valid[c]     = 1'b1;
        plan[when].start[c]         = (s == 0);
        for (int r = 0; r < 2; r++) begin
          if (first && c == 0)
            total[s][r] = '0;
          total[s][r] += product(act, shadow[r][32*c +: 32], prec);
        end
      end
    end
    last_start = at;
    last_steps = steps;
    tile_end   = at + steps;
    tiles_run++;
  endfunction

  // Drain steps of the finished output tile, with random gaps
  function automatic int plan_drain(int from, int steps, int gap_percent);
    int when;
    when = from;
    for (int s = 0; s < steps; s++) begin
      while (random.chance(gap_percent))
        when++;
      touch(when);
      plan[when].drain      = 1'b1;
      plan[when].drain_last = (s == steps - 1);
      plan[when].drain_word = {total[s][1], total[s][0]};
      when++;
    end
    return when;
  endfunction

  // One-edge reset pin: everything planned after it is dropped, as the top's
  // units are reset on the same edge as the band's pin
  function automatic void plan_reset(int at);
    int later[$];
    touch(at);
    plan[at].reset = 1'b1;
    foreach (plan[when])
      if (when > at)
        later.push_back(when);
    foreach (later[i])
      plan.delete(later[i]);
    layer_end = at + FILL_CYCLES;
    last_start = -1000;
    resets_run++;
  endfunction

  task automatic run_until(int at);
    while (cycle < at)
      @(negedge core_clk);
  endtask

  // Earliest start of the next tile, after its own load
  function automatic int next_load(int earliest);
    return (earliest > last_start + LOAD_AFTER) ? earliest : last_start + LOAD_AFTER;
  endfunction

  function automatic int next_start(int load_at);
    int spacing;
    spacing = (last_steps > MIN_SPACING) ? last_steps : MIN_SPACING;
    return (load_at + 8 > last_start + spacing) ? load_at + 8 : last_start + spacing;
  endfunction

  function automatic logic [1:0] random_prec();
    return 2'(random.range(0, 2));
  endfunction

  function automatic int random_steps();
    return random.chance(50) ? random.range(1, 40) : random.range(41, 128);
  endfunction

  // One output tile of k_tiles chained K tiles, loaded, run and drained. The
  // next layer waits for the drain and for any bank fill, so that its first
  // tile always finds a zero bank and a free one.
  task automatic run_layer(logic [1:0] prec, int steps, int k_tiles);
    int load_at;
    int start_at;
    int drain_end;
    $display("[%0t] cycle %0d: %s tile of %0d steps, %0d K tiles", $realtime, cycle, prec_name(prec),
             steps, k_tiles);
    for (int k = 0; k < k_tiles; k++) begin
      load_at  = next_load((k == 0) ? cycle + 2 : 0);
      random_load(load_at, prec);
      start_at = next_start(load_at);
      if (k == 0 && start_at < layer_end)
        start_at = layer_end;
      plan_tile(start_at, prec, steps, k == 0, k == k_tiles - 1, k < k_tiles - 1);
    end
    drain_end = plan_drain(tile_end + DRAIN_AFTER, steps, 20);
    layer_end = drain_end + FILL_CYCLES;
    run_until(drain_end + 4);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin
    #0;
    while (random == null)
      #(DRIVE_NS);
    shadow[0] = '0;
    shadow[1] = '0;
    layer_end = POWER_UP + FILL_CYCLES;
    run_until(POWER_UP + 3);
    checking = 1;
    $display("[%0t] %s, seed %0d, core_clk %0.3f ns", $realtime, test_name, seed, period_ns);
    case (test_name)
      "tiles":           run_tiles();
      "reset_in_flight": run_reset_in_flight();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    run_until(cycle + 8);
    finish_run();
  end

  // Draws one at a time, because simulators order arguments differently
  task automatic random_layer(int low_steps, int high_steps, int high_k);
    logic [1:0] prec;
    int         steps;
    prec  = random_prec();
    steps = (low_steps > 0) ? random.range(low_steps, high_steps) : random_steps();
    run_layer(prec, steps, random.range(1, high_k));
  endtask

  // Layers of random precision, depth and K
  task automatic run_tiles();
    for (int layer = 0; layer < 8; layer++)
      random_layer(0, 0, 3);
  endtask

  // One-edge resets with a start tag between the rows of one column, and
  // with a weight load cut before its row-0 word. A cut load must not land in
  // any row, so a tile started after the reset with no load of its own uses
  // the weights of the last whole load.
  task automatic run_reset_in_flight();
    int start_at;
    int load_at;
    int drain_end;
    logic [1:0]   prec;
    logic [255:0] words [8];

    // Start tag of column c between rows 0 and 1 as the reset acts
    for (int c = 0; c < COLUMNS; c++) begin
      random_layer(24, 40, 1);
      prec = random_prec();
      load_at = next_load(cycle + 2);
      random_load(load_at, prec);
      start_at = next_start(load_at);
      if (start_at < layer_end)
        start_at = layer_end;
      plan_tile(start_at, prec, random.range(16, 40), 1, 1, 0);
      run_until(start_at + c - 1);
      plan_reset(start_at + c);
      run_until(start_at + c + 8);
    end

    // Load cut in the cycle of its word j, before the row-0 word
    for (int j = 0; j < 7; j++) begin
      prec = random_prec();
      run_layer(prec, random.range(16, 32), 1);
      for (int r = 0; r < ROWS; r++)
        words[r] = weight_word(prec);
      words[0] = shadow[0] ^ weight_mask(prec);
      words[1] = shadow[1] ^ weight_mask(prec);
      load_at = next_load(cycle + 2);
      plan_load(load_at, words, load_at + j);
      plan_reset(load_at + j);
      run_until(load_at + j + 4);

      start_at = layer_end;
      plan_tile(start_at, prec, random.range(16, 32), 1, 1, 0);
      drain_end = plan_drain(tile_end + DRAIN_AFTER, last_steps, 20);
      layer_end = drain_end + FILL_CYCLES;
      run_until(drain_end + 4);
    end

    random_layer(0, 0, 2);
  endtask

endmodule
