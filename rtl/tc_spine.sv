// Spine of the cluster: reset copies, miss collection and merging, the L2 request port and
// the fill broadcast. Each slice's miss port ends in a skid buffer beside that slice, and the
// miss tree brings one miss per cycle to the merge table at the east end, which sends at most
// one L2 request per brick that is being fetched. Fills come back through the fill broadcast.
module tc_spine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]       scan_out,

  // Slice reset copies
  output logic [7:0]       slice_rst_n,

  // Slice miss ports
  input  logic [7:0]       miss_valid,
  output logic [7:0]       miss_ready,
  input  logic [7:0][29:0] miss_key,

  // Slice fill ports
  output logic [7:0]        fill_valid,
  output logic [7:0]        fill_sel,
  output logic [7:0][1:0]   fill_kind,
  output logic [7:0][29:0]  fill_key,
  output logic [7:0][4:0]   fill_beat,
  output logic [7:0][255:0] fill_data,

  // L2
  output logic             l2_req_valid,
  input  logic             l2_req_ready,
  output logic [63:0]      l2_req_data,
  input  logic             l2_fill_valid,
  input  logic [1:0]       l2_fill_kind,
  input  logic [3:0]       l2_fill_id,
  input  logic [255:0]     l2_fill_data
);

  logic              spine_reset;
  logic              port_reset;

  logic [7:0]        skid_valid;
  logic [7:0]        skid_ready;
  logic [7:0][29:0]  skid_key;

  logic              root_valid;
  logic              root_ready;
  logic [2:0]        root_slice;
  logic [29:0]       root_key;

  logic              request_valid;
  logic              request_ready;
  logic [3:0]        request_id;
  logic [29:0]       request_key;

  logic              fill_arriving;
  logic [3:0]        fill_id;
  logic              fill_take;
  logic              fill_last;
  logic              invalidate;
  logic [2:0]        invalidate_volume;
  logic [15:0]       entry_busy;
  logic [15:0][29:0] entry_key;
  logic [15:0][7:0]  entry_mask;

  // Scan chains are stitched after synthesis.
  assign scan_out = 2'b00;

  // Reset
  tc_reset_pipe #(
    .SLICES (8)
  ) u_reset_pipe (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_rst_n (slice_rst_n),
    .spine_reset (spine_reset),
    .port_reset  (port_reset)
  );

  // Miss skid buffers
  // Each skid stands beside its slice and takes that slice's reset copy, which rises in the
  // same cycle as the spine's own and keeps the reset to miss_ready path short.
  for (genvar k = 0; k < 8; k++) begin : gen_skid
    tc_spine_skid #(
      .WIDTH (30)
    ) u_miss_skid (
      .clk       (clk),
      .in_reset  (!slice_rst_n[k]),
      .scan_en   (scan_en),
      .in_valid  (miss_valid[k]),
      .in_ready  (miss_ready[k]),
      .in_data   (miss_key[k]),
      .out_valid (skid_valid[k]),
      .out_ready (skid_ready[k]),
      .out_data  (skid_key[k])
    );
  end

  // Miss tree
  tc_miss_arbiter #(
    .KEY_BITS (30)
  ) u_miss_arbiter (
    .clk       (clk),
    .in_reset  (spine_reset),
    .scan_en   (scan_en),
    .in_valid  (skid_valid),
    .in_ready  (skid_ready),
    .in_key    (skid_key),
    .out_valid (root_valid),
    .out_ready (root_ready),
    .out_slice (root_slice),
    .out_key   (root_key)
  );

  // Merge table
  tc_merge_table #(
    .ENTRIES  (16),
    .KEY_BITS (30)
  ) u_merge_table (
    .clk               (clk),
    .in_reset          (spine_reset),
    .scan_en           (scan_en),
    .miss_valid        (root_valid),
    .miss_ready        (root_ready),
    .miss_slice        (root_slice),
    .miss_key          (root_key),
    .request_valid     (request_valid),
    .request_ready     (request_ready),
    .request_id        (request_id),
    .request_key       (request_key),
    .fill_arriving     (fill_arriving),
    .fill_id           (fill_id),
    .fill_take         (fill_take),
    .fill_last         (fill_last),
    .invalidate        (invalidate),
    .invalidate_volume (invalidate_volume),
    .entry_busy        (entry_busy),
    .entry_key         (entry_key),
    .entry_mask        (entry_mask)
  );

  // L2 request port
  tc_l2_req_port #(
    .ID_BITS  (4),
    .KEY_BITS (30)
  ) u_l2_req_port (
    .clk           (clk),
    .in_reset      (port_reset),
    .scan_en       (scan_en),
    .request_valid (request_valid),
    .request_ready (request_ready),
    .request_id    (request_id),
    .request_key   (request_key),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_data   (l2_req_data)
  );

  // Fill broadcast
  tc_fill_broadcast #(
    .ENTRIES  (16),
    .KEY_BITS (30)
  ) u_fill_broadcast (
    .clk               (clk),
    .in_reset          (spine_reset),
    .scan_en           (scan_en),
    .l2_fill_valid     (l2_fill_valid),
    .l2_fill_kind      (l2_fill_kind),
    .l2_fill_id        (l2_fill_id),
    .l2_fill_data      (l2_fill_data),
    .entry_busy        (entry_busy),
    .entry_key         (entry_key),
    .entry_mask        (entry_mask),
    .fill_arriving     (fill_arriving),
    .fill_id           (fill_id),
    .fill_take         (fill_take),
    .fill_last         (fill_last),
    .invalidate        (invalidate),
    .invalidate_volume (invalidate_volume),
    .fill_valid        (fill_valid),
    .fill_sel          (fill_sel),
    .fill_kind         (fill_kind),
    .fill_key          (fill_key),
    .fill_beat         (fill_beat),
    .fill_data         (fill_data)
  );

endmodule
