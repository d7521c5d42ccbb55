// Invariants of the directory that hold whatever its neighbours do
module tc_directory_proof
  import tc_pkg::*;
(
  (* gclk *) input logic           step,
  input  logic                     rst_n_in,
  input  logic                     lookup_valid_in,
  input  sample_addr_t [1:0]       lookup_sample_in,
  input  logic                     fifo_space_in,
  input  logic                     beat_valid_in,
  input  logic [1:0]               beat_kind_in,
  input  logic [KEY_BITS-1:0]      beat_key_in,
  input  logic [4:0]               beat_index_in,
  input  logic [15:0]              beat_value_in,
  input  logic                     invalidate_valid_in,
  input  logic [2:0]               invalidate_volume_in,
  input  logic                     fill_write_done_in,
  input  logic [3:0]               fill_write_done_slot_in,
  input  logic                     release_valid_in,
  input  logic [SLOTS-1:0]         release_mask_in,
  input  logic                     miss_busy_in
);

  localparam logic [1:0] INVALID = 2'b00;
  localparam logic [1:0] PENDING = 2'b10;
  localparam logic [1:0] VALID = 2'b11;

  // The clock toggles on every solver step, every input comes from a register on it,
  // and scan stays off
  logic clk = 1'b0;

  always_ff @(posedge step) begin
    clk <= ~clk;
  end

  logic                 rst_n;
  logic                 lookup_valid;
  sample_addr_t [1:0]   lookup_sample;
  logic                 fifo_space;
  logic                 beat_valid;
  logic [1:0]           beat_kind;
  logic [KEY_BITS-1:0]  beat_key;
  logic [4:0]           beat_index;
  logic [15:0]          beat_value;
  logic                 invalidate_valid;
  logic [2:0]           invalidate_volume;
  logic                 fill_write_done;
  logic [3:0]           fill_write_done_slot;
  logic                 release_valid;
  logic [SLOTS-1:0]     release_mask;
  logic                 miss_busy;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_in;
    lookup_valid <= lookup_valid_in;
    lookup_sample <= lookup_sample_in;
    fifo_space <= fifo_space_in;
    beat_valid <= beat_valid_in;
    beat_kind <= beat_kind_in;
    beat_key <= beat_key_in;
    beat_index <= beat_index_in;
    beat_value <= beat_value_in;
    invalidate_valid <= invalidate_valid_in;
    invalidate_volume <= invalidate_volume_in;
    fill_write_done <= fill_write_done_in;
    fill_write_done_slot <= fill_write_done_slot_in;
    release_valid <= release_valid_in;
    release_mask <= release_mask_in;
    miss_busy <= miss_busy_in;
  end

  // Only the low 16 bits of a data beat reach the directory's state
  tc_directory u_directory (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .lookup_valid         (lookup_valid),
    .lookup_sample        (lookup_sample),
    .lookup_ready         (),
    .fifo_push            (),
    .fifo_entry           (),
    .fifo_space           (fifo_space),
    .beat_valid           (beat_valid),
    .beat_kind            (beat_kind),
    .beat_key             (beat_key),
    .beat_index           (beat_index),
    .beat_data            ({240'd0, beat_value}),
    .invalidate_valid     (invalidate_valid),
    .invalidate_volume    (invalidate_volume),
    .fill_write_valid     (),
    .fill_write_slot      (),
    .fill_write_beat      (),
    .fill_write_data      (),
    .fill_write_done      (fill_write_done),
    .fill_write_done_slot (fill_write_done_slot),
    .slot_ready           (),
    .slot_uniform         (),
    .slot_value           (),
    .release_valid        (release_valid),
    .release_mask         (release_mask),
    .miss_send            (),
    .miss_send_key        (),
    .miss_busy            (miss_busy)
  );

  // Checks start once the directory has seen a reset edge
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  logic [SLOTS-1:0] candidate;
  logic             candidate_single;

  assign candidate = u_directory.candidate_onehot;
  assign candidate_single = !u_directory.candidate_valid || ((candidate != '0) && ((candidate & (candidate - 1'b1)) == '0));

  always_comb begin
    if (reset_seen) begin
      candidate_onehot: assert (candidate_single);
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    logic [1:0] state;
    logic       filled;
    logic       miss_sent;

    logic       state_kept;

    assign state = u_directory.g_entry[i].u_entry.state;
    assign filled = u_directory.g_entry[i].u_entry.filled;
    assign miss_sent = u_directory.g_entry[i].u_entry.miss_sent;
    assign state_kept = ((state != VALID) || filled) && ((state != PENDING) || !filled)
                     && ((state != INVALID) || !miss_sent || filled);

    always_comb begin
      if (reset_seen) begin
        valid_filled: assert ((state != VALID) || filled);
        pending_unfilled: assert ((state != PENDING) || !filled);
        invalid_owes_no_fill: assert ((state != INVALID) || !miss_sent || filled);

        // The mutated term of mutant 90
        awaiting_fill_exact: assert (u_directory.g_entry[i].u_entry.awaiting_fill == (miss_sent && !filled));
      end
    end
  end

`ifdef PROOF_MITER
  // Mutant 90 beside the design, from the same power-up state in reset. That state meets the
  // invariants above, without which the two part before the reset ends. Every register,
  // clock gate latch and output of the two must stay equal.
  logic                   lookup_ready [2];
  logic                   fifo_push [2];
  fifo_entry_t            fifo_entry [2];
  logic                   fill_write_valid [2];
  logic [3:0]             fill_write_slot [2];
  logic [4:0]             fill_write_beat [2];
  logic [255:0]           fill_write_data [2];
  logic [SLOTS-1:0]       slot_ready [2];
  logic [SLOTS-1:0]       slot_uniform [2];
  logic [SLOTS-1:0][15:0] slot_value [2];
  logic                   miss_send [2];
  logic [KEY_BITS-1:0]    miss_send_key [2];

  assign lookup_ready[0] = u_directory.lookup_ready;
  assign fifo_push[0] = u_directory.fifo_push;
  assign fifo_entry[0] = u_directory.fifo_entry;
  assign fill_write_valid[0] = u_directory.fill_write_valid;
  assign fill_write_slot[0] = u_directory.fill_write_slot;
  assign fill_write_beat[0] = u_directory.fill_write_beat;
  assign fill_write_data[0] = u_directory.fill_write_data;
  assign slot_ready[0] = u_directory.slot_ready;
  assign slot_uniform[0] = u_directory.slot_uniform;
  assign slot_value[0] = u_directory.slot_value;
  assign miss_send[0] = u_directory.miss_send;
  assign miss_send_key[0] = u_directory.miss_send_key;

  tc_directory_mutated u_mutant (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .lookup_valid         (lookup_valid),
    .lookup_sample        (lookup_sample),
    .lookup_ready         (lookup_ready[1]),
    .fifo_push            (fifo_push[1]),
    .fifo_entry           (fifo_entry[1]),
    .fifo_space           (fifo_space),
    .beat_valid           (beat_valid),
    .beat_kind            (beat_kind),
    .beat_key             (beat_key),
    .beat_index           (beat_index),
    .beat_data            ({240'd0, beat_value}),
    .invalidate_valid     (invalidate_valid),
    .invalidate_volume    (invalidate_volume),
    .fill_write_valid     (fill_write_valid[1]),
    .fill_write_slot      (fill_write_slot[1]),
    .fill_write_beat      (fill_write_beat[1]),
    .fill_write_data      (fill_write_data[1]),
    .fill_write_done      (fill_write_done),
    .fill_write_done_slot (fill_write_done_slot),
    .slot_ready           (slot_ready[1]),
    .slot_uniform         (slot_uniform[1]),
    .slot_value           (slot_value[1]),
    .release_valid        (release_valid),
    .release_mask         (release_mask),
    .miss_send            (miss_send[1]),
    .miss_send_key        (miss_send_key[1]),
    .miss_busy            (miss_busy)
  );

`define SAME(path) (u_directory.path == u_mutant.path)

  logic [SLOTS-1:0] entry_same;

  for (genvar i = 0; i < SLOTS; i++) begin : g_same
    assign entry_same[i] = `SAME(g_entry[i].u_entry.state) && `SAME(g_entry[i].u_entry.miss_sent)
                        && `SAME(g_entry[i].u_entry.filled) && `SAME(g_entry[i].u_entry.uniform)
                        && `SAME(g_entry[i].u_entry.references) && `SAME(g_entry[i].u_entry.key)
                        && `SAME(g_entry[i].u_entry.value)
                        && `SAME(g_entry[i].u_entry.u_key_gate.u_icg.enable_latch)
                        && `SAME(g_entry[i].u_entry.u_value_gate.u_icg.enable_latch)
                        && `SAME(g_entry[i].u_entry.u_status_gate.u_icg.enable_latch);
  end

  logic state_same;
  logic outputs_same;

  assign state_same = (entry_same == '1) && `SAME(result_valid) && `SAME(result_sample) && `SAME(result_match)
                    && `SAME(last_valid) && `SAME(last_onehot) && `SAME(last_forward) && `SAME(victim_pointer)
                    && `SAME(candidate_valid) && `SAME(candidate_onehot) && `SAME(candidate_key)
                    && `SAME(miss_pointer) && `SAME(fill_write_valid) && `SAME(fill_write_slot)
                    && `SAME(fill_write_beat) && `SAME(fill_write_data)
                    && `SAME(u_match_gate.u_icg.enable_latch) && `SAME(u_sample_gate.u_icg.enable_latch)
                    && `SAME(u_last_gate.u_icg.enable_latch) && `SAME(u_candidate_gate.u_icg.enable_latch)
                    && `SAME(u_fill_gate.u_icg.enable_latch);
  assign outputs_same = (lookup_ready[0] == lookup_ready[1]) && (fifo_push[0] == fifo_push[1])
                      && (fifo_entry[0] == fifo_entry[1]) && (fill_write_valid[0] == fill_write_valid[1])
                      && (fill_write_slot[0] == fill_write_slot[1]) && (fill_write_beat[0] == fill_write_beat[1])
                      && (fill_write_data[0] == fill_write_data[1]) && (slot_ready[0] == slot_ready[1])
                      && (slot_uniform[0] == slot_uniform[1]) && (slot_value[0] == slot_value[1])
                      && (miss_send[0] == miss_send[1]) && (miss_send_key[0] == miss_send_key[1]);

  logic [SLOTS-1:0] entry_kept;

  for (genvar i = 0; i < SLOTS; i++) begin : g_kept
    assign entry_kept[i] = g_entry[i].state_kept;
  end

  logic power_up = 1'b1;

  always_ff @(posedge step) begin
    power_up <= 1'b0;
  end

  always_comb begin
    if (power_up) begin
      miter_power_up: assume (!rst_n && state_same && candidate_single && (entry_kept == '1));
    end else begin
      miter_kept: assert (candidate_single && (entry_kept == '1));
      miter_state: assert (state_same);
      miter_outputs: assert (outputs_same);
    end
  end

`undef SAME
`endif

`ifdef PROOF_COVER
  // A stale entry that takes its data after the invalidation, from reset
  logic [SLOTS-1:0] stale_fill;

  for (genvar i = 0; i < SLOTS; i++) begin : g_cover
    assign stale_fill[i] = (g_entry[i].state == 2'b01) && u_directory.g_entry[i].u_entry.complete;
  end

  always_comb begin
    if (reset_seen) begin
      cover_stale_fill: cover (stale_fill != '0);
    end
  end
`endif

endmodule
