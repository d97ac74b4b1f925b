diff --git a/rtl/top/kohala_tsg.sv b/rtl/top/kohala_tsg.sv
--- a/rtl/top/kohala_tsg.sv
+++ b/rtl/top/kohala_tsg.sv
@@ -74,6 +74,22 @@ module kohala_tsg (
     end
   end
 
+  // ONE TRIGGER PER REFERENCE CYCLE
+  // The analyzer holds a start request for one 38.4 MHz reference cycle, three clk_main cycles.
+  // A source gets a trigger where its request rises and at every third cycle while it stays high,
+  // so the phase counts 0 (00), 1 (01) and 2 (10) and is 0 whenever the request is low.
+  logic [3:0] trig_phase0_q;
+  logic [3:0] trig_phase1_q;
+  logic [3:0] trig;
+
+  assign trig = trig_q & ~trig_phase0_q & ~trig_phase1_q;
+
+  // No reset: trig_q is cleared by the main reset, and the phase loads 0 at every edge while it is held
+  always_ff @(posedge clk_main) begin
+    trig_phase0_q <= trig;
+    trig_phase1_q <= trig_q & trig_phase0_q;
+  end
+
   // APB BRIDGE
   logic        bridge_req_tag;
   logic [13:0] bridge_addr;
@@ -162,7 +178,7 @@ module kohala_tsg (
     .host_rdata (host_rdata[0]),
     .host_ack   (host_ack[0]),
     .host_err   (host_err[0]),
-    .trig       (trig_q[0]),
+    .trig       (trig[0]),
     .smp_i      (smp_i[0]),
     .smp_q      (smp_q[0]),
     .smp_valid  (smp_valid[0]),
@@ -183,7 +199,7 @@ module kohala_tsg (
     .host_rdata (host_rdata[1]),
     .host_ack   (host_ack[1]),
     .host_err   (host_err[1]),
-    .trig       (trig_q[1]),
+    .trig       (trig[1]),
     .smp_i      (smp_i[1]),
     .smp_q      (smp_q[1]),
     .smp_valid  (smp_valid[1]),
@@ -204,7 +220,7 @@ module kohala_tsg (
     .host_rdata (host_rdata[2]),
     .host_ack   (host_ack[2]),
     .host_err   (host_err[2]),
-    .trig       (trig_q[2]),
+    .trig       (trig[2]),
     .smp_i      (smp_i[2]),
     .smp_q      (smp_q[2]),
     .smp_valid  (smp_valid[2]),
@@ -225,7 +241,7 @@ module kohala_tsg (
     .host_rdata (host_rdata[3]),
     .host_ack   (host_ack[3]),
     .host_err   (host_err[3]),
-    .trig       (trig_q[3]),
+    .trig       (trig[3]),
     .smp_i      (smp_i[3]),
     .smp_q      (smp_q[3]),
     .smp_valid  (smp_valid[3]),
diff --git a/rtl/top/tsg_bridge_apb.sv b/rtl/top/tsg_bridge_apb.sv
--- a/rtl/top/tsg_bridge_apb.sv
+++ b/rtl/top/tsg_bridge_apb.sv
@@ -26,7 +26,7 @@ module tsg_bridge_apb (
   input  logic        bridge_err
 );
 
-  localparam logic [31:0] DESIGN_ID = 32'h4B54_0001;
+  localparam logic [31:0] DESIGN_ID = 32'h4B54_0002;  // metal revision 2
 
   // MAIN RESET AND HANDSHAKE SYNCHRONIZERS
   logic main_rst_sync_n;
