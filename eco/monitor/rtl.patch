diff -ru a/rtl/rag_config.v b/rtl/rag_config.v
--- a/rtl/rag_config.v
+++ b/rtl/rag_config.v
@@ -14,6 +14,7 @@
     output wire         req_error,
 
     output wire         cfg_enable,
+    output wire         cfg_monitor,
     output wire [15:0]  cfg_age,
     output wire [127:0] cfg_roles,
     input  wire [6:0]   pend_in_use,
@@ -38,7 +39,7 @@
     output reg          cnt_clear
 );
 
-    localparam [3:0]  REVISION = 4'd1;
+    localparam [3:0]  REVISION = 4'd2;
     localparam [31:0] ID_VALUE = 32'h5241_4700 + {24'd0, REVISION, 4'd0} + OPTION_SLOTS;
 
     // address decode
@@ -64,6 +65,7 @@
 
     // control registers
     reg         enable;
+    reg         monitor;
     reg  [15:0] age;
 
     always @(posedge clk or negedge rst_n) begin
@@ -73,6 +75,13 @@
             enable <= req_wdata[0];
     end
 
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            monitor <= 1'b0;
+        else if (register_write & sel_ctrl)
+            monitor <= req_wdata[1];
+    end
+
     // gates open until the edge after the reset, as in rag_pending
     reg reset_done;
 
@@ -126,7 +135,8 @@
         end
     endgenerate
 
-    assign cfg_enable = enable;
+    assign cfg_enable  = enable;
+    assign cfg_monitor = monitor;
     assign cfg_age    = age;
 
     // commands
@@ -208,7 +218,7 @@
     always @(*) begin
         case (word)
             4'd0:    register_data = ID_VALUE;
-            4'd1:    register_data = {31'd0, enable};
+            4'd1:    register_data = {30'd0, monitor, enable};
             4'd3:    register_data = {17'd0, pend_in_use, 7'd0, clear_running};
             4'd4:    register_data = {16'd0, age};
             4'd8:    register_data = cfg_roles[31:0];
diff -ru a/rtl/rag_guard.v b/rtl/rag_guard.v
--- a/rtl/rag_guard.v
+++ b/rtl/rag_guard.v
@@ -103,6 +103,7 @@
 
     // configuration and table access
     wire         cfg_enable;
+    wire         cfg_monitor;
     wire [15:0]  cfg_age;
     wire [127:0] cfg_roles;
     wire [6:0]   pend_in_use;
@@ -138,6 +139,7 @@
         .req_rdata    (req_rdata),
         .req_error    (req_error),
         .cfg_enable   (cfg_enable),
+        .cfg_monitor  (cfg_monitor),
         .cfg_age      (cfg_age),
         .cfg_roles    (cfg_roles),
         .pend_in_use  (pend_in_use),
@@ -731,7 +733,8 @@
     reg  [9:0]  out_tag;
     reg  [10:0] out_resume;
 
-    // invalid stages carry zeros, so the verdict port is 0 between verdicts
+    // invalid stages carry zeros, so the verdict port is 0 between verdicts;
+    // in monitor mode a drop (verdict bit 0) leaves the output register as a pass
     always @(posedge clk or negedge core_rst_n) begin
         if (!core_rst_n) begin
             s14_valid      <= 1'b0;
@@ -771,7 +774,7 @@
             s15_resume     <= s14_resume;
             out_valid      <= s15_valid;
             out_handle     <= s15_handle;
-            out_verdict    <= s15_verdict;
+            out_verdict    <= {s15_verdict[1], s15_verdict[0] & ~cfg_monitor};
             out_reason     <= s15_reason;
             out_tag        <= s15_tag;
             out_resume     <= s15_resume;
