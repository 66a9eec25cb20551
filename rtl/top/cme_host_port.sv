// Host port output registers behind a skid buffer.
module cme_host_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         in_valid,
  input  logic [113:0] in_data,
  output logic         in_ready,
  output logic [1:0]   host_valid,
  output logic [111:0] host_data,
  input  logic         host_ready
);

  // SKID BUFFER
  // in_ready comes from the skid register alone, so host_ready only reaches
  // the enables of this stage.
  logic         skid_valid;
  logic [113:0] skid_data;
  logic         output_free;

  assign in_ready = ~skid_valid;
  assign output_free = ~host_valid[0] | host_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (output_free) begin
      skid_valid <= 1'b0;
    end else if (in_valid & ~skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (~output_free & in_valid & ~skid_valid) begin
      skid_data <= in_data;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      host_valid <= '0;
    end else if (output_free) begin
      if (skid_valid) begin
        host_valid <= skid_data[113:112];
      end else if (in_valid) begin
        host_valid <= in_data[113:112];
      end else begin
        host_valid <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      host_data <= skid_valid ? skid_data[111:0] : in_data[111:0];
    end
  end

endmodule
