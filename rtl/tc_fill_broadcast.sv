// Fill side of the spine. Every l2_fill beat is registered first, and brick beats whose ID
// is not busy in the merge table are dropped there, as is every beat while the spine is in
// reset. A kept beat picks up its entry's key and slice mask and the beat number, and runs
// west with a register stage every second slice (slices 7 and 6 read the first stage, 1 and
// 0 the fourth). Configuration packets go to every slice.
module tc_fill_broadcast #(
  parameter int ENTRIES = 16,
  parameter int KEY_BITS = 30
) (
  input  logic                             clk,
  input  logic                             in_reset,
  input  logic                             scan_en,

  // L2 fill port
  input  logic                             l2_fill_valid,
  input  logic [1:0]                       l2_fill_kind,
  input  logic [$clog2(ENTRIES)-1:0]       l2_fill_id,
  input  logic [255:0]                     l2_fill_data,

  // Merge table
  input  logic [ENTRIES-1:0]               entry_busy,
  input  logic [ENTRIES-1:0][KEY_BITS-1:0] entry_key,
  input  logic [ENTRIES-1:0][7:0]          entry_mask,
  output logic                             fill_arriving,
  output logic [$clog2(ENTRIES)-1:0]       fill_id,
  output logic                             fill_take,
  output logic                             fill_last,
  output logic                             invalidate,
  output logic [2:0]                       invalidate_volume,

  // Slices
  output logic [7:0]                       fill_valid,
  output logic [7:0]                       fill_sel,
  output logic [7:0][1:0]                  fill_kind,
  output logic [7:0][KEY_BITS-1:0]         fill_key,
  output logic [7:0][4:0]                  fill_beat,
  output logic [7:0][255:0]                fill_data
);

  import tc_pkg::KIND_DATA;
  import tc_pkg::KIND_UNIFORM;
  import tc_pkg::KIND_CONFIG;
  import tc_pkg::OP_INVALIDATE;

  localparam int ID_BITS = $clog2(ENTRIES);

  logic               input_valid_q;
  logic [1:0]         input_kind_q;
  logic [ID_BITS-1:0] input_id_q;
  logic [255:0]       input_data_q;
  logic               input_clk;
  logic [4:0]         beat_q;

  logic               brick;
  logic               packet;
  logic               send;
  logic [7:0]         send_select;

  // Input register
  always_ff @(posedge clk) begin
    if (in_reset) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= l2_fill_valid;
    end
  end

  tc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (l2_fill_valid || in_reset),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_kind_q <= l2_fill_kind;
    input_id_q <= l2_fill_id;
    input_data_q <= l2_fill_data;
  end

  // Classify and look up
  assign brick = input_valid_q && (input_kind_q == KIND_DATA || input_kind_q == KIND_UNIFORM);
  assign packet = input_valid_q && input_kind_q == KIND_CONFIG;

  assign fill_arriving = brick;
  assign fill_id = input_id_q;
  assign fill_take = brick && entry_busy[input_id_q];
  assign fill_last = input_kind_q == KIND_UNIFORM || beat_q == 5'd31;
  assign invalidate = packet && input_data_q[3:0] == OP_INVALIDATE;
  assign invalidate_volume = input_data_q[6:4];

  assign send = fill_take || packet;
  assign send_select = packet ? 8'hff : entry_mask[input_id_q];

  // Beat counter
  // Data fills are never interleaved, so one counter serves every entry. It rests at zero
  // between fills, which is the beat number of uniform beats and packets.
  always_ff @(posedge clk) begin
    if (in_reset) begin
      beat_q <= 5'd0;
    end else if (fill_take && input_kind_q == KIND_DATA) begin
      beat_q <= beat_q + 5'd1;
    end
  end

  // Westbound stages
  logic [3:0]                stage_valid;
  logic [3:0][1:0]           stage_kind;
  logic [3:0][KEY_BITS-1:0]  stage_key;
  logic [3:0][4:0]           stage_beat;
  logic [3:0][255:0]         stage_data;
  logic [7:0]                stage0_select;
  logic [5:0]                stage1_select;
  logic [3:0]                stage2_select;
  logic [1:0]                stage3_select;

  tc_fill_stage #(
    .SELECT_BITS (8),
    .KEY_BITS    (KEY_BITS)
  ) u_stage0 (
    .clk        (clk),
    .in_reset   (in_reset),
    .scan_en    (scan_en),
    .in_valid   (send),
    .in_kind    (input_kind_q),
    .in_key     (entry_key[input_id_q]),
    .in_beat    (beat_q),
    .in_data    (input_data_q),
    .in_select  (send_select),
    .out_valid  (stage_valid[0]),
    .out_kind   (stage_kind[0]),
    .out_key    (stage_key[0]),
    .out_beat   (stage_beat[0]),
    .out_data   (stage_data[0]),
    .out_select (stage0_select)
  );

  tc_fill_stage #(
    .SELECT_BITS (6),
    .KEY_BITS    (KEY_BITS)
  ) u_stage1 (
    .clk        (clk),
    .in_reset   (in_reset),
    .scan_en    (scan_en),
    .in_valid   (stage_valid[0]),
    .in_kind    (stage_kind[0]),
    .in_key     (stage_key[0]),
    .in_beat    (stage_beat[0]),
    .in_data    (stage_data[0]),
    .in_select  (stage0_select[5:0]),
    .out_valid  (stage_valid[1]),
    .out_kind   (stage_kind[1]),
    .out_key    (stage_key[1]),
    .out_beat   (stage_beat[1]),
    .out_data   (stage_data[1]),
    .out_select (stage1_select)
  );

  tc_fill_stage #(
    .SELECT_BITS (4),
    .KEY_BITS    (KEY_BITS)
  ) u_stage2 (
    .clk        (clk),
    .in_reset   (in_reset),
    .scan_en    (scan_en),
    .in_valid   (stage_valid[1]),
    .in_kind    (stage_kind[1]),
    .in_key     (stage_key[1]),
    .in_beat    (stage_beat[1]),
    .in_data    (stage_data[1]),
    .in_select  (stage1_select[3:0]),
    .out_valid  (stage_valid[2]),
    .out_kind   (stage_kind[2]),
    .out_key    (stage_key[2]),
    .out_beat   (stage_beat[2]),
    .out_data   (stage_data[2]),
    .out_select (stage2_select)
  );

  tc_fill_stage #(
    .SELECT_BITS (2),
    .KEY_BITS    (KEY_BITS)
  ) u_stage3 (
    .clk        (clk),
    .in_reset   (in_reset),
    .scan_en    (scan_en),
    .in_valid   (stage_valid[2]),
    .in_kind    (stage_kind[2]),
    .in_key     (stage_key[2]),
    .in_beat    (stage_beat[2]),
    .in_data    (stage_data[2]),
    .in_select  (stage2_select[1:0]),
    .out_valid  (stage_valid[3]),
    .out_kind   (stage_kind[3]),
    .out_key    (stage_key[3]),
    .out_beat   (stage_beat[3]),
    .out_data   (stage_data[3]),
    .out_select (stage3_select)
  );

  // Slice outputs
  assign fill_sel = {stage0_select[7:6], stage1_select[5:4], stage2_select[3:2], stage3_select};

  for (genvar k = 0; k < 8; k++) begin : gen_slice
    assign fill_valid[k] = stage_valid[3 - k / 2];
    assign fill_kind[k] = stage_kind[3 - k / 2];
    assign fill_key[k] = stage_key[3 - k / 2];
    assign fill_beat[k] = stage_beat[3 - k / 2];
    assign fill_data[k] = stage_data[3 - k / 2];
  end

endmodule
