// Insertion sorter of 32 entries that orders the descriptors of each drained slot by ts[5:0] and port.
module cme_sorter (
  input  logic        clk,
  input  logic        reset,

  input  logic        walk_valid,
  input  logic        walk_end,
  input  logic [55:0] walk_desc,
  output logic        walk_ready,

  output logic        sort_valid,
  output logic        sort_end,
  output logic [55:0] sort_desc,
  input  logic        sort_ready
);

  localparam int ENTRIES = 32;

  logic                 walk_take;
  logic                 stage_valid;
  logic                 stage_end;
  logic [55:0]          stage_desc;
  logic [12:0]          stage_key;
  logic                 insert;
  logic                 close;

  logic [ENTRIES-1:0]   valid;
  logic [ENTRIES-1:0]   tag;
  logic [55:0]          desc [ENTRIES];
  logic [ENTRIES-1:0]   ahead;          // entry stays ahead of the new descriptor

  logic                 insert_tag;
  logic                 extract_tag;
  logic [1:0]           complete;       // slots whose end is in, not yet extracted
  logic [1:0]           complete_next;
  logic [5:0]           count;
  logic [5:0]           count_next;
  logic [5:0]           slot_size;      // descriptors taken of the slot being walked
  logic [5:0]           slot_size_next;
  logic                 head_in_slot;
  logic                 extract_step;
  logic                 extract;
  logic                 slot_done;

  logic [ENTRIES-1:0]   shift_valid;
  logic [ENTRIES-1:0]   shift_tag;
  logic [55:0]          shift_desc [ENTRIES];
  logic [ENTRIES-1:0]   shift_ahead;
  logic [ENTRIES-1:0]   valid_next;
  logic [ENTRIES-1:0]   tag_next;
  logic [55:0]          desc_next [ENTRIES];

  // INPUT STAGE
  assign walk_take = walk_valid & walk_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= walk_take;
    end
  end

  always_ff @(posedge clk) begin
    stage_end  <= walk_end;
    stage_desc <= walk_desc;
  end

  assign stage_key = stage_desc[29:17];
  assign insert    = stage_valid & ~stage_end;
  assign close     = stage_valid & stage_end;

  // COMPARE
  // Entries of the older slot carry the other tag and always stay ahead.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      ahead[i] = valid[i] & ((tag[i] != insert_tag) | (desc[i][29:17] <= stage_key));
    end
  end

  // EXTRACT
  assign head_in_slot = valid[0] & (tag[0] == extract_tag);
  assign extract_step = (complete != 2'd0) & sort_ready;
  assign extract      = extract_step & head_in_slot;
  assign slot_done    = extract_step & ~head_in_slot;

  assign sort_valid = extract_step;
  assign sort_end   = ~head_in_slot;
  assign sort_desc  = desc[0];

  // SHIFT AND INSERT
  // The entries are first viewed with the head removed, then the new
  // descriptor goes in after the last entry that stays ahead of it.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (extract) begin
        shift_valid[i] = (i < ENTRIES - 1) ? valid[(i + 1) % ENTRIES] : 1'b0;
        shift_tag[i]   = tag[(i + 1) % ENTRIES];
        shift_desc[i]  = desc[(i + 1) % ENTRIES];
        shift_ahead[i] = (i < ENTRIES - 1) ? ahead[(i + 1) % ENTRIES] : 1'b0;
      end else begin
        shift_valid[i] = valid[i];
        shift_tag[i]   = tag[i];
        shift_desc[i]  = desc[i];
        shift_ahead[i] = ahead[i];
      end
    end

    for (int i = 0; i < ENTRIES; i++) begin
      if (!insert || shift_ahead[i]) begin
        valid_next[i] = shift_valid[i];
        tag_next[i]   = shift_tag[i];
        desc_next[i]  = shift_desc[i];
      end else if (i == 0 || shift_ahead[(i + ENTRIES - 1) % ENTRIES]) begin
        valid_next[i] = 1'b1;
        tag_next[i]   = insert_tag;
        desc_next[i]  = stage_desc;
      end else begin
        valid_next[i] = shift_valid[(i + ENTRIES - 1) % ENTRIES];
        tag_next[i]   = shift_tag[(i + ENTRIES - 1) % ENTRIES];
        desc_next[i]  = shift_desc[(i + ENTRIES - 1) % ENTRIES];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    tag <= tag_next;
    for (int i = 0; i < ENTRIES; i++) begin
      desc[i] <= desc_next[i];
    end
  end

  // SLOT ACCOUNTING
  assign count_next     = count + {5'd0, insert} - {5'd0, extract};
  assign complete_next  = complete + {1'b0, close} - {1'b0, slot_done};
  assign slot_size_next = (walk_take & walk_end) ? 6'd0 : slot_size + {5'd0, walk_take};

  always_ff @(posedge clk) begin
    if (reset) begin
      insert_tag  <= 1'b0;
      extract_tag <= 1'b0;
      complete    <= '0;
      count       <= '0;
      slot_size   <= '0;
    end else begin
      insert_tag  <= insert_tag ^ close;
      extract_tag <= extract_tag ^ slot_done;
      complete    <= complete_next;
      count       <= count_next;
      slot_size   <= slot_size_next;
    end
  end

  // WALK READY
  // Registered, so it keeps room for the staged descriptor and one more.
  // A slot never has more than 32 descriptors, so once a full slot has
  // been taken only its end can follow, and the end needs no entry. A
  // third slot waits until the oldest one has left.
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_ready <= 1'b0;
    end else begin
      walk_ready <= ((count_next + {5'd0, walk_take & ~walk_end} < 6'(ENTRIES)) | (slot_size_next == 6'(ENTRIES)))
                  & ({1'b0, complete_next} + {2'd0, walk_take & walk_end} < 3'd2);
    end
  end

endmodule
