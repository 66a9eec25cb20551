`timescale 1ns/1ps
package cme_buckets_pkg;

  int    buckets [$];
  string places [$];

endpackage

module cme_buckets_probe #(
  parameter int BUCKETS = 0
) ();

  initial begin
    cme_buckets_pkg::buckets.push_back(BUCKETS);
    cme_buckets_pkg::places.push_back($sformatf("%m"));
  end

endmodule

// PROBES
// The probes are bound rather than reached by hierarchical names, so the bench
// still builds where the mutants check gives it a flattened cme_top. The
// decoder carries the top's BUCKETS, the value that sets the guard limit.
bind cme_command_decoder cme_buckets_probe #(.BUCKETS(BUCKETS)) u_buckets_probe ();
bind cme_channel cme_buckets_probe #(.BUCKETS(BUCKETS)) u_buckets_probe ();

module cme_top_buckets_tb;

  import cme_buckets_pkg::*;

  logic         grp_ready [4];
  logic [1:0]   host_valid;
  logic [111:0] host_data;
  logic [19:0]  scan_out;

  // DESIGN
  // No clock runs, because only the elaborated parameters are read.
  cme_top dut (
    .core_clk    (1'b0),
    .core_rst_n  (1'b0),
    .grp_clk0    (1'b0),
    .grp_clk1    (1'b0),
    .grp_clk2    (1'b0),
    .grp_clk3    (1'b0),
    .grp_rst_n0  (1'b0),
    .grp_rst_n1  (1'b0),
    .grp_rst_n2  (1'b0),
    .grp_rst_n3  (1'b0),
    .grp0_valid  (2'b00),
    .grp0_data   (112'h0),
    .grp0_ready  (grp_ready[0]),
    .grp1_valid  (2'b00),
    .grp1_data   (112'h0),
    .grp1_ready  (grp_ready[1]),
    .grp2_valid  (2'b00),
    .grp2_data   (112'h0),
    .grp2_ready  (grp_ready[2]),
    .grp3_valid  (2'b00),
    .grp3_data   (112'h0),
    .grp3_ready  (grp_ready[3]),
    .host_valid  (host_valid),
    .host_data   (host_data),
    .host_ready  (1'b0),
    .cmd_valid   (1'b0),
    .cmd_data    (32'h0),
    .scan_en     (1'b0),
    .scan_in     (20'h0),
    .scan_out    (scan_out)
  );

  // BUCKETS OF THE TOP AND ITS PARTITIONS
  // A flattened netlist has no parameters and binds no probe, and then there
  // is nothing to compare unless +rtl says that the design is the RTL. Any
  // probe at all means the RTL hierarchy, which must give one decoder and
  // four partitions.
  localparam string DECODER = "cme_top_buckets_tb.dut.u_command_decoder";

  initial begin
    string owners [$];
    int top_buckets;
    int decoders;
    int errors;

    // The probes record at time zero, ahead of this.
    #0;
    decoders = 0;
    top_buckets = 0;
    foreach (places[index]) begin
      owners.push_back(places[index].substr(0, places[index].len() - 17));   // without ".u_buckets_probe"
      if (owners[index] == DECODER) begin
        decoders++;
        top_buckets = buckets[index];
      end
    end

    errors = 0;
    foreach (owners[index]) begin
      if (owners[index] != DECODER && buckets[index] != top_buckets) begin
        $display("BUCKETS CHECK FAIL: cme_top BUCKETS is %0d, %s BUCKETS is %0d",
                 top_buckets, owners[index], buckets[index]);
        errors++;
      end
    end

    if (owners.size() == 0 && $test$plusargs("rtl")) begin
      $display("BUCKETS CHECK FAIL: no probe was bound in the RTL, so no BUCKETS was read");
      errors++;
    end else if (owners.size() == 0) begin
      $display("BUCKETS check: cme_top has no parameters in this build, nothing to compare");
    end else if (decoders != 1 || owners.size() != 5) begin
      $display("BUCKETS CHECK FAIL: %0d command decoders and %0d partitions found, expected 1 and 4",
               decoders, owners.size() - decoders);
      errors++;
    end else if (errors == 0) begin
      $display("BUCKETS check: cme_top and its four partitions all have %0d", top_buckets);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
