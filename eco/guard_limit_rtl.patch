--- a/rtl/top/cme_command_decoder.sv
+++ b/rtl/top/cme_command_decoder.sv
@@ -1,5 +1,7 @@
 // Command stream decoder for the configuration registers, base writes and counter reads.
-module cme_command_decoder (
+module cme_command_decoder #(
+  parameter int BUCKETS = 16
+) (
   input  logic        clk,
   input  logic        reset,
   input  logic        cmd_valid,
@@ -58,6 +60,15 @@
     end
   end
 
+  // GUARD LIMIT
+  // A larger guard is taken as GUARD_MAX, which keeps one slot of lateness
+  // tolerance. The limit lies after the word register, so that SET_ENABLE and
+  // SET_BASE see the command bits as they came.
+  localparam int GUARD_MAX = 64 * BUCKETS - 448;
+  logic [9:0] guard_next;
+
+  assign guard_next = ({22'd0, word[9:0]} > GUARD_MAX) ? GUARD_MAX[9:0] : word[9:0];
+
   // REGISTERS
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -65,7 +76,7 @@
       enable <= 1'b1;
       mask <= 4'hF;
     end else if (header & (opcode == OPCODE_SET_GUARD)) begin
-      guard <= word[9:0];
+      guard <= guard_next;
     end else if (header & (opcode == OPCODE_SET_ENABLE)) begin
       enable <= word[4];
       mask <= word[3:0];
--- a/rtl/top/cme_top.sv
+++ b/rtl/top/cme_top.sv
@@ -1,5 +1,7 @@
 // Top of the calendar merge engine: four channel partitions, sequencer, merge, output FIFO and command decoder.
-module cme_top (
+module cme_top #(
+  parameter int BUCKETS = 16   // the partitions' calendar size, for the guard limit
+) (
   input  logic         core_clk,
   input  logic         core_rst_n,
   input  logic         grp_clk0,
@@ -221,7 +223,9 @@
   logic [4:0]  count_request_index;
   logic        orphan_payload;
 
-  cme_command_decoder u_command_decoder (
+  cme_command_decoder #(
+    .BUCKETS (BUCKETS)
+  ) u_command_decoder (
     .clk                 (core_clk),
     .reset               (reset),
     .cmd_valid           (cmd_valid),
