`timescale 1ns/1ps
module cme_top_refusal_race_tb;

  localparam int SLOT_NS = 64;
  localparam int GUARD_NS = 128;            // reset value of guard
  localparam int REPORT_PORT = 127;
  localparam int RECORD_PORT = 126;
  localparam int REFUSED_CODE = 31;
  localparam int DECISION_CYCLES = 32;
  localparam int SETTLE_CYCLES = DECISION_CYCLES + 8;
  localparam int STORED_SLOT = 8;           // slot of the held descriptor, from the first base
  localparam int COUNTS = 8;                // counter records pending at the close
  localparam int LEAD_CYCLES = 16;
  localparam int SECOND_CLOSE_CYCLE = 240;
  localparam int DRAIN_CYCLES = 240;
  localparam int SWEEP_FIRST = -12;
  localparam int SWEEP_LAST = 80;
  localparam real WATCHDOG_NS = 4000000.0;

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
  // against core_clk, so the close lands at a different core cycle from
  // round to round. Every round is therefore placed by what the host port
  // shows, not by the sweep cycle alone.
  function automatic real group_half_period(int group);
    case (group)
      0: return 1.600;
      1: return 1.603;
      2: return 1.597;
      default: return 1.606;
    endcase
  endfunction

  // CORE CYCLES
  // Every process reads cycle at an edge before it steps, so it is the
  // number of that edge.
  int cycle;

  initial cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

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
  typedef struct {
    int          cycle;
    logic [55:0] word;
  } host_word_t;

  host_word_t host_words [$];

  initial host_ready = 1'b1;

  always @(posedge core_clk) begin
    if ($sampled(core_rst_n) && $sampled(host_ready) && $sampled(host_valid[0])) begin
      host_words.push_back('{cycle, $sampled(host_data[55:0])});
      if ($sampled(host_valid[1])) begin
        host_words.push_back('{cycle, $sampled(host_data[111:56])});
      end
    end
  end

  // WATCHDOG
  task automatic stop(string message);
    $display("ERROR %0.3f ns: %s", $realtime, message);
    $display("REFUSAL RACE FAIL");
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

  // The base values read as 0WKRR00 in hex: W the write (0 for the first
  // base, 1 for vA, 2 for vB), K the kind (0 reference, 1 probe) and RR the
  // round. Writes of one round lie 2^20 slots apart.
  localparam int REFERENCE = 0;
  localparam int PROBE = 1;

  function automatic logic [25:0] base_value(int write, int kind, int round);
    return {2'b00, 4'(write), 4'(kind), 8'(round), 8'h00};
  endfunction

  // COMMAND STREAM
  // A word put at cycle c is taken by the pin register at the edge of
  // cycle c. Words are put at least two cycles ahead.
  logic [31:0] command_word [int];

  initial begin
    cmd_valid = 1'b0;
    cmd_data = '0;
  end

  always @(posedge core_clk) begin
    if (command_word.exists(cycle + 1)) begin
      cmd_valid <= 1'b1;
      cmd_data <= command_word[cycle + 1];
    end else begin
      cmd_valid <= 1'b0;
      cmd_data <= $urandom;
    end
  end

  function automatic void put_base_write(int payload_cycle, logic [25:0] value);
    command_word[payload_cycle - 1] = {1'b1, 4'd3, 27'd0};
    command_word[payload_cycle] = {6'd0, value};
  endfunction

  function automatic void put_count_read(int at, int index);
    command_word[at] = {1'b1, 4'd4, 22'd0, 5'(index)};
  endfunction

  task automatic wait_cycle(int target);
    while (cycle < target) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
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

  // Every group reports the time that closes the slots up to last_slot
  function automatic void report_close(logic [25:0] last_slot);
    logic [31:0] ts;
    ts = {last_slot + 26'd1, 6'd0} + GUARD_NS + 8;
    for (int g = 0; g < 4; g++) begin
      group_queue[g].push_back(time_report(ts));
    end
  endfunction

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
    command_word.delete();
    host_words.delete();
  endtask

  // ROUND
  // One core reset, a base write that is taken, a descriptor in slot
  // STORED_SLOT and, in probe rounds, vA refused against it. Counters 0 to
  // COUNTS - 1 are requested, so the records leave as a batch at the first
  // close that starts with vA in probe rounds and with a counter record in
  // reference rounds. vB's payload goes sweep cycles after the reports that
  // close the first base slot, and a second slot is closed later to let a
  // pending vB out. Closing up to the held slot at the end must deliver the
  // descriptor once, which shows the base was never written.
  typedef struct {
    int          sweep;
    int          key;           // first record's host cycle less vB's payload cycle
    int          first_cycle;   // first record's host cycle from the reports
    int          position;      // vB's place in the first batch, -1 later, -2 never
    string       batch;
    string       problems;
  } round_t;

  round_t reference_rounds [$];
  round_t probe_rounds [$];

  function automatic string record_name(logic [55:0] word, logic [25:0] first, logic [25:0] second);
    if (word[16:12] != REFUSED_CODE) begin
      return $sformatf("%0d", word[16:12]);
    end else if (word[49:24] == first) begin
      return "vA";
    end else if (word[49:24] == second) begin
      return "vB";
    end
    return $sformatf("31:%07h", word[49:24]);
  endfunction

  task automatic run_round(int kind, int sweep, output round_t result, input int delay = 0);
    logic [25:0] first_base;
    logic [25:0] value_a;
    logic [25:0] value_b;
    logic [55:0] stored;
    logic [55:0] records [$];
    int          record_cycles [$];
    int          origin;
    int          payload;
    int          second_close;
    int          batch_size;
    int          stored_count;
    int          round;
    round = sweep - SWEEP_FIRST;
    first_base = base_value(0, kind, round);
    value_a = base_value(1, kind, round);
    value_b = base_value(2, kind, round);
    stored = descriptor(first_base + 26'(STORED_SLOT), 5, 3, 'h0c000 + round);
    result.sweep = sweep;
    result.problems = "";
    result.batch = "";

    // FIRST BASE AND HELD DESCRIPTOR
    reset_core();
    put_base_write(cycle + 3, first_base);
    wait_cycles(SETTLE_CYCLES);
    group_queue[0].push_back(stored);
    wait_groups_idle();
    wait_cycles(SETTLE_CYCLES);

    // VA AND COUNTER REQUESTS
    // Reference rounds wait as long, to meet the group clocks at the same phase
    if (kind == PROBE) begin
      put_base_write(cycle + 3, value_a);
    end
    wait_cycles(SETTLE_CYCLES);
    for (int index = 0; index < COUNTS; index++) begin
      put_count_read(cycle + 2 + index, index);
    end
    wait_cycles(COUNTS + 8);

    // CLOSE AND VB
    // A delay of a few cycles moves the reports to another group clock phase
    origin = cycle + LEAD_CYCLES + delay;
    payload = origin + sweep;
    put_base_write(payload, value_b);
    wait_cycle(origin);
    report_close(first_base);
    wait_cycle(origin + SECOND_CLOSE_CYCLE);
    second_close = cycle;
    report_close(first_base + 26'd1);
    wait_groups_idle();
    wait_cycles(DRAIN_CYCLES);
    report_close(first_base + 26'(STORED_SLOT));
    wait_groups_idle();
    wait_cycles(DRAIN_CYCLES);

    // HOST STREAM
    stored_count = 0;
    foreach (host_words[index]) begin
      logic [55:0] word;
      word = host_words[index].word;
      if (word[23:17] == RECORD_PORT) begin
        if (word[11:0] != 0 || (word[16:12] == REFUSED_CODE ? word[55:50] != 0 : word[16:12] >= COUNTS)) begin
          result.problems = {result.problems, $sformatf(" unexpected record %s;", describe(word))};
        end
        records.push_back(word);
        record_cycles.push_back(host_words[index].cycle);
      end else if (word == stored) begin
        stored_count++;
      end else begin
        result.problems = {result.problems, $sformatf(" unexpected descriptor %s;", describe(word))};
      end
    end
    if (stored_count != 1) begin
      result.problems = {result.problems, $sformatf(" held descriptor delivered %0d times;", stored_count)};
    end

    batch_size = 0;
    foreach (records[index]) begin
      if (record_cycles[index] < second_close) begin
        batch_size++;
      end
    end
    foreach (records[index]) begin
      result.batch = {result.batch, index == batch_size ? " |" : "", " ",
                      record_name(records[index], value_a, value_b)};
    end
    if (batch_size == 0) begin
      result.problems = {result.problems, " no record at the first close;"};
      result.key = 0;
      result.first_cycle = 0;
      result.position = -2;
      return;
    end
    result.first_cycle = record_cycles[0] - origin;
    result.key = record_cycles[0] - payload;

    // One record per cycle through the batch
    for (int index = 1; index < batch_size; index++) begin
      if (record_cycles[index] != record_cycles[index - 1] + 1) begin
        result.problems = {result.problems, " first batch not one record per cycle;"};
        break;
      end
    end

    // Every counter once, in the first batch
    for (int code = 0; code < COUNTS; code++) begin
      int seen;
      seen = 0;
      for (int index = 0; index < batch_size; index++) begin
        seen += records[index][16:12] == code;
      end
      if (seen != 1) begin
        result.problems = {result.problems, $sformatf(" counter %0d in the first batch %0d times;", code, seen)};
      end
    end
    if (records.size() > batch_size + 1) begin
      result.problems = {result.problems, " more than one record after the first batch;"};
    end

    // VA AND VB
    result.position = -2;
    begin
      int count_a;
      int count_b;
      count_a = 0;
      count_b = 0;
      foreach (records[index]) begin
        if (records[index][16:12] == REFUSED_CODE && records[index][49:24] == value_a) begin
          count_a++;
          if (index != 0) begin
            result.problems = {result.problems, " vA not the first record;"};
          end
        end
        if (records[index][16:12] == REFUSED_CODE && records[index][49:24] == value_b) begin
          count_b++;
          result.position = index < batch_size ? index : -1;
        end
      end
      if (kind == PROBE && count_a != 1) begin
        result.problems = {result.problems, $sformatf(" %0d records with vA;", count_a)};
      end
      if (kind == REFERENCE && count_a != 0) begin
        result.problems = {result.problems, " record with vA;"};
      end
      if (count_b > 1) begin
        result.problems = {result.problems, $sformatf(" %0d records with vB;", count_b)};
      end
    end
  endtask

  function automatic string place(int position);
    if (position == -2) begin
      return "none";
    end else if (position == -1) begin
      return "second batch";
    end
    return $sformatf("%0d", position);
  endfunction

  // REFERENCE PLACES
  int reference_place [int];    // vB's place in the reference rounds of each key
  int errors;

  task automatic run_reference(int sweep, int delay = 0);
    round_t result;
    run_round(REFERENCE, sweep, result, delay);
    if (result.position == -2) begin
      result.problems = {result.problems, " vB refused and never reported;"};
    end
    if (reference_place.exists(result.key) && reference_place[result.key] != result.position) begin
      result.problems = {result.problems, $sformatf(" vB at %s, another round of key %0d had it at %s;",
                         place(result.position), result.key, place(reference_place[result.key]))};
    end
    reference_place[result.key] = result.position;
    reference_rounds.push_back(result);
    if (result.problems.len() != 0) begin
      errors++;
      $display("FAIL reference sweep %0d key %0d:%s records%s", sweep, result.key, result.problems,
               result.batch);
    end
  endtask

  // SWEEPS
  initial begin
    int judged;
    int missing;
    int key_low;
    int key_high;
    int boundary_key;
    int boundary_sweep;
    bit boundary_found;
    bit boundary_run;
    errors = 0;

    // POWER-ON RESET
    for (int g = 0; g < 4; g++) begin
      grp_rst_n[g] = 1'b0;
    end
    core_rst_n = 1'b0;
    #40;
    for (int g = 0; g < 4; g++) begin
      grp_rst_n[g] = 1'b1;
    end

    // REFERENCE ROUNDS
    // Without vA the first batch starts with counter 0, and vB comes before
    // it exactly when vB was refused before the batch began.
    for (int sweep = SWEEP_FIRST; sweep <= SWEEP_LAST; sweep++) begin
      run_reference(sweep);
    end

    // PROBE ROUNDS
    for (int sweep = SWEEP_FIRST; sweep <= SWEEP_LAST; sweep++) begin
      round_t result;
      run_round(PROBE, sweep, result);
      probe_rounds.push_back(result);
    end

    // BOUNDARY
    // An in-batch place p at key k puts the refusal in the cycle in which
    // the first record leaves at key k + p - 1. The drift can step over that
    // key, so rounds are run again near it until both kinds have one there.
    boundary_key = 0;
    boundary_sweep = 0;
    boundary_found = 0;
    foreach (reference_rounds[index]) begin
      int position;
      position = reference_rounds[index].position;
      if (position >= 1 && position < COUNTS) begin
        if (!boundary_found) begin
          boundary_key = reference_rounds[index].key + position - 1;
          boundary_sweep = reference_rounds[index].sweep - position + 1;
          boundary_found = 1;
        end else if (reference_rounds[index].key + position - 1 != boundary_key) begin
          errors++;
          $display("FAIL reference sweep %0d: vB at %0d at key %0d, which does not follow key %0d",
                   reference_rounds[index].sweep, position, reference_rounds[index].key, boundary_key);
        end
      end
    end
    for (int attempt = 0; boundary_found && attempt < 24; attempt++) begin
      int sweep;
      bit probe_found;
      probe_found = 0;
      foreach (probe_rounds[index]) begin
        probe_found |= probe_rounds[index].key == boundary_key;
      end
      if (reference_place.exists(boundary_key) && probe_found) begin
        break;
      end
      sweep = boundary_sweep + attempt % 3 - 1;
      if (!reference_place.exists(boundary_key)) begin
        run_reference(sweep, attempt / 3);
      end
      if (!probe_found) begin
        round_t result;
        run_round(PROBE, sweep, result, attempt / 3);
        probe_rounds.push_back(result);
      end
    end

    // The drift leaves some probe keys without a reference round, so nearby
    // sweeps are tried again until the key comes up.
    foreach (probe_rounds[index]) begin
      int sweep;
      sweep = probe_rounds[index].sweep;
      for (int attempt = 0; attempt < 24 && !reference_place.exists(probe_rounds[index].key); attempt++) begin
        run_reference(sweep + attempt % 3 - 1, attempt / 3);
      end
    end

    // JUDGEMENT
    // vA's record takes the place of counter 0, so where the reference round
    // of the same key had vB after the first record, vB was refused as or
    // after vA's record left, and the rule asks for its record.
    judged = 0;
    missing = 0;
    foreach (probe_rounds[index]) begin
      round_t result;
      result = probe_rounds[index];
      if (!reference_place.exists(result.key)) begin
        $display("probe sweep %0d key %0d: no reference round of this key, not judged", result.sweep, result.key);
      end else begin
        judged++;
        if (reference_place[result.key] == 0 && result.position != -2) begin
          result.problems = {result.problems, " vB refused while vA was pending, yet reported;"};
        end
        if (reference_place[result.key] != 0 && result.position == -2) begin
          missing++;
          result.problems = {result.problems,
                             $sformatf(" vB missing, the reference round of this key had it at %s;",
                                       place(reference_place[result.key]))};
        end
      end
      if (result.problems.len() != 0) begin
        errors++;
        $display("FAIL probe sweep %0d: vA on the host %0d cycles after the closing reports, key %0d,%s records%s",
                 result.sweep, result.first_cycle, result.key, result.problems, result.batch);
      end
    end

    // KEYS
    key_low = 1 << 30;
    key_high = -(1 << 30);
    foreach (reference_place[key]) begin
      key_low = key < key_low ? key : key_low;
      key_high = key > key_high ? key : key_high;
    end
    for (int key = key_high; key >= key_low; key--) begin
      string line;
      line = "";
      foreach (probe_rounds[index]) begin
        if (probe_rounds[index].key == key) begin
          line = {line, $sformatf(" %s (sweep %0d)", place(probe_rounds[index].position),
                                  probe_rounds[index].sweep)};
        end
      end
      if (reference_place.exists(key) || line.len() != 0) begin
        $display("key %0d: reference vB at %s, probe vB at%s", key,
                 reference_place.exists(key) ? place(reference_place[key]) : "-", line);
      end
    end

    // A sweep that never puts vB's refusal in the cycle in which the first
    // record leaves has not tested the race.
    boundary_run = boundary_found && reference_place.exists(boundary_key) && reference_place[boundary_key] == 1;
    if (boundary_run) begin
      bit probe_found;
      probe_found = 0;
      foreach (probe_rounds[index]) begin
        probe_found |= probe_rounds[index].key == boundary_key;
      end
      boundary_run = probe_found;
    end
    $display("core period %0.3f ns", core_period);
    $display("sweep %0d to %0d cycles from the closing reports, keys %0d to %0d", SWEEP_FIRST, SWEEP_LAST,
             key_low, key_high);
    if (!boundary_run) begin
      errors++;
      $display("FAIL sweep: no probe round refused vB in the cycle in which the first record left");
    end else begin
      $display("sweep crosses the departure at key %0d", boundary_key);
    end
    $display("rounds: %0d reference, %0d probe, %0d judged, %0d with vB missing", reference_rounds.size(),
             probe_rounds.size(), judged, missing);

    // The probe's verdict, and then the bench verdict that sign-off reads
    // from an extra bench's last line.
    if (errors == 0) begin
      $display("REFUSAL RACE PASS");
      $display("BENCH PASS");
    end else begin
      $display("REFUSAL RACE FAIL");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
