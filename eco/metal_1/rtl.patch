Release 1.2.1 RTL: metal revision 1 of the top (rtl/top/ec_top_regs.sv).
CORE_RESETS holds at 255 instead of wrapping, and only a configuration reset clears it.
METAL_REVISION is 8'h01, so REVISION reads 0x0000_1201. Nothing else changes.
Apply to a copy of the repository with patch -p1 from its root.

--- a/rtl/top/ec_top_regs.sv
+++ b/rtl/top/ec_top_regs.sv
@@ -23,7 +23,7 @@
   localparam logic [7:0] ADDR_REVISION = 8'h05;
   localparam logic [31:0] CORRELATORS_VALUE = 32'(ec_pkg::NUM_CORRELATORS);
   localparam logic [7:0] BASE_REVISION = 8'h12;
-  localparam logic [7:0] METAL_REVISION = 8'h00;
+  localparam logic [7:0] METAL_REVISION = 8'h01;
 
   logic [31:0] scratch;
   logic [7:0]  core_resets;
@@ -44,14 +44,15 @@
     end
   end
 
-  // Count core resets on the configuration reset alone, so the count survives the resets it counts.
+  // Count core resets on the configuration reset alone, so the count survives the resets it counts. The count
+  // holds at 255.
   always_ff @(posedge clk_core) begin
     if (!cfg_rst_n) begin
       core_in_reset <= 1'b0;
       core_resets <= '0;
     end else begin
       core_in_reset <= ~rst_n;
-      if (rst_n && core_in_reset) begin
+      if (rst_n && core_in_reset && core_resets != 8'hFF) begin
         core_resets <= core_resets + 8'd1;
       end
     end
