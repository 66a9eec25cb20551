// Output FIFO of 1,024 two-lane words in four interleaved SRAMs with a prefetch buffer.
module cme_output_fifo (
  input  logic         clk,
  input  logic         reset,
  input  logic         write_valid,
  input  logic [113:0] write_data,
  output logic         stop,
  output logic         read_valid,
  output logic [113:0] read_data,
  input  logic         read_ready
);

  localparam int DEPTH = 1024;
  localparam int PREFETCH = 4;

  // OCCUPANCY
  // stop is registered, so it rises one word early to leave room for the
  // word the merge may pick in the cycle before it sees stop.
  logic [10:0] occupancy;
  logic [10:0] occupancy_next;
  logic        read_pop;

  assign read_pop = read_valid & read_ready;
  assign occupancy_next = occupancy + {10'd0, write_valid} - {10'd0, read_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= '0;
      stop <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      stop <= occupancy_next >= 11'(DEPTH - 1);
    end
  end

  // PREFETCH BUFFER
  logic [113:0] prefetch [PREFETCH];
  logic [1:0]   prefetch_head;
  logic [1:0]   prefetch_tail;
  logic [2:0]   prefetch_count;
  logic         prefetch_push;
  logic [113:0] prefetch_in;

  // SRAM RING
  logic [10:0] write_pointer;
  logic [10:0] read_pointer;
  logic        ring_empty;
  logic        read_issue;
  logic        read_returning;
  logic [1:0]  read_bank;
  logic        bypass;
  logic        ring_write;

  assign ring_empty = write_pointer == read_pointer;
  assign read_issue = ~ring_empty & ({1'b0, prefetch_count} + {3'd0, read_returning} < 4'(PREFETCH));

  // Words go straight to the prefetch buffer while the ring is empty and no
  // read is on its way, which keeps the order and saves the SRAM latency.
  assign bypass = write_valid & ring_empty & ~read_returning & (prefetch_count < 3'(PREFETCH));
  assign ring_write = write_valid & ~bypass;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_returning <= 1'b0;
    end else begin
      if (ring_write) begin
        write_pointer <= write_pointer + 11'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 11'd1;
      end
      read_returning <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= read_pointer[1:0];
  end

  // BANKS
  // A write that meets a read of its SRAM waits one cycle in that SRAM's
  // staging register. Reads and writes both step through the SRAMs in order,
  // so the read has moved on in the next cycle and the next write to the same
  // SRAM comes four words later.
  logic [3:0]         staged;
  logic [3:0][7:0]    staged_address;
  logic [3:0][113:0]  staged_data;
  logic [3:0][127:0]  bank_read_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic bank_read;
    logic bank_target;
    logic direct_write;
    logic staged_write;
    logic stage_in;
    logic bank_enable;
    logic bank_write;
    logic [7:0]   bank_address;
    logic [127:0] bank_write_data;

    assign bank_read = read_issue & (read_pointer[1:0] == 2'(bank));
    assign bank_target = ring_write & (write_pointer[1:0] == 2'(bank));
    assign staged_write = staged[bank] & ~bank_read;
    assign direct_write = bank_target & ~bank_read & ~staged[bank];
    assign stage_in = bank_target & (bank_read | staged[bank]);
    assign bank_enable = bank_read | direct_write | staged_write;
    assign bank_write = direct_write | staged_write;

    always_comb begin
      if (bank_read) begin
        bank_address = read_pointer[9:2];
      end else if (staged[bank]) begin
        bank_address = staged_address[bank];
      end else begin
        bank_address = write_pointer[9:2];
      end
    end

    assign bank_write_data = staged[bank] ? {14'd0, staged_data[bank]} : {14'd0, write_data};

    always_ff @(posedge clk) begin
      if (reset) begin
        staged[bank] <= 1'b0;
      end else begin
        staged[bank] <= stage_in | (staged[bank] & bank_read);
      end
    end

    always_ff @(posedge clk) begin
      if (stage_in) begin
        staged_address[bank] <= write_pointer[9:2];
        staged_data[bank] <= write_data;
      end
    end

    cme_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (bank_enable),
      .write      (bank_write),
      .address    (bank_address),
      .write_data (bank_write_data),
      .read_data  (bank_read_data[bank])
    );
  end

  // READ RETURN
  assign prefetch_push = bypass | read_returning;
  assign prefetch_in = read_returning ? 114'(bank_read_data[read_bank]) : write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_head <= '0;
      prefetch_tail <= '0;
      prefetch_count <= '0;
    end else begin
      if (prefetch_push) begin
        prefetch_tail <= prefetch_tail + 2'd1;
      end
      if (read_pop) begin
        prefetch_head <= prefetch_head + 2'd1;
      end
      prefetch_count <= prefetch_count + {2'd0, prefetch_push} - {2'd0, read_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_push) begin
      prefetch[prefetch_tail] <= prefetch_in;
    end
  end

  assign read_valid = prefetch_count != 3'd0;
  assign read_data = prefetch[prefetch_head];

endmodule
