// Capture registers of the group bus and the grp_ready pin.
module cme_intake (
  input  logic         grp_clk,
  input  logic [1:0]   grp_valid,
  input  logic [111:0] grp_data,
  output logic         grp_ready,
  input  logic         write_ready,   // FIFO room, one cycle ahead
  input  logic         port_open,     // group-side reset synchronizer
  output logic         word_valid,
  output logic [113:0] word
);

  logic         taken;
  logic [1:0]   valid_q;
  logic [111:0] data_q;

  assign grp_ready = write_ready & port_open;

  // PIN REGISTERS
  // taken samples the grp_ready net itself, so a word counts exactly when
  // the sender saw ready high. It can go metastable in the cycle a reset
  // falls and then has a whole grp_clk cycle to settle before the write.
  always_ff @(posedge grp_clk) begin
    taken   <= grp_ready;
    valid_q <= grp_valid;
    data_q  <= grp_data;
  end

  assign word_valid = taken & valid_q[0];
  assign word       = {valid_q, data_q};

endmodule
