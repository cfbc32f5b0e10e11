Release 1.2.1 testbench, for the metal revision 1 of the top.
REVISION is expected at 0x0000_1201. The resets run ends with 300 short core resets, in
which CORE_RESETS must hold at 255, and a configuration reset that clears the count
before three more resets count again. Every read is sent as its reset ends. Every other
check stays. Apply to a copy of the repository with patch -p1 from its root.

--- a/tb/ec_tb_pkg.sv
+++ b/tb/ec_tb_pkg.sv
@@ -13,8 +13,9 @@
   localparam logic [11:0] TOP_REVISION = 12'h005;
   localparam logic [31:0] ID_VALUE = 32'h4745_4331;
 
-  // base-layer revision 0x12, metal revision 0
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_1200;
+  // base-layer revision 0x12, metal revision 1
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_1201;
+  localparam int CORE_RESETS_MAX = 255;
 
   localparam logic [7:0] LANE_STATUS = 8'h00;
   localparam logic [7:0] LANE_CONTROL = 8'h01;
--- a/tb/griffin_ec_tb.sv
+++ b/tb/griffin_ec_tb.sv
@@ -1375,6 +1375,51 @@
     load_taps(channel, 4'hF);
     check_saturation();
     frontend.pause();
+    check_reset_count();
+  endtask
+
+  // Hold the core reset for two core cycles.
+  task automatic short_core_reset();
+    assert_core_reset();
+    core_cycles(2);
+    release_core_reset();
+  endtask
+
+  // Read CORE_RESETS at once, so that the request meets the first cycle in which the port takes one.
+  task automatic expect_core_resets(input int expected, input string after);
+    logic [31:0] count;
+    host.read_ok(TOP_CORE_RESETS, count);
+    check(count === 32'(expected), $sformatf("CORE_RESETS reads %0d after %s, expected %0d", count, after, expected));
+  endtask
+
+  // Count 300 short core resets with the traffic paused, then clear the count by a configuration reset and count
+  // again. CORE_RESETS holds at 255.
+  task automatic check_reset_count();
+    $display("bench: 300 core resets");
+    assert_cfg_reset();
+    cfg_cycles(4);
+    release_cfg_reset();
+    expect_core_resets(0, "a configuration reset");
+    for (int resets = 1; resets <= 300; resets++) begin
+      short_core_reset();
+      if (resets <= 2 || (resets >= CORE_RESETS_MAX - 1 && resets <= CORE_RESETS_MAX + 2) || resets == 300) begin
+        expect_core_resets(resets < CORE_RESETS_MAX ? resets : CORE_RESETS_MAX, $sformatf("%0d core resets", resets));
+      end else begin
+        // Leave the synchronizer and the counter time to take the reset before the next one.
+        core_cycles(6);
+      end
+    end
+
+    // A configuration reset clears the held count, and the count starts again.
+    $display("bench: configuration reset between core resets");
+    assert_cfg_reset();
+    cfg_cycles(4);
+    release_cfg_reset();
+    expect_core_resets(0, "a configuration reset at 255");
+    for (int resets = 1; resets <= 3; resets++) begin
+      short_core_reset();
+      expect_core_resets(resets, $sformatf("%0d core resets after the configuration reset", resets));
+    end
   endtask
 
   // Track the saturation case until every chain has made an update, each of which saturates P, and check that
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -61,8 +61,9 @@
                     a reference or a repeated slot, a tap write while busy), a
                     command with no chain, the lane's cancel enable off and on,
                     writes to the top at the estimator's setting offsets, a load of
-                    one tap a chain and its count in ``STATUS``, and the saturation
-                    case (see below)
+                    one tap a chain and its count in ``STATUS``, the saturation
+                    case (see below), and ``CORE_RESETS`` over 300 short core resets
+                    and a configuration reset
 pursuit             one acquisition of the pursuit case: every slot exact, taps
                     found, exponents, every lane's exponent during each pass,
                     ``ACQ_CYCLES`` within 500 cycles of the measured
@@ -139,11 +140,18 @@
 that stops tracking.
 
 The resets run expects ``REVISION`` to read ``REVISION_VALUE`` of tb/ec_tb_pkg.sv
-(0x0000_1200 in release 1.2, base-layer revision 0x12 and metal revision 0). A metal
+(0x0000_1201 in release 1.2.1, base-layer revision 0x12 and metal revision 1). A metal
 revision of the top changes that one line. The run writes the inverted value to the
 register and reads it again after the first core reset and after the first configuration
 reset.
 
+The resets run ends with the traffic paused and 300 core resets of two core cycles each,
+after a configuration reset. ``CORE_RESETS`` must count 1 and 2, then 254 and 255 and
+hold at 255 after the 256th, 257th and 300th reset (a counter that wraps reads 44 after
+the 300th). A configuration reset then clears it, and three more core resets count 1 to
+3. Every one of these reads is sent as soon as its reset has been released, so it is
+taken in the first cycle in which the port takes a request.
+
 The shift case drives the estimator's shifters into a left shift of 25 bits, which no
 other case reaches. Reference 1 is j/(1+j) times reference 0 plus a small difference, and
 reference 3 is 59 times that difference plus a tone at fs/4, at which the other three
@@ -223,7 +231,7 @@
 latency             89,280       1.2
 correlation         284,553      3.4       one pass of 262,144 cycles
 tracking            149,496      1.7       32 updates a chain of 3,680 cycles
-resets              85,614       1.0
+resets              88,707       1.0
 pursuit             1,351,311    15.8      five passes, time scaled from the cycles
 workload            287,020      4.3       one pass
 shift               816,364      9.7       three passes
@@ -240,7 +248,8 @@
 
 The cycles of tracking and resets are those after the ``REVISION`` reads and the slot key
 reads were added (a sign-off bench check at four jobs, whose eight runs took 116 s on a
-loaded machine, gave the same cycles). Their seconds are the earlier check's. Run one
+loaded machine, gave the same cycles). The 300 core resets of release 1.2.1 then added
+3,093 cycles to the resets run. The seconds are the earlier check's. Run one
 after the other from one build of tests/bench/run.sh each, the tracking run went from
 4.00 to 4.44 s and the resets run stayed at 2.31 s.
 
