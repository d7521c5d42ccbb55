// Brick directory of the slice. The compare stage matches the sixteen entries against the
// bricks of both samples and registers one match vector per bank position. The result stage
// holds the request until every in-range position has a slot: it keeps its registered
// matches, holding those slots, allocates one slot per cycle for a missing brick
// and hands the new slot to every position with that brick in the next cycle, then pushes
// the request into the FIFO and takes a reference on every slot it uses. The directory also
// sends the misses one at a time, matches fill beats by key and tracks each fill to completion.
module tc_directory
  import tc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Lookup from the address stage
  input  logic                   lookup_valid,
  input  sample_addr_t [1:0]     lookup_sample,
  output logic                   lookup_ready,

  // FIFO push
  output logic                   fifo_push,
  output fifo_entry_t            fifo_entry,
  input  logic                   fifo_space,

  // Fill beat from the input register
  input  logic                   beat_valid,
  input  logic [1:0]             beat_kind,
  input  logic [KEY_BITS-1:0]    beat_key,
  input  logic [4:0]             beat_index,
  input  logic [255:0]           beat_data,

  // Invalidation
  input  logic                   invalidate_valid,
  input  logic [2:0]             invalidate_volume,

  // Fill writes to the banks
  output logic                   fill_write_valid,
  output logic [3:0]             fill_write_slot,
  output logic [4:0]             fill_write_beat,
  output logic [255:0]           fill_write_data,
  input  logic                   fill_write_done,
  input  logic [3:0]             fill_write_done_slot,

  // Slot state and reference release
  output logic [SLOTS-1:0]       slot_ready,
  output logic [SLOTS-1:0]       slot_uniform,
  output logic [SLOTS-1:0][15:0] slot_value,
  input  logic                   release_valid,
  input  logic [SLOTS-1:0]       release_mask,

  // Miss port
  output logic                   miss_send,
  output logic [KEY_BITS-1:0]    miss_send_key,
  input  logic                   miss_busy
);

  localparam int POSITIONS = 16;

  function automatic logic [SLOTS-1:0] lowest_one(input logic [SLOTS-1:0] vector);
    return vector & (~vector + SLOTS'(1));
  endfunction

  function automatic logic [3:0] encode(input logic [SLOTS-1:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      index |= onehot[i] ? 4'(i) : 4'd0;
    end
    return index;
  endfunction

  function automatic logic [SLOTS-1:0] round_robin(input logic [SLOTS-1:0] request, input logic [3:0] pointer);
    logic [SLOTS-1:0] upper;
    upper = request & ~((SLOTS'(1) << pointer) - SLOTS'(1));
    return (upper != '0) ? lowest_one(upper) : lowest_one(request);
  endfunction

  // Entry signals
  logic [SLOTS-1:0][1:0][7:0]    entry_match;
  logic [SLOTS-1:0]              entry_hold;
  logic [SLOTS-1:0]              entry_free;
  logic [SLOTS-1:0]              entry_evictable;
  logic [SLOTS-1:0]              entry_miss_needed;
  logic [SLOTS-1:0]              entry_candidate_blocks;
  logic [SLOTS-1:0]              entry_fill_hit;
  logic [SLOTS-1:0][KEY_BITS-1:0] entry_key;
  logic [SLOTS-1:0]              entry_allocate;
  logic [SLOTS-1:0]              entry_reference;

  // Result stage
  logic                                result_valid;
  sample_addr_t [1:0]                  result_sample;
  logic [POSITIONS-1:0][SLOTS-1:0]     result_match;
  logic [POSITIONS-1:0][SLOTS-1:0]     compare_match;
  logic [POSITIONS-1:0][SLOTS-1:0]     position_match;
  logic [POSITIONS-1:0][KEY_BITS-1:0]  position_key;
  logic [POSITIONS-1:0]                position_enable;
  logic [POSITIONS-1:0]                missing;
  logic [3:0][3:0]                     same_x;
  logic [3:0][3:0]                     same_y;
  logic [3:0][3:0]                     same_z;
  logic                                same_volume;
  logic [POSITIONS-1:0][POSITIONS-1:0] same_brick;
  logic [POSITIONS-1:0]                forward_next;
  logic [SLOTS-1:0]                    owned;
  logic [SLOTS-1:0]                    slot_mask;
  logic                                lookup_take;
  logic                                match_clock;
  logic                                sample_clock;

  // Allocation
  logic                      allocate_valid;
  logic [KEY_BITS-1:0]       allocate_key;
  logic [POSITIONS-1:0]      first_missing;
  logic [SLOTS-1:0]          eviction;
  logic [SLOTS-1:0]          victim;
  logic                      victim_found;
  logic [3:0]                victim_pointer;
  logic                      last_valid;
  logic [SLOTS-1:0]          last_onehot;
  logic [POSITIONS-1:0]      last_forward;
  logic                      last_clock;

  // Miss selection
  logic                      candidate_valid;
  logic [SLOTS-1:0]          candidate_onehot;
  logic [KEY_BITS-1:0]       candidate_key;
  logic                      candidate_needed;
  logic                      candidate_blocked;
  logic                      candidate_drop;
  logic                      select;
  logic [SLOTS-1:0]          selection;
  logic [KEY_BITS-1:0]       selection_key;
  logic [3:0]                miss_pointer;
  logic                      candidate_clock;

  // Fills
  logic                      beat_is_data;
  logic                      beat_is_uniform;
  logic                      fill_clock;

  assign beat_is_data = beat_valid & (beat_kind == KIND_DATA);
  assign beat_is_uniform = beat_valid & (beat_kind == KIND_UNIFORM);

  // Entries
  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    tc_directory_entry u_entry (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .lookup_sample     (lookup_sample),
      .lookup_match      (entry_match[i]),
      .hold              (entry_hold[i]),
      .allocate          (entry_allocate[i]),
      .allocate_key      (allocate_key),
      .take_reference    (entry_reference[i]),
      .release_reference (release_valid & release_mask[i]),
      .free              (entry_free[i]),
      .evictable         (entry_evictable[i]),
      .invalidate_valid  (invalidate_valid),
      .invalidate_volume (invalidate_volume),
      .miss_candidate    (candidate_valid & candidate_onehot[i]),
      .miss_send         (miss_send & candidate_onehot[i]),
      .candidate_key     (candidate_key),
      .miss_needed       (entry_miss_needed[i]),
      .candidate_blocks  (entry_candidate_blocks[i]),
      .key               (entry_key[i]),
      .beat_uniform      (beat_is_uniform),
      .beat_key          (beat_key),
      .beat_value        (beat_data[15:0]),
      .fill_hit          (entry_fill_hit[i]),
      .fill_done         (fill_write_done & (fill_write_done_slot == 4'(i))),
      .data_ready        (slot_ready[i]),
      .uniform           (slot_uniform[i]),
      .value             (slot_value[i])
    );

    for (genvar p = 0; p < POSITIONS; p++) begin : g_position
      assign compare_match[p][i] = entry_match[i][p / 8][p % 8];
    end
  end

  // Bank positions holding the same brick, from per-axis compares of the four brick
  // coordinates (two samples, two bank bits) on each axis
  for (genvar v = 0; v < 4; v++) begin : g_coordinate
    for (genvar w = 0; w < 4; w++) begin : g_other
      if (v == w) begin : g_self
        assign same_x[v][w] = 1'b1;
        assign same_y[v][w] = 1'b1;
        assign same_z[v][w] = 1'b1;
      end else if (v < w) begin : g_compare
        assign same_x[v][w] = (result_sample[v / 2].brick_x[v % 2] == result_sample[w / 2].brick_x[w % 2]);
        assign same_y[v][w] = (result_sample[v / 2].brick_y[v % 2] == result_sample[w / 2].brick_y[w % 2]);
        assign same_z[v][w] = (result_sample[v / 2].brick_z[v % 2] == result_sample[w / 2].brick_z[w % 2]);
      end else begin : g_mirror
        assign same_x[v][w] = same_x[w][v];
        assign same_y[v][w] = same_y[w][v];
        assign same_z[v][w] = same_z[w][v];
      end
    end
  end

  assign same_volume = (result_sample[0].volume == result_sample[1].volume);

  for (genvar p = 0; p < POSITIONS; p++) begin : g_same_row
    for (genvar q = 0; q < POSITIONS; q++) begin : g_same_column
      localparam int SP = p / 8;
      localparam int SQ = q / 8;

      assign same_brick[p][q] = ((SP == SQ) | same_volume)
                              & same_x[2 * SP + p % 2][2 * SQ + q % 2]
                              & same_y[2 * SP + (p / 2) % 2][2 * SQ + (q / 2) % 2]
                              & same_z[2 * SP + (p / 4) % 2][2 * SQ + (q / 4) % 2];
    end
  end

  // Every position that shares the allocated brick takes the new slot in the next cycle.
  // Only the request in this stage can be waiting for that allocation, so the forwarding
  // needs no key compare there.
  always_comb begin
    forward_next = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      forward_next |= first_missing[p] ? same_brick[p] : '0;
    end
  end

  // Bank positions of the result stage
  for (genvar p = 0; p < POSITIONS; p++) begin : g_position
    localparam int S = p / 8;
    localparam int BX = p % 2;
    localparam int BY = (p / 2) % 2;
    localparam int BZ = (p / 4) % 2;

    logic [2:0] parity;
    logic [5:0] range;
    logic [2:0] in_range;

    assign parity = result_sample[S].parity;
    assign range = result_sample[S].range;

    // Position along each axis is bank bit XOR parity, position 1 is out when high
    assign in_range[0] = (1'(BX) ^ parity[0]) ? ~range[1] : ~range[0];
    assign in_range[1] = (1'(BY) ^ parity[1]) ? ~range[3] : ~range[2];
    assign in_range[2] = (1'(BZ) ^ parity[2]) ? ~range[5] : ~range[4];

    assign position_enable[p] = &in_range;
    assign position_key[p] = {result_sample[S].volume, result_sample[S].brick_z[BZ],
                              result_sample[S].brick_y[BY], result_sample[S].brick_x[BX]};

    // The registered match stands while the request waits, also on an entry that turned
    // stale since the compare: a held entry does not retire, the request in this stage never
    // evicts its own matches and a new request only enters in a cycle in which nothing was
    // allocated, so a matched slot still holds its brick.
    assign position_match[p] = result_match[p] | ((last_valid & last_forward[p]) ? last_onehot : '0);
    assign missing[p] = position_enable[p] & (position_match[p] == '0);

    assign fifo_entry.sample[S].bank[p % 8].enable = position_enable[p];
    assign fifo_entry.sample[S].bank[p % 8].slot = encode(position_match[p]);
    assign fifo_entry.sample[S].bank[p % 8].word = {result_sample[S].texel_z[BZ], result_sample[S].texel_y[BY]};
    assign fifo_entry.sample[S].bank[p % 8].lane = result_sample[S].texel_x[BX];
  end

  for (genvar s = 0; s < 2; s++) begin : g_sample
    assign fifo_entry.sample[s].parity = result_sample[s].parity;
    assign fifo_entry.sample[s].range = result_sample[s].range;
    assign fifo_entry.sample[s].weight_z = result_sample[s].weight_z;
    assign fifo_entry.sample[s].weight_y = result_sample[s].weight_y;
    assign fifo_entry.sample[s].weight_x = result_sample[s].weight_x;
    assign fifo_entry.sample[s].tag = result_sample[s].tag;
  end

  always_comb begin
    slot_mask = '0;
    owned = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      slot_mask |= position_enable[p] ? position_match[p] : '0;
      owned |= result_match[p];
    end
  end

  assign fifo_entry.slot_mask = slot_mask;

  // Push when every in-range position has its slot
  assign fifo_push = result_valid & (missing == '0) & fifo_space;
  assign entry_reference = fifo_push ? slot_mask : '0;
  assign lookup_ready = ~result_valid | fifo_push;
  assign lookup_take = lookup_valid & lookup_ready;

  // Result stage registers
  tc_clock_gate u_match_gate (
    .clk         (clk),
    .enable      (lookup_take | result_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (match_clock)
  );

  always_ff @(posedge match_clock) begin
    result_valid <= rst_n & (lookup_take | (result_valid & ~fifo_push));
    result_match <= lookup_take ? compare_match : position_match;
  end

  tc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (lookup_take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    result_sample <= lookup_sample;
  end

  // Allocation, invalid entries first, then unreferenced valid ones in turn. Entries that
  // the waiting request already matched are never evicted, so it always makes progress.
  assign first_missing = lowest_one(missing);

  always_comb begin
    allocate_key = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      allocate_key |= first_missing[p] ? position_key[p] : '0;
    end
  end

  // The waiting request holds every slot that it uses, so that a stale one keeps its slot
  // and its fill for it until the push has taken the references
  assign entry_hold = result_valid ? slot_mask : '0;

  assign eviction = entry_evictable & ~owned;
  assign victim = (entry_free != '0) ? lowest_one(entry_free) : round_robin(eviction, victim_pointer);
  assign victim_found = (entry_free != '0) | (eviction != '0);
  assign allocate_valid = result_valid & (missing != '0) & victim_found;
  assign entry_allocate = allocate_valid ? victim : '0;

  tc_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (allocate_valid | last_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (last_clock)
  );

  always_ff @(posedge last_clock) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      victim_pointer <= 4'd0;
    end else begin
      last_valid <= allocate_valid;
      if (allocate_valid) begin
        victim_pointer <= encode(victim) + 4'd1;
      end
    end
    last_onehot <= victim;
    last_forward <= forward_next;
  end

  // Miss selection. A candidate is taken in turn, then sent in the next cycle unless another
  // entry with its key still awaits a fill, in which case it is dropped and tried again later.
  assign select = ~candidate_valid & (entry_miss_needed != '0);
  assign selection = round_robin(entry_miss_needed, miss_pointer);

  always_comb begin
    selection_key = '0;
    for (int i = 0; i < SLOTS; i++) begin
      selection_key |= selection[i] ? entry_key[i] : '0;
    end
  end

  assign candidate_needed = (candidate_onehot & entry_miss_needed) != '0;
  assign candidate_blocked = (entry_candidate_blocks != '0);
  assign miss_send = candidate_valid & candidate_needed & ~candidate_blocked & ~miss_busy;
  assign candidate_drop = candidate_valid & (~candidate_needed | candidate_blocked);
  assign miss_send_key = candidate_key;

  tc_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (select | miss_send | candidate_drop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (candidate_clock)
  );

  always_ff @(posedge candidate_clock) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      miss_pointer <= 4'd0;
    end else begin
      candidate_valid <= select;
      if (select) begin
        miss_pointer <= encode(selection) + 4'd1;
      end
    end
    candidate_onehot <= selection;
    candidate_key <= selection_key;
  end

  // Data beats to the banks
  tc_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (beat_is_data | fill_write_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    fill_write_valid <= rst_n & beat_is_data & (entry_fill_hit != '0);
    fill_write_slot <= encode(entry_fill_hit);
    fill_write_beat <= beat_index;
    fill_write_data <= beat_data;
  end

endmodule
