// Configuration packets: per-volume size registers and the invalidate pulse
module tc_config_decode
  import tc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  beat_valid,
  input  logic [1:0]            beat_kind,
  // Bit 7 belongs to no packet field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [43:0]           beat_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [7:0][2:0][11:0] volume_size_m1,

  output logic                  invalidate_valid,
  output logic [2:0]            invalidate_volume
);

  logic       packet;
  logic       size_packet;
  logic       invalidate_packet;
  logic [2:0] volume;
  logic       pulse_clock;

  assign packet = beat_valid & (beat_kind == KIND_CONFIG);
  assign size_packet = packet & (beat_data[3:0] == OP_VOLUME_SIZE);
  assign invalidate_packet = packet & (beat_data[3:0] == OP_INVALIDATE);
  assign volume = beat_data[6:4];

  // Volume sizes, 4096 on every axis after reset
  for (genvar v = 0; v < 8; v++) begin : g_volume
    logic             size_clock;
    logic [2:0][11:0] size_m1;

    tc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((size_packet & (volume == 3'(v))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (size_clock)
    );

    always_ff @(posedge size_clock) begin
      if (!rst_n) begin
        size_m1 <= {3{12'hfff}};
      end else begin
        size_m1 <= {beat_data[43:32], beat_data[31:20], beat_data[19:8]};
      end
    end

    assign volume_size_m1[v] = size_m1;
  end

  // Invalidate pulse
  tc_clock_gate u_pulse_gate (
    .clk         (clk),
    .enable      (invalidate_packet | invalidate_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pulse_clock)
  );

  always_ff @(posedge pulse_clock) begin
    invalidate_valid <= rst_n & invalidate_packet;
    invalidate_volume <= volume;
  end

endmodule
