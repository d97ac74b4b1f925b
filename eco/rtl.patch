--- a/rtl/top/kohala_tsg.sv
+++ b/rtl/top/kohala_tsg.sv
@@ -62,13 +62,15 @@
   );
 
   // TRIGGER INPUT REGISTER
+  // A software trigger from TRIG_SOFT joins the pins here, so both have the same latency
   logic [3:0] trig_q;
+  logic [3:0] soft_trig;
 
   always_ff @(posedge clk_main or negedge rst_main_sync_n) begin
     if (!rst_main_sync_n) begin
       trig_q <= '0;
     end else begin
-      trig_q <= trig_start;
+      trig_q <= trig_start | soft_trig;
     end
   end
 
@@ -141,7 +143,8 @@
     .smp_valid      (smp_valid),
     .out_en         (out_en),
     .noise_level    (noise_level),
-    .noise_seed     (noise_seed)
+    .noise_seed     (noise_seed),
+    .soft_trig      (soft_trig)
   );
 
   // SOURCES
--- a/rtl/top/tsg_bridge_apb.sv
+++ b/rtl/top/tsg_bridge_apb.sv
@@ -80,7 +80,7 @@
   assign top_offset      = apb_paddr[3:2];
   assign apb_register    = top_window && !apb_paddr[4] && (top_offset != 2'd3);
   assign apb_register_ro = (top_offset == 2'd0) || (top_offset == 2'd2);
-  assign main_register   = top_window && apb_paddr[4] && ((top_offset < 2'd2) || ((top_offset == 2'd2) && !apb_pwrite));
+  assign main_register   = top_window && apb_paddr[4] && !((top_offset == 2'd2) && apb_pwrite);
   assign bridged         = source_memory || source_register || main_register;
 
   // TRANSFER CONTROL
--- a/rtl/top/tsg_bridge_main.sv
+++ b/rtl/top/tsg_bridge_main.sv
@@ -26,7 +26,8 @@
   input  logic [3:0]  smp_valid,
   output logic        out_en,
   output logic [3:0]  noise_level,
-  output logic [31:0] noise_seed
+  output logic [31:0] noise_seed,
+  output logic [3:0]  soft_trig              // TRIG_SOFT bits in the cycle of the write
 );
 
   // APB RESET AND REQUEST SYNCHRONIZERS
@@ -189,6 +190,13 @@
     end
   end
 
+  // SOFTWARE TRIGGER
+  // A write pulse, not a register, so that trig_q takes it at the edge that ends the write cycle
+  logic soft_write;
+
+  assign soft_write = local_write && (local_offset == 2'd3);
+  assign soft_trig  = soft_write ? bridge_wdata[3:0] : 4'd0;
+
   // RESPONSE
   // Left without reset, so a main reset never changes data that the APB half may be sampling
   logic [31:0] local_rdata;
@@ -197,7 +205,8 @@
     case (local_offset)
       2'd0:    local_rdata = {24'd0, noise_level, 3'd0, out_en};
       2'd1:    local_rdata = noise_seed;
-      default: local_rdata = {28'd0, smp_valid};
+      2'd2:    local_rdata = {28'd0, smp_valid};
+      default: local_rdata = 32'd0;
     endcase
   end
 
