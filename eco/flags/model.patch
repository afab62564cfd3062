--- a/model/rag_model.sv
+++ b/model/rag_model.sv
@@ -28,6 +28,7 @@
   localparam int R_TAG = 11;
   localparam int R_PENDING = 12;
   localparam int R_BUSY = 13;
+  localparam int R_RAFLAGS = 14;
 
   // source kinds
   localparam int KIND_ROUTER = 0;
@@ -67,6 +68,7 @@
   localparam bit [15:0] A_PREFIX = 16'h8000;
 
   localparam bit [31:0] ID_BASE = 32'h5241_4700;
+  localparam int ID_REVISION = 1;
 
   function automatic string reason_name(int reason);
     case (reason)
@@ -84,6 +86,7 @@
       R_TAG: return "TAG";
       R_PENDING: return "PENDING";
       R_BUSY: return "BUSY";
+      R_RAFLAGS: return "RAFLAGS";
       default: return $sformatf("reason%0d", reason);
     endcase
   endfunction
@@ -200,6 +203,15 @@
       return hits;
     endfunction
 
+    // row bits 78:75, in bank 1
+    function bit [3:0] ra_flag_policy(int row);
+      return prefix[1][row][14:11];
+    endfunction
+
+    function bit ra_flag_policy_known(int row);
+      return prefix_known[1][row][0];
+    endfunction
+
     function bit prefix_allowed(int row, bit [63:0] value, int length);
       bit [319:0] r;
       bit [79:0] entry;
@@ -599,10 +611,31 @@
       end
     endfunction
 
+    // ra flags byte and router lifetime against the profile's policy
+    function bit ra_flags_fail(rag_window w, rag_config c, int base, int upper, output bit unknown);
+      bit [7:0] flags;
+      bit [15:0] lifetime;
+      bit [3:0] policy;
+      int rank;
+      flags = window_byte(w, base, upper + 5);
+      lifetime = window_half(w, base, upper + 6);
+      policy = c.ra_flag_policy(w.profile);
+      unknown = !c.ra_flag_policy_known(w.profile);
+      case (flags[4:3])
+        2'b11: rank = 1;
+        2'b01: rank = 3;
+        default: rank = 2;
+      endcase
+      if (flags[7] && policy[2]) return 1;
+      if (flags[6] && policy[3]) return 1;
+      return lifetime != 0 && policy[1:0] != 0 && rank > policy[1:0];
+    endfunction
+
     // ra checks after the source lookup
     function outcome_t ra_policy(outcome_t o, rag_window w, rag_config c, int base, int upper, int packet_end,
                                  bit hop_ok, bit link_local, bit hit_router, bit hits_known, bit first_fragment);
       bit malformed;
+      bit flags_fail;
       bit prefix_fail;
       bit overrun;
       bit unknown;
@@ -621,7 +654,13 @@
       else begin
         option_walk(w, c, base, upper + 16, packet_end, malformed, prefix_fail, overrun, resume, unknown);
         if (unknown) o.unknown = 1;
+        flags_fail = 0;
+        if (!malformed) begin
+          flags_fail = ra_flags_fail(w, c, base, upper, unknown);
+          if (unknown) o.unknown = 1;
+        end
         if (malformed) o.reason = R_MALFORMED;
+        else if (flags_fail) o.reason = R_RAFLAGS;
         else if (prefix_fail) o.reason = R_PREFIX;
         else if (overrun) o = option_hold(o, resume, packet_end);
         else begin
@@ -1492,7 +1531,8 @@
       a = {address[15:2], 2'b00};
       c = latest();
       if (a == A_ID) begin
-        if (data !== ID_BASE + slots) fail($sformatf("ID read %08h, expected %08h", data, ID_BASE + slots));
+        if (data !== ID_BASE + 16 * ID_REVISION + slots)
+          fail($sformatf("ID read %08h, expected %08h", data, ID_BASE + 16 * ID_REVISION + slots));
       end else if (a == A_CTRL) begin
         if (data !== {31'h0, c.enable}) fail($sformatf("CTRL read %08h, expected %08h", data, {31'h0, c.enable}));
       end else if (a == A_CMD) begin
