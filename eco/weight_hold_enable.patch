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
