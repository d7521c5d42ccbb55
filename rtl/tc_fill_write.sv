// Fill beat to bank writes. A beat carries texels 16b to 16b+15 of the brick, which fill one
// word in each of the four banks whose z parity matches beat bit 2. The write data registers
// feed the macros one edge after the beat, and the done pulse follows the edge at which the
// last beat is written, so a slot is never read ahead of its last write.
module tc_fill_write
  import tc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   fill_write_valid,
  input  logic [3:0]             fill_write_slot,
  input  logic [4:0]             fill_write_beat,
  input  logic [255:0]           fill_write_data,

  output logic [BANKS-1:0]       write_bank,
  output logic [7:0]             write_address,
  output logic [BANKS-1:0][63:0] write_data,

  output logic                   fill_write_done,
  output logic [3:0]             fill_write_done_slot
);

  logic       last_beat;
  logic       last_written;
  logic       slot_clock;

  // Banks and word of the beat
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam logic [2:0] BANK = 3'(b);

    assign write_bank[b] = (BANK[2] == fill_write_beat[2]);
  end
  assign write_address = {fill_write_slot, fill_write_beat[4:3], fill_write_beat[1:0]};

  // Write data, plain registers because they stand beside the macros
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int lane = 0; lane < 4; lane++) begin
        write_data[b][16 * lane +: 16] <= fill_write_data[16 * (8 * b[1] + 2 * lane + b[0]) +: 16];
      end
    end
  end

  // Done after the last write edge
  assign last_beat = fill_write_valid & (fill_write_beat == 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_written <= 1'b0;
      fill_write_done <= 1'b0;
    end else begin
      last_written <= last_beat;
      fill_write_done <= last_written;
    end
  end

  // The slot stays put for the done pulse because the next last beat is 32 beats away
  tc_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (last_beat | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    fill_write_done_slot <= fill_write_slot;
  end

endmodule
