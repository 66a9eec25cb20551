// Channel partition: group intake and FIFO, calendar, sorter, slot buffer and streamer.
module cme_channel #(
  parameter int BUCKETS = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         grp_clk,
  input  logic         grp_rst_n,

  input  logic [1:0]   grp_valid,
  input  logic [111:0] grp_data,
  output logic         grp_ready,

  input  logic         seq_close,
  input  logic         seq_hold,
  input  logic         seq_base_load,
  input  logic [25:0]  seq_base,
  output logic [31:0]  seq_time,
  output logic         seq_time_valid,
  output logic [1:0]   seq_progress,
  output logic         seq_empty,

  output logic         mrg_valid,
  output logic         mrg_end,
  output logic [55:0]  mrg_data,
  input  logic         mrg_credit,

  input  logic         cfg_enable,

  output logic         cnt_late,
  output logic         cnt_early,
  output logic         cnt_full,
  output logic         cnt_accept,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,   // chains are stitched by the flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  // RESETS
  logic core_reset;
  logic read_hold;
  logic write_pointer_zero;
  logic port_open;
  logic write_hold;
  logic write_clear;
  logic read_pointer_zero;

  cme_channel_resets u_resets (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .grp_clk            (grp_clk),
    .grp_rst_n          (grp_rst_n),
    .core_reset         (core_reset),
    .read_hold          (read_hold),
    .write_pointer_zero (write_pointer_zero),
    .port_open          (port_open),
    .write_hold         (write_hold),
    .write_clear        (write_clear),
    .read_pointer_zero  (read_pointer_zero)
  );

  // INTAKE AND FIFO
  logic         write_ready;
  logic         word_valid;
  logic [113:0] word;
  logic         fifo_valid;
  logic [113:0] fifo_word;
  logic         fifo_pop;

  cme_intake u_intake (
    .grp_clk     (grp_clk),
    .grp_valid   (grp_valid),
    .grp_data    (grp_data),
    .grp_ready   (grp_ready),
    .write_ready (write_ready),
    .port_open   (port_open),
    .word_valid  (word_valid),
    .word        (word)
  );

  cme_async_fifo u_fifo (
    .grp_clk            (grp_clk),
    .write_valid        (word_valid),
    .write_word         (word),
    .write_hold         (write_hold),
    .write_clear        (write_clear),
    .write_ready        (write_ready),
    .read_pointer_zero  (read_pointer_zero),
    .core_clk           (core_clk),
    .scan_en            (scan_en),
    .read_hold          (read_hold),
    .write_pointer_zero (write_pointer_zero),
    .head_valid         (fifo_valid),
    .head_word          (fifo_word),
    .head_pop           (fifo_pop)
  );

  // INPUT REGISTERS
  logic        seq_close_q;
  logic        seq_hold_q;
  logic        seq_base_load_q;
  logic [25:0] seq_base_q;
  logic        cfg_enable_q;
  logic        mrg_credit_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      seq_close_q     <= 1'b0;
      seq_hold_q      <= 1'b0;
      seq_base_load_q <= 1'b0;
      cfg_enable_q    <= 1'b0;
      mrg_credit_q    <= 1'b0;
    end else begin
      seq_close_q     <= seq_close;
      seq_hold_q      <= seq_hold;
      seq_base_load_q <= seq_base_load;
      cfg_enable_q    <= cfg_enable;
      mrg_credit_q    <= mrg_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    seq_base_q <= seq_base;
  end

  // CALENDAR
  logic [31:0] calendar_time;
  logic        calendar_time_valid;
  logic [1:0]  calendar_progress;
  logic        calendar_empty;
  logic        event_late;
  logic        event_early;
  logic        event_full;
  logic        event_accept;
  logic        walk_valid;
  logic        walk_end;
  logic [55:0] walk_desc;
  logic        walk_ready;

  cme_calendar #(
    .BUCKETS (BUCKETS)
  ) u_calendar (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .fifo_valid     (fifo_valid),
    .fifo_word      (fifo_word),
    .fifo_pop       (fifo_pop),
    .seq_close      (seq_close_q),
    .seq_hold       (seq_hold_q),
    .seq_base_load  (seq_base_load_q),
    .seq_base       (seq_base_q),
    .cfg_enable     (cfg_enable_q),
    .seq_time       (calendar_time),
    .seq_time_valid (calendar_time_valid),
    .seq_progress   (calendar_progress),
    .seq_empty      (calendar_empty),
    .event_late     (event_late),
    .event_early    (event_early),
    .event_full     (event_full),
    .event_accept   (event_accept),
    .walk_valid     (walk_valid),
    .walk_end       (walk_end),
    .walk_desc      (walk_desc),
    .walk_ready     (walk_ready)
  );

  // SORTER, SLOT BUFFER AND STREAMER
  logic         write_enable;
  logic [5:0]   write_address;
  logic [55:0]  write_data;
  logic         sort_valid;
  logic         sort_half;
  logic [5:0]   sort_count;
  logic [159:0] sort_order;
  logic         sort_ready;
  logic         slot_valid;
  logic [5:0]   slot_count;
  logic         read_enable;
  logic [4:0]   read_index;
  logic [55:0]  read_data;
  logic         slot_release;

  cme_sorter u_sorter (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .walk_valid    (walk_valid),
    .walk_end      (walk_end),
    .walk_desc     (walk_desc),
    .walk_ready    (walk_ready),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .sort_valid    (sort_valid),
    .sort_half     (sort_half),
    .sort_count    (sort_count),
    .sort_order    (sort_order),
    .sort_ready    (sort_ready)
  );

  cme_slot_buffer u_slot_buffer (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .sort_valid    (sort_valid),
    .sort_half     (sort_half),
    .sort_count    (sort_count),
    .sort_order    (sort_order),
    .sort_ready    (sort_ready),
    .slot_valid    (slot_valid),
    .slot_count    (slot_count),
    .read_enable   (read_enable),
    .read_index    (read_index),
    .read_data     (read_data),
    .slot_release  (slot_release)
  );

  cme_streamer u_streamer (
    .clk          (core_clk),
    .reset        (core_reset),
    .slot_valid   (slot_valid),
    .slot_count   (slot_count),
    .read_enable  (read_enable),
    .read_index   (read_index),
    .read_data    (read_data),
    .slot_release (slot_release),
    .credit       (mrg_credit_q),
    .mrg_valid    (mrg_valid),
    .mrg_end      (mrg_end),
    .mrg_data     (mrg_data)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      seq_time_valid <= 1'b0;
      seq_progress   <= '0;
      seq_empty      <= 1'b1;
      cnt_late       <= 1'b0;
      cnt_early      <= 1'b0;
      cnt_full       <= 1'b0;
      cnt_accept     <= 1'b0;
    end else begin
      seq_time_valid <= calendar_time_valid;
      seq_progress   <= calendar_progress;
      seq_empty      <= calendar_empty;
      cnt_late       <= event_late;
      cnt_early      <= event_early;
      cnt_full       <= event_full;
      cnt_accept     <= event_accept;
    end
  end

  always_ff @(posedge core_clk) begin
    seq_time <= calendar_time;
  end

  // SCAN
  assign scan_out = '0;

endmodule
