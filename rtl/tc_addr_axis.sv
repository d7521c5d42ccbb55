// Texel pair, weight, range flags and bricks of one axis of one sample
module tc_addr_axis (
  input  logic [19:0]     coordinate,
  input  logic [11:0]     size_m1,
  output logic [1:0][8:0] brick,
  output logic [1:0][1:0] texel,
  output logic            parity,
  output logic            low,
  output logic            high,
  output logic [7:0]      weight
);

  logic [11:0] whole;
  logic        half;
  logic [11:0] base;
  logic [11:1] next;
  logic        past;
  logic [11:0] clamped;
  logic [11:1] first;
  logic [11:1] second;

  // i0 = floor(c - 0.5), and bits 11:1 of i0 + 1
  assign whole = coordinate[19:8];
  assign half = coordinate[7];
  assign base = half ? whole : whole - 12'd1;
  assign next = whole[11:1] + 11'(whole[0] & half);
  assign weight = {~half, coordinate[6:0]};

  // Clamp to edge
  assign low = (whole == 12'd0) & ~half;
  assign high = ~low & (base >= size_m1);
  assign past = ~low & (base > size_m1);
  assign clamped = past ? size_m1 : base;

  // i0 = -1 leaves base at all ones, so bit 0 is right there too
  assign parity = clamped[0];

  // In-range texel of each position
  assign first = low ? 11'd0 : clamped[11:1];
  assign second = high ? clamped[11:1] : next;

  // Order by bank bit
  assign brick[0] = parity ? second[11:3] : first[11:3];
  assign brick[1] = parity ? first[11:3] : second[11:3];
  assign texel[0] = parity ? second[2:1] : first[2:1];
  assign texel[1] = parity ? first[2:1] : second[2:1];

endmodule
