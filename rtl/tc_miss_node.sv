// One node of the miss tree: round-robin choice of two inputs into a skid buffer
module tc_miss_node #(
  parameter int WIDTH = 30
) (
  input  logic                  clk,
  input  logic                  in_reset,
  input  logic                  scan_en,
  input  logic [1:0]            in_valid,
  output logic [1:0]            in_ready,
  input  logic [1:0][WIDTH-1:0] in_data,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [WIDTH:0]        out_data
);

  logic             prefer_second_q;
  logic             grant_second;
  logic             node_valid;
  logic             node_ready;
  logic [WIDTH:0]   node_data;

  // Arbitration
  assign grant_second = in_valid[1] && (!in_valid[0] || prefer_second_q);
  assign node_valid = in_valid[0] || in_valid[1];
  assign in_ready[0] = node_ready && !grant_second;
  assign in_ready[1] = node_ready && grant_second;

  always_comb begin
    if (grant_second) begin
      node_data = {1'b1, in_data[1]};
    end else begin
      node_data = {1'b0, in_data[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (in_reset) begin
      prefer_second_q <= 1'b0;
    end else if (node_valid && node_ready) begin
      prefer_second_q <= !grant_second;
    end
  end

  // Node register
  tc_spine_skid #(
    .WIDTH (WIDTH + 1)
  ) u_skid (
    .clk       (clk),
    .in_reset  (in_reset),
    .scan_en   (scan_en),
    .in_valid  (node_valid),
    .in_ready  (node_ready),
    .in_data   (node_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

endmodule
