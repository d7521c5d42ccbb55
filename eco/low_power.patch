--- a/rtl/tc_bank.sv
+++ b/rtl/tc_bank.sv
@@ -16,6 +16,7 @@
 );
 
   logic                 reading;
+  logic                 sram_clock;
   logic                 read_cycle;
   logic [1:0][1:0]      read_lane;
   logic [63:0]          read_data;
@@ -24,8 +25,17 @@
 
   assign reading = sram_enable & ~sram_write;
 
+  // The macro draws its clock energy on every edge, enabled or not, so its
+  // clock stops in the cycles without a read or a write.
+  tc_clock_gate u_sram_gate (
+    .clk         (clk),
+    .enable      (sram_enable),
+    .test_enable (scan_en),
+    .gated_clk   (sram_clock)
+  );
+
   tc_sram u_sram (
-    .clk        (clk),
+    .clk        (sram_clock),
     .enable     (sram_enable),
     .write      (sram_write),
     .address    (sram_address),
--- a/rtl/tc_fill_write.sv
+++ b/rtl/tc_fill_write.sv
@@ -25,6 +25,7 @@
   logic       last_beat;
   logic       last_written;
   logic       slot_clock;
+  logic [BANKS-1:0] data_clock;
 
   // Banks and word of the beat
   for (genvar b = 0; b < BANKS; b++) begin : g_bank
@@ -34,11 +35,21 @@
   end
   assign write_address = {fill_write_slot, fill_write_beat[4:3], fill_write_beat[1:0]};
 
-  // Write data, plain registers because they stand beside the macros
-  always_ff @(posedge clk) begin
-    for (int b = 0; b < BANKS; b++) begin
+  // Write data, a gate per bank that opens only with a beat for that bank.
+  // The macros read these registers only in the cycle of the write.
+  for (genvar b = 0; b < BANKS; b++) begin : g_data
+    localparam logic [2:0] BANK = 3'(b);
+
+    tc_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (fill_write_valid & write_bank[b]),
+      .test_enable (scan_en),
+      .gated_clk   (data_clock[b])
+    );
+
+    always_ff @(posedge data_clock[b]) begin
       for (int lane = 0; lane < 4; lane++) begin
-        write_data[b][16 * lane +: 16] <= fill_write_data[16 * (8 * b[1] + 2 * lane + b[0]) +: 16];
+        write_data[b][16 * lane +: 16] <= fill_write_data[16 * (8 * BANK[1] + 2 * lane + BANK[0]) +: 16];
       end
     end
   end
