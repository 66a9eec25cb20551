`timescale 1ns/1ps
module cme_top_tb;

  import cme_bench_pkg::*;

  localparam real WATCHDOG_NS = 60000.0;

  logic         core_clk;
  logic         core_rst_n;
  logic         grp_clk [4];
  logic         grp_rst_n [4];
  logic [1:0]   grp_valid [4];
  logic [111:0] grp_data [4];
  logic         grp_ready [4];
  logic [1:0]   host_valid;
  logic [111:0] host_data;
  logic         host_ready;
  logic         cmd_valid;
  logic [31:0]  cmd_data;
  logic [19:0]  scan_out;

  // CLOCKS

  real core_period;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.25;
    end
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Group clocks stay within 0.4% of 3.2 ns and drift against each other
  // and against core_clk, so the crossings see every phase.
  function automatic real group_half_period(int group);
    case (group)
      0: return 1.600;
      1: return 1.603;
      2: return 1.597;
      default: return 1.606;
    endcase
  endfunction

  for (genvar g = 0; g < 4; g++) begin : group_bus
    initial begin
      grp_clk[g] = 1'b0;
      #(0.31 + 0.8 * g);
      forever #(group_half_period(g)) grp_clk[g] = ~grp_clk[g];
    end

    cme_bench_group #(.GROUP(g)) u_driver (
      .grp_clk    (grp_clk[g]),
      .core_rst_n (core_rst_n),
      .grp_rst_n  (grp_rst_n[g]),
      .ready      (grp_ready[g]),
      .valid      (grp_valid[g]),
      .data       (grp_data[g])
    );
  end

  // DESIGN

  cme_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .grp_clk0    (grp_clk[0]),
    .grp_clk1    (grp_clk[1]),
    .grp_clk2    (grp_clk[2]),
    .grp_clk3    (grp_clk[3]),
    .grp_rst_n0  (grp_rst_n[0]),
    .grp_rst_n1  (grp_rst_n[1]),
    .grp_rst_n2  (grp_rst_n[2]),
    .grp_rst_n3  (grp_rst_n[3]),
    .grp0_valid  (grp_valid[0]),
    .grp0_data   (grp_data[0]),
    .grp0_ready  (grp_ready[0]),
    .grp1_valid  (grp_valid[1]),
    .grp1_data   (grp_data[1]),
    .grp1_ready  (grp_ready[1]),
    .grp2_valid  (grp_valid[2]),
    .grp2_data   (grp_data[2]),
    .grp2_ready  (grp_ready[2]),
    .grp3_valid  (grp_valid[3]),
    .grp3_data   (grp_data[3]),
    .grp3_ready  (grp_ready[3]),
    .host_valid  (host_valid),
    .host_data   (host_data),
    .host_ready  (host_ready),
    .cmd_valid   (cmd_valid),
    .cmd_data    (cmd_data),
    .scan_en     (1'b0),
    .scan_in     (20'h0),
    .scan_out    (scan_out)
  );

  // GROUP RELEASE
  // The release of each group reset is checked at the top's own ports, since
  // the bench sees only those.
  for (genvar group = 0; group < 4; group++) begin : g_release
    cme_bench_release #(.GROUP(group)) u_release (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .grp_clk    (grp_clk[group]),
      .grp_rst_n  (grp_rst_n[group]),
      .grp_ready  (grp_ready[group])
    );
  end

  cme_bench_host u_host (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .host_valid (host_valid),
    .host_data  (host_data),
    .host_ready (host_ready)
  );

  // COMMAND STREAM

  // Noise on idle command cycles
  initial begin
    cmd_valid = 1'b0;
    cmd_data = '0;
  end

  always @(posedge core_clk) begin
    if (command_queue.size() > 0 && $sampled(core_rst_n)) begin
      cmd_valid <= 1'b1;
      cmd_data <= command_queue.pop_front();
    end else begin
      cmd_valid <= 1'b0;
      cmd_data <= $urandom;
    end
  end

  function automatic logic [31:0] header(int opcode, int low);
    return {1'b1, opcode[3:0], low[26:0]};
  endfunction

  task automatic wait_commands();
    while (command_queue.size() > 0) begin
      @(posedge core_clk);
    end
    @(posedge core_clk);
    @(posedge core_clk);
  endtask

  // A zero delay is skipped because Verilator runs the statements after #0
  // without settling the design first.
  task automatic pause(real length);
    if (length > 0.0) begin
      #(length);
    end
  endtask

  // RESETS

  task automatic check_ready_low(int first, int last);
    #0.01;
    for (int g = first; g <= last; g++) begin
      if (trace != 0) begin
        $display("%0.3f ns: grp%0d_ready %b core_rst_n %b grp_rst_n %b", $realtime, g, grp_ready[g],
                 core_rst_n, grp_rst_n[g]);
      end
      if (grp_ready[g]) begin
        fail($sformatf("grp%0d_ready still high after a reset was asserted", g));
      end
    end
  endtask

  // The host monitor tells the scoreboard of the reset at the first core_clk
  // edge that sees it.
  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    if (replay_mode == 0) begin
      for (int g = 0; g < 4; g++) begin
        producing[g] = 0;
      end
      restart_groups();
    end
  endtask

  task automatic assert_group_reset(int g);
    grp_rst_n[g] = 1'b0;
    group_reset_at[g].push_back($realtime);
  endtask

  task automatic core_reset_pulse(real length);
    wait_commands();
    assert_core_reset();
    check_ready_low(0, 3);
    #(length - 0.01);
    core_rst_n = 1'b1;
  endtask

  task automatic group_reset_pulse(int g, real length);
    assert_group_reset(g);
    check_ready_low(g, g);
    #(length - 0.01);
    grp_rst_n[g] = 1'b1;
  endtask

  // PACING

  function automatic bit groups_idle();
    for (int g = 0; g < 4; g++) begin
      if (send_queue[g].size() > 0 || on_bus[g] != 0 || plan[g].size() > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_groups_idle();
    realtime start;
    start = $realtime;
    while (!groups_idle()) begin
      #5;
      if ($realtime - start > 20000.0) begin
        stop("group buses did not drain");
        return;
      end
    end
  endtask

  task automatic wait_quiet(real quiet_ns, real limit_ns);
    realtime start;
    start = $realtime;
    last_delivery_at = $realtime;
    while ($realtime - last_delivery_at < quiet_ns) begin
      #20;
      if ($realtime - start > limit_ns) begin
        stop("host stream did not settle");
        return;
      end
    end
  endtask

  task automatic wait_all_delivered(real limit_ns);
    realtime start;
    start = $realtime;
    forever begin
      bit done;
      done = 1;
      for (int g = 0; g < 4; g++) begin
        done &= delivered_count[g] == sent_count[g];
      end
      if (done) begin
        return;
      end
      #20;
      if ($realtime - start > limit_ns) begin
        stop($sformatf("descriptors missing at the host: sent %0d %0d %0d %0d, delivered %0d %0d %0d %0d",
                       sent_count[0], sent_count[1], sent_count[2], sent_count[3],
                       delivered_count[0], delivered_count[1], delivered_count[2], delivered_count[3]));
        return;
      end
    end
  endtask

  task automatic wait_records(int count, real limit_ns);
    realtime start;
    start = $realtime;
    while (records.size() < count) begin
      #20;
      if ($realtime - start > limit_ns) begin
        stop($sformatf("%0d status records expected, %0d arrived", count, records.size()));
        return;
      end
    end
  endtask

  // LIVE TRAFFIC

  task automatic set_lanes(int single, int idle);
    single_lane_pct = single;
    idle_pct = idle;
  endtask

  task automatic start_live(longint origin);
    int taken [4];
    time_origin = origin - longint'($realtime);
    time_shift = 0;
    for (int g = 0; g < 4; g++) begin
      taken[g] = reports_taken[g];
      producing[g] = 0;
      reporting[g] = 1;
      last_report[g] = -(longint'(1) << 40);
    end
    wait_first_reports(taken);
    resume_production();
  endtask

  task automatic wait_first_reports(int taken [4]);
    realtime start;
    start = $realtime;
    for (int g = 0; g < 4; g++) begin
      while (reports_taken[g] == taken[g]) begin
        #5;
        if ($realtime - start > 5000.0) begin
          stop($sformatf("group %0d never took its first time report", g));
          return;
        end
      end
    end
    #150;
  endtask

  task automatic resume_production();
    for (int g = 0; g < 4; g++) begin
      next_plan_slot[g] = group_time(g) / SLOT_NS + 1;
      producing[g] = 1;
    end
  endtask

  task automatic stop_production();
    for (int g = 0; g < 4; g++) begin
      producing[g] = 0;
    end
    wait_groups_idle();
  endtask

  task automatic push_report(int g, longint ts);
    send_queue[g].push_back(new_report(g, ts));
  endtask

  task automatic push_descriptor(int g, longint ts, int port);
    send_queue[g].push_back(new_descriptor(g, ts, port));
  endtask

  task automatic read_counters(output longint values [COUNTERS]);
    bit seen [COUNTERS];
    records.delete();
    for (int index = 0; index < COUNTERS; index++) begin
      command_queue.push_back(header(4, index));
      seen[index] = 0;
      values[index] = -1;
    end
    wait_records(COUNTERS, 5000.0);
    while (records.size() > 0) begin
      logic [55:0] record;
      int code;
      record = records.pop_front();
      code = record[16:12];
      if (code >= COUNTERS) begin
        fail($sformatf("unexpected status record with code %0d", code));
      end else begin
        if (seen[code]) begin
          fail($sformatf("two records for counter %0d from one request", code));
        end
        seen[code] = 1;
        values[code] = record[55:24];
      end
    end
  endtask

  task automatic print_counters(longint values [COUNTERS]);
    for (int g = 0; g < 4; g++) begin
      $display("group %0d: sent %0d delivered %0d late %0d early %0d full %0d accepted %0d",
               g, sent_count[g], delivered_count[g], values[4 * g], values[4 * g + 1],
               values[4 * g + 2], values[4 * g + 3]);
    end
  endtask

  task automatic check_counters(longint values [COUNTERS], bit no_drops);
    print_counters(values);
    for (int g = 0; g < 4; g++) begin
      longint drops;
      int lost;
      lost = 0;
      for (int index = 0; index < HANDLES; index++) begin
        if (sent[g][index] && !delivered[g][index] && !dead[g][index]) begin
          if (lost_in_group_reset(g, index)) begin
            lost++;
          end else if (no_drops) begin
            fail($sformatf("never delivered: %s, sent at %0.3f ns",
                           describe(sent_word[g][index]), sent_at[g][index]));
          end
        end
      end
      drops = values[4 * g] + values[4 * g + 1] + values[4 * g + 2];
      if (values[4 * g + 3] != delivered_count[g]) begin
        fail($sformatf("group %0d accepted %0d, delivered %0d", g, values[4 * g + 3], delivered_count[g]));
      end
      if (no_drops && drops != 0) begin
        fail($sformatf("group %0d dropped %0d descriptors where none should drop", g, drops));
      end
      if (drops + values[4 * g + 3] + lost != sent_count[g]) begin
        fail($sformatf("group %0d counted %0d and lost %0d in resets, sent %0d",
                       g, drops + values[4 * g + 3], lost, sent_count[g]));
      end
    end
    if (values[16] != 0) begin
      fail($sformatf("command error counter is %0d, expected 0", values[16]));
    end
  endtask

  // Every open slot closes once all group clocks jump past the window.
  task automatic flush_live();
    stop_production();
    for (int g = 0; g < 4; g++) begin
      group_lag[g] = 0;
      reporting[g] = 1;
      report_ns[g] = SLOT_NS;
    end
    host_stall = 0;
    time_shift += SLOT_NS * (BUCKETS + 8);
    #300;
    wait_quiet(400.0, 30000.0);
  endtask

  task automatic finish_live(bit no_drops, output longint values [COUNTERS]);
    flush_live();
    read_counters(values);
    check_counters(values, no_drops);
  endtask

  // REPLAY OF MODEL CASES

  task automatic replay(string name);
    logic [95:0] script [SCRIPT_WORDS];
    string path;
    int position;

    for (int index = 0; index < SCRIPT_WORDS; index++) begin
      script[index] = '0;
      expect_words[index] = '0;
      expect_matched[index] = 0;
    end
    path = {case_folder, "/", name};
    $readmemh({path, ".hex"}, script);
    $readmemh({path, "_expect.hex"}, expect_words);
    if (script[0] == 0 || expect_words[0] == 0) begin
      fail({"case files missing or empty for ", name});
      return;
    end
    if (script[SCRIPT_WORDS - 1] != 0 || expect_words[SCRIPT_WORDS - 1] != 0) begin
      fail({"case files too long for the replay buffer: ", name});
      return;
    end
    expect_descriptors.delete();
    expect_records.delete();
    for (int index = 0; index < SCRIPT_WORDS && expect_words[index][95:88] != 0; index++) begin
      if (expect_words[index][95:88] == 1) begin
        expect_descriptors.push_back(index);
      end else begin
        expect_records.push_back(index);
      end
    end
    descriptor_position = 0;
    record_position = 0;
    replay_mode = 1;
    for (int g = 0; g < 4; g++) begin
      producing[g] = 0;
      reporting[g] = 0;
    end

    position = 0;
    while (position < SCRIPT_WORDS && script[position][95:88] != 0) begin
      logic [63:0] argument;
      argument = script[position][63:0];
      if (trace != 0) begin
        $display("%0.3f ns: case step %0d op %0d group %0d argument %h", $realtime, position,
                 script[position][95:88], script[position][81:80], argument);
      end
      case (script[position][95:88])
        1: begin
          send_queue[script[position][81:80]].push_back(argument[55:0]);
          if (sequence_number[argument[16:15]] <= int'(argument[14:0])) begin
            sequence_number[argument[16:15]] = int'(argument[14:0]) + 1;
          end
        end
        2: begin
          wait_groups_idle();
          #(argument);
        end
        3: command_queue.push_back(argument[31:0]);
        4: begin
          core_reset_pulse(real'(argument));
        end
        5: host_stall = argument == 0;
        6: wait_expected(argument[63:32], argument[31:0], position);
        default: fail($sformatf("unknown case operation %h", script[position]));
      endcase
      position++;
    end

    wait_expected(expect_descriptors.size(), expect_records.size(), position);
    #500;
    $display("case set %s: %0d descriptors and %0d status records matched", name,
             descriptor_position, record_position);
    replay_mode = 0;
    host_stall = 0;
  endtask

  task automatic wait_expected(int descriptors, int records_due, int position);
    realtime start;
    start = $realtime;
    while (descriptor_position < descriptors || record_position < records_due) begin
      #20;
      if ($realtime - start > 5000.0) begin
        stop($sformatf("case step %0d: %0d of %0d descriptors and %0d of %0d records arrived",
                       position, descriptor_position, descriptors, record_position, records_due));
        descriptor_position = descriptors;
        return;
      end
    end
  endtask

  // TESTS

  // Slot n (counted from the first slot seen) must have left by 51.2 * (n + 1)
  // cycles after the first slot's last descriptor. A single slot may take
  // longer than 51.2 cycles when its queues were not full as it started.
  task automatic check_slot_times(real slot_cycles);
    longint first_slot;
    longint reference;
    longint longest;
    real behind;
    int slots;
    first_slot = 0;
    reference = 0;
    longest = 0;
    behind = -1.0e9;
    slots = 0;
    foreach (slot_size[slot]) begin
      real due;
      if (slots == 0) begin
        first_slot = slot;
        reference = slot_last_cycle[slot];
      end
      slots++;
      due = real'(reference) + slot_cycles * real'(slot - first_slot + 1);
      if (real'(slot_last_cycle[slot]) > due) begin
        fail($sformatf("slot %07h left the host at cycle %0d, due by %0.1f at %0.1f cycles per slot",
                       slot, slot_last_cycle[slot], due, slot_cycles));
      end
      if (real'(slot_last_cycle[slot]) - due + slot_cycles > behind) begin
        behind = real'(slot_last_cycle[slot]) - due + slot_cycles;
      end
      if (slot_last_cycle[slot] - slot_first_cycle[slot] + 1 > longest) begin
        longest = slot_last_cycle[slot] - slot_first_cycle[slot] + 1;
      end
    end
    if (slots < 2) begin
      fail($sformatf("%0d slots reached the host for the slot-time check", slots));
    end
    $display("line rate: %0d slots, at most %0.1f cycles behind the 51.2-cycle schedule, longest slot %0d cycles",
             slots, behind, longest);
  endtask

  // Line rate of 100 ports of minimum-size frames, rounded to the cycle's
  // figure at two decimals: 1.86 at 1.25 ns, 1.75 at 1.176 ns
  localparam real LINE_RATE_PER_NS = 1.488;

  task automatic test_workload();
    longint values [COUNTERS];
    real rate;
    real line_rate;
    int slots;
    int line_slots;
    int delivered_before;
    if (!$value$plusargs("slots=%d", slots)) begin
      slots = 110;
    end
    if (!$value$plusargs("line_slots=%d", line_slots)) begin
      line_slots = 60;
    end
    jitter_ns = 0;

    // LINE RATE
    pattern = PATTERN_LINE_RATE;
    slot_watch = 1;
    start_live(64'h1000_0000);
    #(SLOT_NS * line_slots);
    stop_production();
    wait_all_delivered(8000.0);
    slot_watch = 0;
    check_slot_times(SLOT_NS / core_period);

    // FULL SLOTS
    pattern = PATTERN_WORKLOAD;
    delivered_before = delivered_total;
    first_delivery_cycle = -1;
    resume_production();
    #(SLOT_NS * slots);
    finish_live(1, values);
    rate = real'(delivered_total - delivered_before) / real'(last_delivery_cycle - first_delivery_cycle + 1);
    $display("worst delivery latency %0.1f ns in the first 2,000 descriptors, %0.1f ns after",
             worst_latency[0], worst_latency[1]);
    $display("FIGURE descriptors_per_cycle %0.3f", rate);
    $display("FIGURE cycles %0d", core_cycles);
    line_rate = real'($rtoi(LINE_RATE_PER_NS * core_period * 100.0 + 0.5)) / 100.0;
    if (rate < line_rate) begin
      fail($sformatf("throughput %0.3f descriptors per cycle, line rate %0.2f at %0.3f ns", rate, line_rate,
                     core_period));
    end
  endtask

  task automatic host_stalls(real run_ns, int longest_cycles);
    realtime stop;
    stop = $realtime + run_ns;
    while ($realtime < stop) begin
      #($urandom_range(800, 200));
      host_stall = 1;
      #(core_period * $urandom_range(longest_cycles, 4));
      host_stall = 0;
    end
  endtask

  task automatic test_random();
    longint values [COUNTERS];
    pattern = PATTERN_RANDOM;
    jitter_ns = 48;
    random_report = 1;
    set_lanes(30, 15);
    host_random_pct = 20;
    start_live(64'h2000_0000 + $urandom_range(1 << 20));
    host_stalls(SLOT_NS * 80, 100);
    finish_live(1, values);
  endtask

  task automatic test_backpressure();
    longint values [COUNTERS];
    longint drops;
    pattern = PATTERN_LIGHT;
    light_count = 12;
    set_lanes(20, 5);
    host_random_pct = 10;
    start_live(64'h3000_0000);
    #1000;

    // Output FIFO full, calendar still inside the window
    host_stall = 1;
    #3500;
    $display("backlog at release %0d descriptors", sent_count[0] + sent_count[1] + sent_count[2]
             + sent_count[3] - delivered_total);
    host_stall = 0;
    #2000;
    stop_production();
    wait_all_delivered(8000.0);
    read_counters(values);
    check_counters(values, 1);
    resume_production();

    // Calendar overflows
    #500;
    host_stall = 1;
    #8000;
    host_stall = 0;
    #3000;
    finish_live(0, values);
    drops = 0;
    for (int g = 0; g < 4; g++) begin
      drops += values[4 * g] + values[4 * g + 1] + values[4 * g + 2];
    end
    if (drops == 0) begin
      fail("an 8 us host stall dropped nothing");
    end
  endtask

  task automatic test_bank_full();
    longint values [COUNTERS];
    longint origin;
    origin = 64'h2800_0000;
    core_reset_pulse(40.0);
    #60;
    time_origin = origin - longint'($realtime);
    time_shift = 0;
    set_lanes(0, 0);
    for (int g = 0; g < 4; g++) begin
      push_report(g, origin);
    end
    wait_groups_idle();
    #150;
    for (int slot = 1; slot < BUCKETS; slot++) begin
      for (int count = 0; count < 32; count++) begin
        for (int g = 0; g < 4; g++) begin
          push_descriptor(g, origin + slot * SLOT_NS + count, 25 * g + count % 25);
        end
      end
    end
    wait_groups_idle();
    #200;

    records.delete();
    for (int index = 0; index < 16; index++) begin
      command_queue.push_back(header(4, index));
    end
    wait_commands();
    for (int g = 0; g < 4; g++) begin
      push_report(g, origin + 192);
    end
    wait_records(16, 3000.0);
    for (int g = 0; g < 4; g++) begin
      $display("bank full: group %0d late %0d early %0d full %0d accepted %0d of %0d", g,
               records[4 * g][55:24], records[4 * g + 1][55:24], records[4 * g + 2][55:24],
               records[4 * g + 3][55:24], BUCKETS * 32 - 32);
      if (records[4 * g][55:24] != 0 || records[4 * g + 1][55:24] != 0) begin
        fail("late or early drops while filling the banks");
      end
      if (records[4 * g + 2][55:24] + records[4 * g + 3][55:24] != BUCKETS * 32 - 32) begin
        fail("full and accepted drops do not add up while filling the banks");
      end
    end
    records.delete();
    finish_live(0, values);
  endtask

  // Interleaving the slots gives back-to-back appends to one bank from
  // different buckets and scatters each slot's entries over the banks.
  // Filled slot by slot, a bank takes at most every fourth descriptor, so no
  // free-entry search overlaps the one before.
  task automatic fill_slots(longint first_slot, int count, int extra, bit interleave);
    int total;
    total = (SLOT_LIMIT + extra) * count;
    for (int step = 0; step < total; step++) begin
      int slot;
      slot = interleave ? step % count : step / (SLOT_LIMIT + extra);
      for (int g = 0; g < 4; g++) begin
        push_descriptor(g, (first_slot + slot) * SLOT_NS + $urandom_range(SLOT_NS - 1),
                        25 * g + $urandom_range(24));
      end
    end
  endtask

  task automatic wait_delivered(int count, real limit_ns);
    realtime start;
    start = $realtime;
    while (delivered_total < count) begin
      #20;
      if ($realtime - start > limit_ns) begin
        stop($sformatf("%0d descriptors delivered, %0d expected", delivered_total, count));
        return;
      end
    end
  endtask

  task automatic test_bank_stress();
    localparam int EXTRA = 2;                // over the slot limit, dropped as full
    longint values [COUNTERS];
    longint origin;
    longint first;
    longint base;
    longint filled;
    longint report_ts;
    int pending;
    int rounds;
    int per_slot [longint];

    origin = 64'h3800_0000;
    first = origin / SLOT_NS;
    report_ts = origin;
    time_origin = origin - longint'($realtime);
    time_shift = 0;
    set_lanes(0, 0);
    host_random_pct = 10;
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 24;
    end

    // EVERY BUCKET AT ITS LIMIT
    for (int g = 0; g < 4; g++) begin
      reporting[g] = 0;
      push_report(g, origin);
    end
    wait_groups_idle();
    #150;
    fill_slots(first, BUCKETS, EXTRA, 0);
    wait_groups_idle();
    #200;

    // CLOSE AND REFILL
    // The slots freed in one round are refilled during the closes of the
    // next, so walks and appends overlap.
    base = first;
    filled = BUCKETS;
    pending = 0;
    for (int round = 0; round < rounds; round++) begin
      int count;
      count = 2 + round % 4;
      base += count;
      report_ts = base * SLOT_NS + 128;
      for (int g = 0; g < 4; g++) begin
        push_report(g, report_ts);
      end
      if (pending > 0) begin
        fill_slots(first + filled, pending, EXTRA, 1);
        filled += pending;
      end
      pending = count;
      wait_delivered(4 * SLOT_LIMIT * int'(base - first), 5000.0);
    end
    fill_slots(first + filled, pending, EXTRA, 1);
    filled += pending;
    wait_groups_idle();
    #200;

    // Group time takes over from the manual reports for the flush
    if (time_origin + longint'($realtime) < report_ts) begin
      time_shift = report_ts - time_origin - longint'($realtime);
    end
    finish_live(0, values);

    // SLOT LIMIT AND DROP COUNTS
    for (int g = 0; g < 4; g++) begin
      if (values[4 * g] != 0 || values[4 * g + 1] != 0) begin
        fail($sformatf("group %0d has late or early drops under bank stress", g));
      end
      if (values[4 * g + 2] != EXTRA * filled) begin
        fail($sformatf("group %0d dropped %0d as full, expected %0d", g, values[4 * g + 2], EXTRA * filled));
      end
      per_slot.delete();
      for (int index = 0; index < HANDLES; index++) begin
        if (delivered[g][index]) begin
          longint slot;
          slot = longint'(sent_word[g][index][55:30]);
          per_slot[slot] = per_slot.exists(slot) ? per_slot[slot] + 1 : 1;
        end
      end
      for (longint slot = first; slot < first + filled; slot++) begin
        int count;
        count = per_slot.exists(slot) ? per_slot[slot] : 0;
        if (count != SLOT_LIMIT) begin
          fail($sformatf("group %0d slot %07h delivered %0d descriptors, expected %0d", g, slot, count, SLOT_LIMIT));
        end
      end
    end
    $display("bank stress: %0d slots of %0d descriptors per group, %0d closes", filled, SLOT_LIMIT + EXTRA,
             base - first);
  endtask

  task automatic test_lag();
    longint values [COUNTERS];
    pattern = PATTERN_LIGHT;
    light_count = 23;
    jitter_ns = 0;
    set_lanes(10, 5);
    // Lead 32 ns inside the tolerance, reports every 256 ns
    group_lag[0] = -(SLOT_NS * BUCKETS - 128 - 64 - 256 - 64 - 32);
    report_ns[0] = 4 * SLOT_NS;
    start_live(64'h4000_0000);
    #(SLOT_NS * 60);
    stop_production();
    wait_all_delivered(8000.0);
    read_counters(values);
    check_counters(values, 1);

    // Leading groups at the window edge append to the slot being walked
    report_ns[0] = SLOT_NS;
    for (int g = 1; g < 4; g++) begin
      group_lag[g] = 320;
    end
    resume_production();
    #(SLOT_NS * 40);
    finish_live(0, values);
  endtask

  task automatic test_wrap();
    longint values [COUNTERS];
    pattern = PATTERN_RANDOM;
    jitter_ns = 48;
    random_report = 1;
    set_lanes(20, 10);
    host_random_pct = 10;
    group_lag[0] = -320;
    start_live((longint'(1) << 32) - 4000);
    #9000;
    finish_live(1, values);
  endtask

  task automatic test_commands_live();
    localparam int BURST_STEPS = 36;
    longint values [COUNTERS];
    logic [25:0] refused;
    int accepted;
    core_reset_pulse(40.0);
    #60;
    pattern = PATTERN_LIGHT;
    light_count = 10;
    jitter_ns = 0;
    set_lanes(20, 5);
    start_live(64'h5000_0000);
    #1000;

    // Base write under stored descriptors
    refused = 26'((group_time(0) / SLOT_NS) + 5);
    records.delete();
    command_queue.push_back(header(3, 0));
    command_queue.push_back({6'b0, refused});
    wait_records(1, 3000.0);
    if (records.size() > 0 && (records[0][16:12] != REFUSED_CODE || records[0][49:24] != refused)) begin
      fail($sformatf("expected a refusal record for base %07h, got %s", refused, describe(records[0])));
    end
    records.delete();
    #500;

    // Base write against a burst in flight
    // The coarse steps cover the outcomes, and the fine steps land bursts in
    // every core cycle around the partitions' seq_hold edge.
    stop_production();
    accepted = 0;
    for (int step = 0; step < BURST_STEPS; step++) begin
      longint oldest;
      logic [25:0] base;
      real offset;
      int g;
      g = step % 4;
      wait_all_delivered(5000.0);
      #100;
      oldest = last_report[0];
      for (int other = 1; other < 4; other++) begin
        if (last_report[other] < oldest) begin
          oldest = last_report[other];
        end
      end
      base = 26'((oldest - 320) / SLOT_NS - 2);
      offset = (step < 12) ? -40.0 + 8.0 * step : -9.0 + 0.4 * (step - 12);
      records.delete();
      if (offset < 0) begin
        for (int count = 0; count < 3; count++) begin
          push_descriptor(g, group_time(g) + 200 + count, 25 * g + count);
        end
        pause(-offset);
        command_queue.push_back(header(3, 0));
        command_queue.push_back({6'b0, base});
      end else begin
        command_queue.push_back(header(3, 0));
        command_queue.push_back({6'b0, base});
        pause(offset);
        for (int count = 0; count < 3; count++) begin
          push_descriptor(g, group_time(g) + 200 + count, 25 * g + count);
        end
      end
      wait_groups_idle();
      #500;
      if (records.size() == 0) begin
        accepted++;
        if (offset <= -40.0) begin
          fail("base write accepted with a burst stored 40 ns earlier");
        end
      end else begin
        if (records[0][16:12] != REFUSED_CODE || records[0][49:24] != base) begin
          fail($sformatf("expected a refusal record for base %07h, got %s", base, describe(records[0])));
        end
        if (offset >= 48.0) begin
          fail("base write refused with the calendar empty");
        end
      end
    end
    $display("base writes against a burst: %0d accepted, %0d refused", accepted, BURST_STEPS - accepted);
    records.delete();
    resume_production();
    #1000;
    finish_live(1, values);
  endtask

  function automatic bit on_core_edge(realtime at);
    longint at_ps;
    longint half_ps;
    at_ps = longint'(at * 1000.0);
    half_ps = longint'(core_period * 500.0);
    return at_ps % (2 * half_ps) == half_ps;
  endfunction

  task automatic check_command_after_reset();
    // The word at the third edge after release must be ignored and the
    // word at the fourth taken, so counter 16 reads back as zero. A release
    // at the instant of an edge may be counted from that edge, so the
    // ignored word then goes to the second edge, which both counts ignore.
    if (on_core_edge($realtime)) begin
      #0.1;
      command_queue.push_back(32'h0000_0016);
      repeat (2) @(posedge core_clk);
    end else begin
      @(posedge core_clk);
      #0.1;
      command_queue.push_back(32'h0000_0016);
      @(posedge core_clk);
    end
    #0.1;
    command_queue.push_back(header(4, 16));
  endtask

  task automatic after_core_reset();
    int taken [4];
    for (int g = 0; g < 4; g++) begin
      taken[g] = reports_taken[g];
    end
    check_command_after_reset();
    wait_first_reports(taken);
    resume_production();
    wait_records(1, 4000.0);
    if (records.size() > 0) begin
      if (records[0][16:12] != 16 || records[0][55:24] != 0) begin
        fail($sformatf("after core reset expected counter 16 at 0, got %s", describe(records[0])));
      end
    end
    if (records.size() > 1) begin
      fail("more than one status record after a core reset");
    end
    records.delete();
  endtask

  task automatic test_resets();
    longint values [COUNTERS];
    int kinds [24] = '{0, 1, 2, 3, 4, 5, 0, 4, 1, 6, 2, 3, 5, 4, 0, 6, 1, 2, 4, 3, 5, 6, 0, 4};
    pattern = PATTERN_RANDOM;
    jitter_ns = 48;
    random_report = 1;
    set_lanes(25, 10);
    host_random_pct = 10;
    start_live(64'h6000_0000);

    for (int event_index = 0; event_index < 24; event_index++) begin
      int kind;
      int g;
      real length;
      real phase;
      kind = kinds[event_index];
      g = (kind < 4) ? kind : event_index % 4;
      length = (event_index % 3 == 0) ? 32.0 + $urandom_range(60) : 32.0;
      phase = 0.05 + (event_index * 0.37) - 3.2 * $floor((event_index * 0.37) / 3.2);
      #($urandom_range(500, 200));

      // Core resets land on stalled streams and on a base write in progress
      if (kind >= 4) begin
        if (event_index % 2 == 0) begin
          host_stall = 1;
          #400;
        end
        command_queue.push_back(header(3, 0));
        command_queue.push_back({6'b0, 26'(group_time(0) / SLOT_NS + 1000)});
        wait_commands();
        repeat (event_index % 8) @(posedge core_clk);
      end

      // Keep a word on the bus so the first ready cycle after release is used
      if (send_queue[g].size() == 0 && on_bus[g] == 0 && producing[g]) begin
        push_descriptor(g, group_time(g), 25 * g + 24);
      end
      @(posedge grp_clk[g]);
      #(phase);
      if (trace != 0) begin
        $display("%0.3f ns: reset event %0d kind %0d group %0d length %0.1f ns", $realtime,
                 event_index, kind, g, length);
      end

      case (kind)
        0, 1, 2, 3: group_reset_pulse(g, length);
        4: core_reset_pulse(length);
        5: begin
          assert_core_reset();
          for (int other = 0; other < 4; other++) begin
            assert_group_reset(other);
          end
          check_ready_low(0, 3);
          #(length - 0.01);
          core_rst_n = 1'b1;
          for (int other = 0; other < 4; other++) begin
            grp_rst_n[other] = 1'b1;
          end
        end
        default: begin
          real lead;
          lead = $urandom_range(20);
          if (trace != 0) begin
            $display("core reset follows by %0.1f ns", lead);
          end
          assert_group_reset(g);
          check_ready_low(g, g);
          pause(lead);
          assert_core_reset();
          check_ready_low(0, 3);
          #(32.0 - lead + $urandom_range(10));
          grp_rst_n[g] = 1'b1;
          #($urandom_range(30, 1));
          core_rst_n = 1'b1;
        end
      endcase
      host_stall = 0;
      if (kind >= 4) begin
        after_core_reset();
      end
    end
    #1000;
    finish_live(1, values);
    if (release_checks == 0) begin
      fail("no group reset release was timed at the partition pins");
    end
  endtask

  task automatic test_close_race();
    longint values [COUNTERS];
    longint origin;
    longint first;
    int race_count;
    longint late;
    origin = 64'h7000_0000;
    first = origin / SLOT_NS;
    time_origin = origin - longint'($realtime);
    time_shift = 0;
    set_lanes(0, 0);
    for (int g = 0; g < 4; g++) begin
      reporting[g] = 0;
      push_report(g, origin);
    end
    wait_groups_idle();
    #150;

    race_count = 0;
    for (int step = 0; step < 40; step++) begin
      longint slot;
      real offset;
      slot = first + step;
      push_report(0, slot * SLOT_NS + 191);
      for (int g = 1; g < 4; g++) begin
        push_report(g, (slot + 1) * SLOT_NS + 191);
      end
      for (int g = 0; g < 4; g++) begin
        push_descriptor(g, slot * SLOT_NS + 8 + g, 25 * g);
        push_descriptor(g, (slot + 1) * SLOT_NS + 5 + g, 25 * g + 1);
      end
      wait_groups_idle();
      #80;

      // The report that closes the slot and descriptors of that slot race
      offset = 0.9 * (step % 20);
      fork
        begin
          #6.0;
          push_report(0, slot * SLOT_NS + 192);
          if (step % 4 == 0) begin
            push_descriptor(0, slot * SLOT_NS + 40, 2);
            race_count++;
          end
        end
        begin
          pause(offset);
          for (int g = 1; g < 4; g++) begin
            push_descriptor(g, slot * SLOT_NS + 40 + g, 25 * g + 2);
            race_count++;
            #0.8;
          end
        end
      join
      wait_groups_idle();
      #100;
    end
    finish_live(0, values);
    late = values[0] + values[4] + values[8] + values[12];
    $display("close race: %0d of %0d racing descriptors dropped as late", late, race_count);
    if (late > race_count) begin
      fail("more late drops than racing descriptors");
    end
    for (int g = 0; g < 4; g++) begin
      if (values[4 * g + 1] != 0 || values[4 * g + 2] != 0) begin
        fail($sformatf("group %0d has early or full drops in the close race", g));
      end
    end
  endtask

  // MAIN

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
    if (!$value$plusargs("trace=%d", trace)) begin
      trace = 0;
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    errors = 0;
    replay_mode = 0;
    pattern = PATTERN_NONE;
    light_count = 0;
    jitter_ns = 0;
    random_report = 0;
    single_lane_pct = 0;
    idle_pct = 0;
    host_stall = 0;
    host_random_pct = 0;
    time_origin = 0;
    time_shift = 0;
    delivered_total = 0;
    first_delivery_cycle = -1;
    worst_latency[0] = 0.0;
    worst_latency[1] = 0.0;
    last_delivery_cycle = -1;
    core_cycles = 0;
    slot_watch = 0;
    release_checks = 0;
    order_valid = 0;
    record_since_descriptor = 0;
    for (int g = 0; g < 4; g++) begin
      for (int index = 0; index < HANDLES; index++) begin
        sent[g][index] = 0;
        delivered[g][index] = 0;
        dead[g][index] = 0;
      end
      group_lag[g] = 0;
      producing[g] = 0;
      reporting[g] = 0;
      report_ns[g] = SLOT_NS;
      last_report[g] = 0;
      restart[g] = 0;
      on_bus[g] = 0;
      reports_taken[g] = 0;
      sequence_number[g] = 0;
      sent_count[g] = 0;
      delivered_count[g] = 0;
    end

    // Power-on reset of every domain
    // Gate-level runs start the flops at random values, and the RTL's
    // assertions would sample them at the first clock edges, before the reset
    // synchronizers have taken hold. The assertions wait 10 ns for that.
    $assertoff;
    core_rst_n = 1'b0;
    for (int g = 0; g < 4; g++) begin
      grp_rst_n[g] = 1'b0;
    end
    #10;
    $asserton;
    #30;
    core_rst_n = 1'b1;
    for (int g = 0; g < 4; g++) begin
      grp_rst_n[g] = 1'b1;
    end
    #40;

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "backpressure": test_backpressure();
      "drops": begin
        replay("drops");
        test_bank_full();
      end
      "lag": test_lag();
      "wrap": test_wrap();
      "commands": begin
        replay("commands");
        test_commands_live();
      end
      "merge_appends": begin
        set_lanes(0, 0);
        replay("merge_appends");
      end
      "resets": test_resets();
      "close_race": test_close_race();
      "bank_stress": test_bank_stress();
      "cases": begin
        set_lanes(30, 10);
        host_random_pct = 15;
        replay("cases");
      end
      "replay": begin
        string name;
        void'($value$plusargs("set=%s", name));
        replay(name);
      end
      default: fail({"unknown test ", test_name});
    endcase

    if (records.size() > 0) begin
      fail($sformatf("%0d unexpected status records, first %s", records.size(), describe(records[0])));
    end
    $display("group releases checked: %0d", release_checks);
    $display("%s: %0d descriptors delivered in %0d core cycles, %0d errors",
             test_name, delivered_total, core_cycles, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

module cme_bench_release #(
  parameter int GROUP = 0
) (
  input logic core_clk,
  input logic core_rst_n,
  input logic grp_clk,
  input logic grp_rst_n,
  input logic grp_ready
);

  import cme_bench_pkg::*;

  localparam int RELEASE_CORE_EDGES = 3;
  localparam int RELEASE_GROUP_EDGES = 4;

  // GRP_READY AFTER A GROUP RESET
  realtime group_fall;
  realtime core_rise;
  realtime last_core_edge;
  realtime last_group_edge;

  initial begin
    group_fall = 0.0;
    core_rise = 0.0;
    last_core_edge = -1.0;
    last_group_edge = -1.0;
  end

  always @(posedge core_clk) last_core_edge = $realtime;
  always @(posedge grp_clk) last_group_edge = $realtime;
  always @(negedge grp_rst_n) group_fall = $realtime;
  always @(posedge core_rst_n) core_rise = $realtime;

  // Releases that share an instant with a clock edge, or that overlap a core
  // reset, have no single expected edge and are left out.
  always @(posedge grp_rst_n) begin
    realtime release_at;
    realtime count_from;
    bit clean;
    int risen;
    release_at = $realtime;

    // The short waits let edges at the same instant run first.
    #0.001;
    clean = core_rst_n && release_at - group_fall > 31.99 && group_fall - core_rise > 200.0
            && last_core_edge != release_at && last_group_edge != release_at;
    repeat (RELEASE_CORE_EDGES) @(posedge core_clk);
    count_from = $realtime;
    #0.001;
    clean &= last_group_edge != count_from;
    // grp_ready is read before each edge, so the edge that raised it is the
    // one before the first edge that sees it high.
    risen = 0;
    for (int count = 1; count <= RELEASE_GROUP_EDGES + 3; count++) begin
      @(posedge grp_clk);
      if ($sampled(grp_ready) && risen == 0) begin
        risen = count - 1;
      end
    end
    clean &= $sampled(core_rst_n) && $sampled(grp_rst_n);
    if (clean) begin
      release_checks++;
      if (risen != RELEASE_GROUP_EDGES) begin
        fail($sformatf("group %0d: grp_ready rose at grp_clk edge %0d after the third core_clk edge of the release, expected %0d",
                       GROUP, risen, RELEASE_GROUP_EDGES));
      end
    end
  end

endmodule
