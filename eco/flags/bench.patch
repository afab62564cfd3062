--- a/tb/rag_packet_pkg.sv
+++ b/tb/rag_packet_pkg.sv
@@ -98,14 +98,15 @@
   endfunction
 
   // icmpv6 router advertisement header, 16 bytes
-  function automatic bytes_t ra_header(int code = 0, int current_hop_limit = 64);
+  function automatic bytes_t ra_header(int code = 0, int current_hop_limit = 64, bit [7:0] flags = 8'h00,
+                                       bit [15:0] lifetime = 1800);
     bytes_t b;
     b.push_back(134);
     b.push_back(code);
     put16(b, 16'h5a5a);
     b.push_back(current_hop_limit);
-    b.push_back(8'h00);
-    put16(b, 1800);
+    b.push_back(flags);
+    put16(b, lifetime);
     put32(b, 0);
     put32(b, 0);
     return b;
--- a/tb/rag_bench_pkg.sv
+++ b/tb/rag_bench_pkg.sv
@@ -610,10 +610,19 @@
       for (int word = (80 * entry) / 32; word <= (80 * entry + 63) / 32; word++)
         if (word != control && (value[32*word +: 32] != start[32*word +: 32] || model.latest().prefix_known[word / 2][row] != 2'b11))
           write_row_word(row, value, word);
-      value[80*entry + 64 +: 16] = {5'b0, kind[1:0], source_valid, prefix_valid, prefix_length[6:0]};
+      value[80*entry + 64 +: 16] = {1'b0, (entry == 0) ? value[78:75] : 4'b0, kind[1:0], source_valid, prefix_valid,
+                                    prefix_length[6:0]};
       write_row_word(row, value, control);
     endtask
 
+    // ra flag policy of a profile, written by read, modify and write of entry 0's control word
+    task set_policy(int row, bit [3:0] policy);
+      bit [31:0] data;
+      apb_read_word(prefix_address(1, row, 0), data);
+      data[14:11] = policy;
+      apb_write_word(prefix_address(1, row, 0), data);
+    endtask
+
     task set_roles(int port, bit router, bit server);
       bit [31:0] word;
       int register;
@@ -718,9 +727,9 @@
       monitor_on = 1;
       repeat (8) @(negedge vif.clk);
       apb_read_word(A_ID, data);
-      if (data[31:8] != ID_BASE[31:8] || data[7:0] < 2 || data[7:0] > 8)
+      if (data[31:8] != ID_BASE[31:8] || data[7:4] != ID_REVISION || data[3:0] < 2 || data[3:0] > 8)
         fail($sformatf("ID read %08h", data));
-      model.slots = data[7:0];
+      model.slots = data[3:0];
       apb_read_word(A_ID, data);
       apb_read_word(A_CTRL, data);
       apb_read_word(A_AGE, data);
@@ -741,10 +750,11 @@
       return b;
     endfunction
 
-    function rag_packet ra_packet(bit [127:0] source, bytes_t options, int hop = 255, int code = 0, int salt = 0);
+    function rag_packet ra_packet(bit [127:0] source, bytes_t options, int hop = 255, int code = 0, int salt = 0,
+                                  bit [7:0] flags = 8'h00, bit [15:0] lifetime = 1800);
       rag_packet p = new(salt);
       p.start_ipv6(source, ALL_NODES, hop);
-      p.add_upper(NH_ICMPV6, ra_header(code));
+      p.add_upper(NH_ICMPV6, ra_header(code, 64, flags, lifetime));
       p.add_bytes(options);
       p.finish_ipv6();
       return p;
@@ -805,9 +815,9 @@
       return p;
     endfunction
 
-    function bytes_t ra_bytes(bytes_t options, int code = 0);
+    function bytes_t ra_bytes(bytes_t options, int code = 0, bit [7:0] flags = 8'h00, bit [15:0] lifetime = 1800);
       bytes_t b;
-      b = ra_header(code);
+      b = ra_header(code, 64, flags, lifetime);
       append(b, options);
       return b;
     endfunction
@@ -854,7 +864,7 @@
     task finish_test();
       string seen;
       seen = "";
-      for (int r = 0; r < 14; r++) if (reason_count[r] > 0) seen = {seen, $sformatf(" %s=%0d", reason_name(r), reason_count[r])};
+      for (int r = 0; r < 16; r++) if (reason_count[r] > 0) seen = {seen, $sformatf(" %s=%0d", reason_name(r), reason_count[r])};
       $display("verdicts %0d, apb transfers %0d, latency %0d to %0d cycles", verdict_count, apb_count, latency_min, latency_max);
       $display("reasons:%s", seen);
       if (model.errors > 0) $display("model checks failed: %0d", model.errors);
--- a/tb/rag_guard_tests.sv
+++ b/tb/rag_guard_tests.sv
@@ -19,31 +19,67 @@
       if (random_state == 0) random_state = 1;
     endfunction
 
+    // +test= may list several tests, separated by commas, which run one after another in one run
     task run();
-      $display("test %s, clk period %0.3f ns, seed %0d", test_name, period_ns, seed_value);
-      case (test_name)
-        "workload": test_workload();
-        "ra_policy": test_ra_policy();
-        "dhcp": test_dhcp();
-        "chains": test_chains();
-        "options": test_options();
-        "fragments": test_fragments();
-        "pending": test_pending();
-        "tables": test_tables();
-        "counters": test_counters();
-        "core_reset": test_core_reset();
-        "apb_reset": test_apb_reset();
-        "random": test_random();
-        default: begin
-          fail($sformatf("unknown test %s", test_name));
-          finish_test();
-        end
-      endcase
-      flush();
-      check_all_counters();
+      string tests[$];
+      int start;
+      start = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == ",") begin
+          tests.push_back(test_name.substr(start, i - 1));
+          start = i + 1;
+        end
+      end
+      foreach (tests[t]) begin
+        test_name = tests[t];
+        if (t > 0) restart();
+        $display("test %s, clk period %0.3f ns, seed %0d", test_name, period_ns, seed_value);
+        case (test_name)
+          "workload": test_workload();
+          "ra_policy": test_ra_policy();
+          "dhcp": test_dhcp();
+          "chains": test_chains();
+          "options": test_options();
+          "fragments": test_fragments();
+          "pending": test_pending();
+          "tables": test_tables();
+          "counters": test_counters();
+          "core_reset": test_core_reset();
+          "apb_reset": test_apb_reset();
+          "random": test_random();
+          "raflags": test_raflags();
+          "raflags_tables": test_raflags_tables();
+          "raflags_workload": begin
+            mix_flags = 1;
+            test_workload();
+          end
+          "raflags_random": begin
+            mix_flags = 1;
+            test_random();
+          end
+          default: begin
+            fail($sformatf("unknown test %s", test_name));
+            finish_test();
+          end
+        endcase
+        flush();
+        check_all_counters();
+      end
       finish_test();
     endtask
 
+    // A later test of a run starts from a core reset, which its init releases. The reasons reached
+    // are counted again, so that each test checks its own.
+    task restart();
+      string seen;
+      seen = "";
+      for (int r = 0; r < 16; r++) if (reason_count[r] > 0) seen = {seen, $sformatf(" %s=%0d", reason_name(r), reason_count[r])};
+      $display("reasons:%s", seen);
+      for (int r = 0; r < 16; r++) reason_count[r] = 0;
+      set_rst_n(0, cycle + 1, period_ns * 0.3);
+      idle(10);
+    endtask
+
     task check_all_counters();
       int counters[$];
       idle(2 * LATENCY);
@@ -56,6 +92,26 @@
     int deferred_due[$];
     int mix_rogue_percent = 15;
 
+    // in the raflags runs the mix sends RAs of random flags to profile 1 and to a copy of it with its own policy
+    bit mix_flags = 0;
+    localparam int PROFILE_FLAGS = 6;
+
+    task load_flag_policies();
+      load_row_like_one(PROFILE_FLAGS);
+      set_policy(1, 4'b1010);
+      set_policy(PROFILE_FLAGS, 4'b0101);
+    endtask
+
+    function void mix_ra_header(output bit [7:0] flags, output bit [15:0] lifetime, output int profile);
+      flags = 8'h00;
+      lifetime = 1800;
+      profile = 1;
+      if (!mix_flags) return;
+      flags = chance(40) ? 8'h18 : random_next() & 32'hff;
+      lifetime = chance(20) ? 16'h0 : random_range(1, 65535);
+      profile = chance(50) ? 1 : PROFILE_FLAGS;
+    endfunction
+
     function bytes_t mix_ra_options(int prefixes, bit bad_prefix, int bad_at);
       bytes_t b;
       append(b, opt_source_link(48'h0211_2233_4401));
@@ -128,39 +184,47 @@
       rag_item item;
       rag_packet p;
       bit [63:0] key;
+      bit [7:0] flags;
+      bit [15:0] lifetime;
+      int profile;
       pick = random_range(0, 99);
       prefixes = random_range(0, 4);
       key = chance(50) ? IID_ROUTER1 : IID_ROUTER2;
+      mix_ra_header(flags, lifetime, profile);
       if (pick < 40) begin
         options = mix_ra_options(prefixes, 0, 0);
-        item = item_of(ra_packet(link_local(key), options, 255, 0, salt), random_range(1, 8), 1, "ra");
+        item = item_of(ra_packet(link_local(key), options, 255, 0, salt, flags, lifetime), random_range(1, 8), profile, "ra");
       end else if (pick < 40 + mix_rogue_percent) begin
         options = mix_ra_options(prefixes, 0, 0);
-        item = item_of(ra_packet(link_local(IID_ROGUE ^ salt), options, 255, 0, salt), random_range(1, 8), 1, "rogue ra");
+        item = item_of(ra_packet(link_local(IID_ROGUE ^ salt), options, 255, 0, salt, flags, lifetime), random_range(1, 8), profile,
+                       "rogue ra");
       end else if (pick < 60) begin
         options = mix_ra_options(prefixes, 0, 0);
-        item = item_of(ra_packet(link_local(key), options, 255, 0, salt), chance(50) ? PORT_SERVER : PORT_NONE, 1, "ra from host port");
+        item = item_of(ra_packet(link_local(key), options, 255, 0, salt, flags, lifetime), chance(50) ? PORT_SERVER : PORT_NONE,
+                       profile, "ra from host port");
       end else if (pick < 65) begin
         prefixes = random_range(1, 5);
         options = mix_ra_options(prefixes, 1, random_range(0, prefixes - 1));
-        item = item_of(ra_packet(link_local(key), options, 255, 0, salt), random_range(1, 8), 1, "ra bad prefix");
+        item = item_of(ra_packet(link_local(key), options, 255, 0, salt, flags, lifetime), random_range(1, 8), profile, "ra bad prefix");
       end else if (pick < 85) begin
         count = random_range(1, 14);
         options = mix_small_options(count, 25, chance(40) ? random_range(0, count - 1) : -1);
-        item = item_of(ra_packet(link_local(key), options, 255, 0, salt), random_range(1, 8), 1, "ra with small options");
+        item = item_of(ra_packet(link_local(key), options, 255, 0, salt, flags, lifetime), random_range(1, 8), profile,
+                       "ra with small options");
       end else if (pick < 88) begin
         options = mix_ra_options(prefixes, 0, 0);
-        item = item_of(ra_packet(link_local(key), options, 64, 0, salt), random_range(1, 8), 1, "ra hop limit");
+        item = item_of(ra_packet(link_local(key), options, 64, 0, salt, flags, lifetime), random_range(1, 8), profile, "ra hop limit");
       end else if (pick < 91) begin
         count = random_range(0, 9);
         options = mix_small_options(count, 20, -1);
         append(options, opt_raw(25, 0, 8));
-        item = item_of(ra_packet(link_local(key), options, 255, 0, salt), random_range(1, 8), 1, "ra broken option");
+        item = item_of(ra_packet(link_local(key), options, 255, 0, salt, flags, lifetime), random_range(1, 8), profile,
+                       "ra broken option");
       end else begin
         options = mix_small_options(random_range(1, 8), 30, -1);
         p = chain_packet(link_local(chance(80) ? key : IID_ROGUE), ALL_NODES, 255, '{NH_HOP_BY_HOP, NH_DEST_OPTIONS},
-                         '{8 * random_range(1, 3), random_range(1, 16) * 8}, NH_ICMPV6, ra_bytes(options), salt);
-        item = item_of(p, random_range(1, 8), 1, "chained ra");
+                         '{8 * random_range(1, 3), random_range(1, 16) * 8}, NH_ICMPV6, ra_bytes(options, 0, flags, lifetime), salt);
+        item = item_of(p, random_range(1, 8), profile, "chained ra");
       end
       item.follow = random_range(1, 24);
       return item;
@@ -285,6 +349,7 @@
       real mpps;
       bit [31:0] data;
       init();
+      if (mix_flags) load_flag_policies();
       total = 3000;
 
       // fill, then keep the queue ahead of the driver
@@ -320,6 +385,7 @@
       $display("FIGURE latency_min_cycles %0d", latency_min);
       $display("FIGURE latency_max_cycles %0d", latency_max);
       check_reasons('{R_OK, R_HOLD_CHAIN, R_HOLD_OPTIONS, R_ROLE, R_SOURCE, R_PREFIX, R_HOPLIMIT, R_MALFORMED});
+      if (mix_flags) check_reasons('{R_RAFLAGS});
     endtask
 
     // figures of the workload
@@ -2088,6 +2154,7 @@
       bit [31:0] data;
       int steps;
       init();
+      if (mix_flags) load_flag_policies();
       mix_rogue_percent = random_range(5, 30);
       traffic_on = 1;
       fork
@@ -2111,7 +2178,7 @@
         end
       join_none
       for (steps = 0; steps < 40; steps++) begin
-        case (random_range(0, 9))
+        case (random_range(0, mix_flags ? 11 : 9))
           0: set_roles(random_range(1, 16), chance(70), chance(50));
           1: set_entry(random_range(1, 3), random_range(0, 3), chance(50) ? PREFIX_DOC : PREFIX_ULA, random_range(16, 64),
                        chance(80), chance(70) ? IID_ROUTER1 : IID_ROUTER2, random_range(0, 2), chance(85));
@@ -2121,6 +2188,7 @@
             set_enable(1);
           end
           3: apb_read_word(A_STATUS, data);
+          10, 11: set_policy(chance(50) ? 1 : PROFILE_FLAGS, random_next() & 32'hf);
           default: apb_read_word(A_COUNTER + 4 * random_range(0, 255), data);
         endcase
         idle(random_range(10, 120));
@@ -2129,6 +2197,557 @@
       flush();
       load_standard_tables();
       load_standard_roles();
+      if (mix_flags) check_reasons('{R_RAFLAGS});
+    endtask
+
+    // ra flag policy: bit 3 forbids O, bit 2 forbids M, bits 1:0 give the maximum preference
+    localparam bit [7:0] FLAG_M = 8'h80;
+    localparam bit [7:0] FLAG_O = 8'h40;
+
+    function bit [7:0] preference(int prf);
+      return {3'b000, prf[1:0], 3'b000};
+    endfunction
+
+    task load_row_like_one(int row);
+      set_entry(row, 0, PREFIX_DOC, 32, 1, IID_ROUTER1, KIND_ROUTER, 1);
+      set_entry(row, 1, PREFIX_DOC_AA, 40, 1, IID_DHCP6, KIND_DHCP6, 1);
+      set_entry(row, 2, PREFIX_ULA, 32, 1, {32'h0, IP4_SERVER}, KIND_DHCP4, 1);
+      set_entry(row, 3, 64'h0, 0, 0, IID_ROUTER2, KIND_ROUTER, 1);
+    endtask
+
+    function rag_item flags_ra(bit [7:0] flags, bit [15:0] lifetime, int profile, string label, int verdict = -1,
+                               int reason = -1, int salt = 0, int port = PORT_ROUTER, bit [63:0] key = IID_ROUTER1);
+      return item_of(ra_packet(link_local(key), options_standard(1), 255, 0, salt, flags, lifetime), port, profile, label,
+                     verdict, reason);
+    endfunction
+
+    function int verdict_of(bit fails);
+      return fails ? DROP : PASS;
+    endfunction
+
+    function int reason_of(bit fails);
+      return fails ? R_RAFLAGS : R_OK;
+    endfunction
+
+    // An unknown option whose bytes 8k+5 read as M, O and high preference and whose bytes 8k+6 and 8k+7
+    // read as a router lifetime, so that a window starting on it fails any policy if it is judged.
+    function bytes_t opt_flag_bait(int units);
+      bytes_t b;
+      b.push_back(31);
+      b.push_back(units);
+      for (int i = 2; i < 8 * units; i++) b.push_back((i % 8 == 5) ? 8'hc8 : 8'hff);
+      return b;
+    endfunction
+
+    function void check_final(rag_item item, int verdict, int reason);
+      rag_item last;
+      last = item;
+      while (last.next != null) last = last.next;
+      if (!last.done || last.verdict != verdict || last.reason != reason)
+        fail($sformatf("%s: final verdict %s %s, expected %s %s", item.label, last.done ? verdict_name(last.verdict) : "none",
+                       last.done ? reason_name(last.reason) : "", verdict_name(verdict), reason_name(reason)));
+    endfunction
+
+    task read_policy(int row, bit [3:0] expected);
+      bit [31:0] data;
+      apb_read_word(prefix_address(1, row, 0), data);
+      if (data[14:11] != expected) fail($sformatf("policy of row %0d read %04b, expected %04b", row, data[14:11], expected));
+    endtask
+
+    // the check of the ra flags, its order and where it applies
+    task test_raflags();
+      bit maximum_fails[4][4] = '{'{0, 0, 0, 0}, '{1, 1, 1, 0}, '{0, 1, 0, 0}, '{0, 0, 0, 0}};
+      bit [15:0] lifetimes[4] = '{16'd1800, 16'h0001, 16'h0100, 16'hffff};
+      bit [7:0] variant_flags[5] = '{8'h80, 8'h40, 8'h08, 8'h38, 8'h08};
+      bit [15:0] variant_lifetimes[5] = '{16'd1800, 16'd1800, 16'h0100, 16'h0001, 16'h0000};
+      bit variant_fails[5] = '{1, 1, 1, 0, 0};
+      bit [31:0] data;
+      bit fails;
+      bit [7:0] flags;
+      int types[$];
+      int lengths[$];
+      int busy_before;
+      int raflags_before;
+      rag_item a;
+      rag_item b;
+      rag_item c;
+      rag_item items[$];
+      bit items_fail[$];
+      rag_packet p;
+      bytes_t options;
+      init();
+      load_row_like_one(PROFILE_FLAGS);
+
+      // revision 1, eight option slots
+      apb_read_word(A_ID, data);
+      if (data !== 32'h5241_4718) fail($sformatf("ID read %08h, expected 52414718", data));
+
+      // a failing ra whose options overrun takes no pending entry
+      set_policy(PROFILE_FLAGS, 4'b0101);
+      read_status_in_use(0);
+      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(3), 255, 0, 0, FLAG_M), PORT_ROUTER, PROFILE_FLAGS,
+                          "ra with M and options past the window"), DROP, R_RAFLAGS, 0);
+      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(10), 255, 0, 1, preference(0)), PORT_ROUTER,
+                          PROFILE_FLAGS, "ra of medium preference and options past the slots"), DROP, R_RAFLAGS, 0);
+      read_status_in_use(0);
+      a = item_of(ra_packet(link_local(IID_ROUTER1), options_standard(3), 255, 0, 2, preference(3)), PORT_ROUTER, PROFILE_FLAGS,
+                  "passing ra with options past the window");
+      expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
+      if (a.tag_out != {6'd0, 4'd1}) fail($sformatf("first hold took tag %0d/%0d, expected 0/1", a.tag_out[9:4], a.tag_out[3:0]));
+      continue_item(a, PASS, R_OK, -1, b);
+      read_status_in_use(0);
+
+      // every preference against every maximum, router lifetime not 0
+      for (int maximum = 0; maximum < 4; maximum++) begin
+        set_policy(PROFILE_FLAGS, maximum);
+        for (int prf = 0; prf < 4; prf++) begin
+          fails = maximum_fails[maximum][prf];
+          foreach (lifetimes[l])
+            send(flags_ra(preference(prf), lifetimes[l], PROFILE_FLAGS,
+                          $sformatf("preference %02b under maximum %0d, lifetime %0d", prf[1:0], maximum, lifetimes[l]),
+                          verdict_of(fails), reason_of(fails), 4 * prf + l));
+        end
+        flush();
+      end
+
+      // router lifetime 0: the preference is not judged, forbidden flags still are
+      set_policy(PROFILE_FLAGS, 4'b0001);
+      for (int prf = 0; prf < 4; prf++)
+        send(flags_ra(preference(prf), 0, PROFILE_FLAGS, $sformatf("preference %02b under maximum low, lifetime 0", prf[1:0]),
+                      PASS, R_OK, prf));
+      send(flags_ra(preference(0), 1800, PROFILE_FLAGS, "preference 00 under maximum low", DROP, R_RAFLAGS));
+      send(flags_ra(preference(1), 1800, PROFILE_FLAGS, "preference 01 under maximum low", DROP, R_RAFLAGS));
+      flush();
+      set_policy(PROFILE_FLAGS, 4'b0101);
+      send(flags_ra(FLAG_M, 0, PROFILE_FLAGS, "M forbidden, lifetime 0", DROP, R_RAFLAGS));
+      send(flags_ra(preference(1), 0, PROFILE_FLAGS, "high preference under M forbidden, lifetime 0", PASS, R_OK));
+      flush();
+      set_policy(PROFILE_FLAGS, 4'b1001);
+      send(flags_ra(FLAG_O | preference(3), 0, PROFILE_FLAGS, "O forbidden, lifetime 0", DROP, R_RAFLAGS));
+      send(flags_ra(FLAG_M | preference(1), 0, PROFILE_FLAGS, "M and high preference under O forbidden, lifetime 0", PASS, R_OK));
+      flush();
+
+      // M and O against every forbidding, maximum any; the byte's other bits take no part
+      for (int forbid = 0; forbid < 4; forbid++) begin
+        set_policy(PROFILE_FLAGS, {forbid[1:0], 2'b00});
+        for (int carried = 0; carried < 4; carried++) begin
+          flags = {carried[1], carried[0], 6'b0};
+          fails = (flags[7] && forbid[0]) || (flags[6] && forbid[1]);
+          send(flags_ra(flags, 1800, PROFILE_FLAGS, $sformatf("flags %02h, forbidden %02b", flags, forbid[1:0]),
+                        verdict_of(fails), reason_of(fails), carried));
+          send(flags_ra(flags | 8'h3f, 0, PROFILE_FLAGS, $sformatf("flags %02h, forbidden %02b", flags | 8'h3f, forbid[1:0]),
+                        verdict_of(fails), reason_of(fails), carried + 4));
+        end
+        flush();
+      end
+
+      // forbidden flags beside a maximum
+      set_policy(PROFILE_FLAGS, 4'b0110);
+      send(flags_ra(preference(1), 1800, PROFILE_FLAGS, "high preference under maximum medium and M forbidden", DROP, R_RAFLAGS));
+      send(flags_ra(FLAG_M | preference(3), 1800, PROFILE_FLAGS, "M of low preference under maximum medium", DROP, R_RAFLAGS));
+      send(flags_ra(FLAG_O | preference(3), 1800, PROFILE_FLAGS, "O of low preference under M forbidden", PASS, R_OK));
+      send(flags_ra(FLAG_O | preference(2), 1, PROFILE_FLAGS, "O of reserved preference under maximum medium", PASS, R_OK));
+      flush();
+      set_policy(PROFILE_FLAGS, 4'b1101);
+      send(flags_ra(8'h3f, 1800, PROFILE_FLAGS, "H, proxy and reserved bits with low preference", PASS, R_OK));
+      send(flags_ra(8'h27, 1800, PROFILE_FLAGS, "H, proxy and reserved bits with medium preference", DROP, R_RAFLAGS));
+      send(flags_ra(8'hf8, 1800, PROFILE_FLAGS, "every flag with low preference", DROP, R_RAFLAGS));
+      flush();
+
+      // policy 0 keeps the behaviour of release 1.0
+      for (int i = 0; i < 8; i++) begin
+        flags = (i < 4) ? (preference(i) | FLAG_M | FLAG_O) : preference(i);
+        send(flags_ra(flags, (i % 2) ? 16'h0 : 16'hffff, 1, $sformatf("flags %02h on a profile of policy 0", flags), PASS, R_OK, i));
+      end
+      send(flags_ra(8'hff, 1800, 1, "every bit of the flags byte on a profile of policy 0", PASS, R_OK));
+      flush();
+
+      // neighbours of other policies and flags at full rate
+      for (int i = 0; i < 64; i++) begin
+        int profile;
+        profile = (i % 2) ? 1 : PROFILE_FLAGS;
+        case ((i / 2) % 4)
+          0: flags = FLAG_M;
+          1: flags = FLAG_O | preference(3);
+          2: flags = preference(1);
+          default: flags = preference(3);
+        endcase
+        fails = (profile == PROFILE_FLAGS) && flags != preference(3);
+        send(flags_ra(flags, 1800, profile, $sformatf("flags %02h on profile %0d at full rate", flags, profile),
+                      verdict_of(fails), reason_of(fails), i));
+      end
+      for (int i = 0; i < 32; i++) begin
+        fails = i % 2 == 0;
+        send(flags_ra(fails ? FLAG_O : preference(3), 1800, PROFILE_FLAGS, "failing and passing flags at full rate",
+                      verdict_of(fails), reason_of(fails), i));
+      end
+      flush();
+
+      // checks ahead of RAFLAGS
+      set_policy(PROFILE_FLAGS, 4'b0101);
+      set_enable(0);
+      expect_item(flags_ra(FLAG_M, 1800, PROFILE_FLAGS, "ra with M while disabled"), DROP, R_DISABLED);
+      set_enable(1);
+      a = item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{96}, NH_ICMPV6,
+                               ra_bytes(options_standard(1), 0, FLAG_M)), PORT_ROUTER, PROFILE_FLAGS, "chained ra with M");
+      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
+      set_enable(0);
+      continue_item(a, DROP, R_DISABLED, -1, b);
+      set_enable(1);
+      expect_item(flags_ra(FLAG_M, 1800, PROFILE_FLAGS, "ra with M from a port without roles", -1, -1, 0, PORT_NONE), DROP, R_ROLE);
+      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1), 254, 0, 0, FLAG_M), PORT_ROUTER, PROFILE_FLAGS,
+                          "ra with M and hop limit 254"), DROP, R_HOPLIMIT);
+      expect_item(flags_ra(FLAG_M, 1800, PROFILE_FLAGS, "rogue ra with M", -1, -1, 0, PORT_ROUTER, IID_ROGUE), DROP, R_SOURCE);
+      expect_item(item_of(fragment6_packet(link_local(IID_ROUTER1), ALL_NODES, 0, 1, 32'h0000_7001, NH_ICMPV6,
+                                           ra_bytes(options_standard(1), 0, FLAG_M)), PORT_ROUTER, PROFILE_FLAGS,
+                          "ra with M in a first fragment"), DROP, R_FRAGMENT);
+      expect_item(later_fragment6(link_local(IID_ROUTER1), ALL_NODES, 32'h0000_7001, PORT_ROUTER, "later fragment of an ra with M"),
+                  DROP, R_FRAGMENT);
+      expect_item(item_of(fragment6_packet(link_local(IID_ROUTER1), ALL_NODES, 0, 0, 32'h0000_7002, NH_ICMPV6,
+                                           ra_bytes(options_standard(1), 0, FLAG_M)), PORT_ROUTER, PROFILE_FLAGS,
+                          "ra with M in an atomic fragment"), DROP, R_RAFLAGS);
+
+      // MALFORMED ahead of RAFLAGS, for what the window holds
+      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1), 255, 1, 0, FLAG_M), PORT_ROUTER, PROFILE_FLAGS,
+                          "ra with M and code 1"), DROP, R_MALFORMED);
+      p = ra_packet(link_local(IID_ROUTER1), options_standard(0), 255, 0, 0, FLAG_M);
+      p.finish_ipv6(12);
+      expect_item(item_of(p, PORT_ROUTER, PROFILE_FLAGS, "ra with M shorter than its header"), DROP, R_MALFORMED);
+      p = ra_packet(link_local(IID_ROUTER1), options_standard(0), 255, 0, 0, FLAG_M);
+      p.finish_ipv6(28);
+      expect_item(item_of(p, PORT_ROUTER, PROFILE_FLAGS, "ra with M and an option past the packet end"), DROP, R_MALFORMED);
+      options = opt_source_link(48'h1);
+      append(options, opt_raw(5, 0, 8));
+      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options, 255, 0, 0, FLAG_M), PORT_ROUTER, PROFILE_FLAGS,
+                          "ra with M and an option of length 0"), DROP, R_MALFORMED);
+      options = opt_source_link(48'h1);
+      append(options, opt_prefix(64, {PREFIX_DOC, 64'h0}, 3));
+      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options, 255, 0, 0, preference(1)), PORT_ROUTER, PROFILE_FLAGS,
+                          "ra of high preference and a prefix option of length 3"), DROP, R_MALFORMED);
+      options = opt_prefix(64, {64'h2001_0db9_0000_0000, 64'h0});
+      append(options, opt_prefix(129, {PREFIX_DOC, 64'h0}));
+      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options, 255, 0, 0, FLAG_M), PORT_ROUTER, PROFILE_FLAGS,
+                          "ra with M, a bad prefix and prefix length 129"), DROP, R_MALFORMED);
+      options = options_standard(1);
+      for (int i = 0; i < 3; i++) append(options, opt_prefix(64, {PREFIX_DOC | (i << 16), 64'h0}));
+      append(options, opt_raw(25, 0, 8));
+      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options, 255, 0, 0, FLAG_M), PORT_ROUTER, PROFILE_FLAGS,
+                          "ra with M and a broken option in the next window"), DROP, R_RAFLAGS, 0);
+
+      // RAFLAGS ahead of PREFIX
+      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1, 64'h2001_0db9_0000_0000), 255, 0, 0, FLAG_M),
+                          PORT_ROUTER, PROFILE_FLAGS, "ra with M and a prefix outside"), DROP, R_RAFLAGS);
+      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1, 64'h2001_0db9_0000_0000), 255, 0, 0, preference(1),
+                                    16'h0100), PORT_ROUTER, PROFILE_FLAGS, "ra of high preference and a prefix outside"), DROP, R_RAFLAGS);
+      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1, 64'h2001_0db9_0000_0000), 255, 0, 0, preference(3)),
+                          PORT_ROUTER, PROFILE_FLAGS, "passing flags and a prefix outside"), DROP, R_PREFIX);
+      options = options_standard(0);
+      append(options, opt_prefix(64, {64'h2002_0000_0000_0000, 64'h0}));
+      append(options, opt_prefix(64, {PREFIX_DOC, 64'h0}));
+      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options, 255, 0, 0, FLAG_M), PORT_ROUTER, PROFILE_FLAGS,
+                          "ra with M, a prefix outside and an overrun"), DROP, R_RAFLAGS, 0);
+
+      // lookups displaced by a table write come before RAFLAGS
+      busy_before = busy_count;
+      raflags_before = reason_count[R_RAFLAGS];
+      for (int i = 0; i < 140; i++) send(flags_ra(FLAG_M, 1800, PROFILE_FLAGS, "flood with M", -1, -1, i));
+      idle(10);
+      apb_write_word(prefix_address(0, 200, 0), 32'h1234_5678);
+      flush();
+      if (busy_count - busy_before != 1 || reason_count[R_RAFLAGS] - raflags_before != 139)
+        fail($sformatf("flood of 140 RAs with M and a table write gave %0d BUSY and %0d RAFLAGS, expected 1 and 139",
+                       busy_count - busy_before, reason_count[R_RAFLAGS] - raflags_before));
+
+      // an option continuation is not judged, whatever its window holds or the policy has become
+      set_policy(PROFILE_FLAGS, 4'b1101);
+      options = opt_source_link(48'h0211_2233_4401);
+      append(options, opt_mtu(1500));
+      append(options, opt_prefix(64, {PREFIX_DOC, 64'h0}));
+      for (int i = 0; i < 5; i++) append(options, opt_flag_bait(4));
+      a = item_of(ra_packet(link_local(IID_ROUTER1), options, 255, 0, 0, preference(3)), PORT_ROUTER, PROFILE_FLAGS,
+                  "passing ra held twice before windows of flag bait");
+      expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
+      continue_item(a, HOLD, R_HOLD_OPTIONS, 232, b);
+      continue_item(b, PASS, R_OK, -1, c);
+      set_policy(PROFILE_FLAGS, 4'b0000);
+      a = item_of(ra_packet(link_local(IID_ROUTER1), options, 255, 0, 1, FLAG_M | FLAG_O | preference(1)), PORT_ROUTER,
+                  PROFILE_FLAGS, "ra with M, O and high preference held under policy 0");
+      expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
+      set_policy(PROFILE_FLAGS, 4'b1101);
+      continue_item(a, HOLD, R_HOLD_OPTIONS, 232, b);
+      continue_item(b, PASS, R_OK, -1, c);
+      items.delete();
+      for (int i = 0; i < 16; i++) begin
+        a = item_of(ra_packet(link_local(IID_ROUTER1), options, 255, 0, i, preference(3), i + 1), PORT_ROUTER, PROFILE_FLAGS,
+                    "flag bait continued at full rate");
+        a.follow = 1 + i % 3;
+        send(a);
+        items.push_back(a);
+        send_idle(8);
+      end
+      flush();
+      foreach (items[i]) check_final(items[i], PASS, R_OK);
+
+      // the ra header in a first window at every eight-byte position
+      items.delete();
+      items_fail.delete();
+      for (int position = 0; position <= 10; position++) begin
+        foreach (variant_flags[v]) begin
+          if (position == 0) p = ra_packet(link_local(IID_ROUTER1), opt_mtu(1500), 255, 0, v, variant_flags[v], variant_lifetimes[v]);
+          else p = chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{8 * position}, NH_ICMPV6,
+                                ra_bytes(opt_mtu(1500), 0, variant_flags[v], variant_lifetimes[v]), v);
+          a = item_of(p, PORT_ROUTER, PROFILE_FLAGS, $sformatf("flags %02h lifetime %0d at l3 byte %0d", variant_flags[v],
+                                                               variant_lifetimes[v], 40 + 8 * position));
+          a.follow = 2;
+          send(a);
+          items.push_back(a);
+          items_fail.push_back(variant_fails[v]);
+        end
+      end
+      flush();
+      foreach (items[i]) check_final(items[i], verdict_of(items_fail[i]), reason_of(items_fail[i]));
+
+      // chain continuations reaching the ra at every eight-byte position
+      items.delete();
+      items_fail.delete();
+      for (int position = 0; position <= 15; position++) begin
+        types = '{NH_DEST_OPTIONS};
+        lengths = '{96};
+        if (position > 0) begin
+          types.push_back(NH_DEST_OPTIONS);
+          lengths.push_back(8 * position);
+        end
+        foreach (variant_flags[v]) begin
+          p = chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, types, lengths, NH_ICMPV6,
+                           ra_bytes(opt_mtu(1500), 0, variant_flags[v], variant_lifetimes[v]), 5 * position + v);
+          a = item_of(p, PORT_ROUTER, PROFILE_FLAGS, $sformatf("chained ra, flags %02h lifetime %0d at continuation byte %0d",
+                                                               variant_flags[v], variant_lifetimes[v], 8 * position),
+                      HOLD, R_HOLD_CHAIN, 136);
+          a.follow = 1 + v % 3;
+          if (variant_fails[v]) begin
+            a.expect_next_verdict = DROP;
+            a.expect_next_reason = R_RAFLAGS;
+          end
+          send(a);
+          items.push_back(a);
+          items_fail.push_back(variant_fails[v]);
+          send_idle(2);
+        end
+      end
+      flush();
+      foreach (items[i]) check_final(items[i], verdict_of(items_fail[i]), reason_of(items_fail[i]));
+
+      // a chain continuation takes the policy of the profile that it is presented with
+      p = chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{96}, NH_ICMPV6,
+                       ra_bytes(options_standard(1), 0, FLAG_M));
+      a = item_of(p, PORT_ROUTER, 1, "chained ra with M, first window on a profile of policy 0");
+      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
+      b = a.continuation();
+      b.profile = PROFILE_FLAGS;
+      b.label = "its continuation on the profile that forbids M";
+      expect_item(b, DROP, R_RAFLAGS);
+      a = item_of(p, PORT_ROUTER, PROFILE_FLAGS, "chained ra with M, first window on the profile that forbids M");
+      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
+      b = a.continuation();
+      b.profile = 1;
+      b.label = "its continuation on a profile of policy 0";
+      expect_item(b, PASS, R_OK);
+
+      // chain continuations with options past the window
+      p = chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{96}, NH_ICMPV6,
+                       ra_bytes(options_standard(4), 0, FLAG_O));
+      a = item_of(p, PORT_ROUTER, PROFILE_FLAGS, "chained ra with O and options past the window");
+      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
+      continue_item(a, DROP, R_RAFLAGS, 0, b);
+      read_status_in_use(0);
+      options = opt_source_link(48'h0211_2233_4401);
+      append(options, opt_mtu(1500));
+      append(options, opt_prefix(64, {PREFIX_DOC, 64'h0}));
+      for (int i = 0; i < 4; i++) append(options, opt_flag_bait(4));
+      p = chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{96}, NH_ICMPV6,
+                       ra_bytes(options, 0, preference(3)));
+      a = item_of(p, PORT_ROUTER, PROFILE_FLAGS, "passing chained ra with flag bait past the window");
+      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
+      continue_item(a, HOLD, R_HOLD_OPTIONS, 264, b);
+      set_policy(PROFILE_FLAGS, 4'b1111);
+      continue_item(b, PASS, R_OK, -1, c);
+      set_policy(PROFILE_FLAGS, 4'b1101);
+
+      // RAFLAGS comes before a hold that is not possible
+      p = chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_HOP_BY_HOP, NH_DEST_OPTIONS}, '{2000, 8}, NH_ICMPV6,
+                       ra_bytes(options_standard(4), 0, preference(3)));
+      a = item_of(p, PORT_ROUTER, PROFILE_FLAGS, "passing ra at 2040 with options past the window");
+      expect_item(a, HOLD, R_HOLD_CHAIN, 2040);
+      continue_item(a, DROP, R_PENDING, -1, b);
+      p = chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_HOP_BY_HOP, NH_DEST_OPTIONS}, '{2000, 8}, NH_ICMPV6,
+                       ra_bytes(options_standard(4), 0, FLAG_M));
+      a = item_of(p, PORT_ROUTER, PROFILE_FLAGS, "ra with M at 2040 with options past the window");
+      expect_item(a, HOLD, R_HOLD_CHAIN, 2040);
+      continue_item(a, DROP, R_RAFLAGS, -1, b);
+
+      // a chain continuation that finds a first fragment
+      expect_item(item_of(fragment_after_chain(link_local(IID_ROUTER1), ALL_NODES, 0, 0, 1, 32'h0000_7003, NH_ICMPV6,
+                                               ra_bytes(options_standard(1), 0, FLAG_M)), PORT_ROUTER, PROFILE_FLAGS,
+                          "ra with M in a first fragment behind a long header"), HOLD, R_HOLD_CHAIN, 136);
+      a = item_of(fragment_after_chain(link_local(IID_ROUTER1), ALL_NODES, 0, 0, 1, 32'h0000_7004, NH_ICMPV6,
+                                       ra_bytes(options_standard(1), 0, FLAG_M)), PORT_ROUTER, PROFILE_FLAGS,
+                  "ra with M in a first fragment behind a long header, continued");
+      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
+      continue_item(a, DROP, R_FRAGMENT, -1, b);
+      expect_item(later_fragment6(link_local(IID_ROUTER1), ALL_NODES, 32'h0000_7004, PORT_ROUTER,
+                                  "later fragment of a chained ra with M"), DROP, R_FRAGMENT);
+
+      // class 0 counts RAFLAGS drops, chain continuations included
+      flush();
+      idle(40);
+      apb_write_word(A_CMD, 32'h2);
+      idle(10);
+      for (int i = 0; i < 9; i++) begin
+        send(flags_ra(FLAG_M, 1800, PROFILE_FLAGS, "RAFLAGS drop on port 3", DROP, R_RAFLAGS, i, 3));
+        send(flags_ra(preference(3), 1800, PROFILE_FLAGS, "pass on port 3", PASS, R_OK, i, 3));
+      end
+      a = item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{96}, NH_ICMPV6,
+                               ra_bytes(options_standard(1), 0, FLAG_O)), 3, PROFILE_FLAGS, "chained RAFLAGS drop on port 3",
+                  HOLD, R_HOLD_CHAIN, 136);
+      a.follow = 1;
+      a.expect_next_verdict = DROP;
+      a.expect_next_reason = R_RAFLAGS;
+      send(a);
+      flush();
+      idle(40);
+      apb_read_word(A_COUNTER + 4 * 3, data);
+      if (data != 10) fail($sformatf("counter of class 0 port 3 read %0d after 10 RAFLAGS drops", data));
+      read_counters_exact('{3, 64 + 3, 128 + 3, 192 + 3});
+      check_reasons('{R_OK, R_RAFLAGS, R_HOLD_CHAIN, R_HOLD_OPTIONS, R_DISABLED, R_ROLE, R_HOPLIMIT, R_SOURCE, R_FRAGMENT,
+                      R_MALFORMED, R_PREFIX, R_PENDING, R_BUSY});
+    endtask
+
+    // the replacement of the router in source way 0, with entry 0's control word read, modified and written
+    task replace_router(int row, bit [63:0] key);
+      bit [31:0] control;
+      apb_read_word(prefix_address(1, row, 0), control);
+      control[8:7] = 2'b00;
+      apb_write_word(prefix_address(1, row, 0), control);
+      apb_write_word(source_address(0, row, 0), key[31:0]);
+      apb_write_word(source_address(0, row, 1), key[63:32]);
+      apb_read_word(prefix_address(1, row, 0), control);
+      control[8:7] = 2'b11;
+      apb_write_word(prefix_address(1, row, 0), control);
+    endtask
+
+    // the policy in the prefix table
+    task test_raflags_tables();
+      bit [31:0] data;
+      bit seen_drop;
+      int passes;
+      int drops;
+      int n;
+      rag_item a;
+      rag_item items[$];
+      init();
+      load_row_like_one(PROFILE_FLAGS);
+
+      // each policy written and read back beside entry 0's other fields
+      for (int policy = 0; policy < 16; policy++) begin
+        set_policy(PROFILE_FLAGS, policy);
+        apb_read_word(prefix_address(1, PROFILE_FLAGS, 0), data);
+        if (data !== {16'h0, 1'b0, policy[3:0], 11'h1a0})
+          fail($sformatf("entry 0 control word read %08h after policy %04b", data, policy[3:0]));
+      end
+      read_policy(1, 4'b0000);
+
+      // writes of other words of the row leave the policy
+      set_policy(PROFILE_FLAGS, 4'b0100);
+      set_entry(PROFILE_FLAGS, 1, PREFIX_DOC_AA, 40, 1, IID_DHCP6, KIND_DHCP6, 1);
+      set_entry(PROFILE_FLAGS, 3, 64'h2001_0db8_00bb_0000, 48, 1, IID_ROUTER2, KIND_ROUTER, 1);
+      apb_read_word(prefix_address(1, PROFILE_FLAGS, 1), data);
+      apb_write_word(prefix_address(1, PROFILE_FLAGS, 1), data);
+      apb_write_word(prefix_address(0, PROFILE_FLAGS, 1), PREFIX_DOC[63:32]);
+      read_policy(PROFILE_FLAGS, 4'b0100);
+      expect_item(flags_ra(FLAG_M, 1800, PROFILE_FLAGS, "ra with M after writes of other words"), DROP, R_RAFLAGS);
+      expect_item(flags_ra(FLAG_M, 1800, PROFILE_FLAGS, "second router's ra with M", -1, -1, 0, PORT_ROUTER2, IID_ROUTER2),
+                  DROP, R_RAFLAGS);
+
+      // source way 0 replaced under traffic by read, modify and write: the policy stays
+      traffic_on = 1;
+      fork
+        begin
+          n = 0;
+          while (traffic_on) begin
+            if (fifo.size() < 4) begin
+              case (n % 4)
+                0: send(flags_ra(FLAG_M, 1800, PROFILE_FLAGS, "ra with M from the old router", -1, -1, n));
+                1: send(flags_ra(FLAG_M, 1800, PROFILE_FLAGS, "ra with M from the new router", -1, -1, n, PORT_ROUTER, IID_ROUTER3));
+                2: send(flags_ra(preference(1), 1800, PROFILE_FLAGS, "ra from the new router", -1, -1, n, PORT_ROUTER, IID_ROUTER3));
+                default: send(filler_item(n));
+              endcase
+              n++;
+            end
+            @(negedge vif.clk);
+          end
+        end
+      join_none
+      idle(60);
+      replace_router(PROFILE_FLAGS, IID_ROUTER3);
+      idle(60);
+      traffic_on = 0;
+      flush();
+      read_policy(PROFILE_FLAGS, 4'b0100);
+      expect_item(flags_ra(FLAG_M, 1800, PROFILE_FLAGS, "new router's ra with M", -1, -1, 0, PORT_ROUTER, IID_ROUTER3), DROP, R_RAFLAGS);
+      expect_item(flags_ra(preference(1), 1800, PROFILE_FLAGS, "new router's ra", -1, -1, 0, PORT_ROUTER, IID_ROUTER3), PASS, R_OK);
+      expect_item(flags_ra(preference(1), 1800, PROFILE_FLAGS, "old router's ra"), DROP, R_SOURCE);
+
+      // a write of the word without the read writes the policy too
+      apb_write_word(prefix_address(1, PROFILE_FLAGS, 0), 32'h0000_01a0);
+      expect_item(flags_ra(FLAG_M, 1800, PROFILE_FLAGS, "ra with M after a plain write", -1, -1, 0, PORT_ROUTER, IID_ROUTER3), PASS, R_OK);
+
+      // the policy changed during a flood: pass before the write, RAFLAGS after it
+      items.delete();
+      for (int i = 0; i < 400; i++) begin
+        a = flags_ra(FLAG_M, 1800, PROFILE_FLAGS, "ra with M while the policy changes", -1, -1, i, PORT_ROUTER, IID_ROUTER3);
+        send(a);
+        items.push_back(a);
+      end
+      idle(60);
+      set_policy(PROFILE_FLAGS, 4'b0100);
+      flush();
+      seen_drop = 0;
+      passes = 0;
+      drops = 0;
+      foreach (items[i]) begin
+        if (items[i].reason == R_BUSY) continue;
+        if (items[i].reason == R_RAFLAGS) begin
+          seen_drop = 1;
+          drops++;
+        end else if (items[i].reason == R_OK) begin
+          passes++;
+          if (seen_drop) fail($sformatf("%s: window %0d passed after an earlier one was dropped", items[i].label, i));
+        end else fail($sformatf("%s: reason %s", items[i].label, reason_name(items[i].reason)));
+      end
+      if (passes == 0 || drops == 0) fail($sformatf("policy change during a flood gave %0d passes and %0d drops", passes, drops));
+
+      // a table clear sets the policy to 0
+      set_policy(PROFILE_FLAGS, 4'b1111);
+      clear_tables();
+      read_policy(PROFILE_FLAGS, 4'b0000);
+      load_standard_tables();
+      load_row_like_one(PROFILE_FLAGS);
+      read_policy(PROFILE_FLAGS, 4'b0000);
+      expect_item(flags_ra(8'hc8, 1800, PROFILE_FLAGS, "ra with M, O and high preference after a table clear"), PASS, R_OK);
+
+      // a core reset keeps it
+      set_policy(PROFILE_FLAGS, 4'b0100);
+      flush();
+      set_rst_n(0, cycle + 1, period_ns * 0.3);
+      idle(30);
+      set_rst_n(1, cycle + 1, period_ns * 0.2);
+      idle(40);
+      load_standard_roles();
+      set_enable(1);
+      read_policy(PROFILE_FLAGS, 4'b0100);
+      expect_item(flags_ra(FLAG_M, 1800, PROFILE_FLAGS, "ra with M after a core reset"), DROP, R_RAFLAGS);
+      expect_item(flags_ra(preference(1), 1800, PROFILE_FLAGS, "ra of high preference after a core reset"), PASS, R_OK);
+      check_reasons('{R_OK, R_RAFLAGS, R_SOURCE, R_BUSY});
     endtask
 
   endclass
