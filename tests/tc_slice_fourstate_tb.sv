// Four-state testbench of tc_slice: no control output unknown from reset on
`timescale 1ns / 1ps
module tc_slice_fourstate_tb;

  `include "fourstate_common.svh"

  logic           clk = 1'b0;
  logic           rst_n;
  logic           req_valid;
  logic           req_ready;
  logic [141:0]   req_data;
  logic [1:0]     ret_valid;
  logic [319:0]   ret_data;
  logic           ret_credit;
  logic           miss_valid;
  logic           miss_ready;
  logic [29:0]    miss_key;
  logic           fill_valid;
  logic           fill_sel;
  logic [1:0]     fill_kind;
  logic [29:0]    fill_key;
  logic [4:0]     fill_beat;
  logic [255:0]   fill_data;
  logic           scan_en;
  logic [5:0]     scan_in;
  logic [5:0]     scan_out;

  tc_slice dut (.*);

  always #0.5 clk = ~clk;

  // Fills owed for accepted misses, and the fill on the bus
  logic [29:0] owed_keys [$];
  int          fill_wait = 0;
  int          fill_beats_left = 0;
  logic [29:0] fill_current_key;
  int          fill_next_beat = 0;
  logic        invalidated = 1'b0;

  int credits_owed = 0;
  logic request_taken = 1'b0;
  int accepted = 0;
  int beats = 0;
  int misses = 0;
  int fills = 0;
  int packets = 0;

  // Fill bus: X on every field while fill_valid is low
  task automatic idle_fill_bus();
    fill_valid = 1'b0;
    fill_sel = 1'bx;
    fill_kind = 'x;
    fill_key = 'x;
    fill_beat = 'x;
    fill_data = 'x;
  endtask

  task automatic send_packet(logic [255:0] data);
    fill_valid = 1'b1;
    fill_sel = 1'bx;
    fill_kind = 2'd2;
    fill_key = 'x;
    fill_beat = 5'd0;
    fill_data = data;
    packets++;
  endtask

  // One cycle of the spine's side: the next beat of the current fill, a new
  // fill after its latency, or packets at fixed cycles between fills
  task automatic drive_fill_bus(int cycle);
    idle_fill_bus();
    if (fill_beats_left == 0 && cycle == 0) begin
      send_packet(size_packet(3'd1, 12'd15));
    end else if (fill_beats_left == 0 && !invalidated && cycle >= TRAFFIC_CYCLES / 2) begin
      send_packet(invalidate_packet(3'd0));
      invalidated = 1'b1;
    end else if (fill_beats_left > 0) begin
      if ($urandom_range(7) != 0) begin
        fill_valid = 1'b1;
        fill_sel = 1'b1;
        fill_kind = fill_beats_left == 33 ? 2'd1 : 2'd0;
        fill_key = fill_current_key;
        fill_beat = fill_kind == 2'd1 ? 5'd0 : 5'(fill_next_beat);
        fill_data = random_data();
        fill_next_beat++;
        fill_beats_left = fill_kind == 2'd1 ? 0 : fill_beats_left - 1;
        if (fill_beats_left == 0) begin
          fills++;
        end
      end
    end else if (owed_keys.size() > 0) begin
      if (fill_wait == 0) begin
        fill_wait = $urandom_range(16, 2);
      end else if (--fill_wait == 0) begin
        fill_current_key = owed_keys.pop_front();
        fill_next_beat = 0;
        // 33 marks a uniform brick: one beat of kind 1
        fill_beats_left = $urandom_range(3) == 0 ? 33 : 32;
      end
    end
  endtask

  initial begin
    rst_n = 1'b0;
    req_valid = 1'b0;
    req_data = 'x;
    ret_credit = 1'bx;
    miss_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    fill_valid = 1'bx;
    fill_sel = 1'bx;
    fill_kind = 'x;
    fill_key = 'x;
    fill_beat = 'x;
    fill_data = 'x;

    // Reset for the minimum length. The spine side and the return credits
    // are ignored in reset, so they stay unknown; a request may be offered.
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= SETTLE_CYCLES) begin
        expect_low("req_ready", req_ready, cycle);
        expect_low("ret_valid", ret_valid, cycle);
        expect_low("miss_valid", miss_valid, cycle);
      end
      miss_ready = 1'($urandom);
      if (!req_valid) begin
        req_valid = $urandom_range(3) == 0;
        req_data = req_valid ? random_request() : 'x;
      end
    end
    rst_n = 1'b1;
    ret_credit = 1'b0;
    idle_fill_bus();

    // Traffic: requests, credits, misses and fills, every output checked in
    // every cycle
    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      @(negedge clk);
      expect_known("req_ready", req_ready, cycle);
      expect_known("ret_valid", ret_valid, cycle);
      expect_known("miss_valid", miss_valid, cycle);
      if (miss_valid === 1'b1) begin
        expect_known("miss_key", miss_key, cycle);
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (ret_valid[lane] === 1'b1) begin
          expect_known($sformatf("ret_data lane %0d", lane), ret_data[160*lane +: 160], cycle);
        end
      end

      // return receiver: one credit a beat, given back after a while
      if (ret_valid !== 2'b00) begin
        beats++;
        credits_owed++;
      end
      ret_credit = credits_owed > 0 && $urandom_range(2) == 0;
      if (ret_credit) begin
        credits_owed--;
      end

      // miss port, taken at the next rising edge
      miss_ready = 1'($urandom);
      if (miss_valid === 1'b1 && miss_ready) begin
        owed_keys.push_back(miss_key);
        misses++;
      end
      drive_fill_bus(cycle);

      // request port: a request stays offered until a rising edge takes it
      if (request_taken) begin
        req_valid = 1'b0;
        req_data = 'x;
      end
      if (!req_valid && cycle < TRAFFIC_CYCLES - 200 && $urandom_range(1) == 0) begin
        req_valid = 1'b1;
        req_data = random_request();
      end
      request_taken = req_valid && req_ready === 1'b1;
      accepted += request_taken;
    end

    $display("tc_slice_fourstate_tb: %0d requests, %0d beats, %0d misses, %0d fills, %0d packets, %0d checks",
             accepted, beats, misses, fills, packets, check_count);
    if (accepted < 50 || beats < 50 || misses < 10 || fills < 10) begin
      $error("too little traffic to judge");
    end else if (unknown_count > 0) begin
      $error("%0d unknown or wrong outputs", unknown_count);
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
