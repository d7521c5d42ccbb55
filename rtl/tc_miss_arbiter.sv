// Registered round-robin tree that brings the eight slices' misses to the merge table,
// one per cycle. Each level adds one bit of the slice number above the key, so the root
// delivers {slice[2:0], key}. Every node holds two entries and drives a registered ready,
// which keeps the long wires between levels free of a combinational stall chain.
module tc_miss_arbiter #(
  parameter int KEY_BITS = 30
) (
  input  logic                     clk,
  input  logic                     in_reset,
  input  logic                     scan_en,
  input  logic [7:0]               in_valid,
  output logic [7:0]               in_ready,
  input  logic [7:0][KEY_BITS-1:0] in_key,
  output logic                     out_valid,
  input  logic                     out_ready,
  output logic [2:0]               out_slice,
  output logic [KEY_BITS-1:0]      out_key
);

  logic [3:0]               pair_valid;
  logic [3:0]               pair_ready;
  logic [3:0][KEY_BITS:0]   pair_data;
  logic [1:0]               half_valid;
  logic [1:0]               half_ready;
  logic [1:0][KEY_BITS+1:0] half_data;
  logic [KEY_BITS+2:0]      root_data;

  // Slice pairs
  for (genvar p = 0; p < 4; p++) begin : gen_pair
    tc_miss_node #(
      .WIDTH (KEY_BITS)
    ) u_node (
      .clk       (clk),
      .in_reset  (in_reset),
      .scan_en   (scan_en),
      .in_valid  (in_valid[2*p+1:2*p]),
      .in_ready  (in_ready[2*p+1:2*p]),
      .in_data   (in_key[2*p+1:2*p]),
      .out_valid (pair_valid[p]),
      .out_ready (pair_ready[p]),
      .out_data  (pair_data[p])
    );
  end

  // Halves of the cluster
  for (genvar h = 0; h < 2; h++) begin : gen_half
    tc_miss_node #(
      .WIDTH (KEY_BITS + 1)
    ) u_node (
      .clk       (clk),
      .in_reset  (in_reset),
      .scan_en   (scan_en),
      .in_valid  (pair_valid[2*h+1:2*h]),
      .in_ready  (pair_ready[2*h+1:2*h]),
      .in_data   (pair_data[2*h+1:2*h]),
      .out_valid (half_valid[h]),
      .out_ready (half_ready[h]),
      .out_data  (half_data[h])
    );
  end

  // Root beside the merge table
  tc_miss_node #(
    .WIDTH (KEY_BITS + 2)
  ) u_root (
    .clk       (clk),
    .in_reset  (in_reset),
    .scan_en   (scan_en),
    .in_valid  (half_valid),
    .in_ready  (half_ready),
    .in_data   (half_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (root_data)
  );

  assign out_slice = root_data[KEY_BITS+2:KEY_BITS];
  assign out_key = root_data[KEY_BITS-1:0];

endmodule
