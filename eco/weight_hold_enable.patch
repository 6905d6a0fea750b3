CTRL bit 1, WEIGHT_HOLD, switches the weight write hold-off of the first
revision (ECO 3), with the bench cases of the bit.


--- a/rtl/lahn_mxu.sv
+++ b/rtl/lahn_mxu.sv
@@ -93,6 +93,8 @@
   logic [5:0]           slot_filled;
   logic [5:0]           slot_loaded;
   logic                 weight_hold;
+  logic                 weight_hold_enable;
+  logic                 ingress_hold;
   logic [1:0]           input_write;
   logic                 weight_write;
   logic [7:0]           write_addr;
@@ -121,7 +123,7 @@
     .pair_release_index (pair_release_index),
     .slot_filled        (slot_filled),
     .slot_loaded        (slot_loaded),
-    .weight_hold        (weight_hold),
+    .weight_hold        (ingress_hold),
     .input_write        (input_write),
     .weight_write       (weight_write),
     .write_addr         (write_addr),
@@ -285,6 +287,9 @@
     .col_in_wt_hop   (col_wt_hop[0])
   );
 
+  // The ingress holds weight beats only while CTRL.WEIGHT_HOLD is set
+  assign ingress_hold = weight_hold & weight_hold_enable;
+
   // ==========================================================================
   // Bands
   // ==========================================================================
@@ -509,7 +514,8 @@
     .step_valid        (step_valid),
     .step_prec         (step_prec),
     .tile_cycle        (step_valid),
-    .tile_prec         (step_prec)
+    .tile_prec         (step_prec),
+    .weight_hold_enable (weight_hold_enable)
   );
 
 endmodule
--- a/rtl/mxu_apb_regs.sv
+++ b/rtl/mxu_apb_regs.sv
@@ -26,7 +26,8 @@
   input  logic        step_valid,
   input  logic [1:0]  step_prec,
   input  logic        tile_cycle,
-  input  logic [1:0]  tile_prec
+  input  logic [1:0]  tile_prec,
+  output logic        weight_hold_enable
 );
 
   // ==========================================================================
@@ -297,7 +298,9 @@
   logic        busy;
   logic        serve;
   logic        write_strobe;
+  logic        ctrl_write;
   logic        count_clear;
+  logic        weight_hold_q;
   logic [1:0]  error_clear;
   logic [31:0] read_value;
 
@@ -364,9 +367,21 @@
 
   // Register writes
   assign write_strobe = serve & core_write;
-  assign count_clear  = write_strobe & (core_index == REG_CTRL) & core_data[0];
+  assign ctrl_write   = write_strobe & (core_index == REG_CTRL);
+  assign count_clear  = ctrl_write & core_data[0];
   assign error_clear  = {2{write_strobe & (core_index == REG_ERROR)}} & core_data;
 
+  // CTRL.WEIGHT_HOLD
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      weight_hold_q <= 1'b0;
+    end else if (ctrl_write) begin
+      weight_hold_q <= core_data[1];
+    end
+  end
+
+  assign weight_hold_enable = weight_hold_q;
+
   // Event inputs
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
@@ -451,6 +466,7 @@
   // Read data
   always_comb begin
     case (core_index)
+      REG_CTRL:          read_value = {30'd0, weight_hold_q, 1'b0};
       REG_STATUS:        read_value = {28'd0, status_q};
       REG_ERROR:         read_value = {30'd0, error_q};
       REG_REFUSED_COUNT: read_value = refused_count;
--- a/model/mxu_model_pkg.sv
+++ b/model/mxu_model_pkg.sv
@@ -42,6 +42,9 @@
   localparam int ERROR_REFUSED = 0;
   localparam int ERROR_TLAST   = 1;
 
+  localparam int CTRL_COUNT_CLEAR = 0;
+  localparam int CTRL_WEIGHT_HOLD = 1;
+
   // Per precision
   function automatic int elements(logic [1:0] prec);
     case (prec)
@@ -418,6 +421,7 @@
     bit          error_tlast;
     logic [31:0] refused_count;
     logic [31:0] done_count;
+    bit          weight_hold;
     logic [31:0] macs[3];
     logic [31:0] cycles[3];
 
@@ -439,6 +443,7 @@
       error_tlast   = 0;
       refused_count = '0;
       done_count    = '0;
+      weight_hold   = 0;
       foreach (macs[i]) begin
         macs[i]   = '0;
         cycles[i] = '0;
@@ -539,7 +544,11 @@
     function void write(logic [11:0] address, logic [31:0] data);
       case (address)
         REG_SCRATCH: scratch = data;
-        REG_CTRL:    if (data[0]) count_clear();
+        REG_CTRL: begin
+          weight_hold = data[CTRL_WEIGHT_HOLD];
+          if (data[CTRL_COUNT_CLEAR])
+            count_clear();
+        end
         REG_ERROR: begin
           if (data[ERROR_REFUSED])
             error_refused = 0;
@@ -563,7 +572,7 @@
       case (address)
         REG_ID:            return ID_VALUE;
         REG_SCRATCH:       return scratch;
-        REG_CTRL:          return '0;
+        REG_CTRL:          return 32'(weight_hold) << CTRL_WEIGHT_HOLD;
         REG_STATUS:        return '0;
         REG_ERROR:         return error_value();
         REG_REFUSED_COUNT: return refused_count;
--- a/tb/tb_lahn_mxu.sv
+++ b/tb/tb_lahn_mxu.sv
@@ -33,6 +33,7 @@
   longint unsigned results_seen = 0;
   realtime         core_rise_time = 0;
   realtime         apb_rise_time  = 0;
+  bit              clocks_on      = 1;
 
   // ==========================================================================
   // Device under test
@@ -154,6 +155,7 @@
         if ($realtime < CLOCK_START_NS)
           #(CLOCK_START_NS);
         #(core_low_ns);
+        wait (clocks_on);
         core_rise_time = $realtime;
         core_clk       = 1;
         #(core_high_ns) core_clk = 0;
@@ -162,6 +164,7 @@
         if ($realtime < CLOCK_START_NS)
           #(CLOCK_START_NS);
         #(APB_HALF_NS);
+        wait (clocks_on);
         apb_rise_time = $realtime;
         apb_clk       = 1;
         #(APB_HALF_NS) apb_clk = 0;
@@ -173,7 +176,7 @@
       "core_reset":   watchdog_us = 150.0;
       "random":       watchdog_us = 80.0;
       "stream_order": watchdog_us = 50.0;
-      "weight_hold":  watchdog_us = 50.0;
+      "weight_hold":  watchdog_us = 90.0;
       default:        watchdog_us = 40.0;
     endcase
     #(watchdog_us * 1000.0);
@@ -543,7 +546,7 @@
   endtask
 
   task automatic check_registers(string where);
-    logic [11:0] addresses[$] = '{REG_ERROR, REG_REFUSED_COUNT, REG_DONE_COUNT,
+    logic [11:0] addresses[$] = '{REG_CTRL, REG_ERROR, REG_REFUSED_COUNT, REG_DONE_COUNT,
                                   REG_MACS_INT8, REG_MACS_INT4, REG_MACS_INT2,
                                   REG_CYCLES_INT8, REG_CYCLES_INT4, REG_CYCLES_INT2};
     foreach (addresses[i])
@@ -725,6 +728,14 @@
     fail($sformatf("%s: register %h reads %h, wanted %h", where, address, value, wanted));
   endtask
 
+  // Written once the core's ready level is seen, then read back
+  task automatic set_weight_hold(bit value);
+    logic [31:0] current;
+    apb_read_retry(REG_CTRL, current);
+    apb_write(REG_CTRL, 32'(value) << CTRL_WEIGHT_HOLD);
+    apb_expect(REG_CTRL, model.read(REG_CTRL), $sformatf("CTRL after writing WEIGHT_HOLD = %0d", value));
+  endtask
+
   // ==========================================================================
   // Start
   // ==========================================================================
@@ -751,6 +762,21 @@
       @(posedge apb_clk);
   endtask
 
+  // Power-up reset at idle: both clocks stop low, both pins fall, and the
+  // clocks start again with the pins still low. The reset then acts at the
+  // first edges, so every register starts as after the first power-up.
+  task automatic power_cycle();
+    clocks_on = 0;
+    #(2.0 * APB_HALF_NS + 1.0);
+    core_rst_n = 0;
+    apb_rst_n  = 0;
+    discard_traffic();
+    model.apb_reset();
+    #(4.0 * APB_HALF_NS);
+    clocks_on = 1;
+    power_up();
+  endtask
+
   initial begin
     #(1.0);
     test_mode = test_name == "test_mode";
@@ -885,6 +911,7 @@
     logic [31:0] value;
 
     // Mid-traffic, then every port in the first cycle after
+    set_weight_hold(1);
     stimulus.send_layer(INT2, 1, 1, 256, 2, 2);
     stimulus.send_layer(INT8, 1, 1, 128, 4, 2);
     while (results_of[0] < 40)
@@ -905,6 +932,12 @@
     join
     wait_idle("after a mid-traffic core reset");
 
+    // WEIGHT_HOLD cleared by the reset, so loads run unheld until it is
+    // written again. The resets below clear it once more.
+    chain_round(INT8, 23, 30, 0);
+    set_weight_hold(1);
+    chain_round(INT8, 23, 30, 1);
+
     // While the egress is stalled
     stimulus.send_layer(INT8, 1, 1, 128, 1, 4);
     ready_hold = 1500;
@@ -1103,6 +1136,8 @@
     apb_result_t result;
     logic [31:0] value;
 
+    // WEIGHT_HOLD is a core-side bit, so it outlasts every APB reset here.
+    set_weight_hold(1);
     stimulus.send_refused(stimulus.make_layer(INT8, 1, 1, 0, 1, 1));
     stimulus.send_layer(INT2, 1, 1, 256, 2, 2);
     stimulus.send_layer(INT8, 1, 1, 128, 4, 2);
@@ -1323,6 +1358,7 @@
                                   REG_MACS_INT2, REG_CYCLES_INT8};
     apb_result_t result;
     mxu_layer    layer;
+    logic [31:0] value;
 
     // Register map at reset
     apb_expect(REG_ID, ID_VALUE, "reset");
@@ -1335,7 +1371,7 @@
     apb_write(REG_SCRATCH, 32'h8421_0A50);
     apb_expect(REG_SCRATCH, 32'h8421_0A50, "SCRATCH");
     apb_write(REG_CTRL, 32'hFFFF_FFFE);
-    apb_expect(REG_CTRL, 32'h0, "CTRL");
+    apb_expect(REG_CTRL, 32'h2, "CTRL");
     apb_write(REG_ERROR, 32'hFFFF_FFFF);
     foreach (read_only[i]) begin
       apb_write(read_only[i], 32'hA5A5_A5A5);
@@ -1402,7 +1438,17 @@
     wait_idle("missing op_tlast");
     apb_write(REG_ERROR, 32'h3);
 
-    // Counter clear at idle
+    // Counter clear at idle, WEIGHT_HOLD kept by a read-modify-write
+    apb_read(REG_CTRL, value);
+    if (value != 32'h2)
+      fail($sformatf("CTRL %h before COUNT_CLEAR, wanted 00000002", value));
+    apb_write(REG_CTRL, value | 32'h1);
+    check_registers("COUNT_CLEAR with WEIGHT_HOLD set");
+    stimulus.send_layer(INT8, 1, 1, 12, 1, 1);
+    wait_idle("after COUNT_CLEAR with WEIGHT_HOLD set");
+
+    // A plain COUNT_CLEAR write clears WEIGHT_HOLD, and a later write of
+    // ERROR with bit 1 set leaves it clear.
     apb_write(REG_CTRL, 32'h1);
     check_registers("COUNT_CLEAR");
     stimulus.send_layer(INT4, 1, 1, 8, 1, 1);
@@ -1594,6 +1640,11 @@
     budget = 0;
     open   = 0;
     resets = 0;
+
+    // Odd seeds run with the hold-off until their first core reset
+    if (seed % 2)
+      set_weight_hold(1);
+
     while (budget < 14000) begin
       mxu_layer layer;
       order_t   order;
@@ -1792,14 +1843,25 @@
   int ready_high    = 0;
   int ready_gap_min = 0;
 
+  // Low runs of op_tready kept for the toggle rounds
+  bit     toggle_watch = 0;
+  longint low_starts[$];
+  int     low_lengths[$];
+  longint low_last     = 0;
+
   // op_tready, sampled mid-cycle like the other ports
   always @(negedge core_clk)
     if (ready_watch && core_rst_n) begin
+      if (toggle_watch && op_tready === 1'b1 && ready_low != 0) begin
+        low_starts.push_back(longint'(cycle) - ready_low);
+        low_lengths.push_back(ready_low);
+      end
       // High cycles between two runs of low ones
       if (op_tready !== 1'b1 && ready_low == 0) begin
         if (ready_runs != 0 && (ready_gap_min == 0 || ready_high < ready_gap_min))
           ready_gap_min = ready_high;
         ready_runs++;
+        low_last = longint'(cycle);
       end
       ready_high = (op_tready === 1'b1) ? ready_high + 1 : 0;
       ready_low  = (op_tready !== 1'b1) ? ready_low + 1 : 0;
@@ -1827,15 +1889,16 @@
   // drain alike, so the chain may take its extra chunk words at one beat a
   // cycle and max(D, 23) cycles for each further tile. A load whose reads
   // wait for weight writes holds back the first tile, and the chain misses
-  // that bound.
-  task automatic chain_round(logic [1:0] prec, int m, int kt);
+  // that bound. With WEIGHT_HOLD at 0 the loads run as in the base design,
+  // so the chain must miss it.
+  task automatic chain_round(logic [1:0] prec, int m, int kt, bit held = 1);
     mxu_layer single;
     mxu_layer chain;
     longint   single_span;
     longint   chain_span;
     longint   bound;
     string    name;
-    name   = $sformatf("%s D=%0d KT=%0d chain", prec_name(prec), m, kt);
+    name   = $sformatf("%s D=%0d KT=%0d chain, WEIGHT_HOLD %0d", prec_name(prec), m, kt, held);
     single = stimulus.make_layer(prec, 1, 1, m, 1, 1);
     chain  = stimulus.make_layer(prec, 1, 1, m, kt, 1);
     void'(stimulus.send(single));
@@ -1851,17 +1914,105 @@
                   longint'(kt - 1) * ((m > 23) ? m : 23);
     $display("ROUND %s: %0d cycles at the ports, bound %0d (single tile %0d)",
              name, chain_span, bound, single_span);
-    if (chain_span > bound)
+    if (held && chain_span > bound)
       fail($sformatf("weight hold: %s took %0d cycles at the ports, bound %0d", name, chain_span, bound));
+    if (!held && chain_span <= bound)
+      fail($sformatf("weight hold: %s took %0d cycles at the ports, within the bound %0d of held loads",
+                     name, chain_span, bound));
+  endtask
+
+  // WEIGHT_HOLD written 0 and 1 in turn while the weights of a chain
+  // stream. With the hold on, the loads come every 23 cycles and each keeps
+  // op_tready low for eight. A write of 0 that lands in a hold cuts its run
+  // short, and a write of 1 that lands in an unheld load holds only the
+  // reads left, so its run is short too. While the bit is 0, op_tready
+  // stays high. The first write is aimed phase cycles after the start of a
+  // low run, modulo the spacing, and the others follow at once.
+  task automatic toggle_round(real phase, inout int cuts, inout int late_holds);
+    real    period;
+    real    ahead;
+    real    offset;
+    longint starts[$];
+    longint ends[$];
+    bit     values[$];
+    bit     value;
+    int     next;
+
+    void'(stimulus.send(stimulus.make_layer(INT8, 1, 1, 23, 30, 1)));
+    while (stimulus.op_queue.size() > 0 && !stimulus.op_queue[0].dest)
+      core_cycles(1);
+    next = ready_runs;
+    while (ready_runs == next)
+      core_cycles(1);
+
+    // A request queued after an APB edge starts at the next one. The core
+    // performs a write about three APB cycles and three core cycles after
+    // its setup edge.
+    period = core_high_ns + core_low_ns;
+    for (int attempt = 0; attempt < 30; attempt++) begin
+      @(posedge apb_clk);
+      #(2 * DRIVE_NS);
+      ahead  = real'(cycle) + ($realtime - core_rise_time + 8.0 * APB_HALF_NS) / period + 3.0 -
+               real'(low_last) - phase;
+      offset = ahead - 23.0 * $floor(ahead / 23.0);
+      if (offset < 2.0)
+        break;
+    end
+
+    low_starts.delete();
+    low_lengths.delete();
+    toggle_watch = 1;
+    value = 1;
+    while (stimulus.op_queue.size() > 0 || !value) begin
+      value = !value;
+      starts.push_back(longint'(cycle));
+      apb_write(REG_CTRL, 32'(value) << CTRL_WEIGHT_HOLD);
+      ends.push_back(longint'(cycle));
+      values.push_back(value);
+    end
+    wait_traffic("weight hold, toggle round");
+    toggle_watch = 0;
+
+    foreach (values[i]) begin
+      if (!values[i]) begin
+        // Hold cut by the write of 0, and none after it
+        foreach (low_starts[r])
+          if (low_lengths[r] < 8 && low_starts[r] + low_lengths[r] >= starts[i] &&
+              low_starts[r] + low_lengths[r] <= ends[i])
+            cuts++;
+        foreach (low_starts[r])
+          if (low_starts[r] > ends[i] && low_starts[r] < starts[i + 1])
+            fail($sformatf("weight hold: op_tready low for %0d cycles from cycle %0d, with WEIGHT_HOLD at 0",
+                           low_lengths[r], low_starts[r]));
+      end
+      else begin
+        // First run after the write of 1
+        next = -1;
+        foreach (low_starts[r])
+          if (next < 0 && low_starts[r] >= starts[i])
+            next = r;
+        if (next >= 0 && low_starts[next] <= ends[i] && low_lengths[next] < 8)
+          late_holds++;
+      end
+    end
+    core_cycles(60);
   endtask
 
   // Weight beats stream while the loader fills the array. No round holds
   // more than 31 tiles or two resident chunks, so neither the ring nor a
   // pair fills and only the hold can keep op_tready low for long. The second
   // layer of a pair opens with its inputs, so that its descriptor change
-  // never adds to a hold.
+  // never adds to a hold. +weight_hold=0 or 1 runs these rounds alone at
+  // that setting.
   task automatic run_weight_hold();
-    int first_id;
+    int          first_id;
+    int          setting;
+    int          cuts;
+    int          late_holds;
+    logic [31:0] value;
+    setting = 1;
+    void'($value$plusargs("weight_hold=%d", setting));
+    set_weight_hold(setting != 0);
     ready_watch = 1;
 
     // Layer pairs, bank waits included
@@ -1884,14 +2035,36 @@
     wait_idle("weight hold, layer pairs");
 
     // Chains at the tile spacing
-    chain_round(INT8, 23, 30);
-    chain_round(INT4, 24, 20);
-    chain_round(INT2, 26, 9);
-    chain_round(INT8, 128, 8);
-    ready_watch = 0;
+    chain_round(INT8, 23, 30, setting != 0);
+    chain_round(INT4, 24, 20, setting != 0);
+    chain_round(INT2, 26, 9, setting != 0);
+    chain_round(INT8, 128, 8, setting != 0);
 
     $display("NOTE weight hold: op_tready low in %0d cycles, %0d runs, at most %0d in a row, at least %0d high between two runs",
              ready_lows, ready_runs, ready_low_max, ready_gap_min);
+    if ($test$plusargs("weight_hold="))
+      return;
+
+    // Power-up reset, then unheld loads until the bit is written
+    ready_watch = 0;
+    power_cycle();
+    ready_watch = 1;
+    apb_read_retry(REG_CTRL, value);
+    if (value != 32'h0)
+      fail($sformatf("CTRL %h after a power-up reset, wanted 00000000", value));
+    chain_round(INT8, 23, 30, 0);
+    set_weight_hold(1);
+
+    // Changes while weights stream
+    cuts       = 0;
+    late_holds = 0;
+    for (int round = 0; round < 8; round++)
+      toggle_round(real'(round) - 2.0, cuts, late_holds);
+    wait_idle("weight hold, toggle rounds");
+    $display("NOTE weight hold: WEIGHT_HOLD changes in loads, %0d cutting a hold and %0d starting one", cuts, late_holds);
+    if (cuts == 0 || late_holds == 0)
+      fail("bench: the toggle rounds never changed WEIGHT_HOLD in a load in both directions");
+    ready_watch = 0;
   endtask
 
   // ==========================================================================
