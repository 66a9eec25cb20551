// Eight-word asynchronous FIFO from grp_clk to core_clk with a registered first-word-fall-through head.
module cme_async_fifo (
  input  logic         grp_clk,
  input  logic         write_valid,
  input  logic [113:0] write_word,
  input  logic         write_hold,
  input  logic         write_clear,
  output logic         write_ready,
  output logic         read_pointer_zero,

  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         read_hold,
  output logic         write_pointer_zero,
  output logic         head_valid,
  output logic [113:0] head_word,
  input  logic         head_pop
);

  localparam int DEPTH = 8;

  logic [113:0] storage [DEPTH];

  logic       write_enable;
  logic [3:0] write_pointer;
  logic [3:0] write_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_grp;
  logic [3:0] read_pointer_grp;
  logic [3:0] used;
  logic [4:0] committed;

  logic       stored;
  logic       load;
  logic [3:0] read_pointer;
  logic [3:0] read_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_core;

  logic         head_clock;
  logic [2:0]   head_address;
  logic [113:0] head_next;

  // WRITE SIDE
  assign write_enable = write_valid & ~write_hold;
  assign write_next   = write_pointer + 4'd1;

  // One clock gate per word replaces the hold multiplexers of the storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic         word_clock;
    logic [113:0] word;

    cme_clock_gate u_gate (
      .clk       (grp_clk),
      .enable    (write_enable & (write_pointer[2:0] == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word <= write_word;
    end

    assign storage[i] = word;
  end

  always_ff @(posedge grp_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable) begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  // READ POINTER INTO GRP_CLK
  cme_sync #(.WIDTH(4)) u_read_sync (
    .clk      (grp_clk),
    .async_in (read_gray),
    .sync_out (read_gray_grp)
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_pointer_grp[i] = ^(read_gray_grp >> i);
    end
  end

  assign read_pointer_zero = (read_gray_grp == 4'd0);

  // READY
  // Ready is decided a cycle ahead. It counts the word in the intake and
  // one more for the current ready, taken or not, so a word accepted in
  // the next cycle always finds a free entry.
  assign used      = write_pointer - read_pointer_grp;
  assign committed = {1'b0, used} + {4'd0, write_valid} + {4'd0, write_ready};

  always_ff @(posedge grp_clk) begin
    write_ready <= ~write_hold & (committed < 5'(DEPTH));
  end

  // WRITE POINTER INTO CORE_CLK
  cme_sync #(.WIDTH(4)) u_write_sync (
    .clk      (core_clk),
    .async_in (write_gray),
    .sync_out (write_gray_core)
  );

  assign write_pointer_zero = (write_gray_core == 4'd0);

  // READ SIDE
  assign stored    = (read_gray != write_gray_core);
  assign load      = stored & (~head_valid | head_pop);
  assign read_next = read_pointer + 4'd1;

  always_ff @(posedge core_clk) begin
    if (read_hold) begin
      read_pointer <= '0;
      read_gray    <= '0;
      head_valid   <= 1'b0;
    end else begin
      if (load) begin
        read_pointer <= read_next;
        read_gray    <= read_next ^ (read_next >> 1);
      end
      if (load) begin
        head_valid <= 1'b1;
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // The head register reads storage that grp_clk wrote. A word is read
  // only after its pointer has crossed the synchronizer, so the path needs
  // a max-delay constraint of one core_clk period rather than a false path.
  cme_clock_gate u_head_gate (
    .clk       (core_clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  // An AND-OR of decoded selects maps to fewer cells than an indexed mux
  assign head_address = read_pointer[2:0];

  always_comb begin
    head_next = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_next = head_next | (storage[i] & {114{head_address == 3'(i)}});
    end
  end

  always_ff @(posedge head_clock) begin
    head_word <= head_next;
  end

endmodule
