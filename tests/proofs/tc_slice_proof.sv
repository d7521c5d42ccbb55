// Reference invariants of the slice's directory, checked on the whole slice
module tc_slice_proof
  import tc_pkg::*;
#(
  parameter int FIFO_DEPTH = 8
) (
  (* gclk *) input logic    step,
  input  logic                     rst_n_in,
  input  logic                     req_valid_in,
  input  logic [2*SAMPLE_BITS-1:0] req_data_in,
  input  logic                     ret_credit_in,
  input  logic                     miss_ready_in,
  input  logic                     fill_valid_in,
  input  logic                     fill_sel_in,
  input  logic [1:0]               fill_kind_in,
  input  logic [KEY_BITS-1:0]      fill_key_in,
  input  logic [4:0]               fill_beat_in,
  input  logic [255:0]             fill_data_in
);

  localparam logic [1:0] INVALID = 2'b00;
  localparam logic [1:0] STALE = 2'b01;
  localparam logic [1:0] PENDING = 2'b10;
  localparam logic [1:0] VALID = 2'b11;

  // The clock toggles on every solver step. The slice's inputs come from registers on
  // that clock, as from the flops that drive its ports, and scan stays off.
  logic clk = 1'b0;

  always_ff @(posedge step) begin
    clk <= ~clk;
  end

  logic                     rst_n;
  logic                     req_valid;
  logic [2*SAMPLE_BITS-1:0] req_data;
  logic                     ret_credit;
  logic                     miss_ready;
  logic                     fill_valid;
  logic                     fill_sel;
  logic [1:0]               fill_kind;
  logic [KEY_BITS-1:0]      fill_key;
  logic [4:0]               fill_beat;
  logic [255:0]             fill_data;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_in;
    req_valid <= req_valid_in;
    req_data <= req_data_in;
    ret_credit <= ret_credit_in;
    miss_ready <= miss_ready_in;
    fill_valid <= fill_valid_in;
    fill_sel <= fill_sel_in;
    fill_kind <= fill_kind_in;
    fill_key <= fill_key_in;
    fill_beat <= fill_beat_in;
    fill_data <= fill_data_in;
  end

  tc_slice #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_slice (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_ready  (),
    .req_data   (req_data),
    .ret_valid  (),
    .ret_data   (),
    .ret_credit (ret_credit),
    .miss_valid (),
    .miss_ready (miss_ready),
    .miss_key   (),
    .fill_valid (fill_valid),
    .fill_sel   (fill_sel),
    .fill_kind  (fill_kind),
    .fill_key   (fill_key),
    .fill_beat  (fill_beat),
    .fill_data  (fill_data),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  // Checks start once the slice has seen a reset edge
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!u_slice.rst_n_q) begin
      reset_seen <= 1'b1;
    end
  end

  // Requests that hold a reference: stored FIFO entries, the FIFO head, and the
  // popped requests in the issue, read and bank registers and at the release
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);

  logic [FIFO_DEPTH-1:0]             stored_valid;
  logic [FIFO_DEPTH-1:0][SLOTS-1:0]  stored_mask;
  logic [SLOTS-1:0]                  head_mask;
  logic [SLOTS-1:0]                  issue_mask;
  logic [SLOTS-1:0]                  read_mask;
  logic [SLOTS-1:0]                  bank_mask;
  logic [SLOTS-1:0]                  release_mask;
  logic [SLOTS-1:0][7:0]             outstanding;
  logic [COUNT_BITS-1:0]             count;
  logic [POINTER_BITS-1:0]           read_pointer;
  logic [POINTER_BITS-1:0]           write_pointer;

  assign count = u_slice.u_fifo.count;
  assign read_pointer = u_slice.u_fifo.read_pointer;
  assign write_pointer = u_slice.u_fifo.write_pointer;

  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_stored
    logic [POINTER_BITS:0] offset;

    assign offset = (POINTER_BITS'(k) >= read_pointer) ? (POINTER_BITS + 1)'(k) - read_pointer
                                                       : (POINTER_BITS + 1)'(k + FIFO_DEPTH) - read_pointer;
    assign stored_valid[k] = (offset < count);
    assign stored_mask[k] = u_slice.u_fifo.g_entry[k].entry.slot_mask;
  end

  assign head_mask = u_slice.u_fifo.head_valid ? u_slice.u_fifo.head_entry.slot_mask : '0;
  assign issue_mask = u_slice.u_scheduler.beat_valid[1] ? u_slice.u_scheduler.beat.slot_mask : '0;
  assign read_mask = u_slice.u_crossbar.read_valid[1] ? u_slice.u_crossbar.read_beat.slot_mask : '0;
  assign bank_mask = u_slice.u_crossbar.bank_valid[1] ? u_slice.u_crossbar.bank_beat.slot_mask : '0;
  assign release_mask = u_slice.u_crossbar.release_valid ? u_slice.u_crossbar.release_mask : '0;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      outstanding[i] = 8'(head_mask[i]) + 8'(issue_mask[i]) + 8'(read_mask[i]) + 8'(bank_mask[i])
                     + 8'(release_mask[i]);
      for (int k = 0; k < FIFO_DEPTH; k++) begin
        outstanding[i] = outstanding[i] + 8'(stored_valid[k] & stored_mask[k][i]);
      end
    end
  end

  // FIFO bookkeeping
  always_comb begin
    if (reset_seen) begin
      fifo_count_bound: assert (count <= COUNT_BITS'(FIFO_DEPTH));
      fifo_write_pointer: assert (write_pointer == POINTER_BITS'((read_pointer + count) % FIFO_DEPTH));
      fifo_space_exact: assert (!u_slice.u_fifo.space || (count != COUNT_BITS'(FIFO_DEPTH)));
      fifo_head_first: assert (u_slice.u_fifo.head_valid || (count == '0));
    end
  end

  // Miss candidate
  logic [SLOTS-1:0] candidate;

  assign candidate = u_slice.u_directory.candidate_onehot;

  always_comb begin
    if (reset_seen) begin
      candidate_onehot: assert (!u_slice.u_directory.candidate_valid
                                || ((candidate != '0) && ((candidate & (candidate - 1'b1)) == '0)));
    end
  end

  // Entries
  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    logic [1:0] state;
    logic       filled;
    logic       miss_sent;
    logic [5:0] references;
    logic       hold;
    logic       ready;

    assign state = u_slice.u_directory.g_entry[i].u_entry.state;
    assign filled = u_slice.u_directory.g_entry[i].u_entry.filled;
    assign miss_sent = u_slice.u_directory.g_entry[i].u_entry.miss_sent;
    assign references = u_slice.u_directory.g_entry[i].u_entry.references;
    assign hold = u_slice.u_directory.g_entry[i].u_entry.hold;
    assign ready = u_slice.u_directory.slot_ready[i];

    always_comb begin
      if (reset_seen) begin
        valid_filled: assert ((state != VALID) || filled);
        pending_unfilled: assert ((state != PENDING) || !filled);
        invalid_owes_no_fill: assert ((state != INVALID) || !miss_sent || filled);
        unfilled_kept: assert (!((state == PENDING) || (state == STALE)) || filled || (references != 6'd0) || hold);
        references_counted: assert (8'(references) == outstanding[i]);
        issue_ready: assert (!issue_mask[i] || ready);
        read_ready: assert (!read_mask[i] || ready);
        bank_ready: assert (!bank_mask[i] || ready);
        release_ready: assert (!release_mask[i] || ready);

        // The mutated terms: retire needs filled (mutants 21 and 104), and awaiting_fill
        // needs no state term (mutant 90)
        retire_filled: assert (!u_slice.u_directory.g_entry[i].u_entry.retire || filled);
        awaiting_fill_exact: assert (u_slice.u_directory.g_entry[i].u_entry.awaiting_fill == (miss_sent && !filled));
      end
    end
  end


`ifdef PROOF_COVER
  // Reachable cases that the invariants speak of, from reset
  logic [SLOTS-1:0] stale_unfilled_held;
  logic [SLOTS-1:0] stale_fill;
  logic [SLOTS-1:0] stale_retired;

  for (genvar i = 0; i < SLOTS; i++) begin : g_cover
    assign stale_unfilled_held[i] = (g_entry[i].state == STALE) && !g_entry[i].filled && g_entry[i].hold
                                  && (g_entry[i].references == 6'd0);
    assign stale_fill[i] = (g_entry[i].state == STALE) && u_slice.u_directory.g_entry[i].u_entry.complete;
    assign stale_retired[i] = u_slice.u_directory.g_entry[i].u_entry.retire;
  end

  always_comb begin
    if (reset_seen) begin
      cover_lookup: cover (u_slice.u_directory.result_valid);
      cover_allocate: cover (u_slice.u_directory.allocate_valid);
      cover_invalidate: cover (u_slice.invalidate_valid);
      cover_push: cover (u_slice.fifo_push);
      cover_stale_unfilled_held: cover (stale_unfilled_held != '0);
      cover_stale_fill: cover (stale_fill != '0);
`ifdef PROOF_COVER_DEEP
      cover_release: cover (release_mask != '0);
      cover_retire: cover (stale_retired != '0);
`endif
    end
  end
`endif

endmodule
