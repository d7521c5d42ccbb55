// Merge table of the misses that are on their way to L2, one entry per L2 request ID.
// A miss whose key matches an entry that is still requested and open only adds its slice
// to that entry's mask. Any other miss takes the lowest free entry and sends one L2 request
// with the entry number as ID, and the table stalls the miss tree while no entry or no L2
// request space is free. The fill side turns an entry to filling at its first beat and
// frees it after its last beat.
module tc_merge_table #(
  parameter int ENTRIES = 16,
  parameter int KEY_BITS = 30
) (
  input  logic                            clk,
  input  logic                            in_reset,
  input  logic                            scan_en,

  // Miss from the root of the miss tree
  input  logic                            miss_valid,
  output logic                            miss_ready,
  input  logic [2:0]                      miss_slice,
  input  logic [KEY_BITS-1:0]             miss_key,

  // New L2 request
  output logic                            request_valid,
  input  logic                            request_ready,
  output logic [$clog2(ENTRIES)-1:0]      request_id,
  output logic [KEY_BITS-1:0]             request_key,

  // Beat in the fill input register
  input  logic                            fill_arriving,
  input  logic [$clog2(ENTRIES)-1:0]      fill_id,
  input  logic                            fill_take,
  input  logic                            fill_last,
  input  logic                            invalidate,
  input  logic [2:0]                      invalidate_volume,

  // Entry contents for the fill side
  output logic [ENTRIES-1:0]              entry_busy,
  output logic [ENTRIES-1:0][KEY_BITS-1:0] entry_key,
  output logic [ENTRIES-1:0][7:0]         entry_mask
);

  localparam int ID_BITS = $clog2(ENTRIES);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] REQUESTED = 2'd1;
  localparam logic [1:0] FILLING = 2'd2;

  logic [ENTRIES-1:0][1:0]          entry_state;
  logic [ENTRIES-1:0]               entry_closed;

  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] match;
  logic               merge_blocked;
  logic               merge_hit;
  logic               any_free;
  logic [ID_BITS-1:0] free_index;
  logic               merge;
  logic               allocate;
  logic [7:0]         slice_bit;

  // Compare
  // An entry whose first beat sits in the fill input register is already filling, because
  // a slice that joined now would miss that beat.
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_compare
    assign entry_free[e] = entry_state[e] == FREE;
    assign match[e] = entry_state[e] == REQUESTED
                      && !entry_closed[e]
                      && !(fill_arriving && fill_id == ID_BITS'(e))
                      && entry_key[e] == miss_key;
  end

  // A miss of a volume whose invalidate packet is passing now must not join an older request.
  assign merge_blocked = invalidate && miss_key[KEY_BITS-1:KEY_BITS-3] == invalidate_volume;
  assign merge_hit = (|match) && !merge_blocked;
  assign any_free = |entry_free;

  always_comb begin
    free_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry_free[e]) begin
        free_index = ID_BITS'(e);
      end
    end
  end

  // Accept
  assign merge = miss_valid && merge_hit;
  assign allocate = miss_valid && !merge_hit && any_free && request_ready;
  assign miss_ready = merge_hit || (any_free && request_ready);
  assign slice_bit = 8'(1) << miss_slice;

  assign request_valid = allocate;
  assign request_id = free_index;
  assign request_key = miss_key;

  // Entries
  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic [1:0]          state_q;
    logic                closed_q;
    logic [7:0]          mask_q;
    logic [KEY_BITS-1:0] key_q;
    logic entry_allocate;
    logic entry_merge;
    logic entry_close;
    logic entry_take;
    logic control_clk;
    logic key_clk;

    assign entry_allocate = allocate && free_index == ID_BITS'(e);
    assign entry_merge = merge && match[e];
    assign entry_close = invalidate
                         && state_q == REQUESTED
                         && key_q[KEY_BITS-1:KEY_BITS-3] == invalidate_volume;
    assign entry_take = fill_take && fill_id == ID_BITS'(e);

    tc_clock_gate u_control_gate (
      .clk         (clk),
      .enable      (entry_allocate || entry_merge || entry_close || entry_take || in_reset),
      .test_enable (scan_en),
      .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk) begin
      if (in_reset) begin
        state_q <= FREE;
        closed_q <= 1'b0;
      end else if (entry_allocate) begin
        state_q <= REQUESTED;
        closed_q <= 1'b0;
      end else begin
        if (entry_take) begin
          state_q <= fill_last ? FREE : FILLING;
        end
        if (entry_close) begin
          closed_q <= 1'b1;
        end
      end
    end

    // The mask is read only while the entry is busy, so it needs no reset.
    always_ff @(posedge control_clk) begin
      if (entry_allocate) begin
        mask_q <= slice_bit;
      end else if (entry_merge) begin
        mask_q <= mask_q | slice_bit;
      end
    end

    tc_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (entry_allocate || in_reset),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_q <= miss_key;
    end

    assign entry_state[e] = state_q;
    assign entry_closed[e] = closed_q;
    assign entry_busy[e] = state_q != FREE;
    assign entry_key[e] = key_q;
    assign entry_mask[e] = mask_q;
  end

endmodule
