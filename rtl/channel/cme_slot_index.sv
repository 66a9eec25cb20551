// Slot index: splits FIFO words into lanes, checks the calendar window and finds the bucket.
module cme_slot_index #(
  parameter int BUCKETS = 16
) (
  input  logic               clk,
  input  logic               reset,

  input  logic               fifo_valid,
  input  logic [113:0]       fifo_word,
  output logic               fifo_pop,

  input  logic               seq_close,
  input  logic               seq_hold,
  input  logic               seq_base_load,
  input  logic [25:0]        seq_base,
  input  logic               cfg_enable,

  input  logic               stall,
  output logic               append_valid,
  output logic               append_report,
  output logic               append_close,
  output logic               append_accept,
  output logic               append_late,
  output logic               append_early,
  output logic [55:0]        append_desc,
  output logic [BUCKETS-1:0] append_bucket,   // one-hot
  output logic               busy
);

  localparam logic [6:0] TIME_REPORT_PORT = 7'd127;

  // BASE
  logic [25:0] base;
  logic [5:0]  base_bucket;
  logic        base_valid;

  // LANE SELECT
  logic         lane_index;           // next lane of the word at the FIFO head
  logic         close_pending;
  logic         close_inject;
  logic         index_advance;
  logic         take;
  logic         last_lane;
  logic         lane_present;
  logic [55:0]  lane_desc;

  // INDEX STAGE
  logic         index_valid;
  logic [55:0]  index_desc;

  // CHECK STAGE
  logic         check_valid;
  logic         check_report;
  logic         check_close;
  logic         check_accept;
  logic         check_late;
  logic         check_early;
  logic [55:0]  check_desc;
  logic [5:0]   check_offset;
  logic [5:0]   check_base_bucket;

  // WINDOW CHECK
  logic [25:0]  relative_slot;
  logic         is_report;
  logic         in_window;

  // BUCKET
  logic [6:0]   bucket_sum;
  logic [5:0]   bucket_index;
  logic [BUCKETS-1:0] bucket_onehot;

  // LANE SELECT
  assign close_inject  = close_pending & ~stall;
  assign index_advance = ~stall & ~close_inject;
  assign take          = fifo_valid & ~seq_hold & index_advance;
  assign last_lane     = lane_index | ~fifo_word[113];
  assign lane_present  = lane_index ? fifo_word[113] : fifo_word[112];
  assign lane_desc     = lane_index ? fifo_word[111:56] : fifo_word[55:0];
  assign fifo_pop      = take & last_lane;

  // A FIFO reset removes the word at the head without a pop, so the lane
  // index is cleared whenever the FIFO shows no word.
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_index <= 1'b0;
    end else if (!fifo_valid) begin
      lane_index <= 1'b0;
    end else if (take) begin
      lane_index <= ~last_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      close_pending <= 1'b0;
    end else if (seq_close) begin
      close_pending <= 1'b1;
    end else if (close_inject) begin
      close_pending <= 1'b0;
    end
  end

  // INDEX STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      index_valid <= 1'b0;
    end else if (index_advance) begin
      index_valid <= take & lane_present;
    end
  end

  always_ff @(posedge clk) begin
    if (index_advance) begin
      index_desc <= lane_desc;
    end
  end

  // WINDOW CHECK
  assign relative_slot = index_desc[55:30] - base;
  assign is_report     = index_desc[23:17] == TIME_REPORT_PORT;
  assign in_window     = relative_slot < 26'(BUCKETS);

  // The base moves as the close token enters the check stage, so that every
  // item behind the token is checked against the new base.
  always_ff @(posedge clk) begin
    if (reset) begin
      base        <= '0;
      base_bucket <= '0;
      base_valid  <= 1'b0;
    end else if (seq_base_load) begin
      base        <= seq_base;
      base_bucket <= '0;
      base_valid  <= 1'b1;
    end else if (close_inject) begin
      base        <= base + 26'd1;
      base_bucket <= (base_bucket == 6'(BUCKETS - 1)) ? 6'd0 : base_bucket + 6'd1;
    end
  end

  // CHECK STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid  <= 1'b0;
      check_report <= 1'b0;
      check_close  <= 1'b0;
      check_accept <= 1'b0;
      check_late   <= 1'b0;
      check_early  <= 1'b0;
      check_offset <= '0;
    end else if (!stall) begin
      if (close_inject) begin
        check_valid  <= 1'b1;
        check_report <= 1'b0;
        check_close  <= 1'b1;
        check_accept <= 1'b0;
        check_late   <= 1'b0;
        check_early  <= 1'b0;
        check_offset <= '0;
      end else begin
        check_valid  <= index_valid & (is_report | cfg_enable);
        check_report <= index_valid & is_report;
        check_close  <= 1'b0;
        check_accept <= index_valid & ~is_report & cfg_enable & base_valid & in_window;
        check_late   <= index_valid & ~is_report & cfg_enable & (~base_valid | relative_slot[25]);
        check_early  <= index_valid & ~is_report & cfg_enable & base_valid & ~relative_slot[25] & ~in_window;
        check_offset <= relative_slot[5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      check_desc        <= index_desc;
      check_base_bucket <= base_bucket;
    end
  end

  // BUCKET
  // One conditional subtract is enough because both terms are below BUCKETS.
  assign bucket_sum   = {1'b0, check_base_bucket} + {1'b0, check_offset};
  assign bucket_index = (bucket_sum >= 7'(BUCKETS)) ? 6'(bucket_sum - 7'(BUCKETS)) : bucket_sum[5:0];

  always_comb begin
    for (int b = 0; b < BUCKETS; b++) begin
      bucket_onehot[b] = (bucket_index == 6'(b)) & (check_accept | check_close);
    end
  end

  // APPEND STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      append_valid  <= 1'b0;
      append_report <= 1'b0;
      append_close  <= 1'b0;
      append_accept <= 1'b0;
      append_late   <= 1'b0;
      append_early  <= 1'b0;
      append_bucket <= '0;
    end else if (!stall) begin
      append_valid  <= check_valid;
      append_report <= check_report;
      append_close  <= check_close;
      append_accept <= check_accept;
      append_late   <= check_late;
      append_early  <= check_early;
      append_bucket <= bucket_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      append_desc <= check_desc;
    end
  end

  assign busy = take | seq_close | close_pending | index_valid | check_valid | append_valid;

  // ASSERTIONS
`ifndef SYNTHESIS
  pop_needs_word: assert property (@(posedge clk) reset || !fifo_pop || fifo_valid);
  one_close_pending: assert property (@(posedge clk) reset || !(seq_close && close_pending));
  base_load_drained: assert property (@(posedge clk) reset || !seq_base_load || !(index_valid || check_valid || append_valid || close_pending));
`endif

endmodule
