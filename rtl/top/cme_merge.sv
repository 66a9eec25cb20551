// Four-way merge of the partition streams into two lanes, with status records between slots.
module cme_merge (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [3:0]       mrg_valid,
  input  logic [3:0]       mrg_end,
  input  logic [3:0][55:0] mrg_data,
  output logic [3:0]       mrg_credit,
  input  logic             stop,
  input  logic             record_valid,
  input  logic [55:0]      record_data,
  output logic             record_taken,
  output logic             write_valid,
  output logic [113:0]     write_data
);

  // QUEUES
  logic [3:0]             pop_one;
  logic [3:0]             pop_two;
  logic [3:0]             head_valid;
  logic [3:0]             head_end;
  logic [3:0][55:0]       head_data;
  logic [3:0]             second_valid;
  logic [3:0]             second_end;
  logic [3:0][55:0]       second_data;
  logic [3:0][2:0][12:0]  head_key_next;
  logic [3:0][2:0][12:0]  second_key_next;

  for (genvar stream = 0; stream < 4; stream++) begin : g_queue
    cme_merge_queue u_queue (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .mrg_valid       (mrg_valid[stream]),
      .mrg_end         (mrg_end[stream]),
      .mrg_data        (mrg_data[stream]),
      .mrg_credit      (mrg_credit[stream]),
      .pop_one         (pop_one[stream]),
      .pop_two         (pop_two[stream]),
      .head_valid      (head_valid[stream]),
      .head_end        (head_end[stream]),
      .head_data       (head_data[stream]),
      .second_valid    (second_valid[stream]),
      .second_end      (second_end[stream]),
      .second_data     (second_data[stream]),
      .head_key_next   (head_key_next[stream]),
      .second_key_next (second_key_next[stream])
    );
  end

  // KEY ORDER
  // The comparisons for the next cycle are made here for every pop count of
  // both queues and picked by the pops, which keeps the comparators out of the
  // one-cycle pick loop.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][3:0] head_first;     // head i before head j, kept for i < j
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][3:0] second_first;   // second entry of i before head j
  logic [3:0][3:0] beats;
  logic [3:0][2:0] pop_select;

  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      pop_select[stream] = {pop_two[stream], pop_one[stream], ~pop_one[stream] & ~pop_two[stream]};
    end
  end

  // The pairs are unrolled by generate loops and the picks below read whole
  // rows, because Icarus takes a variable index only on the outer dimension
  // of a packed array.
  for (genvar left = 0; left < 4; left++) begin : g_order_row
    for (genvar right = 0; right < 4; right++) begin : g_order
      always_ff @(posedge clk) begin
        head_first[left][right] <= 1'b0;
        second_first[left][right] <= 1'b0;
        for (int left_pop = 0; left_pop < 3; left_pop++) begin
          for (int right_pop = 0; right_pop < 3; right_pop++) begin
            if (pop_select[left][left_pop] & pop_select[right][right_pop]) begin
              if (left < right) begin
                head_first[left][right] <= head_key_next[left][left_pop] <= head_key_next[right][right_pop];
              end
              if (left != right) begin
                second_first[left][right] <= second_key_next[left][left_pop] <= head_key_next[right][right_pop];
              end
            end
          end
        end
      end

      if (left < right) begin : g_upper
        assign beats[left][right] = head_first[left][right];
      end else if (left > right) begin : g_lower
        assign beats[left][right] = ~head_first[right][left];
      end else begin : g_diagonal
        assign beats[left][right] = 1'b1;
      end
    end
  end

  // PICKS
  logic [3:0]      eligible_head;
  logic [3:0]      eligible_second;
  logic [3:0]      first;
  logic [3:0]      own_second;
  logic [3:0][3:0] other_second;   // given first i, head j is the second pick
  logic [3:0]      second_own;
  logic [3:0]      second_head;

  assign eligible_head = head_valid & ~head_end;
  assign eligible_second = second_valid & ~second_end;

  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      logic [3:0] beats_row;
      logic [3:0] second_row;

      beats_row = beats[stream];
      second_row = second_first[stream];
      first[stream] = eligible_head[stream];
      own_second[stream] = eligible_second[stream];
      for (int other = 0; other < 4; other++) begin
        if (other != stream) begin
          first[stream] = first[stream] & (~eligible_head[other] | beats_row[other]);
          own_second[stream] = own_second[stream] & (~eligible_head[other] | second_row[other]);
        end
      end
    end
  end

  // Another head can follow the first pick only once the winner's second
  // entry is known, because a later arrival there may be smaller.
  always_comb begin
    for (int winner = 0; winner < 4; winner++) begin
      logic [3:0] second_row;
      logic [3:0] other_row;

      second_row = second_first[winner];
      for (int stream = 0; stream < 4; stream++) begin
        logic [3:0] beats_row;

        beats_row = beats[stream];
        other_row[stream] = 1'b0;
        if (stream != winner) begin
          other_row[stream] = second_valid[winner] & eligible_head[stream] & (second_end[winner] | ~second_row[stream]);
          for (int other = 0; other < 4; other++) begin
            if ((other != winner) && (other != stream)) begin
              other_row[stream] = other_row[stream] & (~eligible_head[other] | beats_row[other]);
            end
          end
        end
      end
      other_second[winner] = other_row;
    end
  end

  always_comb begin
    second_own = first & own_second;
    second_head = '0;
    for (int winner = 0; winner < 4; winner++) begin
      second_head = second_head | ({4{first[winner]}} & other_second[winner]);
    end
  end

  // SLOT BOUNDARY
  logic all_heads;
  logic any_eligible;
  logic draining;
  logic record_turn;
  logic pick;
  logic consume_ends;

  assign all_heads = &head_valid;
  assign any_eligible = |eligible_head;
  assign record_turn = draining & record_valid;
  assign record_taken = record_turn & ~stop;
  assign pick = all_heads & any_eligible & ~stop & ~record_turn;
  assign consume_ends = all_heads & ~any_eligible & ~record_turn;

  // Records leave only in the boundary that follows a slot's end tokens
  always_ff @(posedge clk) begin
    if (reset) begin
      draining <= 1'b0;
    end else if (consume_ends) begin
      draining <= 1'b1;
    end else if (~record_valid) begin
      draining <= 1'b0;
    end
  end

  always_comb begin
    for (int stream = 0; stream < 4; stream++) begin
      pop_two[stream] = pick & second_own[stream];
      pop_one[stream] = consume_ends | (pick & ((first[stream] & ~own_second[stream]) | second_head[stream]));
    end
  end

  // OUTPUT REGISTER
  logic [55:0] lane0;
  logic [55:0] lane1;
  logic        lane1_valid;

  always_comb begin
    lane0 = '0;
    lane1 = '0;
    for (int stream = 0; stream < 4; stream++) begin
      lane0 = lane0 | ({56{first[stream]}} & head_data[stream]);
      lane1 = lane1 | ({56{second_own[stream]}} & second_data[stream]) | ({56{second_head[stream]}} & head_data[stream]);
    end
    if (record_turn) begin
      lane0 = record_data;
    end
  end

  assign lane1_valid = |(second_own | second_head);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pick | record_taken;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= {pick & lane1_valid, pick | record_taken, lane1, lane0};
  end

endmodule
