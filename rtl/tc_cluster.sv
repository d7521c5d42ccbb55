// Honeyberry-TC cluster: eight slices in a row and the spine along their south edge
module tc_cluster (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [7:0]    req_valid,
  output logic [7:0]    req_ready,
  input  logic [1135:0] req_data,
  output logic [15:0]   ret_valid,
  output logic [2559:0] ret_data,
  input  logic [7:0]    ret_credit,
  output logic          l2_req_valid,
  input  logic          l2_req_ready,
  output logic [63:0]   l2_req_data,
  input  logic          l2_fill_valid,
  input  logic [1:0]    l2_fill_kind,
  input  logic [3:0]    l2_fill_id,
  input  logic [255:0]  l2_fill_data,
  input  logic          scan_en,
  input  logic [49:0]   scan_in,
  output logic [49:0]   scan_out
);

  logic [7:0]        slice_rst_n;
  logic [7:0]        miss_valid;
  logic [7:0]        miss_ready;
  logic [7:0][29:0]  miss_key;
  logic [7:0]        fill_valid;
  logic [7:0]        fill_sel;
  logic [7:0][1:0]   fill_kind;
  logic [7:0][29:0]  fill_key;
  logic [7:0][4:0]   fill_beat;
  logic [7:0][255:0] fill_data;

  // Spine
  tc_spine u_spine (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[49:48]),
    .scan_out      (scan_out[49:48]),
    .slice_rst_n   (slice_rst_n),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_key      (miss_key),
    .fill_valid    (fill_valid),
    .fill_sel      (fill_sel),
    .fill_kind     (fill_kind),
    .fill_key      (fill_key),
    .fill_beat     (fill_beat),
    .fill_data     (fill_data),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_data   (l2_req_data),
    .l2_fill_valid (l2_fill_valid),
    .l2_fill_kind  (l2_fill_kind),
    .l2_fill_id    (l2_fill_id),
    .l2_fill_data  (l2_fill_data)
  );

  // Slice 0
  tc_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .req_valid  (req_valid[0]),
    .req_ready  (req_ready[0]),
    .req_data   (req_data[141:0]),
    .ret_valid  (ret_valid[1:0]),
    .ret_data   (ret_data[319:0]),
    .ret_credit (ret_credit[0]),
    .miss_valid (miss_valid[0]),
    .miss_ready (miss_ready[0]),
    .miss_key   (miss_key[0]),
    .fill_valid (fill_valid[0]),
    .fill_sel   (fill_sel[0]),
    .fill_kind  (fill_kind[0]),
    .fill_key   (fill_key[0]),
    .fill_beat  (fill_beat[0]),
    .fill_data  (fill_data[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:0]),
    .scan_out   (scan_out[5:0])
  );

  // Slice 1
  tc_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .req_valid  (req_valid[1]),
    .req_ready  (req_ready[1]),
    .req_data   (req_data[283:142]),
    .ret_valid  (ret_valid[3:2]),
    .ret_data   (ret_data[639:320]),
    .ret_credit (ret_credit[1]),
    .miss_valid (miss_valid[1]),
    .miss_ready (miss_ready[1]),
    .miss_key   (miss_key[1]),
    .fill_valid (fill_valid[1]),
    .fill_sel   (fill_sel[1]),
    .fill_kind  (fill_kind[1]),
    .fill_key   (fill_key[1]),
    .fill_beat  (fill_beat[1]),
    .fill_data  (fill_data[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:6]),
    .scan_out   (scan_out[11:6])
  );

  // Slice 2
  tc_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .req_valid  (req_valid[2]),
    .req_ready  (req_ready[2]),
    .req_data   (req_data[425:284]),
    .ret_valid  (ret_valid[5:4]),
    .ret_data   (ret_data[959:640]),
    .ret_credit (ret_credit[2]),
    .miss_valid (miss_valid[2]),
    .miss_ready (miss_ready[2]),
    .miss_key   (miss_key[2]),
    .fill_valid (fill_valid[2]),
    .fill_sel   (fill_sel[2]),
    .fill_kind  (fill_kind[2]),
    .fill_key   (fill_key[2]),
    .fill_beat  (fill_beat[2]),
    .fill_data  (fill_data[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[17:12]),
    .scan_out   (scan_out[17:12])
  );

  // Slice 3
  tc_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .req_valid  (req_valid[3]),
    .req_ready  (req_ready[3]),
    .req_data   (req_data[567:426]),
    .ret_valid  (ret_valid[7:6]),
    .ret_data   (ret_data[1279:960]),
    .ret_credit (ret_credit[3]),
    .miss_valid (miss_valid[3]),
    .miss_ready (miss_ready[3]),
    .miss_key   (miss_key[3]),
    .fill_valid (fill_valid[3]),
    .fill_sel   (fill_sel[3]),
    .fill_kind  (fill_kind[3]),
    .fill_key   (fill_key[3]),
    .fill_beat  (fill_beat[3]),
    .fill_data  (fill_data[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:18]),
    .scan_out   (scan_out[23:18])
  );

  // Slice 4
  tc_slice u_slice4 (
    .clk        (clk),
    .rst_n      (slice_rst_n[4]),
    .req_valid  (req_valid[4]),
    .req_ready  (req_ready[4]),
    .req_data   (req_data[709:568]),
    .ret_valid  (ret_valid[9:8]),
    .ret_data   (ret_data[1599:1280]),
    .ret_credit (ret_credit[4]),
    .miss_valid (miss_valid[4]),
    .miss_ready (miss_ready[4]),
    .miss_key   (miss_key[4]),
    .fill_valid (fill_valid[4]),
    .fill_sel   (fill_sel[4]),
    .fill_kind  (fill_kind[4]),
    .fill_key   (fill_key[4]),
    .fill_beat  (fill_beat[4]),
    .fill_data  (fill_data[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[29:24]),
    .scan_out   (scan_out[29:24])
  );

  // Slice 5
  tc_slice u_slice5 (
    .clk        (clk),
    .rst_n      (slice_rst_n[5]),
    .req_valid  (req_valid[5]),
    .req_ready  (req_ready[5]),
    .req_data   (req_data[851:710]),
    .ret_valid  (ret_valid[11:10]),
    .ret_data   (ret_data[1919:1600]),
    .ret_credit (ret_credit[5]),
    .miss_valid (miss_valid[5]),
    .miss_ready (miss_ready[5]),
    .miss_key   (miss_key[5]),
    .fill_valid (fill_valid[5]),
    .fill_sel   (fill_sel[5]),
    .fill_kind  (fill_kind[5]),
    .fill_key   (fill_key[5]),
    .fill_beat  (fill_beat[5]),
    .fill_data  (fill_data[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[35:30]),
    .scan_out   (scan_out[35:30])
  );

  // Slice 6
  tc_slice u_slice6 (
    .clk        (clk),
    .rst_n      (slice_rst_n[6]),
    .req_valid  (req_valid[6]),
    .req_ready  (req_ready[6]),
    .req_data   (req_data[993:852]),
    .ret_valid  (ret_valid[13:12]),
    .ret_data   (ret_data[2239:1920]),
    .ret_credit (ret_credit[6]),
    .miss_valid (miss_valid[6]),
    .miss_ready (miss_ready[6]),
    .miss_key   (miss_key[6]),
    .fill_valid (fill_valid[6]),
    .fill_sel   (fill_sel[6]),
    .fill_kind  (fill_kind[6]),
    .fill_key   (fill_key[6]),
    .fill_beat  (fill_beat[6]),
    .fill_data  (fill_data[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[41:36]),
    .scan_out   (scan_out[41:36])
  );

  // Slice 7
  tc_slice u_slice7 (
    .clk        (clk),
    .rst_n      (slice_rst_n[7]),
    .req_valid  (req_valid[7]),
    .req_ready  (req_ready[7]),
    .req_data   (req_data[1135:994]),
    .ret_valid  (ret_valid[15:14]),
    .ret_data   (ret_data[2559:2240]),
    .ret_credit (ret_credit[7]),
    .miss_valid (miss_valid[7]),
    .miss_ready (miss_ready[7]),
    .miss_key   (miss_key[7]),
    .fill_valid (fill_valid[7]),
    .fill_sel   (fill_sel[7]),
    .fill_kind  (fill_kind[7]),
    .fill_key   (fill_key[7]),
    .fill_beat  (fill_beat[7]),
    .fill_data  (fill_data[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[47:42]),
    .scan_out   (scan_out[47:42])
  );

endmodule
