// One texture unit's slice of the volume texture cache. Requests pass the request port, the
// address unit and the brick directory into the decoupling FIFO, and the scheduler reads the
// eight banks for the FIFO head. The crossbar turns the bank registers into two footprints,
// which leave on the credit-controlled return port. Misses go to the spine, and fill beats
// and configuration packets come back on the fill bus.
module tc_slice
  import tc_pkg::*;
#(
  parameter int FIFO_DEPTH = 8,
  parameter int RET_CREDITS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       req_valid,
  output logic                       req_ready,
  input  logic [2*SAMPLE_BITS-1:0]   req_data,

  output logic [1:0]                 ret_valid,
  output logic [2*FOOTPRINT_BITS-1:0] ret_data,
  input  logic                       ret_credit,

  output logic                       miss_valid,
  input  logic                       miss_ready,
  output logic [KEY_BITS-1:0]        miss_key,

  input  logic                       fill_valid,
  input  logic                       fill_sel,
  input  logic [1:0]                 fill_kind,
  input  logic [KEY_BITS-1:0]        fill_key,
  input  logic [4:0]                 fill_beat,
  input  logic [255:0]               fill_data,

  input  logic                       scan_en,
  // The chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]                 scan_out
);

  // Slice reset
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign scan_out = '0;

  // Request port to address unit
  logic                   request_valid;
  logic [141:0]           request_data;
  logic                   request_ready;

  tc_req_port u_req_port (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .scan_en   (scan_en),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_data  (req_data),
    .out_valid (request_valid),
    .out_data  (request_data),
    .out_ready (request_ready)
  );

  // Configuration
  logic                   beat_valid;
  logic [1:0]             beat_kind;
  logic [KEY_BITS-1:0]    beat_key;
  logic [4:0]             beat_index;
  logic [255:0]           beat_data;
  logic [7:0][2:0][11:0]  volume_size_m1;
  logic                   invalidate_valid;
  logic [2:0]             invalidate_volume;

  tc_fill_input u_fill_input (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .fill_valid (fill_valid),
    .fill_sel   (fill_sel),
    .fill_kind  (fill_kind),
    .fill_key   (fill_key),
    .fill_beat  (fill_beat),
    .fill_data  (fill_data),
    .beat_valid (beat_valid),
    .beat_kind  (beat_kind),
    .beat_key   (beat_key),
    .beat_index (beat_index),
    .beat_data  (beat_data)
  );

  tc_config_decode u_config_decode (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .scan_en           (scan_en),
    .beat_valid        (beat_valid),
    .beat_kind         (beat_kind),
    .beat_data         (beat_data[43:0]),
    .volume_size_m1    (volume_size_m1),
    .invalidate_valid  (invalidate_valid),
    .invalidate_volume (invalidate_volume)
  );

  // Address unit
  logic                   lookup_valid;
  sample_addr_t [1:0]     lookup_sample;
  logic                   lookup_ready;

  tc_addr_unit u_addr_unit (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .in_valid       (request_valid),
    .in_data        (request_data),
    .in_ready       (request_ready),
    .volume_size_m1 (volume_size_m1),
    .out_valid      (lookup_valid),
    .out_sample     (lookup_sample),
    .out_ready      (lookup_ready)
  );

  // Directory
  logic                   fifo_push;
  fifo_entry_t            fifo_entry;
  logic                   fifo_space;
  logic                   fill_write_valid;
  logic [3:0]             fill_write_slot;
  logic [4:0]             fill_write_beat;
  logic [255:0]           fill_write_data;
  logic                   fill_write_done;
  logic [3:0]             fill_write_done_slot;
  logic [SLOTS-1:0]       slot_ready;
  logic [SLOTS-1:0]       slot_uniform;
  logic [SLOTS-1:0][15:0] slot_value;
  logic                   release_valid;
  logic [SLOTS-1:0]       release_mask;
  logic                   miss_send;
  logic [KEY_BITS-1:0]    miss_send_key;
  logic                   miss_busy;

  tc_directory u_directory (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .scan_en              (scan_en),
    .lookup_valid         (lookup_valid),
    .lookup_sample        (lookup_sample),
    .lookup_ready         (lookup_ready),
    .fifo_push            (fifo_push),
    .fifo_entry           (fifo_entry),
    .fifo_space           (fifo_space),
    .beat_valid           (beat_valid),
    .beat_kind            (beat_kind),
    .beat_key             (beat_key),
    .beat_index           (beat_index),
    .beat_data            (beat_data),
    .invalidate_valid     (invalidate_valid),
    .invalidate_volume    (invalidate_volume),
    .fill_write_valid     (fill_write_valid),
    .fill_write_slot      (fill_write_slot),
    .fill_write_beat      (fill_write_beat),
    .fill_write_data      (fill_write_data),
    .fill_write_done      (fill_write_done),
    .fill_write_done_slot (fill_write_done_slot),
    .slot_ready           (slot_ready),
    .slot_uniform         (slot_uniform),
    .slot_value           (slot_value),
    .release_valid        (release_valid),
    .release_mask         (release_mask),
    .miss_send            (miss_send),
    .miss_send_key        (miss_send_key),
    .miss_busy            (miss_busy)
  );

  tc_miss_port u_miss_port (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .send       (miss_send),
    .send_key   (miss_send_key),
    .busy       (miss_busy),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_key   (miss_key)
  );

  // FIFO
  logic                   head_valid;
  fifo_entry_t            head_entry;
  logic                   head_pop;

  tc_fifo #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .scan_en    (scan_en),
    .push       (fifo_push),
    .push_entry (fifo_entry),
    .space      (fifo_space),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_entry (head_entry)
  );

  // Fill writes
  logic [BANKS-1:0]       write_bank;
  logic [7:0]             write_address;
  logic [BANKS-1:0][63:0] write_data;

  tc_fill_write u_fill_write (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .scan_en              (scan_en),
    .fill_write_valid     (fill_write_valid),
    .fill_write_slot      (fill_write_slot),
    .fill_write_beat      (fill_write_beat),
    .fill_write_data      (fill_write_data),
    .write_bank           (write_bank),
    .write_address        (write_address),
    .write_data           (write_data),
    .fill_write_done      (fill_write_done),
    .fill_write_done_slot (fill_write_done_slot)
  );

  // Scheduler
  logic                       credit_return;
  logic [BANKS-1:0]           sram_enable;
  logic [BANKS-1:0]           sram_write;
  logic [BANKS-1:0][7:0]      sram_address;
  logic [BANKS-1:0][1:0][1:0] bank_lane;
  logic [1:0]                 issue_valid;
  beat_t                      issue_beat;

  tc_scheduler #(
    .RET_CREDITS (RET_CREDITS)
  ) u_scheduler (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .scan_en            (scan_en),
    .head_valid         (head_valid),
    .head_entry         (head_entry),
    .pop                (head_pop),
    .slot_ready         (slot_ready),
    .slot_uniform       (slot_uniform),
    .credit_return      (credit_return),
    .fill_write_valid   (fill_write_valid),
    .fill_write_bank    (write_bank),
    .fill_write_address (write_address),
    .sram_enable        (sram_enable),
    .sram_write         (sram_write),
    .sram_address       (sram_address),
    .lane               (bank_lane),
    .beat_valid         (issue_valid),
    .beat               (issue_beat)
  );

  // Banks
  logic [BANKS-1:0][1:0][15:0] bank_texel;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    tc_bank u_bank (
      .clk             (clk),
      .rst_n           (rst_n_q),
      .scan_en         (scan_en),
      .sram_enable     (sram_enable[b]),
      .sram_write      (sram_write[b]),
      .sram_address    (sram_address[b]),
      .sram_write_data (write_data[b]),
      .lane            (bank_lane[b]),
      .texel           (bank_texel[b])
    );
  end

  // Crossbar and return port
  logic [1:0]                      footprint_valid;
  logic [1:0][FOOTPRINT_BITS-1:0]  footprint;

  tc_crossbar u_crossbar (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .beat_valid      (issue_valid),
    .beat            (issue_beat),
    .bank_texel      (bank_texel),
    .slot_value      (slot_value),
    .footprint_valid (footprint_valid),
    .footprint       (footprint),
    .release_valid   (release_valid),
    .release_mask    (release_mask)
  );

  tc_ret_port u_ret_port (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .footprint_valid (footprint_valid),
    .footprint       (footprint),
    .credit_return   (credit_return),
    .ret_valid       (ret_valid),
    .ret_data        (ret_data),
    .ret_credit      (ret_credit)
  );

endmodule
