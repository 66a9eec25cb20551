// Ping-pong slot buffer: the sorter fills one half of the register file while the streamer reads the other.
module cme_slot_buffer (
  input  logic        clk,
  input  logic        reset,

  input  logic        sort_valid,
  input  logic        sort_end,
  input  logic [55:0] sort_desc,
  output logic        sort_ready,

  output logic        slot_valid,
  output logic [5:0]  slot_count,
  input  logic        read_enable,
  input  logic [4:0]  read_index,
  output logic [55:0] read_data,
  input  logic        slot_release
);

  logic       write_half;
  logic       read_half;
  logic [1:0] half_full;
  logic [5:0] half_count [2];
  logic [5:0] write_index;

  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] read_word;       // bits 63:56 are written as 0
  // verilator lint_on UNUSEDSIGNAL

  logic descriptor_in;
  logic end_in;

  assign descriptor_in = sort_valid & ~sort_end;
  assign end_in        = sort_valid & sort_end;
  assign sort_ready    = ~half_full[write_half];

  // HALF STATE
  // A half is set full by the sorter and freed by the streamer. The two
  // never name the same half in one cycle, because the sorter only writes
  // a half that is not full.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_half    <= 1'b0;
      read_half     <= 1'b0;
      half_full     <= '0;
      half_count[0] <= '0;
      half_count[1] <= '0;
      write_index   <= '0;
    end else begin
      if (end_in) begin
        half_full[write_half]  <= 1'b1;
        half_count[write_half] <= write_index;
        write_half             <= ~write_half;
        write_index            <= '0;
      end else if (descriptor_in) begin
        write_index <= write_index + 6'd1;
      end
      if (slot_release) begin
        half_full[read_half] <= 1'b0;
        read_half            <= ~read_half;
      end
    end
  end

  assign slot_valid = half_full[read_half];
  assign slot_count = half_count[read_half];

  // WRITE REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= descriptor_in;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {write_half, write_index[4:0]};
    write_data    <= {8'd0, sort_desc};
  end

  // STORAGE
  cme_regfile_64x64 u_regfile (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  ({read_half, read_index}),
    .read_data     (read_word),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  assign read_data = read_word[55:0];

endmodule
