// Crossbar stage. The beat description follows the SRAM read through two registers. At the
// bank registers' output a bank whose brick is uniform takes the slot's stored value, and each
// footprint position then takes bank (position XOR parity), or its in-range neighbour's bank
// when the position lies outside the volume, picked one axis at a time. The request's
// references are released with its last beat, so a slot's data and uniform value stay put
// until the crossbar has them.
module tc_crossbar
  import tc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [1:0]                      beat_valid,
  input  beat_t                           beat,
  input  logic [BANKS-1:0][1:0][15:0]     bank_texel,
  input  logic [SLOTS-1:0][15:0]          slot_value,

  output logic [1:0]                      footprint_valid,
  output logic [1:0][FOOTPRINT_BITS-1:0]  footprint,
  output logic                            release_valid,
  output logic [SLOTS-1:0]                release_mask
);

  logic [1:0]  read_valid;
  logic [1:0]  bank_valid;
  beat_t       read_beat;
  beat_t       bank_beat;
  logic        read_clock;
  logic        bank_clock;
  logic        release_clock;

  // Description beside the SRAM read and the bank register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
      bank_valid <= '0;
      release_valid <= 1'b0;
    end else begin
      read_valid <= beat_valid;
      bank_valid <= read_valid;
      release_valid <= bank_valid[1];
    end
  end

  tc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((|beat_valid) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_beat <= beat;
  end

  tc_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      ((|read_valid) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bank_clock)
  );

  always_ff @(posedge bank_clock) begin
    bank_beat <= read_beat;
  end

  // Footprints
  for (genvar k = 0; k < 2; k++) begin : g_lane
    beat_sample_t                sample;
    logic [BANKS-1:0][15:0]      bank_value;
    logic [2:0][1:0]             select;
    logic [1:0][3:0][15:0]       by_x;
    logic [1:0][1:0][1:0][15:0]  by_y;
    logic [7:0][15:0]            texel;
    logic                        footprint_clock;
    logic [FOOTPRINT_BITS-1:0]   footprint_lane;

    assign sample = bank_beat.sample[k];

    // Uniform substitution. The and-or form of the slot lookup maps to fewer cells than a mux
    // tree, which matters at sixteen lookups of sixteen bits.
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic [15:0] uniform_value;

      always_comb begin
        uniform_value = '0;
        for (int s = 0; s < SLOTS; s++) begin
          uniform_value = uniform_value | (slot_value[s] & {16{sample.slot[b] == 4'(s)}});
        end
      end

      assign bank_value[b] = sample.uniform[b] ? uniform_value : bank_texel[b][k];
    end

    // Bank bit per axis and offset. A position outside the volume takes its in-range
    // neighbour's bank, so the range substitution costs no extra mux level.
    for (genvar a = 0; a < 3; a++) begin : g_select
      assign select[a][0] = sample.range[2 * a] ^ sample.parity[a];
      assign select[a][1] = ~sample.range[2 * a + 1] ^ sample.parity[a];
    end

    // Permutation, x then y then z
    for (genvar dx = 0; dx < 2; dx++) begin : g_x
      for (genvar i = 0; i < 4; i++) begin : g_pair
        assign by_x[dx][i] = select[0][dx] ? bank_value[2 * i + 1] : bank_value[2 * i];
      end
      for (genvar dy = 0; dy < 2; dy++) begin : g_y
        for (genvar bz = 0; bz < 2; bz++) begin : g_pair
          assign by_y[dx][dy][bz] = select[1][dy] ? by_x[dx][2 * bz + 1] : by_x[dx][2 * bz];
        end
        for (genvar dz = 0; dz < 2; dz++) begin : g_z
          assign texel[4 * dz + 2 * dy + dx] = select[2][dz] ? by_y[dx][dy][1] : by_y[dx][dy][0];
        end
      end
    end

    tc_clock_gate u_footprint_gate (
      .clk         (clk),
      .enable      (bank_valid[k] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (footprint_clock)
    );

    always_ff @(posedge footprint_clock) begin
      footprint_lane <= {sample.tag, sample.weight_z, sample.weight_y, sample.weight_x, texel};
    end

    assign footprint[k] = footprint_lane;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      footprint_valid <= '0;
    end else begin
      footprint_valid <= bank_valid;
    end
  end

  // Reference release with the last beat
  tc_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (bank_valid[1] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (release_clock)
  );

  always_ff @(posedge release_clock) begin
    release_mask <= bank_beat.slot_mask;
  end

endmodule
