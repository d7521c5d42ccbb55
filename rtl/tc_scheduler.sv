// Conflict scheduler at the FIFO head. A head request issues once every slot it references
// holds its data, a return credit is in hand and no fill beat takes the SRAM cycle. Both
// samples issue together when every bank that both of them read asks for the same word,
// otherwise sample 0 issues first and sample 1 in a later cycle, each as a beat of its own.
// The SRAM address and enable registers below drive the macros directly.
module tc_scheduler
  import tc_pkg::*;
#(
  parameter int RET_CREDITS = 8
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             head_valid,
  input  fifo_entry_t                      head_entry,
  output logic                             pop,

  input  logic [SLOTS-1:0]                 slot_ready,
  input  logic [SLOTS-1:0]                 slot_uniform,
  input  logic                             credit_return,

  input  logic                             fill_write_valid,
  input  logic [BANKS-1:0]                 fill_write_bank,
  input  logic [7:0]                       fill_write_address,

  output logic [BANKS-1:0]                 sram_enable,
  output logic [BANKS-1:0]                 sram_write,
  output logic [BANKS-1:0][7:0]            sram_address,
  output logic [BANKS-1:0][1:0][1:0]       lane,
  output logic [1:0]                       beat_valid,
  output beat_t                            beat
);

  localparam int CREDIT_BITS = $clog2(RET_CREDITS + 1);

  logic [1:0][BANKS-1:0]      uniform;
  logic [1:0][BANKS-1:0]      used;
  logic [BANKS-1:0]           conflict;
  logic [BANKS-1:0]           read;
  logic [BANKS-1:0]           from_sample1;
  logic [BANKS-1:0][7:0]      read_address;
  logic                       data_ready;
  logic                       merge;
  logic                       issue;
  logic [1:0]                 issue_sample;
  logic                       split_pending;
  logic [CREDIT_BITS-1:0]     credits;
  beat_t                      beat_next;
  logic [BANKS-1:0][1:0][1:0] lane_next;
  logic                       issue_clock;

  // Uniform lookup and bank use
  for (genvar k = 0; k < 2; k++) begin : g_sample
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign uniform[k][b] = slot_uniform[head_entry.sample[k].bank[b].slot];
      assign used[k][b] = head_entry.sample[k].bank[b].enable & ~uniform[k][b];
    end
  end

  // Merge check per bank
  for (genvar b = 0; b < BANKS; b++) begin : g_merge
    logic [7:0] word0;
    logic [7:0] word1;

    assign word0 = {head_entry.sample[0].bank[b].slot, head_entry.sample[0].bank[b].word};
    assign word1 = {head_entry.sample[1].bank[b].slot, head_entry.sample[1].bank[b].word};
    assign conflict[b] = used[0][b] & used[1][b] & (word0 != word1);
    assign read[b] = (issue_sample[0] & used[0][b]) | (issue_sample[1] & used[1][b]);
    assign from_sample1[b] = split_pending | ~used[0][b];
    assign read_address[b] = from_sample1[b] ? word1 : word0;
    assign lane_next[b][0] = head_entry.sample[0].bank[b].lane;
    assign lane_next[b][1] = head_entry.sample[1].bank[b].lane;
  end

  // Issue decision
  assign data_ready = &(slot_ready | ~head_entry.slot_mask);
  assign merge = ~|conflict;
  assign issue = head_valid & data_ready & (credits != '0) & ~fill_write_valid;
  assign issue_sample[0] = issue & ~split_pending;
  assign issue_sample[1] = issue & (split_pending | merge);
  assign pop = issue_sample[1];

  // Split state and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_pending <= 1'b0;
      credits <= CREDIT_BITS'(RET_CREDITS);
    end else begin
      if (issue) begin
        split_pending <= ~split_pending & ~merge;
      end
      credits <= credits - CREDIT_BITS'(issue) + CREDIT_BITS'(credit_return);
    end
  end

  // SRAM inputs, plain registers because they stand beside the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write <= '0;
    end else if (fill_write_valid) begin
      sram_enable <= fill_write_bank;
      sram_write <= fill_write_bank;
    end else begin
      sram_enable <= read;
      sram_write <= '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      sram_address[b] <= fill_write_valid ? fill_write_address : read_address[b];
    end
  end

  // Beat description
  for (genvar k = 0; k < 2; k++) begin : g_beat
    assign beat_next.sample[k].uniform = uniform[k];
    assign beat_next.sample[k].parity = head_entry.sample[k].parity;
    assign beat_next.sample[k].range = head_entry.sample[k].range;
    assign beat_next.sample[k].weight_z = head_entry.sample[k].weight_z;
    assign beat_next.sample[k].weight_y = head_entry.sample[k].weight_y;
    assign beat_next.sample[k].weight_x = head_entry.sample[k].weight_x;
    assign beat_next.sample[k].tag = head_entry.sample[k].tag;
    for (genvar b = 0; b < BANKS; b++) begin : g_slot
      assign beat_next.sample[k].slot[b] = head_entry.sample[k].bank[b].slot;
    end
  end
  assign beat_next.slot_mask = head_entry.slot_mask;

  // Issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= issue_sample;
    end
  end

  tc_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    beat <= beat_next;
    lane <= lane_next;
  end

endmodule
