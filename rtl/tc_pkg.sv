// Shared widths and the decoupling FIFO's entry format
package tc_pkg;

  localparam int SLOTS = 16;
  localparam int BANKS = 8;
  localparam int KEY_BITS = 30;
  localparam int SAMPLE_BITS = 71;
  localparam int FOOTPRINT_BITS = 160;

  // Fill bus kinds
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_UNIFORM = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;

  // Configuration opcodes in fill_data[3:0]
  localparam logic [3:0] OP_VOLUME_SIZE = 4'h1;
  localparam logic [3:0] OP_INVALIDATE = 4'h2;

  // One bank's read of one sample: the texel of footprint position (bank ^ parity)
  typedef struct packed {
    logic       enable;     // position in range
    logic [3:0] slot;
    logic [3:0] word;       // {z[2:1], y[2:1]} inside the brick
    logic [1:0] lane;       // x[2:1]
  } bank_read_t;

  typedef struct packed {
    bank_read_t [BANKS-1:0] bank;
    logic [2:0]  parity;    // {z0[0], y0[0], x0[0]} of the base texel i0
    logic [5:0]  range;     // {high_z, low_z, high_y, low_y, high_x, low_x}
    logic [7:0]  weight_z;
    logic [7:0]  weight_y;
    logic [7:0]  weight_x;
    logic [7:0]  tag;
  } sample_read_t;

  typedef struct packed {
    sample_read_t [1:0] sample;
    logic [SLOTS-1:0]  slot_mask;  // slots referenced by the request
  } fifo_entry_t;

  // One issued beat on its way from the scheduler to the crossbar
  typedef struct packed {
    logic [BANKS-1:0]      uniform;   // bank's brick is uniform
    logic [BANKS-1:0][3:0] slot;
    logic [2:0]            parity;
    logic [5:0]            range;
    logic [7:0]            weight_z;
    logic [7:0]            weight_y;
    logic [7:0]            weight_x;
    logic [7:0]            tag;
  } beat_sample_t;

  typedef struct packed {
    beat_sample_t [1:0] sample;
    logic [SLOTS-1:0]   slot_mask;
  } beat_t;

  // Address stage result of one sample. Brick and texel fields are indexed by
  // the bank bit of that axis, not by footprint position, so the compare and
  // the FIFO entry need no parity permutation.
  typedef struct packed {
    logic [2:0]      volume;
    logic [1:0][8:0] brick_z;
    logic [1:0][8:0] brick_y;
    logic [1:0][8:0] brick_x;
    logic [1:0][1:0] texel_z;   // z[2:1]
    logic [1:0][1:0] texel_y;   // y[2:1]
    logic [1:0][1:0] texel_x;   // x[2:1]
    logic [2:0]      parity;
    logic [5:0]      range;
    logic [7:0]      weight_z;
    logic [7:0]      weight_y;
    logic [7:0]      weight_x;
    logic [7:0]      tag;
  } sample_addr_t;

endpackage
