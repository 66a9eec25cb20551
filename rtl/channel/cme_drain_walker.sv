// Drain walker: reads a closed slot's lists bank by bank and sends its descriptors to the sorter.
module cme_drain_walker #(
  parameter int BUCKETS = 16
) (
  input  logic               clk,
  input  logic               reset,

  input  logic               start,
  input  logic [BUCKETS-1:0] start_bucket,    // one-hot
  input  logic [7:0]         start_tail [4],
  input  logic [7:0]         start_head [4],

  output logic [3:0]         bank_block,
  output logic [3:0]         bank_read,
  output logic [7:0]         read_address,
  input  logic [55:0]        read_desc [4],
  input  logic [7:0]         read_next [4],
  output logic [3:0]         bank_free,
  output logic [7:0]         free_entry,
  output logic [3:0]         head_write,
  output logic [BUCKETS-1:0] head_bucket,     // one-hot
  output logic [7:0]         head_value,

  output logic               busy,
  output logic               active,
  output logic               slot_done,

  output logic               walk_valid,
  output logic               walk_end,
  output logic [55:0]        walk_desc,
  input  logic               walk_ready
);

  localparam int DEPTH = 3;

  // WALK STATE
  logic       walking;
  logic       end_pending;
  logic [1:0] bank;
  logic [3:0] bank_onehot;
  logic [7:0] latched_tail [4];
  logic [7:0] latched_head [4];
  logic [7:0] current_tail;
  logic [7:0] address;
  logic       address_valid;
  logic       read_pending;
  logic [7:0] read_entry;

  // NEXT READ
  logic [55:0] returned_desc;
  logic [7:0]  returned_next;
  logic        more;
  logic        want;
  logic [7:0]  want_address;
  logic        room;
  logic        issue;
  logic        bank_done;
  logic [1:0]  next_bank;

  // OUTPUT BUFFER
  logic [55:0] entry_desc [DEPTH];
  logic        entry_end  [DEPTH];
  logic [1:0]  occupancy;
  logic        push;
  logic        push_end;
  logic        pop;
  logic [55:0] push_desc;

  assign bank_onehot   = 4'b0001 << bank;
  assign returned_desc = read_desc[bank];
  assign returned_next = read_next[bank];

  // A read is issued only when the buffer has room for its data in the next
  // cycle without counting on a pop, so walk_ready never reaches the SRAM.
  assign room         = ({1'b0, occupancy} + {2'b00, read_pending}) < 3'(DEPTH);
  assign more         = returned_next != current_tail;
  assign want         = read_pending ? more : address_valid;
  assign want_address = read_pending ? returned_next : address;
  assign issue        = walking & want & room;
  assign bank_done    = walking & ~want;
  assign next_bank    = bank + 2'd1;

  // BANK PORT
  // The port is left to appends only while the walker waits for room with no
  // read in flight, which is known from registers alone.
  assign bank_block   = bank_onehot & {4{walking & (read_pending | (address_valid & room))}};
  assign bank_read    = bank_onehot & {4{issue}};
  assign read_address = want_address;
  assign bank_free    = bank_onehot & {4{walking & read_pending}};
  assign free_entry   = read_entry;
  assign head_write   = bank_onehot & {4{bank_done}};
  assign head_value   = current_tail;

  // WALK
  always_ff @(posedge clk) begin
    if (reset) begin
      walking       <= 1'b0;
      end_pending   <= 1'b0;
      bank          <= '0;
      address_valid <= 1'b0;
      read_pending  <= 1'b0;
    end else begin
      read_pending <= issue;

      if (start) begin
        walking       <= 1'b1;
        bank          <= '0;
        address_valid <= start_head[0] != start_tail[0];
      end else if (bank_done) begin
        if (bank == 2'd3) begin
          walking     <= 1'b0;
          end_pending <= 1'b1;
        end else begin
          bank          <= next_bank;
          address_valid <= latched_head[next_bank] != latched_tail[next_bank];
        end
      end else if (walking) begin
        address_valid <= want & ~issue;
      end

      if (push_end) begin
        end_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int k = 0; k < 4; k++) begin
        latched_tail[k] <= start_tail[k];
        latched_head[k] <= start_head[k];
      end
      head_bucket  <= start_bucket;
      current_tail <= start_tail[0];
      address      <= start_head[0];
    end else if (bank_done) begin
      current_tail <= latched_tail[next_bank];
      address      <= latched_head[next_bank];
    end else if (walking && want && !issue) begin
      address <= want_address;
    end

    if (issue) begin
      read_entry <= want_address;
    end
  end

  // OUTPUT BUFFER
  assign push_desc = returned_desc;
  assign push_end  = end_pending & (occupancy != 2'(DEPTH));
  assign push      = read_pending | push_end;
  assign pop       = walk_valid & walk_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (2'(i) == occupancy - {1'b0, pop})) begin
        entry_desc[i] <= push_desc;
      end else if (pop) begin
        entry_desc[i] <= entry_desc[(i + 1 < DEPTH) ? i + 1 : i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_end[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && (2'(i) == occupancy - {1'b0, pop})) begin
          entry_end[i] <= push_end;
        end else if (pop) begin
          entry_end[i] <= entry_end[(i + 1 < DEPTH) ? i + 1 : i];
        end
      end
    end
  end

  assign walk_valid = occupancy != 2'd0;
  assign walk_end   = entry_end[0];
  assign walk_desc  = entry_desc[0];

  // STATUS
  assign busy      = walking | end_pending;
  assign active    = walking | end_pending | walk_valid;
  assign slot_done = push_end;

  // ASSERTIONS
`ifndef SYNTHESIS
  start_when_idle: assert property (@(posedge clk) reset || !start || !busy);
  buffer_bound: assert property (@(posedge clk) reset || ({1'b0, occupancy} + {2'b00, read_pending}) <= 3'(DEPTH));
  read_only_walking: assert property (@(posedge clk) reset || !read_pending || walking);
`endif

endmodule
