// Decoupling FIFO between the directory and the scheduler. Every push is written into the
// entry at the write pointer, and the oldest request waits in a separate head register that
// the scheduler reads. When no entry is stored behind the head, the head register takes the
// pushed request directly and the read pointer steps over its entry, so a push reaches the
// head one edge later and the entry enables never depend on the scheduler's decision.
module tc_fifo
  import tc_pkg::*;
#(
  parameter int FIFO_DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  fifo_entry_t push_entry,
  output logic        space,

  input  logic        pop,
  output logic        head_valid,
  output fifo_entry_t head_entry
);

  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_INDEX = POINTER_BITS'(FIFO_DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(FIFO_DEPTH);
  localparam int ENTRY_BITS = $bits(fifo_entry_t);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic                    stored;
  logic                    head_load;
  logic                    head_take;
  fifo_entry_t             stored_entry [FIFO_DEPTH];
  fifo_entry_t             head_next;
  logic                    head_clock;

  // Entries
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic        entry_clock;
    fifo_entry_t entry;

    tc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & (write_pointer == POINTER_BITS'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= push_entry;
    end

    assign stored_entry[i] = entry;
  end

  // Head selection
  assign stored = (count != '0);
  assign head_load = pop | ~head_valid;
  assign head_take = head_load & (stored | push);
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(head_take);

  // The and-or form of the read mux maps to fewer cells than a mux tree
  always_comb begin
    head_next = stored ? '0 : push_entry;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      head_next = head_next | (stored_entry[i] & {ENTRY_BITS{stored & (read_pointer == POINTER_BITS'(i))}});
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      space <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_INDEX) ? '0 : write_pointer + 1'b1;
      end
      if (head_take) begin
        read_pointer <= (read_pointer == LAST_INDEX) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      space <= (count_next != FULL);
      head_valid <= head_take | ~head_load;
    end
  end

  // Head register
  tc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_entry <= head_next;
  end

endmodule
