// Two-entry skid buffer with registered ready and registered output
module tc_spine_skid #(
  parameter int WIDTH = 30
) (
  input  logic             clk,
  input  logic             in_reset,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             out_valid_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic [WIDTH-1:0] spare_data_q;
  logic             push;
  logic             out_open;
  logic             out_load;
  logic             spare_load;
  logic             out_clk;
  logic             spare_clk;

  // Handshake
  assign in_ready = !spare_valid_q && !in_reset;
  assign push = in_valid && in_ready;
  assign out_open = !out_valid_q || out_ready;
  assign out_load = out_open && (spare_valid_q || push);
  assign spare_load = push && !out_open;

  // Occupancy
  always_ff @(posedge clk) begin
    if (in_reset) begin
      out_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      if (out_open) begin
        out_valid_q <= spare_valid_q || push;
      end
      spare_valid_q <= !out_open && (spare_valid_q || push);
    end
  end

  // Output register
  tc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load || in_reset),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (spare_valid_q) begin
      out_data_q <= spare_data_q;
    end else begin
      out_data_q <= in_data;
    end
  end

  // Spare register
  tc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load || in_reset),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data_q <= in_data;
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
