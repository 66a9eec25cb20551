// Three scan flops in one chain, the middle one behind a clock gate.
module chain (
  input  clk,
  input  scan_en,
  input  scan_in,
  input  enable,
  input  data,
  output scan_out
);

  wire gated_clk;
  wire first_qn;
  wire middle_qn;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R u_first (.CLK(clk), .D(data), .SE(scan_en), .SI(scan_in), .QN(first_qn));
  SDFHx1_ASAP7_75t_R u_middle (.CLK(gated_clk), .D(data), .SE(scan_en), .SI(first_qn), .QN(middle_qn));
  SDFHx1_ASAP7_75t_R u_last (.CLK(clk), .D(data), .SE(scan_en), .SI(middle_qn), .QN(scan_out));

endmodule
