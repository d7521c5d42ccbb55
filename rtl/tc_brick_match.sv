// Brick key against the sixteen bank positions of a request, one bit per sample and bank
module tc_brick_match
  import tc_pkg::*;
(
  input  logic [KEY_BITS-1:0] key,
  input  sample_addr_t [1:0]  sample,
  output logic [1:0][7:0]     equal
);

  for (genvar s = 0; s < 2; s++) begin : g_sample
    logic       volume_equal;
    logic [1:0] x_equal;
    logic [1:0] y_equal;
    logic [1:0] z_equal;

    assign volume_equal = (key[29:27] == sample[s].volume);

    for (genvar k = 0; k < 2; k++) begin : g_bit
      assign x_equal[k] = (key[8:0] == sample[s].brick_x[k]);
      assign y_equal[k] = (key[17:9] == sample[s].brick_y[k]);
      assign z_equal[k] = (key[26:18] == sample[s].brick_z[k]);
    end

    for (genvar b = 0; b < 8; b++) begin : g_bank
      assign equal[s][b] = volume_equal & x_equal[b % 2] & y_equal[(b / 2) % 2] & z_equal[b / 4];
    end
  end

endmodule
