// Miss output register toward the spine
module tc_miss_port
  import tc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                send,
  input  logic [KEY_BITS-1:0] send_key,
  output logic                busy,

  output logic                miss_valid,
  input  logic                miss_ready,
  output logic [KEY_BITS-1:0] miss_key
);

  logic held;
  logic port_clock;

  // The directory sends only while the register is empty, one miss per two cycles at most
  assign busy = held;
  assign miss_valid = held & rst_n;

  tc_clock_gate u_gate (
    .clk         (clk),
    .enable      (send | (held & miss_ready) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    held <= rst_n & send;
    miss_key <= send_key;
  end

endmodule
