--- a/model/rag_model.sv
+++ b/model/rag_model.sv
@@ -68,7 +68,7 @@
   localparam bit [15:0] A_PREFIX = 16'h8000;
 
   localparam bit [31:0] ID_BASE = 32'h5241_4700;
-  localparam int ID_REVISION = 1;
+  localparam int ID_REVISION = 2;
 
   function automatic string reason_name(int reason);
     case (reason)
@@ -133,6 +133,7 @@
 
   class rag_config;
     bit enable;
+    bit monitor;
     bit [15:0] age;
     bit [1:0] role[64];
     bit [63:0] source[4][256];
@@ -142,6 +143,7 @@
 
     function new();
       enable = 0;
+      monitor = 0;
       age = 16'd4096;
       foreach (role[i]) role[i] = 0;
       foreach (source_known[w, r]) source_known[w][r] = 0;
@@ -151,6 +153,7 @@
     function rag_config copy();
       rag_config c = new();
       c.enable = enable;
+      c.monitor = monitor;
       c.age = age;
       c.role = role;
       c.source = source;
@@ -162,6 +165,7 @@
 
     function void reset_registers();
       enable = 0;
+      monitor = 0;
       age = 16'd4096;
       foreach (role[i]) role[i] = 0;
     endfunction
@@ -287,6 +291,7 @@
     bit busy;
     int access;
     int verdict;
+    int enforced;
     int reason;
     bit [9:0] tag;
     int resume;
@@ -1108,6 +1113,27 @@
       prune_versions(now);
     endfunction
 
+    // CTRL.monitor as the output register sees it at edge now: a write has landed
+    // once its transfer has ended, and cannot have landed before it began
+    function void monitor_at(longint now, output bit off, output bit on);
+      int first;
+      rag_version v;
+      first = version_base;
+      for (int n = version_base + 1; n <= latest_version(); n++) begin
+        v = version(n);
+        if (!v.cancelled && v.finish <= now) first = n;
+      end
+      while (first > version_base && version(first).cancelled) first--;
+      off = 0;
+      on = 0;
+      for (int n = first; n <= latest_version(); n++) begin
+        v = version(n);
+        if (v.cancelled || (n > first && v.start >= now)) continue;
+        if (v.settings.monitor) on = 1;
+        else off = 1;
+      end
+    endfunction
+
     function bit judge(rag_window w, longint now, longint cycle, bit [15:0] handle, bit [1:0] verdict,
                        bit [3:0] reason, bit [9:0] tag, bit [10:0] resume);
       candidate_t candidates[$];
@@ -1119,7 +1145,10 @@
       int entry;
       int access;
       int match;
+      int count;
       bit full;
+      bit monitor_off;
+      bit monitor_on;
       hold_state_t state;
       string expected;
       rag_version v;
@@ -1199,6 +1228,22 @@
         candidates.push_back(c);
       end
 
+      // in monitor mode a drop leaves as a pass with its reason, and still counts
+      foreach (candidates[i]) candidates[i].enforced = candidates[i].verdict;
+      monitor_at(now, monitor_off, monitor_on);
+      if (monitor_on) begin
+        count = candidates.size();
+        for (int i = 0; i < count; i++) begin
+          if (candidates[i].verdict == DROP) begin
+            c = candidates[i];
+            c.verdict = PASS;
+            candidates.push_back(c);
+          end
+        end
+        if (!monitor_off)
+          for (int i = count - 1; i >= 0; i--) if (candidates[i].verdict == DROP) candidates.delete(i);
+      end
+
       // match the verdict
       match = -1;
       foreach (candidates[i]) begin
@@ -1278,9 +1323,9 @@
         pend_state[chosen.entry] = chosen.outcome.state;
         pend_state[chosen.entry].origin = w.handle;
       end
-      if (chosen.outcome.first_fragment && (verdict == PASS || verdict == DROP))
-        frag_record(chosen.outcome.key, verdict, reason);
-      if (verdict == DROP) begin
+      if (chosen.outcome.first_fragment && (chosen.enforced == PASS || chosen.enforced == DROP))
+        frag_record(chosen.outcome.key, chosen.enforced, reason);
+      if (chosen.enforced == DROP) begin
         drop_t d;
         d.counter = counter_class(chosen.outcome, reason) * 64 + w.port;
         d.entered = w.cycle;
@@ -1400,6 +1445,7 @@
       if (a == A_CTRL) begin
         c = latest().copy();
         c.enable = data[0];
+        c.monitor = data[1];
         n = new_version(c, cycle, "CTRL");
       end else if (a == A_AGE) begin
         c = latest().copy();
@@ -1534,7 +1580,8 @@
         if (data !== ID_BASE + 16 * ID_REVISION + slots)
           fail($sformatf("ID read %08h, expected %08h", data, ID_BASE + 16 * ID_REVISION + slots));
       end else if (a == A_CTRL) begin
-        if (data !== {31'h0, c.enable}) fail($sformatf("CTRL read %08h, expected %08h", data, {31'h0, c.enable}));
+        if (data !== {30'h0, c.monitor, c.enable})
+          fail($sformatf("CTRL read %08h, expected %08h", data, {30'h0, c.monitor, c.enable}));
       end else if (a == A_CMD) begin
         if (data !== 0) fail($sformatf("CMD read %08h, expected 0", data));
       end else if (a == A_AGE) begin
