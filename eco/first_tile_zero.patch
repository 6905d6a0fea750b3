--- a/rtl/mxu_band.sv
+++ b/rtl/mxu_band.sv
@@ -150,9 +150,20 @@
   // comes off as the sums enter the write register.
   localparam logic [31:0] ROW_OFFSET = 32'(COLUMNS) << 15;
 
+  // A first tile's sums start from zero whatever its bank holds: its read
+  // data is forced to zero at the read register. The tile's flag is held in
+  // one register for each row's half of the read register, to share the load.
+  logic [BAND_ROWS-1:0] zero_q;
+
+  always_ff @(posedge core_clk) begin
+    if (tile_start_q) begin
+      zero_q <= {BAND_ROWS{first_q}};
+    end
+  end
+
   // Row 1 runs one edge behind row 0
   always_ff @(posedge core_clk) begin
-    read_q      <= read_data;
+    read_q      <= {zero_q[1] ? 32'd0 : read_data[63:32], zero_q[0] ? 32'd0 : read_data[31:0]};
     read_row1_q <= read_q[63:32];
     align_q     <= psum[0][COLUMNS];
     write_q     <= {psum[1][COLUMNS] - ROW_OFFSET, align_q - ROW_OFFSET};
