// Ping-pong slot buffer: the walk fills one half of the register file while the streamer reads the other in sorted order.
module cme_slot_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         write_enable,
  input  logic [5:0]   write_address,
  input  logic [55:0]  write_data,

  input  logic         sort_valid,
  input  logic         sort_half,
  input  logic [5:0]   sort_count,
  input  logic [159:0] sort_order,
  output logic         sort_ready,

  output logic         slot_valid,
  output logic [5:0]   slot_count,
  input  logic         read_enable,
  input  logic [4:0]   read_index,
  output logic [55:0]  read_data,
  input  logic         slot_release
);

  logic         load;
  logic         load_clock;
  logic         read_half;
  logic [159:0] order;
  logic [4:0]   read_word_index;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]  read_word;       // bits 63:56 are written as 0
  // verilator lint_on UNUSEDSIGNAL

  // ORDER LIST
  // The sorter hands over a closed slot only while no slot is streamed, so
  // a load and a release never fall in the same cycle.
  assign sort_ready = ~slot_valid;
  assign load       = sort_valid & sort_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
    end else if (load) begin
      slot_valid <= 1'b1;
    end else if (slot_release) begin
      slot_valid <= 1'b0;
    end
  end

  cme_clock_gate u_load_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (load_clock)
  );

  always_ff @(posedge load_clock) begin
    read_half  <= sort_half;
    slot_count <= sort_count;
    order      <= sort_order;
  end

  assign read_word_index = order[5*read_index +: 5];

  // STORAGE
  cme_regfile_64x64 u_regfile (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  ({read_half, read_word_index}),
    .read_data     (read_word),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({8'd0, write_data})
  );

  assign read_data = read_word[55:0];

endmodule
