--- a/model/cme_model.py
+++ b/model/cme_model.py
@@ -11,6 +11,7 @@
 REFUSED_CODE = 31
 COUNTERS = 17
 SLOT_MASK = (1 << 26) - 1
+GUARD_MAX = SLOT_NS * BUCKETS - 448     # keeps one slot of lateness tolerance
 TIME_MASK = (1 << 32) - 1
 
 OP_NOP = 0
@@ -154,7 +155,7 @@
             opcode = (word >> 27) & 0xF
             self.payload_expected = opcode == OP_SET_BASE
             if opcode == OP_SET_GUARD:
-                self.guard = word & 0x3FF
+                self.guard = min(word & 0x3FF, GUARD_MAX)
             elif opcode == OP_SET_ENABLE:
                 self.enable = (word >> 4) & 1
                 self.mask = word & 0xF
--- a/tb/cme_top_buckets_tb.sv
+++ b/tb/cme_top_buckets_tb.sv
@@ -0,0 +1,126 @@
+`timescale 1ns/1ps
+package cme_buckets_pkg;
+
+  int    buckets [$];
+  string places [$];
+
+endpackage
+
+module cme_buckets_probe #(
+  parameter int BUCKETS = 0
+) ();
+
+  initial begin
+    cme_buckets_pkg::buckets.push_back(BUCKETS);
+    cme_buckets_pkg::places.push_back($sformatf("%m"));
+  end
+
+endmodule
+
+// PROBES
+// The probes are bound rather than reached by hierarchical names, so the bench
+// still builds where the mutants check gives it a flattened cme_top. The
+// decoder carries the top's BUCKETS, the value that sets the guard limit.
+bind cme_command_decoder cme_buckets_probe #(.BUCKETS(BUCKETS)) u_buckets_probe ();
+bind cme_channel cme_buckets_probe #(.BUCKETS(BUCKETS)) u_buckets_probe ();
+
+module cme_top_buckets_tb;
+
+  import cme_buckets_pkg::*;
+
+  logic         grp_ready [4];
+  logic [1:0]   host_valid;
+  logic [111:0] host_data;
+  logic [19:0]  scan_out;
+
+  // DESIGN
+  // No clock runs, because only the elaborated parameters are read.
+  cme_top dut (
+    .core_clk    (1'b0),
+    .core_rst_n  (1'b0),
+    .grp_clk0    (1'b0),
+    .grp_clk1    (1'b0),
+    .grp_clk2    (1'b0),
+    .grp_clk3    (1'b0),
+    .grp_rst_n0  (1'b0),
+    .grp_rst_n1  (1'b0),
+    .grp_rst_n2  (1'b0),
+    .grp_rst_n3  (1'b0),
+    .grp0_valid  (2'b00),
+    .grp0_data   (112'h0),
+    .grp0_ready  (grp_ready[0]),
+    .grp1_valid  (2'b00),
+    .grp1_data   (112'h0),
+    .grp1_ready  (grp_ready[1]),
+    .grp2_valid  (2'b00),
+    .grp2_data   (112'h0),
+    .grp2_ready  (grp_ready[2]),
+    .grp3_valid  (2'b00),
+    .grp3_data   (112'h0),
+    .grp3_ready  (grp_ready[3]),
+    .host_valid  (host_valid),
+    .host_data   (host_data),
+    .host_ready  (1'b0),
+    .cmd_valid   (1'b0),
+    .cmd_data    (32'h0),
+    .scan_en     (1'b0),
+    .scan_in     (20'h0),
+    .scan_out    (scan_out)
+  );
+
+  // BUCKETS OF THE TOP AND ITS PARTITIONS
+  // A flattened netlist has no parameters and binds no probe, and then there
+  // is nothing to compare unless +rtl says that the design is the RTL. Any
+  // probe at all means the RTL hierarchy, which must give one decoder and
+  // four partitions.
+  localparam string DECODER = "cme_top_buckets_tb.dut.u_command_decoder";
+
+  initial begin
+    string owners [$];
+    int top_buckets;
+    int decoders;
+    int errors;
+
+    // The probes record at time zero, ahead of this.
+    #0;
+    decoders = 0;
+    top_buckets = 0;
+    foreach (places[index]) begin
+      owners.push_back(places[index].substr(0, places[index].len() - 17));   // without ".u_buckets_probe"
+      if (owners[index] == DECODER) begin
+        decoders++;
+        top_buckets = buckets[index];
+      end
+    end
+
+    errors = 0;
+    foreach (owners[index]) begin
+      if (owners[index] != DECODER && buckets[index] != top_buckets) begin
+        $display("BUCKETS CHECK FAIL: cme_top BUCKETS is %0d, %s BUCKETS is %0d",
+                 top_buckets, owners[index], buckets[index]);
+        errors++;
+      end
+    end
+
+    if (owners.size() == 0 && $test$plusargs("rtl")) begin
+      $display("BUCKETS CHECK FAIL: no probe was bound in the RTL, so no BUCKETS was read");
+      errors++;
+    end else if (owners.size() == 0) begin
+      $display("BUCKETS check: cme_top has no parameters in this build, nothing to compare");
+    end else if (decoders != 1 || owners.size() != 5) begin
+      $display("BUCKETS CHECK FAIL: %0d command decoders and %0d partitions found, expected 1 and 4",
+               decoders, owners.size() - decoders);
+      errors++;
+    end else if (errors == 0) begin
+      $display("BUCKETS check: cme_top and its four partitions all have %0d", top_buckets);
+    end
+
+    if (errors == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL");
+    end
+    $finish;
+  end
+
+endmodule
--- a/tb/cme_top_tb.sv
+++ b/tb/cme_top_tb.sv
@@ -1176,8 +1176,10 @@
     if (!$value$plusargs("trace=%d", trace)) begin
       trace = 0;
     end
+    // The ECO's cases are replayed from the patched copy that make eco-src
+    // writes, because tests/cases holds the released ones.
     if (!$value$plusargs("cases=%s", case_folder)) begin
-      case_folder = "tests/cases";
+      case_folder = "build/eco/src/tests/cases";
     end
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
--- a/tests/cases/cases.hex
+++ b/tests/cases/cases.hex
@@ -2148,4 +2148,255 @@
 010300000050000840fe0000
 020000000000000000000680
 060000000000074000000048
+040000000000000000000028
+02000000000000000000003c
+010000000058000000fe0000
+010100000058000000fe0000
+010200000058000000fe0000
+010300000058000000fe0000
+020000000000000000000096
+03000000000000008800023f
+020000000000000000000028
+01000000005800027efe0000
+020000000000000000000050
+01010000005800053bfe0000
+01020000005800053bfe0000
+01030000005800053bfe0000
+020000000000000000000050
+0101000000580000323281e4
+020000000000000000000050
+01000000005800027ffe0000
+02000000000000000000007a
+0101000000580000333281e5
+0101000000580000733281e6
+020000000000000000000050
+030000000000000088000240
+020000000000000000000028
+0101000000580002bffe0000
+020000000000000000000050
+01000000005800057cfe0000
+01020000005800057cfe0000
+01030000005800057cfe0000
+020000000000000000000050
+0102000000580000726701c0
+020000000000000000000050
+0101000000580002c0fe0000
+02000000000000000000007c
+0102000000580000736701c1
+0102000000580000b36701c2
+020000000000000000000050
+030000000000000088000241
+020000000000000000000028
+0102000000580002fffe0000
+020000000000000000000050
+0100000000580005bcfe0000
+0101000000580005bcfe0000
+0103000000580005bcfe0000
+020000000000000000000050
+0103000000580000b29b81c9
+020000000000000000000050
+010200000058000300fe0000
+02000000000000000000007c
+0103000000580000b39b81ca
+0103000000580000f39b81cb
+020000000000000000000050
+0300000000000000880003ff
+020000000000000000000028
+01030000005800033ffe0000
+020000000000000000000050
+0100000000580005fcfe0000
+0101000000580005fcfe0000
+0102000000580005fcfe0000
+020000000000000000000050
+0100000000580000f20601e1
+020000000000000000000050
+010300000058000340fe0000
+02000000000000000000007c
+0100000000580000f30601e2
+0100000000580001330601e3
+020000000000000000000050
+030000000000000088000242
+020000000000000000000028
+01000000005800037ffe0000
+020000000000000000000050
+01010000005800063cfe0000
+01020000005800063cfe0000
+01030000005800063cfe0000
+020000000000000000000050
+0101000000580001323281e7
+020000000000000000000050
+010000000058000380fe0000
+02000000000000000000007c
+0101000000580001333281e8
+0101000000580001733281e9
+020000000000000000000050
+030000000000000088000244
+020000000000000000000028
+0101000000580003bffe0000
+020000000000000000000050
+01000000005800067cfe0000
+01020000005800067cfe0000
+01030000005800067cfe0000
+020000000000000000000050
+0102000000580001726701c3
+020000000000000000000050
+0101000000580003c0fe0000
+02000000000000000000007c
+0102000000580001736701c4
+0102000000580001b36701c5
+020000000000000000000050
+030000000000000088000248
+020000000000000000000028
+0102000000580003fffe0000
+020000000000000000000050
+0100000000580006bcfe0000
+0101000000580006bcfe0000
+0103000000580006bcfe0000
+020000000000000000000050
+0103000000580001b29b81cc
+020000000000000000000050
+010200000058000400fe0000
+02000000000000000000007c
+0103000000580001b39b81cd
+0103000000580001f39b81ce
+020000000000000000000050
+030000000000000088000250
+020000000000000000000028
+01030000005800043ffe0000
+020000000000000000000050
+0100000000580006fcfe0000
+0101000000580006fcfe0000
+0102000000580006fcfe0000
+020000000000000000000050
+0100000000580001f20601e4
+020000000000000000000050
+010300000058000440fe0000
+02000000000000000000007c
+0100000000580001f30601e5
+0100000000580002330601e6
+020000000000000000000050
+030000000000000088000260
+020000000000000000000028
+01000000005800047ffe0000
+020000000000000000000050
+01010000005800073cfe0000
+01020000005800073cfe0000
+01030000005800073cfe0000
+020000000000000000000050
+0101000000580002323281ea
+020000000000000000000050
+010000000058000480fe0000
+02000000000000000000007c
+0101000000580002333281eb
+0101000000580002733281ec
+020000000000000000000050
+020000000000000000000028
+0300000000000000a0000000
+0300000000000000a0000001
+0300000000000000a0000002
+0300000000000000a0000003
+0300000000000000a0000004
+0300000000000000a0000005
+0300000000000000a0000006
+0300000000000000a0000007
+0300000000000000a0000008
+0300000000000000a0000009
+0300000000000000a000000a
+0300000000000000a000000b
+0300000000000000a000000c
+0300000000000000a000000d
+0300000000000000a000000e
+0300000000000000a000000f
+0300000000000000a0000010
+020000000000000000000028
+010000000058000800fe0000
+010100000058000800fe0000
+010200000058000800fe0000
+010300000058000800fe0000
+0200000000000000000002ea
+060000000000075200000059
+040000000000000000000028
+02000000000000000000003c
+010000000060000000fe0000
+010100000060000000fe0000
+010200000060000000fe0000
+010300000060000000fe0000
+020000000000000000000096
+0100000000600000bffe0000
+020000000000000000000050
+01010000006000037cfe0000
+01020000006000037cfe0000
+01030000006000037cfe0000
+020000000000000000000050
+0101000000600000323281ed
+020000000000000000000050
+0100000000600000c0fe0000
+02000000000000000000007a
+0101000000600000333281ee
+0101000000600000733281ef
+020000000000000000000050
+0101000000600000fffe0000
+020000000000000000000050
+0100000000600003bcfe0000
+0102000000600003bcfe0000
+0103000000600003bcfe0000
+020000000000000000000050
+0102000000600000726701c6
+020000000000000000000050
+010100000060000100fe0000
+02000000000000000000007c
+0102000000600000736701c7
+0102000000600000b36701c8
+020000000000000000000050
+01020000006000013ffe0000
+020000000000000000000050
+0100000000600003fcfe0000
+0101000000600003fcfe0000
+0103000000600003fcfe0000
+020000000000000000000050
+0103000000600000b29b81cf
+020000000000000000000050
+010200000060000140fe0000
+02000000000000000000007c
+0103000000600000b39b81d0
+0103000000600000f39b81d1
+020000000000000000000050
+01030000006000017ffe0000
+020000000000000000000050
+01000000006000043cfe0000
+01010000006000043cfe0000
+01020000006000043cfe0000
+020000000000000000000050
+0100000000600000f20601e7
+020000000000000000000050
+010300000060000180fe0000
+02000000000000000000007c
+0100000000600000f30601e8
+0100000000600001330601e9
+020000000000000000000050
+020000000000000000000028
+0300000000000000a0000000
+0300000000000000a0000001
+0300000000000000a0000002
+0300000000000000a0000003
+0300000000000000a0000004
+0300000000000000a0000005
+0300000000000000a0000006
+0300000000000000a0000007
+0300000000000000a0000008
+0300000000000000a0000009
+0300000000000000a000000a
+0300000000000000a000000b
+0300000000000000a000000c
+0300000000000000a000000d
+0300000000000000a000000e
+0300000000000000a000000f
+0300000000000000a0000010
+020000000000000000000028
+0100000000600006c0fe0000
+0101000000600006c0fe0000
+0102000000600006c0fe0000
+0103000000600006c0fe0000
+020000000000000000000402
+060000000000075a0000006a
 000000000000000000000000
--- a/tests/cases/cases.stim
+++ b/tests/cases/cases.stim
@@ -2148,3 +2148,254 @@
 send 3 0x50000840 127 0
 wait 1664
 check
+core_reset 40
+wait 60
+send 0 0x58000000 127 0
+send 1 0x58000000 127 0
+send 2 0x58000000 127 0
+send 3 0x58000000 127 0
+wait 150
+cmd 0x8800023f
+wait 40
+send 0 0x5800027e 127 0
+wait 80
+send 1 0x5800053b 127 0
+send 2 0x5800053b 127 0
+send 3 0x5800053b 127 0
+wait 80
+send 1 0x58000032 25 0x081e4
+wait 80
+send 0 0x5800027f 127 0
+wait 122
+send 1 0x58000033 25 0x081e5
+send 1 0x58000073 25 0x081e6
+wait 80
+cmd 0x88000240
+wait 40
+send 1 0x580002bf 127 0
+wait 80
+send 0 0x5800057c 127 0
+send 2 0x5800057c 127 0
+send 3 0x5800057c 127 0
+wait 80
+send 2 0x58000072 51 0x101c0
+wait 80
+send 1 0x580002c0 127 0
+wait 124
+send 2 0x58000073 51 0x101c1
+send 2 0x580000b3 51 0x101c2
+wait 80
+cmd 0x88000241
+wait 40
+send 2 0x580002ff 127 0
+wait 80
+send 0 0x580005bc 127 0
+send 1 0x580005bc 127 0
+send 3 0x580005bc 127 0
+wait 80
+send 3 0x580000b2 77 0x181c9
+wait 80
+send 2 0x58000300 127 0
+wait 124
+send 3 0x580000b3 77 0x181ca
+send 3 0x580000f3 77 0x181cb
+wait 80
+cmd 0x880003ff
+wait 40
+send 3 0x5800033f 127 0
+wait 80
+send 0 0x580005fc 127 0
+send 1 0x580005fc 127 0
+send 2 0x580005fc 127 0
+wait 80
+send 0 0x580000f2 3 0x001e1
+wait 80
+send 3 0x58000340 127 0
+wait 124
+send 0 0x580000f3 3 0x001e2
+send 0 0x58000133 3 0x001e3
+wait 80
+cmd 0x88000242
+wait 40
+send 0 0x5800037f 127 0
+wait 80
+send 1 0x5800063c 127 0
+send 2 0x5800063c 127 0
+send 3 0x5800063c 127 0
+wait 80
+send 1 0x58000132 25 0x081e7
+wait 80
+send 0 0x58000380 127 0
+wait 124
+send 1 0x58000133 25 0x081e8
+send 1 0x58000173 25 0x081e9
+wait 80
+cmd 0x88000244
+wait 40
+send 1 0x580003bf 127 0
+wait 80
+send 0 0x5800067c 127 0
+send 2 0x5800067c 127 0
+send 3 0x5800067c 127 0
+wait 80
+send 2 0x58000172 51 0x101c3
+wait 80
+send 1 0x580003c0 127 0
+wait 124
+send 2 0x58000173 51 0x101c4
+send 2 0x580001b3 51 0x101c5
+wait 80
+cmd 0x88000248
+wait 40
+send 2 0x580003ff 127 0
+wait 80
+send 0 0x580006bc 127 0
+send 1 0x580006bc 127 0
+send 3 0x580006bc 127 0
+wait 80
+send 3 0x580001b2 77 0x181cc
+wait 80
+send 2 0x58000400 127 0
+wait 124
+send 3 0x580001b3 77 0x181cd
+send 3 0x580001f3 77 0x181ce
+wait 80
+cmd 0x88000250
+wait 40
+send 3 0x5800043f 127 0
+wait 80
+send 0 0x580006fc 127 0
+send 1 0x580006fc 127 0
+send 2 0x580006fc 127 0
+wait 80
+send 0 0x580001f2 3 0x001e4
+wait 80
+send 3 0x58000440 127 0
+wait 124
+send 0 0x580001f3 3 0x001e5
+send 0 0x58000233 3 0x001e6
+wait 80
+cmd 0x88000260
+wait 40
+send 0 0x5800047f 127 0
+wait 80
+send 1 0x5800073c 127 0
+send 2 0x5800073c 127 0
+send 3 0x5800073c 127 0
+wait 80
+send 1 0x58000232 25 0x081ea
+wait 80
+send 0 0x58000480 127 0
+wait 124
+send 1 0x58000233 25 0x081eb
+send 1 0x58000273 25 0x081ec
+wait 80
+wait 40
+cmd 0xa0000000
+cmd 0xa0000001
+cmd 0xa0000002
+cmd 0xa0000003
+cmd 0xa0000004
+cmd 0xa0000005
+cmd 0xa0000006
+cmd 0xa0000007
+cmd 0xa0000008
+cmd 0xa0000009
+cmd 0xa000000a
+cmd 0xa000000b
+cmd 0xa000000c
+cmd 0xa000000d
+cmd 0xa000000e
+cmd 0xa000000f
+cmd 0xa0000010
+wait 40
+send 0 0x58000800 127 0
+send 1 0x58000800 127 0
+send 2 0x58000800 127 0
+send 3 0x58000800 127 0
+wait 746
+check
+core_reset 40
+wait 60
+send 0 0x60000000 127 0
+send 1 0x60000000 127 0
+send 2 0x60000000 127 0
+send 3 0x60000000 127 0
+wait 150
+send 0 0x600000bf 127 0
+wait 80
+send 1 0x6000037c 127 0
+send 2 0x6000037c 127 0
+send 3 0x6000037c 127 0
+wait 80
+send 1 0x60000032 25 0x081ed
+wait 80
+send 0 0x600000c0 127 0
+wait 122
+send 1 0x60000033 25 0x081ee
+send 1 0x60000073 25 0x081ef
+wait 80
+send 1 0x600000ff 127 0
+wait 80
+send 0 0x600003bc 127 0
+send 2 0x600003bc 127 0
+send 3 0x600003bc 127 0
+wait 80
+send 2 0x60000072 51 0x101c6
+wait 80
+send 1 0x60000100 127 0
+wait 124
+send 2 0x60000073 51 0x101c7
+send 2 0x600000b3 51 0x101c8
+wait 80
+send 2 0x6000013f 127 0
+wait 80
+send 0 0x600003fc 127 0
+send 1 0x600003fc 127 0
+send 3 0x600003fc 127 0
+wait 80
+send 3 0x600000b2 77 0x181cf
+wait 80
+send 2 0x60000140 127 0
+wait 124
+send 3 0x600000b3 77 0x181d0
+send 3 0x600000f3 77 0x181d1
+wait 80
+send 3 0x6000017f 127 0
+wait 80
+send 0 0x6000043c 127 0
+send 1 0x6000043c 127 0
+send 2 0x6000043c 127 0
+wait 80
+send 0 0x600000f2 3 0x001e7
+wait 80
+send 3 0x60000180 127 0
+wait 124
+send 0 0x600000f3 3 0x001e8
+send 0 0x60000133 3 0x001e9
+wait 80
+wait 40
+cmd 0xa0000000
+cmd 0xa0000001
+cmd 0xa0000002
+cmd 0xa0000003
+cmd 0xa0000004
+cmd 0xa0000005
+cmd 0xa0000006
+cmd 0xa0000007
+cmd 0xa0000008
+cmd 0xa0000009
+cmd 0xa000000a
+cmd 0xa000000b
+cmd 0xa000000c
+cmd 0xa000000d
+cmd 0xa000000e
+cmd 0xa000000f
+cmd 0xa0000010
+wait 40
+send 0 0x600006c0 127 0
+send 1 0x600006c0 127 0
+send 2 0x600006c0 127 0
+send 3 0x600006c0 127 0
+wait 1026
+check
--- a/tests/cases/cases_expect.hex
+++ b/tests/cases/cases_expect.hex
@@ -1927,4 +1927,64 @@
 01000710005000063cb601ce
 01000711005000063e7b81c8
 01000712005000063ec401d9
+0100071300580000323281e4
+0100071400580000726701c0
+0100071500580000733281e6
+0100071600580000b29b81c9
+0100071700580000b36701c2
+0100071800580000f20601e1
+0100071900580000f39b81cb
+0100071a00580001323281e7
+0100071b00580001330601e3
+0100071c00580001726701c3
+0100071d00580001733281e9
+0100071e00580001b29b81cc
+0100071f00580001b36701c5
+0100072000580001f20601e4
+0100072100580001f39b81ce
+0100072200580002323281ea
+0100072300580002330601e6
+0100072400580002733281ec
+020000000000000002fc0000
+020000000000000000fc1000
+020000000000000000fc2000
+020000000000000004fc3000
+020000000000000003fc4000
+020000000000000000fc5000
+020000000000000000fc6000
+020000000000000006fc7000
+020000000000000002fc8000
+020000000000000000fc9000
+020000000000000000fca000
+020000000000000004fcb000
+020000000000000002fcc000
+020000000000000000fcd000
+020000000000000000fce000
+020000000000000004fcf000
+020000000000000000fd0000
+0100072500600000323281ed
+0100072600600000726701c6
+0100072700600000733281ef
+0100072800600000b29b81cf
+0100072900600000b36701c8
+0100072a00600000f20601e7
+0100072b00600000f39b81d1
+0100072c00600001330601e9
+020000000000000001fc0000
+020000000000000000fc1000
+020000000000000000fc2000
+020000000000000002fc3000
+020000000000000001fc4000
+020000000000000000fc5000
+020000000000000000fc6000
+020000000000000002fc7000
+020000000000000001fc8000
+020000000000000000fc9000
+020000000000000000fca000
+020000000000000002fcb000
+020000000000000001fcc000
+020000000000000000fcd000
+020000000000000000fce000
+020000000000000002fcf000
+020000000000000000fd0000
 000000000000000000000000
--- a/tests/cases/commands.hex
+++ b/tests/cases/commands.hex
@@ -521,4 +521,67 @@
 0103000000380003c0fe0000
 020000000000000000000304
 06000000000000bc00000049
+040000000000000000000028
+02000000000000000000003c
+01000000003c000000fe0000
+01010000003c000000fe0000
+01020000003c000000fe0000
+01030000003c000000fe0000
+020000000000000000000096
+0300000000000000900003ff
+020000000000000000000028
+030000000000000098000000
+030000000000000000f003ff
+020000000000000000000064
+01000000003c00ff89200042
+01000000003c00ffc9220043
+01000000003c010389240044
+01000000003c0103c9260045
+01010000003c00ff89528042
+01010000003c00ffc9548043
+01010000003c010389568044
+01010000003c0103c9588045
+01020000003c00ff89850047
+01020000003c00ffc9870048
+01020000003c010389890049
+01020000003c0103c98b004a
+01030000003c00ff89b7804c
+01030000003c00ffc9b9804d
+01030000003c010389bb804e
+01030000003c0103c9bd804f
+020000000000000000000096
+0300000000000000000003ff
+0300000000000000a00003f0
+020000000000000000000028
+01000000003c010100fe0000
+01010000003c010100fe0000
+01020000003c010100fe0000
+01030000003c010100fe0000
+020000000000000000000118
+06000000000000c00000004a
+020000000000000000000028
+0300000000000000a0000000
+0300000000000000a0000001
+0300000000000000a0000002
+0300000000000000a0000003
+0300000000000000a0000004
+0300000000000000a0000005
+0300000000000000a0000006
+0300000000000000a0000007
+0300000000000000a0000008
+0300000000000000a0000009
+0300000000000000a000000a
+0300000000000000a000000b
+0300000000000000a000000c
+0300000000000000a000000d
+0300000000000000a000000e
+0300000000000000a000000f
+0300000000000000a0000010
+020000000000000000000028
+01000000003c010580fe0000
+01010000003c010580fe0000
+01020000003c010580fe0000
+01030000003c010580fe0000
+020000000000000000000390
+06000000000000c40000005b
 000000000000000000000000
--- a/tests/cases/commands.stim
+++ b/tests/cases/commands.stim
@@ -521,3 +521,66 @@
 send 3 0x380003c0 127 0
 wait 772
 check
+core_reset 40
+wait 60
+send 0 0x3c000000 127 0
+send 1 0x3c000000 127 0
+send 2 0x3c000000 127 0
+send 3 0x3c000000 127 0
+wait 150
+cmd 0x900003ff
+wait 40
+cmd 0x98000000
+cmd 0x00f003ff
+wait 100
+send 0 0x3c00ff89 16 0x00042
+send 0 0x3c00ffc9 17 0x00043
+send 0 0x3c010389 18 0x00044
+send 0 0x3c0103c9 19 0x00045
+send 1 0x3c00ff89 41 0x08042
+send 1 0x3c00ffc9 42 0x08043
+send 1 0x3c010389 43 0x08044
+send 1 0x3c0103c9 44 0x08045
+send 2 0x3c00ff89 66 0x10047
+send 2 0x3c00ffc9 67 0x10048
+send 2 0x3c010389 68 0x10049
+send 2 0x3c0103c9 69 0x1004a
+send 3 0x3c00ff89 91 0x1804c
+send 3 0x3c00ffc9 92 0x1804d
+send 3 0x3c010389 93 0x1804e
+send 3 0x3c0103c9 94 0x1804f
+wait 150
+cmd 0x000003ff
+cmd 0xa00003f0
+wait 40
+send 0 0x3c010100 127 0
+send 1 0x3c010100 127 0
+send 2 0x3c010100 127 0
+send 3 0x3c010100 127 0
+wait 280
+check
+wait 40
+cmd 0xa0000000
+cmd 0xa0000001
+cmd 0xa0000002
+cmd 0xa0000003
+cmd 0xa0000004
+cmd 0xa0000005
+cmd 0xa0000006
+cmd 0xa0000007
+cmd 0xa0000008
+cmd 0xa0000009
+cmd 0xa000000a
+cmd 0xa000000b
+cmd 0xa000000c
+cmd 0xa000000d
+cmd 0xa000000e
+cmd 0xa000000f
+cmd 0xa0000010
+wait 40
+send 0 0x3c010580 127 0
+send 1 0x3c010580 127 0
+send 2 0x3c010580 127 0
+send 3 0x3c010580 127 0
+wait 912
+check
--- a/tests/cases/commands_expect.hex
+++ b/tests/cases/commands_expect.hex
@@ -260,4 +260,30 @@
 010000ba0038000281690046
 010000bb00380002819b804a
 010000bc00380002829b804b
+010000bd003c00ffc9220043
+010000be003c00ffc9548043
+010000bf003c00ffc9870048
+010000c0003c00ffc9b9804d
+020000000000000001fd0000
+020000000000000001fc0000
+020000000000000001fc1000
+020000000000000000fc2000
+020000000000000002fc3000
+020000000000000001fc4000
+020000000000000001fc5000
+020000000000000000fc6000
+020000000000000002fc7000
+020000000000000001fc8000
+020000000000000001fc9000
+020000000000000000fca000
+020000000000000002fcb000
+020000000000000001fcc000
+020000000000000001fcd000
+020000000000000000fce000
+020000000000000002fcf000
+020000000000000001fd0000
+010000c1003c010389240044
+010000c2003c010389568044
+010000c3003c010389890049
+010000c4003c010389bb804e
 000000000000000000000000
--- a/tests/cases/make_cases.py
+++ b/tests/cases/make_cases.py
@@ -59,14 +59,14 @@
     def set_guard(self, guard, junk=0):
         self.cmd(header(model.OP_SET_GUARD, (junk << 10) | guard))
 
-    def set_enable(self, enable, mask):
-        self.cmd(header(model.OP_SET_ENABLE, (enable << 4) | mask))
+    def set_enable(self, enable, mask, junk=0):
+        self.cmd(header(model.OP_SET_ENABLE, (junk << 5) | (enable << 4) | mask))
 
     def set_base(self, base):
         self.cmd(header(model.OP_SET_BASE), base & model.SLOT_MASK)
 
-    def read_count(self, index):
-        self.cmd(header(model.OP_READ_COUNT, index))
+    def read_count(self, index, junk=0):
+        self.cmd(header(model.OP_READ_COUNT, (junk << 5) | index))
 
     def read_all(self):
         for index in range(model.COUNTERS):
@@ -162,6 +162,26 @@
     return slot * model.SLOT_NS + offset
 
 
+# The slowest group stops 1 ns short of the base slot's close threshold and
+# then reaches it. A descriptor of the next group tests the base after each,
+# in a step of its own, so that no close races it.
+def probe_guard(stim, slowest, guard):
+    other = (slowest + 1) % 4
+    first = stim.engine.base
+    threshold = first * model.SLOT_NS + model.SLOT_NS + guard
+    stim.report(slowest, threshold - 1)
+    stim.wait(80)
+    stim.reports(threshold + 700, [group for group in range(4) if group != slowest])
+    stim.wait(80)
+    stim.desc(other, slot_ts(first, 50), 25 * other + slowest)
+    stim.wait(80)
+    stim.report(slowest, threshold)
+    stim.wait(80)
+    stim.desc(other, slot_ts(first, 51), 25 * other + slowest)
+    stim.desc(other, slot_ts(first + 1, 51), 25 * other + slowest)
+    stim.wait(80)
+
+
 # MERGE AND APPENDS
 
 
@@ -466,6 +486,29 @@
     stim.wait(200)
     stim.finish(slot_ts(base + 12, 192))
 
+    # Ones in bits 9 to 0 of other commands
+    # These words carry values above the guard limit where SET_GUARD keeps its
+    # guard, and only SET_GUARD may be limited.
+    base = 0x3C00_0000 >> 6
+    stim.start(slot_ts(base))
+    stim.set_enable(1, 0xF, junk=0x1F)
+    stim.wait(40)
+    jump = base + 0x3FF
+    stim.set_base(jump)
+    stim.wait(100)
+    for group in range(4):
+        stim.desc(group, slot_ts(jump - 1, 9), 25 * group + 16)
+        stim.desc(group, slot_ts(jump, 9), 25 * group + 17)
+        stim.desc(group, slot_ts(jump + 15, 9), 25 * group + 18)
+        stim.desc(group, slot_ts(jump + 16, 9), 25 * group + 19)
+    stim.wait()
+    stim.cmd(0x0000_03FF)
+    stim.read_count(16, junk=0x1F)
+    stim.wait(40)
+    stim.advance(slot_ts(jump + 2, 192))
+    stim.check()
+    stim.finish(slot_ts(jump + 20, 192))
+
     stim.write()
 
 
@@ -575,6 +618,25 @@
     stim.wait(300)
     stim.finish(slot_ts(base + 30, 192))
 
+    # Guards around the limit
+    # A setting of 576 + 2^k is the only one above the limit that falls to
+    # 576 or below when bit k is lost, so 578 to 608 cover bits 1 to 5 of the
+    # comparison.
+    base = 0x5800_0000 >> 6
+    stim.start(slot_ts(base))
+    for number, guard in enumerate((575, 576, 577, 1023, 578, 580, 584, 592, 608)):
+        stim.set_guard(guard)
+        stim.wait(40)
+        probe_guard(stim, number % 4, min(guard, model.GUARD_MAX))
+    stim.finish(slot_ts(stim.engine.base + 20, 192))
+
+    # Default guard after a core reset
+    base = 0x6000_0000 >> 6
+    stim.start(slot_ts(base))
+    for slowest in range(4):
+        probe_guard(stim, slowest, 128)
+    stim.finish(slot_ts(stim.engine.base + 20, 192))
+
     stim.write()
 
 
