// Address stage: texel pairs, weights, range flags and bricks of both samples
module tc_addr_unit
  import tc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    in_valid,
  input  logic [141:0]            in_data,
  output logic                    in_ready,

  input  logic [7:0][2:0][11:0]   volume_size_m1,

  output logic                    out_valid,
  output sample_addr_t [1:0]      out_sample,
  input  logic                    out_ready
);

  sample_addr_t [1:0] sample_next;
  logic               load;
  logic               stage_clock;

  for (genvar s = 0; s < 2; s++) begin : g_sample
    logic [SAMPLE_BITS-1:0] request;
    logic [2:0]             volume;
    logic [2:0][11:0]       size_m1;
    logic [2:0][1:0][8:0]   brick;
    logic [2:0][1:0][1:0]   texel;
    logic [2:0]             parity;
    logic [2:0]             low;
    logic [2:0]             high;
    logic [2:0][7:0]        weight;

    assign request = in_data[SAMPLE_BITS * s +: SAMPLE_BITS];
    assign volume = request[70:68];
    assign size_m1 = volume_size_m1[volume];

    // Axis 0 is x from u, 1 is y from v, 2 is z from w
    for (genvar a = 0; a < 3; a++) begin : g_axis
      tc_addr_axis u_axis (
        .coordinate (request[20 * a +: 20]),
        .size_m1    (size_m1[a]),
        .brick      (brick[a]),
        .texel      (texel[a]),
        .parity     (parity[a]),
        .low        (low[a]),
        .high       (high[a]),
        .weight     (weight[a])
      );
    end

    assign sample_next[s].volume = volume;
    assign sample_next[s].brick_z = brick[2];
    assign sample_next[s].brick_y = brick[1];
    assign sample_next[s].brick_x = brick[0];
    assign sample_next[s].texel_z = texel[2];
    assign sample_next[s].texel_y = texel[1];
    assign sample_next[s].texel_x = texel[0];
    assign sample_next[s].parity = parity;
    assign sample_next[s].range = {high[2], low[2], high[1], low[1], high[0], low[0]};
    assign sample_next[s].weight_z = weight[2];
    assign sample_next[s].weight_y = weight[1];
    assign sample_next[s].weight_x = weight[0];
    assign sample_next[s].tag = request[67:60];
  end

  // Stage register
  assign in_ready = ~out_valid | out_ready;
  assign load = in_ready & (in_valid | out_valid);

  tc_clock_gate u_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    out_valid <= rst_n & in_valid;
    out_sample <= sample_next;
  end

endmodule
