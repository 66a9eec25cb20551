`timescale 1ns/1ps
module cme_top_refusal_tb;

  localparam int SLOT_NS = 64;
  localparam int GUARD_NS = 128;            // reset value of guard
  localparam int REPORT_PORT = 127;
  localparam int RECORD_PORT = 126;
  localparam int REFUSED_CODE = 31;
  localparam int DECISION_CYCLES = 32;
  localparam int SETTLE_CYCLES = DECISION_CYCLES + 8;
  localparam int STREAM_CYCLES = 128;
  localparam int STEPS = 64;
  localparam real WATCHDOG_NS = 200000.0;

  // Case B's descriptor goes on the bus this many core cycles after v1's
  // payload. Earlier, it can reach the partition before the hold and be
  // dropped as late against the unset base. Much later, it misses the gap
  // between v1's decision and v2's hold.
  localparam int HELD_DESCRIPTOR_CYCLE = 4;

  // A sweep must keep at least this many case B rounds in which v1 is
  // accepted alone and the stored descriptor refuses v2 and v3.
  localparam int CASE_B_REFUSED_MIN = 12;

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

  // Group clocks within 0.2% of 3.2 ns, drifting against each other and
  // against core_clk so that the rounds meet the crossings at many phases.
  function automatic real group_half_period(int group);
    case (group)
      0: return 1.600;
      1: return 1.603;
      2: return 1.597;
      default: return 1.606;
    endcase
  endfunction

  // GROUP BUSES
  logic [55:0] group_queue [4][$];
  bit          group_busy [4];

  for (genvar g = 0; g < 4; g++) begin : group_bus
    initial begin
      grp_clk[g] = 1'b0;
      grp_valid[g] = 2'b00;
      grp_data[g] = '0;
      group_busy[g] = 0;
      #(0.31 + 0.8 * g);
      forever #(group_half_period(g)) grp_clk[g] = ~grp_clk[g];
    end

    // Pins are read as a flop on grp_clk takes them, before the edge
    always @(posedge grp_clk[g]) begin
      if ($sampled(grp_ready[g]) && $sampled(grp_valid[g][0])) begin
        group_busy[g] = 0;
      end
      if (!group_busy[g] && group_queue[g].size() > 0) begin
        grp_data[g] <= {56'h0, group_queue[g].pop_front()};
        group_busy[g] = 1;
      end
      grp_valid[g] <= group_busy[g] ? 2'b01 : 2'b00;
    end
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

  // HOST PORT
  logic [55:0] host_words [$];

  initial host_ready = 1'b1;

  always @(posedge core_clk) begin
    if ($sampled(core_rst_n) && $sampled(host_ready) && $sampled(host_valid[0])) begin
      host_words.push_back($sampled(host_data[55:0]));
      if ($sampled(host_valid[1])) begin
        host_words.push_back($sampled(host_data[111:56]));
      end
    end
  end

  // WATCHDOG
  int errors;

  task automatic stop(string message);
    $display("ERROR %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    stop("watchdog");
  end

  // WORDS
  function automatic logic [55:0] descriptor(logic [25:0] slot, int offset_ns, int port, int handle);
    return {slot, 6'(offset_ns), 7'(port), 17'(handle)};
  endfunction

  function automatic logic [55:0] time_report(logic [31:0] ts);
    return {ts, 7'(REPORT_PORT), 17'd0};
  endfunction

  function automatic string describe(logic [55:0] word);
    return $sformatf("ts=%08h port=%0d handle=%05h", word[55:24], word[23:17], word[16:0]);
  endfunction

  // The base values read as 0WCRR00 in hex: W the write (0 for case A's
  // first base, then 1 to 3), C the case (A held, E empty, B) and RR the
  // round. Writes of one round lie 2^20 slots apart, so every window is
  // late or early against the others.
  localparam int HELD = 4'hA;
  localparam int EMPTY = 4'hE;
  localparam int CASE_B = 4'hB;

  function automatic logic [25:0] base_value(int write, int kind, int round);
    return {2'b00, 4'(write), 4'(kind), 8'(round), 8'h00};
  endfunction

  // COMMAND STREAM
  // The word of step s is taken at the edge of cycle s - 1, so a write whose
  // payload is taken at cycle c has its header at step c and its payload at
  // step c + 1, and cycle 0 is the first payload of a round.
  logic [31:0] step_word [STEPS];
  bit          step_valid [STEPS];
  int          step_count;

  initial begin
    cmd_valid = 1'b0;
    cmd_data = '0;
  end

  task automatic clear_steps();
    for (int step = 0; step < STEPS; step++) begin
      step_valid[step] = 0;
      step_word[step] = '0;
    end
    step_count = 0;
  endtask

  task automatic add_base_write(int cycle, logic [25:0] value);
    step_word[cycle] = {1'b1, 4'd3, 27'd0};
    step_valid[cycle] = 1;
    step_word[cycle + 1] = {6'd0, value};
    step_valid[cycle + 1] = 1;
    if (cycle + 2 > step_count) begin
      step_count = cycle + 2;
    end
  endtask

  // A group word given with queue_cycle is queued at the edge of that cycle.
  task automatic play_steps(int queue_cycle = -1, int group = 0, logic [55:0] word = '0);
    @(posedge core_clk);
    for (int step = 0; step < step_count; step++) begin
      cmd_valid <= step_valid[step];
      cmd_data <= step_valid[step] ? step_word[step] : $urandom;
      if (queue_cycle >= 0 && step == queue_cycle + 2) begin
        group_queue[group].push_back(word);
      end
      @(posedge core_clk);
    end
    cmd_valid <= 1'b0;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
  endtask

  // GROUP TRAFFIC
  task automatic wait_groups_idle();
    realtime start;
    start = $realtime;
    forever begin
      bit idle;
      idle = 1;
      for (int g = 0; g < 4; g++) begin
        idle &= group_queue[g].size() == 0 && !group_busy[g];
      end
      if (idle) begin
        return;
      end
      @(posedge core_clk);
      if ($realtime - start > 2000.0) begin
        stop("group buses did not drain");
      end
    end
  endtask

  task automatic send(int group, logic [55:0] word);
    group_queue[group].push_back(word);
    wait_groups_idle();
  endtask

  // Every group reports the time that closes the slots up to last_slot.
  task automatic close_through(logic [25:0] last_slot);
    logic [31:0] ts;
    ts = {last_slot + 26'd1, 6'd0} + GUARD_NS + 8;
    for (int g = 0; g < 4; g++) begin
      group_queue[g].push_back(time_report(ts));
    end
    wait_groups_idle();
    repeat (STREAM_CYCLES) @(posedge core_clk);
  endtask

  // RESET
  // The resets change between edges, so every reading of them is plain.
  task automatic reset_core();
    realtime start;
    wait_groups_idle();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #40;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    start = $realtime;
    while (!(grp_ready[0] && grp_ready[1] && grp_ready[2] && grp_ready[3])) begin
      @(posedge core_clk);
      if ($realtime - start > 200.0) begin
        stop("grp_ready did not rise after a core reset");
      end
    end
    host_words.delete();
  endtask

  // JUDGEMENT
  string problems;

  function automatic void problem(string text);
    problems = (problems.len() == 0) ? text : {problems, "; ", text};
  endfunction

  function automatic int delivered(logic [55:0] word);
    int count;
    count = 0;
    foreach (host_words[index]) begin
      count += host_words[index] == word;
    end
    return count;
  endfunction

  // The host stream must hold exactly the expected descriptors and, when
  // refused is set, one code-31 record with the refused base.
  function automatic void judge(logic [55:0] expected [$], bit refused, logic [25:0] refused_base);
    logic [25:0] values [$];
    string found;
    foreach (host_words[index]) begin
      logic [55:0] word;
      word = host_words[index];
      if (word[23:17] == RECORD_PORT) begin
        if (word[16:12] != REFUSED_CODE || word[11:0] != 0 || word[55:50] != 0) begin
          problem($sformatf("unexpected status record %s", describe(word)));
        end else begin
          values.push_back(word[49:24]);
        end
      end else begin
        bit known;
        known = 0;
        foreach (expected[position]) begin
          known |= expected[position] == word;
        end
        if (!known) begin
          problem($sformatf("unexpected descriptor %s", describe(word)));
        end
      end
    end
    foreach (expected[position]) begin
      if (delivered(expected[position]) == 0) begin
        problem($sformatf("descriptor %s not delivered", describe(expected[position])));
      end else if (delivered(expected[position]) > 1) begin
        problem($sformatf("descriptor %s delivered %0d times", describe(expected[position]),
                          delivered(expected[position])));
      end
    end
    found = "";
    foreach (values[index]) begin
      found = {found, $sformatf(" %07h", values[index])};
    end
    if (refused && (values.size() != 1 || values[0] != refused_base)) begin
      problem($sformatf("code-31 records:%s, expected one with %07h", values.size() == 0 ? " none" : found,
                        refused_base));
    end else if (!refused && values.size() != 0) begin
      problem($sformatf("code-31 records:%s, expected none", found));
    end
  endfunction

  function automatic void report_round(string name, string values);
    if (problems.len() != 0) begin
      errors++;
      $display("FAIL %s: %s: %s", name, values, problems);
    end
  endfunction

  // CASE A
  // Two writes of one round, v2's payload gap cycles after v1's. With a
  // descriptor held in slot base + 15 both are refused and the record names
  // v1. With the calendar empty both are accepted and the base ends at v2.
  int held_failures;
  int empty_failures;

  task automatic case_a(int gap, bit held);
    logic [25:0] first_base;
    logic [25:0] v1;
    logic [25:0] v2;
    logic [55:0] stored;
    logic [55:0] probe;
    logic [55:0] expected [$];
    int kind;
    kind = held ? HELD : EMPTY;
    first_base = base_value(0, kind, gap);
    v1 = base_value(1, kind, gap);
    v2 = base_value(2, kind, gap);
    stored = descriptor(first_base + 26'd15, 5, 3, 'h0a000 + gap);
    probe = descriptor(v2 + 26'd2, 17, 30, 'h0a100 + gap);
    problems = "";

    reset_core();
    if (held) begin
      clear_steps();
      add_base_write(0, first_base);
      play_steps();
      send(0, stored);
      repeat (SETTLE_CYCLES) @(posedge core_clk);
    end

    clear_steps();
    add_base_write(0, v1);
    add_base_write(gap, v2);
    play_steps();
    send(1, probe);

    if (held) begin
      close_through(first_base + 26'd1);
      judge(expected, 1, v1);
      report_round($sformatf("case A held gap %0d", gap),
                   $sformatf("base %07h, v1 %07h, v2 %07h", first_base, v1, v2));
      held_failures += problems.len() != 0;
    end else begin
      close_through(v2 + 26'd3);
      expected.push_back(probe);
      judge(expected, 0, '0);
      report_round($sformatf("case A empty gap %0d", gap), $sformatf("v1 %07h, v2 %07h", v1, v2));
      empty_failures += problems.len() != 0;
    end
  endtask

  // CASE B
  // v1 is accepted on the empty calendar while a descriptor of its window
  // waits in a group FIFO, and v2 and v3 follow. The slots of v1's window
  // are closed first. If the descriptor comes out, v1 was accepted alone
  // and v2 and v3 were refused, so one record must name v2. If not, the
  // later writes were taken with v1's, so the base must be v3, which a probe
  // of v3's window shows, and no record may come.
  int case_b_refused;
  int case_b_accepted;
  int case_b_failures;
  bit case_b_refused_at [int];

  task automatic case_b(int second);
    logic [25:0] v1;
    logic [25:0] v2;
    logic [25:0] v3;
    logic [55:0] held_word;
    logic [55:0] probe;
    logic [55:0] expected [$];
    string values;
    v1 = base_value(1, CASE_B, second);
    v2 = base_value(2, CASE_B, second);
    v3 = base_value(3, CASE_B, second);
    held_word = descriptor(v1 + 26'd2, 9, 10, 'h0b000 + second);
    probe = descriptor(v3 + 26'd2, 17, 30, 'h0b100 + second);
    values = $sformatf("v1 %07h, v2 %07h, v3 %07h", v1, v2, v3);
    problems = "";

    reset_core();
    clear_steps();
    add_base_write(0, v1);
    add_base_write(second, v2);
    add_base_write(second + 2, v3);
    play_steps(HELD_DESCRIPTOR_CYCLE, 0, held_word);
    send(1, probe);

    close_through(v1 + 26'd3);
    if (delivered(held_word) != 0) begin
      case_b_refused++;
      case_b_refused_at[second] = 1;
      expected.push_back(held_word);
      judge(expected, 1, v2);
      report_round($sformatf("case B v2 at %0d, descriptor delivered", second), values);
    end else begin
      case_b_accepted++;
      close_through(v3 + 26'd3);
      expected.push_back(probe);
      judge(expected, 0, '0);
      report_round($sformatf("case B v2 at %0d, descriptor not delivered", second), values);
    end
    case_b_failures += problems.len() != 0;
  endtask

  // SWEEPS
  initial begin
    errors = 0;
    held_failures = 0;
    empty_failures = 0;
    case_b_refused = 0;
    case_b_accepted = 0;
    case_b_failures = 0;

    // POWER-ON RESET
    for (int g = 0; g < 4; g++) begin
      grp_rst_n[g] = 1'b0;
    end
    core_rst_n = 1'b0;
    #40;
    for (int g = 0; g < 4; g++) begin
      grp_rst_n[g] = 1'b1;
    end

    // ROUNDS
    for (int gap = 2; gap <= 44; gap++) begin
      case_a(gap, 1);
    end
    for (int gap = 2; gap <= 44; gap++) begin
      case_a(gap, 0);
    end
    for (int second = 6; second <= 30; second++) begin
      case_b(second);
    end

    $display("core period %0.3f ns", core_period);
    $display("case A held: 43 rounds, %0d failed", held_failures);
    $display("case A empty: 43 rounds, %0d failed", empty_failures);
    $display("case B: 25 rounds, %0d with the descriptor delivered, %0d without, %0d failed",
             case_b_refused, case_b_accepted, case_b_failures);

    // A sweep that no longer reaches the refusal after an accepted write
    // proves nothing about it.
    if (!case_b_refused_at.exists(15) || !case_b_refused_at.exists(16)) begin
      errors++;
      $display("FAIL case B: the descriptor was not delivered with v2 at cycle 15 and 16");
    end
    if (case_b_refused < CASE_B_REFUSED_MIN) begin
      errors++;
      $display("FAIL case B: %0d rounds delivered the descriptor, at least %0d expected",
               case_b_refused, CASE_B_REFUSED_MIN);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
