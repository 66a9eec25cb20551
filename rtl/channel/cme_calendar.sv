// Calendar core of the channel partition: slot index, append arbiter, four banks and the drain walker.
module cme_calendar #(
  parameter int BUCKETS = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         fifo_valid,
  input  logic [113:0] fifo_word,
  output logic         fifo_pop,

  input  logic         seq_close,
  input  logic         seq_hold,
  input  logic         seq_base_load,
  input  logic [25:0]  seq_base,
  input  logic         cfg_enable,
  output logic [31:0]  seq_time,
  output logic         seq_time_valid,
  output logic [1:0]   seq_progress,
  output logic         seq_empty,

  output logic         event_late,
  output logic         event_early,
  output logic         event_full,
  output logic         event_accept,

  output logic         walk_valid,
  output logic         walk_end,
  output logic [55:0]  walk_desc,
  input  logic         walk_ready
);

  // APPEND STAGE
  logic               append_valid;
  logic               append_report;
  logic               append_close;
  logic               append_accept;
  logic               append_late;
  logic               append_early;
  logic [55:0]        append_desc;
  logic [BUCKETS-1:0] append_bucket;
  logic               index_busy;

  // ARBITER
  logic [3:0] grant;
  logic       append;
  logic       drop_full;
  logic       close_take;
  logic       stall;
  logic       stored;

  // BANKS
  logic [3:0]  bank_ready;
  logic [7:0]  selected_tail [4];
  logic [7:0]  selected_head [4];
  logic [55:0] read_desc [4];
  logic [7:0]  read_next [4];

  // WALKER
  logic [3:0]         bank_block;
  logic [3:0]         bank_read;
  logic [7:0]         read_address;
  logic [3:0]         bank_free;
  logic [7:0]         free_entry;
  logic [3:0]         head_write;
  logic [BUCKETS-1:0] head_bucket;
  logic [7:0]         head_value;
  logic               walker_busy;
  logic               walker_active;
  logic               slot_done;

  cme_slot_index #(
    .BUCKETS (BUCKETS)
  ) u_slot_index (
    .clk           (clk),
    .reset         (reset),
    .fifo_valid    (fifo_valid),
    .fifo_word     (fifo_word),
    .fifo_pop      (fifo_pop),
    .seq_close     (seq_close),
    .seq_hold      (seq_hold),
    .seq_base_load (seq_base_load),
    .seq_base      (seq_base),
    .cfg_enable    (cfg_enable),
    .stall         (stall),
    .append_valid  (append_valid),
    .append_report (append_report),
    .append_close  (append_close),
    .append_accept (append_accept),
    .append_late   (append_late),
    .append_early  (append_early),
    .append_desc   (append_desc),
    .append_bucket (append_bucket),
    .busy          (index_busy)
  );

  cme_append_arbiter #(
    .BUCKETS (BUCKETS)
  ) u_arbiter (
    .clk            (clk),
    .reset          (reset),
    .request_valid  (append_valid),
    .request_accept (append_accept),
    .request_close  (append_close),
    .request_bucket (append_bucket),
    .bank_ready     (bank_ready),
    .bank_walk      (bank_block),
    .walker_busy    (walker_busy),
    .grant          (grant),
    .append         (append),
    .drop_full      (drop_full),
    .close_take     (close_take),
    .stall          (stall),
    .stored         (stored),
    .scan_en        (scan_en)
  );

  for (genvar k = 0; k < 4; k++) begin : g_bank
    cme_bank #(
      .BUCKETS (BUCKETS)
    ) u_bank (
      .clk           (clk),
      .reset         (reset),
      .bucket        (append_bucket),
      .append_write  (grant[k]),
      .append_desc   (append_desc),
      .ready         (bank_ready[k]),
      .selected_tail (selected_tail[k]),
      .selected_head (selected_head[k]),
      .walk_block    (bank_block[k]),
      .walk_read     (bank_read[k]),
      .walk_address  (read_address),
      .read_desc     (read_desc[k]),
      .read_next     (read_next[k]),
      .free_valid    (bank_free[k]),
      .free_entry    (free_entry),
      .head_write    (head_write[k]),
      .head_bucket   (head_bucket),
      .head_value    (head_value),
      .scan_en       (scan_en)
    );
  end

  cme_drain_walker #(
    .BUCKETS (BUCKETS)
  ) u_walker (
    .clk          (clk),
    .reset        (reset),
    .start        (close_take),
    .start_bucket (append_bucket),
    .start_tail   (selected_tail),
    .start_head   (selected_head),
    .bank_block   (bank_block),
    .bank_read    (bank_read),
    .read_address (read_address),
    .read_desc    (read_desc),
    .read_next    (read_next),
    .bank_free    (bank_free),
    .free_entry   (free_entry),
    .head_write   (head_write),
    .head_bucket  (head_bucket),
    .head_value   (head_value),
    .busy         (walker_busy),
    .active       (walker_active),
    .slot_done    (slot_done),
    .walk_valid   (walk_valid),
    .walk_end     (walk_end),
    .walk_desc    (walk_desc),
    .walk_ready   (walk_ready)
  );

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      event_late   <= 1'b0;
      event_early  <= 1'b0;
      event_full   <= 1'b0;
      event_accept <= 1'b0;
    end else begin
      event_late   <= append_valid & append_late;
      event_early  <= append_valid & append_early;
      event_full   <= drop_full;
      event_accept <= append;
    end
  end

  // SEQUENCER STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      seq_time_valid <= 1'b0;
      seq_progress   <= '0;
      seq_empty      <= 1'b0;
    end else begin
      if (append_valid && append_report) begin
        seq_time_valid <= 1'b1;
      end
      if (slot_done) begin
        seq_progress <= seq_progress + 2'd1;
      end
      seq_empty <= ~index_busy & ~stored & ~walker_active;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      seq_time <= '0;
    end else if (append_valid && append_report) begin
      seq_time <= append_desc[55:24];
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  one_event: assert property (@(posedge clk) reset || $onehot0({event_late, event_early, event_full, event_accept}));
`endif

endmodule
