// L2 request port: {30'b0, id, key} and the valid leave from registers, with a spare entry behind them
module tc_l2_req_port #(
  parameter int ID_BITS = 4,
  parameter int KEY_BITS = 30
) (
  input  logic                clk,
  input  logic                in_reset,
  input  logic                scan_en,
  input  logic                request_valid,
  output logic                request_ready,
  input  logic [ID_BITS-1:0]  request_id,
  input  logic [KEY_BITS-1:0] request_key,
  output logic                l2_req_valid,
  input  logic                l2_req_ready,
  output logic [63:0]         l2_req_data
);

  logic [ID_BITS+KEY_BITS-1:0] held_data;

  tc_spine_skid #(
    .WIDTH (ID_BITS + KEY_BITS)
  ) u_skid (
    .clk       (clk),
    .in_reset  (in_reset),
    .scan_en   (scan_en),
    .in_valid  (request_valid),
    .in_ready  (request_ready),
    .in_data   ({request_id, request_key}),
    .out_valid (l2_req_valid),
    .out_ready (l2_req_ready),
    .out_data  (held_data)
  );

  assign l2_req_data = {{(64 - ID_BITS - KEY_BITS){1'b0}}, held_data};

endmodule
