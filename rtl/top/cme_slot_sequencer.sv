// Slot sequencer: base load, slot closes and base writes for the four partitions.
module cme_slot_sequencer (
  input  logic             clk,
  input  logic             reset,
  input  logic             enable,
  input  logic [3:0]       mask,
  input  logic [9:0]       guard,
  input  logic             base_write,
  input  logic [25:0]      base_write_value,
  input  logic [3:0][31:0] seq_time,
  input  logic [3:0]       seq_time_valid,
  input  logic [3:0][1:0]  seq_progress,
  input  logic [3:0]       seq_empty,
  output logic [3:0]       seq_close,
  output logic [3:0]       seq_hold,
  output logic [3:0]       seq_base_load,
  output logic [3:0][25:0] seq_base,
  output logic             refuse,
  output logic [25:0]      refuse_base
);

  // Hold to decision: the hold crosses two registers to the partition, its
  // slot-index-to-append pipeline drains, and seq_empty returns through its own
  // register, the partition's pin register and ours.
  localparam int HOLD_LATENCY = 2;
  localparam int PARTITION_DRAIN = 8;
  localparam int EMPTY_LATENCY = 3;
  localparam int HOLD_WAIT = HOLD_LATENCY + PARTITION_DRAIN + EMPTY_LATENCY + 1;
  localparam int DECISION_LIMIT = HOLD_WAIT + 8;
  localparam int RELEASE_WAIT = 2;
  localparam int SETTLE_CYCLES = 3;

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    RELEASE
  } state_t;

  // PARTITION INPUT REGISTERS
  logic [3:0][31:0] group_time;
  logic [3:0]       time_valid;
  logic [3:0][1:0]  progress;
  logic [3:0]       empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      time_valid <= '0;
      progress <= '0;
      empty <= '0;
    end else begin
      time_valid <= seq_time_valid;
      progress <= seq_progress;
      empty <= seq_empty;
    end
  end

  always_ff @(posedge clk) begin
    group_time <= seq_time;
  end

  // BASE STATE
  state_t      state;
  logic [25:0] base;
  logic        base_valid;
  logic [1:0]  closes_issued;
  logic [1:0]  settle;
  logic        close;
  logic        accept;

  // CLOSE PIPELINE
  logic [3:0][31:0] offset;
  logic [3:0]       counted;
  logic [10:0]      threshold;
  logic [3:0]       past;
  logic             any_counted;
  logic             progress_match;
  logic             close_busy;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 4; group++) begin
      offset[group] <= group_time[group] - {base, 6'd0};
    end
    threshold <= 11'd64 + {1'b0, guard};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      counted <= '0;
      any_counted <= 1'b0;
    end else begin
      counted <= mask & time_valid;
      any_counted <= |counted;
    end
  end

  // These are generate loops, because Icarus takes a variable index only on
  // the outer dimension of a packed array.
  for (genvar group = 0; group < 4; group++) begin : g_past
    always_ff @(posedge clk) begin
      if (reset) begin
        past[group] <= 1'b0;
      end else begin
        past[group] <= ~counted[group] | (~offset[group][31] & (offset[group][30:0] >= {20'd0, threshold}));
      end
    end
  end

  always_comb begin
    progress_match = 1'b1;
    for (int group = 0; group < 4; group++) begin
      if (progress[group] != closes_issued) begin
        progress_match = 1'b0;
      end
    end
  end

  assign close_busy = ~progress_match;

  // FIRST BASE
  logic [3:0][31:0] snapshot_time;
  logic [3:0]       snapshot_enabled;
  logic [5:0]       not_after;
  logic             all_reported;
  logic [3:0]       earliest;
  logic [25:0]      first_base;
  logic             first_base_valid;

  // not_after holds time(i) <= time(j) for the pairs 01 02 03 12 13 23
  logic [5:0][31:0] difference;

  assign difference[0] = group_time[1] - group_time[0];
  assign difference[1] = group_time[2] - group_time[0];
  assign difference[2] = group_time[3] - group_time[0];
  assign difference[3] = group_time[2] - group_time[1];
  assign difference[4] = group_time[3] - group_time[1];
  assign difference[5] = group_time[3] - group_time[2];

  always_ff @(posedge clk) begin
    snapshot_time <= group_time;
    snapshot_enabled <= mask;
  end

  for (genvar pair = 0; pair < 6; pair++) begin : g_not_after
    always_ff @(posedge clk) begin
      not_after[pair] <= ~difference[pair][31];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      all_reported <= 1'b0;
      first_base_valid <= 1'b0;
    end else begin
      all_reported <= (mask != 4'd0) & ((time_valid | ~mask) == 4'hF);
      first_base_valid <= all_reported;
    end
  end

  always_comb begin
    earliest[0] = snapshot_enabled[0] & (~snapshot_enabled[1] | not_after[0]) & (~snapshot_enabled[2] | not_after[1]) & (~snapshot_enabled[3] | not_after[2]);
    earliest[1] = snapshot_enabled[1] & (~snapshot_enabled[0] | ~not_after[0]) & (~snapshot_enabled[2] | not_after[3]) & (~snapshot_enabled[3] | not_after[4]);
    earliest[2] = snapshot_enabled[2] & (~snapshot_enabled[0] | ~not_after[1]) & (~snapshot_enabled[1] | ~not_after[3]) & (~snapshot_enabled[3] | not_after[5]);
    earliest[3] = snapshot_enabled[3] & (~snapshot_enabled[0] | ~not_after[2]) & (~snapshot_enabled[1] | ~not_after[4]) & (~snapshot_enabled[2] | ~not_after[5]);
  end

  // Signed differences are not transitive across half the range, so the
  // lowest group that qualifies is taken when none beats all others.
  always_ff @(posedge clk) begin
    if (earliest[0]) begin
      first_base <= snapshot_time[0][31:6];
    end else if (earliest[1]) begin
      first_base <= snapshot_time[1][31:6];
    end else if (earliest[2]) begin
      first_base <= snapshot_time[2][31:6];
    end else if (earliest[3]) begin
      first_base <= snapshot_time[3][31:6];
    end else begin
      first_base <= snapshot_time[0][31:6];
    end
  end

  // BASE WRITE CONTROL
  logic        write_pending;
  logic [25:0] write_value;
  logic [25:0] target;
  logic        command_write;
  logic [5:0]  wait_count;
  logic        start_write;
  logic        start_load;
  logic        decide;
  logic        absorb;

  assign start_write = (state == IDLE) & write_pending;
  assign start_load = (state == IDLE) & ~write_pending & ~base_valid & enable & first_base_valid & (mask != 4'd0);
  assign decide = (state == HOLD) & (wait_count >= 6'(HOLD_WAIT)) & (~close_busy | (wait_count >= 6'(DECISION_LIMIT)));
  assign accept = decide & ~close_busy & (empty == 4'hF);
  assign absorb = (state == HOLD) & ~decide & write_pending;

  // A write that arrives during the hold replaces the one being served,
  // because the partitions are already held and the wait covers both.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else if (base_write) begin
      write_pending <= 1'b1;
    end else if (start_write | absorb) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (base_write) begin
      write_value <= base_write_value;
    end
  end

  // A refusal reports the first command write that it decides, which a later
  // write must not overwrite while it waits or is held.
  logic [25:0] write_first;

  always_ff @(posedge clk) begin
    if (base_write & ~write_pending) begin
      write_first <= base_write_value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      wait_count <= '0;
      command_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          wait_count <= '0;
          if (start_write | start_load) begin
            state <= HOLD;
            command_write <= start_write;
          end
        end
        HOLD: begin
          wait_count <= wait_count + 6'd1;
          if (absorb) begin
            command_write <= 1'b1;
          end
          if (decide) begin
            state <= RELEASE;
            wait_count <= '0;
          end
        end
        default: begin
          wait_count <= wait_count + 6'd1;
          if (wait_count == 6'(RELEASE_WAIT - 1)) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_write | absorb) begin
      target <= write_value;
    end else if (start_load) begin
      target <= first_base;
    end
  end

  // CLOSE DECISION
  assign close = (state == IDLE) & ~start_write & ~start_load & enable & (mask != 4'd0) & base_valid & (settle == 2'd0) & progress_match & any_counted & (past == 4'hF);

  always_ff @(posedge clk) begin
    if (reset) begin
      base <= '0;
      base_valid <= 1'b0;
      closes_issued <= '0;
      settle <= '0;
    end else begin
      if (accept) begin
        base <= target;
        base_valid <= 1'b1;
      end else if (close) begin
        base <= base + 26'd1;
      end
      if (close) begin
        closes_issued <= closes_issued + 2'd1;
      end
      if (accept | close) begin
        settle <= 2'(SETTLE_CYCLES);
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  // PARTITION OUTPUT REGISTERS
  logic hold_next;

  assign hold_next = (state == HOLD) | ((state == IDLE) & (start_write | start_load)) | ((state == RELEASE) & (wait_count != 6'(RELEASE_WAIT - 1)));

  always_ff @(posedge clk) begin
    if (reset) begin
      seq_close <= '0;
      seq_hold <= '0;
      seq_base_load <= '0;
    end else begin
      seq_close <= {4{close}};
      seq_hold <= {4{hold_next}};
      seq_base_load <= {4{accept}};
    end
  end

  always_ff @(posedge clk) begin
    seq_base <= {4{target}};
  end

  // REFUSAL
  always_ff @(posedge clk) begin
    if (reset) begin
      refuse <= 1'b0;
    end else begin
      refuse <= decide & ~accept & command_write;
    end
  end

  always_ff @(posedge clk) begin
    if (start_write | (absorb & ~command_write)) begin
      refuse_base <= write_first;
    end
  end

endmodule
