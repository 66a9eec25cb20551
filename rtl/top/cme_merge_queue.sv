// Merge queue of one partition stream, showing its first two entries in registers.
module cme_merge_queue (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            mrg_valid,
  input  logic            mrg_end,
  input  logic [55:0]     mrg_data,
  output logic            mrg_credit,
  input  logic            pop_one,
  input  logic            pop_two,
  output logic            head_valid,
  output logic            head_end,
  output logic [55:0]     head_data,
  output logic            second_valid,
  output logic            second_end,
  output logic [55:0]     second_data,
  output logic [2:0][12:0] head_key_next,    // head key after popping 0, 1 or 2
  output logic [2:0][12:0] second_key_next   // second key after popping 0, 1 or 2
);

  localparam int ENTRIES = 32;
  localparam int HALF = ENTRIES / 2;

  // PIN REGISTERS
  logic        push;
  logic [56:0] incoming;   // {end, descriptor}

  always_ff @(posedge clk) begin
    if (reset) begin
      push <= 1'b0;
    end else begin
      push <= mrg_valid;
    end
  end

  always_ff @(posedge clk) begin
    incoming <= {mrg_end, mrg_data};
  end

  // STORAGE
  // Entries alternate between an even and an odd bank so that the two entries
  // behind the heads come from two 16-way multiplexers.
  logic [4:0]  write_pointer;
  logic [56:0] even_entry [HALF];
  logic [56:0] odd_entry [HALF];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 5'd1;
    end
  end

  for (genvar slot = 0; slot < HALF; slot++) begin : g_entry
    logic even_clk;
    logic odd_clk;

    cme_clock_gate u_even_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == 5'(2 * slot))),
      .scan_en   (scan_en),
      .gated_clk (even_clk)
    );

    cme_clock_gate u_odd_gate (
      .clk       (clk),
      .enable    (push & (write_pointer == 5'(2 * slot + 1))),
      .scan_en   (scan_en),
      .gated_clk (odd_clk)
    );

    logic [56:0] even_value;
    logic [56:0] odd_value;

    always_ff @(posedge even_clk) begin
      even_value <= incoming;
    end

    always_ff @(posedge odd_clk) begin
      odd_value <= incoming;
    end

    assign even_entry[slot] = even_value;
    assign odd_entry[slot] = odd_value;
  end

  // LOOKAHEAD READS
  logic [4:0]  third_pointer;   // entry behind the two heads
  logic [3:0]  even_index;
  logic [3:0]  odd_index;
  logic [56:0] even_read;
  logic [56:0] odd_read;
  logic [56:0] third;
  logic [56:0] fourth;

  assign odd_index = third_pointer[4:1];
  assign even_index = third_pointer[4:1] + {3'd0, third_pointer[0]};
  assign even_read = even_entry[even_index];
  assign odd_read = odd_entry[odd_index];
  assign third = third_pointer[0] ? odd_read : even_read;
  assign fourth = third_pointer[0] ? even_read : odd_read;

  // CANDIDATES
  logic [5:0]        count;
  logic [3:0]        fill;   // count >= 1, 2, 3, 4
  logic [56:0]       head;
  logic [56:0]       second;
  logic [2:0][5:0]   count_after;
  logic [2:0][3:0]   fill_after;
  logic [2:0][56:0]  head_after;
  logic [2:0][56:0]  second_after;

  // These are generate loops, because Icarus takes a variable index only on
  // the outer dimension of a packed array.
  for (genvar popped = 0; popped < 3; popped++) begin : g_after
    assign count_after[popped] = count + {5'd0, push} - 6'(popped);
    for (genvar level = 0; level < 4; level++) begin : g_fill
      assign fill_after[popped][level] = count_after[popped] > 6'(level);
    end
  end

  assign head_after[0] = fill[0] ? head : incoming;
  assign head_after[1] = fill[1] ? second : incoming;
  assign head_after[2] = fill[2] ? third : incoming;
  assign second_after[0] = fill[1] ? second : incoming;
  assign second_after[1] = fill[2] ? third : incoming;
  assign second_after[2] = fill[3] ? fourth : incoming;

  for (genvar popped = 0; popped < 3; popped++) begin : g_key
    assign head_key_next[popped] = head_after[popped][29:17];
    assign second_key_next[popped] = second_after[popped][29:17];
  end

  // HEAD UPDATE
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      fill <= '0;
      third_pointer <= 5'd2;
    end else if (pop_two) begin
      count <= count_after[2];
      fill <= fill_after[2];
      third_pointer <= third_pointer + 5'd2;
    end else if (pop_one) begin
      count <= count_after[1];
      fill <= fill_after[1];
      third_pointer <= third_pointer + 5'd1;
    end else begin
      count <= count_after[0];
      fill <= fill_after[0];
    end
  end

  always_ff @(posedge clk) begin
    if (pop_two) begin
      head <= head_after[2];
      second <= second_after[2];
    end else if (pop_one) begin
      head <= head_after[1];
      second <= second_after[1];
    end else begin
      head <= head_after[0];
      second <= second_after[0];
    end
  end

  assign head_valid = fill[0];
  assign head_end = head[56];
  assign head_data = head[55:0];
  assign second_valid = fill[1];
  assign second_end = second[56];
  assign second_data = second[55:0];

  // CREDITS
  // Two entries can leave in one cycle, so the credits wait in a backlog and
  // return one per cycle.
  logic [1:0] popped_last;
  logic [5:0] credit_backlog;
  logic       credit_next;

  assign credit_next = credit_backlog != 6'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      popped_last <= '0;
      credit_backlog <= '0;
      mrg_credit <= 1'b0;
    end else begin
      popped_last <= {pop_two, pop_one};
      credit_backlog <= credit_backlog + {4'd0, popped_last} - {5'd0, credit_next};
      mrg_credit <= credit_next;
    end
  end

endmodule
