// Command stream decoder for the configuration registers, base writes and counter reads.
module cme_command_decoder #(
  parameter int BUCKETS = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  output logic [9:0]  guard,
  output logic        enable,
  output logic [3:0]  mask,
  output logic        base_write,
  output logic [25:0] base_write_value,
  output logic        count_request,
  output logic [4:0]  count_request_index,
  output logic        orphan_payload
);

  localparam logic [3:0] OPCODE_SET_GUARD  = 4'd1;
  localparam logic [3:0] OPCODE_SET_ENABLE = 4'd2;
  localparam logic [3:0] OPCODE_SET_BASE   = 4'd3;
  localparam logic [3:0] OPCODE_READ_COUNT = 4'd4;

  // PIN REGISTERS
  logic        word_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] word;   // bit 26 is not used by any opcode
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    word <= cmd_data;
  end

  // DECODE
  logic       header;
  logic       payload;
  logic [3:0] opcode;
  logic       payload_expected;

  assign header = word_valid & word[31];
  assign payload = word_valid & ~word[31];
  assign opcode = word[30:27];

  // A header always closes the open packet, so an abandoned SET_BASE has no effect
  always_ff @(posedge clk) begin
    if (reset) begin
      payload_expected <= 1'b0;
    end else if (header) begin
      payload_expected <= (opcode == OPCODE_SET_BASE);
    end else if (payload) begin
      payload_expected <= 1'b0;
    end
  end

  // GUARD LIMIT
  // A larger guard is taken as GUARD_MAX, which keeps one slot of lateness
  // tolerance. The limit lies after the word register, so that SET_ENABLE and
  // SET_BASE see the command bits as they came.
  localparam int GUARD_MAX = 64 * BUCKETS - 448;
  logic [9:0] guard_next;

  assign guard_next = ({22'd0, word[9:0]} > GUARD_MAX) ? GUARD_MAX[9:0] : word[9:0];

  // REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      guard <= 10'd128;
      enable <= 1'b1;
      mask <= 4'hF;
    end else if (header & (opcode == OPCODE_SET_GUARD)) begin
      guard <= guard_next;
    end else if (header & (opcode == OPCODE_SET_ENABLE)) begin
      enable <= word[4];
      mask <= word[3:0];
    end
  end

  // REQUESTS
  always_ff @(posedge clk) begin
    if (reset) begin
      base_write <= 1'b0;
      count_request <= 1'b0;
      orphan_payload <= 1'b0;
    end else begin
      base_write <= payload & payload_expected;
      count_request <= header & (opcode == OPCODE_READ_COUNT);
      orphan_payload <= payload & ~payload_expected;
    end
  end

  always_ff @(posedge clk) begin
    base_write_value <= word[25:0];
    count_request_index <= word[4:0];
  end

endmodule
