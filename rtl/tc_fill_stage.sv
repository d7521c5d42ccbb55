// One register stage of the westbound fill bus
module tc_fill_stage #(
  parameter int SELECT_BITS = 8,
  parameter int KEY_BITS = 30
) (
  input  logic                   clk,
  input  logic                   in_reset,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [1:0]             in_kind,
  input  logic [KEY_BITS-1:0]    in_key,
  input  logic [4:0]             in_beat,
  input  logic [255:0]           in_data,
  input  logic [SELECT_BITS-1:0] in_select,
  output logic                   out_valid,
  output logic [1:0]             out_kind,
  output logic [KEY_BITS-1:0]    out_key,
  output logic [4:0]             out_beat,
  output logic [255:0]           out_data,
  output logic [SELECT_BITS-1:0] out_select
);

  logic payload_clk;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Payload, qualified by out_valid
  tc_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (in_valid || in_reset),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    out_kind <= in_kind;
    out_key <= in_key;
    out_beat <= in_beat;
    out_data <= in_data;
    out_select <= in_select;
  end

endmodule
