// Request port register with a one-entry skid, so that req_ready comes from a flop
module tc_req_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [141:0] req_data,

  output logic         out_valid,
  output logic [141:0] out_data,
  input  logic         out_ready
);

  logic         in_reset;
  logic         accept;
  logic         space;
  logic         main_load;
  logic         skid_load;
  logic         skid_valid;
  logic [141:0] skid_data;
  logic         main_clock;
  logic         skid_clock;

  assign in_reset = ~rst_n;

  // The skid flag alone decides readiness, and reset forces it low at once
  assign req_ready = ~skid_valid & rst_n;
  assign accept = req_valid & req_ready;
  assign space = ~out_valid | out_ready;

  // Main register
  assign main_load = space & (skid_valid | accept | out_valid);

  tc_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load | in_reset),
    .test_enable (scan_en),
    .gated_clk   (main_clock)
  );

  always_ff @(posedge main_clock) begin
    out_valid <= rst_n & (skid_valid | accept);
    out_data <= skid_valid ? skid_data : req_data;
  end

  // Skid register
  assign skid_load = (accept & ~space) | (skid_valid & space);

  tc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | in_reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_valid <= rst_n & accept & ~space;
    skid_data <= req_data;
  end

endmodule
