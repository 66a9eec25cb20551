`timescale 1ns/1ps
module cme_fourstate_tb;

  localparam real CORE_HALF_PERIOD = 0.625;
  localparam real GROUP_HALF_PERIOD = 1.6;
  // The reset edges fall between clock edges, so no sample races them
  localparam real POWER_UP_NS = 5.3;
  localparam real RESET_NS = 32.0;
  localparam int  CHECK_CYCLES = 400;
  localparam int  REPORT_LIMIT = 10;

  // host_valid clears through the synchronous reset, two core cycles after
  // core_rst_n falls, so it is judged from the second rising edge on.
  localparam int  HOST_RESET_CYCLES = 2;

  logic         core_clk;
  logic         core_rst_n;
  logic [3:0]   grp_clk;
  logic [3:0]   grp_rst_n;
  logic [3:0]   grp_ready;
  logic [1:0]   host_valid;
  logic [111:0] host_data;
  logic [19:0]  scan_out;

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_PERIOD) core_clk = ~core_clk;
  end

  for (genvar group = 0; group < 4; group++) begin : g_group_clock
    initial begin
      grp_clk[group] = 1'b0;
      #(0.31 + 0.8 * group);
      forever #(GROUP_HALF_PERIOD) grp_clk[group] = ~grp_clk[group];
    end
  end

  // DESIGN
  // host_ready is held low so that only the reset can clear host_valid. With
  // host_ready high the host port loads the empty FIFO every cycle, and since
  // Icarus takes the else branch of an if on X, that hides a missing reset.
  cme_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .grp_clk0   (grp_clk[0]),
    .grp_clk1   (grp_clk[1]),
    .grp_clk2   (grp_clk[2]),
    .grp_clk3   (grp_clk[3]),
    .grp_rst_n0 (grp_rst_n[0]),
    .grp_rst_n1 (grp_rst_n[1]),
    .grp_rst_n2 (grp_rst_n[2]),
    .grp_rst_n3 (grp_rst_n[3]),
    .grp0_valid (2'b00),
    .grp0_data  (112'd0),
    .grp0_ready (grp_ready[0]),
    .grp1_valid (2'b00),
    .grp1_data  (112'd0),
    .grp1_ready (grp_ready[1]),
    .grp2_valid (2'b00),
    .grp2_data  (112'd0),
    .grp2_ready (grp_ready[2]),
    .grp3_valid (2'b00),
    .grp3_data  (112'd0),
    .grp3_ready (grp_ready[3]),
    .host_valid (host_valid),
    .host_data  (host_data),
    .host_ready (1'b0),
    .cmd_valid  (1'b0),
    .cmd_data   (32'd0),
    .scan_en    (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  // ERROR LOG
  int errors = 0;
  int samples = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("%9.3f ns  ERROR  %s", $realtime, message);
    end
  endtask

  // RESET SEQUENCE
  // +skip_reset=core or +skip_reset=grpN leaves that reset inactive. Without
  // the core reset the check must fail. A skipped group reset must pass,
  // because the core reset also clears the group side of every FIFO.
  string      skip_reset;
  logic       skip_core;
  logic [3:0] skip_group;
  logic       core_in_reset = 1'b0;
  logic       checking = 1'b0;
  int         core_edges_in_reset = 0;

  initial begin
    core_rst_n = 1'b1;
    grp_rst_n = 4'hF;
    if (!$value$plusargs("skip_reset=%s", skip_reset)) begin
      skip_reset = "none";
    end
    skip_core = skip_reset == "core";
    for (int group = 0; group < 4; group++) begin
      skip_group[group] = skip_reset == $sformatf("grp%0d", group);
    end
    if (!skip_core && skip_group == 4'd0 && skip_reset != "none") begin
      $display("FOURSTATE FAIL  unknown +skip_reset=%s, expected core or grp0 to grp3", skip_reset);
      $fatal(1, "bad plusarg");
    end

    #(POWER_UP_NS);
    core_rst_n = skip_core;
    grp_rst_n = skip_group;
    core_in_reset = ~skip_core;

    // The ready pins fall asynchronously with either reset
    #0.001;
    for (int group = 0; group < 4; group++) begin
      if (grp_ready[group] !== 1'b0) begin
        fail($sformatf("grp%0d_ready is %b right after reset assertion", group, grp_ready[group]));
      end
    end

    #(RESET_NS - 0.001);
    core_rst_n = 1'b1;
    grp_rst_n = 4'hF;
    core_in_reset = 1'b0;
    checking = 1'b1;

    repeat (CHECK_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    for (int group = 0; group < 4; group++) begin
      if (grp_ready[group] !== 1'b1) begin
        fail($sformatf("grp%0d_ready is %b %0d core cycles after reset", group, grp_ready[group], CHECK_CYCLES));
      end
    end

    if (errors == 0) begin
      $display("FOURSTATE PASS  skip_reset=%s  %0d samples", skip_reset, samples);
      $finish;
    end
    $display("FOURSTATE FAIL  skip_reset=%s  %0d errors in %0d samples", skip_reset, errors, samples);
    $fatal(1, "control outputs unknown or wrong after reset");
  end

  // HOST PORT CHECKS
  always @(posedge core_clk) begin
    if (core_in_reset) begin
      core_edges_in_reset <= core_edges_in_reset + 1;
    end
  end

  always @(negedge core_clk) begin
    if (core_in_reset && core_edges_in_reset >= HOST_RESET_CYCLES) begin
      samples++;
      if (host_valid !== 2'b00) begin
        fail($sformatf("host_valid is %b during core reset", host_valid));
      end
    end
    if (checking) begin
      samples++;
      if ($isunknown(host_valid)) begin
        fail($sformatf("host_valid is %b after reset", host_valid));
      end else if (host_valid[0] && $isunknown(host_data)) begin
        fail("host_data is unknown while host_valid is high");
      end
    end
  end

  // READY CHECKS
  // Each pin is sampled at its own group clock and at core_clk.
  for (genvar group = 0; group < 4; group++) begin : g_ready_check
    logic in_reset;

    assign in_reset = core_in_reset || !grp_rst_n[group];

    always @(negedge grp_clk[group] or negedge core_clk) begin
      if (in_reset) begin
        samples++;
        if (grp_ready[group] !== 1'b0) begin
          fail($sformatf("grp%0d_ready is %b during reset", group, grp_ready[group]));
        end
      end else if (checking) begin
        samples++;
        if ($isunknown(grp_ready[group])) begin
          fail($sformatf("grp%0d_ready is %b after reset", group, grp_ready[group]));
        end
      end
    end
  end

endmodule
