Ingress weight beats held while the weight loader reads a slot (ECO 1),
with the bench run weight_hold and a probe of the loader's denied reads.


--- a/rtl/lahn_mxu.sv
+++ b/rtl/lahn_mxu.sv
@@ -92,6 +92,7 @@
   logic                 pair_release_index;
   logic [5:0]           slot_filled;
   logic [5:0]           slot_loaded;
+  logic                 weight_hold;
   logic [1:0]           input_write;
   logic                 weight_write;
   logic [7:0]           write_addr;
@@ -120,6 +121,7 @@
     .pair_release_index (pair_release_index),
     .slot_filled        (slot_filled),
     .slot_loaded        (slot_loaded),
+    .weight_hold        (weight_hold),
     .input_write        (input_write),
     .weight_write       (weight_write),
     .write_addr         (write_addr),
@@ -275,6 +277,7 @@
     .load_arm        (load_arm),
     .tile_issue      (tile_issue),
     .weights_ready   (weights_ready),
+    .write_hold      (weight_hold),
     .read_request    (weight_request),
     .read_addr       (weight_read_addr),
     .read_grant      (weight_grant),
--- a/rtl/mxu_ingress.sv
+++ b/rtl/mxu_ingress.sv
@@ -31,6 +31,7 @@
   // Weight ring
   output logic [5:0]           slot_filled,
   input  logic [5:0]           slot_loaded,
+  input  logic                 weight_hold,
 
   // Buffer writes
   output logic [1:0]           input_write,
@@ -249,7 +250,7 @@
   logic count_end;
 
   assign excess      = head_dest ? wt_done : in_done;
-  assign blocked     = head_dest ? ring_full : pair_full[in_pair];
+  assign blocked     = head_dest ? (ring_full | weight_hold) : pair_full[in_pair];
   assign pop         = head_valid & active & (refused | excess | ~blocked);
   assign take_input  = pop & ~refused & ~head_dest & ~in_done;
   assign take_weight = pop & ~refused & head_dest & ~wt_done;
--- a/rtl/mxu_weight_loader.sv
+++ b/rtl/mxu_weight_loader.sv
@@ -15,6 +15,7 @@
   input  logic                load_arm,
   input  logic                tile_issue,
   output logic                weights_ready,
+  output logic                write_hold,
 
   // Weight buffer
   output logic                read_request,
@@ -84,6 +85,14 @@
   assign read_addr = {slot_loaded[4:0], row};
 
   // ==========================================================================
+  // Weight write hold-off
+  // ==========================================================================
+  // The ingress takes no weight beat from the load's start until its last
+  // read, because a buffer write would take the read's cycle. The load then
+  // reads its eight words on consecutive cycles.
+  assign write_hold = start | (read_request & (row != '0));
+
+  // ==========================================================================
   // Tags aligned with the read data register
   // ==========================================================================
   logic                valid_q [2];
--- a/tb/probe_weight_load.sv
+++ b/tb/probe_weight_load.sv
@@ -0,0 +1,35 @@
+// ----------------------------------------------------------------------------
+// probe_weight_load.sv : weight load reads denied by buffer writes
+// ----------------------------------------------------------------------------
+`timescale 1ns/1ps
+
+module probe_weight_load (
+  input logic clk,
+  input logic rst,
+  input logic read_request,
+  input logic read_grant
+);
+
+  longint unsigned denied = 0;
+
+  // Mid-cycle, once the request and grant have settled
+  always @(negedge clk)
+    if (rst === 1'b0 && read_request === 1'b1 && read_grant !== 1'b1) begin
+      denied++;
+      if (denied == 1) begin
+        $display("PROBE FAIL weight load: read denied at %0t in %m, grant %b", $realtime, read_grant);
+        $error("weight load read denied");
+      end
+    end
+
+  final
+    $display("PROBE weight loads: %0d denied cycles", denied);
+
+endmodule
+
+bind mxu_weight_loader probe_weight_load u_probe_weight_load (
+  .clk          (clk),
+  .rst          (rst),
+  .read_request (read_request),
+  .read_grant   (read_grant)
+);
--- a/tb/tb_lahn_mxu.sv
+++ b/tb/tb_lahn_mxu.sv
@@ -169,6 +169,7 @@
       "core_reset":   watchdog_us = 150.0;
       "random":       watchdog_us = 80.0;
       "stream_order": watchdog_us = 50.0;
+      "weight_hold":  watchdog_us = 50.0;
       default:        watchdog_us = 40.0;
     endcase
     #(watchdog_us * 1000.0);
@@ -738,6 +739,7 @@
       "split_k":      run_split_k();
       "random":       run_random();
       "test_mode":    run_test_mode();
+      "weight_hold":  run_weight_hold();
       "stale_bank":   run_stale_bank();
       default:        fail($sformatf("no run named %s", test_name));
     endcase
@@ -1643,6 +1645,120 @@
   endtask
 
   // ==========================================================================
+  // weight_hold
+  // ==========================================================================
+
+  bit ready_watch   = 0;
+  int ready_low     = 0;
+  int ready_low_max = 0;
+  int ready_lows    = 0;
+  int ready_runs    = 0;
+  int ready_high    = 0;
+  int ready_gap_min = 0;
+
+  // op_tready, sampled mid-cycle like the other ports
+  always @(negedge core_clk)
+    if (ready_watch && core_rst_n) begin
+      // High cycles between two runs of low ones
+      if (op_tready !== 1'b1 && ready_low == 0) begin
+        if (ready_runs != 0 && (ready_gap_min == 0 || ready_high < ready_gap_min))
+          ready_gap_min = ready_high;
+        ready_runs++;
+      end
+      ready_high = (op_tready === 1'b1) ? ready_high + 1 : 0;
+      ready_low  = (op_tready !== 1'b1) ? ready_low + 1 : 0;
+      ready_lows += ready_low != 0;
+      if (ready_low > ready_low_max)
+        ready_low_max = ready_low;
+      if (ready_low == 9)
+        fail($sformatf("op_tready low for more than 8 cycles at cycle %0d", cycle));
+    end
+
+  // From the first operand beat of layer first_id to the last result beat of
+  // layer last_id
+  function automatic longint port_span(int first_id, int last_id);
+    return last_result_cycle[last_id] - first_beat_cycle[first_id] + 1;
+  endfunction
+
+  task automatic pair_round(string name, int first_id);
+    wait_traffic($sformatf("weight hold, %s", name));
+    $display("ROUND %s: %0d cycles at the ports", name, port_span(first_id, model.next_id - 1));
+  endtask
+
+  // A chain of KT tiles is measured against one tile of the same shape, both
+  // from idle with the whole chunk ahead of the weights. Their first tiles
+  // start the same latency after their last beats, and their last tiles
+  // drain alike, so the chain may take its extra chunk words at one beat a
+  // cycle and max(D, 23) cycles for each further tile. A load whose reads
+  // wait for weight writes holds back the first tile, and the chain misses
+  // that bound.
+  task automatic chain_round(logic [1:0] prec, int m, int kt);
+    mxu_layer single;
+    mxu_layer chain;
+    longint   single_span;
+    longint   chain_span;
+    longint   bound;
+    string    name;
+    name   = $sformatf("%s D=%0d KT=%0d chain", prec_name(prec), m, kt);
+    single = stimulus.make_layer(prec, 1, 1, m, 1, 1);
+    chain  = stimulus.make_layer(prec, 1, 1, m, kt, 1);
+    void'(stimulus.send(single));
+    wait_idle($sformatf("weight hold, single tile of the %s", name));
+    void'(stimulus.send(chain));
+    if (chain.chunks.size() != 1 || chain.tiles.size() != kt)
+      fail($sformatf("bench: %s is not one chunk of %0d tiles", chain.describe(), kt));
+    wait_idle($sformatf("weight hold, %s", name));
+
+    single_span = port_span(single.id, single.id);
+    chain_span  = port_span(chain.id, chain.id);
+    bound       = single_span + chain.chunks[0].words - single.chunks[0].words +
+                  longint'(kt - 1) * ((m > 23) ? m : 23);
+    $display("ROUND %s: %0d cycles at the ports, bound %0d (single tile %0d)",
+             name, chain_span, bound, single_span);
+    if (chain_span > bound)
+      fail($sformatf("weight hold: %s took %0d cycles at the ports, bound %0d", name, chain_span, bound));
+  endtask
+
+  // Weight beats stream while the loader fills the array. No round holds
+  // more than 31 tiles or two resident chunks, so neither the ring nor a
+  // pair fills and only the hold can keep op_tready low for long. The second
+  // layer of a pair opens with its inputs, so that its descriptor change
+  // never adds to a hold.
+  task automatic run_weight_hold();
+    int first_id;
+    ready_watch = 1;
+
+    // Layer pairs, bank waits included
+    first_id = model.next_id;
+    stimulus.send_layer(INT8, 1, 1, 24, 1, 12);
+    stimulus.send_layer(INT4, 1, 1, 40, 2, 4);
+    pair_round("short INT8 tiles", first_id);
+    first_id = model.next_id;
+    stimulus.send_layer(INT2, 1, 1, 30, 3, 3, ORDER_WEIGHTS_AHEAD);
+    stimulus.send_layer(INT8, 1, 1, 64, 2, 5);
+    pair_round("chained INT2", first_id);
+    first_id = model.next_id;
+    stimulus.send_layer(INT4, 1, 1, 23, 1, 16, ORDER_WEIGHTS_AHEAD);
+    stimulus.send_layer(INT2, 1, 1, 26, 1, 12);
+    pair_round("23-step tiles", first_id);
+    first_id = model.next_id;
+    stimulus.send_layer(INT8, 1, 1, 128, 2, 4);
+    stimulus.send_layer(INT8, 1, 1, 24, 1, 20);
+    pair_round("full tiles", first_id);
+    wait_idle("weight hold, layer pairs");
+
+    // Chains at the tile spacing
+    chain_round(INT8, 23, 30);
+    chain_round(INT4, 24, 20);
+    chain_round(INT2, 26, 9);
+    chain_round(INT8, 128, 8);
+    ready_watch = 0;
+
+    $display("NOTE weight hold: op_tready low in %0d cycles, %0d runs, at most %0d in a row, at least %0d high between two runs",
+             ready_lows, ready_runs, ready_low_max, ready_gap_min);
+  endtask
+
+  // ==========================================================================
   // stale_bank
   // ==========================================================================
 
