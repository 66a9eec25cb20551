// Top of the calendar merge engine: four channel partitions, sequencer, merge, output FIFO and command decoder.
module cme_top #(
  parameter int BUCKETS = 16   // the partitions' calendar size, for the guard limit
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         grp_clk0,
  input  logic         grp_clk1,
  input  logic         grp_clk2,
  input  logic         grp_clk3,
  input  logic         grp_rst_n0,
  input  logic         grp_rst_n1,
  input  logic         grp_rst_n2,
  input  logic         grp_rst_n3,
  input  logic [1:0]   grp0_valid,
  input  logic [111:0] grp0_data,
  output logic         grp0_ready,
  input  logic [1:0]   grp1_valid,
  input  logic [111:0] grp1_data,
  output logic         grp1_ready,
  input  logic [1:0]   grp2_valid,
  input  logic [111:0] grp2_data,
  output logic         grp2_ready,
  input  logic [1:0]   grp3_valid,
  input  logic [111:0] grp3_data,
  output logic         grp3_ready,
  output logic [1:0]   host_valid,
  output logic [111:0] host_data,
  input  logic         host_ready,
  input  logic         cmd_valid,
  input  logic [31:0]  cmd_data,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // CORE RESET
  // One register after the synchronizer makes the fourth rising edge after
  // core_rst_n rises the first at which the command pin registers take a word.
  logic core_rst_sync_n;
  logic reset;

  cme_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  always_ff @(posedge core_clk) begin
    reset <= ~core_rst_sync_n;
  end

  // PARTITIONS
  logic [3:0]         group_clk;
  logic [3:0]         group_rst_n;
  logic [3:0][1:0]    group_valid;
  logic [3:0][111:0]  group_data;
  logic [3:0]         group_ready;

  logic [3:0]         seq_close;
  logic [3:0]         seq_hold;
  logic [3:0]         seq_base_load;
  logic [3:0][25:0]   seq_base;
  logic [3:0][31:0]   seq_time;
  logic [3:0]         seq_time_valid;
  logic [3:0][1:0]    seq_progress;
  logic [3:0]         seq_empty;
  logic [3:0]         mrg_valid;
  logic [3:0]         mrg_end;
  logic [3:0][55:0]   mrg_data;
  logic [3:0]         mrg_credit;
  logic [3:0]         cfg_enable;
  logic [3:0]         cnt_late;
  logic [3:0]         cnt_early;
  logic [3:0]         cnt_full;
  logic [3:0]         cnt_accept;

  assign group_clk = {grp_clk3, grp_clk2, grp_clk1, grp_clk0};
  assign group_rst_n = {grp_rst_n3, grp_rst_n2, grp_rst_n1, grp_rst_n0};
  assign group_valid = {grp3_valid, grp2_valid, grp1_valid, grp0_valid};
  assign group_data = {grp3_data, grp2_data, grp1_data, grp0_data};
  assign grp0_ready = group_ready[0];
  assign grp1_ready = group_ready[1];
  assign grp2_ready = group_ready[2];
  assign grp3_ready = group_ready[3];

  cme_channel u_channel0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .grp_clk        (group_clk[0]),
    .grp_rst_n      (group_rst_n[0]),
    .grp_valid      (group_valid[0]),
    .grp_data       (group_data[0]),
    .grp_ready      (group_ready[0]),
    .seq_close      (seq_close[0]),
    .seq_hold       (seq_hold[0]),
    .seq_base_load  (seq_base_load[0]),
    .seq_base       (seq_base[0]),
    .seq_time       (seq_time[0]),
    .seq_time_valid (seq_time_valid[0]),
    .seq_progress   (seq_progress[0]),
    .seq_empty      (seq_empty[0]),
    .mrg_valid      (mrg_valid[0]),
    .mrg_end        (mrg_end[0]),
    .mrg_data       (mrg_data[0]),
    .mrg_credit     (mrg_credit[0]),
    .cfg_enable     (cfg_enable[0]),
    .cnt_late       (cnt_late[0]),
    .cnt_early      (cnt_early[0]),
    .cnt_full       (cnt_full[0]),
    .cnt_accept     (cnt_accept[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  cme_channel u_channel1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .grp_clk        (group_clk[1]),
    .grp_rst_n      (group_rst_n[1]),
    .grp_valid      (group_valid[1]),
    .grp_data       (group_data[1]),
    .grp_ready      (group_ready[1]),
    .seq_close      (seq_close[1]),
    .seq_hold       (seq_hold[1]),
    .seq_base_load  (seq_base_load[1]),
    .seq_base       (seq_base[1]),
    .seq_time       (seq_time[1]),
    .seq_time_valid (seq_time_valid[1]),
    .seq_progress   (seq_progress[1]),
    .seq_empty      (seq_empty[1]),
    .mrg_valid      (mrg_valid[1]),
    .mrg_end        (mrg_end[1]),
    .mrg_data       (mrg_data[1]),
    .mrg_credit     (mrg_credit[1]),
    .cfg_enable     (cfg_enable[1]),
    .cnt_late       (cnt_late[1]),
    .cnt_early      (cnt_early[1]),
    .cnt_full       (cnt_full[1]),
    .cnt_accept     (cnt_accept[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  cme_channel u_channel2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .grp_clk        (group_clk[2]),
    .grp_rst_n      (group_rst_n[2]),
    .grp_valid      (group_valid[2]),
    .grp_data       (group_data[2]),
    .grp_ready      (group_ready[2]),
    .seq_close      (seq_close[2]),
    .seq_hold       (seq_hold[2]),
    .seq_base_load  (seq_base_load[2]),
    .seq_base       (seq_base[2]),
    .seq_time       (seq_time[2]),
    .seq_time_valid (seq_time_valid[2]),
    .seq_progress   (seq_progress[2]),
    .seq_empty      (seq_empty[2]),
    .mrg_valid      (mrg_valid[2]),
    .mrg_end        (mrg_end[2]),
    .mrg_data       (mrg_data[2]),
    .mrg_credit     (mrg_credit[2]),
    .cfg_enable     (cfg_enable[2]),
    .cnt_late       (cnt_late[2]),
    .cnt_early      (cnt_early[2]),
    .cnt_full       (cnt_full[2]),
    .cnt_accept     (cnt_accept[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  cme_channel u_channel3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .grp_clk        (group_clk[3]),
    .grp_rst_n      (group_rst_n[3]),
    .grp_valid      (group_valid[3]),
    .grp_data       (group_data[3]),
    .grp_ready      (group_ready[3]),
    .seq_close      (seq_close[3]),
    .seq_hold       (seq_hold[3]),
    .seq_base_load  (seq_base_load[3]),
    .seq_base       (seq_base[3]),
    .seq_time       (seq_time[3]),
    .seq_time_valid (seq_time_valid[3]),
    .seq_progress   (seq_progress[3]),
    .seq_empty      (seq_empty[3]),
    .mrg_valid      (mrg_valid[3]),
    .mrg_end        (mrg_end[3]),
    .mrg_data       (mrg_data[3]),
    .mrg_credit     (mrg_credit[3]),
    .cfg_enable     (cfg_enable[3]),
    .cnt_late       (cnt_late[3]),
    .cnt_early      (cnt_early[3]),
    .cnt_full       (cnt_full[3]),
    .cnt_accept     (cnt_accept[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // The top's own chains 16 to 19 are stitched by the scan insertion, so
  // their pins are left open here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[19:16];
  assign scan_out[19:16] = 4'd0;

  // COMMAND DECODER
  logic [9:0]  guard;
  logic        enable;
  logic [3:0]  mask;
  logic        base_write;
  logic [25:0] base_write_value;
  logic        count_request;
  logic [4:0]  count_request_index;
  logic        orphan_payload;

  cme_command_decoder #(
    .BUCKETS (BUCKETS)
  ) u_command_decoder (
    .clk                 (core_clk),
    .reset               (reset),
    .cmd_valid           (cmd_valid),
    .cmd_data            (cmd_data),
    .guard               (guard),
    .enable              (enable),
    .mask                (mask),
    .base_write          (base_write),
    .base_write_value    (base_write_value),
    .count_request       (count_request),
    .count_request_index (count_request_index),
    .orphan_payload      (orphan_payload)
  );

  always_ff @(posedge core_clk) begin
    if (reset) begin
      cfg_enable <= 4'hF;
    end else begin
      cfg_enable <= mask;
    end
  end

  // SLOT SEQUENCER
  logic        refuse;
  logic [25:0] refuse_base;

  cme_slot_sequencer u_slot_sequencer (
    .clk              (core_clk),
    .reset            (reset),
    .enable           (enable),
    .mask             (mask),
    .guard            (guard),
    .base_write       (base_write),
    .base_write_value (base_write_value),
    .seq_time         (seq_time),
    .seq_time_valid   (seq_time_valid),
    .seq_progress     (seq_progress),
    .seq_empty        (seq_empty),
    .seq_close        (seq_close),
    .seq_hold         (seq_hold),
    .seq_base_load    (seq_base_load),
    .seq_base         (seq_base),
    .refuse           (refuse),
    .refuse_base      (refuse_base)
  );

  // COUNTERS
  logic        record_valid;
  logic [55:0] record_data;
  logic        record_taken;

  cme_counters u_counters (
    .clk                 (core_clk),
    .reset               (reset),
    .cnt_late            (cnt_late),
    .cnt_early           (cnt_early),
    .cnt_full            (cnt_full),
    .cnt_accept          (cnt_accept),
    .orphan_payload      (orphan_payload),
    .count_request       (count_request),
    .count_request_index (count_request_index),
    .refuse              (refuse),
    .refuse_base         (refuse_base),
    .record_taken        (record_taken),
    .record_valid        (record_valid),
    .record_data         (record_data)
  );

  // MERGE
  logic         fifo_stop;
  logic         merge_valid;
  logic [113:0] merge_data;

  cme_merge u_merge (
    .clk          (core_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .mrg_valid    (mrg_valid),
    .mrg_end      (mrg_end),
    .mrg_data     (mrg_data),
    .mrg_credit   (mrg_credit),
    .stop         (fifo_stop),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_taken (record_taken),
    .write_valid  (merge_valid),
    .write_data   (merge_data)
  );

  // OUTPUT FIFO AND HOST PORT
  logic         fifo_valid;
  logic [113:0] fifo_data;
  logic         fifo_ready;

  cme_output_fifo u_output_fifo (
    .clk         (core_clk),
    .reset       (reset),
    .write_valid (merge_valid),
    .write_data  (merge_data),
    .stop        (fifo_stop),
    .read_valid  (fifo_valid),
    .read_data   (fifo_data),
    .read_ready  (fifo_ready)
  );

  cme_host_port u_host_port (
    .clk        (core_clk),
    .reset      (reset),
    .in_valid   (fifo_valid),
    .in_data    (fifo_data),
    .in_ready   (fifo_ready),
    .host_valid (host_valid),
    .host_data  (host_data),
    .host_ready (host_ready)
  );

endmodule
