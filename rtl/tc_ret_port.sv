// Return port registers and the credit input register
module tc_ret_port
  import tc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [1:0]                      footprint_valid,
  input  logic [1:0][FOOTPRINT_BITS-1:0]  footprint,
  output logic                            credit_return,

  output logic [1:0]                      ret_valid,
  output logic [2*FOOTPRINT_BITS-1:0]     ret_data,
  input  logic                            ret_credit
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= '0;
      credit_return <= 1'b0;
    end else begin
      ret_valid <= footprint_valid;
      credit_return <= ret_credit;
    end
  end

  // A lane that carries no footprint keeps its old data
  for (genvar k = 0; k < 2; k++) begin : g_lane
    logic                      lane_clock;
    logic [FOOTPRINT_BITS-1:0] lane_data;

    tc_clock_gate u_gate (
      .clk         (clk),
      .enable      (footprint_valid[k] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      lane_data <= footprint[k];
    end

    assign ret_data[FOOTPRINT_BITS * k +: FOOTPRINT_BITS] = lane_data;
  end

endmodule
