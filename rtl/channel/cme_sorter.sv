// Insertion sorter that orders the word indices of each walked slot by ts[5:0] and port.
module cme_sorter (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         walk_valid,
  input  logic         walk_end,
  input  logic [55:0]  walk_desc,
  output logic         walk_ready,

  output logic         write_enable,
  output logic [5:0]   write_address,
  output logic [55:0]  write_data,

  output logic         sort_valid,
  output logic         sort_half,
  output logic [5:0]   sort_count,
  output logic [159:0] sort_order,
  input  logic         sort_ready
);

  localparam int ENTRIES = 32;

  logic               walk_take;
  logic               stage_valid;
  logic [55:0]        stage_desc;
  logic [12:0]        stage_key;

  logic [ENTRIES-1:0] valid;
  logic [12:0]        key   [ENTRIES];
  logic [4:0]         index [ENTRIES];
  logic [ENTRIES-1:0] ahead;            // entry stays ahead of the new key
  logic [ENTRIES-1:0] above_ahead;      // the entry above stays ahead
  logic [12:0]        previous_key   [ENTRIES];
  logic [4:0]         previous_index [ENTRIES];

  logic               fill_half;
  logic [5:0]         slot_size;        // keys inserted for the slot being walked
  logic [4:0]         new_index;
  logic               slot_closed;      // end taken, order not yet handed over
  logic               slot_closed_next;
  logic               transfer;

  // INPUT STAGE
  assign walk_take = walk_valid & walk_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= walk_take & ~walk_end;
    end
  end

  always_ff @(posedge clk) begin
    stage_desc <= walk_desc;
  end

  assign stage_key = stage_desc[29:17];

  // DESCRIPTOR WRITE
  // Descriptors stay where they are written. Only the key and the word index move.
  assign write_enable  = stage_valid;
  assign new_index     = slot_size[4:0];
  assign write_address = {fill_half, new_index};
  assign write_data    = stage_desc;

  // COMPARE
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      ahead[i] = valid[i] & (key[i] <= stage_key);
    end
  end

  assign above_ahead = {ahead[ENTRIES-2:0], 1'b1};

  always_comb begin
    previous_key[0]   = stage_key;
    previous_index[0] = new_index;
    for (int i = 1; i < ENTRIES; i++) begin
      previous_key[i]   = key[i - 1];
      previous_index[i] = index[i - 1];
    end
  end

  // ENTRIES
  // An entry is clocked only when the new key lands in it or pushes it down
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clock;
    logic [12:0] entry_key;
    logic [4:0]  entry_index;

    cme_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_valid & ~ahead[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_key   <= above_ahead[i] ? stage_key : previous_key[i];
      entry_index <= above_ahead[i] ? new_index : previous_index[i];
    end

    assign key[i]   = entry_key;
    assign index[i] = entry_index;
  end

  always_ff @(posedge clk) begin
    if (reset | transfer) begin
      valid <= '0;
    end else if (stage_valid) begin
      valid <= {valid[ENTRIES-2:0], 1'b1};
    end
  end

  // HANDOVER
  assign sort_valid = slot_closed;
  assign sort_half  = fill_half;
  assign sort_count = slot_size;
  assign transfer   = slot_closed & sort_ready;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      sort_order[5*i +: 5] = index[i];
    end
  end

  // SLOT ACCOUNTING
  assign slot_closed_next = (walk_take & walk_end) | (slot_closed & ~transfer);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_half   <= 1'b0;
      slot_size   <= '0;
      slot_closed <= 1'b0;
    end else begin
      if (transfer) begin
        fill_half <= ~fill_half;
        slot_size <= '0;
      end else if (stage_valid) begin
        slot_size <= slot_size + 6'd1;
      end
      slot_closed <= slot_closed_next;
    end
  end

  // WALK READY
  // Registered. The walk stops from the end of a slot until its order has
  // been handed over, because the sorter still holds that slot and the next
  // slot's half is still being streamed. A slot never has more than 32
  // descriptors, so the entries cannot overflow.
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_ready <= 1'b0;
    end else begin
      walk_ready <= ~slot_closed_next;
    end
  end

endmodule
