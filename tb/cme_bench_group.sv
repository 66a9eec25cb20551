`timescale 1ns/1ps
module cme_bench_group #(
  parameter int GROUP = 0
) (
  input  logic         grp_clk,
  input  logic         core_rst_n,
  input  logic         grp_rst_n,
  input  logic         ready,
  output logic [1:0]   valid,
  output logic [111:0] data
);

  import cme_bench_pkg::*;

  logic [55:0] lane [2];
  int          presented;

  initial begin
    valid = 2'b00;
    data = '0;
    presented = 0;
  end

  // Pins are read with $sampled, as a flop on grp_clk takes them before the
  // edge, so a reset that falls in the time step of an edge counts from the
  // next edge in every simulator build.
  always @(posedge grp_clk) begin
    // TRANSFER
    if ($sampled(ready) && $sampled(valid[0])) begin
      note_sent(GROUP, $sampled(data[55:0]));
      if ($sampled(valid[1])) begin
        note_sent(GROUP, $sampled(data[111:56]));
      end
      presented = 0;
    end

    if ($sampled(ready) && (!$sampled(core_rst_n) || !$sampled(grp_rst_n))) begin
      fail($sformatf("grp%0d_ready high at a clock edge during reset", GROUP));
    end

    // A core reset discards the words on the bus so that a time report
    // is the first word taken after release.
    if (restart[GROUP]) begin
      restart[GROUP] = 0;
      presented = 0;
    end

    group_tick(GROUP);

    // NEXT WORD
    if (presented == 0 && send_queue[GROUP].size() > 0 && $urandom_range(99) >= idle_pct) begin
      lane[0] = send_queue[GROUP].pop_front();
      presented = 1;
      if (send_queue[GROUP].size() > 0 && $urandom_range(99) >= single_lane_pct) begin
        lane[1] = send_queue[GROUP].pop_front();
        presented = 2;
      end
    end
    on_bus[GROUP] = presented;

    // Noise on idle lanes
    valid <= (presented == 2) ? 2'b11 : (presented == 1) ? 2'b01 : 2'b00;
    data[55:0] <= (presented >= 1) ? lane[0] : {$urandom, $urandom};
    data[111:56] <= (presented == 2) ? lane[1] : {$urandom, $urandom};
  end

endmodule
