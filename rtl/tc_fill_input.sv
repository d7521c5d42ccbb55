// Fill bus input register; keeps configuration packets and the beats selected for this slice
module tc_fill_input
  import tc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                fill_valid,
  input  logic                fill_sel,
  input  logic [1:0]          fill_kind,
  input  logic [KEY_BITS-1:0] fill_key,
  input  logic [4:0]          fill_beat,
  input  logic [255:0]        fill_data,

  output logic                beat_valid,
  output logic [1:0]          beat_kind,
  output logic [KEY_BITS-1:0] beat_key,
  output logic [4:0]          beat_index,
  output logic [255:0]        beat_data
);

  logic take;
  logic beat_clock;

  // Configuration packets ignore fill_sel
  assign take = fill_valid & ((fill_kind == KIND_CONFIG) | (fill_sel & ((fill_kind == KIND_DATA) | (fill_kind == KIND_UNIFORM))));

  tc_clock_gate u_gate (
    .clk         (clk),
    .enable      (take | beat_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_valid <= rst_n & take;
    beat_kind <= fill_kind;
    beat_key <= fill_key;
    beat_index <= fill_beat;
    beat_data <= fill_data;
  end

endmodule
