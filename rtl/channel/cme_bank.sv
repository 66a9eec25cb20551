// Calendar bank: one SRAM of linked bucket lists with its head, tail and free-entry tables.
module cme_bank #(
  parameter int BUCKETS = 16
) (
  input  logic               clk,
  input  logic               reset,

  input  logic [BUCKETS-1:0] bucket,           // one-hot, append stage
  input  logic               append_write,
  input  logic [55:0]        append_desc,
  output logic               ready,            // a reserved free entry is waiting
  output logic [7:0]         selected_tail,
  output logic [7:0]         selected_head,

  input  logic               walk_block,
  input  logic               walk_read,
  input  logic [7:0]         walk_address,
  output logic [55:0]        read_desc,
  output logic [7:0]         read_next,
  input  logic               free_valid,
  input  logic [7:0]         free_entry,
  input  logic               head_write,
  input  logic [BUCKETS-1:0] head_bucket,      // one-hot
  input  logic [7:0]         head_value,

  input  logic               scan_en
);

  localparam int ENTRIES = 256;
  localparam int GROUPS  = 16;

  // LIST TABLES
  logic [7:0] tail_table [BUCKETS];
  logic [7:0] head_table [BUCKETS];

  // FREE ENTRIES
  logic [ENTRIES-1:0] free_map;
  logic [GROUPS-1:0]  group_any;
  logic [GROUPS-1:0]  group_two;
  logic [3:0]         group_first  [GROUPS];
  logic [3:0]         group_second [GROUPS];
  logic [GROUPS-1:0]  first_group;
  logic [GROUPS-1:0]  second_group;
  logic [7:0]         candidate_low;
  logic [7:0]         candidate_next;
  logic               candidate_low_valid;
  logic               candidate_next_valid;
  logic               low_usable;
  logic               next_usable;
  logic [7:0]         refill_entry;
  logic               refill;
  logic [7:0]         last_refill;
  logic               last_refill_valid;

  // RESERVED ENTRIES
  logic [7:0] reserved [2];
  logic [1:0] reserved_count;
  logic [1:0] count_after_take;

  // SRAM PORT
  logic        sram_enable;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;

  function automatic logic [15:0] lowest_bit(input logic [15:0] bits);
    return bits & (~bits + 16'd1);
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      index = index | (4'(i) & {4{onehot[i]}});
    end
    return index;
  endfunction

  function automatic logic [255:0] decode(input logic [7:0] entry);
    logic [15:0]  high;
    logic [15:0]  low;
    logic [255:0] lines;
    high = 16'd1 << entry[7:4];
    low  = 16'd1 << entry[3:0];
    for (int h = 0; h < 16; h++) begin
      lines[16*h +: 16] = low & {16{high[h]}};
    end
    return lines;
  endfunction

  // TABLE LOOKUP
  always_comb begin
    selected_tail = '0;
    selected_head = '0;
    for (int b = 0; b < BUCKETS; b++) begin
      selected_tail = selected_tail | (tail_table[b] & {8{bucket[b]}});
      selected_head = selected_head | (head_table[b] & {8{bucket[b]}});
    end
  end

  // Bucket b starts with entry b as its own reserved tail, so every list is
  // empty. Each row has its own clock gate, opened by a write or the reset.
  for (genvar b = 0; b < BUCKETS; b++) begin : g_row
    logic       tail_clock;
    logic       head_clock;
    logic [7:0] tail_row;
    logic [7:0] head_row;

    cme_clock_gate u_tail_gate (
      .clk       (clk),
      .enable    (reset | (append_write & bucket[b])),
      .scan_en   (scan_en),
      .gated_clk (tail_clock)
    );

    cme_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (reset | (head_write & head_bucket[b])),
      .scan_en   (scan_en),
      .gated_clk (head_clock)
    );

    always_ff @(posedge tail_clock) begin
      tail_row <= reset ? 8'(b) : reserved[0];
    end

    always_ff @(posedge head_clock) begin
      head_row <= reset ? 8'(b) : head_value;
    end

    assign tail_table[b] = tail_row;
    assign head_table[b] = head_row;
  end

  // SRAM
  // Word layout: descriptor in [63:8], next entry in [7:0]
  assign sram_enable     = walk_read | append_write;
  assign sram_address    = walk_block ? walk_address : selected_tail;
  assign sram_write_data = {append_desc, reserved[0]};

  cme_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (append_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  assign read_desc = sram_read_data[63:8];
  assign read_next = sram_read_data[7:0];

  // FREE SEARCH, GROUP STAGE
  // The two lowest free entries of each group of 16 are registered, so the
  // pick below sees the map one cycle old.
  always_ff @(posedge clk) begin
    if (reset) begin
      group_any <= '0;
      group_two <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        group_first[g]  <= '0;
        group_second[g] <= '0;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        logic [15:0] bits;
        logic [15:0] rest;
        bits = free_map[16*g +: 16];
        rest = bits & (bits - 16'd1);
        group_any[g]    <= |bits;
        group_two[g]    <= |rest;
        group_first[g]  <= encode(lowest_bit(bits));
        group_second[g] <= encode(lowest_bit(rest));
      end
    end
  end

  // FREE SEARCH, PICK STAGE
  always_comb begin
    logic [3:0] first_low;
    logic [3:0] first_second;
    logic [3:0] second_low;
    logic       first_has_two;
    first_group   = lowest_bit(group_any);
    second_group  = lowest_bit(group_any & (group_any - 16'd1));
    first_low     = '0;
    first_second  = '0;
    second_low    = '0;
    first_has_two = |(first_group & group_two);
    for (int g = 0; g < GROUPS; g++) begin
      first_low    = first_low | (group_first[g] & {4{first_group[g]}});
      first_second = first_second | (group_second[g] & {4{first_group[g]}});
      second_low   = second_low | (group_first[g] & {4{second_group[g]}});
    end
    candidate_low        = {encode(first_group), first_low};
    candidate_low_valid  = |group_any;
    candidate_next       = first_has_two ? {encode(first_group), first_second} : {encode(second_group), second_low};
    candidate_next_valid = first_has_two | (|second_group);
  end

  // The map seen by the pick stage still holds the entry reserved in the
  // previous cycle, and no other reserved entry. Of the two lowest candidates
  // at most one is that entry, so the other one is taken.
  assign low_usable   = candidate_low_valid & ~(last_refill_valid & (candidate_low == last_refill));
  assign next_usable  = candidate_next_valid & ~(last_refill_valid & (candidate_next == last_refill));
  assign refill_entry = low_usable ? candidate_low : candidate_next;

  // RESERVED ENTRIES
  assign count_after_take = reserved_count - {1'b0, append_write};
  assign refill           = (low_usable | next_usable) & (count_after_take != 2'd2);
  assign ready            = reserved_count != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved_count    <= '0;
      last_refill_valid <= 1'b0;
    end else begin
      reserved_count    <= count_after_take + {1'b0, refill};
      last_refill_valid <= refill;
    end
  end

  always_ff @(posedge clk) begin
    if (append_write) begin
      reserved[0] <= (refill && count_after_take == 2'd0) ? refill_entry : reserved[1];
    end else if (refill && reserved_count == 2'd0) begin
      reserved[0] <= refill_entry;
    end
    if (refill && count_after_take == 2'd1) begin
      reserved[1] <= refill_entry;
    end
    if (refill) begin
      last_refill <= refill_entry;
    end
  end

  // FREE MAP
  // An entry leaves the map when it is reserved, not when an append takes it.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= {{(ENTRIES - BUCKETS){1'b1}}, {BUCKETS{1'b0}}};
    end else begin
      free_map <= (free_map & ~(decode(refill_entry) & {ENTRIES{refill}})) | (decode(free_entry) & {ENTRIES{free_valid}});
    end
  end

  // ASSERTIONS
`ifndef SYNTHESIS
  refill_is_free: assert property (@(posedge clk) reset || !refill || free_map[refill_entry]);
  reserved_not_free: assert property (@(posedge clk) reset || reserved_count == 2'd0 || !free_map[reserved[0]]);
  second_not_free: assert property (@(posedge clk) reset || reserved_count != 2'd2 || (!free_map[reserved[1]] && reserved[0] != reserved[1]));
  freed_was_used: assert property (@(posedge clk) reset || !free_valid || !free_map[free_entry]);
  append_has_entry: assert property (@(posedge clk) reset || !append_write || ready);
  one_port_user: assert property (@(posedge clk) reset || !(append_write && (walk_read || walk_block)));
  walk_holds_port: assert property (@(posedge clk) reset || !walk_read || walk_block);
`endif

endmodule
