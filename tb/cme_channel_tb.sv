`timescale 1ns/1ps
module cme_channel_tb;

  import cme_bench_pkg::*;

  localparam real WATCHDOG_NS = 40000.0;
  localparam int GUARD_NS = 128;
  localparam int CREDITS = 32;
  localparam int EMPTY_LEAD = 3;            // core_clk edges before an event
  localparam int HOLD_VALID = 2;            // seq_empty valid from H + 2
  localparam int RESUME_EDGES = 6;          // no event before R + 6
  localparam int LOAD_LIMIT = 2000;         // edges under hold without seq_empty
  localparam int LATE = 0;
  localparam int EARLY = 1;
  localparam int FULL = 2;
  localparam int ACCEPT = 3;

  // A close or load can meet a descriptor anywhere in this window around its
  // transfer, so every base in effect there is a candidate for its outcome.
  localparam real SETTLE_NS = 30.0;
  localparam real LATENCY_NS = 80.0;
  localparam real NEVER = 1.0e12;

  logic         core_clk;
  logic         core_rst_n;
  logic         grp_clk;
  logic         grp_rst_n;
  logic [1:0]   grp_valid;
  logic [111:0] grp_data;
  logic         grp_ready;
  logic         seq_close;
  logic         seq_hold;
  logic         seq_base_load;
  logic [25:0]  seq_base;
  logic [31:0]  seq_time;
  logic         seq_time_valid;
  logic [1:0]   seq_progress;
  logic         seq_empty;
  logic         mrg_valid;
  logic         mrg_end;
  logic [55:0]  mrg_data;
  logic         mrg_credit;
  logic         cfg_enable;
  logic         cnt_late;
  logic         cnt_early;
  logic         cnt_full;
  logic         cnt_accept;
  logic [3:0]   scan_out;

  // CLOCKS

  real core_period;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.25;
    end
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The group clock runs 0.2% slow so that the FIFO sees every phase.
  initial begin
    grp_clk = 1'b0;
    #0.37;
    forever #1.603 grp_clk = ~grp_clk;
  end

  // DESIGN

  cme_bench_group #(.GROUP(0)) u_driver (
    .grp_clk    (grp_clk),
    .core_rst_n (core_rst_n),
    .grp_rst_n  (grp_rst_n),
    .ready      (grp_ready),
    .valid      (grp_valid),
    .data       (grp_data)
  );

  cme_channel dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .grp_clk        (grp_clk),
    .grp_rst_n      (grp_rst_n),
    .grp_valid      (grp_valid),
    .grp_data       (grp_data),
    .grp_ready      (grp_ready),
    .seq_close      (seq_close),
    .seq_hold       (seq_hold),
    .seq_base_load  (seq_base_load),
    .seq_base       (seq_base),
    .seq_time       (seq_time),
    .seq_time_valid (seq_time_valid),
    .seq_progress   (seq_progress),
    .seq_empty      (seq_empty),
    .mrg_valid      (mrg_valid),
    .mrg_end        (mrg_end),
    .mrg_data       (mrg_data),
    .mrg_credit     (mrg_credit),
    .cfg_enable     (cfg_enable),
    .cnt_late       (cnt_late),
    .cnt_early      (cnt_early),
    .cnt_full       (cnt_full),
    .cnt_accept     (cnt_accept),
    .scan_en        (1'b0),
    .scan_in        (4'h0),
    .scan_out       (scan_out)
  );

  // SCOREBOARD STATE

  // Descriptors by handle, and the order they were taken in
  logic [55:0] taken_word [HANDLES];
  realtime     taken_at [HANDLES];
  int          next_report [HANDLES];
  bit          counted [HANDLES];
  bit          delivered_once [HANDLES];
  bit [3:0]    allowed [HANDLES];
  int          taken_order [$];
  int          awaiting_report [$];
  int          enabled_taken;
  int          resolved;

  // Time reports in stream order
  logic [31:0] report_ts [$];
  int          report_before [$];
  realtime     report_seen_at [$];
  int          report_next;

  // Base epochs, each from the edge that drove its close or load
  realtime     epoch_start [$];
  logic [25:0] epoch_base [$];
  bit          epoch_set [$];
  int          epoch_generation [$];
  int          generation;

  // Holds, from the edge that raised seq_hold to the edge that dropped it
  realtime     hold_begin [$];
  realtime     hold_finish [$];

  // Expected outcomes, definite and possible
  int          definite [4];
  int          possible [4];
  int          ambiguous;
  int          events [4];
  int          events_total;
  int          count_definite [longint];
  int          count_possible [longint];

  // Sequencer
  bit          base_set;
  logic [25:0] base;
  int          closes_issued;
  int          closes_done;
  logic [25:0] closing [$];
  int          stream_length;
  bit          key_valid;
  logic [12:0] last_key;
  int          delivered_total_here;

  // Credits
  int          entries_received;
  int          credits_returned;
  int          credit_due [$];
  longint      credit_stall_until;
  int          credit_delay_max;

  // Accepted descriptors, in event order, that may still be stored
  int          accepted_queue [$];

  // Exact stream order, when the bank of every append is known
  bit          exact_order;
  bit          expected_end [$];
  logic [55:0] expected_word [$];

  // Checks that ran
  int          exact_checks;
  int          stored_checks;
  int          event_checks;
  int          hold_reads;
  int          resume_checks;
  int          stream_checks;
  int          end_checks;
  int          credit_checks;
  int          time_checks;
  int          quiet_checks;

  initial begin
    enabled_taken = 0;
    resolved = 0;
    report_next = 0;
    generation = 0;
    epoch_start.push_back(0.0);
    epoch_base.push_back('0);
    epoch_set.push_back(0);
    epoch_generation.push_back(0);
    ambiguous = 0;
    events_total = 0;
    for (int kind = 0; kind < 4; kind++) begin
      definite[kind] = 0;
      possible[kind] = 0;
      events[kind] = 0;
    end
    base_set = 0;
    base = '0;
    closes_issued = 0;
    closes_done = 0;
    stream_length = 0;
    key_valid = 0;
    last_key = '0;
    delivered_total_here = 0;
    entries_received = 0;
    credits_returned = 0;
    credit_stall_until = 0;
    credit_delay_max = 12;
    event_checks = 0;
    hold_reads = 0;
    resume_checks = 0;
    stream_checks = 0;
    end_checks = 0;
    credit_checks = 0;
    time_checks = 0;
    quiet_checks = 0;
    exact_checks = 0;
    stored_checks = 0;
    exact_order = 0;
  end

  function automatic string kind_name(int kind);
    case (kind)
      LATE: return "late";
      EARLY: return "early";
      FULL: return "full";
      default: return "accept";
    endcase
  endfunction

  // GROUP BUS MONITOR

  function automatic void note_taken(logic [55:0] word);
    int index;
    if (word[23:17] == REPORT_PORT) begin
      report_ts.push_back(word[55:24]);
      report_before.push_back(enabled_taken);
      report_seen_at.push_back(NEVER);
      while (awaiting_report.size() > 0) begin
        next_report[awaiting_report.pop_front()] = report_ts.size() - 1;
      end
      return;
    end
    index = word[14:0];
    taken_word[index] = word;
    taken_at[index] = $realtime;
    next_report[index] = -1;
    counted[index] = $sampled(cfg_enable);
    delivered_once[index] = 0;
    if (cfg_enable) begin
      enabled_taken++;
      taken_order.push_back(index);
      awaiting_report.push_back(index);
    end
  endfunction

  always @(posedge grp_clk) begin
    if ($sampled(grp_ready) && $sampled(grp_valid[0])) begin
      note_taken($sampled(grp_data[55:0]));
      if ($sampled(grp_valid[1])) begin
        note_taken($sampled(grp_data[111:56]));
      end
    end
  end

  // OUTCOME PREDICTION

  function automatic int classify(logic [25:0] slot, int epoch);
    logic [25:0] offset;
    if (!epoch_set[epoch]) begin
      return LATE;
    end
    offset = slot - epoch_base[epoch];
    if (offset[25]) begin
      return LATE;
    end
    return (offset < BUCKETS) ? ACCEPT : EARLY;
  endfunction

  // Resolve in the partition's order, since the cap of 32 per slot counts
  // the descriptors ahead.
  function automatic void resolve(int index);
    realtime low;
    realtime high;
    bit [3:0] outcome;
    int newest;
    longint key;

    low = taken_at[index] - SETTLE_NS;
    high = taken_at[index] + LATENCY_NS;
    for (int hold = 0; hold < hold_begin.size(); hold++) begin
      if (hold_begin[hold] <= high && hold_finish[hold] >= low && hold_finish[hold] + LATENCY_NS > high) begin
        high = hold_finish[hold] + LATENCY_NS;
      end
    end
    // A close decided on a later report cannot reach this descriptor.
    if (next_report[index] >= 0 && report_seen_at[next_report[index]] < high) begin
      high = report_seen_at[next_report[index]];
    end

    outcome = '0;
    newest = 0;
    for (int epoch = 0; epoch < epoch_start.size(); epoch++) begin
      if (epoch_start[epoch] < high && (epoch == epoch_start.size() - 1 || epoch_start[epoch + 1] > low)) begin
        outcome[classify(taken_word[index][55:30], epoch)] = 1'b1;
        newest = epoch;
      end
    end

    key = (longint'(epoch_generation[newest]) << 26) | longint'(taken_word[index][55:30]);
    if (outcome[ACCEPT]) begin
      if (!count_definite.exists(key)) begin
        count_definite[key] = 0;
        count_possible[key] = 0;
      end
      if (count_definite[key] >= SLOT_LIMIT) begin
        outcome[ACCEPT] = 1'b0;
        outcome[FULL] = 1'b1;
      end else begin
        if (count_possible[key] >= SLOT_LIMIT) begin
          outcome[FULL] = 1'b1;
        end
        count_possible[key]++;
        if (outcome == 4'b1000) begin
          count_definite[key]++;
        end
      end
    end

    allowed[index] = outcome;
    if ($countones(outcome) > 1) begin
      ambiguous++;
    end
    for (int kind = 0; kind < 4; kind++) begin
      if (outcome[kind]) begin
        possible[kind]++;
        if ($countones(outcome) == 1) begin
          definite[kind]++;
        end
      end
    end
  endfunction

  // With the bus idle and every slot streamed, each descriptor taken so far
  // has its outcome, and the accepted ones have all left.
  task automatic quiet_check(string phase);
    while (resolved < taken_order.size()) begin
      int index;
      index = taken_order[resolved];
      resolve(index);
      if (allowed[index] == 4'b1000 && !delivered_once[index]) begin
        fail($sformatf("%s: accepted descriptor never streamed: %s", phase, describe(taken_word[index])));
      end
      if (!allowed[index][ACCEPT] && delivered_once[index]) begin
        fail($sformatf("%s: streamed a descriptor that should drop: %s", phase, describe(taken_word[index])));
      end
      resolved++;
    end
    if (events_total != enabled_taken) begin
      fail($sformatf("%s: %0d event pulses for %0d descriptors taken", phase, events_total, enabled_taken));
    end
    for (int kind = 0; kind < 4; kind++) begin
      if (events[kind] < definite[kind] || events[kind] > possible[kind]) begin
        fail($sformatf("%s: %0d %s events, expected %0d to %0d", phase, events[kind], kind_name(kind),
                       definite[kind], possible[kind]));
      end
    end
    if (events[ACCEPT] != delivered_total_here) begin
      fail($sformatf("%s: %0d accepted, %0d streamed", phase, events[ACCEPT], delivered_total_here));
    end
    $display("%0.3f ns: %s: taken %0d, late %0d early %0d full %0d accept %0d, %0d ambiguous",
             $realtime, phase, enabled_taken, events[LATE], events[EARLY], events[FULL], events[ACCEPT],
             ambiguous);
    quiet_checks++;
  endtask

  // CORE SIDE
  // Every pin is read at a core_clk edge with $sampled, as the partition's
  // own flops take it before the edge, and every input is driven with
  // nonblocking assignments.

  int          hold_length;
  bit          hold_request;
  bit          hold_load;
  logic [25:0] hold_value;
  bit          hold_done;
  int          hold_state;                // 0 idle, 1 holding, 2 releasing
  int          hold_count;
  int          hold_linger;

  longint      core_edges;
  int          live_edges;
  bit          empty_history [EMPTY_LEAD + 1];
  int          held_edges;
  int          resume_edge;
  bit          empty_read;
  bit          time_valid_seen;
  logic [31:0] time_seen;
  logic [1:0]  progress_seen;

  initial begin
    seq_close = 1'b0;
    seq_hold = 1'b0;
    seq_base_load = 1'b0;
    seq_base = '0;
    mrg_credit = 1'b0;
    cfg_enable = 1'b1;
    hold_request = 0;
    hold_done = 0;
    hold_state = 0;
    core_edges = 0;
    live_edges = 0;
    held_edges = 0;
    resume_edge = 0;
    empty_read = 0;
    time_valid_seen = 0;
    time_seen = '0;
    progress_seen = '0;
  end

  task automatic check_event_pins();
    int kind;
    int fired;
    fired = $sampled(cnt_late) + $sampled(cnt_early) + $sampled(cnt_full) + $sampled(cnt_accept);
    if (fired == 0) begin
      return;
    end
    if (fired > 1) begin
      fail("two event pulses in one cycle");
    end
    kind = $sampled(cnt_accept) ? ACCEPT : $sampled(cnt_full) ? FULL : $sampled(cnt_early) ? EARLY : LATE;
    events[kind]++;
    events_total++;
    if (events_total > enabled_taken) begin
      fail($sformatf("%s event pulse with no descriptor taken for it", kind_name(kind)));
    end else if (kind == ACCEPT) begin
      accepted_queue.push_back(taken_order[events_total - 1]);
    end

    // Lead before each event
    if (live_edges > EMPTY_LEAD + 4) begin
      event_checks++;
      for (int k = 0; k <= EMPTY_LEAD; k++) begin
        if (empty_history[k]) begin
          fail($sformatf("seq_empty high %0d edges before a %s event", k, kind_name(kind)));
        end
      end
      if (empty_read) begin
        fail($sformatf("%s event before R + %0d after seq_empty was read high under seq_hold",
                       kind_name(kind), RESUME_EDGES));
      end
    end
  endtask

  // An accepted descriptor of a slot not yet closed is still in a bank.
  task automatic check_nothing_stored();
    while (accepted_queue.size() > 0 && delivered_once[accepted_queue[0]]) begin
      void'(accepted_queue.pop_front());
    end
    foreach (accepted_queue[position]) begin
      int index;
      logic [25:0] offset;
      index = accepted_queue[position];
      offset = taken_word[index][55:30] - base;
      if (!delivered_once[index] && offset < BUCKETS) begin
        fail($sformatf("seq_empty high under seq_hold with %s stored in an open slot",
                       describe(taken_word[index])));
        return;
      end
    end
  endtask

  task automatic check_hold_rule();
    // A read stays binding until six edges after the hold ends, even when
    // the next hold starts sooner.
    if (!$sampled(seq_hold) && held_edges > 0) begin
      resume_edge = live_edges + RESUME_EDGES;
    end
    if (empty_read && resume_edge != 0 && live_edges >= resume_edge) begin
      empty_read = 0;
      resume_edge = 0;
      resume_checks++;
    end
    if ($sampled(seq_hold)) begin
      held_edges++;
      if (held_edges > HOLD_VALID && !$sampled(seq_empty)) begin
        stored_checks++;
      end
      if (held_edges > HOLD_VALID && $sampled(seq_empty) && live_edges > EMPTY_LEAD + 4) begin
        if (!empty_read) begin
          hold_reads++;
        end
        check_nothing_stored();
        empty_read = 1;
        resume_edge = 0;
      end
    end else begin
      held_edges = 0;
    end
  endtask

  task automatic check_time_pins();
    if (!$sampled(seq_time_valid)) begin
      if (time_valid_seen) begin
        fail("seq_time_valid fell without a core reset");
      end
      return;
    end
    if (!time_valid_seen || $sampled(seq_time) != time_seen) begin
      int match;
      match = -1;
      for (int position = report_next; position < report_ts.size(); position++) begin
        if (report_ts[position] == $sampled(seq_time)) begin
          match = position;
          break;
        end
      end
      if (match < 0) begin
        fail($sformatf("seq_time %08h is no report taken since the last one shown", $sampled(seq_time)));
      end else begin
        for (int position = report_next; position <= match; position++) begin
          report_seen_at[position] = $realtime;
        end
        report_next = match + 1;
        time_checks++;
        if (events_total < report_before[match]) begin
          fail($sformatf("seq_time %08h shown with %0d of the %0d descriptors ahead of it counted",
                         $sampled(seq_time), events_total, report_before[match]));
        end
      end
    end
    time_valid_seen = 1;
    time_seen = $sampled(seq_time);
  endtask

  task automatic check_progress_pins();
    if ($sampled(seq_progress) != progress_seen) begin
      if ($sampled(seq_progress) != progress_seen + 2'd1 || closes_done >= closes_issued) begin
        fail($sformatf("seq_progress moved from %0d to %0d with %0d of %0d closes done",
                       progress_seen, $sampled(seq_progress), closes_done, closes_issued));
      end
      closes_done++;
      progress_seen = $sampled(seq_progress);
    end
  endtask

  task automatic check_exact_entry();
    if (expected_end.size() == 0) begin
      fail($sformatf("stream entry beyond the predicted ones: %s",
                     $sampled(mrg_end) ? "end token" : describe($sampled(mrg_data))));
      return;
    end
    if ($sampled(mrg_end) != expected_end[0] || (!$sampled(mrg_end) && $sampled(mrg_data) != expected_word[0])) begin
      fail($sformatf("slot %07h: got %s, expected %s", closing[0],
                     $sampled(mrg_end) ? "end token" : describe($sampled(mrg_data)),
                     expected_end[0] ? "end token" : describe(expected_word[0])));
    end
    exact_checks++;
    void'(expected_end.pop_front());
    void'(expected_word.pop_front());
  endtask

  task automatic check_stream_pins();
    if ($sampled(mrg_credit)) begin
      credits_returned++;
    end
    if (!$sampled(mrg_valid)) begin
      return;
    end

    // Credits
    entries_received++;
    credit_checks++;
    if (entries_received > CREDITS + credits_returned - $sampled(mrg_credit)) begin
      fail($sformatf("stream entry %0d with only %0d credits returned", entries_received,
                     credits_returned - $sampled(mrg_credit)));
    end
    credit_due.push_back(int'(core_edges) + $urandom_range(credit_delay_max, 1));

    // Slot contents
    if (closing.size() == 0) begin
      fail("stream entry with no close outstanding");
      return;
    end
    if (exact_order) begin
      check_exact_entry();
    end
    if ($sampled(mrg_end)) begin
      end_checks++;
      void'(closing.pop_front());
      stream_length = 0;
      key_valid = 0;
      return;
    end
    stream_checks++;
    begin
      int index;
      index = $sampled(mrg_data[14:0]);
      if ($sampled(mrg_data[16:15]) != 2'b00 || !counted[index] || taken_word[index] != $sampled(mrg_data)) begin
        fail($sformatf("streamed a descriptor that was never taken: %s", describe($sampled(mrg_data))));
      end else if (delivered_once[index]) begin
        fail($sformatf("streamed twice: %s", describe($sampled(mrg_data))));
      end else begin
        delivered_once[index] = 1;
        delivered_total_here++;
      end
    end
    if ($sampled(mrg_data[55:30]) != closing[0]) begin
      fail($sformatf("slot %07h streamed for the close of slot %07h: %s", $sampled(mrg_data[55:30]), closing[0],
                     describe($sampled(mrg_data))));
    end
    if (key_valid && $sampled(mrg_data[29:17]) < last_key) begin
      fail($sformatf("key order broken in slot %07h: %s", closing[0], describe($sampled(mrg_data))));
    end
    key_valid = 1;
    last_key = $sampled(mrg_data[29:17]);
    stream_length++;
    if (stream_length > SLOT_LIMIT) begin
      fail($sformatf("slot %07h streamed more than %0d descriptors", closing[0], SLOT_LIMIT));
    end
  endtask

  function automatic void new_epoch(logic [25:0] value, bit load);
    if (load) begin
      generation++;
    end
    epoch_start.push_back($realtime);
    epoch_base.push_back(value);
    epoch_set.push_back(1);
    epoch_generation.push_back(generation);
  endfunction

  always @(posedge core_clk) begin
    core_edges++;
    if (!$sampled(core_rst_n)) begin
      live_edges = 0;
    end else begin
      live_edges++;
      for (int k = EMPTY_LEAD; k > 0; k--) begin
        empty_history[k] = empty_history[k - 1];
      end
      empty_history[0] = $sampled(seq_empty);

      // PIN CHECKS
      check_hold_rule();
      check_event_pins();
      check_time_pins();
      check_progress_pins();
      check_stream_pins();

      // CREDIT RETURN
      if (credit_due.size() > 0 && credit_due[0] <= core_edges && core_edges >= credit_stall_until) begin
        void'(credit_due.pop_front());
        mrg_credit <= 1'b1;
      end else begin
        mrg_credit <= 1'b0;
      end

      // CLOSE AND HOLD
      seq_close <= 1'b0;
      seq_base_load <= 1'b0;
      case (hold_state)
        0: begin
          if (hold_request) begin
            hold_request = 0;
            hold_state = 1;
            hold_count = 0;
            seq_hold <= 1'b1;
            hold_begin.push_back($realtime);
            hold_finish.push_back(NEVER);
          end else if (base_set && $sampled(seq_time_valid) && $sampled(seq_progress) == closes_issued[1:0]
                       && $signed($sampled(seq_time) - {base, 6'd0}) >= SLOT_NS + GUARD_NS) begin
            seq_close <= 1'b1;
            closing.push_back(base);
            base = base + 26'd1;
            closes_issued++;
            new_epoch(base, 0);
          end
        end
        1: begin
          if ($sampled(seq_hold)) begin
            hold_count++;
          end
          if (hold_load && hold_count > HOLD_VALID && $sampled(seq_empty)) begin
            seq_base_load <= 1'b1;
            seq_base <= hold_value;
            base = hold_value;
            base_set = 1;
            new_epoch(hold_value, 1);
            hold_state = 2;
            hold_linger = $urandom_range(3);
          end else if (hold_load && hold_count > LOAD_LIMIT) begin
            fail("seq_empty never rose under seq_hold");
            hold_state = 2;
            hold_linger = 0;
          end else if (!hold_load && hold_count >= hold_length) begin
            hold_state = 2;
            hold_linger = 0;
          end
        end
        default: begin
          if (hold_linger == 0) begin
            seq_hold <= 1'b0;
            hold_finish[hold_finish.size() - 1] = $realtime + core_period;
            hold_state = 0;
            hold_done = 1;
          end else begin
            hold_linger--;
          end
        end
      endcase
    end
  end

  task automatic run_hold(int length, bit load, logic [25:0] value);
    hold_length = length;
    hold_load = load;
    hold_value = value;
    hold_done = 0;
    hold_request = 1;
    while (!hold_done) begin
      @(posedge core_clk);
    end
  endtask

  // TRAFFIC

  bit normal_traffic;
  bit late_traffic;
  longint late_floor;
  int stray_pct;
  logic [55:0] previous;

  function automatic longint group_now();
    return group_time(0);
  endfunction

  function automatic longint base_ns(int slots);
    return longint'(base) * SLOT_NS + longint'(slots) * SLOT_NS;
  endfunction

  // Descriptors are pushed with ts at or after the group's time, so no
  // report already sent can close their slot.
  task automatic push(longint ts, int port);
    logic [55:0] word;
    word = new_descriptor(0, ts, port);
    send_queue[0].push_back(word);
    previous = word;
  endtask

  task automatic push_normal(bit repeat_allowed);
    int port;
    if (repeat_allowed && $urandom_range(9) == 0) begin
      push(longint'(previous[55:24]), previous[23:17]);
      return;
    end
    port = ($urandom_range(49) == 0) ? RECORD_PORT : $urandom_range(99);
    push(group_now() + $urandom_range(24), port);
  endtask

  task automatic push_stray();
    if ($urandom_range(1)) begin
      push(base_ns(BUCKETS + 4 + $urandom_range(100)) + $urandom_range(63), $urandom_range(99));
    end else begin
      push(base_ns(-4 - $urandom_range(200)) + $urandom_range(63), $urandom_range(99));
    end
  endtask

  initial begin
    normal_traffic = 0;
    late_traffic = 0;
    stray_pct = 0;
    previous = '0;
    forever begin
      int total;
      #8;
      if (normal_traffic) begin
        total = $urandom_range(3);
        for (int count = 0; count < total; count++) begin
          push_normal(count > 0);
        end
        if ($urandom_range(99) < stray_pct) begin
          push_stray();
        end
      end
      if (late_traffic) begin
        repeat ($urandom_range(2)) push(late_floor - $urandom_range(3000), $urandom_range(99));
      end
    end
  end

  function automatic bit bus_idle();
    return send_queue[0].size() == 0 && on_bus[0] == 0;
  endfunction

  task automatic wait_idle(real settle_ns);
    realtime start;
    start = $realtime;
    while (!bus_idle()) begin
      #4;
      if ($realtime - start > 5000.0) begin
        stop("group bus did not drain");
      end
    end
    #(settle_ns);
  endtask

  // Jump the group's time past every open slot so that all of them close.
  task automatic flush(string phase);
    realtime start;
    normal_traffic = 0;
    late_traffic = 0;
    wait_idle(200.0);
    time_shift += (BUCKETS + 12) * SLOT_NS;
    start = $realtime;
    forever begin
      #20;
      if (bus_idle() && report_next == report_ts.size() && closing.size() == 0
          && closes_done == closes_issued && base_set
          && $signed(report_ts[report_ts.size() - 1] - {base, 6'd0}) < SLOT_NS + GUARD_NS) begin
        break;
      end
      if ($realtime - start > 8000.0) begin
        stop($sformatf("%s: slots did not drain, %0d closes issued, %0d done, %0d streams open",
                       phase, closes_issued, closes_done, closing.size()));
      end
    end
    #200;
    quiet_check(phase);
  endtask

  task automatic random_actions(int count);
    repeat (count) begin
      #($urandom_range(900, 300));
      case ($urandom_range(2))
        0: run_hold($urandom_range(40, 3), 0, '0);
        1: credit_stall_until = core_edges + $urandom_range(120, 20);
        default: begin
          credit_delay_max = $urandom_range(40, 1);
        end
      endcase
    end
  endtask

  // Exact window edges, with the base still and no report in flight
  task automatic boundaries();
    realtime start;
    logic [25:0] burst_slot;
    normal_traffic = 0;
    reporting[0] = 0;
    wait_idle(150.0);
    start = $realtime;
    while (closes_done != closes_issued || report_next != report_ts.size()) begin
      #10;
      if ($realtime - start > 3000.0) begin
        stop("closes did not settle before the window edges");
      end
    end
    #50;
    for (int kind = 0; kind < 6; kind++) begin
      longint slots;
      case (kind)
        0: slots = 0;
        1: slots = BUCKETS - 1;
        2: slots = BUCKETS;
        3: slots = (longint'(1) << 25) - 1;
        4: slots = longint'(1) << 25;
        default: slots = (longint'(1) << 26) - 1;
      endcase
      repeat (3) push(base_ns(0) + slots * SLOT_NS + $urandom_range(63), $urandom_range(99));
    end

    // One slot past its cap, with equal keys among them
    burst_slot = base + 26'd5;
    for (int count = 0; count < SLOT_LIMIT + 4; count++) begin
      if (count % 5 == 4) begin
        push(longint'(previous[55:24]), previous[23:17]);
      end else begin
        push(base_ns(5) + $urandom_range(63), $urandom_range(99));
      end
    end
    wait_idle(100.0);
    reporting[0] = 1;
    normal_traffic = 1;

    // Credits stop as the capped slot closes, so its 33 entries meet the limit.
    start = $realtime;
    while (base != burst_slot + 26'd1) begin
      #2;
      if ($realtime - start > 3000.0) begin
        stop("the capped slot was not closed");
      end
    end
    credit_stall_until = core_edges + 100;
  endtask

  // A hold raised just behind a close must wait for that close, so the
  // base slot of the new base still takes descriptors.
  task automatic load_after_close(int offset);
    int issued;
    issued = closes_issued;
    while (closes_issued == issued) begin
      @(posedge core_clk);
    end
    repeat (offset) @(posedge core_clk);
    run_hold(0, 1, 26'((group_now() - SLOT_NS) >> 6));
    #40;
    repeat (3) push(base_ns(0) + $urandom_range(63), $urandom_range(99));
  endtask

  // RANDOM RUN

  task automatic test_random();
    // BASE NOT SET
    // Every descriptor is late here, and stays late under the base loaded below.
    reporting[0] = 1;
    late_floor = group_now() - 400;
    late_traffic = 1;
    #300;
    repeat (3) begin
      run_hold($urandom_range(30, 3), 0, '0);
      #($urandom_range(150, 40));
    end

    // Disabled group
    late_traffic = 0;
    wait_idle(150.0);
    cfg_enable = 1'b0;
    late_traffic = 1;
    #300;
    late_traffic = 0;
    wait_idle(150.0);
    cfg_enable = 1'b1;

    late_traffic = 1;
    #200;
    run_hold(0, 1, 26'((group_now() - SLOT_NS) >> 6));
    #200;
    late_traffic = 0;

    // LIVE
    normal_traffic = 1;
    stray_pct = 10;
    random_actions(8);
    boundaries();
    random_actions(4);
    flush("first base");

    // NEW BASE
    // The group's time jumps ahead, and the base is loaded again while
    // descriptors older than the old base keep arriving.
    late_floor = base_ns(-4);
    late_traffic = 1;
    time_shift += 100000 + $urandom_range(100000);
    #200;
    for (int offset = 0; offset < 4; offset++) begin
      load_after_close(offset);
    end
    #150;
    late_traffic = 0;
    normal_traffic = 1;
    random_actions(4);
    flush("second base");
    reporting[0] = 0;

    if (event_checks == 0 || hold_reads == 0 || resume_checks == 0 || time_checks == 0) begin
      fail("a seq_empty or seq_time check never ran");
    end
    if (quiet_checks < 2) begin
      fail("a scoreboard check never ran");
    end
    for (int kind = 0; kind < 4; kind++) begin
      if (events[kind] == 0) begin
        fail($sformatf("no %s event was seen", kind_name(kind)));
      end
    end
  endtask

  // WORKLOAD RUN
  // Line rate of 25 ports of minimum-size frames, with the top's close and
  // credit timing and no drop.

  task automatic test_workload();
    int          slots;
    int          streamed;
    int          closed;
    int          drops;
    longint      edges;
    real         rate;

    if (!$value$plusargs("slots=%d", slots)) begin
      slots = 150;
    end
    random_report = 0;
    report_ns[0] = SLOT_NS;
    idle_pct = 0;
    single_lane_pct = 0;
    credit_delay_max = 2;
    reporting[0] = 1;
    wait_time_valid();
    run_hold(0, 1, 26'((group_now() - SLOT_NS) >> 6));

    pattern = PATTERN_WORKLOAD;
    producing[0] = 1;
    #(20 * SLOT_NS);

    // Measured window
    streamed = stream_checks;
    closed = end_checks;
    drops = events[LATE] + events[EARLY] + events[FULL];
    edges = core_edges;
    $display("FIGURE line_rate_from_ns %0.1f", $realtime);
    #(slots * SLOT_NS);
    $display("FIGURE line_rate_to_ns %0.1f", $realtime);
    streamed = stream_checks - streamed;
    closed = end_checks - closed;
    drops = events[LATE] + events[EARLY] + events[FULL] - drops;
    edges = core_edges - edges;
    rate = real'(streamed) / real'(edges);
    $display("workload: %0d descriptors in %0d slots and %0d core cycles, %0d drops", streamed, closed, edges,
             drops);
    $display("FIGURE descriptors_per_cycle %0.3f", rate);
    if (drops != 0) begin
      fail($sformatf("%0d descriptors dropped at line rate", drops));
    end
    if (closed < slots - 1 || streamed < 25 * (slots - 1)) begin
      fail($sformatf("%0d descriptors in %0d slots streamed, expected 25 in each of %0d", streamed, closed, slots));
    end

    producing[0] = 0;
    while (plan[0].size() > 0) begin
      #10;
    end
    flush("workload");
    reporting[0] = 0;
    if (event_checks == 0 || time_checks == 0 || quiet_checks == 0) begin
      fail("an event, seq_time or scoreboard check never ran");
    end
  endtask

  // BANK RUN
  // The partition's order of equal keys follows its banks. Each bucket sends
  // its appends to banks 0 to 3 in turn, from a rotation that only an append
  // moves, and a walk reads bank 0 to 3, each in append order. The sorter
  // keeps that order for equal keys. The bench predicts it only while no walk
  // overlaps the appends, so the closes wait for the fills there.

  logic [1:0]  rotation [BUCKETS];
  logic [25:0] load_base;

  task automatic wait_time_valid();
    realtime start;
    start = $realtime;
    while (!seq_time_valid) begin
      #10;
      if ($realtime - start > 2000.0) begin
        stop("seq_time_valid did not rise");
      end
    end
  endtask

  task automatic wait_events(string phase);
    realtime start;
    wait_idle(100.0);
    start = $realtime;
    while (events_total != enabled_taken) begin
      #10;
      if ($realtime - start > 2000.0) begin
        stop($sformatf("%s: %0d events for %0d descriptors", phase, events_total, enabled_taken));
      end
    end
  endtask

  // Closes up to the new base, then waits for their streams
  task automatic close_to(logic [25:0] target, string phase);
    realtime start;
    send_queue[0].push_back(new_report(0, longint'(target) * SLOT_NS + GUARD_NS));
    start = $realtime;
    while (base != target || closes_done != closes_issued || closing.size() > 0) begin
      #10;
      if ($realtime - start > 20000.0) begin
        stop($sformatf("%s: slots up to %07h did not stream", phase, target));
      end
    end
  endtask

  task automatic predict_slot(int offset, logic [55:0] words [$]);
    logic [55:0] banked [4][$];
    logic [55:0] order [$];
    int bucket;
    bucket = int'(26'(base + 26'(offset) - load_base)) % BUCKETS;
    foreach (words[k]) begin
      if (k < SLOT_LIMIT) begin
        banked[rotation[bucket]].push_back(words[k]);
        rotation[bucket] = rotation[bucket] + 2'd1;
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      foreach (banked[bank][k]) begin
        int position;
        position = order.size();
        while (position > 0 && order[position - 1][29:17] > banked[bank][k][29:17]) begin
          position--;
        end
        order.insert(position, banked[bank][k]);
      end
    end
    foreach (order[k]) begin
      expected_end.push_back(0);
      expected_word.push_back(order[k]);
    end
    expected_end.push_back(1);
    expected_word.push_back('0);
  endtask

  // Slots are filled in interleaved order, so one bank takes back-to-back
  // appends from different buckets.
  task automatic fill_window(int offset, int count, int sizes [], bit equal_keys);
    int most;
    most = 0;
    foreach (sizes[k]) begin
      most = (sizes[k] > most) ? sizes[k] : most;
    end
    for (int rank = 0; rank < most; rank++) begin
      for (int slot = 0; slot < count; slot++) begin
        if (rank < sizes[slot]) begin
          if (equal_keys) begin
            push(base_ns(offset + slot) + $urandom_range(3), $urandom_range(1));
          end else begin
            push(base_ns(offset + slot) + $urandom_range(63), $urandom_range(99));
          end
        end
      end
    end
  endtask

  task automatic test_banks();
    int          sizes [];
    logic [25:0] first;
    logic [25:0] target;
    int          filled;
    int          pending;

    reporting[0] = 0;
    idle_pct = 0;
    single_lane_pct = 0;
    credit_delay_max = 4;
    foreach (rotation[bucket]) begin
      rotation[bucket] = '0;
    end
    send_queue[0].push_back(new_report(0, group_now()));
    wait_time_valid();
    load_base = 26'(group_now() >> 6);
    run_hold(0, 1, load_base);

    // PREDICTED ORDER
    // Round 0 fills every slot past its cap. The later rounds take random
    // counts, which leave the rotations at every phase.
    for (int round = 0; round < 4; round++) begin
      int handle;
      sizes = new[BUCKETS];
      foreach (sizes[slot]) begin
        sizes[slot] = (round == 0) ? SLOT_LIMIT + 3 : $urandom_range(SLOT_LIMIT + 2);
      end
      handle = sequence_number[0];
      fill_window(0, BUCKETS, sizes, 1);
      wait_events("filling");

      // The slots hold descriptors, so seq_empty must stay low under a hold.
      run_hold(12, 0, '0);

      begin
        logic [55:0] words [BUCKETS][$];
        int position;
        position = handle;
        for (int rank = 0; rank < SLOT_LIMIT + 3; rank++) begin
          for (int slot = 0; slot < BUCKETS; slot++) begin
            if (rank < sizes[slot]) begin
              words[slot].push_back(taken_word[position]);
              position++;
            end
          end
        end
        for (int slot = 0; slot < BUCKETS; slot++) begin
          predict_slot(slot, words[slot]);
        end
      end
      exact_order = 1;
      close_to(base + 26'(BUCKETS), "predicted order");
      exact_order = 0;
      if (expected_end.size() != 0) begin
        fail($sformatf("%0d predicted stream entries never came", expected_end.size()));
        expected_end.delete();
        expected_word.delete();
      end
    end

    // CLOSES MEET APPENDS
    // Every slot starts at its cap, and the slots freed in one round are
    // refilled during the closes of the next.
    sizes = new[BUCKETS];
    foreach (sizes[slot]) begin
      sizes[slot] = SLOT_LIMIT + 2;
    end
    fill_window(0, BUCKETS, sizes, 0);
    wait_events("filling");
    first = base;
    target = base;
    filled = BUCKETS;
    pending = 0;
    for (int round = 0; round < 12; round++) begin
      int count;
      count = 2 + round % 4;
      target = target + 26'(count);
      send_queue[0].push_back(new_report(0, longint'(target) * SLOT_NS + GUARD_NS));
      if (pending > 0) begin
        sizes = new[pending];
        foreach (sizes[slot]) begin
          sizes[slot] = SLOT_LIMIT + 2;
        end
        fill_window(int'(first + 26'(filled) - base), pending, sizes, round % 2);
        filled += pending;
      end
      pending = count;
      close_to(target, "closes meet appends");
    end
    close_to(target + 26'(BUCKETS), "last slots");
    quiet_check("banks");

    if (exact_checks == 0 || stored_checks == 0 || quiet_checks == 0) begin
      fail("an order, seq_empty or scoreboard check never ran");
    end
    if (events[FULL] == 0 || events[ACCEPT] == 0) begin
      fail("no slot reached its cap");
    end
  endtask

  // RUN

  initial begin
    real limit;
    if (!$value$plusargs("watchdog_ns=%f", limit)) begin
      limit = WATCHDOG_NS;
    end
    #(limit);
    stop("watchdog expired");
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    errors = 0;
    trace = 0;
    pattern = PATTERN_NONE;
    jitter_ns = 8;
    random_report = 1;
    single_lane_pct = 30;
    idle_pct = 10;
    time_shift = 0;
    group_lag[0] = 0;
    producing[0] = 0;
    reporting[0] = 0;
    report_ns[0] = SLOT_NS;
    last_report[0] = -(longint'(1) << 40);
    on_bus[0] = 0;

    // The group's time wraps past 2^32 ns early in the live traffic.
    time_origin = (longint'(1) << 32) - 3000 - $urandom_range(3000);

    // RESET
    core_rst_n = 1'b0;
    grp_rst_n = 1'b0;
    #(40.0 + $urandom_range(10));
    if ($urandom_range(1)) begin
      core_rst_n = 1'b1;
      #($urandom_range(20));
      grp_rst_n = 1'b1;
    end else begin
      grp_rst_n = 1'b1;
      #($urandom_range(20));
      core_rst_n = 1'b1;
    end
    begin
      realtime start;
      start = $realtime;
      while (!grp_ready) begin
        #1;
        if ($realtime - start > 200.0) begin
          stop("grp_ready did not rise after reset");
        end
      end
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    case (test_name)
      "workload": test_workload();
      "banks": test_banks();
      default: test_random();
    endcase

    // Last closes
    reporting[0] = 0;
    begin
      realtime start;
      start = $realtime;
      while (closing.size() > 0 || closes_done != closes_issued) begin
        #10;
        if ($realtime - start > 2000.0) begin
          stop("the last closes did not stream");
        end
      end
    end

    // CHECKS THAT RAN
    $display("pins: %0d event leads, %0d reads under hold, %0d resumes, %0d seq_time changes",
             event_checks, hold_reads, resume_checks, time_checks);
    $display("stream: %0d descriptors, %0d end tokens, %0d credit checks, %0d closes",
             stream_checks, end_checks, credit_checks, closes_issued);
    if (stream_checks == 0 || end_checks == 0 || credit_checks == 0) begin
      fail("a stream check never ran");
    end
    if (end_checks != closes_issued) begin
      fail($sformatf("%0d end tokens for %0d closes", end_checks, closes_issued));
    end
    $display("order: %0d predicted entries, %0d hold cycles with descriptors stored", exact_checks,
             stored_checks);
    $display("cme_channel_tb: %0d core cycles, %0d errors", core_edges, errors);
    $display("FIGURE cycles %0d", core_edges);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
