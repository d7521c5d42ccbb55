// Checkers bound into the low-power version's new clock gates by make lp-sim

// A gated clock rises in exactly the cycles whose edge of clk found the cause
// high. The cause is sampled at the rising edge, before the edge's own
// updates, and the gated edges are counted up to the falling edge.
module tc_gated_edge_check #(
  parameter int GATES = 1
) (
  input  logic             clk,
  input  logic [GATES-1:0] cause,
  input  logic [GATES-1:0] gated_clk
);

  int unsigned edges [GATES];
  logic [GATES-1:0] expected;

  initial begin
    for (int g = 0; g < GATES; g++) begin
      edges[g] = 0;
    end
    expected = '0;
  end

  for (genvar g = 0; g < GATES; g++) begin : g_gate
    always @(posedge gated_clk[g]) begin
      edges[g]++;
    end
  end

  always @(posedge clk) begin
    expected = cause;
  end

  always @(negedge clk) begin
    for (int g = 0; g < GATES; g++) begin
      if (edges[g] != (expected[g] ? 1 : 0))
        $error("gate %0d: gated clock rose %0d times in a cycle whose cause was %0b", g, edges[g], expected[g]);
      edges[g] = 0;
    end
  end

endmodule

// The SRAM's clock rises exactly at the edges at which the macro is enabled
bind tc_bank tc_gated_edge_check u_sram_edge_check (
  .clk, .cause (sram_enable), .gated_clk (sram_clock));

// Each bank's write data registers load exactly with a fill beat for the bank
bind tc_fill_write tc_gated_edge_check #(.GATES (8)) u_data_edge_check (
  .clk, .cause ({8{fill_write_valid}} & write_bank), .gated_clk (data_clock));
