--- a/tb/rag_bench_pkg.sv
+++ b/tb/rag_bench_pkg.sv
@@ -50,6 +50,7 @@
     int latency_min = 1 << 30;
     int latency_max = -1;
     longint verdict_count = 0;
+    longint drop_count = 0;
     int reason_count[16];
     int busy_count = 0;
     int table_accesses = 0;
@@ -162,6 +163,7 @@
       if (vif.vd_valid) begin
         verdict_edges[cycle] = 1;
         verdict_count++;
+        if (vif.vd_verdict == DROP) drop_count++;
         if (vif.vd_reason < 16) reason_count[vif.vd_reason]++;
         if (vif.vd_reason == R_BUSY) busy_count++;
         if (sampled_by_handle.exists(vif.vd_handle)) begin
@@ -633,8 +635,9 @@
       apb_write_word(A_ROLE0 + 4 * register, word);
     endtask
 
+    // keeps CTRL.monitor, so that the write changes one bit
     task set_enable(bit enable);
-      apb_write_word(A_CTRL, {31'h0, enable});
+      apb_write_word(A_CTRL, {30'h0, model.latest().monitor, enable});
     endtask
 
     task clear_tables();
--- a/tb/rag_guard_tests.sv
+++ b/tb/rag_guard_tests.sv
@@ -57,6 +57,19 @@
             mix_flags = 1;
             test_random();
           end
+          "monitor_verdicts": test_monitor_verdicts();
+          "monitor_records": test_monitor_records();
+          "monitor_ctrl": test_monitor_ctrl();
+          "monitor_core_reset": test_monitor_core_reset();
+          "monitor_apb_reset": test_monitor_apb_reset();
+          "monitor_workload": begin
+            mix_monitor = 1;
+            test_workload();
+          end
+          "monitor_random": begin
+            mix_monitor = 1;
+            test_random();
+          end
           default: begin
             fail($sformatf("unknown test %s", test_name));
             finish_test();
@@ -346,10 +359,13 @@
       longint last_sample;
       longint count;
       longint span_verdicts_start;
+      longint drops_before;
       real mpps;
       bit [31:0] data;
       init();
       if (mix_flags) load_flag_policies();
+      if (mix_monitor) set_ctrl(1, 1);
+      drops_before = drop_count;
       total = 3000;
 
       // fill, then keep the queue ahead of the driver
@@ -386,6 +402,8 @@
       $display("FIGURE latency_max_cycles %0d", latency_max);
       check_reasons('{R_OK, R_HOLD_CHAIN, R_HOLD_OPTIONS, R_ROLE, R_SOURCE, R_PREFIX, R_HOPLIMIT, R_MALFORMED});
       if (mix_flags) check_reasons('{R_RAFLAGS});
+      if (mix_monitor && drop_count != drops_before)
+        fail($sformatf("%0d drop verdicts in the workload under monitor", drop_count - drops_before));
     endtask
 
     // figures of the workload
@@ -2064,8 +2082,8 @@
       apb_read_word(A_ROLE0 + 8, data);
       apb_read_word(A_ROLE0 + 12, data);
 
-      // registers and reserved bits
-      apb_write_word(A_CTRL, 32'hffff_ffff);
+      // registers and reserved bits, with CTRL bit 1 (monitor) left at 0
+      apb_write_word(A_CTRL, 32'hffff_fffd);
       apb_read_word(A_CTRL, data);
       apb_write_word(A_AGE, 32'h0001_2345);
       apb_read_word(A_AGE, data);
@@ -2476,6 +2494,7 @@
       int steps;
       init();
       if (mix_flags) load_flag_policies();
+      if (mix_monitor) set_ctrl(1, 1);
       mix_rogue_percent = random_range(5, 30);
       traffic_on = 1;
       fork
@@ -2499,7 +2518,7 @@
         end
       join_none
       for (steps = 0; steps < 40; steps++) begin
-        case (random_range(0, mix_flags ? 11 : 9))
+        case (random_range(0, mix_monitor ? 13 : (mix_flags ? 11 : 9)))
           0: set_roles(random_range(1, 16), chance(70), chance(50));
           1: set_entry(random_range(1, 3), random_range(0, 3), chance(50) ? PREFIX_DOC : PREFIX_ULA, random_range(16, 64),
                        chance(80), chance(70) ? IID_ROUTER1 : IID_ROUTER2, random_range(0, 2), chance(85));
@@ -2509,7 +2528,11 @@
             set_enable(1);
           end
           3: apb_read_word(A_STATUS, data);
-          10, 11: set_policy(chance(50) ? 1 : PROFILE_FLAGS, random_next() & 32'hf);
+          10, 11: begin
+            if (mix_flags) set_policy(chance(50) ? 1 : PROFILE_FLAGS, random_next() & 32'hf);
+            else apb_read_word(A_STATUS, data);
+          end
+          12, 13: set_ctrl(!model.latest().monitor, model.latest().enable);
           default: apb_read_word(A_COUNTER + 4 * random_range(0, 255), data);
         endcase
         idle(random_range(10, 120));
@@ -2599,9 +2622,9 @@
       init();
       load_row_like_one(PROFILE_FLAGS);
 
-      // revision 1, eight option slots
+      // revision 2, eight option slots
       apb_read_word(A_ID, data);
-      if (data !== 32'h5241_4718) fail($sformatf("ID read %08h, expected 52414718", data));
+      if (data !== 32'h5241_4728) fail($sformatf("ID read %08h, expected 52414728", data));
 
       // a failing ra whose options overrun takes no pending entry
       set_policy(PROFILE_FLAGS, 4'b0101);
@@ -3071,6 +3094,599 @@
       check_reasons('{R_OK, R_RAFLAGS, R_SOURCE, R_BUSY});
     endtask
 
+    // monitor mode: CTRL bit 1 turns a drop into a pass with its reason
+    bit mix_monitor = 0;
+
+    task set_ctrl(bit monitor, bit enable);
+      apb_write_word(A_CTRL, {30'h0, monitor, enable});
+    endtask
+
+    task expect_ctrl(bit [31:0] expected);
+      bit [31:0] data;
+      apb_read_word(A_CTRL, data);
+      if (data !== expected) fail($sformatf("CTRL read %08h, expected %08h", data, expected));
+    endtask
+
+    task read_counter_value(int counter, int expected);
+      bit [31:0] data;
+      apb_read_word(A_COUNTER + 4 * counter, data);
+      if (data != expected)
+        fail($sformatf("counter %0d (class %0d port %0d) read %0d, expected %0d", counter, counter / 64, counter % 64,
+                       data, expected));
+    endtask
+
+    function void check_entry(rag_item item, bit [9:0] expected);
+      if (item.tag_out != expected)
+        fail($sformatf("%s: tag %0d/%0d, expected %0d/%0d", item.label, item.tag_out[9:4], item.tag_out[3:0],
+                       expected[9:4], expected[3:0]));
+    endfunction
+
+    function rag_item bad_third_prefix_ra(string label, int salt = 0);
+      bytes_t options;
+      options = options_standard(2);
+      append(options, opt_prefix(64, {64'h2001_0db9_0000_0000, 64'h0}));
+      return item_of(ra_packet(link_local(IID_ROUTER1), options, 255, 0, salt), PORT_ROUTER, 1, label);
+    endfunction
+
+    // every drop reason under monitor, and holds with their tags and resume offsets
+    task test_monitor_verdicts();
+      rag_item a;
+      rag_item b;
+      rag_item c;
+      rag_item flood[$];
+      bytes_t options;
+      longint drops_before;
+      int busy_seen;
+      init(0);
+      set_ctrl(1, 0);
+      expect_ctrl(32'h2);
+      drops_before = drop_count;
+
+      // guarded packets while disabled
+      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1)), PORT_ROUTER, 1, "ra while disabled"),
+                  PASS, R_DISABLED);
+      expect_item(item_of(udp6_packet(link_local(IID_DHCP6), DHCP6_CLIENT, 547, 546), PORT_SERVER, 1, "dhcp6 while disabled"),
+                  PASS, R_DISABLED);
+      expect_item(item_of(udp4_packet(IP4_SERVER, IP4_BROADCAST, 67, 68), PORT_SERVER, 1, "dhcp4 while disabled"), PASS, R_DISABLED);
+      expect_item(item_of(tcp6_packet(1), PORT_NONE, 1, "tcp while disabled"), PASS, R_OK);
+      a = item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{96}, NH_ICMPV6,
+                               ra_bytes(options_standard(1))), PORT_ROUTER, 1, "chained ra while disabled");
+      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
+      check_entry(a, {6'd0, 4'd1});
+      continue_item(a, PASS, R_DISABLED, -1, b);
+
+      // each check of the enforcing guard
+      set_ctrl(1, 1);
+      expect_ctrl(32'h3);
+      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1)), PORT_NONE, 1, "ra from port without roles"),
+                  PASS, R_ROLE);
+      expect_item(item_of(udp6_packet(link_local(IID_DHCP6), DHCP6_CLIENT, 547, 546), PORT_ROUTER, 1, "dhcp6 from router port"),
+                  PASS, R_ROLE);
+      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1), 254), PORT_ROUTER, 1, "hop limit 254"),
+                  PASS, R_HOPLIMIT);
+      expect_item(item_of(ra_packet(link_local(IID_ROGUE), options_standard(1)), PORT_ROUTER, 1, "ra rogue"), PASS, R_SOURCE);
+      expect_item(item_of(udp6_packet(link_local(IID_ROGUE), DHCP6_CLIENT, 547, 546), PORT_SERVER, 1, "dhcp6 rogue"), PASS, R_SOURCE);
+      expect_item(item_of(udp4_packet(IP4_ROGUE, IP4_BROADCAST, 67, 68), PORT_SERVER, 1, "dhcp4 rogue"), PASS, R_SOURCE);
+      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1), 255, 1), PORT_ROUTER, 1, "ra code 1"),
+                  PASS, R_MALFORMED);
+      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1, 64'h2001_0db9_0000_0000)), PORT_ROUTER, 1,
+                          "prefix outside"), PASS, R_PREFIX);
+      send(item_of(fragment6_packet(link_local(IID_ROUTER1), ALL_NODES, 0, 1, 32'h0000_6001, NH_ICMPV6, ra_bytes(options_standard(1))),
+                   PORT_ROUTER, 1, "ra in first fragment", PASS, R_FRAGMENT));
+      b = later_fragment6(link_local(IID_ROUTER1), ALL_NODES, 32'h0000_6001, PORT_ROUTER, "later fragment of that ra");
+      b.expect_verdict = PASS;
+      b.expect_reason = R_FRAGMENT;
+      send(b);
+      flush();
+      expect_item(item_of(chain_packet({64'h2001_0db8_0000_0000, 64'h5}, {64'h2001_0db8_0000_0000, 64'h6}, 64, '{NH_AUTH}, '{12},
+                                       NH_TCP, tcp_header(1, 2)), PORT_NONE, 1, "authentication header of 12 bytes"), PASS, R_CHAIN);
+      expect_item(item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{0, 60, 43, 60, 135, 139, 140}, '{8, 8, 8, 8, 8, 8, 8},
+                                       NH_ICMPV6, ra_bytes(options_standard(0))), PORT_ROUTER, 1, "seven extension headers"),
+                  PASS, R_CHAIN);
+      c = item_of(ra_packet(link_local(IID_ROUTER1), options_standard(3)), PORT_ROUTER, 1, "continuation of a free entry");
+      c.cont = 1;
+      c.base = 104;
+      c.tag = {6'd63, 4'd5};
+      expect_item(c, PASS, R_TAG);
+      expect_item(item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_HOP_BY_HOP}, '{2048}, NH_ICMPV6,
+                                       ra_bytes(options_standard(1))), PORT_ROUTER, 1, "resume at 2088"), PASS, R_PENDING);
+      set_policy(1, 4'b0100);
+      expect_item(flags_ra(FLAG_M, 1800, 1, "ra with M forbidden"), PASS, R_RAFLAGS);
+      set_policy(1, 4'b0000);
+
+      // holds and continuations, each continued before the next hold, so that every first hold takes entry 0
+      a = item_of(ra_packet(link_local(IID_ROUTER1), options_standard(3)), PORT_ROUTER, 1, "ra with three prefixes");
+      expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
+      check_entry(a, {6'd0, 4'd2});
+      continue_item(a, PASS, R_OK, -1, b);
+      a = bad_third_prefix_ra("ra with a prefix outside in its continuation");
+      expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
+      check_entry(a, {6'd0, 4'd3});
+      continue_item(a, PASS, R_PREFIX, -1, b);
+      a = item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{96}, NH_ICMPV6,
+                               ra_bytes(options_standard(1))), PORT_ROUTER, 1, "ra behind 96-byte header");
+      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
+      check_entry(a, {6'd0, 4'd4});
+      continue_item(a, PASS, R_OK, -1, b);
+      a = item_of(chain_packet(link_local(IID_ROGUE), ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{96}, NH_ICMPV6,
+                               ra_bytes(options_standard(1))), PORT_ROUTER, 1, "rogue ra behind 96-byte header");
+      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
+      check_entry(a, {6'd0, 4'd5});
+      continue_item(a, PASS, R_SOURCE, -1, b);
+      options.delete();
+      for (int i = 0; i < 10; i++) append(options, opt_prefix(64, {PREFIX_DOC | (i << 16), 64'h0}));
+      a = item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 1, "ra held twice");
+      expect_item(a, HOLD, R_HOLD_OPTIONS, 120);
+      check_entry(a, {6'd0, 4'd6});
+      continue_item(a, HOLD, R_HOLD_OPTIONS, 248, b);
+      continue_item(b, PASS, R_OK, -1, c);
+      a = item_of(chain_packet({64'h2001_0db8_0000_0000, 64'h77}, {64'h2001_0db8_0000_0000, 64'h78}, 64,
+                               '{NH_DEST_OPTIONS, NH_DEST_OPTIONS, NH_DEST_OPTIONS}, '{120, 120, 120}, NH_TCP, tcp_header(5, 6)),
+                  PORT_NONE, 1, "chain open after its continuation");
+      expect_item(a, HOLD, R_HOLD_CHAIN, 160);
+      continue_item(a, PASS, R_CHAIN, -1, b);
+
+      // a table write during a flood of lookups displaces one
+      for (int i = 0; i < 140; i++) begin
+        a = item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1), 255, 0, i), PORT_ROUTER, 1, "flood");
+        send(a);
+        flood.push_back(a);
+      end
+      idle(10);
+      apb_write_word(prefix_address(0, 200, 0), 32'h1234_5678);
+      flush();
+      busy_seen = 0;
+      foreach (flood[i]) begin
+        if (flood[i].reason != R_BUSY) continue;
+        busy_seen++;
+        if (flood[i].verdict != PASS) fail($sformatf("BUSY verdict under monitor was %s", verdict_name(flood[i].verdict)));
+      end
+      if (busy_seen != 1) fail($sformatf("table write during a flood gave %0d BUSY verdicts, expected 1", busy_seen));
+
+      if (drop_count != drops_before) fail($sformatf("%0d drop verdicts under monitor", drop_count - drops_before));
+      check_reasons('{R_OK, R_HOLD_CHAIN, R_HOLD_OPTIONS, R_DISABLED, R_ROLE, R_HOPLIMIT, R_SOURCE, R_MALFORMED,
+                      R_PREFIX, R_FRAGMENT, R_CHAIN, R_TAG, R_PENDING, R_BUSY, R_RAFLAGS});
+    endtask
+
+    // counters, fragment records and pending entries as with monitor 0
+    task test_monitor_records();
+      bit [31:0] identification;
+      bit [127:0] source;
+      rag_item a;
+      rag_item b;
+      rag_item c;
+      rag_packet p;
+      int nonfirst_drops;
+      init();
+      set_ctrl(1, 1);
+      apb_write_word(A_CMD, 32'h2);
+      idle(10);
+      source = link_local(IID_ROGUE);
+
+      // drops of every class on one port
+      for (int i = 0; i < 5; i++)
+        send(item_of(ra_packet(link_local(IID_ROGUE), options_standard(1), 255, 0, i), 33, 1, "class 0 under monitor", PASS, R_ROLE));
+      for (int i = 0; i < 6; i++)
+        send(item_of(udp4_packet(IP4_ROGUE, IP4_BROADCAST, 67, 68, 5, i), 33, 1, "class 1 under monitor", PASS, R_ROLE));
+      for (int i = 0; i < 7; i++) begin
+        c = item_of(tcp6_packet(i), 33, 1, "class 2 under monitor", PASS, R_TAG);
+        c.cont = 1;
+        c.tag = {6'd50, 4'd3};
+        send(c);
+      end
+      flush();
+      set_enable(0);
+      expect_ctrl(32'h2);
+      for (int i = 0; i < 8; i++)
+        send(item_of(udp4_packet(IP4_ROGUE, IP4_BROADCAST, 67, 68, 5, i), 33, 1, "class 3 under monitor", PASS, R_DISABLED));
+      flush();
+      set_enable(1);
+      idle(40);
+      read_counter_value(33, 5);
+      read_counter_value(64 + 33, 6);
+      read_counter_value(128 + 33, 7);
+      read_counter_value(192 + 33, 8);
+      apb_write_word(A_CMD, 32'h2);
+      idle(10);
+      nonfirst_drops = 0;
+
+      // A first fragment dropped under monitor records a drop, 1 to 8 windows ahead of its later fragment.
+      // The top byte of the identification picks the set, so that no record replaces another.
+      for (int distance = 1; distance <= 8; distance++) begin
+        identification = {8'h40 + distance[7:0], 24'h21_0001};
+        send(item_of(fragment6_packet(source, DHCP6_CLIENT, 0, 1, identification, NH_UDP, dhcp6_bytes()), PORT_SERVER, 1,
+                     $sformatf("rogue dhcp6 first fragment under monitor, distance %0d", distance), PASS, R_SOURCE));
+        for (int i = 1; i < distance; i++) send(filler_item(i));
+        b = later_fragment6(source, DHCP6_CLIENT, identification, PORT_SERVER, $sformatf("later fragment %0d behind under monitor", distance));
+        b.expect_verdict = PASS;
+        b.expect_reason = R_SOURCE;
+        send(b);
+        nonfirst_drops++;
+      end
+      flush();
+
+      // once monitor is 0 those records drop
+      set_ctrl(0, 1);
+      for (int distance = 1; distance <= 8; distance++) begin
+        expect_item(later_fragment6(source, DHCP6_CLIENT, {8'h40 + distance[7:0], 24'h21_0001}, PORT_SERVER,
+                                    $sformatf("later fragment of distance %0d after monitor", distance), 300), DROP, R_SOURCE);
+        nonfirst_drops++;
+      end
+
+      // a record made while enforcing, read under monitor
+      identification = 32'h2200_0001;
+      expect_item(item_of(fragment6_packet(source, DHCP6_CLIENT, 0, 1, identification, NH_UDP, dhcp6_bytes()), PORT_NONE, 1,
+                          "first fragment dropped while enforcing"), DROP, R_ROLE);
+      set_ctrl(1, 1);
+      expect_item(later_fragment6(source, DHCP6_CLIENT, identification, PORT_SERVER, "its later fragment under monitor"), PASS, R_ROLE);
+      nonfirst_drops++;
+
+      // a pass record passes in both modes
+      identification = 32'h2200_0002;
+      expect_item(item_of(fragment6_packet({64'h2001_0db8_0000_0000, 64'h1}, DHCP6_CLIENT, 0, 1, identification, NH_UDP,
+                                           udp_header(1000, 2000, 1400)), PORT_NONE, 1, "first fragment of udp under monitor"), PASS, R_OK);
+      expect_item(later_fragment6({64'h2001_0db8_0000_0000, 64'h1}, DHCP6_CLIENT, identification, PORT_SERVER,
+                                  "later fragment of udp under monitor"), PASS, R_OK);
+      set_ctrl(0, 1);
+      expect_item(later_fragment6({64'h2001_0db8_0000_0000, 64'h1}, DHCP6_CLIENT, identification, PORT_SERVER,
+                                  "later fragment of udp after monitor", 300), PASS, R_OK);
+      set_ctrl(1, 1);
+
+      // a held first fragment decided under monitor
+      identification = 32'h2300_0001;
+      p = new(21);
+      p.start_ipv6(source, DHCP6_CLIENT, 255);
+      p.add_header(NH_FRAGMENT, ext_fragment(0, 1, identification));
+      p.add_header(NH_DEST_OPTIONS, ext_generic(120));
+      p.add_upper(NH_UDP, dhcp6_bytes());
+      p.finish_ipv6();
+      a = item_of(p, PORT_SERVER, 1, "held first fragment under monitor", HOLD, R_HOLD_CHAIN, 168);
+      send(a);
+      b = later_fragment6(source, DHCP6_CLIENT, identification, PORT_SERVER, "later fragment before the decision");
+      b.expect_verdict = PASS;
+      b.expect_reason = R_OK;
+      send(b);
+      wait_done(a);
+      b = a.continuation();
+      b.label = "continuation of the held first fragment under monitor";
+      b.expect_verdict = PASS;
+      b.expect_reason = R_SOURCE;
+      send(b);
+      flush();
+      expect_item(later_fragment6(source, DHCP6_CLIENT, identification, PORT_SERVER, "later fragment after the decision", 200),
+                  PASS, R_SOURCE);
+      nonfirst_drops++;
+      set_ctrl(0, 1);
+      expect_item(later_fragment6(source, DHCP6_CLIENT, identification, PORT_SERVER, "later fragment after monitor", 201),
+                  DROP, R_SOURCE);
+      nonfirst_drops++;
+
+      // holds across a change of monitor
+      set_ctrl(1, 1);
+      a = bad_third_prefix_ra("hold under monitor", 1);
+      expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
+      set_ctrl(0, 1);
+      continue_item(a, DROP, R_PREFIX, -1, b);
+      a = bad_third_prefix_ra("hold while enforcing", 2);
+      expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
+      set_ctrl(1, 1);
+      continue_item(a, PASS, R_PREFIX, -1, b);
+      a = option_hold_item("hold under monitor continued while enforcing");
+      expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
+      set_ctrl(0, 1);
+      continue_item(a, PASS, R_OK, -1, b);
+      c = a.continuation();
+      c.label = "second continuation of a freed tag";
+      set_ctrl(1, 1);
+      expect_item(c, PASS, R_TAG);
+
+      // counts of the later fragments, as enforcement would have made them
+      flush();
+      idle(40);
+      read_counter_value(128 + PORT_SERVER, nonfirst_drops);
+      read_counters_exact('{128 + PORT_SERVER, 64 + PORT_SERVER, 64 + PORT_NONE, PORT_ROUTER, 128 + PORT_ROUTER});
+      check_reasons('{R_OK, R_SOURCE, R_ROLE, R_TAG, R_DISABLED, R_PREFIX, R_HOLD_CHAIN, R_HOLD_OPTIONS});
+    endtask
+
+    // one-bit CTRL writes under traffic
+    bit stream_on = 0;
+    rag_item stream_items[$];
+
+    task transition_stream();
+      rag_item item;
+      int n;
+      n = 0;
+      while (stream_on) begin
+        while (fifo.size() < 6) begin
+          if (n % 3 == 2)
+            item = item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1), 255, 0, n), PORT_ROUTER, 1, "authorized ra");
+          else
+            item = item_of(ra_packet(link_local(IID_ROGUE), options_standard(1), 255, 0, n), PORT_ROUTER, 1, "rogue ra");
+          send(item);
+          stream_items.push_back(item);
+          n++;
+        end
+        @(negedge vif.clk);
+      end
+    endtask
+
+    // The write is acknowledged at the pclk edge A that launches apb_ready, half a pclk period before the
+    // bench samples it. A verdict shows the old monitor more than 11 clk periods before A and the new one
+    // from 6 periods before A; it shows the old enable more than 2 periods before A and the new one from
+    // 3 periods after A. Verdicts in between may show either.
+    task ctrl_transition(bit [1:0] from, bit [1:0] to);
+      bit [1:0] changed;
+      bit [1:0] known;
+      bit [1:0] shown;
+      realtime reference;
+      longint reference_edge;
+      realtime acknowledged;
+      realtime ahead;
+      real old_limit;
+      real new_limit;
+      real last_old;
+      real first_new;
+      int old_count;
+      int new_count;
+      int free_count;
+      bit is_new;
+      rag_item item;
+      changed = from ^ to;
+      if (changed != 2'b01 && changed != 2'b10) fail($sformatf("bench: CTRL %0d to %0d is not a one-bit change", from, to));
+      if (changed[1]) begin
+        old_limit = 11.0 * period_ns;
+        new_limit = 6.0 * period_ns;
+      end else begin
+        old_limit = 2.0 * period_ns;
+        new_limit = -3.0 * period_ns;
+      end
+      stream_items.delete();
+      stream_on = 1;
+      fork
+        transition_stream();
+      join_none
+      idle(40);
+      reference_edge = cycle;
+      reference = $realtime - period_ns / 2.0;
+      set_ctrl(to[1], to[0]);
+      acknowledged = request_done_time - pclk_period_ns / 2.0;
+      idle(40);
+      stream_on = 0;
+      flush();
+      expect_ctrl({30'h0, to});
+
+      old_count = 0;
+      new_count = 0;
+      free_count = 0;
+      last_old = 1.0e9;
+      first_new = -1.0e9;
+      foreach (stream_items[i]) begin
+        item = stream_items[i];
+        if (!item.done || item.verdict < 0) begin
+          fail($sformatf("%s (handle %04h): no verdict", item.label, item.handle));
+          continue;
+        end
+
+        // the bits that the verdict shows
+        if (item.reason == R_DISABLED && item.verdict != HOLD) begin
+          known = 2'b11;
+          shown = {item.verdict == PASS, 1'b0};
+        end else if (item.reason == R_SOURCE && item.verdict != HOLD && item.label == "rogue ra") begin
+          known = 2'b11;
+          shown = {item.verdict == PASS, 1'b1};
+        end else if (item.reason == R_OK && item.verdict == PASS && item.label == "authorized ra") begin
+          known = 2'b01;
+          shown = 2'b01;
+        end else begin
+          fail($sformatf("%s (handle %04h): %s %s during CTRL %0d to %0d", item.label, item.handle, verdict_name(item.verdict),
+                         reason_name(item.reason), from, to));
+          continue;
+        end
+        if ((known & ~changed & (shown ^ from)) != 0)
+          fail($sformatf("%s (handle %04h): %s %s shows a bit that CTRL %0d to %0d keeps", item.label, item.handle,
+                         verdict_name(item.verdict), reason_name(item.reason), from, to));
+        if ((known & changed) == 0) continue;
+
+        // against the ranges
+        ahead = acknowledged - (reference + (item.finished - reference_edge) * period_ns);
+        is_new = ((shown ^ from) & changed) != 0;
+        if (is_new && ahead > first_new) first_new = ahead;
+        if (!is_new && ahead < last_old) last_old = ahead;
+        if (ahead > old_limit + 0.001) begin
+          old_count++;
+          if (is_new) fail($sformatf("%s (handle %04h): verdict at edge %0d, %0.2f clk periods before the acknowledge, shows CTRL %0d",
+                                     item.label, item.handle, item.finished, ahead / period_ns, to));
+        end else if (ahead <= new_limit - 0.001) begin
+          new_count++;
+          if (!is_new) fail($sformatf("%s (handle %04h): verdict at edge %0d, %0.2f clk periods before the acknowledge, shows CTRL %0d",
+                                      item.label, item.handle, item.finished, ahead / period_ns, from));
+        end else free_count++;
+      end
+      $display("CTRL %0d to %0d: %0d verdicts of the old setting, %0d of the new, %0d free; old until %0.2f, new from %0.2f clk periods before the acknowledge",
+               from, to, old_count, new_count, free_count, last_old / period_ns, first_new / period_ns);
+      if (old_count < 10 || new_count < 10)
+        fail($sformatf("CTRL %0d to %0d: too few verdicts outside the free range (%0d old, %0d new)", from, to, old_count, new_count));
+    endtask
+
+    task test_monitor_ctrl();
+      bit [31:0] data;
+      bit [1:0] settings[7] = '{2'b00, 2'b10, 2'b11, 2'b01, 2'b11, 2'b10, 2'b00};
+      init(0);
+
+      // identification of release 2.1 and CTRL read-back
+      apb_read_word(A_ID, data);
+      if (data !== 32'h5241_4720 + model.slots) fail($sformatf("ID read %08h, expected revision 2", data));
+      if (model.slots == 8 && data !== 32'h5241_4728) fail($sformatf("ID read %08h, expected 52414728", data));
+      expect_ctrl(32'h0);
+      apb_write_word(A_CTRL, 32'hffff_fffc);
+      expect_ctrl(32'h0);
+      apb_write_word(A_CTRL, 32'hffff_fffe);
+      expect_ctrl(32'h2);
+      apb_write_word(A_CTRL, 32'hffff_ffff);
+      expect_ctrl(32'h3);
+      apb_write_word(A_CTRL, 32'hffff_fffd);
+      expect_ctrl(32'h1);
+      apb_write_word(A_CTRL, 32'h0);
+      expect_ctrl(32'h0);
+
+      // from reset: set monitor, set enable, clear monitor, then back
+      for (int i = 1; i < 7; i++) begin
+        ctrl_transition(settings[i - 1], settings[i]);
+        idle(3 * i);
+      end
+      check_reasons('{R_OK, R_SOURCE, R_DISABLED});
+    endtask
+
+    // core reset alone in a monitored trial: CTRL returns to 0 and the guard fails closed
+    task test_monitor_core_reset();
+      bit [31:0] data;
+      bit slverr;
+      bit aborted;
+      rag_item window_items[4];
+      longint rise;
+      init();
+      set_ctrl(1, 1);
+      expect_ctrl(32'h3);
+
+      traffic_on = 1;
+      apb_traffic_on = 1;
+      fork
+        background_traffic();
+        background_apb();
+      join_none
+      idle(500);
+      set_rst_n(0, cycle + 1, period_ns * 0.45);
+      idle(30);
+      traffic_on = 0;
+      apb_traffic_on = 0;
+      idle(2);
+      drop_queued();
+      while (apb_busy) @(negedge vif.pclk);
+
+      // windows at the first four edges after the release, and an apb access in its first pclk cycle
+      @(negedge vif.clk);
+      rise = cycle + 1;
+      for (int i = 0; i < 4; i++) begin
+        window_items[i] = item_of(ra_packet(link_local(IID_ROGUE), options_standard(1), 255, 0, i), PORT_ROUTER, 1,
+                                  $sformatf("rogue ra at edge %0d after reset", i + 1));
+        if (i >= 2) begin
+          window_items[i].expect_verdict = DROP;
+          window_items[i].expect_reason = R_DISABLED;
+        end
+        schedule(window_items[i], rise + 1 + i);
+      end
+      set_rst_n(1, cycle + 1, period_ns * 0.2);
+      apb_access(0, A_CTRL, 0, data, slverr, aborted);
+      $display("monitor core reset: CTRL read in the first pclk cycle after the release: slverr %0d data %08h", slverr, data);
+      if (aborted || (!slverr && data !== 0)) fail($sformatf("CTRL read %08h in the first access after a core reset", data));
+      apb_access(0, A_CTRL, 0, data, slverr, aborted);
+      if (slverr || aborted || data !== 0) fail($sformatf("CTRL read %08h after a core reset (slverr %0d)", data, slverr));
+      flush();
+      for (int i = 0; i < 2; i++) if (window_items[i].done) fail($sformatf("window at edge %0d after reset got a verdict", i + 1));
+      for (int i = 2; i < 4; i++) if (!window_items[i].done) fail($sformatf("window at edge %0d after reset got no verdict", i + 1));
+
+      // guarded packets drop until CTRL is written again
+      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1)), PORT_ROUTER, 1, "ra after reset"), DROP, R_DISABLED);
+      expect_item(item_of(udp6_packet(link_local(IID_DHCP6), DHCP6_CLIENT, 547, 546), PORT_SERVER, 1, "dhcp6 after reset"),
+                  DROP, R_DISABLED);
+      expect_item(item_of(udp4_packet(IP4_SERVER, IP4_BROADCAST, 67, 68), PORT_SERVER, 1, "dhcp4 after reset"), DROP, R_DISABLED);
+      expect_item(item_of(tcp6_packet(2), PORT_NONE, 1, "tcp after reset"), PASS, R_OK);
+      idle(300);
+      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1)), PORT_ROUTER, 1, "ra long after reset"),
+                  DROP, R_DISABLED);
+      expect_ctrl(32'h0);
+
+      // the trial is started again from reset
+      load_standard_roles();
+      set_ctrl(1, 0);
+      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1)), PORT_ROUTER, 1, "ra under monitor again"),
+                  PASS, R_DISABLED);
+      set_ctrl(1, 1);
+      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1)), PORT_ROUTER, 1, "ra enabled again"), PASS, R_OK);
+      expect_item(item_of(ra_packet(link_local(IID_ROGUE), options_standard(1)), PORT_ROUTER, 1, "rogue ra enabled again"),
+                  PASS, R_SOURCE);
+      traffic_on = 1;
+      fork
+        background_traffic();
+      join_none
+      idle(300);
+      traffic_on = 0;
+      flush();
+      check_reasons('{R_OK, R_DISABLED, R_SOURCE});
+    endtask
+
+    // apb reset alone in a monitored trial: CTRL and the core are untouched
+    task test_monitor_apb_reset();
+      bit [31:0] data;
+      bit [31:0] old_word;
+      bit [31:0] written;
+      bit slverr;
+      bit aborted;
+      bit known;
+      int expected_busy;
+      int busy_seen;
+      longint drops_before;
+      rag_item flood[$];
+      rag_item item;
+      init();
+      set_ctrl(1, 1);
+      drops_before = drop_count;
+      old_word = model.table_word(model.latest(), prefix_address(0, 11, 0), known);
+      written = 32'h5a5a_0021;
+
+      // reset while a table write waits under a flood of rogue ras
+      for (int i = 0; i < 500; i++) begin
+        item = item_of(ra_packet(link_local(IID_ROGUE), options_standard(1), 255, 0, i), PORT_ROUTER, 1, "monitored flood");
+        send(item);
+        flood.push_back(item);
+      end
+      idle(20);
+      fork
+        apb_access(1, prefix_address(0, 11, 0), written, data, slverr, aborted);
+        begin
+          set_presetn(0, pcycle + 7, pclk_period_ns * 0.85);
+          set_presetn(1, pcycle + 2, pclk_period_ns * 0.1);
+        end
+      join
+      if (!aborted) fail("apb write was not cut by presetn");
+      apb_access(0, prefix_address(0, 11, 0), 0, data, slverr, aborted);
+      if (slverr || aborted) fail("first access after presetn did not complete normally");
+      model.table_resolve(prefix_address(0, 11, 0), data, old_word, written, cycle);
+      flush();
+      expected_busy = 1 + (data == written);
+      busy_seen = 0;
+      foreach (flood[i]) begin
+        if (flood[i].reason == R_BUSY) busy_seen++;
+        else if (flood[i].reason != R_SOURCE) fail($sformatf("monitored flood: reason %s", reason_name(flood[i].reason)));
+        if (flood[i].verdict != PASS) fail($sformatf("monitored flood: verdict %s", verdict_name(flood[i].verdict)));
+      end
+      if (busy_seen != expected_busy)
+        fail($sformatf("apb reset during a monitored flood gave %0d BUSY verdicts, expected %0d", busy_seen, expected_busy));
+      expect_ctrl(32'h3);
+
+      // reset during mixed traffic, then an access in the first cycle after it
+      traffic_on = 1;
+      fork
+        background_traffic();
+      join_none
+      idle(200);
+      set_presetn(0, pcycle + 1, pclk_period_ns * 0.35);
+      idle(30);
+      set_presetn(1, pcycle + 1, pclk_period_ns * 0.55);
+      apb_access(0, A_CTRL, 0, data, slverr, aborted);
+      if (slverr || aborted || data !== 32'h3)
+        fail($sformatf("first access after presetn read CTRL %08h (slverr %0d)", data, slverr));
+      idle(200);
+      traffic_on = 0;
+      flush();
+      expect_item(item_of(udp6_packet(link_local(IID_ROGUE), DHCP6_CLIENT, 547, 546), PORT_SERVER, 1, "rogue dhcp6 after presetn"),
+                  PASS, R_SOURCE);
+      if (drop_count != drops_before) fail($sformatf("%0d drop verdicts under monitor", drop_count - drops_before));
+      idle(40);
+      read_counters_exact('{PORT_ROUTER, 192 + PORT_ROUTER, 64 + PORT_SERVER});
+      check_reasons('{R_SOURCE, R_BUSY});
+    endtask
+
   endclass
 
 endpackage
