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

  always @(posedge core_clk) begin
    core_cycles++;

    // The synchronous reset needs a few edges to clear the output register.
    if (!core_rst_n) begin
      reset_edges++;
      holding = 0;
      if (reset_edges > 4 && host_valid != 2'b00) begin
        fail("host_valid high during core reset");
      end
    end else begin
      reset_edges = 0;
      if (host_valid == 2'b10) begin
        fail("host_valid[1] without host_valid[0]");
      end
      if (holding && (host_valid != held_valid || host_data != held_data)) begin
        fail("host outputs changed while host_ready was low");
      end
      if (host_ready && host_valid[0]) begin
        take(host_data[55:0]);
        if (host_valid[1]) begin
          take(host_data[111:56]);
        end
      end
      holding = !host_ready && host_valid[0];
      held_valid = host_valid;
      held_data = host_data;
    end

    host_ready <= !host_stall && $urandom_range(99) >= host_random_pct;
  end

endmodule
