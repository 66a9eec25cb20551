// Reset synchronizers of the partition and the reset handshake between the two sides of the group FIFO.
module cme_channel_resets (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic grp_clk,
  input  logic grp_rst_n,

  // core_clk side
  output logic core_reset,
  output logic read_hold,
  input  logic write_pointer_zero,   // synchronized write pointer is 0

  // grp_clk side
  output logic port_open,
  output logic write_hold,
  output logic write_clear,
  input  logic read_pointer_zero     // synchronized read pointer is 0
);

  // HANDSHAKE SEQUENCE
  // 1. grp_ready falls at once through port_open when either reset pin falls.
  // 2. The read side holds its pointer and head at 0 and raises read_reset,
  //    on the core reset or on grp_rst_n seen through a plain synchronizer.
  // 3. The write side sees read_reset, clears its pointer and raises
  //    write_reset as the acknowledge.
  // 4. read_reset falls once both reset pins are high, the acknowledge is
  //    seen and the synchronized write pointer reads 0.
  // 5. write_reset falls once read_reset is low, grp_rst_n is high and the
  //    synchronized read pointer reads 0. grp_ready rises one cycle later.

  logic core_sync_n;
  logic port_rst_n;
  logic grp_seen_core_n;
  logic grp_seen_grp_n;
  logic read_reset;
  logic read_reset_grp;
  logic write_reset;
  logic write_reset_core;
  logic read_release;
  logic write_release;

  // SYNCHRONIZERS
  cme_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_sync_n)
  );

  // Both pins clear this one, so grp_ready drops without waiting for a clock
  assign port_rst_n = core_rst_n & grp_rst_n;

  cme_reset_sync u_port_reset_sync (
    .clk         (grp_clk),
    .async_rst_n (port_rst_n),
    .sync_rst_n  (port_open)
  );

  // The group reset must not reach running core logic asynchronously, so
  // the read side only sees a synchronized copy of the pin.
  cme_sync u_group_to_core (
    .clk      (core_clk),
    .async_in (grp_rst_n),
    .sync_out (grp_seen_core_n)
  );

  cme_sync u_group_to_group (
    .clk      (grp_clk),
    .async_in (grp_rst_n),
    .sync_out (grp_seen_grp_n)
  );

  cme_sync u_read_reset_sync (
    .clk      (grp_clk),
    .async_in (read_reset),
    .sync_out (read_reset_grp)
  );

  cme_sync u_write_reset_sync (
    .clk      (core_clk),
    .async_in (write_reset),
    .sync_out (write_reset_core)
  );

  assign core_reset = ~core_sync_n;

  // READ SIDE
  assign read_release = write_reset_core & write_pointer_zero;

  always_ff @(posedge core_clk) begin
    read_reset <= core_reset | ~grp_seen_core_n | (read_reset & ~read_release);
  end

  assign read_hold = core_reset | ~grp_seen_core_n | read_reset;

  // WRITE SIDE
  assign write_release = grp_seen_grp_n & read_pointer_zero;

  always_ff @(posedge grp_clk) begin
    write_reset <= read_reset_grp | (write_reset & ~write_release);
  end

  assign write_clear = read_reset_grp;
  assign write_hold  = ~grp_seen_grp_n | read_reset_grp | write_reset;

endmodule
