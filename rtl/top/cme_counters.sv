// Event counters, record pending flags and the status record of the next pending code.
module cme_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic [3:0]  cnt_late,
  input  logic [3:0]  cnt_early,
  input  logic [3:0]  cnt_full,
  input  logic [3:0]  cnt_accept,
  input  logic        orphan_payload,
  input  logic        count_request,
  input  logic [4:0]  count_request_index,
  input  logic        refuse,
  input  logic [25:0] refuse_base,
  input  logic        record_taken,
  output logic        record_valid,
  output logic [55:0] record_data
);

  localparam int COUNTERS = 17;
  localparam logic [6:0] RECORD_PORT = 7'd126;

  // PARTITION EVENT REGISTERS
  logic [3:0] late;
  logic [3:0] early;
  logic [3:0] full;
  logic [3:0] accept;

  always_ff @(posedge clk) begin
    if (reset) begin
      late <= '0;
      early <= '0;
      full <= '0;
      accept <= '0;
    end else begin
      late <= cnt_late;
      early <= cnt_early;
      full <= cnt_full;
      accept <= cnt_accept;
    end
  end

  // COUNTERS
  logic [COUNTERS-1:0] event_pulse;
  logic [31:0]         count [COUNTERS];

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      event_pulse[4*group]     = late[group];
      event_pulse[4*group + 1] = early[group];
      event_pulse[4*group + 2] = full[group];
      event_pulse[4*group + 3] = accept[group];
    end
    event_pulse[16] = orphan_payload;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (reset) begin
        count[index] <= '0;
      end else if (event_pulse[index]) begin
        count[index] <= count[index] + 32'd1;
      end
    end
  end

  // PENDING FLAGS
  logic [COUNTERS-1:0] count_pending;
  logic [COUNTERS-1:0] count_pending_next;
  logic                base_pending;
  logic                base_pending_next;
  logic                base_leaving;
  logic [25:0]         refused_base;
  logic [4:0]          record_code;
  logic [4:0]          record_code_next;

  // A request for a flag that is being cleared in the same cycle is answered by
  // the record that leaves now, which carries the current value.
  always_comb begin
    count_pending_next = count_pending;
    if (record_taken & (record_code != 5'd31)) begin
      count_pending_next[record_code] = 1'b0;
    end
    if (count_request & (count_request_index < 5'd17) & ~(record_taken & (record_code == count_request_index))) begin
      count_pending_next[count_request_index] = 1'b1;
    end
  end

  assign base_leaving = record_taken & (record_code == 5'd31);
  assign base_pending_next = (base_pending & ~base_leaving) | refuse;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_pending <= '0;
      base_pending <= 1'b0;
    end else begin
      count_pending <= count_pending_next;
      base_pending <= base_pending_next;
    end
  end

  // The first refusal is kept until its record leaves. A refusal in the cycle
  // in which that record leaves is the first of the next record.
  always_ff @(posedge clk) begin
    if (refuse & (~base_pending | base_leaving)) begin
      refused_base <= refuse_base;
    end
  end

  // NEXT RECORD
  always_comb begin
    record_code_next = 5'd31;
    if (!base_pending_next) begin
      for (int index = COUNTERS - 1; index >= 0; index--) begin
        if (count_pending_next[index]) begin
          record_code_next = 5'(index);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
      record_code <= 5'd31;
    end else begin
      record_valid <= base_pending_next | (|count_pending_next);
      record_code <= record_code_next;
    end
  end

  // RECORD WORD
  logic [31:0] record_value;

  always_comb begin
    record_value = {6'd0, refused_base};
    for (int index = 0; index < COUNTERS; index++) begin
      if (record_code == 5'(index)) begin
        record_value = count[index];
      end
    end
  end

  assign record_data = {record_value, RECORD_PORT, record_code, 12'd0};

endmodule
