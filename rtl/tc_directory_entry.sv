// One directory entry: key, state, fill progress, uniform value and reference count of a slot.
// The state is invalid, pending (allocated, data not yet complete), valid, or stale. A stale
// entry no longer matches lookups but keeps serving its references and the request that holds
// it, still sends its miss and takes its fill, and falls back to invalid once nothing refers
// to it or holds it and no fill is owed.
module tc_directory_entry
  import tc_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Lookup
  input  sample_addr_t [1:0]  lookup_sample,
  output logic [1:0][7:0]     lookup_match,

  // Held by the request waiting in the directory's result stage
  input  logic                hold,

  // Allocation and references
  input  logic                allocate,
  input  logic [KEY_BITS-1:0] allocate_key,
  input  logic                take_reference,
  input  logic                release_reference,
  output logic                free,
  output logic                evictable,

  // Invalidation
  input  logic                invalidate_valid,
  input  logic [2:0]          invalidate_volume,

  // Miss
  input  logic                miss_candidate,
  input  logic                miss_send,
  input  logic [KEY_BITS-1:0] candidate_key,
  output logic                miss_needed,
  output logic                candidate_blocks,
  output logic [KEY_BITS-1:0] key,

  // Fills
  input  logic                beat_uniform,
  input  logic [KEY_BITS-1:0] beat_key,
  input  logic [15:0]         beat_value,
  output logic                fill_hit,
  input  logic                fill_done,

  // Slot state
  output logic                data_ready,
  output logic                uniform,
  output logic [15:0]         value
);

  // Bit 1 alone tells a live entry, one that lookups match
  typedef enum logic [1:0] {
    INVALID = 2'b00,
    STALE   = 2'b01,
    PENDING = 2'b10,
    VALID   = 2'b11
  } entry_state_t;

  entry_state_t    state;
  entry_state_t    state_next;
  logic            miss_sent;
  logic            filled;
  logic [5:0]      references;
  logic [1:0][7:0] key_equal;
  logic            live;
  logic            awaiting_fill;
  logic            uniform_fill;
  logic            complete;
  logic            kill;
  logic            retire;
  logic            status_load;
  logic            key_clock;
  logic            value_clock;
  logic            status_clock;

  // Lookup compare
  tc_brick_match u_match (
    .key    (key),
    .sample (lookup_sample),
    .equal  (key_equal)
  );

  assign live = state[1];
  assign lookup_match = live ? key_equal : '0;

  // Victim classes
  assign free = (state == INVALID);
  assign evictable = (state == VALID) & (references == 6'd0);

  // Miss and fill
  assign awaiting_fill = ((state == PENDING) | (state == STALE)) & miss_sent & ~filled;
  assign miss_needed = ((state == PENDING) | (state == STALE)) & ~miss_sent;
  assign candidate_blocks = awaiting_fill & (key == candidate_key);
  assign fill_hit = awaiting_fill & (key == beat_key);
  assign uniform_fill = beat_uniform & fill_hit;
  assign complete = uniform_fill | (fill_done & awaiting_fill);

  // State changes
  assign kill = invalidate_valid & live & (key[29:27] == invalidate_volume);
  assign retire = (state == STALE) & (references == 6'd0) & ~hold & (filled | (~miss_sent & ~miss_candidate));

  always_comb begin
    state_next = state;
    if (allocate) begin
      state_next = PENDING;
    end else if (kill) begin
      state_next = STALE;
    end else if (retire) begin
      state_next = INVALID;
    end else if ((state == PENDING) & complete) begin
      state_next = VALID;
    end
  end

  // Key
  tc_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (allocate | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (key_clock)
  );

  always_ff @(posedge key_clock) begin
    key <= allocate_key;
  end

  // Uniform value
  tc_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (uniform_fill | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (value_clock)
  );

  always_ff @(posedge value_clock) begin
    value <= beat_value;
  end

  // Status
  assign status_load = allocate | take_reference | release_reference | kill | retire | complete | miss_send;

  tc_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (status_clock)
  );

  always_ff @(posedge status_clock) begin
    if (!rst_n) begin
      state <= INVALID;
      miss_sent <= 1'b0;
      filled <= 1'b0;
      uniform <= 1'b0;
      references <= 6'd0;
    end else begin
      state <= state_next;
      miss_sent <= ~allocate & (miss_sent | miss_send);
      filled <= ~allocate & (filled | complete);
      uniform <= ~allocate & (uniform | uniform_fill);
      references <= references + 6'(take_reference) - 6'(release_reference);
    end
  end

  // Slot state for the scheduler
  assign data_ready = (state == VALID) | ((state == STALE) & filled);

endmodule
