// Append arbiter: picks a bank per append and keeps the per-bucket rotation and slot counts.
module cme_append_arbiter #(
  parameter int BUCKETS = 16
) (
  input  logic               clk,
  input  logic               reset,

  input  logic               request_valid,
  input  logic               request_accept,
  input  logic               request_close,
  input  logic [BUCKETS-1:0] request_bucket,   // one-hot

  input  logic [3:0]         bank_ready,       // bank has a reserved free entry
  input  logic [3:0]         bank_walk,        // walker uses the bank this cycle
  input  logic               walker_busy,

  output logic [3:0]         grant,
  output logic               append,
  output logic               drop_full,
  output logic               close_take,
  output logic               stall,
  output logic               stored,

  input  logic               scan_en
);

  localparam int SLOT_LIMIT = 32;

  logic [1:0] rotation [BUCKETS];
  logic [5:0] slot_count [BUCKETS];

  logic [1:0] selected_rotation;
  logic [5:0] selected_count;
  logic       slot_full;
  logic [3:0] available;
  logic       any_available;
  logic       any_ready;
  logic       accept;
  logic [3:0] pick;
  logic [1:0] granted_bank;

  // BUCKET LOOKUP
  always_comb begin
    selected_rotation = '0;
    selected_count    = '0;
    for (int b = 0; b < BUCKETS; b++) begin
      selected_rotation = selected_rotation | (rotation[b] & {2{request_bucket[b]}});
      selected_count    = selected_count | (slot_count[b] & {6{request_bucket[b]}});
    end
  end

  assign slot_full = selected_count >= 6'(SLOT_LIMIT);

  // BANK CHOICE
  assign available     = bank_ready & ~bank_walk;
  assign any_available = |available;
  assign any_ready     = |bank_ready;
  assign accept        = request_valid & request_accept;

  // Rotation order starting at the bucket's pointer
  always_comb begin
    logic [1:0] candidate;
    pick         = '0;
    granted_bank = '0;
    for (int step = 3; step >= 0; step--) begin
      candidate = selected_rotation + 2'(step);
      if (available[candidate]) begin
        pick         = 4'b0001 << candidate;
        granted_bank = candidate;
      end
    end
  end

  // A bank that only the walker blocks frees up within a walk, so the append
  // waits for it instead of dropping. The wait ignores the slot limit to keep
  // the stall off the count lookup, and the limit then drops it a cycle later.
  assign stall      = request_valid & ((request_accept & ~any_available & any_ready) | (request_close & walker_busy));
  assign append     = accept & ~slot_full & any_available;
  assign drop_full  = accept & ~stall & (slot_full | ~any_ready);
  assign close_take = request_valid & request_close & ~walker_busy;
  assign grant      = pick & {4{append}};

  // ROTATION AND COUNT TABLES
  for (genvar b = 0; b < BUCKETS; b++) begin : g_row
    logic       row_clock;
    logic [1:0] rotation_row;
    logic [5:0] count_row;

    cme_clock_gate u_gate (
      .clk       (clk),
      .enable    (reset | (request_bucket[b] & (append | close_take))),
      .scan_en   (scan_en),
      .gated_clk (row_clock)
    );

    always_ff @(posedge row_clock) begin
      if (reset) begin
        rotation_row <= '0;
        count_row    <= '0;
      end else if (append) begin
        rotation_row <= granted_bank + 2'd1;
        count_row    <= count_row + 6'd1;
      end else begin
        count_row    <= '0;
      end
    end

    assign rotation[b]   = rotation_row;
    assign slot_count[b] = count_row;
  end

  always_comb begin
    stored = 1'b0;
    for (int b = 0; b < BUCKETS; b++) begin
      stored = stored | (slot_count[b] != '0);
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  grant_one_hot: assert property (@(posedge clk) reset || !append || $onehot(grant));
  grant_not_walked: assert property (@(posedge clk) reset || (grant & bank_walk) == 4'd0);
  bucket_one_hot: assert property (@(posedge clk) reset || !(accept || (request_valid && request_close)) || $onehot(request_bucket));
  count_in_limit: assert property (@(posedge clk) reset || selected_count <= 6'(SLOT_LIMIT));
`endif

endmodule
