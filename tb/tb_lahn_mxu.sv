// ----------------------------------------------------------------------------
// tb_lahn_mxu.sv : self-checking top-level testbench of lahn_mxu
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module tb_lahn_mxu;
  import mxu_model_pkg::*;
  import mxu_tb_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real APB_HALF_NS = 5.0;
  localparam real DRIVE_NS    = 0.001;
  localparam real CLOCK_START_NS = 2.0;

  string       test_name   = "workload";
  int unsigned seed        = 1;
  int unsigned seed_list[$];
  real         period_ns   = 0.943;
  real         core_high_ns;
  real         core_low_ns;
  real         watchdog_us = 60.0;

  mxu_stimulus stimulus      = new(1);
  mxu_model    model;
  mxu_random   random;
  mxu_random   timing_random = new(2);

  int              errors       = 0;
  longint unsigned cycle        = 0;
  longint unsigned results_seen = 0;
  realtime         core_rise_time = 0;
  realtime         apb_rise_time  = 0;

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
    errors++;
    $display("[%0t] ERROR %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    errors += stimulus.errors;
    $display("[%0t] %s: %0d core cycles, %0d result beats, %0d errors",
             $realtime, test_name, cycle, results_seen, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    string seed_text;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("seeds=%s", seed_text))
      read_seeds(seed_text);
    void'($value$plusargs("period_ns=%f", period_ns));
    $timeformat(-9, 3, " ns", 12);
    stimulus      = new(seed);
    model         = stimulus.model;
    random        = stimulus.random;
    timing_random = new(seed + 1000);

    // Split the period to whole picoseconds so that it stays exact.
    core_high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    core_low_ns  = real'($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - core_high_ns;
    // The clocks start after the reset pins have fallen, so that no check
    // in the design sees an edge while its state is still the random one
    // of a gate-level start.
    fork
      forever begin
        if ($realtime < CLOCK_START_NS)
          #(CLOCK_START_NS);
        #(core_low_ns);
        core_rise_time = $realtime;
        core_clk       = 1;
        #(core_high_ns) core_clk = 0;
      end
      forever begin
        if ($realtime < CLOCK_START_NS)
          #(CLOCK_START_NS);
        #(APB_HALF_NS);
        apb_rise_time = $realtime;
        apb_clk       = 1;
        #(APB_HALF_NS) apb_clk = 0;
      end
    join_none

    // Watchdog at about three times the run's own length
    case (test_name)
      "core_reset":   watchdog_us = 150.0;
      "random":       watchdog_us = 80.0;
      "stream_order": watchdog_us = 50.0;
      default:        watchdog_us = 40.0;
    endcase
    #(watchdog_us * 1000.0);
    repeat ((seed_list.size() > 1) ? seed_list.size() - 1 : 0)
      #(watchdog_us * 1000.0);
    $display("[%0t] ERROR watchdog: %s still running after %0.0f us", $realtime, test_name, $realtime / 1000.0);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // Comma-separated seeds of +seeds, the first one taking the place of +seed
  function automatic void read_seeds(string text);
    int start;
    int value;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (i == start || $sscanf(text.substr(start, i - 1), "%d", value) != 1 || value < 0)
          fail($sformatf("+seeds=%s: no seed at character %0d", text, start));
        else
          seed_list.push_back(value);
        start = i + 1;
      end
    if (test_name != "random")
      fail($sformatf("+seeds is read by the random run only, not by %s", test_name));
    if (seed_list.size() > 0)
      seed = seed_list[0];
  endfunction

  // ==========================================================================
  // Core-side ports
  // ==========================================================================

  beat_t           op_current;
  int              desc_current        = -1;
  int              last_desc_sent      = -1;

  bit              core_checks         = 0;
  int              core_reset_request  = 0;
  int              core_reset_left     = 0;
  real             core_fall_delay_ns  = 0.0;
  realtime         core_assert_time    = 0;
  realtime         core_release_time   = 0;
  int              since_release       = 1000;
  bit              ready_check         = 0;
  logic [1:0]      core_reset_stage    = 2'b11;
  int              core_fall_edges     = 3;
  logic [2:0]      fall_outputs        = '0;

  int              op_gap_percent      = 0;
  int              desc_gap_percent    = 0;
  int              ready_percent       = 100;
  int              ready_hold          = 0;

  bit              desc_fire           = 0;
  bit              op_fire             = 0;
  bit              result_fire         = 0;
  bit              result_stalled      = 0;
  logic [255:0]    stalled_data        = '0;
  logic            stalled_last        = 0;
  int              op_blocked          = 0;
  longint unsigned last_progress       = 0;
  int              desc_blocked        = 0;
  longint unsigned op_beats            = 0;
  int              results_of[int];
  longint          first_beat_cycle[int];
  longint          last_result_cycle[int];
  longint          first_result_cycle[int];
  result_t         draining[$];

  initial begin
    #(2 * APB_HALF_NS);
    forever begin
      @(negedge core_clk);
      core_sample();
      @(posedge core_clk);
      cycle++;
      #(DRIVE_NS);
      core_drive();
    end
  end

  // Core reset at the ports
  // A core reset alone passes two core_clk stages, so the ports are held low
  // from the second edge after the pin falls to the second edge after it
  // rises. Both pins low (power-up) and test mode act at once.
  always @(posedge core_clk) begin
    core_reset_stage <= {core_reset_stage[0], !core_rst_n};
    if (core_fall_edges < 3)
      core_fall_edges <= core_fall_edges + 1;
  end

  function automatic bit core_in_reset();
    if (!core_rst_n && !apb_rst_n)
      return 1;
    if (test_mode)
      return !core_rst_n;
    return core_reset_stage[1];
  endfunction

  // A neighbour samples these on its own core_clk edge, so in functional
  // mode they may change on a rising edge only.
  always @(op_tready or desc_ready or res_tvalid)
    if (core_checks && !test_mode && (core_rst_n || apb_rst_n) && $realtime != core_rise_time)
      fail($sformatf("op_tready %b desc_ready %b res_tvalid %b changed between core_clk edges",
                     op_tready, desc_ready, res_tvalid));

  // Outputs for the coming edge, read mid-cycle
  task automatic core_sample();
    desc_fire = 0;
    op_fire   = 0;
    if (!core_checks)
      return;

    // Ready after a core reset. In test mode the pin bypasses the
    // synchronizer, so the ports are ready in the first cycle.
    since_release++;
    if (ready_check && since_release == (test_mode ? 1 : 3)) begin
      ready_check = 0;
      if (op_tready !== 1'b1 || desc_ready !== 1'b1)
        fail($sformatf("cycle %0d after core reset: op_tready %b desc_ready %b",
                       since_release, op_tready, desc_ready));
    end

    if (core_in_reset()) begin
      if (op_tready !== 1'b0 || desc_ready !== 1'b0 || res_tvalid !== 1'b0)
        fail($sformatf("core reset, %0d edges after the pin fell: op_tready %b desc_ready %b res_tvalid %b, wanted 0",
                       core_fall_edges, op_tready, desc_ready, res_tvalid));
      result_stalled = 0;
      result_fire    = 0;
      draining.delete();
      return;
    end

    if ($isunknown({op_tready, desc_ready, res_tvalid}))
      fail($sformatf("unknown handshake: op_tready %b desc_ready %b res_tvalid %b",
                     op_tready, desc_ready, res_tvalid));

    // Edge after the fall
    // The block still runs up to the second edge. The bench sends nothing
    // once the pin is low, so a ready that was high stays high, and
    // res_tvalid falls only with a transfer.
    if (core_fall_edges == 1 && !test_mode &&
        ((fall_outputs[2] && op_tready !== 1'b1) || (fall_outputs[1] && desc_ready !== 1'b1) ||
         (fall_outputs[0] && !result_fire && res_tvalid !== 1'b1)))
      fail($sformatf("first edge after the core reset fell: op_tready %b desc_ready %b res_tvalid %b, were %b %b %b",
                     op_tready, desc_ready, res_tvalid, fall_outputs[2], fall_outputs[1], fall_outputs[0]));

    desc_fire = desc_valid && desc_ready === 1'b1;
    op_fire   = op_tvalid && op_tready === 1'b1;

    // res_ must hold while stalled
    if (result_stalled && (res_tvalid !== 1'b1 || res_tdata !== stalled_data || res_tlast !== stalled_last))
      fail($sformatf("result beat changed while res_tready was low: valid %b last %b data %h",
                     res_tvalid, res_tlast, res_tdata));
    result_stalled = res_tvalid === 1'b1 && !res_tready;
    stalled_data   = res_tdata;
    stalled_last   = res_tlast;

    result_fire = res_tvalid === 1'b1 && res_tready;
    if (result_fire)
      check_result();

    op_blocked   = (op_tvalid && op_tready !== 1'b1) ? op_blocked + 1 : 0;
    desc_blocked = (desc_valid && desc_ready !== 1'b1) ? desc_blocked + 1 : 0;
  endtask

  task automatic core_drive();
    // Transfers at this edge
    if (desc_fire || op_fire)
      last_progress = cycle;
    if (desc_fire) begin
      last_desc_sent = desc_current;
      desc_valid     = 0;
    end
    if (op_fire) begin
      if (op_current.layer_start)
        first_beat_cycle[op_current.layer] = longint'(cycle);
      op_beats++;
      op_tvalid = 0;
    end

    // Core reset
    if (core_reset_request > 0) begin
      core_reset_left    = core_reset_request;
      core_reset_request = 0;
      if (core_rst_n && core_fall_delay_ns > 0.0)
        fork
          #(core_fall_delay_ns) assert_core_reset();
        join_none
      else if (core_rst_n)
        assert_core_reset();
    end
    else if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        core_rst_n        = 1;
        core_release_time = $realtime;
        since_release     = 0;
        ready_check       = 1;
      end
    end

    if (!core_rst_n) begin
      desc_valid = 0;
      op_tvalid  = 0;
    end
    else begin
      // Descriptor driver
      if (!desc_valid && stimulus.desc_queue.size() > 0 && !timing_random.chance(desc_gap_percent)) begin
        descriptor_t item;
        item         = stimulus.desc_queue.pop_front();
        desc_data    = item.data;
        desc_current = item.layer;
        desc_valid   = 1;
      end

      // Operand sender; a segment waits for its descriptor
      if (!op_tvalid && stimulus.op_queue.size() > 0 && !timing_random.chance(op_gap_percent))
        if (!stimulus.op_queue[0].layer_start || last_desc_sent >= stimulus.op_queue[0].layer) begin
          op_current = stimulus.op_queue.pop_front();
          op_tdata   = op_current.data;
          op_tdest   = op_current.dest;
          op_tlast   = op_current.last;
          op_tvalid  = 1;
        end
    end

    // Result receiver
    if (ready_hold > 0) begin
      res_tready = 0;
      ready_hold--;
    end
    else
      res_tready = timing_random.chance(ready_percent);
  endtask

  // Results already on their way may still be transferred up to the second
  // edge, so they are kept apart until the reset takes hold.
  function automatic void assert_core_reset();
    fall_outputs     = {op_tready, desc_ready, res_tvalid};
    core_rst_n       = 0;
    core_assert_time = $realtime;
    core_fall_edges  = 0;
    foreach (model.expected[i])
      draining.push_back(model.expected[i]);
    discard_traffic();
  endfunction

  function automatic void discard_traffic();
    stimulus.discard();
    desc_valid = 0;
    op_tvalid  = 0;
    desc_fire  = 0;
    op_fire    = 0;
  endfunction

  // ==========================================================================
  // Result monitor
  // ==========================================================================

  task automatic check_result();
    result_t wanted;
    results_seen++;
    last_progress = cycle;
    if (draining.size() > 0)
      wanted = draining.pop_front();
    else if (model.expected.size() > 0)
      wanted = model.expected.pop_front();
    else begin
      fail($sformatf("unexpected result beat: last %b data %h", res_tlast, res_tdata));
      return;
    end
    if (!first_result_cycle.exists(wanted.layer))
      first_result_cycle[wanted.layer] = longint'(cycle);
    results_of[wanted.layer]++;
    if (wanted.layer_end)
      last_result_cycle[wanted.layer] = longint'(cycle);
    if (res_tdata !== wanted.data || res_tlast !== wanted.last) begin
      string rows;
      rows = "";
      for (int r = 0; r < ROWS; r++)
        if (res_tdata[32*r +: 32] !== wanted.data[32*r +: 32])
          rows = {rows, $sformatf(" row%0d %h/%h", r, res_tdata[32*r +: 32], wanted.data[32*r +: 32])};
      fail($sformatf("result of %s, m %0d n %0d step %0d: last %b/%b,%s (seen/wanted)",
                     stimulus.layers[wanted.layer].describe(), wanted.m, wanted.n, wanted.step,
                     res_tlast, wanted.last, rows));
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic core_cycles(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  // Points of the cycle at which a core reset pin falls: the bench's drive
  // point just after the rising edge, as a core_clk register would drive it,
  // then before and after the falling edge and just ahead of the next rising
  // edge. The value is the delay after the drive point.
  function automatic real fall_point(int index);
    real fractions[4] = '{0.0, 0.3, 0.7, 0.98};
    if (index % 4 == 0)
      return 0.0;
    return fractions[index % 4] * period_ns - DRIVE_NS;
  endfunction

  task automatic core_reset_pulse(int width, real fall_ns = 0.0);
    core_fall_delay_ns = fall_ns;
    core_reset_request = width;
    while (core_reset_request != 0)
      @(posedge core_clk);
    #(2 * DRIVE_NS);
  endtask

  task automatic wait_released();
    while (!core_rst_n || core_reset_left != 0)
      @(posedge core_clk);
  endtask

  function automatic bit traffic_done();
    return stimulus.desc_queue.size() == 0 && !desc_valid && stimulus.op_queue.size() == 0 && !op_tvalid &&
           model.expected.size() == 0;
  endfunction

  // A transfer on some port at least every few thousand cycles, or the run
  // ends, since nothing would move after a hang.
  task automatic wait_traffic(string where);
    last_progress = cycle;
    while (!traffic_done()) begin
      @(posedge core_clk);
      if (ready_hold > 0)
        last_progress = cycle;
      if (cycle - last_progress > 5000) begin
        fail($sformatf("%s: no transfer for 5000 cycles with %0d descriptors, %0d beats and %0d results left",
                       where, stimulus.desc_queue.size() + desc_valid, stimulus.op_queue.size() + op_tvalid,
                       model.expected.size()));
        finish_run();
      end
    end
  endtask

  // Drained, then every register with a known value
  task automatic wait_idle(string where);
    logic [31:0] value;
    int          polls;
    wait_traffic(where);
    core_cycles(20);
    polls = 0;
    do begin
      apb_read(REG_DONE_COUNT, value);
      polls++;
    end while (value != model.done_count && polls < 40);
    if (value != model.done_count)
      fail($sformatf("%s: DONE_COUNT %0d, wanted %0d", where, value, model.done_count));
    polls = 0;
    do begin
      apb_read(REG_STATUS, value);
      polls++;
    end while (value != 0 && polls < 40);
    if (value != 0)
      fail($sformatf("%s: STATUS %h at idle", where, value));
    check_registers(where);
  endtask

  task automatic check_registers(string where);
    logic [11:0] addresses[$] = '{REG_ERROR, REG_REFUSED_COUNT, REG_DONE_COUNT,
                                  REG_MACS_INT8, REG_MACS_INT4, REG_MACS_INT2,
                                  REG_CYCLES_INT8, REG_CYCLES_INT4, REG_CYCLES_INT2};
    foreach (addresses[i])
      apb_expect(addresses[i], model.read(addresses[i]), where);
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          waits;
    realtime     start;
    realtime     finish;
  } apb_result_t;

  bit apb_checks = 0;

  // APB reset at the ports
  // An APB reset alone reaches the APB side two apb_clk edges after the pin,
  // as the core reset does. apb_pready and apb_pslverr come straight from
  // registers with a synchronous reset, so they are held low one edge later,
  // from the third edge after the pin falls to the third after it rises.
  logic [2:0] apb_reset_stage = 3'b111;

  always @(posedge apb_clk)
    apb_reset_stage <= {apb_reset_stage[1:0], !apb_rst_n};

  function automatic bit apb_in_reset();
    if (!core_rst_n && !apb_rst_n)
      return 1;
    if (test_mode)
      return !apb_rst_n;
    return apb_reset_stage[2];
  endfunction

  always @(negedge apb_clk)
    if (apb_checks && apb_in_reset() && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail($sformatf("APB reset: apb_pready %b apb_pslverr %b, wanted 0", apb_pready, apb_pslverr));

  always @(apb_pready or apb_pslverr)
    if (apb_checks && !test_mode && (core_rst_n || apb_rst_n) && $realtime != apb_rise_time)
      fail($sformatf("apb_pready %b apb_pslverr %b changed between apb_clk edges", apb_pready, apb_pslverr));

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_request_t;

  apb_request_t apb_requests[$];
  apb_result_t  apb_results[$];
  int           apb_issued    = 0;
  int           apb_completed = 0;

  // One master process performs every access; callers queue a request and
  // wait for its result. A request queued just after an apb_clk edge starts
  // its setup phase in that cycle.
  initial begin
    forever begin
      apb_request_t request;
      apb_result_t  result;
      @(posedge apb_clk);
      #(DRIVE_NS);
      if (apb_requests.size() == 0)
        continue;
      request = apb_requests.pop_front();
      result  = '{data: '0, error: 0, aborted: 0, waits: 0, start: 0, finish: 0};
      if (!apb_rst_n)
        result.aborted = 1;
      else begin
        result.start = $realtime;
        apb_paddr    = request.address;
        apb_pwrite   = request.write;
        apb_pwdata   = request.write ? request.data : '0;
        apb_psel     = 1;
        apb_penable  = 0;
        @(posedge apb_clk);
        #(DRIVE_NS);
        apb_penable  = 1;
        forever begin
          @(negedge apb_clk);
          if (!apb_rst_n || !apb_psel) begin
            result.aborted = 1;
            break;
          end
          if (apb_pready === 1'b1)
            break;
          if ($isunknown(apb_pready))
            fail($sformatf("APB: apb_pready unknown at %h", request.address));
          result.waits++;
          if (result.waits == 100) begin
            fail($sformatf("APB: no apb_pready after %0d cycles at %h", result.waits, request.address));
            finish_run();
          end
        end
        if (result.aborted) begin
          apb_psel    = 0;
          apb_penable = 0;
        end
        else begin
          result.data  = apb_prdata;
          result.error = apb_pslverr;
          if ($isunknown(apb_pslverr) || (!request.write && $isunknown(apb_prdata)))
            fail($sformatf("APB: unknown response at %h: pslverr %b prdata %h",
                           request.address, apb_pslverr, apb_prdata));
          @(posedge apb_clk);
          result.finish = $realtime;
          #(DRIVE_NS);
          apb_psel    = 0;
          apb_penable = 0;
        end
      end
      apb_results.push_back(result);
      apb_completed++;
    end
  end

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output apb_result_t result);
    int ticket;
    ticket = apb_issued++;
    apb_requests.push_back('{write: write, address: address, data: data});
    while (apb_completed <= ticket)
      @(posedge apb_clk);
    result = apb_results.pop_front();
  endtask

  // Steady-state accesses: no error, no wait on the APB side
  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    apb_result_t result;
    apb_access(0, address, '0, result);
    data = result.data;
    if (result.error || result.aborted)
      fail($sformatf("APB read of %h: pslverr %b aborted %b", address, result.error, result.aborted));
    if (mxu_model::apb_side(address) && result.waits != 0)
      fail($sformatf("APB read of %h: %0d wait states", address, result.waits));
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    apb_result_t result;
    apb_access(1, address, data, result);
    if (result.error || result.aborted)
      fail($sformatf("APB write of %h: pslverr %b aborted %b", address, result.error, result.aborted));
    if (mxu_model::apb_side(address) && result.waits != 0)
      fail($sformatf("APB write of %h: %0d wait states", address, result.waits));
    model.write(address, data);
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] wanted, string where);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== wanted)
      fail($sformatf("%s: register %h reads %h, wanted %h", where, address, value, wanted));
  endtask

  // Core-side read that may meet the core's ready level low
  task automatic apb_read_retry(logic [11:0] address, output logic [31:0] data);
    apb_result_t result;
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_access(0, address, '0, result);
      if (!result.error && !result.aborted)
        break;
    end
    if (result.error || result.aborted)
      fail($sformatf("APB read of %h still fails after 40 attempts", address));
    data = result.data;
  endtask

  task automatic poll(logic [11:0] address, logic [31:0] wanted, string where, int attempts = 60);
    logic [31:0] value;
    for (int attempt = 0; attempt < attempts; attempt++) begin
      apb_read_retry(address, value);
      if (value == wanted)
        return;
    end
    fail($sformatf("%s: register %h reads %h, wanted %h", where, address, value, wanted));
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================

  // Both pins low together, then the APB side and the core released in turn
  task automatic power_up();
    core_rst_n = 0;
    apb_rst_n  = 0;
    repeat (3)
      @(posedge apb_clk);
    core_checks = 1;
    apb_checks  = 1;
    @(posedge apb_clk);
    #(DRIVE_NS);
    apb_rst_n = 1;
    @(posedge core_clk);
    #(DRIVE_NS);
    core_rst_n    = 1;
    since_release = 0;
    ready_check   = 1;

    // The APB side leaves reset two apb_clk edges after the pin.
    repeat (3)
      @(posedge apb_clk);
  endtask

  initial begin
    #(1.0);
    test_mode = test_name == "test_mode";
    power_up();

    $display("[%0t] %s, seed %0d, core_clk %0.3f ns", $realtime, test_name, seed, period_ns);
    case (test_name)
      "workload":     run_workload();
      "core_reset":   run_core_reset();
      "apb_reset":    run_apb_reset();
      "backpressure": run_backpressure();
      "stream_order": run_stream_order();
      "order_break":  run_order_break();
      "refused":      run_refused();
      "short_tiles":  run_short_tiles();
      "split_k":      run_split_k();
      "random":       run_random();
      "test_mode":    run_test_mode();
      default:        fail($sformatf("no run named %s", test_name));
    endcase
    core_cycles(200);
    if (model.expected.size() != 0)
      fail($sformatf("%0d result beats never came", model.expected.size()));
    finish_run();
  end

  // ==========================================================================
  // workload
  // ==========================================================================

  task automatic run_workload();
    mxu_layer        chain_start[int];
    logic [31:0]     macs[3];
    logic [31:0]     cycles[3];
    longint unsigned begin_cycle;
    longint          previous_end;
    int              first_id;

    begin_cycle = cycle;
    first_id    = model.next_id;

    // Resident inputs, chained K tiles
    stimulus.send_layer(INT2, 1, 1, 256, 2, 4);
    // Inputs streamed again for each output tile
    stimulus.send_layer(INT2, 1, 1, 128, 4, 2);
    stimulus.send_layer(INT8, 1, 1, 128, 4, 4);
    // Single-K output tiles
    stimulus.send_layer(INT8, 1, 1, 128, 1, 8);
    stimulus.send_layer(INT4, 1, 1, 200, 3, 2);
    stimulus.send_layer(INT2, 1, 1, 128, 1, 4);
    // Split-K pair
    stimulus.send_layer(INT2, 1, 0, 128, 2, 1);
    stimulus.send_layer(INT2, 0, 1, 128, 2, 1);
    stimulus.send_layer(INT8, 1, 1, 256, 2, 2);
    wait_idle("workload");

    // Sustained rate at the ports, per layer or split chain: from its first
    // operand beat to its last result beat, and over the cycles that it
    // added to the sequence
    previous_end = -1;
    for (int id = first_id; id < model.next_id; id++) begin
      mxu_layer        layer;
      mxu_layer        start;
      longint unsigned layer_macs;
      longint          span;
      longint          added;
      real             rate;
      real             added_rate;
      string           cause;
      string           split;
      layer = stimulus.layers[id];
      start = (!layer.first && chain_start.exists(id - 1)) ? chain_start[id - 1] : layer;
      chain_start[id] = start;
      if (!layer.last)
        continue;
      layer_macs = 0;
      for (int part = start.id; part <= id; part++)
        layer_macs += stimulus.layers[part].macs();
      span       = last_result_cycle[id] - first_beat_cycle[start.id] + 1;
      added      = (previous_end < 0) ? span : last_result_cycle[id] - previous_end;
      rate       = real'(layer_macs) / real'(span);
      added_rate = real'(layer_macs) / real'(added);
      cause      = "";
      if (rate < real'(macs_per_step(layer.prec)))
        cause = rate_cause(layer, last_result_cycle[id] - first_result_cycle[id] + 1,
                           previous_end >= first_beat_cycle[start.id]);
      split = "";
      if (start != layer)
        split = " (split K)";
      $display("LAYER %0d %s M=%0d K=%0d N=%0d%s: %0d MACs, %0d cycles at the ports, %0.1f MACs/cycle of %0d %s",
               id, prec_name(layer.prec), layer.m, layer.k_total(), layer.n_total(), split,
               layer_macs, span, rate, macs_per_step(layer.prec), cause);
      $display("      %0d cycles added to the sequence (%0.1f MACs/cycle), %0d result beats in %0d cycles (%0d without waits)",
               added, added_rate, results_of[id],
               last_result_cycle[id] - first_result_cycle[id] + 1, ideal_result_span(layer));
      previous_end = last_result_cycle[id];
    end

    // Streaming rate from the counters
    apb_read(REG_MACS_INT8, macs[INT8]);
    apb_read(REG_MACS_INT4, macs[INT4]);
    apb_read(REG_MACS_INT2, macs[INT2]);
    apb_read(REG_CYCLES_INT8, cycles[INT8]);
    apb_read(REG_CYCLES_INT4, cycles[INT4]);
    apb_read(REG_CYCLES_INT2, cycles[INT2]);
    for (int p = 0; p < 3; p++)
      $display("COUNTERS %s: MACS %0d CYCLES %0d", prec_name(2'(p)), macs[p], cycles[p]);
    if (cycles[INT2] == 0 || cycles[INT8] == 0)
      fail("workload: a CYCLES counter is zero");
    else begin
      print_rate("int2_macs_per_cycle", macs[INT2], cycles[INT2]);
      print_rate("int8_macs_per_cycle", macs[INT8], cycles[INT8]);
    end
    $display("FIGURE cycles %0d", cycle - begin_cycle);
  endtask

  task automatic print_rate(string name, logic [31:0] macs, logic [31:0] cycles);
    if (macs % cycles == 0)
      $display("FIGURE %s %0d", name, macs / cycles);
    else
      $display("FIGURE %s %0.2f", name, real'(macs) / real'(cycles));
  endtask

  // ==========================================================================
  // core_reset
  // ==========================================================================

  task automatic run_core_reset();
    apb_result_t result;
    logic [31:0] value;

    // Mid-traffic, then every port in the first cycle after
    stimulus.send_layer(INT2, 1, 1, 256, 2, 2);
    stimulus.send_layer(INT8, 1, 1, 128, 4, 2);
    while (results_of[0] < 40)
      core_cycles(1);
    apb_write(REG_SCRATCH, 32'h5A5A_0001);
    core_reset_pulse(6);
    stimulus.send_layer(INT4, 1, 1, 100, 2, 2);
    stimulus.send_layer(INT2, 1, 1, 64, 1, 1);
    fork
      begin
        wait_released();
        apb_access(0, REG_DONE_COUNT, '0, result);
        if (!result.error)
          fail($sformatf("core-side read in the first APB cycle after a core reset: no pslverr, data %h", result.data));
        apb_expect(REG_SCRATCH, 32'h5A5A_0001, "SCRATCH after a core reset");
        apb_expect(REG_ID, ID_VALUE, "ID after a core reset");
      end
    join
    wait_idle("after a mid-traffic core reset");

    // While the egress is stalled
    stimulus.send_layer(INT8, 1, 1, 128, 1, 4);
    ready_hold = 1500;
    for (int waited = 0; waited < 1200 && !(res_tvalid === 1'b1 && stimulus.op_queue.size() == 0); waited++)
      core_cycles(1);
    core_cycles(200);
    core_reset_pulse(2);
    ready_hold = 0;
    stimulus.send_layer(INT8, 1, 1, 64, 2, 2);
    wait_idle("after a core reset with the egress stalled");

    // With sums left open by a split-K descriptor
    stimulus.send_layer(INT4, 1, 0, 96, 2, 1);
    poll(REG_DONE_COUNT, model.done_count, "open split K");
    core_reset_pulse(1);
    stimulus.send_refused(stimulus.make_layer(INT4, 0, 1, 96, 1, 1));
    stimulus.send_layer(INT4, 1, 1, 96, 1, 1);
    wait_idle("after a core reset with sums open");

    // Pin falling at other points of the cycle, results moving and stalled
    for (int point = 1; point < 4; point++) begin
      stimulus.send_layer(INT8, 1, 1, 128, 1, 3);
      while (results_of[model.next_id - 1] < 30 * point)
        core_cycles(1);
      ready_percent = 50;
      core_reset_pulse(point, fall_point(point));
      ready_percent = 100;
      stimulus.send_layer(INT2, 1, 1, 40, 1, 1);
      wait_idle($sformatf("after a core reset falling %0.3f ns after the edge", fall_point(point) + DRIVE_NS));
    end

    reset_sweep();
    apb_expect(REG_SCRATCH, 32'h5A5A_0001, "SCRATCH after the sweep");

    leftover_beats();
  endtask

  // Rest of an interrupted segment sent after the release
  // The ingress counts the rest into the next descriptor, input and weight
  // beats apart, and ends that descriptor on its count. Every later segment
  // is shifted the same way, and the beats left at the end wait at the head
  // until a core reset.
  task automatic leftover_beats();
    beat_t           segment[$];
    beat_t           stream[$];
    longint unsigned start;
    longint unsigned released;
    longint unsigned stuck;
    int              sent;
    int              inputs;
    int              waited;
    logic [31:0]     value;

    wait_traffic("before the interrupted segment");
    apb_write(REG_ERROR, 32'h3);
    start = op_beats;
    void'(stimulus.send(stimulus.make_layer(INT8, 1, 1, 64, 2, 1)));
    segment = stimulus.op_queue;
    while (op_beats < start + 20)
      core_cycles(1);
    core_reset_pulse(2);
    wait_released();
    released = cycle;

    // The rest, then two descriptors with their own segments
    sent   = int'(op_beats - start);
    inputs = 0;
    for (int i = sent; i < segment.size(); i++) begin
      segment[i].layer_start = 0;
      inputs += !segment[i].dest;
      stream.push_back(segment[i]);
      stimulus.op_queue.push_back(segment[i]);
    end
    $display("NOTE leftover: %0d of %0d beats sent before the core reset, %0d inputs and %0d weights sent after it",
             sent, segment.size(), inputs, stream.size() - inputs);
    stimulus.send_behind(stimulus.make_layer(INT8, 1, 1, 64, 2, 1), stream);
    stimulus.send_behind(stimulus.make_layer(INT8, 1, 1, 64, 1, 2), stream);

    // Results as counted, then the tail stuck behind a full skid buffer
    for (waited = 0; waited < 5000 && (model.expected.size() > 0 || op_blocked < 200); waited++)
      core_cycles(1);
    stuck = cycle - op_blocked;
    if (model.expected.size() > 0 || op_blocked < 200)
      fail($sformatf("leftover: %0d result beats missing, op_tready low for %0d cycles",
                     model.expected.size(), op_blocked));
    if (stimulus.op_queue.size() + op_tvalid != stream.size() - 2)
      fail($sformatf("leftover: %0d beats unsent, wanted %0d", stimulus.op_queue.size() + op_tvalid,
                     stream.size() - 2));
    apb_read(REG_STATUS, value);
    if (value != (32'h1 << STATUS_BUSY | 32'h1 << STATUS_INGRESS_WAIT))
      fail($sformatf("leftover: STATUS %h with the tail at the head", value));
    check_registers("leftover");
    $display("NOTE leftover: op_tready low from cycle %0d after the release, %0d beats left",
             stuck - released, stream.size());

    // Recovery
    core_reset_pulse(2);
    stimulus.send_layer(INT8, 1, 1, 64, 2, 1);
    stimulus.send_layer(INT4, 1, 1, 30, 1, 2);
    wait_idle("after the shifted stream");
  endtask

  // Core reset pulses of 1, 2 and 5 cycles at every phase of a core-side
  // access, the pin falling at each point of the cycle in turn. A read of
  // REFUSED_COUNT (1 before the reset) must end with pslverr or with 1; a
  // write of ERROR must not be performed after the reset, so the REFUSED bit
  // set by the next refused descriptor stays.
  task automatic reset_sweep();
    int          widths[3] = '{1, 2, 5};
    logic [31:0] prior;
    int          cases;
    int          refused_accesses;
    int          before_reset;
    cases            = 0;
    refused_accesses = 0;
    before_reset     = 0;
    stimulus.send_refused(stimulus.make_layer(INT8, 0, 1, 8, 1, 1));
    prior = model.refused_count;
    poll(REG_REFUSED_COUNT, prior, "sweep start");
    for (int write = 0; write < 2; write++)
      foreach (widths[w])
        for (int offset = -10; offset <= 100; offset += 3) begin
          apb_result_t result;
          realtime     asserted;
          realtime     released;
          string       where;
          logic [31:0] value;
          where = $sformatf("%s with a %0d-cycle core reset at %0d", write ? "write" : "read", widths[w], offset);
          fork
            begin
              if (offset < 0)
                core_cycles(-offset);
              apb_access(write, write ? REG_ERROR : REG_REFUSED_COUNT, 32'h1, result);
            end
            begin
              if (offset > 0)
                core_cycles(offset);
              core_reset_pulse(widths[w], fall_point(cases));
              asserted = core_assert_time;
              wait_released();
              released = core_release_time;
            end
          join
          cases++;
          refused_accesses += result.error;
          before_reset     += result.finish < asserted;
          if (result.aborted)
            fail($sformatf("%s: access aborted", where));
          else if (result.finish < asserted) begin
            if (result.error || (!write && result.data != prior))
              fail($sformatf("%s: ended before the reset with pslverr %b data %h", where, result.error, result.data));
          end
          else if (result.start >= asserted && result.start <= released + 20.0 * period_ns) begin
            if (!result.error)
              fail($sformatf("%s: no pslverr, data %h", where, result.data));
          end
          else if (result.start > released + 32.0 * period_ns + 4.0 * 2.0 * APB_HALF_NS) begin
            if (result.error || (!write && result.data != 0))
              fail($sformatf("%s: late access with pslverr %b data %h", where, result.error, result.data));
          end
          else if (!write && !result.error && result.data != ((result.start < asserted) ? prior : 0))
            fail($sformatf("%s: read %h without pslverr", where, result.data));

          // Back to one refused descriptor
          apb_read_retry(REG_REFUSED_COUNT, value);
          if (value != 0)
            fail($sformatf("%s: REFUSED_COUNT %0d after the reset", where, value));
          stimulus.send_refused(stimulus.make_layer(INT8, 0, 1, 8, 1, 1));
          poll(REG_REFUSED_COUNT, 1, where);
          core_cycles(40);
          apb_expect(REG_ERROR, 32'h1, where);
          prior = 1;
        end
    $display("NOTE reset sweep: %0d accesses, %0d ended with pslverr, %0d completed before the reset",
             cases, refused_accesses, before_reset);
  endtask

  // ==========================================================================
  // apb_reset
  // ==========================================================================

  task automatic apb_reset_pulse(int apb_cycles);
    @(posedge apb_clk);
    #(DRIVE_NS);
    apb_rst_n   = 0;
    apb_psel    = 0;
    apb_penable = 0;
    model.apb_reset();
    repeat (apb_cycles)
      @(posedge apb_clk);
    #(DRIVE_NS / 2);
    apb_rst_n = 1;
  endtask

  task automatic run_apb_reset();
    apb_result_t result;
    logic [31:0] value;

    stimulus.send_refused(stimulus.make_layer(INT8, 1, 1, 0, 1, 1));
    stimulus.send_layer(INT2, 1, 1, 256, 2, 2);
    stimulus.send_layer(INT8, 1, 1, 128, 4, 2);
    stimulus.send_layer(INT4, 1, 1, 160, 2, 2);
    apb_write(REG_SCRATCH, 32'hC0DE_0042);
    poll(REG_REFUSED_COUNT, 1, "before the APB reset");
    while (results_of[1] < 20)
      core_cycles(1);

    // Reset with a read pending, then APB-side accesses at once
    fork
      begin
        apb_access(0, REG_DONE_COUNT, '0, result);
        if (!result.aborted)
          fail("APB reset: pending read completed");
      end
      begin
        repeat (2)
          @(posedge apb_clk);
        apb_reset_pulse(3);
      end
    join
    apb_access(0, REG_ID, '0, result);
    if (result.error || result.data != ID_VALUE)
      fail($sformatf("ID in the first cycle after an APB reset: pslverr %b data %h", result.error, result.data));
    apb_expect(REG_SCRATCH, 32'h0, "SCRATCH after an APB reset");
    apb_expect(REG_REFUSED_COUNT, 32'h1, "REFUSED_COUNT after an APB reset");
    apb_expect(REG_ID, ID_VALUE, "ID after an APB reset");

    // Reset with a write of ERROR pending; either outcome
    fork
      begin
        apb_access(1, REG_ERROR, 32'h1, result);
        if (!result.aborted)
          fail("APB reset: pending write completed");
      end
      begin
        repeat (3)
          @(posedge apb_clk);
        apb_reset_pulse(2);
      end
    join
    apb_read_retry(REG_ERROR, value);
    if (value != 32'h0 && value != 32'h1)
      fail($sformatf("ERROR %h after an APB reset met its write", value));
    model.error_refused = value[ERROR_REFUSED];

    // Core-side access in the first cycle after an APB reset
    apb_reset_pulse(1);
    apb_access(0, REG_REFUSED_COUNT, '0, result);
    if (!result.error && result.data != 1)
      fail($sformatf("REFUSED_COUNT in the first cycle after an APB reset: %h", result.data));
    apb_access(0, REG_REFUSED_COUNT, '0, result);
    apb_access(0, REG_REFUSED_COUNT, '0, result);
    if (result.error || result.data != 1)
      fail($sformatf("REFUSED_COUNT after an APB reset: pslverr %b data %h", result.error, result.data));

    // Reset at every phase of a core-side read. The read either completes
    // before the pin falls or is abandoned with the reset.
    for (int offset = 0; offset < 8; offset++) begin
      fork
        apb_access(0, REG_REFUSED_COUNT, '0, result);
        begin
          repeat (offset)
            @(posedge apb_clk);
          apb_reset_pulse(1 + offset % 3);
        end
      join
      if (!result.aborted && (result.error || result.data != 1))
        fail($sformatf("REFUSED_COUNT with an APB reset %0d cycles in: pslverr %b data %h",
                       offset, result.error, result.data));
      apb_read_retry(REG_REFUSED_COUNT, value);
    end

    // Reset while idle, between accesses
    stimulus.send_layer(INT8, 1, 1, 64, 1, 3);
    apb_write(REG_SCRATCH, 32'h1234_5678);
    apb_reset_pulse(4);
    apb_access(1, REG_SCRATCH, 32'h0000_ABCD, result);
    if (result.error)
      fail("SCRATCH write in the first cycle after an APB reset ended with pslverr");
    model.write(REG_SCRATCH, 32'h0000_ABCD);
    wait_idle("after APB resets");
    apb_expect(REG_SCRATCH, 32'h0000_ABCD, "SCRATCH");
  endtask

  // ==========================================================================
  // backpressure
  // ==========================================================================

  task automatic hold_ready(int layer, int after_beats, int hold);
    logic [31:0] value;
    while (results_of[layer] < after_beats)
      core_cycles(1);
    ready_hold = hold;
    core_cycles(60);
    apb_read(REG_STATUS, value);
    if (!value[STATUS_BUSY] || !value[STATUS_EGRESS_WAIT])
      fail($sformatf("STATUS %h while res_tready is held low", value));
    while (ready_hold > 0)
      core_cycles(1);
  endtask

  task automatic run_backpressure();
    logic [31:0] done;

    // Every tile starts and ends an output tile
    stimulus.send_layer(INT8, 1, 1, 128, 1, 6);
    hold_ready(model.next_id - 1, 12, 200);

    // DONE_COUNT waits for the last result beat at the port
    wait_idle("before the held DONE_COUNT");
    done       = model.done_count;
    ready_hold = 3000;
    stimulus.send_layer(INT8, 1, 1, 8, 1, 1);
    for (int waited = 0; waited < 1000 && !(res_tvalid === 1'b1 && stimulus.op_queue.size() == 0 && !op_tvalid); waited++)
      core_cycles(1);
    core_cycles(400);
    apb_expect(REG_DONE_COUNT, done, "DONE_COUNT with the layer's result beats held at the port");
    ready_hold = 0;
    wait_idle("DONE_COUNT after the held results");

    // Inside a chained layer
    stimulus.send_layer(INT2, 1, 1, 256, 2, 3);
    stimulus.send_layer(INT4, 1, 1, 128, 1, 4);
    hold_ready(model.next_id - 2, 200, 1000);
    wait_idle("held res_tready");

    // Random res_tready
    ready_percent = 40;
    stimulus.send_layer(INT4, 1, 1, 100, 2, 3);
    stimulus.send_layer(INT8, 1, 1, 300, 2, 2);
    stimulus.send_layer(INT2, 1, 1, 64, 1, 4);
    stimulus.send_layer(INT2, 1, 0, 40, 3, 1);
    stimulus.send_layer(INT2, 0, 1, 40, 1, 1);
    wait_traffic("random res_tready");
    ready_percent = 85;
    stimulus.send_layer(INT8, 1, 1, 50, 1, 8);
    stimulus.send_layer(INT2, 1, 1, 128, 2, 2);
    wait_idle("random res_tready");
    ready_percent = 100;
  endtask

  // ==========================================================================
  // stream_order
  // ==========================================================================

  task automatic run_stream_order();
    // A pair still read by the last tile of an INT8 layer is the next one
    // written, with the ingress always valid.
    stimulus.send_layer(INT8, 1, 1, 128, 8, 2, ORDER_WEIGHTS_AHEAD);
    stimulus.send_layer(INT2, 1, 1, 64, 1, 1, ORDER_INPUTS_AHEAD);
    stimulus.send_layer(INT8, 1, 1, 128, 8, 1, ORDER_INPUTS_AHEAD);
    stimulus.send_layer(INT8, 1, 1, 128, 8, 1, ORDER_WEIGHTS_AHEAD);
    // INT2 to INT8
    stimulus.send_layer(INT2, 1, 1, 128, 4, 2, ORDER_INPUTS_AHEAD);
    stimulus.send_layer(INT8, 1, 1, 96, 6, 2, ORDER_WEIGHTS_AHEAD);
    // Weights 32 tile slots ahead of their inputs
    stimulus.send_layer(INT8, 1, 1, 8, 1, 40, ORDER_WEIGHTS_AHEAD);
    stimulus.send_layer(INT4, 1, 1, 256, 3, 2, ORDER_RANDOM);
    stimulus.send_layer(INT2, 1, 1, 200, 3, 1, ORDER_WEIGHTS_AHEAD);
    stimulus.send_layer(INT4, 1, 1, 12, 2, 34, ORDER_WEIGHTS_AHEAD);
    stimulus.send_layer(INT2, 1, 1, 30, 5, 2, ORDER_RANDOM);
    wait_idle("stream order");
  endtask

  // ==========================================================================
  // order_break
  // ==========================================================================

  task automatic expect_stuck(string where);
    logic [31:0] value;
    int          waited;
    waited = 0;
    while (op_blocked < 500 && waited < 20000) begin
      core_cycles(1);
      waited++;
    end
    if (op_blocked < 500) begin
      fail($sformatf("%s: the ingress did not stop", where));
      return;
    end
    apb_read(REG_STATUS, value);
    if (!value[STATUS_BUSY] || !value[STATUS_INGRESS_WAIT])
      fail($sformatf("%s: STATUS %h with the ingress stopped", where, value));

    // Fill the descriptor queue behind it
    for (int i = 0; i < 12; i++)
      stimulus.send_layer(INT8, 1, 1, 8, 1, 1);
    waited = 0;
    while (desc_blocked < 100 && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    if (desc_blocked < 100)
      fail($sformatf("%s: desc_ready did not stay low with the queue full", where));
    apb_read(REG_STATUS, value);
    if (!value[STATUS_DESC_FULL] || !value[STATUS_INGRESS_WAIT] || !value[STATUS_BUSY])
      fail($sformatf("%s: STATUS %h with the descriptor queue full", where, value));
    core_cycles(1000);
    if (op_blocked < 1500)
      fail($sformatf("%s: op_tready rose again", where));
    apb_read(REG_STATUS, value);
    if (!value[STATUS_INGRESS_WAIT])
      fail($sformatf("%s: STATUS %h later", where, value));
  endtask

  task automatic run_order_break();
    // Inputs of a third chunk before the weights of the first
    stimulus.send_layer(INT2, 1, 1, 384, 1, 1, ORDER_BREAK_INPUTS);
    expect_stuck("inputs ahead of the order");
    core_reset_pulse(3);
    stimulus.send_layer(INT2, 1, 1, 128, 2, 2);
    wait_idle("after recovery from the input break");

    // Weights more than 32 tiles ahead of their inputs
    stimulus.send_layer(INT8, 1, 1, 8, 1, 40, ORDER_BREAK_WEIGHTS);
    expect_stuck("weights ahead of the order");
    core_reset_pulse(3);
    stimulus.send_layer(INT8, 1, 1, 8, 1, 40, ORDER_WEIGHTS_AHEAD);
    stimulus.send_layer(INT4, 1, 1, 64, 2, 1);
    wait_idle("after recovery from the weight break");
  endtask

  // ==========================================================================
  // refused
  // ==========================================================================

  task automatic run_refused();
    logic [11:0] unmapped[$] = '{12'h01C, 12'h02C, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
    logic [11:0] read_only[$] = '{REG_ID, REG_STATUS, REG_REFUSED_COUNT, REG_DONE_COUNT,
                                  REG_MACS_INT2, REG_CYCLES_INT8};
    apb_result_t result;
    mxu_layer    layer;

    // Register map at reset
    apb_expect(REG_ID, ID_VALUE, "reset");
    apb_expect(REG_SCRATCH, 32'h0, "reset");
    poll(REG_STATUS, 32'h0, "reset");
    apb_expect(REG_CTRL, 32'h0, "reset");
    check_registers("reset");
    apb_write(REG_SCRATCH, 32'hFFFF_FFFF);
    apb_expect(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH");
    apb_write(REG_SCRATCH, 32'h8421_0A50);
    apb_expect(REG_SCRATCH, 32'h8421_0A50, "SCRATCH");
    apb_write(REG_CTRL, 32'hFFFF_FFFE);
    apb_expect(REG_CTRL, 32'h0, "CTRL");
    apb_write(REG_ERROR, 32'hFFFF_FFFF);
    foreach (read_only[i]) begin
      apb_write(read_only[i], 32'hA5A5_A5A5);
      apb_expect(read_only[i], model.read(read_only[i]), "read-only register after a write");
    end
    foreach (unmapped[i]) begin
      apb_access(0, unmapped[i], '0, result);
      if (!result.error || result.data != 0 || result.waits != 0)
        fail($sformatf("read of unmapped %h: pslverr %b data %h waits %0d",
                       unmapped[i], result.error, result.data, result.waits));
      apb_access(1, unmapped[i], 32'hFFFF_FFFF, result);
      if (!result.error || result.waits != 0)
        fail($sformatf("write of unmapped %h: pslverr %b waits %0d", unmapped[i], result.error, result.waits));
    end
    check_registers("after writes to read-only and unmapped offsets");

    // Every rule, each segment discarded through op_tlast
    stimulus.send_refused(stimulus.make_layer(INT8, 0, 1, 16, 1, 1), 2);
    stimulus.send_refused(stimulus.make_layer(2'd3, 1, 1, 16, 1, 1), 1);
    stimulus.send_refused(stimulus.make_layer(INT8, 1, 1, 0, 1, 1), 5);
    stimulus.send_layer(INT8, 1, 1, 20, 1, 2);
    stimulus.send_refused(stimulus.make_layer(INT4, 1, 1, 16, 0, 1), 3);
    stimulus.send_refused(stimulus.make_layer(INT2, 1, 1, 16, 1, 0), 1);
    layer = stimulus.make_layer(INT8, 1, 1, 16, 1, 1);
    layer.reserved[0] = 1;
    stimulus.send_refused(layer, 4);
    layer = stimulus.make_layer(INT8, 1, 1, 16, 1, 1);
    layer.reserved[95] = 1;
    stimulus.send_refused(layer, 2);
    stimulus.send_layer(INT4, 1, 1, 33, 2, 1);
    wait_idle("first refusals");
    apb_write(REG_ERROR, 32'h2);
    apb_expect(REG_ERROR, 32'h1, "ERROR after clearing TLAST alone");
    apb_write(REG_ERROR, 32'h1);
    apb_expect(REG_ERROR, 32'h0, "ERROR after clearing REFUSED");

    // Oversize descriptors with LAST clear, each with a whole segment
    void'(stimulus.send(stimulus.make_layer(INT2, 1, 0, 129, 1, 1), ORDER_NATURAL, 1));
    void'(stimulus.send(stimulus.make_layer(INT8, 1, 0, 64, 2, 2), ORDER_NATURAL, 1));

    // Valid split K, with refusals while the sums are open
    stimulus.send_layer(INT8, 1, 0, 64, 2, 1);
    stimulus.send_refused(stimulus.make_layer(INT8, 1, 1, 64, 1, 1), 3);
    stimulus.send_refused(stimulus.make_layer(INT4, 0, 1, 64, 1, 1), 2);
    stimulus.send_refused(stimulus.make_layer(INT8, 0, 1, 65, 1, 1), 2);
    stimulus.send_layer(INT8, 0, 1, 64, 1, 1);
    stimulus.send_refused(stimulus.make_layer(INT8, 0, 1, 64, 1, 1), 1);
    stimulus.send_layer(INT2, 1, 1, 64, 1, 1);
    wait_idle("split K refusals");

    // op_tlast early, then missing; the count wins
    apb_write(REG_ERROR, 32'h3);
    layer = stimulus.make_layer(INT8, 1, 1, 24, 2, 2);
    layer.tlast_beat = 5;
    void'(stimulus.send(layer));
    stimulus.send_layer(INT4, 1, 1, 16, 1, 1);
    wait_idle("early op_tlast");
    apb_write(REG_ERROR, 32'h2);
    layer = stimulus.make_layer(INT2, 1, 1, 10, 1, 2);
    layer.tlast_missing = 1;
    void'(stimulus.send(layer));
    stimulus.send_refused(stimulus.make_layer(INT2, 1, 1, 10, 0, 2), 2);
    stimulus.send_layer(INT2, 1, 1, 10, 1, 1);
    wait_idle("missing op_tlast");
    apb_write(REG_ERROR, 32'h3);

    // Counter clear at idle
    apb_write(REG_CTRL, 32'h1);
    check_registers("COUNT_CLEAR");
    stimulus.send_layer(INT4, 1, 1, 8, 1, 1);
    wait_idle("after COUNT_CLEAR");

    unclosed_sums();
  endtask

  // Sums that no descriptor continues
  // While sums are open, a descriptor with FIRST = 1 is refused and leaves
  // them alone, so the continuation adds to the first opener's sums only. A
  // core reset ends open sums.
  task automatic unclosed_sums();
    mxu_layer    opener;
    mxu_layer    closer;
    logic [31:0] refused;
    logic [31:0] done;
    logic [31:0] value;

    apb_write(REG_ERROR, 32'h3);
    refused = model.refused_count;
    done    = model.done_count;
    opener  = stimulus.make_layer(INT8, 1, 0, 100, 1, 1);
    closer  = stimulus.make_layer(INT8, 0, 1, 100, 1, 1);
    expect_verdict(opener, 1);
    expect_verdict(stimulus.make_layer(INT8, 1, 0, 100, 1, 1), 0);
    expect_verdict(stimulus.make_layer(INT4, 1, 0, 64, 1, 1), 0);
    expect_verdict(closer, 1);
    foreach (model.expected[i]) begin
      result_t wanted;
      wanted = model.expected[i];
      if (wanted.layer == closer.id)
        for (int r = 0; r < ROWS; r++)
          if (wanted.data[32*r +: 32] != opener.dot(wanted.step, r) + closer.dot(wanted.step, r))
            fail($sformatf("bench: continuation sum of step %0d row %0d", wanted.step, r));
    end
    wait_idle("continuation after refused openers");
    apb_expect(REG_REFUSED_COUNT, refused + 2, "REFUSED_COUNT after two refused openers");
    apb_expect(REG_DONE_COUNT, done + 2, "DONE_COUNT after an opener and its continuation");
    apb_expect(REG_ERROR, 32'h1, "ERROR after refused openers");

    // Again, left open and ended by a core reset
    apb_write(REG_ERROR, 32'h1);
    expect_verdict(stimulus.make_layer(INT2, 1, 0, 128, 1, 1), 1);
    expect_verdict(stimulus.make_layer(INT2, 1, 0, 128, 1, 1), 0);
    expect_verdict(stimulus.make_layer(INT8, 1, 0, 20, 1, 1), 0);
    wait_traffic("openers left open");
    poll(REG_DONE_COUNT, done + 3, "DONE_COUNT with sums left open");
    apb_expect(REG_REFUSED_COUNT, refused + 4, "REFUSED_COUNT with sums left open");
    apb_expect(REG_ERROR, 32'h1, "ERROR with sums left open");
    core_reset_pulse(2);
    apb_read_retry(REG_REFUSED_COUNT, value);
    if (value != 0)
      fail($sformatf("REFUSED_COUNT %0d after the core reset", value));
    apb_expect(REG_ERROR, 32'h0, "ERROR after the core reset");

    // Normal traffic, the banks free again
    expect_verdict(stimulus.make_layer(INT2, 0, 1, 128, 1, 1), 0);
    expect_verdict(stimulus.make_layer(INT2, 1, 0, 128, 1, 1), 1);
    expect_verdict(stimulus.make_layer(INT2, 0, 1, 128, 2, 1), 1);
    stimulus.send_layer(INT8, 1, 1, 100, 2, 2);
    stimulus.send_layer(INT4, 1, 1, 60, 1, 1);
    wait_idle("after open sums and a core reset");
    apb_expect(REG_REFUSED_COUNT, 32'h1, "REFUSED_COUNT after the core reset");
  endtask

  // Every descriptor here comes with a whole segment, as a sender that does
  // not foresee the refusal would send it.
  function automatic void expect_verdict(mxu_layer layer, bit accepted);
    if (stimulus.send(layer, ORDER_NATURAL, 1) != accepted)
      fail($sformatf("bench: %s was meant to be %s", layer.describe(), accepted ? "accepted" : "refused"));
  endfunction

  // ==========================================================================
  // short_tiles
  // ==========================================================================

  task automatic run_short_tiles();
    int steps[5] = '{1, 12, 13, 23, 44};
    foreach (steps[i]) begin
      stimulus.send_layer(INT2, 1, 1, steps[i], 3, 1);
      stimulus.send_layer(INT8, 1, 1, steps[i], 2, 2, ORDER_NATURAL, FILL_CORNERS);
      stimulus.send_layer(INT4, 1, 1, steps[i], 1, 2);
    end
    wait_traffic("short tiles");

    // A short last tile, then D = 128 on the same banks
    stimulus.send_layer(INT2, 1, 1, 172, 2, 2);
    stimulus.send_layer(INT2, 1, 1, 128, 2, 1);
    stimulus.send_layer(INT8, 1, 1, 44, 1, 1);
    stimulus.send_layer(INT8, 1, 1, 128, 1, 1);
    stimulus.send_layer(INT4, 1, 1, 141, 1, 2);
    stimulus.send_layer(INT4, 1, 1, 128, 3, 1);
    // Back-to-back single-step tiles
    for (int i = 0; i < 4; i++)
      stimulus.send_layer(2'(i % 3), 1, 1, 1, 1, 2);
    wait_idle("short tiles");
  endtask

  // ==========================================================================
  // split_k
  // ==========================================================================

  task automatic run_split_k();
    // The continuation is queued at once, so its first tile waits only for
    // the 13-cycle spacing after the unchained last tile.
    stimulus.send_layer(INT2, 1, 0, 128, 1, 1);
    stimulus.send_layer(INT2, 0, 1, 128, 1, 1);
    stimulus.send_layer(INT8, 1, 0, 128, 1, 1);
    stimulus.send_layer(INT8, 0, 1, 128, 2, 1);
    stimulus.send_layer(INT4, 1, 0, 100, 3, 1);
    stimulus.send_layer(INT4, 0, 1, 100, 1, 1);
    wait_traffic("split K pairs");

    // Short D across the split
    stimulus.send_layer(INT8, 1, 0, 12, 1, 1);
    stimulus.send_layer(INT8, 0, 1, 12, 1, 1);
    stimulus.send_layer(INT2, 1, 0, 1, 1, 1);
    stimulus.send_layer(INT2, 0, 1, 1, 2, 1);
    stimulus.send_layer(INT4, 1, 0, 13, 1, 1);
    stimulus.send_layer(INT4, 0, 1, 13, 1, 1);

    // Three descriptors on one output tile
    stimulus.send_layer(INT8, 1, 0, 64, 2, 1, ORDER_NATURAL, FILL_EXTREME);
    stimulus.send_layer(INT8, 0, 0, 64, 1, 1, ORDER_NATURAL, FILL_EXTREME);
    stimulus.send_layer(INT8, 0, 1, 64, 2, 1, ORDER_NATURAL, FILL_EXTREME);
    wait_idle("split K");

    // Chained K tiles at each precision
    stimulus.send_layer(INT2, 1, 1, 128, 4, 1);
    stimulus.send_layer(INT4, 1, 1, 128, 5, 2);
    stimulus.send_layer(INT8, 1, 1, 128, 12, 1);
    wait_idle("chained K tiles");
  endtask

  // ==========================================================================
  // random
  // ==========================================================================

  // One run for each seed of +seeds, each from a power-up reset, else one
  // for +seed
  task automatic run_random();
    bit final_reset;
    int final_resets;
    random_one_seed(final_reset);
    final_resets = final_reset;
    for (int i = 1; i < seed_list.size(); i++) begin
      core_cycles(200);
      if (model.expected.size() != 0)
        fail($sformatf("seed %0d: %0d result beats never came", seed, model.expected.size()));
      next_seed(seed_list[i]);
      random_one_seed(final_reset);
      final_resets += final_reset;
    end
    if (seed_list.size() > 0) begin
      $display("NOTE random: %0d seeds, %0d with a core reset in the last pass", seed_list.size(), final_resets);
      if (final_resets == 0)
        fail("random: no seed of the list draws a core reset in its last pass, so the ready window went unchecked");
    end
  endtask

  task automatic next_seed(int unsigned value);
    errors += stimulus.errors;
    #(DRIVE_NS);
    seed             = value;
    stimulus         = new(seed);
    model            = stimulus.model;
    random           = stimulus.random;
    timing_random    = new(seed + 1000);
    desc_current     = -1;
    last_desc_sent   = -1;
    op_gap_percent   = 0;
    desc_gap_percent = 0;
    ready_percent    = 100;
    results_of.delete();
    first_beat_cycle.delete();
    last_result_cycle.delete();
    first_result_cycle.delete();
    power_up();
    $display("[%0t] %s, seed %0d, core_clk %0.3f ns", $realtime, test_name, seed, period_ns);
  endtask

  task automatic random_one_seed(output bit final_reset);
    int         budget;
    int         resets;
    int         open_m;
    logic [1:0] open_prec;
    bit         open;
    budget = 0;
    open   = 0;
    resets = 0;
    while (budget < 14000) begin
      mxu_layer layer;
      order_t   order;
      logic [1:0] prec;
      int         m;
      final_reset = 0;
      prec  = 2'(random.range(0, 2));
      order = order_t'(random.range(0, 3));
      m     = random.chance(30) ? random.range(1, 30) : random.range(1, 300);
      if (random.chance(8)) begin
        // A refused descriptor of a random kind
        case (random.range(0, 4))
          0:       layer = stimulus.make_layer(2'd3, 1, 1, m, 1, 1);
          1:       layer = stimulus.make_layer(prec, 1, 1, m, 0, 1);
          2:       layer = stimulus.make_layer(prec, !open, 0, 200, 1, 1);
          3:       layer = stimulus.make_layer(prec, 0, 1, open ? open_m + 1 : m, 1, 1);
          default: begin
            layer = stimulus.make_layer(prec, 1, 1, m, 1, 1);
            layer.reserved[random.range(0, 95)] = 1;
          end
        endcase
        stimulus.send_refused(layer, random.range(1, 4));
        continue;
      end
      if (open) begin
        bit last;
        last = random.chance(70);
        layer = stimulus.make_layer(open_prec, 0, last, open_m, random.range(1, 3), 1, random.range(0, 1));
        open = !last;
      end
      else if (random.chance(20)) begin
        m     = random.range(1, 128);
        layer = stimulus.make_layer(prec, 1, 0, m, random.range(1, 3), 1);
        open      = 1;
        open_m    = m;
        open_prec = prec;
      end
      else
        layer = stimulus.make_layer(prec, 1, 1, m, random.range(1, 4), random.range(1, 3), random.range(0, 1));
      void'(stimulus.send(layer, order));
      budget += int'(layer.steps());
      op_gap_percent   = random.range(0, 1) * random.range(0, 30);
      desc_gap_percent = random.range(0, 50);
      ready_percent    = random.chance(30) ? 100 : random.range(30, 100);
      if (random.chance(25))
        wait_traffic("random");

      // Now and then a core reset at a random point
      if (random.chance(6)) begin
        core_cycles(random.range(0, 1500));
        core_reset_pulse(random.range(1, 6), fall_point(timing_random.range(0, 3)));
        open        = 0;
        final_reset = 1;
        resets++;
      end
    end
    if (open)
      stimulus.send_layer(open_prec, 0, 1, open_m, 1, 1);
    wait_traffic("random");

    // Nothing follows a core reset in the last pass, so the registers are
    // read while the core side may still answer with pslverr.
    if (final_reset)
      ready_window();
    ready_percent = 100;
    wait_idle("random");
    $display("NOTE random: %0d layers, %0d core resets", model.next_id, resets);
  endtask

  // DONE_COUNT across the window after a core reset's release in which
  // core-side accesses end with pslverr. The APB side sees the ready level
  // 32 core cycles after the synchronizer releases the core plus two to
  // three apb_clk edges. A read that ends before the earliest of these must
  // err, one that starts after the latest must return the count, and one in
  // between may do either.
  task automatic ready_window();
    real     period;
    realtime released;
    realtime seen_first;
    realtime seen_last;
    string   reads;
    wait_released();
    period     = core_high_ns + core_low_ns;
    released   = core_release_time - DRIVE_NS + 2.0 * period;
    seen_first = released + 32.0 * period + 4.0 * APB_HALF_NS;
    seen_last  = released + 32.0 * period + 6.0 * APB_HALF_NS;
    reads      = "";

    // At once, then at a random point in or just after the window, then
    // after it
    window_read(released, seen_first, seen_last, 1, reads);
    core_cycles(timing_random.range(0, 24));
    window_read(released, seen_first, seen_last, 0, reads);
    while ($realtime < seen_last)
      @(posedge core_clk);
    window_read(released, seen_first, seen_last, 0, reads);
    $display("NOTE random: final core reset, DONE_COUNT reads in core cycles after the release:%s", reads);
  endtask

  task automatic window_read(realtime released, realtime seen_first, realtime seen_last, bit first,
                             inout string reads);
    apb_result_t result;
    real         period;
    real         began;
    real         ended;
    string       span;
    period = core_high_ns + core_low_ns;
    apb_access(0, REG_DONE_COUNT, '0, result);
    began = (result.start - released) / period;
    ended = (result.finish - released) / period;
    span  = $sformatf("DONE_COUNT read %0.1f to %0.1f core cycles after a core reset's release", began, ended);
    reads = {reads, $sformatf(" %0.1f-%0.1f %s", began, ended,
                              result.error ? "pslverr" : $sformatf("%0d", result.data))};
    if (first && result.finish >= seen_first)
      fail($sformatf("bench: %s, too late to fall inside the window", span));
    if (result.aborted)
      fail($sformatf("%s: aborted", span));
    else if (result.error && result.start >= seen_last)
      fail($sformatf("%s: pslverr after the window", span));
    else if (!result.error && result.finish < seen_first)
      fail($sformatf("%s: no pslverr inside the window, data %h", span, result.data));
    else if (!result.error && result.data != model.done_count)
      fail($sformatf("%s: DONE_COUNT %0d, wanted %0d", span, result.data, model.done_count));
  endtask

  // ==========================================================================
  // test_mode
  // ==========================================================================

  // In capture-style operation test_mode is held at 1 and scan_en at 0 from
  // before the first reset, so both reset pins act without their
  // synchronizers. The core leaves reset as core_rst_n rises, and the APB
  // side as apb_rst_n rises.
  task automatic run_test_mode();
    apb_result_t result;
    logic [31:0] value;

    // Registers and a layer after the first reset
    apb_expect(REG_ID, ID_VALUE, "test mode");
    apb_write(REG_SCRATCH, 32'h7E57_0001);
    poll(REG_STATUS, 32'h0, "test mode");
    stimulus.send_layer(INT2, 1, 1, 128, 2, 2);
    stimulus.send_layer(INT8, 1, 1, 40, 1, 1);
    wait_idle("test mode");

    // Core reset with a result beat held at the port
    stimulus.send_layer(INT8, 1, 1, 64, 1, 3);
    ready_hold = 2000;
    for (int waited = 0; waited < 1500 && !(res_tvalid === 1'b1 && stimulus.op_queue.size() == 0); waited++)
      core_cycles(1);
    if (res_tvalid !== 1'b1)
      fail("test mode: no result beat waiting before the core reset");
    core_reset_pulse(3);
    ready_hold = 0;
    apb_access(0, REG_DONE_COUNT, '0, result);
    if (!result.error)
      fail($sformatf("test mode: core-side read just after a core reset: no pslverr, data %h", result.data));
    apb_expect(REG_SCRATCH, 32'h7E57_0001, "SCRATCH after a core reset in test mode");
    stimulus.send_layer(INT4, 1, 1, 50, 2, 2);
    wait_idle("after a core reset in test mode");

    // Short core reset in the middle of a layer. It covers two core_clk
    // edges, the shortest reset that the synchronizer gives in functional
    // mode. A reset of a single edge lets a stale result beat out ahead of
    // the next layer's results.
    stimulus.send_layer(INT2, 1, 1, 200, 1, 2);
    while (results_of[model.next_id - 1] < 30)
      core_cycles(1);
    core_reset_pulse(2);
    stimulus.send_layer(INT8, 1, 1, 24, 2, 1);
    wait_idle("after a short core reset in test mode");

    // APB reset, then an APB-side access at once
    apb_reset_pulse(2);
    apb_access(0, REG_ID, '0, result);
    if (result.error || result.aborted || result.waits != 0 || result.data != ID_VALUE)
      fail($sformatf("test mode: ID just after an APB reset: pslverr %b aborted %b waits %0d data %h",
                     result.error, result.aborted, result.waits, result.data));
    apb_expect(REG_SCRATCH, 32'h0, "SCRATCH after an APB reset in test mode");
    apb_read_retry(REG_DONE_COUNT, value);
    if (value != model.done_count)
      fail($sformatf("test mode: DONE_COUNT %0d after an APB reset, wanted %0d", value, model.done_count));
    stimulus.send_layer(INT4, 1, 1, 16, 1, 1);
    wait_idle("after an APB reset in test mode");
  endtask

endmodule
