// One texel bank: its SRAM and the bank register beside it. The macro's output is valid for
// one cycle after a read only, so the bank register loads in those cycles alone and holds
// the texel that each footprint selects from the word.
module tc_bank (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 sram_enable,
  input  logic                 sram_write,
  input  logic [7:0]           sram_address,
  input  logic [63:0]          sram_write_data,
  input  logic [1:0][1:0]      lane,

  output logic [1:0][15:0]     texel
);

  logic                 reading;
  logic                 read_cycle;
  logic [1:0][1:0]      read_lane;
  logic [63:0]          read_data;
  logic                 lane_clock;
  logic                 texel_clock;

  assign reading = sram_enable & ~sram_write;

  tc_sram u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (read_data)
  );

  // Read cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_cycle <= 1'b0;
    end else begin
      read_cycle <= reading;
    end
  end

  tc_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (reading | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    read_lane <= lane;
  end

  // Bank register
  tc_clock_gate u_texel_gate (
    .clk         (clk),
    .enable      (read_cycle | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (texel_clock)
  );

  always_ff @(posedge texel_clock) begin
    for (int k = 0; k < 2; k++) begin
      texel[k] <= read_data[16 * read_lane[k] +: 16];
    end
  end

endmodule
