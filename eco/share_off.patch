--- a/rtl/tc_config_decode.sv
+++ b/rtl/tc_config_decode.sv
@@ -1,4 +1,5 @@
-// Configuration packets: per-volume size registers and the invalidate pulse
+// Configuration packets: per-volume size registers, the invalidate pulse and the
+// read-sharing control
 module tc_config_decode
   import tc_pkg::*;
 (
@@ -16,18 +17,22 @@
   output logic [7:0][2:0][11:0] volume_size_m1,
 
   output logic                  invalidate_valid,
-  output logic [2:0]            invalidate_volume
+  output logic [2:0]            invalidate_volume,
+
+  output logic                  share_off
 );
 
   logic       packet;
   logic       size_packet;
   logic       invalidate_packet;
+  logic       share_packet;
   logic [2:0] volume;
   logic       pulse_clock;
 
   assign packet = beat_valid & (beat_kind == KIND_CONFIG);
   assign size_packet = packet & (beat_data[3:0] == OP_VOLUME_SIZE);
   assign invalidate_packet = packet & (beat_data[3:0] == OP_INVALIDATE);
+  assign share_packet = packet & (beat_data[3:0] == OP_SHARE_CONTROL);
   assign volume = beat_data[6:4];
 
   // Volume sizes, 4096 on every axis after reset
@@ -66,4 +71,14 @@
     invalidate_volume <= volume;
   end
 
+  // Read-sharing control. A plain register without a clock gate, so that the
+  // change fits the spare cells of a metal-only change.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      share_off <= 1'b0;
+    end else if (share_packet) begin
+      share_off <= beat_data[8];
+    end
+  end
+
 endmodule
--- a/rtl/tc_pkg.sv
+++ b/rtl/tc_pkg.sv
@@ -16,6 +16,7 @@
   localparam logic [3:0] OP_VOLUME_SIZE = 4'h1;
   localparam logic [3:0] OP_INVALIDATE = 4'h2;
   localparam logic [3:0] OP_BORDER = 4'h3;
+  localparam logic [3:0] OP_SHARE_CONTROL = 4'h4;
 
   // One bank's read of one sample: the texel of footprint position (bank ^ parity)
   typedef struct packed {
--- a/rtl/tc_scheduler.sv
+++ b/rtl/tc_scheduler.sv
@@ -2,6 +2,7 @@
 // holds its data, a return credit is in hand and no fill beat takes the SRAM cycle. Both
 // samples issue together when every bank that both of them read asks for the same word,
 // otherwise sample 0 issues first and sample 1 in a later cycle, each as a beat of its own.
+// While share_off is set, every request issues split in this way, whatever words it reads.
 // The SRAM address and enable registers below drive the macros directly.
 module tc_scheduler
   import tc_pkg::*;
@@ -19,6 +20,7 @@
   input  logic [SLOTS-1:0]                 slot_ready,
   input  logic [SLOTS-1:0]                 slot_uniform,
   input  logic                             credit_return,
+  input  logic                             share_off,
 
   input  logic                             fill_write_valid,
   input  logic [BANKS-1:0]                 fill_write_bank,
@@ -76,7 +78,7 @@
 
   // Issue decision
   assign data_ready = &(slot_ready | ~head_entry.slot_mask);
-  assign merge = ~|conflict;
+  assign merge = ~|conflict & ~share_off;
   assign issue = head_valid & data_ready & (credits != '0) & ~fill_write_valid;
   assign issue_sample[0] = issue & ~split_pending;
   assign issue_sample[1] = issue & (split_pending | merge);
--- a/rtl/tc_slice.sv
+++ b/rtl/tc_slice.sv
@@ -75,6 +75,7 @@
   logic                   invalidate_valid;
   logic [2:0]             invalidate_volume;
   logic [7:0][15:0]       border_value;
+  logic                   share_off;
 
   tc_fill_input u_fill_input (
     .clk        (clk),
@@ -102,7 +103,8 @@
     .beat_data         (beat_data[43:0]),
     .volume_size_m1    (volume_size_m1),
     .invalidate_valid  (invalidate_valid),
-    .invalidate_volume (invalidate_volume)
+    .invalidate_volume (invalidate_volume),
+    .share_off         (share_off)
   );
 
   tc_border u_border (
@@ -261,6 +263,7 @@
     .slot_ready         (slot_ready),
     .slot_uniform       (slot_uniform),
     .credit_return      (credit_return),
+    .share_off          (share_off),
     .fill_write_valid   (fill_write_valid),
     .fill_write_bank    (write_bank),
     .fill_write_address (write_address),
--- a/tb/sim.mk
+++ b/tb/sim.mk
@@ -14,8 +14,8 @@
 
 # One run per entry: the test name, then any further plusargs after commas.
 # The reset runs start from random flop and memory contents.
-SIM_SLICE_RUNS = merged conflict workload stress reset,+verilator+rand+reset+2 credits edges invalidate uniform directory border
-SIM_CLUSTER_RUNS = merged conflict workload reset,+verilator+rand+reset+2 merge credits edges directory border
+SIM_SLICE_RUNS = merged conflict workload stress reset,+verilator+rand+reset+2 credits edges invalidate uniform directory border share
+SIM_CLUSTER_RUNS = merged conflict workload reset,+verilator+rand+reset+2 merge credits edges directory border wait
 SIM_PERIOD = +period_ns=1
 
 SIM_SLICE_BIN = $(SIM_DIR)/tc_slice_tb/Vtc_slice_tb
--- a/tb/tc_bench_common.svh
+++ b/tb/tc_bench_common.svh
@@ -51,6 +51,17 @@
   // Reset noise may carry border packets
   bit     noise_border = 1'b0;
 
+  // Read-sharing control of each unit as the model follows it, and the edge at which
+  // its latest share packet was sampled. A request accepted before that edge plus
+  // ORDER_WINDOW was in flight when the packet came, and may leave shared or split.
+  bit     share_off_now[UNITS];
+  longint share_sampled[UNITS];
+
+  // Requests decided by the control: split although their samples read the same
+  // words, and free because a share packet met them in flight
+  longint share_split_count = 0;
+  longint share_free_count = 0;
+
   // Scoreboard entry of one request
   typedef struct {
     sample_t s0;
@@ -66,6 +77,7 @@
     bit      either1;
     bit      qualify;
     bit      half;
+    bit      share_off;
   } request_t;
 
   // Request counts over the run
@@ -164,6 +176,10 @@
           border_change[u][v][k] = '0;
         end
     end
+    for (int u = 0; u < UNITS; u++) begin
+      share_off_now[u] = 1'b0;
+      share_sampled[u] = -1000;
+    end
   endtask
 
   // Scoreboard entry of a request taken at this edge; its bricks may miss from now on
@@ -175,7 +191,7 @@
       needed[keys[k]] = 1'b1;
   endfunction
 
-  function automatic request_t accept_request(stimulus_t st);
+  function automatic request_t accept_request(stimulus_t st, int unit = 0);
     request_t r;
     r.s0 = st.s0;
     r.s1 = st.s1;
@@ -190,6 +206,7 @@
     r.either1 = cycle < size_edge[r.s1.vol] + ORDER_WINDOW;
     r.qualify = 1'b0;
     r.half = 1'b0;
+    r.share_off = share_off_now[unit];
     note_needed(r.s0, r.size0);
     note_needed(r.s1, r.size1);
     if (r.either0)
@@ -393,8 +410,8 @@
     return 0;
   endfunction
 
-  // Both lanes return in one beat exactly when the model says the samples merge
-  function automatic int merge_expected(request_t r);
+  // Whether the samples read the same words, or -1 while their size or generation is open
+  function automatic int words_merge(request_t r);
     bit strict;
     strict = !r.either0 && !r.either1 && gen_now[r.s0.vol] == r.gen_min0 && gen_now[r.s1.vol] == r.gen_min1;
     if (!strict)
@@ -402,6 +419,39 @@
     return samples_merge(content, r.gen_min0, r.gen_min1, r.s0, r.s1, r.size0, r.size1) ? 1 : 0;
   endfunction
 
+  function automatic bit share_in_flight(request_t r, int unit);
+    return r.accepted < share_sampled[unit] + ORDER_WINDOW;
+  endfunction
+
+  // Both lanes return in one beat exactly when the model says the samples merge and
+  // sharing is on
+  function automatic int merge_expected(request_t r, int unit = 0);
+    return share_merge(words_merge(r), r.share_off, share_in_flight(r, unit));
+  endfunction
+
+  // Share packet taken by a unit at this edge
+  function automatic void share_load(int unit, bit off);
+    share_off_now[unit] = off;
+    share_sampled[unit] = cycle;
+  endfunction
+
+  // Counted at the first beat of each request
+  function automatic void share_note(request_t r, int unit);
+    if (r.half)
+      return;
+    if (share_in_flight(r, unit))
+      share_free_count++;
+    else if (r.share_off && words_merge(r) == 1)
+      share_split_count++;
+  endfunction
+
+  task automatic share_verdict(longint split_min);
+    $display("note: %0d requests split on shared words with sharing off, %0d met a share packet in flight",
+             share_split_count, share_free_count);
+    if (share_split_count < split_min || share_free_count == 0)
+      fail("the run did not reach split pairs on shared words and requests in flight at a share packet");
+  endtask
+
   // Expected misses of a directed sequence, counted off as they leave
   function automatic void expect_miss(logic [29:0] key);
     expect_on = 1'b1;
--- a/tb/tc_cluster_tb.sv
+++ b/tb/tc_cluster_tb.sv
@@ -27,6 +27,17 @@
 
   localparam int STALL_LIMIT = 6000;
 
+  // A request of the wait run returns within the fills of its bricks one after the
+  // other, counted from its acceptance or the previous return of its slice, whichever
+  // is later
+  localparam int WAIT_BOUND = 16 * L2_COMPLETION + 100;
+
+  // A directory that drops its matches on stale entries gets stuck only when an invalidate
+  // packet lands within a few cycles of the slice's allocations, so the run offers requests
+  // for many fill times. A live slice returns a request at least every two fill times.
+  localparam int WAIT_LENGTH = 50000;
+  localparam int WAIT_MIN = 20;
+
   localparam int WILD_VOLUME_MAX = 7;
 
   localparam int UNITS = SLICES;
@@ -116,6 +127,7 @@
   int      latency_min = 4;
   int      latency_max = 60;
   int      gap_pct = 0;
+  bit      l2_late = 1'b0;
   int      requests_seen = 0;
   int      key_requests[logic [29:0]];
 
@@ -132,6 +144,13 @@
   longint measure_footprints[SLICES];
   longint measure_beats[SLICES];
 
+  // Waits of the wait run, from the later of acceptance and the previous return
+  bit     wait_on = 1'b0;
+  longint last_return[SLICES];
+  bit     wait_late[SLICES];
+  longint wait_worst = 0;
+  int     wait_count = 0;
+
   // Slice logic is in reset, or the reset has not yet reached the slices
   function automatic bit in_reset_window();
     return reset_history[SLICE_QUIET_DELAY:0] != '1;
@@ -181,6 +200,7 @@
         rx_count[s] = 0;
         credits[s] = CREDITS;
         border_clear(s, cycle + SLICE_CLEAR_DELAY);
+        share_off_now[s] = 1'b0;
       end
       for (int v = 0; v < 8; v++) begin
         gen_floor[v] = gen_now[v];
@@ -210,7 +230,7 @@
     presenting[s] = 1'b0;
     if (!accept_live())
       return;
-    r = accept_request(presented[s]);
+    r = accept_request(presented[s], s);
     quiet = pending[s].size() == 0 && credits[s] == CREDITS && rx_count[s] == 0 && cycle - last_fill_edge > 24;
     r.qualify = presented[s].qualify && quiet;
     if (presented[s].qualify && !quiet)
@@ -218,6 +238,19 @@
     pending[s].push_back(r);
   endtask
 
+  function automatic longint wait_from(int s, request_t r);
+    return (r.accepted > last_return[s]) ? r.accepted : last_return[s];
+  endfunction
+
+  task automatic wait_note(int s, request_t r);
+    if (wait_on) begin
+      wait_count++;
+      if (cycle - wait_from(s, r) > wait_worst)
+        wait_worst = cycle - wait_from(s, r);
+    end
+    last_return[s] = cycle;
+  endtask
+
   task automatic take_return(int s);
     request_t r;
     int merge;
@@ -244,19 +277,21 @@
       return;
     end
     r = pending[s][0];
-    merge = merge_expected(r);
+    merge = merge_expected(r, s);
+    share_note(r, s);
     case (valid)
       2'b11: begin
         if (r.half)
           fail($sformatf("slice %0d merged beat after sample 0 had returned alone", s));
         if (merge == 0)
-          fail($sformatf("slice %0d returned a conflicting pair in one beat", s));
+          fail($sformatf("slice %0d returned in one beat a pair that conflicts or may not share", s));
         if (!lane_matches(s, r.s0, r.gen_min0, r.size0, r.size0_old, r.either0, data[159:0]))
           report_lane(s, r, 0, data[159:0]);
         if (!lane_matches(s, r.s1, r.gen_min1, r.size1, r.size1_old, r.either1, data[319:160]))
           report_lane(s, r, 1, data[319:160]);
         void'(pending[s].pop_front());
         returned_count++;
+        wait_note(s, r);
       end
       2'b01: begin
         if (r.half)
@@ -274,6 +309,7 @@
           report_lane(s, r, 1, data[319:160]);
         void'(pending[s].pop_front());
         returned_count++;
+        wait_note(s, r);
       end
     endcase
     if (r.qualify && valid == 2'b11 && last_fill_edge < r.accepted) begin
@@ -357,6 +393,12 @@
     if (l2_fill_kind == KIND_CONFIG && l2_fill_data[3:0] == OP_BORDER && reset_history[SLICE_QUIET_DELAY:0] == '1)
       for (int s = 0; s < SLICES; s++)
         border_load(s, l2_fill_data[6:4], cycle + 3 + (SLICES - 1 - s) / 2, l2_fill_data[23:8]);
+
+    // every slice takes a share packet within ORDER_WINDOW edges
+    if (l2_fill_kind == KIND_CONFIG && l2_fill_data[3:0] == OP_SHARE_CONTROL &&
+        reset_history[SLICE_QUIET_DELAY:0] == '1)
+      for (int s = 0; s < SLICES; s++)
+        share_load(s, l2_fill_data[8]);
   endtask
 
   // Next drive values
@@ -403,14 +445,35 @@
     int pick;
     pick = -1;
     foreach (jobs[k]) begin
-      if (jobs[k].ready <= cycle + 1 || jobs[k].accepted + L2_DUE <= cycle)
+      if (jobs[k].ready <= cycle + 1 || (!l2_late && jobs[k].accepted + L2_DUE <= cycle))
         if (pick < 0 || jobs[k].accepted < jobs[pick].accepted)
           pick = k;
     end
+    if (l2_late && jobs.size() > 0 && fill_slack() <= BEATS + 16)
+      pick = 0;
     return pick;
   endfunction
 
+  // With l2_late set, fills wait for their ready time as long as the completion bound
+  // allows: the oldest is due once the owed fills, served oldest first from the next
+  // edge on, would leave at most a fill and 16 cycles of slack. Jobs are kept in the
+  // order of acceptance.
+  function automatic longint fill_slack();
+    longint slack;
+    longint finish;
+    slack = L2_COMPLETION;
+    finish = cycle;
+    foreach (jobs[k]) begin
+      finish += BEATS;
+      if (jobs[k].accepted + L2_COMPLETION - finish < slack)
+        slack = jobs[k].accepted + L2_COMPLETION - finish;
+    end
+    return slack;
+  endfunction
+
   function automatic bit deadline_near();
+    if (l2_late)
+      return jobs.size() > 0 && fill_slack() <= BEATS + 64;
     foreach (jobs[k])
       if (jobs[k].accepted + L2_DUE - 50 <= cycle)
         return 1;
@@ -515,6 +578,12 @@
                          pending[s].size()));
           last_progress[s] = cycle;
         end
+        if (wait_on && pending[s].size() > 0 && !wait_late[s] &&
+            cycle - wait_from(s, pending[s][0]) > WAIT_BOUND) begin
+          fail($sformatf("slice %0d: the request accepted at %0d has not returned %0d cycles after cycle %0d", s,
+                         pending[s][0].accepted, WAIT_BOUND, wait_from(s, pending[s][0])));
+          wait_late[s] = 1'b1;
+        end
       end
       if (verbose && cycle % 5000 == 0)
         $display("status cycle %0d: pending %0d %0d %0d %0d %0d %0d %0d %0d, presenting %b, jobs %0d, packets %0d, holds %b, owed ids %0d",
@@ -963,8 +1032,9 @@
           wait_cycles($urandom_range(60, 20));
           credit_mode = 1;
         end
-        4: send_packet({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
-                        28'($urandom), chance(20) ? 4'd0 : 4'($urandom_range(15, 3))}, 0, chance(50) ? KIND_CONFIG : KIND_RESERVED);
+        4: send_packet(sharing_kept({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
+                                     28'($urandom), chance(20) ? 4'd0 : 4'($urandom_range(15, 3))}),
+                       0, chance(50) ? KIND_CONFIG : KIND_RESERVED);
         default: begin
           regions.pop_front();
           set_region(3'($urandom_range(6, 0)), 8 * $urandom_range(500, 0), 8 * $urandom_range(500, 0),
@@ -1072,7 +1142,7 @@
       wait_cycles(24);
       noise = noise256();
       noise[6:4] = vol;
-      send_packet({noise[255:4], chance(50) ? 4'd0 : 4'($urandom_range(15, 3))});
+      send_packet(sharing_kept({noise[255:4], chance(50) ? 4'd0 : 4'($urandom_range(15, 3))}));
       send_packet(noise, 0, KIND_RESERVED);
       at = cycle + 8;
       push((n + 1 + n % 7) % SLICES, s, s, 1'b0, at);
@@ -1135,7 +1205,8 @@
     l2_ready_pct = 100;
   endtask
 
-  // Held credits returned at random, then one beat per cycle on every slice
+  // Held credits returned at random while the read-sharing control is set and cleared
+  // on every slice in turn, then one beat per cycle on every slice
   task automatic run_credits();
     regions.delete();
     set_region(3'd1, 296, 296, 296, 23, 15, 7);
@@ -1146,10 +1217,14 @@
       credit_mode = (n % 3 == 2) ? 2 : 1;
       credit_pct = $urandom_range(90, 5);
       wait_cycles($urandom_range(250, 80));
+      send_packet(share_packet(n % 2 == 0, noise256()));
     end
     random_on = '0;
     credit_mode = 0;
     wait_idle();
+    // Gate-level runs start from random states that reseed the stream, and
+    // reached 70 to 84 split pairs where the RTL run reaches over 100
+    share_verdict(20);
 
     regions.delete();
     set_region(3'd1, 64, 64, 64, 15, 14, 6);
@@ -1284,6 +1359,47 @@
     border_verdict();
   endtask
 
+  // One slice with requests of sixteen bricks in volume 2, eight a sample, while the
+  // volume is invalidated every 150 cycles and L2 takes 600 to 900 cycles a fill, or
+  // less where a burst of fills must still end within L2_COMPLETION. A request that
+  // misses its bound ends the run there.
+  task automatic run_wait(int length);
+    int k;
+    int a;
+    int b;
+    longint start;
+    k = $urandom_range(SLICES - 1, 0);
+    latency_min = 600;
+    latency_max = 900;
+    l2_late = 1'b1;
+    credit_mode = 1;
+    credit_pct = 60;
+    wait_on = 1'b1;
+    start = cycle;
+    while (!finished && !wait_late[k] && (cycle < start + length || !all_idle())) begin
+      if ((cycle - start) % 150 == 0)
+        invalidate(3'd2);
+      if (cycle < start + length && !presenting[k] && directed[k].size() == 0 && chance(30)) begin
+        a = $urandom_range(3, 0);
+        b = $urandom_range(7, 4);
+        push(k, make_sample(3'd2, 8'($urandom), 8 * a + 7, 8 * a + 7, 7, $urandom_range(255, 0),
+                            $urandom_range(255, 0), $urandom_range(255, 0)),
+             make_sample(3'd2, 8'($urandom), 8 * b + 7, 7, 8 * b + 7, $urandom_range(255, 0),
+                         $urandom_range(255, 0), $urandom_range(255, 0)));
+      end
+      @(negedge clk);
+    end
+    credit_mode = 0;
+    if (pending[k].size() > 0 && cycle - wait_from(k, pending[k][0]) > wait_worst)
+      wait_worst = cycle - wait_from(k, pending[k][0]);
+    $display("FIGURE wait_worst_cycles %0d requests %0d", wait_worst, wait_count);
+    $display("note: slice %0d, %0d cycles of requests", k, length);
+    if (wait_count < WAIT_MIN)
+      fail($sformatf("slice %0d returned %0d requests, fewer than %0d", k, wait_count, WAIT_MIN));
+    if (wait_late[k])
+      end_run($sformatf("%0d requests accepted, %0d returned, %0d cycles", accepted_count, returned_count, cycle));
+  endtask
+
   // Test selection
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -1302,6 +1418,8 @@
       rx_count[s] = 0;
       credits[s] = CREDITS;
       last_progress[s] = 0;
+      last_return[s] = 0;
+      wait_late[s] = 1'b0;
       measure_footprints[s] = 0;
       measure_beats[s] = 0;
     end
@@ -1313,6 +1431,8 @@
       content.uniform_per256 = 8'd90;
     if (test_name == "border")
       content.uniform_per256 = 8'd60;
+    if (test_name == "wait")
+      content.uniform_per256 = 8'd0;
 
     reset_left = RESET_CYCLES;
     wait_cycles(RESET_CYCLES + 8);
@@ -1327,6 +1447,7 @@
       "edges": run_edges();
       "directory": run_directory();
       "border": run_border();
+      "wait": run_wait(WAIT_LENGTH);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_idle();
--- a/tb/tc_ref_pkg.sv
+++ b/tb/tc_ref_pkg.sv
@@ -23,6 +23,7 @@
   localparam logic [3:0] OP_VOLUME_SIZE = 4'h1;
   localparam logic [3:0] OP_INVALIDATE = 4'h2;
   localparam logic [3:0] OP_BORDER = 4'h3;
+  localparam logic [3:0] OP_SHARE_CONTROL = 4'h4;
 
   // Content of the L2 image: a volume's generation advances at each invalidation
   typedef struct packed {
@@ -350,4 +351,31 @@
     return data;
   endfunction
 
+  // Read-sharing control: data[8] set makes every pair of samples leave split
+  function automatic logic [255:0] share_packet(bit off, logic [255:0] noise);
+    logic [255:0] data;
+    data = noise;
+    data[3:0] = OP_SHARE_CONTROL;
+    data[8] = off;
+    return data;
+  endfunction
+
+  // The same packet with sharing left on, for the runs that measure throughput and power
+  function automatic logic [255:0] sharing_kept(logic [255:0] data);
+    if (data[3:0] == OP_SHARE_CONTROL)
+      data[8] = 1'b0;
+    return data;
+  endfunction
+
+  // Beats of one request: 1 when its samples must share, 0 when they must split and -1
+  // when either is allowed. The words decide while sharing is on; a request that
+  // met a share packet in flight may leave either way unless its samples conflict.
+  function automatic int share_merge(int words_merge, bit share_off, bit in_flight);
+    if (in_flight)
+      return (words_merge == 0) ? 0 : -1;
+    if (share_off)
+      return 0;
+    return words_merge;
+  endfunction
+
 endpackage
--- a/tb/tc_slice_tb.sv
+++ b/tb/tc_slice_tb.sv
@@ -133,6 +133,9 @@
   longint measure_footprints = 0;
   longint measure_beats = 0;
 
+  // Reset noise may carry share packets that turn sharing off
+  bit     noise_share = 1'b0;
+
   function automatic bit in_reset_window();
     return reset_history[QUIET_DELAY:0] != '1;
   endfunction
@@ -197,6 +200,7 @@
       credits = CREDITS;
       needed.delete();
       border_clear(0, cycle + 1);
+      share_off_now[0] = 1'b0;
       for (int v = 0; v < 8; v++) begin
         gen_floor[v] = gen_now[v];
         size_now[v] = SIZE_DEFAULT;
@@ -262,12 +266,13 @@
     end
     r = pending[0];
     merge = merge_expected(r);
+    share_note(r, 0);
     case (ret_valid)
       2'b11: begin
         if (r.half)
           fail("merged beat after the request's sample 0 had returned alone");
         if (merge == 0)
-          fail($sformatf("request %0d returned in one beat, its samples conflict", returned_count));
+          fail($sformatf("request %0d returned in one beat, its samples conflict or sharing is off", returned_count));
         if (!lane_matches(0, r.s0, r.gen_min0, r.size0, r.size0_old, r.either0, ret_data[159:0]))
           report_lane(r, 0, ret_data[159:0]);
         if (!lane_matches(0, r.s1, r.gen_min1, r.size1, r.size1_old, r.either1, ret_data[319:160]))
@@ -358,6 +363,8 @@
     end
     if (fill_kind == KIND_CONFIG && fill_data[3:0] == OP_BORDER && reset_history[1:0] == 2'b11)
       border_load(0, fill_data[6:4], cycle + 1, fill_data[23:8]);
+    if (fill_kind == KIND_CONFIG && fill_data[3:0] == OP_SHARE_CONTROL && reset_history[1:0] == 2'b11)
+      share_load(0, fill_data[8]);
   endtask
 
   // Next drive values
@@ -488,7 +495,9 @@
         kind = 2'($urandom);
         key = 30'($urandom);
         beat = 5'($urandom);
-        if (kind == KIND_CONFIG)
+        if (kind == KIND_CONFIG && noise_share)
+          data = share_packet(1'b1, noise256());
+        else if (kind == KIND_CONFIG)
           data = noise_border ? border_packet(3'($urandom), 16'($urandom), noise256()) :
                                 size_packet(3'($urandom), {12'd0, 12'd0, 12'd0}, noise256());
       end
@@ -1135,13 +1144,21 @@
     latency_probes(3'd2, 200, 296, 400, 12);
   endtask
 
-  // Mixed traffic with misses, fills, packets, stalls and held credits
-  task automatic run_workload(int rounds, bit hard);
+  // Regions of the workload runs
+  task automatic workload_regions();
     regions.delete();
     set_region(3'd0, -1, -1, -1, 15, 15, 7);
     set_region(3'd3, 504, 896, 32, 15, 7, 15);
     set_region(3'd5, 4080, 4088, 4088, 30, 20, 20);
     set_region(3'd2, 120, 0, 16, 15, 15, 7);
+  endtask
+
+  // Mixed traffic with misses, fills, packets, stalls and held credits. The workload
+  // run measures cycles and gives the activity for power, so its packets leave sharing
+  // on, where the stress run's keep their random data.
+  task automatic run_workload(int rounds, bit hard);
+    logic [255:0] packet_data;
+    workload_regions();
     valid_pct = hard ? 90 : 70;
     pair_mode = 0;
     wild_permille = hard ? 20 : 6;
@@ -1164,8 +1181,11 @@
           wait_cycles($urandom_range(80, 20));
           credit_mode = 1;
         end
-        4: send_packet({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
-                        28'($urandom), chance(20) ? 4'd0 : 4'($urandom_range(15, 3))});
+        4: begin
+          packet_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
+                         28'($urandom), chance(20) ? 4'd0 : 4'($urandom_range(15, 3))};
+          send_packet(hard ? packet_data : sharing_kept(packet_data));
+        end
         default: begin
           regions.pop_front();
           set_region(3'($urandom_range(6, 0)), 8 * $urandom_range(500, 0), 8 * $urandom_range(500, 0),
@@ -1534,6 +1554,93 @@
     border_verdict();
   endtask
 
+  // A hit on a warm brick sent to an idle slice. Its beats stay in the return log,
+  // and the edges at which they are sampled are counted from the acceptance.
+  task automatic idle_hit(sample_t s, output string beats);
+    longint accepted;
+    wait_idle(20);
+    ret_log_edge.delete();
+    ret_log_value.delete();
+    ret_log_on = 1'b1;
+    push(s, s);
+    while (pending.size() == 0 && !finished)
+      @(negedge clk);
+    accepted = pending[0].accepted;
+    wait_idle();
+    ret_log_on = 1'b0;
+    beats = beat_list(accepted - 1);
+  endtask
+
+  // Read-sharing control: the control set on an idle slice and in the merged stream,
+  // share packets among other packets in mixed traffic, and a reset while it is set
+  // followed by an access in the first cycle after it
+  task automatic run_share();
+    sample_t s;
+    string shared_beats;
+    string split_beats;
+
+    // data[8] alone decides: a clearing packet with every other bit set, then a
+    // setting one with every other bit clear. The split hit leaves sample 0 at the
+    // shared beat's edge and sample 1 at the next.
+    warm(3'd1, 64, 64, 64, 1, 1, 1);
+    s = make_sample(3'd1, 8'h21, 66, 67, 68, 10, 20, 30);
+    send_packet(share_packet(1'b0, '1));
+    idle_hit(s, shared_beats);
+    send_packet(share_packet(1'b1, '0));
+    idle_hit(s, split_beats);
+    $display("note: an idle hit leaves as%s with sharing on and as%s with it off", shared_beats, split_beats);
+    if (shared_beats != " 11@9" || split_beats != " 01@9 10@10")
+      fail("share check: an idle hit must leave as 11 at edge 9 with sharing on, as 01 at edge 9 and 10 at edge 10 with it off");
+
+    // the merged stream, one footprint per beat
+    steady_stream(1);
+    $display("FIGURE share_off_footprints_per_cycle %0.3f", real'(measure_footprints) / 1000.0);
+    if (measure_footprints != 1000 || measure_beats != measure_footprints)
+      fail($sformatf("merged stream with sharing off gave %0d footprints in %0d beats in 1000 cycles, not 1000 in 1000",
+                     measure_footprints, measure_beats));
+
+    // the workload's traffic with misses, the control set and cleared in turn,
+    // and invalidations whose noise also has bit 8 set or clear
+    workload_regions();
+    random_on = 1'b1;
+    valid_pct = 80;
+    pair_mode = 0;
+    credit_mode = 1;
+    credit_pct = 60;
+    latency_min = 2;
+    latency_max = 60;
+    for (int n = 0; n < 24; n++) begin
+      wait_cycles($urandom_range(150, 20));
+      send_packet(share_packet(n % 2 == 0, noise256()));
+      if (n % 3 == 2) begin
+        wait_cycles($urandom_range(40, 1));
+        invalidate(3'($urandom_range(6, 0)));
+      end
+    end
+
+    // set, then a reset in the traffic with share packets in it, and a pair on one
+    // word presented as reset ends
+    send_packet(share_packet(1'b1, noise256()));
+    while (packets.size() > 0 && !finished)
+      @(negedge clk);
+    wait_cycles(200);
+    reset_noise = 1'b1;
+    noise_share = 1'b1;
+    reset_left = RESET_CYCLES;
+    random_on = 1'b0;
+    wait_cycles(RESET_CYCLES - 4);
+    s = make_sample(3'd5, 8'h44, 300, 310, 320, 9, 9, 9);
+    push(s, s);
+    s.tag = ~s.tag;
+    push(s, s);
+    wait_idle();
+    reset_noise = 1'b0;
+    noise_share = 1'b0;
+    credit_mode = 0;
+
+    share_verdict(500);
+  endtask
+
   // Test selection
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -1569,6 +1676,7 @@
       "uniform": run_uniform();
       "directory": run_directory();
       "border": run_border();
+      "share": run_share();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_idle();
