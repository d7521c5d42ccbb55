diff -ruN a/constraints/tc_slice_interface.sdc b/constraints/tc_slice_interface.sdc
--- a/constraints/tc_slice_interface.sdc
+++ b/constraints/tc_slice_interface.sdc
@@ -2,9 +2,9 @@
 #
 # Each budget is the external delay counted from the mean clock arrival at the
 # slice's port registers, and covers the cluster's share of every path through
-# the group's pins in the clusters that this slice goes into (the frozen, the
-# changed and the square cluster), read off their flat paths. The derivation is
-# in doc/specification.rst under the slice budgets. Minimum delays are 0 ps on
+# the group's pins in the clusters that the low-power, spare and metal slices
+# go into, read off their flat paths. The derivation is in
+# doc/specification.rst under the slice budgets. Minimum delays are 0 ps on
 # every port.
 
 set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
@@ -16,18 +16,18 @@
 # north edge: request and return under the cluster's port cells
 set north_in  [get_ports {req_valid req_data[*] ret_credit}]
 set north_out [get_ports {req_ready ret_valid[*] ret_data[*]}]
-set_input_delay  {*}$outside -max 555 $north_in
+set_input_delay  {*}$outside -max 540 $north_in
 set_input_delay  {*}$outside -min 0   $north_in
-set_output_delay {*}$outside -max 515 $north_out
+set_output_delay {*}$outside -max 510 $north_out
 set_output_delay {*}$outside -min 0   $north_out
 
 # south edge: the fill bus from the spine's broadcast stages, its beat
 # control and its payload
 set fill_control [get_ports {fill_valid fill_sel fill_kind[*]}]
-set_input_delay  {*}$outside -max 445 $fill_control
+set_input_delay  {*}$outside -max 505 $fill_control
 set_input_delay  {*}$outside -min 0   $fill_control
 set fill_payload [get_ports {fill_key[*] fill_beat[*] fill_data[*]}]
-set_input_delay  {*}$outside -max 665 $fill_payload
+set_input_delay  {*}$outside -max 695 $fill_payload
 set_input_delay  {*}$outside -min 0   $fill_payload
 
 # south edge: miss handshake and reset from the spine's registers beside the slice
@@ -37,5 +37,5 @@
 
 # south edge: the miss request ends at a spine skid's register or clock gate
 set miss_out [get_ports {miss_valid miss_key[*]}]
-set_output_delay {*}$outside -max 300 $miss_out
+set_output_delay {*}$outside -max 325 $miss_out
 set_output_delay {*}$outside -min 0   $miss_out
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
