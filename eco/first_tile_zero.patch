First-tile read data forced to zero at the band's column-0 read register (ECO 2),
with the bench run stale_bank and a probe that leaves stale sums in the psum banks.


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

--- a/tb/probe_stale_banks.sv
+++ b/tb/probe_stale_banks.sv
@@ -0,0 +1,58 @@
+// ----------------------------------------------------------------------------
+// probe_stale_banks.sv : stale psum bank contents after the reset fill
+// ----------------------------------------------------------------------------
+`timescale 1ns/1ps
+
+module probe_stale_banks (
+  input logic       clk,
+  input logic       ce_in,
+  input logic       we_in,
+  input logic [6:0] addr_in
+);
+
+  localparam int WORDS = 128;
+
+  bit               enabled = 0;
+  bit               done    = 0;
+  logic [WORDS-1:0] written = '0;
+
+  initial
+    enabled = $test$plusargs("stale_banks");
+
+  always @(posedge clk)
+    if (enabled && ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in))
+      written[addr_in] <= 1'b1;
+
+  // The fill after reset writes all 128 words on consecutive cycles, and the
+  // bank then stays unselected until a tile uses it. The words are replaced
+  // in the first unselected cycle after every word has been written, mid-cycle
+  // so that no write of the bank's own lands at the same edge.
+  always @(negedge clk)
+    if (enabled && !done && &written && ce_in === 1'b0) begin
+      int unfilled;
+      unfilled = 0;
+      for (int word = 0; word < WORDS; word++) begin
+        if (fakeram7_128x64.mem[word] !== 64'h0)
+          unfilled++;
+        fakeram7_128x64.mem[word] = {32'h9E37_79B9 * 32'(word + 1), 32'h85EB_CA6B * 32'(word + 1)};
+      end
+      done = 1;
+      $display("PROBE stale banks: %m overwrote %0d words at %0t", WORDS, $realtime);
+      if (unfilled != 0) begin
+        $display("PROBE FAIL stale banks: %m held %0d words other than zero after the fill", unfilled);
+        $error("psum bank not zero after the fill");
+      end
+    end
+
+  final
+    if (enabled && !done)
+      $display("PROBE FAIL stale banks: %m never idle after writing all %0d words", WORDS);
+
+endmodule
+
+bind fakeram7_128x64 probe_stale_banks u_probe_stale_banks (
+  .clk     (clk),
+  .ce_in   (ce_in),
+  .we_in   (we_in),
+  .addr_in (addr_in)
+);

--- a/tb/tb_lahn_mxu.sv
+++ b/tb/tb_lahn_mxu.sv
@@ -637,6 +637,7 @@
       "split_k":      run_split_k();
       "random":       run_random();
       "test_mode":    run_test_mode();
+      "stale_bank":   run_stale_bank();
       default:        fail($sformatf("no run named %s", test_name));
     endcase
     core_cycles(200);
@@ -1376,4 +1377,19 @@
     wait_idle("after an APB reset in test mode");
   endtask
 
+  // ==========================================================================
+  // stale_bank
+  // ==========================================================================
+
+  // The banks' fill after reset ends before STATUS reads idle. With the bank
+  // probe and +stale_banks the banks hold stale sums from then on. A chained
+  // layer leaves bank 0 busy, so that the next layer's first tile reads a
+  // bank that no tile has used.
+  task automatic run_stale_bank();
+    poll(REG_STATUS, 32'h0, "bank fill after reset");
+    stimulus.send_layer(INT8, 1, 1, 128, 2, 1);
+    stimulus.send_layer(INT4, 1, 1, 100, 1, 3);
+    wait_idle("stale banks");
+  endtask
+
 endmodule
