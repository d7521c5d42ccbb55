// Four-state testbench of tc_cluster: no control output unknown from reset on
`timescale 1ns / 1ps
module tc_cluster_fourstate_tb;

  `include "fourstate_common.svh"

  localparam int SLICES = 8;

  logic          clk = 1'b0;
  logic          rst_n;
  logic [7:0]    req_valid;
  logic [7:0]    req_ready;
  logic [1135:0] req_data;
  logic [15:0]   ret_valid;
  logic [2559:0] ret_data;
  logic [7:0]    ret_credit;
  logic          l2_req_valid;
  logic          l2_req_ready;
  logic [63:0]   l2_req_data;
  logic          l2_fill_valid;
  logic [1:0]    l2_fill_kind;
  logic [3:0]    l2_fill_id;
  logic [255:0]  l2_fill_data;
  logic          scan_en;
  logic [49:0]   scan_in;
  logic [49:0]   scan_out;

  tc_cluster dut (.*);

  always #0.5 clk = ~clk;

  // L2: requests owed a fill, and the fill on the port
  logic [3:0] owed_ids [$];
  int         fill_wait = 0;
  int         fill_beats_left = 0;
  logic [3:0] fill_current_id;
  logic       invalidated = 1'b0;

  int         credits_owed [SLICES];
  logic [7:0] request_taken = '0;
  int accepted = 0;
  int beats = 0;
  int l2_requests = 0;
  int fills = 0;
  int packets = 0;

  // Fill port: X on every field while l2_fill_valid is low
  task automatic idle_fill_port();
    l2_fill_valid = 1'b0;
    l2_fill_kind = 'x;
    l2_fill_id = 'x;
    l2_fill_data = 'x;
  endtask

  // A packet carries no ID
  task automatic send_packet(logic [255:0] data);
    l2_fill_valid = 1'b1;
    l2_fill_kind = 2'd2;
    l2_fill_id = 'x;
    l2_fill_data = data;
    packets++;
  endtask

  task automatic drive_fill_port(int cycle);
    idle_fill_port();
    if (fill_beats_left == 0 && cycle == 0) begin
      send_packet(size_packet(3'd1, 12'd15));
    end else if (fill_beats_left == 0 && !invalidated && cycle >= TRAFFIC_CYCLES / 2) begin
      send_packet(invalidate_packet(3'd0));
      invalidated = 1'b1;
    end else if (fill_beats_left > 0) begin
      if ($urandom_range(7) != 0) begin
        l2_fill_valid = 1'b1;
        l2_fill_kind = fill_beats_left == 33 ? 2'd1 : 2'd0;
        l2_fill_id = fill_current_id;
        l2_fill_data = random_data();
        fill_beats_left = l2_fill_kind == 2'd1 ? 0 : fill_beats_left - 1;
        if (fill_beats_left == 0) begin
          fills++;
        end
      end
    end else if (owed_ids.size() > 0) begin
      if (fill_wait == 0) begin
        fill_wait = $urandom_range(16, 2);
      end else if (--fill_wait == 0) begin
        fill_current_id = owed_ids.pop_front();
        // 33 marks a uniform brick: one beat of kind 1
        fill_beats_left = $urandom_range(3) == 0 ? 33 : 32;
      end
    end
  endtask

  initial begin
    rst_n = 1'b0;
    req_valid = '0;
    req_data = 'x;
    ret_credit = 'x;
    l2_req_ready = 1'b0;
    l2_fill_valid = 1'bx;
    l2_fill_kind = 'x;
    l2_fill_id = 'x;
    l2_fill_data = 'x;
    scan_en = 1'b0;
    scan_in = 'x;
    for (int slice = 0; slice < SLICES; slice++) begin
      credits_owed[slice] = 0;
    end

    // Reset for the minimum length. L2's fill port and the return credits
    // are ignored in reset, so they stay unknown; requests may be offered.
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= SETTLE_CYCLES) begin
        expect_low("req_ready", req_ready, cycle);
        expect_low("ret_valid", ret_valid, cycle);
        expect_low("l2_req_valid", l2_req_valid, cycle);
      end
      l2_req_ready = 1'($urandom);
      for (int slice = 0; slice < SLICES; slice++) begin
        if (!req_valid[slice]) begin
          req_valid[slice] = $urandom_range(3) == 0;
          req_data[142*slice +: 142] = req_valid[slice] ? random_request() : 'x;
        end
      end
    end
    rst_n = 1'b1;
    ret_credit = '0;
    idle_fill_port();

    // Traffic on every port, every output checked in every cycle
    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      @(negedge clk);
      expect_known("req_ready", req_ready, cycle);
      expect_known("ret_valid", ret_valid, cycle);
      expect_known("l2_req_valid", l2_req_valid, cycle);
      if (l2_req_valid === 1'b1) begin
        expect_known("l2_req_data", l2_req_data, cycle);
      end
      for (int lane = 0; lane < 2 * SLICES; lane++) begin
        if (ret_valid[lane] === 1'b1) begin
          expect_known($sformatf("ret_data lane %0d", lane), ret_data[160*lane +: 160], cycle);
        end
      end

      // return receivers: one credit a beat, given back after a while
      for (int slice = 0; slice < SLICES; slice++) begin
        if (ret_valid[2*slice +: 2] !== 2'b00) begin
          beats++;
          credits_owed[slice]++;
        end
        ret_credit[slice] = credits_owed[slice] > 0 && $urandom_range(2) == 0;
        if (ret_credit[slice]) begin
          credits_owed[slice]--;
        end
      end

      // L2 request port, taken at the next rising edge
      l2_req_ready = 1'($urandom);
      if (l2_req_valid === 1'b1 && l2_req_ready) begin
        owed_ids.push_back(l2_req_data[33:30]);
        l2_requests++;
      end
      drive_fill_port(cycle);

      // request ports: a request stays offered until a rising edge takes it
      for (int slice = 0; slice < SLICES; slice++) begin
        if (request_taken[slice]) begin
          req_valid[slice] = 1'b0;
          req_data[142*slice +: 142] = 'x;
        end
        if (!req_valid[slice] && cycle < TRAFFIC_CYCLES - 200 && $urandom_range(1) == 0) begin
          req_valid[slice] = 1'b1;
          req_data[142*slice +: 142] = random_request();
        end
        request_taken[slice] = req_valid[slice] && req_ready[slice] === 1'b1;
        accepted += request_taken[slice];
      end
    end

    $display("tc_cluster_fourstate_tb: %0d requests, %0d beats, %0d L2 requests, %0d fills, %0d packets, %0d checks",
             accepted, beats, l2_requests, fills, packets, check_count);
    if (accepted < 100 || beats < 50 || l2_requests < 10 || fills < 10) begin
      $error("too little traffic to judge");
    end else if (unknown_count > 0) begin
      $error("%0d unknown or wrong outputs", unknown_count);
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

endmodule
