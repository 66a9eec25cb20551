`timescale 1ns/1ps
module cme_bench_host (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [1:0]   host_valid,
  input  logic [111:0] host_data,
  output logic         host_ready
);

  import cme_bench_pkg::*;

  logic [1:0]   held_valid;
  logic [111:0] held_data;
  bit           holding;
  int           reset_edges;

  initial begin
    host_ready = 1'b0;
    holding = 0;
    reset_edges = 0;
  end

  function automatic void take(logic [55:0] word);
    if (word[23:17] == RECORD_PORT) begin
      note_record(word);
    end else begin
      note_descriptor(word);
    end
  endfunction

  // Pins are read with $sampled, their values before the edge. The
  // scoreboard learns of a core reset here, at the first edge that sees it,
  // so a word taken at the edge where the reset falls counts as delivered.
  always @(posedge core_clk) begin
    logic         rst_n;
    logic         ready;
    logic [1:0]   valid;
    logic [111:0] data;
    rst_n = $sampled(core_rst_n);
    ready = $sampled(host_ready);
    valid = $sampled(host_valid);
    data = $sampled(host_data);
    core_cycles++;

    // The synchronous reset needs a few edges to clear the output register.
    if (!rst_n) begin
      if (reset_edges == 0) begin
        note_core_reset();
      end
      reset_edges++;
      holding = 0;
      if (reset_edges > 4 && valid != 2'b00) begin
        fail("host_valid high during core reset");
      end
    end else begin
      reset_edges = 0;
      if (valid == 2'b10) begin
        fail("host_valid[1] without host_valid[0]");
      end
      if (holding && (valid != held_valid || data != held_data)) begin
        fail("host outputs changed while host_ready was low");
      end
      if (ready && valid[0]) begin
        take(data[55:0]);
        if (valid[1]) begin
          take(data[111:56]);
        end
      end
      holding = !ready && valid[0];
      held_valid = valid;
      held_data = data;
    end

    host_ready <= !host_stall && $urandom_range(99) >= host_random_pct;
  end

endmodule
