// ----------------------------------------------------------------------------
// tb_done_count.sv : DONE_COUNT against held result beats
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_done_count;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  // The count may trail a final transfer by its own latency and by the
  // crossing of the read, far less than COUNT_LATENCY core cycles.
  localparam real APB_HALF_NS    = 5.0;
  localparam real DRIVE_NS       = 0.001;
  localparam real RESET_FALL_NS  = 1.0;
  localparam real CLOCK_START_NS = 2.0;
  localparam int  COUNT_LATENCY  = 200;
  localparam int  HOLD_CYCLES    = 2000;
  localparam int  LAST_HOLD      = 1000;
  localparam int  TRICKLE        = 30;
  localparam int  WAIT_LIMIT     = 40000;
  localparam int  READY_ATTEMPTS = 40;

  localparam logic [11:0] REG_CTRL       = 12'h008;
  localparam logic [11:0] REG_STATUS     = 12'h00C;
  localparam logic [11:0] REG_ERROR      = 12'h010;
  localparam logic [11:0] REG_REFUSED    = 12'h014;
  localparam logic [11:0] REG_DONE_COUNT = 12'h018;

  int unsigned seed        = 1;
  real         period_ns   = 0.943;
  real         core_high_ns;
  real         core_low_ns;
  real         apb_offset_ns;
  real         watchdog_us = 120.0;

  int          errors      = 0;
  string       first_error = "";
  bit          finished    = 0;
  longint      cycle       = 0;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that a seed gives the same run whatever the
  // simulator does with $urandom
  class xorshift;
    int unsigned state;

    function new(int unsigned value);
      state = value * 32'h9E37_79B1 + 32'h7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % unsigned'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  xorshift stimulus;
  xorshift timing;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         core_clk    = 0;
  logic         core_rst_n  = 1;
  logic         apb_clk     = 0;
  logic         apb_rst_n   = 1;
  logic         test_mode   = 0;
  logic         scan_en     = 0;
  logic [36:0]  scan_in     = '0;
  wire  [36:0]  scan_out;

  logic [255:0] op_tdata    = '0;
  logic         op_tvalid   = 0;
  logic         op_tlast    = 0;
  logic         op_tdest    = 0;
  wire          op_tready;

  wire  [255:0] res_tdata;
  wire          res_tvalid;
  wire          res_tlast;
  logic         res_tready  = 0;

  logic [127:0] desc_data   = '0;
  logic         desc_valid  = 0;
  wire          desc_ready;

  logic [11:0]  apb_paddr   = '0;
  logic         apb_psel    = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite  = 0;
  logic [31:0]  apb_pwdata  = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;

  lahn_mxu dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .op_tdata    (op_tdata),
    .op_tvalid   (op_tvalid),
    .op_tlast    (op_tlast),
    .op_tdest    (op_tdest),
    .op_tready   (op_tready),
    .res_tdata   (res_tdata),
    .res_tvalid  (res_tvalid),
    .res_tlast   (res_tlast),
    .res_tready  (res_tready),
    .desc_data   (desc_data),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    if (finished)
      return;
    errors++;
    if (errors == 1)
      first_error = message;
    $display("[%0t] ERROR cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 20)
      finish_run();
  endfunction

  // The simulator stops at the first $error by default, so each failure is
  // printed as it comes and one $error follows the verdict line. $finish
  // lets the calling process run on to its next wait, which must not print
  // a second verdict.
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("[%0t] seed %0d: %0d core cycles, %0d layers, %0d result beats, %0d DONE_COUNT reads, %0d errors",
             $realtime, seed, cycle, layers_queued, beats_seen, reads_made, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("first error: %s", first_error);
    end
    $finish;
  endfunction

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    $timeformat(-9, 3, " ns", 12);
    stimulus = new(seed);
    timing   = new(seed + 1000);

    // Split the period to whole picoseconds so that it stays exact. The
    // APB clock starts at a phase drawn from the seed.
    core_high_ns  = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    core_low_ns   = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - core_high_ns;
    apb_offset_ns = real'(timing.range(0, 9999)) / 1000.0;
    fork
      begin
        #(CLOCK_START_NS);
        forever begin
          #(core_low_ns) core_clk = 1;
          #(core_high_ns) core_clk = 0;
        end
      end
      begin
        #(CLOCK_START_NS + apb_offset_ns);
        forever begin
          #(APB_HALF_NS) apb_clk = 1;
          #(APB_HALF_NS) apb_clk = 0;
        end
      end
    join_none

    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: still running after %0.0f us", watchdog_us));
    finish_run();
  end

  // ==========================================================================
  // Layers
  // ==========================================================================
  // Every layer is INT8, FIRST = 1, LAST = 1 and KT = 1, so its inputs are
  // resident in one chunk of ceil(M / 4) words and each of its NT output
  // tiles takes eight weight beats and sends M result beats. Every input
  // element is 1, and all eight weights of an output are one value, so each
  // sum is eight times that value.

  typedef struct {
    int id;
    int m;
    int nt;
  } layer_t;

  typedef struct {
    logic [255:0] data;
    bit           dest;
    bit           last;
    int           layer;
  } beat_t;

  typedef struct {
    int layer;
    int tile;
    int steps;
    bit final_tile;
  } tile_t;

  layer_t   desc_queue[$];
  beat_t    op_queue[$];
  tile_t    result_queue[$];
  int       layers_queued  = 0;
  int       epoch_layers   = 0;
  longint   pending_beats  = 0;
  longint   beats_seen     = 0;
  int       beat_in_tile   = 0;

  // Edges at which a layer's final beat was transferred since the last reset
  realtime  final_times[$];
  int       count_base     = 0;

  function automatic int weight_value(int layer, int output_index);
    return (layer * 37 + output_index) % 120 + 1;
  endfunction

  function automatic logic [127:0] descriptor(layer_t layer);
    logic [127:0] data;
    data        = '0;
    data[1:0]   = 2'd0;
    data[2]     = 1'b1;
    data[3]     = 1'b1;
    data[15:4]  = 12'(layer.m);
    data[23:16] = 8'd1;
    data[31:24] = 8'(layer.nt);
    return data;
  endfunction

  function automatic void queue_layer(int m, int nt);
    layer_t layer;
    layer = '{id: layers_queued, m: m, nt: nt};
    layers_queued++;
    epoch_layers++;
    desc_queue.push_back(layer);

    // Input words, unused slots of the last word zero
    for (int w = 0; w < (m + 3) / 4; w++) begin
      logic [255:0] data;
      data = '0;
      for (int q = 0; q < 4; q++)
        if (4 * w + q < m)
          data[64 * q +: 64] = {8{8'h01}};
      op_queue.push_back('{data: data, dest: 0, last: 0, layer: layer.id});
    end

    // Weight beats by tile and row, op_tlast on the last
    for (int n = 0; n < nt; n++)
      for (int r = 0; r < 8; r++) begin
        logic [255:0] data;
        data = '0;
        for (int c = 0; c < 8; c++)
          data[32 * c +: 8] = 8'(weight_value(layer.id, 8 * n + r));
        op_queue.push_back('{data: data, dest: 1, last: n == nt - 1 && r == 7, layer: layer.id});
      end

    for (int n = 0; n < nt; n++)
      result_queue.push_back('{layer: layer.id, tile: n, steps: m, final_tile: n == nt - 1});
    pending_beats += longint'(m) * nt;
    $display("[%0t] layer %0d queued: M %0d, NT %0d, %0d result beats", $realtime, layer.id, m, nt, m * nt);
  endfunction

  function automatic int finals_before(realtime moment);
    int count;
    count = 0;
    foreach (final_times[i])
      if (final_times[i] < moment)
        count++;
    return count;
  endfunction

  // ==========================================================================
  // Core-side ports
  // ==========================================================================
  // Outputs are sampled mid-cycle for the coming edge, and inputs change just
  // after it.

  typedef enum int {READY_LOW, READY_HIGH, READY_TRICKLE, READY_RANDOM} ready_t;

  ready_t       ready_mode      = READY_LOW;
  bit           ready_level     = 0;
  int           stretch_left    = 0;

  bit           desc_fire       = 0;
  bit           op_fire         = 0;
  bit           result_fire     = 0;
  logic [255:0] result_data;
  logic         result_last;
  bit           result_held     = 0;
  logic [255:0] held_data;
  logic         held_last;
  int           desc_current    = -1;
  int           desc_sent       = -1;

  initial begin
    forever begin
      @(negedge core_clk);
      core_sample();
      @(posedge core_clk);
      cycle++;
      #(DRIVE_NS);
      core_drive();
    end
  end

  function automatic void core_sample();
    desc_fire   = desc_valid && desc_ready === 1'b1;
    op_fire     = op_tvalid && op_tready === 1'b1;
    result_fire = res_tvalid === 1'b1 && res_tready;
    result_data = res_tdata;
    result_last = res_tlast;

    // A core reset may drop a held beat
    if (!core_rst_n) begin
      result_held = 0;
      return;
    end
    if (result_held && (res_tvalid !== 1'b1 || res_tdata !== held_data || res_tlast !== held_last))
      fail($sformatf("result beat changed while res_tready was low: valid %b last %b", res_tvalid, res_tlast));
    result_held = res_tvalid === 1'b1 && !res_tready;
    held_data   = res_tdata;
    held_last   = res_tlast;
  endfunction

  function automatic void core_drive();
    realtime edge_time;
    edge_time = $realtime - DRIVE_NS;
    if (desc_fire) begin
      desc_sent  = desc_current;
      desc_valid = 0;
    end
    if (op_fire)
      op_tvalid = 0;
    if (result_fire)
      take_result(edge_time);

    // A segment's first beat waits for its descriptor's transfer
    if (core_rst_n) begin
      if (!desc_valid && desc_queue.size() > 0) begin
        layer_t layer;
        layer        = desc_queue.pop_front();
        desc_data    = descriptor(layer);
        desc_current = layer.id;
        desc_valid   = 1;
      end
      if (!op_tvalid && op_queue.size() > 0 && op_queue[0].layer <= desc_sent) begin
        beat_t beat;
        beat      = op_queue.pop_front();
        op_tdata  = beat.data;
        op_tdest  = beat.dest;
        op_tlast  = beat.last;
        op_tvalid = 1;
      end
    end

    res_tready = next_ready();
  endfunction

  // A trickle takes one beat in TRICKLE cycles, slower than tiles can
  // start, so the held tiles stay held while the last ones are issued. The
  // random mode gives long low stretches between shorter high ones, which
  // take most beats offered.
  function automatic bit next_ready();
    case (ready_mode)
      READY_LOW:      return 0;
      READY_HIGH:     return 1;
      READY_TRICKLE:  return pending_beats > 1 && cycle % TRICKLE == 0;
      default: begin
        if (stretch_left == 0) begin
          ready_level  = !ready_level;
          stretch_left = ready_level ? timing.range(10, 200) : timing.range(100, 900);
        end
        stretch_left--;
        return ready_level && timing.chance(75);
      end
    endcase
  endfunction

  // ==========================================================================
  // Result monitor
  // ==========================================================================

  function automatic void take_result(realtime edge_time);
    tile_t tile;
    beats_seen++;
    if (result_queue.size() == 0) begin
      fail($sformatf("result beat with none expected, res_tlast %b", result_last));
      return;
    end
    tile = result_queue[0];

    for (int r = 0; r < 8; r++)
      if (result_data[32 * r +: 32] !== 32'(8 * weight_value(tile.layer, 8 * tile.tile + r))) begin
        fail($sformatf("layer %0d tile %0d beat %0d: row %0d sum %h, wanted %h", tile.layer, tile.tile,
                       beat_in_tile, r, result_data[32 * r +: 32], 32'(8 * weight_value(tile.layer, 8 * tile.tile + r))));
        break;
      end
    if (result_last !== (beat_in_tile == tile.steps - 1))
      fail($sformatf("layer %0d tile %0d beat %0d of %0d: res_tlast %b", tile.layer, tile.tile,
                     beat_in_tile, tile.steps, result_last));

    pending_beats--;
    beat_in_tile++;
    if (beat_in_tile == tile.steps) begin
      beat_in_tile = 0;
      void'(result_queue.pop_front());
      if (tile.final_tile) begin
        final_times.push_back(edge_time);
        $display("[%0t] layer %0d: final result beat transferred", edge_time, tile.layer);
      end
    end
  endfunction

  // ==========================================================================
  // APB master
  // ==========================================================================

  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          timeout;
    int          waits;
    realtime     start;
    realtime     finish;
  } apb_result_t;

  int reads_made = 0;

  // Setup phase from start, pready sampled mid-cycle, finish at the
  // completing edge
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output apb_result_t result);
    @(posedge apb_clk);
    #(DRIVE_NS);
    result.start   = $realtime;
    result.waits   = 0;
    result.timeout = 0;
    apb_psel       = 1;
    apb_penable    = 0;
    apb_paddr      = address;
    apb_pwrite     = write;
    apb_pwdata     = data;
    @(posedge apb_clk);
    #(DRIVE_NS);
    apb_penable = 1;
    forever begin
      @(negedge apb_clk);
      if (apb_pready === 1'b1)
        break;
      result.waits++;
      if (result.waits > 100) begin
        result.timeout = 1;
        break;
      end
    end
    result.data  = apb_prdata;
    result.error = apb_pslverr === 1'b1;
    @(posedge apb_clk);
    result.finish = $realtime;
    #(DRIVE_NS);
    apb_psel    = 0;
    apb_penable = 0;
    if (result.timeout)
      fail($sformatf("APB access of %h: no apb_pready after 100 wait states", address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] wanted, string where);
    apb_result_t result;
    apb_access(0, address, '0, result);
    if (result.error)
      fail($sformatf("%s: read of %h ends with apb_pslverr", where, address));
    else if (result.data !== wanted)
      fail($sformatf("%s: register %h reads %h, wanted %h", where, address, result.data, wanted));
  endtask

  // Core-side reads end with apb_pslverr until the APB side sees the core's
  // ready level high
  task automatic wait_ready(string where);
    apb_result_t result;
    for (int attempt = 0; attempt < READY_ATTEMPTS; attempt++) begin
      apb_access(0, REG_CTRL, '0, result);
      if (!result.error && !result.timeout) begin
        $display("[%0t] %s: CTRL read without apb_pslverr at attempt %0d", $realtime, where, attempt + 1);
        return;
      end
    end
    fail($sformatf("%s: CTRL still ends with apb_pslverr after %0d reads", where, READY_ATTEMPTS));
  endtask

  // A read may count a final beat transferred before its completing edge,
  // and must count every one transferred COUNT_LATENCY cycles before it
  // began.
  task automatic read_count(string where, output int value);
    apb_result_t result;
    int          most;
    int          least;
    apb_access(0, REG_DONE_COUNT, '0, result);
    reads_made++;
    value = int'(result.data);
    if (result.timeout)
      return;
    if (result.error) begin
      fail($sformatf("%s: DONE_COUNT read ends with apb_pslverr", where));
      return;
    end
    most  = count_base + finals_before(result.finish);
    least = count_base + finals_before(result.start - COUNT_LATENCY * (core_high_ns + core_low_ns));
    if (value > most)
      fail($sformatf("%s: DONE_COUNT %0d read %0t to %0t, only %0d counted layers by its end (%0d beats pending)",
                     where, value, result.start, result.finish, most, pending_beats));
    else if (value < least)
      fail($sformatf("%s: DONE_COUNT %0d read %0t to %0t, %0d layers ended %0d core cycles before it began",
                     where, value, result.start, result.finish, least, COUNT_LATENCY));
  endtask

  task automatic read_for(int cycles, string where);
    longint end_cycle;
    int     value;
    end_cycle = cycle + cycles;
    while (cycle < end_cycle)
      read_count(where, value);
  endtask

  task automatic read_while_pending(longint left, string where);
    longint begun;
    int     value;
    begun = cycle;
    while (pending_beats > left) begin
      if (cycle - begun > WAIT_LIMIT) begin
        fail($sformatf("%s: %0d result beats still pending after %0d cycles", where, pending_beats, WAIT_LIMIT));
        finish_run();
      end
      read_count(where, value);
    end
  endtask

  // Every layer of the epoch ended, the count settled
  task automatic expect_final(string where);
    int value;
    repeat (COUNT_LATENCY)
      @(posedge core_clk);
    read_count(where, value);
    if (value != count_base + epoch_layers)
      fail($sformatf("%s: DONE_COUNT %0d at the end, wanted %0d", where, value, count_base + epoch_layers));
    if (final_times.size() != epoch_layers)
      fail($sformatf("%s: %0d layers ended, %0d queued", where, final_times.size(), epoch_layers));
    apb_expect(REG_ERROR, 32'h0, where);
    apb_expect(REG_STATUS, 32'h0, where);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both pins fall together before the clocks start, since the power-up
  // reset acts on the falling edge and a random start must see it. The APB
  // side and the core are then released in turn.
  task automatic power_up();
    #(RESET_FALL_NS);
    core_rst_n = 0;
    apb_rst_n  = 0;
    repeat (3)
      @(posedge apb_clk);
    #(DRIVE_NS);
    apb_rst_n = 1;
    @(posedge core_clk);
    #(DRIVE_NS);
    core_rst_n = 1;
  endtask

  // The core side takes the reset at the second edge after the fall, so the
  // handshake outputs are checked after it. The bench drops all traffic at
  // the fall, as the sender starts again after the release.
  task automatic core_reset(int edges);
    @(posedge core_clk);
    #(2 * DRIVE_NS);
    core_rst_n = 0;
    desc_queue.delete();
    op_queue.delete();
    result_queue.delete();
    desc_valid    = 0;
    op_tvalid     = 0;
    pending_beats = 0;
    beat_in_tile  = 0;
    repeat (2)
      @(posedge core_clk);
    @(negedge core_clk);
    if (op_tready !== 1'b0 || desc_ready !== 1'b0 || res_tvalid !== 1'b0)
      fail($sformatf("core reset: op_tready %b desc_ready %b res_tvalid %b after the second edge",
                     op_tready, desc_ready, res_tvalid));
    repeat (edges - 2)
      @(posedge core_clk);
    #(2 * DRIVE_NS);
    core_rst_n = 1;
    final_times.delete();
    count_base   = 0;
    epoch_layers = 0;
    $display("[%0t] core reset released after %0d edges low", $realtime, edges);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // One layer of many short output tiles, its results held at the port,
  // then taken slowly up to the final beat, then held on the final beat
  task automatic held_layer(string where);
    int m;
    int nt;
    m  = stimulus.range(1, 3);
    nt = stimulus.range(20, 40);
    ready_mode = READY_LOW;
    queue_layer(m, nt);
    read_for(HOLD_CYCLES, {where, ", res_tready held low"});
    if (res_tvalid !== 1'b1)
      fail($sformatf("%s: no result beat waits after %0d cycles with res_tready low", where, HOLD_CYCLES));
    $display("[%0t] %s: %0d operand beats still to send after the hold", $realtime, where, op_queue.size());

    ready_mode = READY_TRICKLE;
    read_while_pending(1, {where, ", beats before the final one"});
    read_for(LAST_HOLD, {where, ", final beat held"});
    if (res_tvalid !== 1'b1 || res_tlast !== 1'b1)
      fail($sformatf("%s: final beat not at the port: res_tvalid %b res_tlast %b", where, res_tvalid, res_tlast));

    ready_mode = READY_HIGH;
    read_while_pending(0, {where, ", final beat released"});
    expect_final(where);
  endtask

  // Queued layers under random backpressure
  task automatic queued_layers(int count, string where);
    ready_mode   = READY_RANDOM;
    ready_level  = 0;
    stretch_left = 0;
    for (int i = 0; i < count; i++)
      queue_layer(stimulus.range(1, 8), stimulus.range(20, 40));
    read_while_pending(0, where);
    ready_mode = READY_HIGH;
    expect_final(where);
  endtask

  // A core reset while a layer's results are held
  task automatic reset_in_held_results(string where);
    longint begun;
    int     value;
    ready_mode = READY_LOW;
    queue_layer(stimulus.range(1, 3), stimulus.range(20, 40));
    begun = cycle;
    while (res_tvalid !== 1'b1 && cycle - begun < WAIT_LIMIT)
      @(posedge core_clk);
    if (res_tvalid !== 1'b1)
      fail($sformatf("%s: no result beat before the core reset", where));
    read_for(stimulus.range(200, 800), {where, ", before the core reset"});
    read_count({where, ", before the core reset"}, value);

    core_reset(stimulus.range(3, 5));
    wait_ready({where, ", after the release"});
    read_count({where, ", after the release"}, value);
    if (value != 0)
      fail($sformatf("%s: DONE_COUNT %0d after the core reset, reset value 0", where, value));
    apb_expect(REG_REFUSED, 32'h0, {where, ", after the release"});
  endtask

  initial begin
    int value;
    power_up();
    $display("[%0t] seed %0d, core_clk %0.3f ns, apb_clk phase %0.3f ns", $realtime, seed, period_ns, apb_offset_ns);

    wait_ready("power-up");
    read_count("power-up", value);
    if (value != 0)
      fail($sformatf("DONE_COUNT %0d after the power-up reset, reset value 0", value));
    count_base = value;

    held_layer("held layer");
    queued_layers(stimulus.range(2, 4), "queued layers");
    reset_in_held_results("core reset");
    held_layer("held layer after the core reset");
    queued_layers(2, "queued layers after the core reset");
    finish_run();
  end

endmodule
