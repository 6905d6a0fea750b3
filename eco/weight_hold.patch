--- a/rtl/lahn_mxu.sv
+++ b/rtl/lahn_mxu.sv
@@ -90,6 +90,7 @@
   logic                 pair_release_index;
   logic [5:0]           slot_filled;
   logic [5:0]           slot_loaded;
+  logic                 weight_hold;
   logic [1:0]           input_write;
   logic                 weight_write;
   logic [7:0]           write_addr;
@@ -118,6 +119,7 @@
     .pair_release_index (pair_release_index),
     .slot_filled        (slot_filled),
     .slot_loaded        (slot_loaded),
+    .weight_hold        (weight_hold),
     .input_write        (input_write),
     .weight_write       (weight_write),
     .write_addr         (write_addr),
@@ -273,6 +275,7 @@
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
