// Streams each sorted slot and its end token to the top under credits.
module cme_streamer (
  input  logic        clk,
  input  logic        reset,

  input  logic        slot_valid,
  input  logic [5:0]  slot_count,
  output logic        read_enable,
  output logic [4:0]  read_index,
  input  logic [55:0] read_data,
  output logic        slot_release,

  input  logic        credit,
  output logic        mrg_valid,
  output logic        mrg_end,
  output logic [55:0] mrg_data
);

  localparam int CREDITS = 32;

  logic [5:0] credits;
  logic [5:0] sent;             // descriptors of the current slot read so far
  logic       issue;
  logic       issue_read;
  logic       issue_end;
  logic       data_pending;
  logic       end_pending;

  // ISSUE
  assign issue        = slot_valid & (credits != 6'd0);
  assign issue_read   = issue & (sent != slot_count);
  assign issue_end    = issue & (sent == slot_count);
  assign read_enable  = issue_read;
  assign read_index   = sent[4:0];
  assign slot_release = issue_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      sent    <= '0;
      credits <= 6'(CREDITS);
    end else begin
      if (issue_end) begin
        sent <= '0;
      end else if (issue_read) begin
        sent <= sent + 6'd1;
      end
      credits <= credits + {5'd0, credit} - {5'd0, issue};
    end
  end

  // OUTPUT REGISTERS
  // The register file returns data one cycle after the read, so the end
  // token goes through the same stage to keep its place behind the data.
  always_ff @(posedge clk) begin
    if (reset) begin
      data_pending <= 1'b0;
      end_pending  <= 1'b0;
      mrg_valid    <= 1'b0;
      mrg_end      <= 1'b0;
    end else begin
      data_pending <= issue_read;
      end_pending  <= issue_end;
      mrg_valid    <= data_pending | end_pending;
      mrg_end      <= end_pending;
    end
  end

  always_ff @(posedge clk) begin
    mrg_data <= data_pending ? read_data : 56'd0;
  end

endmodule
