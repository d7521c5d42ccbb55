// Cluster reset registers with their copies for the slices, the spine and the L2 request port
module tc_reset_pipe #(
  parameter int SLICES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              spine_reset,
  output logic              port_reset
);

  logic              first_q;
  logic              second_q;
  logic [SLICES-1:0] slice_rst_n_q;
  logic              spine_reset_q;
  logic              port_reset_q;

  always_ff @(posedge clk) begin
    first_q <= rst_n;
    second_q <= first_q;
  end

  // Each copy stands next to its own slice, so synthesis must keep all of them.
  always_ff @(posedge clk) begin
    slice_rst_n_q <= {SLICES{second_q}};
    spine_reset_q <= !second_q;
  end

  // The L2 request port enters reset one cycle ahead of the rest of the spine, so that
  // l2_req_valid is low in every cycle of spine reset while it still comes straight from
  // a register.
  always_ff @(posedge clk) begin
    port_reset_q <= !first_q;
  end

  assign slice_rst_n = slice_rst_n_q;
  assign spine_reset = spine_reset_q;
  assign port_reset = port_reset_q;

endmodule
