package rag_tests_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import rag_model_pkg::*;
  import rag_packet_pkg::*;
  import rag_bench_pkg::*;

  class rag_tests extends rag_bench;

    function new(virtual rag_bench_if vif, real period_ns);
      super.new(vif, period_ns);
    endfunction

    function void choose_test();
      int seed_arg;
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if ($value$plusargs("seed=%d", seed_arg)) seed_value = seed_arg;
      random_state = 32'h9e37_79b9 ^ seed_value;
      if (random_state == 0) random_state = 1;
    endfunction

    // +test= may list several tests, separated by commas, which run one after another in one run
    task run();
      string tests[$];
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
      foreach (tests[t]) begin
        test_name = tests[t];
        if (t > 0) restart();
        $display("test %s, clk period %0.3f ns, seed %0d", test_name, period_ns, seed_value);
        case (test_name)
          "workload": test_workload();
          "ra_policy": test_ra_policy();
          "dhcp": test_dhcp();
          "chains": test_chains();
          "options": test_options();
          "fragments": test_fragments();
          "pending": test_pending();
          "tables": test_tables();
          "counters": test_counters();
          "core_reset": test_core_reset();
          "apb_reset": test_apb_reset();
          "random": test_random();
          "raflags": test_raflags();
          "raflags_tables": test_raflags_tables();
          "raflags_workload": begin
            mix_flags = 1;
            test_workload();
          end
          "raflags_random": begin
            mix_flags = 1;
            test_random();
          end
          "monitor_verdicts": test_monitor_verdicts();
          "monitor_records": test_monitor_records();
          "monitor_ctrl": test_monitor_ctrl();
          "monitor_core_reset": test_monitor_core_reset();
          "monitor_apb_reset": test_monitor_apb_reset();
          "monitor_workload": begin
            mix_monitor = 1;
            test_workload();
          end
          "monitor_random": begin
            mix_monitor = 1;
            test_random();
          end
          default: begin
            fail($sformatf("unknown test %s", test_name));
            finish_test();
          end
        endcase
        flush();
        check_all_counters();
      end
      finish_test();
    endtask

    // A later test of a run starts from a core reset, which its init releases. The reasons reached
    // are counted again, so that each test checks its own.
    task restart();
      string seen;
      seen = "";
      for (int r = 0; r < 16; r++) if (reason_count[r] > 0) seen = {seen, $sformatf(" %s=%0d", reason_name(r), reason_count[r])};
      $display("reasons:%s", seen);
      for (int r = 0; r < 16; r++) reason_count[r] = 0;
      set_rst_n(0, cycle + 1, period_ns * 0.3);
      idle(10);
    endtask

    task check_all_counters();
      int counters[$];
      idle(2 * LATENCY);
      for (int i = 0; i < 256; i++) counters.push_back(i);
      read_counters_exact(counters);
    endtask

    // traffic mix shared by the workload and the random run
    rag_item deferred[$];
    int deferred_due[$];
    int mix_rogue_percent = 15;

    // in the raflags runs the mix sends RAs of random flags to profile 1 and to a copy of it with its own policy
    bit mix_flags = 0;
    localparam int PROFILE_FLAGS = 6;

    task load_flag_policies();
      load_row_like_one(PROFILE_FLAGS);
      set_policy(1, 4'b1010);
      set_policy(PROFILE_FLAGS, 4'b0101);
    endtask

    function void mix_ra_header(output bit [7:0] flags, output bit [15:0] lifetime, output int profile);
      flags = 8'h00;
      lifetime = 1800;
      profile = 1;
      if (!mix_flags) return;
      flags = chance(40) ? 8'h18 : random_next() & 32'hff;
      lifetime = chance(20) ? 16'h0 : random_range(1, 65535);
      profile = chance(50) ? 1 : PROFILE_FLAGS;
    endfunction

    function bytes_t mix_ra_options(int prefixes, bit bad_prefix, int bad_at);
      bytes_t b;
      append(b, opt_source_link(48'h0211_2233_4401));
      append(b, opt_mtu(1500));
      for (int i = 0; i < prefixes; i++) begin
        if (bad_prefix && i == bad_at) append(b, opt_prefix(64, {64'h2001_0db9_0000_0000, 64'h0}));
        else append(b, opt_prefix(48 + i, {PREFIX_DOC | (i << 16), 64'h0}));
      end
      return b;
    endfunction

    // a prefix that one valid entry of the row allows, or misses in one bit
    function bit [127:0] table_prefix(int row, bit miss, output int length);
      bit [319:0] value;
      bit [79:0] entry;
      int valid[$];
      int e;
      int allowed;
      bit [63:0] prefix;
      value = model.latest().prefix_row(row);
      for (int k = 0; k < 4; k++) begin
        entry = value[80*k +: 80];
        if (entry[71] && entry[70:64] <= 64) valid.push_back(k);
      end
      if (valid.size() == 0 || !model.latest().row_known(row)) begin
        length = 64;
        return {PREFIX_DOC | (random_next() & 16'hffff), 64'h0};
      end
      e = valid[random_range(0, valid.size() - 1)];
      entry = value[80*e +: 80];
      allowed = entry[70:64];
      prefix = entry[63:0];
      for (int b = 0; b < 64 - allowed; b++) if (chance(50)) prefix[b] = !prefix[b];
      if (miss && allowed > 0) begin
        int flip;
        flip = random_range(64 - allowed, 63);
        prefix[flip] = !prefix[flip];
      end
      length = random_range(allowed, 128);
      return {prefix, random_next(), random_next()};
    endfunction

    // small options of random kinds, with prefixes of the row among them
    function bytes_t mix_small_options(int count, int prefix_percent, int miss_at);
      bytes_t b;
      int kinds[6] = '{1, 5, 14, 24, 25, 31};
      int units;
      int length;
      bit [127:0] prefix;
      for (int i = 0; i < count; i++) begin
        if (i == miss_at) begin
          prefix = table_prefix(1, 1, length);
          append(b, opt_prefix(length, prefix));
        end else if (chance(prefix_percent)) begin
          prefix = table_prefix(1, 0, length);
          append(b, opt_prefix(length, prefix));
        end else begin
          units = random_range(1, 4);
          append(b, opt_raw(kinds[random_range(0, 5)], units, 8 * units));
        end
      end
      return b;
    endfunction

    function rag_item mix_ra(int salt);
      int pick;
      int prefixes;
      int count;
      bytes_t options;
      rag_item item;
      rag_packet p;
      bit [63:0] key;
      bit [7:0] flags;
      bit [15:0] lifetime;
      int profile;
      pick = random_range(0, 99);
      prefixes = random_range(0, 4);
      key = chance(50) ? IID_ROUTER1 : IID_ROUTER2;
      mix_ra_header(flags, lifetime, profile);
      if (pick < 40) begin
        options = mix_ra_options(prefixes, 0, 0);
        item = item_of(ra_packet(link_local(key), options, 255, 0, salt, flags, lifetime), random_range(1, 8), profile, "ra");
      end else if (pick < 40 + mix_rogue_percent) begin
        options = mix_ra_options(prefixes, 0, 0);
        item = item_of(ra_packet(link_local(IID_ROGUE ^ salt), options, 255, 0, salt, flags, lifetime), random_range(1, 8), profile,
                       "rogue ra");
      end else if (pick < 60) begin
        options = mix_ra_options(prefixes, 0, 0);
        item = item_of(ra_packet(link_local(key), options, 255, 0, salt, flags, lifetime), chance(50) ? PORT_SERVER : PORT_NONE,
                       profile, "ra from host port");
      end else if (pick < 65) begin
        prefixes = random_range(1, 5);
        options = mix_ra_options(prefixes, 1, random_range(0, prefixes - 1));
        item = item_of(ra_packet(link_local(key), options, 255, 0, salt, flags, lifetime), random_range(1, 8), profile, "ra bad prefix");
      end else if (pick < 85) begin
        count = random_range(1, 14);
        options = mix_small_options(count, 25, chance(40) ? random_range(0, count - 1) : -1);
        item = item_of(ra_packet(link_local(key), options, 255, 0, salt, flags, lifetime), random_range(1, 8), profile,
                       "ra with small options");
      end else if (pick < 88) begin
        options = mix_ra_options(prefixes, 0, 0);
        item = item_of(ra_packet(link_local(key), options, 64, 0, salt, flags, lifetime), random_range(1, 8), profile, "ra hop limit");
      end else if (pick < 91) begin
        count = random_range(0, 9);
        options = mix_small_options(count, 20, -1);
        append(options, opt_raw(25, 0, 8));
        item = item_of(ra_packet(link_local(key), options, 255, 0, salt, flags, lifetime), random_range(1, 8), profile,
                       "ra broken option");
      end else begin
        options = mix_small_options(random_range(1, 8), 30, -1);
        p = chain_packet(link_local(chance(80) ? key : IID_ROGUE), ALL_NODES, 255, '{NH_HOP_BY_HOP, NH_DEST_OPTIONS},
                         '{8 * random_range(1, 3), random_range(1, 16) * 8}, NH_ICMPV6, ra_bytes(options, 0, flags, lifetime), salt);
        item = item_of(p, random_range(1, 8), profile, "chained ra");
      end
      item.follow = random_range(1, 24);
      return item;
    endfunction

    function rag_item mix_dhcp(int salt);
      int pick;
      rag_item item;
      pick = random_range(0, 5);
      case (pick)
        0: item = item_of(udp6_packet(link_local(IID_DHCP6), DHCP6_CLIENT, 547, 546, 60, salt), PORT_SERVER, 1, "dhcp6 server");
        1: item = item_of(udp6_packet(link_local(IID_ROGUE + salt), DHCP6_CLIENT, chance(50) ? 547 : 1000 + salt % 5000,
                                      546, 60, salt), random_range(9, 15), 1, "rogue dhcp6");
        2: item = item_of(udp6_packet(DHCP6_CLIENT, 128'hff02_0000_0000_0000_0000_0000_0001_0002, 546, 547, 60, salt),
                          random_range(32, 51), 1, "dhcp6 client");
        3: item = item_of(udp4_packet(IP4_SERVER, IP4_BROADCAST, 67, 68, 5, salt), PORT_SERVER, 1, "dhcp4 server");
        4: item = item_of(udp4_packet(IP4_ROGUE + salt[7:0], IP4_BROADCAST, chance(50) ? 67 : 2000 + salt % 1000, 68,
                                      random_range(5, 7), salt), random_range(9, 15), 1, "rogue dhcp4");
        default: item = item_of(udp4_packet(IP4_CLIENT, IP4_BROADCAST, 68, 67, 5, salt), random_range(32, 51), 1, "dhcp4 client");
      endcase
      return item;
    endfunction

    function rag_item mix_fragment(int salt);
      int pick;
      bit [31:0] identification;
      bit [127:0] source;
      rag_item first;
      rag_item later;
      rag_packet p;
      pick = random_range(0, 3);
      identification = random_next();
      source = {64'h2001_0db8_0007_0000, 64'h0 + salt};
      case (pick)
        0: begin
          first = item_of(fragment6_packet(source, DHCP6_CLIENT, 0, 1, identification, NH_UDP, udp_header(5000, 6000, 1400), salt),
                          random_range(32, 51), 1, "first fragment");
          later = item_of(fragment6_packet(source, DHCP6_CLIENT, 181, chance(50), identification, NH_UDP, udp_header(1, 2, 3), salt),
                          random_range(32, 51), 1, "later fragment");
        end
        1: begin
          source = link_local(IID_ROGUE + salt);
          first = item_of(fragment6_packet(source, DHCP6_CLIENT, 0, 1, identification, NH_UDP, dhcp6_bytes(), salt),
                          random_range(9, 15), 1, "rogue dhcp6 first fragment");
          later = item_of(fragment6_packet(source, DHCP6_CLIENT, 7, 0, identification, NH_UDP, udp_header(1, 2, 3), salt),
                          random_range(9, 15), 1, "rogue dhcp6 later fragment");
        end
        2: begin
          first = item_of(udp4_packet(IP4_ROGUE, IP4_BROADCAST, 67, 68, 5, salt, identification[15:0], 1, 0),
                          random_range(9, 15), 1, "rogue dhcp4 first fragment");
          later = item_of(udp4_packet(IP4_ROGUE, IP4_BROADCAST, 67, 68, 5, salt, identification[15:0], 0, 185),
                          random_range(9, 15), 1, "rogue dhcp4 later fragment");
        end
        default: begin
          first = item_of(udp4_packet(32'h0a09_0001 + salt, 32'h0a09_0002, 4000, 4001, 5, salt, identification[15:0], 1, 0),
                          random_range(32, 51), 1, "first fragment");
          later = item_of(udp4_packet(32'h0a09_0001 + salt, 32'h0a09_0002, 4000, 4001, 5, salt, identification[15:0], 0, 100),
                          random_range(32, 51), 1, "later fragment");
        end
      endcase
      deferred.push_back(later);
      deferred_due.push_back(random_range(0, 8));
      return first;
    endfunction

    function rag_item mix_chain(int salt);
      rag_item item;
      rag_packet p;
      if (chance(60)) p = chain_packet({64'h2001_0db8_0003_0000, 64'h0 + salt}, {64'h2001_0db8_0004_0000, 64'h9}, 64,
                                       '{NH_HOP_BY_HOP, NH_DEST_OPTIONS}, '{8, random_range(11, 15) * 8}, NH_TCP,
                                       tcp_header(1234, 80), salt);
      else p = chain_packet(link_local(chance(70) ? IID_DHCP6 : IID_ROGUE), DHCP6_CLIENT, 255,
                            '{NH_DEST_OPTIONS}, '{random_range(12, 15) * 8}, NH_UDP, dhcp6_bytes(), salt);
      item = item_of(p, chance(70) ? PORT_SERVER : random_range(32, 51), 1, "long chain");
      item.follow = random_range(1, 24);
      return item;
    endfunction

    function rag_item mix_item();
      int pick;
      int salt;
      rag_item item;
      rag_packet p;
      foreach (deferred_due[i]) deferred_due[i]--;
      if (deferred.size() > 0 && deferred_due[0] <= 0) begin
        void'(deferred_due.pop_front());
        return deferred.pop_front();
      end
      pick = random_range(0, 99);
      salt = random_next() & 32'hffff;
      if (pick < 50) return filler_item(salt);
      if (pick < 55) begin
        p = new(salt);
        if (chance(50)) begin
          p.start_ipv6({64'h2001_0db8_0008_0000, 64'h0 + salt}, {64'h2001_0db8_0009_0000, 64'h1}, 64);
          p.add_upper(NH_ICMPV6, icmpv6_header(128, 64));
        end else begin
          p.start_ipv6({64'h2001_0db8_0008_0000, 64'h0 + salt}, {64'h2001_0db8_0009_0000, 64'h1}, 64);
          p.add_upper(NH_ESP, icmpv6_header(0, 100));
        end
        p.finish_ipv6();
        return item_of(p, random_range(32, 51), 1, "icmp or esp");
      end
      if (pick < 73) return mix_ra(salt);
      if (pick < 83) return mix_dhcp(salt);
      if (pick < 93) return mix_fragment(salt);
      return mix_chain(salt);
    endfunction

    function void check_reasons(int reasons[$]);
      foreach (reasons[i])
        if (reason_count[reasons[i]] == 0) fail($sformatf("test %s never reached reason %s", test_name, reason_name(reasons[i])));
    endfunction

    // sustained traffic at one window per cycle
    task test_workload();
      int total;
      longint first_sample;
      longint last_sample;
      longint count;
      longint span_verdicts_start;
      longint drops_before;
      real mpps;
      bit [31:0] data;
      init();
      if (mix_flags) load_flag_policies();
      if (mix_monitor) set_ctrl(1, 1);
      drops_before = drop_count;
      total = 3000;

      // fill, then keep the queue ahead of the driver
      for (int i = 0; i < 6; i++) send(mix_item());
      @(negedge vif.clk);
      first_sample = cycle + 1;
      span_verdicts_start = verdict_count;
      for (int n = 6; n < total; n++) begin
        while (fifo.size() >= 6) @(negedge vif.clk);
        send(mix_item());
      end
      while (fifo.size() > 0) @(negedge vif.clk);
      last_sample = last_window;
      fork
        begin
          for (int i = 0; i < 6; i++) begin
            apb_read_word(A_COUNTER + 4 * (64 + 9 + i), data);
            apb_read_word(A_STATUS, data);
          end
        end
      join_none
      flush();

      // verdicts launched for the windows of the span
      count = workload_verdicts(first_sample + LATENCY, last_sample + LATENCY);
      mpps = 1000.0 * count / ((last_sample - first_sample + 1) * period_ns);
      if (workload_gaps(first_sample, last_sample) > 0)
        fail($sformatf("workload left %0d idle cycles between edges %0d and %0d",
                       workload_gaps(first_sample, last_sample), first_sample, last_sample));
      $display("workload: %0d windows sampled from edge %0d to %0d, %0d verdicts", last_sample - first_sample + 1,
               first_sample, last_sample, count);
      $display("FIGURE verdict_mpps %0.2f", mpps);
      $display("FIGURE latency_min_cycles %0d", latency_min);
      $display("FIGURE latency_max_cycles %0d", latency_max);
      check_reasons('{R_OK, R_HOLD_CHAIN, R_HOLD_OPTIONS, R_ROLE, R_SOURCE, R_PREFIX, R_HOPLIMIT, R_MALFORMED});
      if (mix_flags) check_reasons('{R_RAFLAGS});
      if (mix_monitor && drop_count != drops_before)
        fail($sformatf("%0d drop verdicts in the workload under monitor", drop_count - drops_before));
    endtask

    // figures of the workload
    function longint workload_verdicts(longint first, longint last);
      longint count;
      count = 0;
      for (longint e = first; e <= last; e++) if (verdict_edges.exists(e)) count++;
      return count;
    endfunction

    function longint workload_gaps(longint first, longint last);
      longint gaps;
      gaps = 0;
      for (longint e = first; e <= last; e++) if (!window_edges.exists(e)) gaps++;
      return gaps;
    endfunction

    // every reason of the ra policy
    task test_ra_policy();
      rag_item a;
      rag_item b;
      rag_item c;
      rag_packet p;
      bytes_t options;
      int busy_before;
      init(0);

      // guarded traffic before enable
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1)), PORT_ROUTER, 1, "ra while disabled"), DROP, R_DISABLED);
      expect_item(item_of(udp6_packet(link_local(IID_DHCP6), DHCP6_CLIENT, 547, 546), PORT_SERVER, 1, "dhcp6 while disabled"), DROP, R_DISABLED);
      expect_item(item_of(udp4_packet(IP4_SERVER, IP4_BROADCAST, 67, 68), PORT_SERVER, 1, "dhcp4 while disabled"), DROP, R_DISABLED);
      expect_item(item_of(tcp6_packet(1), PORT_NONE, 1, "tcp while disabled"), PASS, R_OK);
      a = item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{96}, NH_ICMPV6,
                               ra_bytes(options_standard(1))), PORT_ROUTER, 1, "chained ra while disabled");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      continue_item(a, DROP, R_DISABLED, -1, b);
      a = item_of(ra_packet(link_local(IID_ROUTER1), options_standard(3)), PORT_ROUTER, 1, "ra held before disable");
      set_enable(1);
      expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
      set_enable(0);
      continue_item(a, DROP, R_DISABLED, -1, b);
      set_enable(1);

      // pass
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1)), PORT_ROUTER, 1, "ra authorized"), PASS, R_OK);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER2), options_standard(0)), PORT_ROUTER2, 1, "ra second router"), PASS, R_OK);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1)), PORT_BOTH, 1, "ra from port with both roles"), PASS, R_OK);
      expect_item(item_of(ra_packet({64'hfebf_ffff_0000_0000, IID_ROUTER1}, options_standard(1)), PORT_ROUTER, 1,
                          "ra from febf::/16"), PASS, R_OK);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER3), options_standard(1, PREFIX_TWO)), PORT_ROUTER, 2,
                          "ra on profile 2"), PASS, R_OK);

      // role and hop limit
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1)), PORT_NONE, 1, "ra from port without roles"), DROP, R_ROLE);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1)), PORT_SERVER, 1, "ra from server port"), DROP, R_ROLE);
      expect_item(item_of(ra_packet(link_local(IID_ROGUE), options_standard(1), 64), PORT_NONE, 1, "role before hop limit"), DROP, R_ROLE);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1), 254), PORT_ROUTER, 1, "hop limit 254"), DROP, R_HOPLIMIT);
      expect_item(item_of(ra_packet(link_local(IID_ROGUE), options_standard(1), 1), PORT_ROUTER, 1, "hop limit before source"), DROP, R_HOPLIMIT);

      // source, with the 64-bit key
      expect_item(item_of(ra_packet({64'h2001_0db8_0000_0001, IID_ROUTER1}, options_standard(1)), PORT_ROUTER, 1, "ra from global source"), DROP, R_SOURCE);
      expect_item(item_of(ra_packet({64'hfec0_0000_0000_0000, IID_ROUTER1}, options_standard(1)), PORT_ROUTER, 1, "ra from fec0::/10"), DROP, R_SOURCE);
      expect_item(item_of(ra_packet(link_local(IID_ROGUE), options_standard(1)), PORT_ROUTER, 1, "ra rogue"), DROP, R_SOURCE);
      expect_item(item_of(ra_packet(link_local(IID_DHCP6), options_standard(1)), PORT_ROUTER, 1, "ra from dhcp6 server key"), DROP, R_SOURCE);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER3), options_standard(1)), PORT_ROUTER, 1, "ra key of another profile"), DROP, R_SOURCE);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1)), PORT_ROUTER, 2, "ra on a profile without its key"), DROP, R_SOURCE);
      for (int bit_index = 61; bit_index <= 63; bit_index++)
        expect_item(item_of(ra_packet(link_local(IID_ROUTER1 ^ (64'h1 << bit_index)), options_standard(1)), PORT_ROUTER, 1,
                            $sformatf("ra key with bit %0d flipped", bit_index)), DROP, R_SOURCE);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1 ^ 64'he000_0000_0000_0000), options_standard(1)), PORT_ROUTER, 1,
                          "ra key with top three bits flipped"), DROP, R_SOURCE);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1 ^ 64'h1), options_standard(1)), PORT_ROUTER, 1, "ra key with bit 0 flipped"), DROP, R_SOURCE);

      // fragment
      expect_item(item_of(fragment6_packet(link_local(IID_ROUTER1), ALL_NODES, 0, 1, 32'h0000_5001, NH_ICMPV6,
                                           ra_bytes(options_standard(1))), PORT_ROUTER, 1, "ra in first fragment"), DROP, R_FRAGMENT);
      expect_item(item_of(fragment6_packet(link_local(IID_ROUTER1), ALL_NODES, 0, 0, 32'h0000_5002, NH_ICMPV6,
                                           ra_bytes(options_standard(1))), PORT_ROUTER, 1, "ra in atomic fragment"), PASS, R_OK);
      expect_item(item_of(fragment6_packet(link_local(IID_ROGUE), ALL_NODES, 0, 1, 32'h0000_5003, NH_ICMPV6,
                                           ra_bytes(options_standard(1))), PORT_ROUTER, 1, "source before fragment"), DROP, R_SOURCE);
      expect_item(item_of(fragment6_packet(link_local(IID_ROUTER1), ALL_NODES, 0, 1, 32'h0000_5004, NH_ICMPV6,
                                           ra_bytes(options_standard(1), 1)), PORT_ROUTER, 1, "fragment before malformed"), DROP, R_FRAGMENT);

      // malformed
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1), 255, 1), PORT_ROUTER, 1, "ra code 1"), DROP, R_MALFORMED);
      p = ra_packet(link_local(IID_ROUTER1), options_standard(0));
      p.finish_ipv6(12);
      expect_item(item_of(p, PORT_ROUTER, 1, "ra shorter than its header"), DROP, R_MALFORMED);
      p = ra_packet(link_local(IID_ROUTER1), options_standard(0));
      p.finish_ipv6(16);
      expect_item(item_of(p, PORT_ROUTER, 1, "ra of header only"), PASS, R_OK);
      options = opt_source_link(48'h1);
      append(options, opt_raw(5, 0, 8));
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 1, "option of length 0"), DROP, R_MALFORMED);
      p = ra_packet(link_local(IID_ROUTER1), options_standard(0));
      p.finish_ipv6(28);
      expect_item(item_of(p, PORT_ROUTER, 1, "option past the packet end"), DROP, R_MALFORMED);
      options = opt_source_link(48'h1);
      append(options, opt_prefix(64, {PREFIX_DOC, 64'h0}, 3));
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 1, "prefix option of length 3"), DROP, R_MALFORMED);
      options = opt_source_link(48'h1);
      append(options, opt_prefix(64, {PREFIX_DOC, 64'h0}, 5));
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 1, "prefix option of length 5"), DROP, R_MALFORMED);
      options = opt_source_link(48'h1);
      append(options, opt_prefix(129, {PREFIX_DOC, 64'h0}));
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 1, "prefix length 129"), DROP, R_MALFORMED);
      options = opt_prefix(64, {64'h2001_0db9_0000_0000, 64'h0});
      append(options, opt_raw(1, 0, 8));
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 1, "malformed after a bad prefix"), DROP, R_MALFORMED);

      // prefix
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1, 64'h2001_0db9_0000_0000)), PORT_ROUTER, 1,
                          "prefix outside"), DROP, R_PREFIX);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), opt_prefix(24, {PREFIX_DOC, 64'h0})), PORT_ROUTER, 1,
                          "prefix shorter than allowed"), DROP, R_PREFIX);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), opt_prefix(0, 128'h0)), PORT_ROUTER, 1, "prefix ::/0"), DROP, R_PREFIX);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), opt_prefix(32, {PREFIX_DOC, 64'h0})), PORT_ROUTER, 1,
                          "prefix equal to allowed"), PASS, R_OK);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), opt_prefix(40, {PREFIX_DOC_AA, 64'h0})), PORT_ROUTER, 1,
                          "prefix inside allowed"), PASS, R_OK);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), opt_prefix(48, {PREFIX_ULA | 64'h0001_0000, 64'h0})), PORT_ROUTER, 1,
                          "prefix inside third entry"), PASS, R_OK);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), opt_prefix(128, {PREFIX_DOC, 64'h1})), PORT_ROUTER, 1,
                          "prefix length 128"), PASS, R_OK);
      options = opt_prefix(64, {PREFIX_DOC, 64'h0});
      append(options, opt_prefix(64, {64'h2002_0000_0000_0000, 64'h0}));
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 1, "second prefix outside"), DROP, R_PREFIX);
      options = options_standard(0);
      append(options, opt_prefix(64, {64'h2002_0000_0000_0000, 64'h0}));
      append(options, opt_prefix(64, {PREFIX_DOC, 64'h0}));
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 1, "prefix fails before an overrun"), DROP, R_PREFIX);

      // holds
      a = item_of(ra_packet(link_local(IID_ROUTER1), options_standard(3)), PORT_ROUTER, 1, "ra with three prefixes");
      expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
      continue_item(a, PASS, R_OK, -1, b);
      a = item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{96}, NH_ICMPV6,
                               ra_bytes(options_standard(1))), PORT_ROUTER, 1, "ra behind 96-byte header");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      continue_item(a, PASS, R_OK, -1, b);

      // chain errors
      expect_item(item_of(chain_packet({64'h2001_0db8_0000_0000, 64'h5}, {64'h2001_0db8_0000_0000, 64'h6}, 64, '{NH_AUTH}, '{12},
                                       NH_TCP, tcp_header(1, 2)), PORT_NONE, 1, "authentication header of 12 bytes"), DROP, R_CHAIN);
      expect_item(item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{0, 60, 43, 60, 135, 139, 140}, '{8, 8, 8, 8, 8, 8, 8},
                                       NH_ICMPV6, ra_bytes(options_standard(0))), PORT_ROUTER, 1, "seven extension headers"), DROP, R_CHAIN);

      // tags
      c = item_of(ra_packet(link_local(IID_ROUTER1), options_standard(3)), PORT_ROUTER, 1, "continuation of a free entry");
      c.cont = 1;
      c.base = 104;
      c.tag = {6'd63, 4'd5};
      expect_item(c, DROP, R_TAG);
      a = item_of(ra_packet(link_local(IID_ROUTER1), options_standard(3)), PORT_ROUTER, 1, "ra continued twice");
      expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
      continue_item(a, PASS, R_OK, -1, b);
      c = a.continuation();
      c.label = "second continuation of one tag";
      expect_item(c, DROP, R_TAG);
      a = item_of(ra_packet(link_local(IID_ROUTER1), options_standard(3)), PORT_ROUTER, 1, "ra continued with another generation");
      expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
      c = a.continuation();
      c.tag[3:0] = c.tag[3:0] + 1;
      c.label = "continuation of another generation";
      expect_item(c, DROP, R_TAG);
      continue_item(a, PASS, R_OK, -1, b);

      // pending: resume past 2047
      expect_item(item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_HOP_BY_HOP}, '{2048}, NH_ICMPV6,
                                       ra_bytes(options_standard(1))), PORT_ROUTER, 1, "resume at 2088"), DROP, R_PENDING);
      a = item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_HOP_BY_HOP, NH_DEST_OPTIONS}, '{2000, 8}, NH_ICMPV6,
                               ra_bytes(options_standard(1))), PORT_ROUTER, 1, "resume at 2040");
      expect_item(a, HOLD, R_HOLD_CHAIN, 2040);
      continue_item(a, PASS, R_OK, -1, b);

      // busy: a table write during a flood of lookups
      busy_before = busy_count;
      for (int i = 0; i < 140; i++)
        send(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1), 255, 0, i), PORT_ROUTER, 1, "flood"));
      idle(10);
      apb_write_word(prefix_address(0, 200, 0), 32'h1234_5678);
      flush();
      if (busy_count - busy_before != 1)
        fail($sformatf("table write during a flood gave %0d BUSY verdicts, expected 1", busy_count - busy_before));
      check_reasons('{R_OK, R_HOLD_CHAIN, R_HOLD_OPTIONS, R_DISABLED, R_ROLE, R_HOPLIMIT, R_SOURCE, R_MALFORMED,
                      R_PREFIX, R_FRAGMENT, R_CHAIN, R_TAG, R_PENDING, R_BUSY});
    endtask

    // dhcp servers
    task test_dhcp();
      rag_packet p;
      init();

      // dhcpv6
      expect_item(item_of(udp6_packet(link_local(IID_DHCP6), DHCP6_CLIENT, 547, 546), PORT_SERVER, 1, "dhcp6 reply"), PASS, R_OK);
      expect_item(item_of(udp6_packet({64'h2001_0db8_0000_0000, IID_DHCP6}, DHCP6_CLIENT, 547, 546), PORT_SERVER, 1,
                          "dhcp6 reply from global address"), PASS, R_OK);
      expect_item(item_of(udp6_packet(link_local(IID_DHCP6), DHCP6_CLIENT, 547, 546), PORT_BOTH, 1, "dhcp6 from port with both roles"), PASS, R_OK);
      expect_item(item_of(udp6_packet(link_local(IID_DHCP6), DHCP6_CLIENT, 547, 546), PORT_ROUTER, 1, "dhcp6 from router port"), DROP, R_ROLE);
      expect_item(item_of(udp6_packet(link_local(IID_DHCP6), DHCP6_CLIENT, 547, 546), PORT_NONE, 1, "dhcp6 from host port"), DROP, R_ROLE);
      expect_item(item_of(udp6_packet(link_local(IID_ROGUE), DHCP6_CLIENT, 547, 546), PORT_NONE, 1, "role before source"), DROP, R_ROLE);
      expect_item(item_of(udp6_packet(link_local(IID_ROGUE), DHCP6_CLIENT, 547, 546), PORT_SERVER, 1, "dhcp6 rogue"), DROP, R_SOURCE);
      expect_item(item_of(udp6_packet(link_local(IID_ROUTER1), DHCP6_CLIENT, 547, 546), PORT_SERVER, 1, "dhcp6 from router key"), DROP, R_SOURCE);
      expect_item(item_of(udp6_packet(link_local(IID_DHCP6 ^ 64'h8000_0000_0000_0000), DHCP6_CLIENT, 547, 546), PORT_SERVER, 1,
                          "dhcp6 key with top bit flipped"), DROP, R_SOURCE);
      expect_item(item_of(udp6_packet(link_local(IID_DHCP6), DHCP6_CLIENT, 547, 546), PORT_SERVER, 2, "dhcp6 on profile 2"), DROP, R_SOURCE);
      expect_item(item_of(udp6_packet(link_local(IID_ROGUE), DHCP6_CLIENT, 40000, 546), PORT_SERVER, 1, "rogue dhcp6 from port 40000"), DROP, R_SOURCE);
      expect_item(item_of(udp6_packet(link_local(IID_ROGUE), DHCP6_CLIENT, 1, 546), PORT_SERVER, 1, "rogue dhcp6 from port 1"), DROP, R_SOURCE);
      expect_item(item_of(udp6_packet(link_local(IID_DHCP6), DHCP6_CLIENT, 40000, 546), PORT_SERVER, 1, "dhcp6 from port 40000"), PASS, R_OK);
      expect_item(item_of(udp6_packet(link_local(IID_ROGUE), 128'hff05_0000_0000_0000_0000_0000_0001_0003, 547, 547), PORT_SERVER, 1,
                          "rogue relay to 547"), DROP, R_SOURCE);
      expect_item(item_of(udp6_packet(link_local(IID_ROGUE), DHCP6_CLIENT, 547, 40000), PORT_NONE, 1, "rogue from 547 to 40000"), DROP, R_ROLE);
      expect_item(item_of(udp6_packet(DHCP6_CLIENT, 128'hff02_0000_0000_0000_0000_0000_0001_0002, 546, 547), PORT_NONE, 1,
                          "dhcp6 solicit"), PASS, R_OK);
      expect_item(item_of(udp6_packet(DHCP6_CLIENT, 128'hff02_0000_0000_0000_0000_0000_0001_0002, 40000, 547), PORT_NONE, 1,
                          "dhcp6 client from port 40000"), PASS, R_OK);
      expect_item(item_of(udp6_packet(link_local(IID_ROGUE), DHCP6_CLIENT, 53, 53), PORT_NONE, 1, "dns"), PASS, R_OK);
      expect_item(item_of(chain_packet(link_local(IID_DHCP6), DHCP6_CLIENT, 255, '{NH_HOP_BY_HOP, NH_DEST_OPTIONS}, '{8, 16},
                                       NH_UDP, dhcp6_bytes()), PORT_SERVER, 1, "dhcp6 behind two headers"), PASS, R_OK);
      expect_item(item_of(chain_packet(link_local(IID_ROGUE), DHCP6_CLIENT, 255, '{NH_HOP_BY_HOP, NH_DEST_OPTIONS}, '{8, 16},
                                       NH_UDP, dhcp6_bytes()), PORT_SERVER, 1, "rogue dhcp6 behind two headers"), DROP, R_SOURCE);
      expect_item(item_of(chain_packet(link_local(IID_ROGUE), DHCP6_CLIENT, 255, '{NH_DEST_OPTIONS}, '{16},
                                       NH_UDP, dhcp6_bytes(546, 547)), PORT_SERVER, 1, "client behind a header"), PASS, R_OK);

      // dhcpv4
      expect_item(item_of(udp4_packet(IP4_SERVER, IP4_BROADCAST, 67, 68), PORT_SERVER, 1, "dhcp4 offer"), PASS, R_OK);
      expect_item(item_of(udp4_packet(IP4_SERVER, IP4_BROADCAST, 67, 68), PORT_ROUTER, 1, "dhcp4 from router port"), DROP, R_ROLE);
      expect_item(item_of(udp4_packet(IP4_ROGUE, IP4_BROADCAST, 67, 68), PORT_NONE, 1, "rogue dhcp4 from host port"), DROP, R_ROLE);
      expect_item(item_of(udp4_packet(IP4_ROGUE, IP4_BROADCAST, 67, 68), PORT_SERVER, 1, "dhcp4 rogue"), DROP, R_SOURCE);
      expect_item(item_of(udp4_packet(IP4_SERVER ^ 32'h8000_0000, IP4_BROADCAST, 67, 68), PORT_SERVER, 1, "dhcp4 address top bit"), DROP, R_SOURCE);
      expect_item(item_of(udp4_packet(IP4_SERVER, IP4_BROADCAST, 67, 68), PORT_SERVER, 2, "dhcp4 on profile 2"), DROP, R_SOURCE);
      expect_item(item_of(udp4_packet(IP4_ROGUE, IP4_BROADCAST, 5555, 68), PORT_SERVER, 1, "rogue dhcp4 from port 5555"), DROP, R_SOURCE);
      expect_item(item_of(udp4_packet(IP4_SERVER, IP4_BROADCAST, 5555, 68), PORT_SERVER, 1, "dhcp4 from port 5555"), PASS, R_OK);
      expect_item(item_of(udp4_packet(IP4_ROGUE, 32'h0a00_0001, 67, 67), PORT_SERVER, 1, "rogue dhcp4 relay from 67"), DROP, R_SOURCE);
      expect_item(item_of(udp4_packet(IP4_CLIENT, IP4_BROADCAST, 68, 67), PORT_NONE, 1, "dhcp4 discover"), PASS, R_OK);
      expect_item(item_of(udp4_packet(IP4_SERVER, IP4_BROADCAST, 67, 68, 6), PORT_SERVER, 1, "dhcp4 with IHL 6"), PASS, R_OK);
      expect_item(item_of(udp4_packet(IP4_ROGUE, IP4_BROADCAST, 67, 68, 6), PORT_SERVER, 1, "rogue dhcp4 with IHL 6"), DROP, R_SOURCE);
      expect_item(item_of(udp4_packet(IP4_ROGUE, IP4_BROADCAST, 5000, 68, 15), PORT_SERVER, 1, "rogue dhcp4 with IHL 15"), DROP, R_SOURCE);
      expect_item(item_of(udp4_packet(IP4_SERVER, IP4_BROADCAST, 67, 68, 15), PORT_SERVER, 1, "dhcp4 with IHL 15"), PASS, R_OK);
      p = new(3);
      p.start_ipv4(IP4_ROGUE, IP4_BROADCAST, NH_TCP);
      p.add_bytes(tcp_header(67, 68));
      p.finish_ipv4();
      expect_item(item_of(p, PORT_NONE, 1, "tcp between 67 and 68"), PASS, R_OK);
      p = new(4);
      p.start_ipv4(IP4_ROGUE, IP4_BROADCAST, NH_UDP, 16'h1, 0, 0, 5, 6);
      p.add_bytes(udp_header(67, 68, 100));
      p.finish_ipv4();
      expect_item(item_of(p, PORT_NONE, 1, "ipv4 window of version 6"), PASS, R_OK);
      p = new(5);
      p.start_ipv4(IP4_ROGUE, IP4_BROADCAST, NH_UDP, 16'h1, 0, 0, 4);
      p.add_bytes(udp_header(67, 68, 100));
      p.add_padding(100);
      p.finish_ipv4();
      expect_item(item_of(p, PORT_NONE, 1, "ipv4 window with IHL 4"), PASS, R_OK);

      // key of a dhcpv4 server holds the address in its low half only
      set_entry(3, 0, 64'h0, 0, 0, {32'h1, IP4_SERVER}, KIND_DHCP4, 1);
      set_entry(3, 1, 64'h0, 0, 0, {32'h0, IP4_ROGUE}, KIND_DHCP6, 1);
      expect_item(item_of(udp4_packet(IP4_SERVER, IP4_BROADCAST, 67, 68), PORT_SERVER, 3, "dhcp4 key with upper half set"), DROP, R_SOURCE);
      expect_item(item_of(udp4_packet(IP4_ROGUE, IP4_BROADCAST, 67, 68), PORT_SERVER, 3, "dhcp4 on a dhcp6 entry"), DROP, R_SOURCE);
      set_entry(3, 0, 64'h0, 0, 0, {32'h0, IP4_SERVER}, KIND_DHCP4, 1);
      expect_item(item_of(udp4_packet(IP4_SERVER, IP4_BROADCAST, 67, 68), PORT_SERVER, 3, "dhcp4 on profile 3"), PASS, R_OK);
      set_entry(3, 0, 64'h0, 0, 0, {32'h0, IP4_SERVER}, KIND_NONE, 1);
      expect_item(item_of(udp4_packet(IP4_SERVER, IP4_BROADCAST, 67, 68), PORT_SERVER, 3, "dhcp4 on an entry of kind none"), DROP, R_SOURCE);
      set_entry(3, 0, 64'h0, 0, 0, {32'h0, IP4_SERVER}, KIND_DHCP4, 0);
      expect_item(item_of(udp4_packet(IP4_SERVER, IP4_BROADCAST, 67, 68), PORT_SERVER, 3, "dhcp4 on an invalid entry"), DROP, R_SOURCE);

      // every kind in every way of row 3, the other ways invalid
      set_entry(3, 1, 64'h0, 0, 0, {32'h0, IP4_ROGUE}, KIND_DHCP6, 0);
      for (int way = 0; way < 4; way++) begin
        for (int kind = 0; kind < 4; kind++) begin
          set_entry(3, way, 64'h0, 0, 0, {32'h0, IP4_ROGUE}, kind, 1);
          expect_item(item_of(udp4_packet(IP4_ROGUE, IP4_BROADCAST, 67, 68), PORT_SERVER, 3,
                              $sformatf("dhcp4 on way %0d of kind %0d", way, kind)),
                      kind == KIND_DHCP4 ? PASS : DROP, kind == KIND_DHCP4 ? R_OK : R_SOURCE);
          set_entry(3, way, 64'h0, 0, 0, IID_ROGUE, kind, 1);
          expect_item(item_of(udp6_packet(link_local(IID_ROGUE), DHCP6_CLIENT, 547, 546), PORT_SERVER, 3,
                              $sformatf("dhcp6 on way %0d of kind %0d", way, kind)),
                      kind == KIND_DHCP6 ? PASS : DROP, kind == KIND_DHCP6 ? R_OK : R_SOURCE);
          expect_item(item_of(ra_packet(link_local(IID_ROGUE), opt_mtu(1500)), PORT_ROUTER, 3,
                              $sformatf("ra on way %0d of kind %0d", way, kind)),
                      kind == KIND_ROUTER ? PASS : DROP, kind == KIND_ROUTER ? R_OK : R_SOURCE);
        end
        set_entry(3, way, 64'h0, 0, 0, IID_ROGUE, KIND_NONE, 0);
      end

      // disabled
      set_enable(0);
      expect_item(item_of(udp6_packet(link_local(IID_DHCP6), DHCP6_CLIENT, 547, 546), PORT_SERVER, 1, "dhcp6 disabled"), DROP, R_DISABLED);
      expect_item(item_of(udp6_packet(link_local(IID_ROGUE), DHCP6_CLIENT, 547, 546), PORT_NONE, 1, "rogue dhcp6 disabled"), DROP, R_DISABLED);
      expect_item(item_of(udp4_packet(IP4_ROGUE, IP4_BROADCAST, 67, 68), PORT_NONE, 1, "rogue dhcp4 disabled"), DROP, R_DISABLED);
      expect_item(item_of(udp4_packet(IP4_CLIENT, IP4_BROADCAST, 68, 67), PORT_NONE, 1, "dhcp4 discover disabled"), PASS, R_OK);
      set_enable(1);
      expect_item(item_of(udp4_packet(IP4_ROGUE, IP4_BROADCAST, 67, 68), PORT_SERVER, 1, "rogue dhcp4 enabled again"), DROP, R_SOURCE);

      // counts of class 1
      flush();
      idle(40);
      read_counters_exact('{64 + PORT_SERVER, 64 + PORT_ROUTER, 64 + PORT_NONE, 192 + PORT_SERVER, 192 + PORT_NONE});
      check_reasons('{R_OK, R_ROLE, R_SOURCE, R_DISABLED});
    endtask

    // counters read while no drop is in flight; a clear during drops leaves a range
    task read_counters_exact(int counters[$]);
      bit [31:0] data;
      longint low;
      longint high;
      foreach (counters[i]) begin
        apb_read_word(A_COUNTER + 4 * counters[i], data);
        model.counter_bounds(counters[i], cycle, cycle, low, high);
        if (data < low || data > high)
          fail($sformatf("counter %0d (class %0d port %0d) read %0d, expected %0d to %0d", counters[i], counters[i] / 64,
                         counters[i] % 64, data, low, high));
      end
    endtask

    // Bytes 0 and 1 of each eight-byte position behind the fixed header that starts no header read
    // as UDP port 547, so that a walk which selects a wrong position finds a DHCPv6 server there.
    function void decoy_ports(rag_packet p);
      bit starts[int];
      int at;
      int next_header;
      at = 40;
      next_header = p.data[6];
      while (is_extension(next_header) && at + 1 < p.data.size()) begin
        starts[at] = 1;
        if (next_header == NH_FRAGMENT) begin
          next_header = p.data[at];
          at += 8;
        end else if (next_header == NH_AUTH) begin
          next_header = p.data[at];
          at += (p.data[at + 1] + 2) * 4;
        end else begin
          next_header = p.data[at];
          at += (p.data[at + 1] + 1) * 8;
        end
      end
      starts[at] = 1;
      for (int q = 40; q + 1 < p.data.size(); q += 8) begin
        if (!starts.exists(q)) begin
          p.data[q] = 8'h02;
          p.data[q + 1] = 8'h23;
        end
      end
    endfunction

    // extension header chains
    task test_chains();
      int kinds[10] = '{NH_HOP_BY_HOP, NH_ROUTING, NH_FRAGMENT, NH_AUTH, NH_DEST_OPTIONS, NH_MOBILITY, NH_HIP, NH_SHIM6,
                        NH_EXPERIMENT1, NH_EXPERIMENT2};
      int types[$];
      int lengths[$];
      rag_item a;
      rag_item b;
      rag_item c;
      rag_packet p;
      bytes_t options;
      init();

      // zero to six headers inside the window
      for (int n = 0; n <= 6; n++) begin
        for (int rotation = 0; rotation < 2; rotation++) begin
          types.delete();
          lengths.delete();
          for (int i = 0; i < n; i++) begin
            types.push_back(kinds[(i + 3 * rotation + n) % 10]);
            lengths.push_back(8);
          end
          expect_item(item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, types, lengths, NH_ICMPV6,
                                           ra_bytes(options_standard(0)), n), PORT_ROUTER, 1, $sformatf("ra behind %0d headers", n)), PASS, R_OK);
          expect_item(item_of(chain_packet(link_local(IID_ROGUE), ALL_NODES, 255, types, lengths, NH_ICMPV6,
                                           ra_bytes(options_standard(0)), n), PORT_ROUTER, 1, $sformatf("rogue ra behind %0d headers", n)), DROP, R_SOURCE);
          expect_item(item_of(chain_packet(link_local(IID_DHCP6), DHCP6_CLIENT, 255, types, lengths, NH_UDP,
                                           dhcp6_bytes(), n), PORT_SERVER, 1, $sformatf("dhcp6 behind %0d headers", n)), PASS, R_OK);
          expect_item(item_of(chain_packet(link_local(IID_ROGUE), DHCP6_CLIENT, 255, types, lengths, NH_UDP,
                                           dhcp6_bytes(), n), PORT_SERVER, 1, $sformatf("rogue dhcp6 behind %0d headers", n)), DROP, R_SOURCE);
          expect_item(item_of(chain_packet({64'h2001_0db8_0000_0000, 64'h77}, {64'h2001_0db8_0000_0000, 64'h78}, 64, types, lengths,
                                           NH_TCP, tcp_header(5, 6), n), PORT_NONE, 1, $sformatf("tcp behind %0d headers", n)), PASS, R_OK);
        end
      end
      types.delete();
      lengths.delete();
      for (int i = 0; i < 7; i++) begin
        types.push_back(kinds[i % 10]);
        lengths.push_back(8);
      end
      expect_item(item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, types, lengths, NH_ICMPV6,
                                       ra_bytes(options_standard(0))), PORT_ROUTER, 1, "seven headers"), DROP, R_CHAIN);
      expect_item(item_of(chain_packet({64'h2001_0db8_0000_0000, 64'h77}, {64'h2001_0db8_0000_0000, 64'h78}, 64, types, lengths,
                                       NH_TCP, tcp_header(5, 6)), PORT_NONE, 1, "tcp behind seven headers"), DROP, R_CHAIN);
      expect_item(item_of(chain_packet({64'h2001_0db8_0000_0000, 64'h77}, {64'h2001_0db8_0000_0000, 64'h78}, 64, '{NH_DEST_OPTIONS, NH_AUTH},
                                       '{8, 20}, NH_TCP, tcp_header(5, 6)), PORT_NONE, 1, "authentication header of 20 bytes"), DROP, R_CHAIN);
      expect_item(item_of(chain_packet({64'h2001_0db8_0000_0000, 64'h77}, {64'h2001_0db8_0000_0000, 64'h78}, 64, '{NH_AUTH},
                                       '{24}, NH_TCP, tcp_header(5, 6)), PORT_NONE, 1, "authentication header of 24 bytes"), PASS, R_OK);

      // chains past the window
      a = item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{96}, NH_ICMPV6,
                               ra_bytes(options_standard(1))), PORT_ROUTER, 1, "authorized ra behind a long header");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      continue_item(a, PASS, R_OK, -1, b);
      a = item_of(chain_packet(link_local(IID_ROGUE), ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{96}, NH_ICMPV6,
                               ra_bytes(options_standard(1))), PORT_ROUTER, 1, "rogue ra behind a long header");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      continue_item(a, DROP, R_SOURCE, -1, b);
      a = item_of(chain_packet({64'h2001_0db8_0000_0000, IID_ROUTER1}, ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{96}, NH_ICMPV6,
                               ra_bytes(options_standard(1))), PORT_ROUTER, 1, "ra from global source behind a long header");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      continue_item(a, DROP, R_SOURCE, -1, b);
      a = item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 64, '{NH_DEST_OPTIONS}, '{96}, NH_ICMPV6,
                               ra_bytes(options_standard(1))), PORT_ROUTER, 1, "ra with hop limit 64 behind a long header");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      continue_item(a, DROP, R_HOPLIMIT, -1, b);
      a = item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{96}, NH_ICMPV6,
                               ra_bytes(options_standard(1))), PORT_NONE, 1, "ra from host port behind a long header");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      continue_item(a, DROP, R_ROLE, -1, b);
      a = item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{96}, NH_ICMPV6,
                               ra_bytes(options_standard(1, 64'h2001_0db9_0000_0000))), PORT_ROUTER, 1, "ra with bad prefix behind a long header");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      continue_item(a, DROP, R_PREFIX, -1, b);
      a = item_of(chain_packet(link_local(IID_DHCP6), DHCP6_CLIENT, 255, '{NH_DEST_OPTIONS}, '{120}, NH_UDP, dhcp6_bytes()),
                  PORT_SERVER, 1, "dhcp6 reply behind a long header");
      expect_item(a, HOLD, R_HOLD_CHAIN, 160);
      continue_item(a, PASS, R_OK, -1, b);
      a = item_of(chain_packet(link_local(IID_ROGUE), DHCP6_CLIENT, 255, '{NH_DEST_OPTIONS}, '{120}, NH_UDP, dhcp6_bytes()),
                  PORT_SERVER, 1, "rogue dhcp6 reply behind a long header");
      expect_item(a, HOLD, R_HOLD_CHAIN, 160);
      continue_item(a, DROP, R_SOURCE, -1, b);
      a = item_of(chain_packet(link_local(IID_DHCP6), DHCP6_CLIENT, 255, '{NH_DEST_OPTIONS}, '{120}, NH_UDP, dhcp6_bytes()),
                  PORT_ROUTER, 1, "dhcp6 reply from router port behind a long header");
      expect_item(a, HOLD, R_HOLD_CHAIN, 160);
      continue_item(a, DROP, R_ROLE, -1, b);
      a = item_of(chain_packet(link_local(IID_ROUTER1), DHCP6_CLIENT, 255, '{NH_DEST_OPTIONS}, '{120}, NH_UDP, dhcp6_bytes(40000, 546)),
                  PORT_SERVER, 1, "dhcp6 reply from router key behind a long header");
      expect_item(a, HOLD, R_HOLD_CHAIN, 160);
      continue_item(a, DROP, R_SOURCE, -1, b);
      a = item_of(chain_packet({64'h2001_0db8_0000_0000, 64'h77}, {64'h2001_0db8_0000_0000, 64'h78}, 64, '{NH_HOP_BY_HOP, NH_DEST_OPTIONS},
                               '{104, 16}, NH_TCP, tcp_header(5, 6)), PORT_NONE, 1, "tcp behind a long chain");
      expect_item(a, HOLD, R_HOLD_CHAIN, 144);
      continue_item(a, PASS, R_OK, -1, b);
      types.delete();
      lengths.delete();
      for (int i = 0; i < 6; i++) begin
        types.push_back(NH_DEST_OPTIONS);
        lengths.push_back(16);
      end
      types.push_back(NH_DEST_OPTIONS);
      lengths.push_back(8);
      expect_item(item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, types, lengths, NH_ICMPV6,
                                       ra_bytes(options_standard(0))), PORT_ROUTER, 1, "seventh header past the window"), DROP, R_CHAIN);
      void'(types.pop_back());
      void'(lengths.pop_back());
      a = item_of(chain_packet({64'h2001_0db8_0000_0000, 64'h77}, {64'h2001_0db8_0000_0000, 64'h78}, 64, types, lengths,
                               NH_TCP, tcp_header(5, 6)), PORT_NONE, 1, "tcp after six headers at the window end");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      continue_item(a, PASS, R_OK, -1, b);
      a = item_of(chain_packet({64'h2001_0db8_0000_0000, 64'h77}, {64'h2001_0db8_0000_0000, 64'h78}, 64,
                               '{NH_DEST_OPTIONS, NH_HOP_BY_HOP, NH_ROUTING, NH_MOBILITY, NH_HIP, NH_SHIM6},
                               '{96, 8, 8, 8, 8, 8}, NH_TCP, tcp_header(5, 6)), PORT_NONE, 1, "six headers across two windows");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      continue_item(a, PASS, R_OK, -1, b);

      // chain continuation with a new option hold
      options = options_standard(4);
      a = item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{96}, NH_ICMPV6, ra_bytes(options)),
                  PORT_ROUTER, 1, "ra behind a long header with options past the window");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      continue_item(a, HOLD, R_HOLD_OPTIONS, 264, b);
      if (b.tag_out == a.tag_out && b.done) fail("option hold of a chain continuation reused its tag");
      continue_item(b, PASS, R_OK, -1, c);
      options = options_standard(4);
      append(options, opt_raw(3, 0, 8));
      a = item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{96}, NH_ICMPV6, ra_bytes(options)),
                  PORT_ROUTER, 1, "chained ra with a broken option in its third window");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      continue_item(a, HOLD, R_HOLD_OPTIONS, 264, b);
      continue_item(b, DROP, R_MALFORMED, -1, c);

      // chain still open after its continuation
      a = item_of(chain_packet({64'h2001_0db8_0000_0000, 64'h77}, {64'h2001_0db8_0000_0000, 64'h78}, 64,
                               '{NH_DEST_OPTIONS, NH_DEST_OPTIONS, NH_DEST_OPTIONS}, '{120, 120, 120}, NH_TCP, tcp_header(5, 6)),
                  PORT_NONE, 1, "chain open after its continuation");
      expect_item(a, HOLD, R_HOLD_CHAIN, 160);
      continue_item(a, DROP, R_CHAIN, -1, b);
      a = item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255,
                               '{NH_DEST_OPTIONS, NH_HOP_BY_HOP, NH_HOP_BY_HOP, NH_HOP_BY_HOP, NH_HOP_BY_HOP, NH_HOP_BY_HOP, NH_DEST_OPTIONS},
                               '{96, 8, 8, 8, 8, 8, 8}, NH_ICMPV6, ra_bytes(options_standard(0))),
                  PORT_ROUTER, 1, "seventh header in the continuation");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      continue_item(a, DROP, R_CHAIN, -1, b);
      a = item_of(chain_packet({64'h2001_0db8_0000_0000, 64'h77}, {64'h2001_0db8_0000_0000, 64'h78}, 64,
                               '{NH_DEST_OPTIONS, NH_AUTH}, '{96, 12}, NH_TCP, tcp_header(5, 6)),
                  PORT_NONE, 1, "bad authentication header in the continuation");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      continue_item(a, DROP, R_CHAIN, -1, b);

      // header k of a first window at every position that it can reach, with every length, plain,
      // authentication and odd authentication
      for (int k = 1; k <= 6; k++) begin
        for (int position = 4 + k; position <= ((k == 1) ? 5 : 14); position++) begin
          for (int skip = 0; position + skip <= 15; skip++) begin
            for (int variant = 0; variant < 6; variant++) begin
              types.delete();
              lengths.delete();
              if (k > 1) begin
                types.push_back(NH_DEST_OPTIONS);
                lengths.push_back(8 * (position - 3 - k));
              end
              for (int i = 2; i < k; i++) begin
                types.push_back(kinds[(i + 4) % 10]);
                lengths.push_back(8);
              end
              types.push_back(variant % 3 == 0 ? NH_ROUTING : NH_AUTH);
              lengths.push_back(8 * (skip + 1) + ((variant % 3 == 2) ? 4 : 0));
              p = chain_packet(link_local(IID_ROGUE), DHCP6_CLIENT, 255, types, lengths, NH_UDP,
                               (variant < 3) ? dhcp6_bytes() : dhcp6_bytes(5353, 5353), skip);
              decoy_ports(p);
              a = item_of(p, PORT_SERVER, 1, $sformatf("header %0d of variant %0d at position %0d, %0d bytes", k, variant, position,
                                                       lengths[lengths.size() - 1]));
              a.follow = 1;
              send(a);
              send_idle(1);
            end
          end
        end
        flush();
      end

      // the same from byte 0 of a continuation window; a header that reaches its end leaves the chain open
      for (int k = 1; k <= 5; k++) begin
        for (int position = k - 1; position <= ((k == 1) ? 0 : 14); position++) begin
          for (int skip = 0; position + skip <= 15; skip++) begin
            for (int variant = 0; variant < 6; variant++) begin
              types = '{NH_DEST_OPTIONS};
              lengths = '{96};
              if (k > 1) begin
                types.push_back(NH_DEST_OPTIONS);
                lengths.push_back(8 * (position + 2 - k));
              end
              for (int i = 2; i < k; i++) begin
                types.push_back(kinds[(i + 4) % 10]);
                lengths.push_back(8);
              end
              types.push_back(variant % 3 == 0 ? NH_ROUTING : NH_AUTH);
              lengths.push_back(8 * (skip + 1) + ((variant % 3 == 2) ? 4 : 0));
              p = chain_packet(link_local(IID_ROGUE), DHCP6_CLIENT, 255, types, lengths, NH_UDP,
                               (variant < 3) ? dhcp6_bytes() : dhcp6_bytes(5353, 5353), skip);
              decoy_ports(p);
              a = item_of(p, PORT_SERVER, 1, $sformatf("header %0d of variant %0d at continuation position %0d, %0d bytes", k,
                                                       variant, position, lengths[lengths.size() - 1]));
              a.follow = 1;
              send(a);
              send_idle(3);
            end
          end
        end
        flush();
      end
      a = item_of(chain_packet({64'h2001_0db8_0000_0000, 64'h77}, {64'h2001_0db8_0000_0000, 64'h78}, 64,
                               '{NH_DEST_OPTIONS, NH_DEST_OPTIONS}, '{96, 200}, NH_TCP, tcp_header(5, 6)),
                  PORT_NONE, 1, "continuation whose first header ends past its window");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      continue_item(a, DROP, R_CHAIN, -1, b);

      // upper layer and authentication header at every eight-byte position of a first window
      for (int position = 5; position <= 14; position++) begin
        types.delete();
        lengths.delete();
        if (position > 5) begin
          types.push_back(NH_DEST_OPTIONS);
          lengths.push_back(8 * (position - 5));
        end
        types.push_back(NH_HOP_BY_HOP);
        lengths.push_back(8);
        send(item_of(chain_packet(link_local(IID_ROGUE), DHCP6_CLIENT, 255, types, lengths, NH_UDP, dhcp6_bytes(), position),
                     PORT_SERVER, 1, $sformatf("rogue dhcp6 after a header at position %0d", position)));
        send(item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, types, lengths, NH_ICMPV6,
                                  ra_bytes(opt_mtu(1500)), position), PORT_ROUTER, 1, $sformatf("ra after a header at position %0d", position)));
        send(item_of(chain_packet(link_local(IID_ROGUE), ALL_NODES, 255, types, lengths, NH_ICMPV6,
                                  ra_bytes(opt_mtu(1500)), position), PORT_ROUTER, 1, $sformatf("rogue ra after a header at position %0d", position)));
        for (int skip = 0; position + skip <= 15; skip++) begin
          types.delete();
          lengths.delete();
          if (position > 5) begin
            types.push_back(NH_DEST_OPTIONS);
            lengths.push_back(8 * (position - 5));
          end
          types.push_back(NH_AUTH);
          lengths.push_back(8 * (skip + 1));
          a = item_of(chain_packet(link_local(IID_ROGUE), DHCP6_CLIENT, 255, types, lengths, NH_UDP, dhcp6_bytes(), skip),
                      PORT_SERVER, 1, $sformatf("authentication header of %0d bytes at position %0d", 8 * (skip + 1), position));
          a.follow = 2;
          send(a);
          lengths[lengths.size() - 1] = 8 * (skip + 1) + 4;
          send(item_of(chain_packet(link_local(IID_ROGUE), DHCP6_CLIENT, 255, types, lengths, NH_UDP, dhcp6_bytes(), skip),
                       PORT_SERVER, 1, $sformatf("odd authentication header at position %0d", position), DROP, R_CHAIN));
          send_idle(1);
        end
        flush();
      end

      // the same in a continuation window, from its byte 0
      for (int position = 0; position <= 14; position++) begin
        types.delete();
        lengths.delete();
        types.push_back(NH_DEST_OPTIONS);
        lengths.push_back(96);
        if (position > 0) begin
          types.push_back(NH_DEST_OPTIONS);
          lengths.push_back(8 * position);
        end
        types.push_back(NH_HOP_BY_HOP);
        lengths.push_back(8);
        a = item_of(chain_packet(link_local(IID_ROGUE), DHCP6_CLIENT, 255, types, lengths, NH_UDP, dhcp6_bytes(), position),
                    PORT_SERVER, 1, $sformatf("rogue dhcp6 after a header at continuation position %0d", position));
        a.follow = 1;
        send(a);
        a = item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, types, lengths, NH_ICMPV6, ra_bytes(opt_mtu(1500)), position),
                    PORT_ROUTER, 1, $sformatf("ra after a header at continuation position %0d", position));
        a.follow = 3;
        send(a);
        types[types.size() - 1] = NH_AUTH;
        lengths[lengths.size() - 1] = 8 * random_range(1, 16 - position);
        a = item_of(chain_packet(link_local(IID_ROGUE), DHCP6_CLIENT, 255, types, lengths, NH_UDP, dhcp6_bytes(), position),
                    PORT_SERVER, 1, $sformatf("authentication header at continuation position %0d", position));
        a.follow = 5;
        send(a);
        send_idle(4);
      end
      flush();

      // a first fragment as the first to sixth header
      for (int n = 0; n < 6; n++) begin
        rag_packet p;
        p = new(n);
        p.start_ipv6(link_local(IID_ROUTER1), ALL_NODES, 255);
        for (int i = 0; i < n; i++) p.add_header(kinds[(i + 4) % 10], kinds[(i + 4) % 10] == NH_AUTH ? ext_auth(0) : ext_generic(8));
        p.add_header(NH_FRAGMENT, ext_fragment(0, 1, 32'h00f0_0000 + n));
        p.add_upper(NH_ICMPV6, ra_bytes(opt_mtu(1500)));
        p.finish_ipv6();
        send(item_of(p, PORT_ROUTER, 1, $sformatf("ra in a first fragment as header %0d", n + 1), DROP, R_FRAGMENT));
        p = new(n + 10);
        p.start_ipv6(link_local(IID_ROUTER1), ALL_NODES, 255);
        for (int i = 0; i < n; i++) p.add_header(kinds[(i + 4) % 10], kinds[(i + 4) % 10] == NH_AUTH ? ext_auth(0) : ext_generic(8));
        p.add_header(NH_FRAGMENT, ext_fragment(0, 0, 32'h00f1_0000 + n));
        p.add_upper(NH_ICMPV6, ra_bytes(opt_mtu(1500)));
        p.finish_ipv6();
        send(item_of(p, PORT_ROUTER, 1, $sformatf("ra in an atomic fragment as header %0d", n + 1), PASS, R_OK));
        p = new(n + 20);
        p.start_ipv6(link_local(IID_ROUTER1), ALL_NODES, 255);
        for (int i = 0; i < n; i++) p.add_header(kinds[(i + 4) % 10], kinds[(i + 4) % 10] == NH_AUTH ? ext_auth(0) : ext_generic(8));
        p.add_header(NH_FRAGMENT, ext_fragment(3 + n, 1, 32'h00f2_0000 + n));
        p.add_upper(NH_ICMPV6, ra_bytes(opt_mtu(1500)));
        p.finish_ipv6();
        send(item_of(p, PORT_ROUTER, 1, $sformatf("later fragment as header %0d", n + 1), PASS, R_OK));
      end
      flush();

      // held chains at full rate, continued one cycle after their hold
      for (int i = 0; i < 24; i++) begin
        a = item_of(chain_packet(link_local(i % 3 == 0 ? IID_ROGUE : IID_ROUTER1), ALL_NODES, 255, '{NH_DEST_OPTIONS},
                                 '{96 + 8 * (i % 4)}, NH_ICMPV6, ra_bytes(options_standard(i % 5)), i), PORT_ROUTER, 1, "chained ra at full rate");
        a.follow = 1 + (i % 3);
        send(a);
      end
      flush();
      check_reasons('{R_OK, R_HOLD_CHAIN, R_HOLD_OPTIONS, R_SOURCE, R_CHAIN, R_ROLE, R_HOPLIMIT, R_PREFIX, R_MALFORMED});
    endtask

    // bytes of ones past the packet end, and an unknown option made of ones
    function bytes_t ones(int count);
      bytes_t b;
      for (int i = 0; i < count; i++) b.push_back(8'hff);
      return b;
    endfunction

    function bytes_t opt_ones(int units);
      bytes_t b;
      b = ones(8 * units);
      b[1] = units;
      return b;
    endfunction

    // an unknown option of zeros, so that a walk that lands inside it reads a length of 0
    function bytes_t opt_blank(int units);
      bytes_t b;
      b.push_back(24);
      b.push_back(units);
      for (int i = 2; i < 8 * units; i++) b.push_back(0);
      return b;
    endfunction

    // One option for a slot and the verdict that it earns, or 0 where it does not fit. Each variant
    // sets a bit of the type, length or prefix length that decides the verdict alone. Row 4 holds
    // four /64 entries and row 5 one entry of length 1, so that every prefix length bit matters.
    localparam int SLOT_PROBES = 23;

    function bit slot_probe(int variant, int position, bit [63:0] allowed, bit [63:0] allowed_short, int bit_index,
                            output bytes_t option, output int profile, output int verdict, output int reason, output string name);
      int short_types[8] = '{1, 2, 7, 11, 19, 35, 67, 131};
      int long_units[3] = '{5, 6, 12};
      int units;
      units = (position <= 13) ? 3 : 16 - position;
      profile = 4;
      verdict = DROP;
      reason = R_MALFORMED;
      if (variant < 11 && position > 12) return 0;
      if (variant >= 11 && variant < 14 && position + long_units[variant - 11] > 16) return 0;
      if (variant == 0) begin
        option = opt_prefix(64, {allowed ^ (64'h1 << bit_index), 64'h0});
        reason = R_PREFIX;
        name = "prefix missing a bit";
      end else if (variant == 1) begin
        option = opt_prefix(129, {allowed, 64'h0});
        name = "prefix length 129";
      end else if (variant == 2) begin
        option = opt_prefix(0, {allowed_short, 64'h0});
        profile = 5;
        reason = R_PREFIX;
        name = "prefix length 0";
      end else if (variant < 11) begin
        option = opt_prefix(1 << (variant - 3), {allowed_short, 64'h0});
        profile = 5;
        verdict = PASS;
        reason = R_OK;
        name = $sformatf("prefix length %0d", 1 << (variant - 3));
      end else if (variant < 14) begin
        option = opt_prefix(64, {allowed, 64'h0}, long_units[variant - 11]);
        name = $sformatf("prefix option of length %0d", long_units[variant - 11]);
      end else if (variant == 14) begin
        option = opt_prefix(64, {allowed, 64'h0}, units);
        name = $sformatf("prefix option of length %0d", units);
      end else begin
        option = opt_raw(short_types[variant - 15], units, 8 * units);
        verdict = PASS;
        reason = R_OK;
        name = $sformatf("option of type %0d", short_types[variant - 15]);
      end
      return 1;
    endfunction

    // ra options
    task test_options();
      int slots;
      int probe_profile;
      int probe_verdict;
      int probe_reason;
      string probe_name;
      int types[$];
      int lengths[$];
      bit [63:0] allowed[4];
      rag_item a;
      rag_item b;
      rag_item c;
      rag_item d;
      rag_packet p;
      bytes_t options;
      bytes_t probe;
      init();
      slots = model.slots;

      // some holds here are left unfinished; without ageing their entries stay predictable
      apb_write_word(A_AGE, 32'd0);

      // exactly the slots, then one more
      options.delete();
      for (int i = 0; i < slots; i++) append(options, opt_mtu(1280 + i));
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 1, "ra with one option a slot"), PASS, R_OK);
      append(options, opt_mtu(1500));
      a = item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 1, "ra with one option more than slots");
      expect_item(a, HOLD, R_HOLD_OPTIONS, 56 + 8 * slots);
      continue_item(a, PASS, R_OK, -1, b);
      options.delete();
      for (int i = 0; i < slots + 1; i++) append(options, opt_mtu(1280 + i));
      append(options, opt_prefix(64, {64'h2001_0db9_0000_0000, 64'h0}));
      a = item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 1, "bad prefix past the slots");
      expect_item(a, HOLD, R_HOLD_OPTIONS, 56 + 8 * slots);
      continue_item(a, DROP, R_PREFIX, -1, b);

      // held twice, ten prefixes
      options.delete();
      for (int i = 0; i < 10; i++) append(options, opt_prefix(64, {PREFIX_DOC | (i << 16), 64'h0}));
      a = item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 1, "ra with ten prefixes");
      if (slots >= 4) begin
        expect_item(a, HOLD, R_HOLD_OPTIONS, 120);
        continue_item(a, HOLD, R_HOLD_OPTIONS, 248, b);
        continue_item(b, PASS, R_OK, -1, c);
      end else begin
        a.follow = 1;
        send(a);
        wait_final(a);
      end
      options.delete();
      append(options, options_standard(1));
      for (int i = 0; i < 3; i++) append(options, opt_prefix(64, {PREFIX_DOC | (i << 16), 64'h0}));
      append(options, opt_raw(25, 0, 8));
      a = item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 1, "broken option in the second window");
      expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
      continue_item(a, DROP, R_MALFORMED, -1, b);
      options.delete();
      append(options, options_standard(1));
      for (int i = 0; i < 3; i++) append(options, opt_prefix(64, {PREFIX_DOC | (i << 16), 64'h0}));
      append(options, opt_prefix(64, {64'h2001_0db9_0000_0000, 64'h0}));
      a = item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 1, "bad prefix in the second window");
      expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
      continue_item(a, DROP, R_PREFIX, -1, b);
      options.delete();
      append(options, options_standard(2));
      append(options, opt_prefix(64, {PREFIX_DOC, 64'h0}, 5));
      a = item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 1, "prefix option of length 5 in the second window");
      expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
      continue_item(a, DROP, R_MALFORMED, -1, b);

      // options running past the packet end
      options = options_standard(1);
      append(options, opt_raw(24, 3, 24));
      p = ra_packet(link_local(IID_ROUTER1), options);
      p.finish_ipv6(p.data.size() - 40 - 8);
      expect_item(item_of(p, PORT_ROUTER, 1, "option past the end inside the window"), DROP, R_MALFORMED);
      options = options_standard(1);
      append(options, opt_raw(24, 10, 80));
      p = ra_packet(link_local(IID_ROUTER1), options);
      p.finish_ipv6(p.data.size() - 40 - 8);
      expect_item(item_of(p, PORT_ROUTER, 1, "option past the end and the window"), DROP, R_MALFORMED);
      options = options_standard(1);
      append(options, opt_raw(24, 10, 80));
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 1, "option past the window"), PASS, R_OK);
      append(options, opt_mtu(1500));
      a = item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 1, "option past the window and one more");
      expect_item(a, HOLD, R_HOLD_OPTIONS, 184);
      continue_item(a, PASS, R_OK, -1, b);
      options = options_standard(0);
      append(options, opt_raw(25, 3, 24));
      append(options, opt_raw(24, 2, 16));
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 1, "unknown options"), PASS, R_OK);

      // options other than prefix information are passed unread past the window, so one
      // longer than a window moves the walk to its end
      options = options_standard(0);
      append(options, opt_raw(24, 20, 160));
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 1, "option longer than a window"), PASS, R_OK);
      append(options, opt_raw(24, 20, 160));
      append(options, opt_mtu(1500));
      a = item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 1, "two options longer than a window");
      expect_item(a, HOLD, R_HOLD_OPTIONS, 232);
      continue_item(a, HOLD, R_HOLD_OPTIONS, 392, b);
      c = b.continuation();
      c.label = "two options longer than a window, abandoned";
      c.tag = {6'd62, 4'd0};
      expect_item(c, DROP, R_TAG);
      continue_item(b, PASS, R_OK, -1, c);

      // rdnss options ahead of a prefix, in row 8 with one /64 and policy 0
      set_entry(8, 0, 64'h2001_0db8_0c0c_0001, 64, 1, IID_ROUTER1, KIND_ROUTER, 1);
      options = opt_source_link(48'h0211_2233_4401);
      append(options, opt_rdnss(8));
      append(options, opt_prefix(64, {64'h2001_0db8_0c0c_0001, 64'h0}));
      p = ra_packet(link_local(IID_ROUTER1), options);
      if (p.data.size() != 232) fail($sformatf("rdnss ra of %0d bytes, expected 232", p.data.size()));
      a = item_of(p, PORT_ROUTER, 8, "rdnss of eight servers ahead of a prefix");
      expect_item(a, HOLD, R_HOLD_OPTIONS, 200);
      continue_item(a, PASS, R_OK, -1, b);
      options = opt_source_link(48'h0211_2233_4401);
      append(options, opt_rdnss(5));
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 8, "rdnss of five servers last"), PASS, R_OK);
      append(options, opt_prefix(64, {64'h2001_0db8_0c0c_0001, 64'h0}));
      a = item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 8, "rdnss of five servers ahead of a prefix");
      expect_item(a, HOLD, R_HOLD_OPTIONS, 152);
      continue_item(a, PASS, R_OK, -1, b);
      options = options_standard(1, 64'h2001_0db8_0c0c_0001);
      append(options, opt_prefix(64, {64'h2001_0db8_0c0c_0001, 64'h0}, 5));
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 8, "prefix option of length 5 across the window end"),
                  DROP, R_MALFORMED);

      // a long option that moves the walk to 2,040 or to 2,048
      for (int units = 247; units <= 248; units++) begin
        options = opt_source_link(48'h0211_2233_4401);
        append(options, opt_raw(24, units, 8 * units));
        append(options, opt_mtu(1500));
        a = item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 8, $sformatf("option of %0d units", units));
        if (units == 247) begin
          expect_item(a, HOLD, R_HOLD_OPTIONS, 2040);
          continue_item(a, PASS, R_OK, -1, b);
        end else expect_item(a, DROP, R_PENDING);
      end

      // payload length 0 takes the packet end as 4095
      options.delete();
      for (int i = 0; i < slots + 1; i++) append(options, opt_mtu(1280 + i));
      append(options, opt_raw(5, 0, 8));
      p = ra_packet(link_local(IID_ROUTER1), options);
      p.finish_ipv6(0);
      a = item_of(p, PORT_ROUTER, 1, "ra with payload length 0");
      expect_item(a, HOLD, R_HOLD_OPTIONS, 56 + 8 * slots);
      continue_item(a, DROP, R_MALFORMED, -1, b);

      // four allowed /64 prefixes: exact ones in every slot at every position of a continuation window,
      // then each of the 64 bits of each entry missed in every slot
      allowed[0] = 64'ha5c3_0f96_5a3c_f069;
      allowed[1] = ~allowed[0];
      allowed[2] = 64'h3c69_d2b4_c396_2d4b;
      allowed[3] = ~allowed[2];
      for (int e = 0; e < 4; e++) set_entry(4, e, allowed[e], 64, 1, e == 0 ? IID_ROUTER1 : 64'h0, KIND_ROUTER, e == 0);
      for (int slot = 0; slot < slots; slot++) begin
        for (int position = slot; position <= 12; position++) begin
          for (int e = 0; e < 4; e++) begin
            if (slot == 0 && position > 0) continue;
            options.delete();
            for (int i = 0; i < slots; i++) append(options, opt_mtu(1280 + i));
            for (int i = 0; i + 1 < slot; i++) append(options, opt_mtu(1400 + i));
            if (slot > 0) append(options, opt_raw(24, position - slot + 1, 8 * (position - slot + 1)));
            append(options, opt_prefix(64, {allowed[e], 64'h0 + position}));
            a = item_of(ra_packet(link_local(IID_ROUTER1), options, 255, 0, position), PORT_ROUTER, 4,
                        $sformatf("prefix of entry %0d in slot %0d at position %0d", e, slot, position), HOLD, R_HOLD_OPTIONS, 56 + 8 * slots);
            a.follow = 1;
            send(a);
            send_idle(2);
          end
        end
        flush();
      end
      for (int slot = 0; slot < slots; slot++) begin
        for (int e = 0; e < 4; e++) begin
          for (int bit_index = 0; bit_index < 64; bit_index++) begin
            options.delete();
            for (int i = 0; i < slots; i++) append(options, opt_mtu(1280 + i));
            for (int i = 0; i < slot; i++) append(options, opt_mtu(1400 + i));
            append(options, opt_prefix(64, {allowed[e] ^ (64'h1 << bit_index), 64'h0}));
            a = item_of(ra_packet(link_local(IID_ROUTER1), options, 255, 0, bit_index), PORT_ROUTER, 4,
                        $sformatf("prefix of entry %0d missing bit %0d in slot %0d", e, bit_index, slot), HOLD, R_HOLD_OPTIONS, 56 + 8 * slots);
            a.follow = 1;
            send(a);
            send_idle(2);
          end
        end
        flush();
      end

      // Every header bit in every slot at every position that the slot can reach. The window around
      // the option is filled with ones, so that a position select that leaks changes the verdict.
      set_entry(5, 0, allowed[0], 1, 1, IID_ROUTER1, KIND_ROUTER, 1);
      for (int slot = 0; slot < slots; slot++) begin
        for (int position = slot; position <= ((slot == 0) ? 0 : 15); position++) begin
          for (int variant = 0; variant < SLOT_PROBES; variant++) begin
            if (!slot_probe(variant, position, allowed[(slot + position) % 4], allowed[0], (7 * slot + position) % 64, probe,
                            probe_profile, probe_verdict, probe_reason, probe_name)) continue;
            options.delete();
            for (int i = 0; i < slots; i++) append(options, opt_mtu(1280 + i));
            for (int i = 0; i + 1 < slot; i++) append(options, opt_ones(1));
            if (slot > 0) append(options, opt_ones(position - slot + 1));
            append(options, probe);
            p = ra_packet(link_local(IID_ROUTER1), options, 255, 0, position);
            p.add_bytes(ones(128));
            a = item_of(p, PORT_ROUTER, probe_profile, $sformatf("%s in slot %0d at position %0d", probe_name, slot, position),
                        HOLD, R_HOLD_OPTIONS, 56 + 8 * slots);
            a.expect_next_verdict = probe_verdict;
            a.expect_next_reason = probe_reason;
            a.follow = 1;
            send(a);
            send_idle(2);
          end
        end
        flush();
      end

      // Slot 0 reaches positions 2 to 15 behind the RA header of a chain continuation. Byte 2 of
      // that window (L3 offset 138) is ignored by the walk and is set to ones for the same reason.
      for (int position = 2; position <= 15; position++) begin
        for (int variant = 0; variant < SLOT_PROBES; variant++) begin
          if (!slot_probe(variant, position, allowed[position % 4], allowed[0], position % 64, probe, probe_profile,
                          probe_verdict, probe_reason, probe_name)) continue;
          types = '{NH_DEST_OPTIONS};
          lengths = '{96};
          if (position > 2) begin
            types.push_back(NH_DEST_OPTIONS);
            lengths.push_back(8 * (position - 2));
          end
          p = chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, types, lengths, NH_ICMPV6, ra_bytes(probe), position);
          p.add_bytes(ones(128));
          p.data[138] = 8'hff;
          a = item_of(p, PORT_ROUTER, probe_profile, $sformatf("%s in slot 0 at continuation position %0d", probe_name, position),
                      HOLD, R_HOLD_CHAIN, 136);
          a.expect_next_verdict = probe_verdict;
          a.expect_next_reason = probe_reason;
          a.follow = 1;
          send(a);
          send_idle(2);
        end
      end
      flush();

      // slot 0 in a first window, with traffic class and flow label of ones
      for (int position = 7; position <= 15; position++) begin
        for (int variant = 0; variant < SLOT_PROBES; variant++) begin
          if (!slot_probe(variant, position, allowed[position % 4], allowed[0], (position + 5) % 64, probe, probe_profile,
                          probe_verdict, probe_reason, probe_name)) continue;
          types.delete();
          lengths.delete();
          if (position > 7) begin
            types.push_back(NH_DEST_OPTIONS);
            lengths.push_back(8 * (position - 7));
          end
          p = chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, types, lengths, NH_ICMPV6, ra_bytes(probe), position);
          p.add_bytes(ones(128));
          p.data[0] = 8'h6f;
          for (int i = 1; i < 4; i++) p.data[i] = 8'hff;
          send(item_of(p, PORT_ROUTER, probe_profile, $sformatf("%s in slot 0 at first window position %0d", probe_name, position),
                       probe_verdict, probe_reason));
        end
      end
      flush();

      // Walks from every start position. In shape 0 every option takes one unit but the one in slot
      // turn; in shape 1 the fourth option ends at position turn and the fifth takes the given units.
      // The options fill the window, whose end is also the packet end, or spill over it by one unit.
      // Place 0 is an option continuation, 1 a chain continuation and 2 a first window. The padding
      // of the extension header ahead of the RA is zero, so a walk that lands inside it reads an
      // option of length 0, as it does on the RA header.
      for (int place = 0; place < 3; place++) begin
        for (int start = 0; start <= 15; start++) begin
          if ((place == 0 && start != 0) || (place == 1 && start < 2) || (place == 2 && start < 7)) continue;
          for (int shape = 0; shape < 2; shape++) begin
            for (int turn = 0; turn <= 15; turn++) begin
              if (shape == 0 && (turn >= slots || start + turn > 15)) continue;
              if (shape == 1 && turn <= start + 4) continue;
              for (int units = 1; units <= 16; units++) begin
                int widths[$];
                widths.delete();
                if (shape == 0) for (int i = 0; i < turn; i++) widths.push_back(1);
                else widths = '{1, 1, 1, turn - start - 3};
                widths.push_back(units);
                if (shape == 0 && start + turn + units > 17) continue;
                if (shape == 1 && turn + units > 17) continue;
                for (int i = (shape == 0) ? start + turn + units : turn + units; i < 16; i++) widths.push_back(1);
                options.delete();
                foreach (widths[i]) append(options, (widths[i] == 1) ? opt_mtu(1280 + i) : opt_blank(widths[i]));
                if (place == 0) begin
                  probe = options;
                  options.delete();
                  for (int i = 0; i < slots; i++) append(options, opt_mtu(1280 + i));
                  append(options, probe);
                  p = ra_packet(link_local(IID_ROUTER1), options, 255, 0, units);
                end else begin
                  types.delete();
                  lengths.delete();
                  if (place == 1) begin
                    types.push_back(NH_DEST_OPTIONS);
                    lengths.push_back(96);
                  end
                  if (start > ((place == 1) ? 2 : 7)) begin
                    types.push_back(NH_DEST_OPTIONS);
                    lengths.push_back(8 * (start - ((place == 1) ? 2 : 7)));
                  end
                  p = chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, types, lengths, NH_ICMPV6, ra_bytes(options), units);
                  if (place == 1) for (int i = 144; i < 136 + 8 * (start - 2); i++) p.data[i] = 0;
                  else for (int i = 48; i < 40 + 8 * (start - 7); i++) p.data[i] = 0;
                end
                a = item_of(p, PORT_ROUTER, 1, $sformatf("walk of place %0d from position %0d, shape %0d turn %0d, %0d units",
                                                        place, start, shape, turn, units));
                a.follow = 1;
                send(a);
                send_idle(3);
              end
            end
          end
          flush();
        end
      end

      // Entry lengths 1 to 64 in every slot, against the first bit inside the entry, the bits outside
      // it, and an option prefix one bit shorter. The entries of a row differ in their first two bits,
      // so one entry decides; lengths 1 and 2 take a row of one valid entry for each entry.
      for (int row_index = 0; row_index < 70; row_index++) begin
        int length;
        int first_entry;
        int last_entry;
        int row;
        int order[10] = '{0, 1, 3, 5, 6, 8, 2, 4, 7, 9};
        bit [319:0] value;
        if (row_index < 62) begin
          length = row_index + 3;
          first_entry = 0;
          last_entry = 3;
        end else begin
          length = (row_index - 62) / 4 + 1;
          first_entry = (row_index - 62) % 4;
          last_entry = first_entry;
        end
        row = 100 + row_index;
        value = '0;
        for (int e = first_entry; e <= last_entry; e++) begin
          value[80*e +: 64] = {e[1:0], allowed[2][61:0]};
          value[80*e + 64 +: 7] = length;
          value[80*e + 71] = 1;
        end
        value[72] = 1;
        apb_write_word(source_address(0, row, 0), IID_ROUTER1[31:0]);
        apb_write_word(source_address(0, row, 1), IID_ROUTER1[63:32]);
        foreach (order[i]) write_row_word(row, value, order[i]);
        for (int e = first_entry; e <= last_entry; e++) begin
          for (int slot = 0; slot < slots; slot++) begin
            for (int check = 0; check < 4; check++) begin
              bit [63:0] prefix;
              int prefix_length;
              int verdict;
              int reason;
              prefix = value[80*e +: 64];
              prefix_length = 64;
              verdict = PASS;
              reason = R_OK;
              if (check == 0) begin
                prefix[64 - length] = !prefix[64 - length];
                verdict = DROP;
                reason = R_PREFIX;
              end else if (check < 3) begin
                prefix = prefix ^ ((64'h1 << (64 - length)) - 1);
                if (check == 2) prefix_length = length;
              end else begin
                prefix_length = length - 1;
                verdict = DROP;
                reason = R_PREFIX;
              end
              options.delete();
              if (88 + 8 * slot > 128) for (int i = 0; i < slots; i++) append(options, opt_mtu(1280 + i));
              for (int i = 0; i < slot; i++) append(options, opt_mtu(1400 + i));
              append(options, opt_prefix(prefix_length, {prefix, 64'h0}));
              a = item_of(ra_packet(link_local(IID_ROUTER1), options, 255, 0, check), PORT_ROUTER, row,
                          $sformatf("entry %0d of length %0d, check %0d in slot %0d", e, length, check, slot));
              if (88 + 8 * slot > 128) begin
                a.expect_verdict = HOLD;
                a.expect_reason = R_HOLD_OPTIONS;
                a.expect_resume = 56 + 8 * slots;
                a.expect_next_verdict = verdict;
                a.expect_next_reason = reason;
                a.follow = 1;
                send(a);
                send_idle(3);
              end else begin
                a.expect_verdict = verdict;
                a.expect_reason = reason;
                send(a);
              end
            end
          end
        end
        flush();
      end

      // held at full rate and continued at once
      for (int i = 0; i < 30; i++) begin
        options = options_standard(i % 9);
        a = item_of(ra_packet(link_local(i % 4 == 0 ? IID_ROGUE : IID_ROUTER1), options, 255, 0, i), PORT_ROUTER, 1, "ra at full rate");
        a.follow = 1;
        send(a);
      end
      flush();
      check_reasons('{R_OK, R_HOLD_OPTIONS, R_MALFORMED, R_PREFIX, R_TAG, R_SOURCE, R_PENDING});
    endtask

    // fragments
    function rag_item later_fragment6(bit [127:0] source, bit [127:0] destination, bit [31:0] identification,
                                                int port, string label, int offset = 185);
      return item_of(fragment6_packet(source, destination, offset, 1, identification, NH_UDP, udp_header(9, 9, 9)),
                     port, 1, label);
    endfunction

    // a fragment header behind a destination options header that ends past the first window
    function rag_packet fragment_after_chain(bit [127:0] source, bit [127:0] destination, int gap, int offset, bit more,
                                             bit [31:0] identification, int upper, bytes_t upper_bytes, int salt = 0);
      rag_packet p = new(salt);
      p.start_ipv6(source, destination, 255);
      p.add_header(NH_DEST_OPTIONS, ext_generic(96, salt));
      if (gap > 0) p.add_header(NH_DEST_OPTIONS, ext_generic(gap, salt + 1));
      p.add_header(NH_FRAGMENT, ext_fragment(offset, more, identification));
      p.add_upper(upper, upper_bytes);
      p.finish_ipv6();
      return p;
    endfunction

    task test_fragments();
      bit [127:0] source;
      bit [127:0] destination;
      bit [127:0] other_destination;
      bit [31:0] identification;
      bit [31:0] change;
      rag_item a;
      rag_item b;
      rag_item items[$];
      rag_packet p;
      init();
      source = link_local(IID_ROGUE);
      destination = DHCP6_CLIENT;

      // no record, pass record, drop record
      expect_item(later_fragment6(source, destination, 32'h1000_0001, PORT_SERVER, "later fragment without a first"), PASS, R_OK);
      expect_item(item_of(fragment6_packet({64'h2001_0db8_0000_0000, 64'h1}, destination, 0, 1, 32'h1000_0002, NH_UDP,
                                           udp_header(1000, 2000, 1400)), PORT_NONE, 1, "first fragment of udp"), PASS, R_OK);
      expect_item(later_fragment6({64'h2001_0db8_0000_0000, 64'h1}, destination, 32'h1000_0002, PORT_NONE, "later fragment of udp"), PASS, R_OK);

      // later fragments 1 to 8 windows behind their first fragment
      for (int distance = 1; distance <= 8; distance++) begin
        identification = 32'h2000_0000 + distance;
        a = item_of(fragment6_packet(source, destination, 0, 1, identification, NH_UDP, dhcp6_bytes()), PORT_SERVER, 1,
                    $sformatf("rogue dhcp6 first fragment, distance %0d", distance), DROP, R_SOURCE);
        send(a);
        for (int i = 1; i < distance; i++) send(filler_item(i));
        b = later_fragment6(source, destination, identification, PORT_SERVER, $sformatf("later fragment %0d behind", distance));
        b.expect_verdict = DROP;
        b.expect_reason = R_SOURCE;
        send(b);
      end
      flush();

      // ra in a first fragment
      identification = 32'h3000_0001;
      send(item_of(fragment6_packet(link_local(IID_ROUTER1), ALL_NODES, 0, 1, identification, NH_ICMPV6, ra_bytes(options_standard(1))),
                   PORT_ROUTER, 1, "ra first fragment", DROP, R_FRAGMENT));
      b = later_fragment6(link_local(IID_ROUTER1), ALL_NODES, identification, PORT_ROUTER, "later fragment of ra");
      b.expect_verdict = DROP;
      b.expect_reason = R_FRAGMENT;
      send(b);
      flush();

      // ipv4
      send(item_of(udp4_packet(IP4_ROGUE, IP4_BROADCAST, 67, 68, 5, 0, 16'h4444, 1, 0), PORT_SERVER, 1, "rogue dhcp4 first fragment", DROP, R_SOURCE));
      send(item_of(udp4_packet(IP4_ROGUE, IP4_BROADCAST, 67, 68, 5, 0, 16'h4444, 0, 185), PORT_SERVER, 1, "dhcp4 later fragment", DROP, R_SOURCE));
      send(filler_item(7));
      send(item_of(udp4_packet(IP4_ROGUE, IP4_BROADCAST, 67, 68, 5, 0, 16'h4444, 1, 370), PORT_SERVER, 1, "dhcp4 middle fragment", DROP, R_SOURCE));
      send(item_of(udp4_packet(IP4_ROGUE, IP4_BROADCAST, 67, 68, 5, 0, 16'h4445, 0, 185), PORT_SERVER, 1, "dhcp4 fragment of another datagram", PASS, R_OK));
      send(item_of(udp4_packet(IP4_SERVER, IP4_BROADCAST, 67, 68, 5, 0, 16'h4446, 1, 0), PORT_ROUTER, 1, "dhcp4 first fragment from router port", DROP, R_ROLE));
      send(item_of(udp4_packet(IP4_SERVER, IP4_BROADCAST, 67, 68, 5, 0, 16'h4446, 0, 100), PORT_SERVER, 1, "its later fragment", DROP, R_ROLE));
      send(item_of(udp4_packet(IP4_SERVER, IP4_BROADCAST, 67, 68, 5, 0, 16'h4447, 1, 0), PORT_SERVER, 1, "dhcp4 first fragment authorized", PASS, R_OK));
      send(item_of(udp4_packet(IP4_SERVER, IP4_BROADCAST, 67, 68, 5, 0, 16'h4447, 0, 100), PORT_SERVER, 1, "its later fragment", PASS, R_OK));
      flush();

      // held first fragment, later fragments before and after its continuation
      identification = 32'h5000_0001;
      p = new(11);
      p.start_ipv6(source, destination, 255);
      p.add_header(NH_FRAGMENT, ext_fragment(0, 1, identification));
      p.add_header(NH_DEST_OPTIONS, ext_generic(120));
      p.add_upper(NH_UDP, dhcp6_bytes());
      p.finish_ipv6();
      a = item_of(p, PORT_SERVER, 1, "held first fragment", HOLD, R_HOLD_CHAIN, 168);
      send(a);
      for (int i = 0; i < 3; i++) begin
        b = later_fragment6(source, destination, identification, PORT_SERVER, $sformatf("later fragment %0d before decision", i + 1), 185 + i);
        b.expect_verdict = PASS;
        b.expect_reason = R_OK;
        send(b);
      end
      wait_done(a);
      b = a.continuation();
      b.label = "continuation of held first fragment";
      b.expect_verdict = DROP;
      b.expect_reason = R_SOURCE;
      send(b);
      for (int i = 0; i < 4; i++) begin
        a = later_fragment6(source, destination, identification, PORT_SERVER, $sformatf("later fragment %0d after decision", i + 1), 200 + i);
        a.expect_verdict = DROP;
        a.expect_reason = R_SOURCE;
        if (i == 3) send(filler_item(1));
        send(a);
      end
      flush();
      expect_item(later_fragment6(source, destination, identification, PORT_SERVER, "later fragment long after decision", 240),
                  DROP, R_SOURCE);
      identification = 32'h5000_0002;
      p = new(12);
      p.start_ipv6(link_local(IID_DHCP6), destination, 255);
      p.add_header(NH_FRAGMENT, ext_fragment(0, 1, identification));
      p.add_header(NH_DEST_OPTIONS, ext_generic(120));
      p.add_upper(NH_UDP, dhcp6_bytes());
      p.finish_ipv6();
      a = item_of(p, PORT_SERVER, 1, "authorized held first fragment", HOLD, R_HOLD_CHAIN, 168);
      a.follow = 1;
      send(a);
      send(filler_item(2));
      send(later_fragment6(link_local(IID_DHCP6), destination, identification, PORT_SERVER, "later fragment during hold"));
      wait_final(a);
      send(later_fragment6(link_local(IID_DHCP6), destination, identification, PORT_SERVER, "later fragment after pass", 300));
      flush();

      // fragment header at byte 0 of a chain continuation, keyed like the datagram's other fragments
      identification = 32'h5100_0001;
      a = item_of(fragment_after_chain(source, destination, 0, 185, 0, identification, NH_UDP, udp_header(9, 9, 9)), PORT_SERVER, 1,
                  "later fragment in a continuation before its first");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      continue_item(a, PASS, R_OK, -1, b);
      a = item_of(fragment_after_chain(source, destination, 0, 0, 1, identification, NH_UDP, dhcp6_bytes(), 14), PORT_SERVER, 1,
                  "rogue dhcp6 first fragment in a continuation", HOLD, R_HOLD_CHAIN, 136);
      send(a);
      for (int i = 0; i < 2; i++) begin
        b = later_fragment6(source, destination, identification, PORT_SERVER, $sformatf("later fragment %0d before the continuation", i + 1),
                            185 + i);
        b.expect_verdict = PASS;
        b.expect_reason = R_OK;
        send(b);
      end
      wait_done(a);
      b = a.continuation();
      b.label = "continuation with a first fragment header";
      b.expect_verdict = DROP;
      b.expect_reason = R_SOURCE;
      send(b);
      for (int i = 0; i < 2; i++) begin
        b = later_fragment6(source, destination, identification, PORT_SERVER, $sformatf("later fragment %0d after the continuation", i + 1),
                            190 + i);
        b.expect_verdict = DROP;
        b.expect_reason = R_SOURCE;
        send(b);
      end
      flush();
      a = item_of(fragment_after_chain(source, destination, 0, 200, 1, identification, NH_UDP, udp_header(9, 9, 9)), PORT_SERVER, 1,
                  "later fragment in a continuation after its first");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      continue_item(a, DROP, R_SOURCE, -1, b);
      identification = 32'h5200_0001;
      a = item_of(fragment_after_chain(link_local(IID_ROUTER1), ALL_NODES, 0, 0, 1, identification, NH_ICMPV6,
                                       ra_bytes(options_standard(1)), 15), PORT_ROUTER, 1, "ra first fragment in a continuation");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      continue_item(a, DROP, R_FRAGMENT, -1, b);
      expect_item(later_fragment6(link_local(IID_ROUTER1), ALL_NODES, identification, PORT_ROUTER, "later fragment of that ra"),
                  DROP, R_FRAGMENT);
      a = item_of(fragment_after_chain(link_local(IID_ROUTER1), ALL_NODES, 0, 0, 0, identification + 1, NH_ICMPV6,
                                       ra_bytes(options_standard(1)), 16), PORT_ROUTER, 1, "ra atomic fragment in a continuation");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      continue_item(a, PASS, R_OK, -1, b);

      // the same at every later position of the continuation
      for (int position = 1; position <= 14; position++) begin
        a = item_of(fragment_after_chain(source, destination, 8 * position, 0, 1, {position[7:0], 24'h53_0001}, NH_UDP, dhcp6_bytes(),
                                         position), PORT_SERVER, 1, $sformatf("first fragment at continuation position %0d", position),
                    HOLD, R_HOLD_CHAIN, 136);
        a.expect_next_verdict = DROP;
        a.expect_next_reason = R_SOURCE;
        a.follow = 1;
        send(a);
        send_idle(2);
      end
      flush();
      for (int position = 1; position <= 14; position++) begin
        send(item_of(later_fragment6(source, destination, {position[7:0], 24'h53_0001}, PORT_SERVER, "").packet, PORT_SERVER, 1,
                     $sformatf("later fragment of the first at continuation position %0d", position), DROP, R_SOURCE));
        a = item_of(fragment_after_chain(source, destination, 8 * position, 220, 0, {position[7:0], 24'h53_0001}, NH_UDP,
                                         udp_header(9, 9, 9), position), PORT_SERVER, 1,
                    $sformatf("later fragment at continuation position %0d", position), HOLD, R_HOLD_CHAIN, 136);
        a.expect_next_verdict = DROP;
        a.expect_next_reason = R_SOURCE;
        a.follow = 2;
        send(a);
        send_idle(2);
      end
      flush();

      // the most recent record wins
      identification = 32'h6000_0001;
      expect_item(item_of(fragment6_packet(source, destination, 0, 1, identification, NH_UDP, dhcp6_bytes()), PORT_SERVER, 1,
                          "rogue first fragment"), DROP, R_SOURCE);
      expect_item(item_of(fragment6_packet(source, destination, 0, 1, identification, NH_UDP, udp_header(5, 6, 100)), PORT_SERVER, 1,
                          "same key, passing first fragment"), PASS, R_OK);
      expect_item(later_fragment6(source, destination, identification, PORT_SERVER, "later fragment takes the newer pass"), PASS, R_OK);
      expect_item(item_of(fragment6_packet(source, destination, 0, 1, identification, NH_UDP, dhcp6_bytes()), PORT_NONE, 1,
                          "same key, dropped for role"), DROP, R_ROLE);
      expect_item(later_fragment6(source, destination, identification, PORT_SERVER, "later fragment takes the newer drop"), DROP, R_ROLE);

      // three keys in one set: the third replaces the first
      send(item_of(fragment6_packet(source, destination, 0, 1, 32'hab00_0001, NH_UDP, dhcp6_bytes()), PORT_SERVER, 1, "set first", DROP, R_SOURCE));
      send(item_of(fragment6_packet(source, destination, 0, 1, 32'hab00_0002, NH_UDP, dhcp6_bytes()), PORT_SERVER, 1, "set second", DROP, R_SOURCE));
      send(item_of(fragment6_packet(source, destination, 0, 1, 32'hab00_0003, NH_UDP, dhcp6_bytes()), PORT_NONE, 1, "set third", DROP, R_ROLE));
      a = later_fragment6(source, destination, 32'hab00_0001, PORT_SERVER, "later fragment of the replaced record");
      a.expect_verdict = PASS;
      a.expect_reason = R_OK;
      send(a);
      a = later_fragment6(source, destination, 32'hab00_0002, PORT_SERVER, "later fragment of the second record");
      a.expect_verdict = DROP;
      a.expect_reason = R_SOURCE;
      send(a);
      a = later_fragment6(source, destination, 32'hab00_0003, PORT_SERVER, "later fragment of the third record");
      a.expect_verdict = DROP;
      a.expect_reason = R_ROLE;
      send(a);
      flush();

      // equal hashes are one key
      identification = 32'h7000_0001;
      change = 32'h0000_0100;
      other_destination = destination;
      other_destination[127:96] = destination[127:96] ^ rotate_left(change, 4);
      if (hash_ipv6(source, destination, identification) != hash_ipv6(source, other_destination, identification ^ change))
        fail("bench: colliding keys do not collide");
      expect_item(item_of(fragment6_packet(source, destination, 0, 1, identification, NH_UDP, dhcp6_bytes()), PORT_SERVER, 1,
                          "first fragment of one datagram"), DROP, R_SOURCE);
      expect_item(later_fragment6(source, other_destination, identification ^ change, PORT_SERVER,
                                  "later fragment of another datagram with the same hash"), DROP, R_SOURCE);

      // later fragment behind a hop-by-hop header
      p = new(13);
      p.start_ipv6(source, destination, 255);
      p.add_header(NH_HOP_BY_HOP, ext_generic(8));
      p.add_header(NH_FRAGMENT, ext_fragment(99, 0, identification));
      p.add_upper(NH_UDP, udp_header(1, 2, 3));
      p.finish_ipv6();
      expect_item(item_of(p, PORT_NONE, 1, "later fragment behind a hop-by-hop header"), DROP, R_SOURCE);

      // a record in both ways of every set, then a third that replaces the first
      begin
        bit [7:0] base;
        bit [7:0] top;
        base = hash_ipv6(source, destination, 32'h0);
        for (int phase = 0; phase < 4; phase++) begin
          for (int set = 0; set < 256; set++) begin
            top = set[7:0] ^ base;
            case (phase)
              0: begin
                send(item_of(fragment6_packet(source, destination, 0, 1, {top, 24'h0000a1}, NH_UDP, dhcp6_bytes()), PORT_SERVER, 1,
                             "first record of a set", DROP, R_SOURCE));
                send(item_of(fragment6_packet(source, destination, 0, 1, {top, 24'h0000b2}, NH_UDP, dhcp6_bytes()), PORT_NONE, 1,
                             "second record of a set", DROP, R_ROLE));
              end
              1: begin
                send(item_of(later_fragment6(source, destination, {top, 24'h0000a1}, PORT_SERVER, "").packet, PORT_SERVER, 1,
                             "later fragment of the first record", DROP, R_SOURCE));
                send(item_of(later_fragment6(source, destination, {top, 24'h0000b2}, PORT_SERVER, "").packet, PORT_SERVER, 1,
                             "later fragment of the second record", DROP, R_ROLE));
              end
              2: send(item_of(fragment6_packet(source, destination, 0, 1, {top, 24'h0000c3}, NH_UDP, udp_header(7, 8, 9)), PORT_SERVER, 1,
                              "third record of a set", PASS, R_OK));
              default: begin
                send(item_of(later_fragment6(source, destination, {top, 24'h0000a1}, PORT_SERVER, "").packet, PORT_SERVER, 1,
                             "later fragment of a replaced record", PASS, R_OK));
                send(item_of(later_fragment6(source, destination, {top, 24'h0000b2}, PORT_SERVER, "").packet, PORT_SERVER, 1,
                             "later fragment of a kept record", DROP, R_ROLE));
                send(item_of(later_fragment6(source, destination, {top, 24'h0000c3}, PORT_SERVER, "").packet, PORT_SERVER, 1,
                             "later fragment of the newest record", PASS, R_OK));
              end
            endcase
          end
          flush();
        end
      end

      // counted as class 2
      flush();
      idle(40);
      read_counters_exact('{128 + PORT_SERVER, 128 + PORT_NONE, 128 + PORT_ROUTER, 64 + PORT_SERVER, PORT_ROUTER});
      check_reasons('{R_OK, R_SOURCE, R_FRAGMENT, R_ROLE, R_HOLD_CHAIN});

      // every set again: two more records, the second into the way that
      // the round robin picks next, then its later fragment with no record
      // in between, so that a way's valid bit is read right after its write
      begin
        bit [7:0] base;
        bit [7:0] top;
        base = hash_ipv6(source, destination, 32'h0);
        for (int set = 0; set < 256; set++) begin
          top = set[7:0] ^ base;
          send(item_of(fragment6_packet(source, destination, 0, 1, {top, 24'h0000d4}, NH_UDP, dhcp6_bytes()), PORT_SERVER, 1,
                       "fourth record of a set", DROP, R_SOURCE));
          send(item_of(fragment6_packet(source, destination, 0, 1, {top, 24'h0000e5}, NH_UDP, dhcp6_bytes()), PORT_SERVER, 1,
                       "fifth record of a set", DROP, R_SOURCE));
          flush();
          send(item_of(later_fragment6(source, destination, {top, 24'h0000e5}, PORT_SERVER, "").packet, PORT_SERVER, 1,
                       "later fragment of the fifth record", DROP, R_SOURCE));
          flush();
        end
      end
    endtask

    // pending buffer
    function rag_item option_hold_item(string label, int prefixes = 3, int salt = 0);
      return item_of(ra_packet(link_local(IID_ROUTER1), options_standard(prefixes), 255, 0, salt), PORT_ROUTER, 1, label);
    endfunction

    task read_status_in_use(int expected);
      bit [31:0] data;
      apb_read_word(A_STATUS, data, 1);
      if (expected >= 0 && data[14:8] != expected)
        fail($sformatf("STATUS shows %0d pending entries in use, expected %0d", data[14:8], expected));
    endtask

    task test_pending();
      rag_item a;
      rag_item b;
      rag_item c;
      rag_item holds[$];
      rag_item firsts[$];
      rag_item flood[$];
      bit [3:0] generation;
      bytes_t options;
      int entry;
      init();
      read_status_in_use(0);

      // ageing with a short period
      apb_write_word(A_AGE, 32'd40);
      idle(4200);
      a = option_hold_item("hold left to age");
      expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
      b = option_hold_item("hold continued in time");
      expect_item(b, HOLD, R_HOLD_OPTIONS, 104);
      idle(30);
      continue_item(b, PASS, R_OK, -1, c);
      idle(160);
      b = option_hold_item("hold that takes the aged entry");
      expect_item(b, HOLD, R_HOLD_OPTIONS, 104);
      if (b.tag_out[9:4] != a.tag_out[9:4] || b.tag_out[3:0] != a.tag_out[3:0] + 4'd1)
        fail($sformatf("hold after ageing got tag %0d/%0d, expected %0d/%0d", b.tag_out[9:4], b.tag_out[3:0],
                       a.tag_out[9:4], a.tag_out[3:0] + 4'd1));
      c = a.continuation();
      c.label = "late continuation after its tag was reused";
      expect_item(c, DROP, R_TAG);
      continue_item(b, PASS, R_OK, -1, c);
      a = option_hold_item("hold continued too late");
      expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
      idle(150);
      continue_item(a, DROP, R_TAG, -1, c);
      read_status_in_use(0);
      for (int i = 0; i < 64; i++) begin
        a = option_hold_item($sformatf("hold %0d left to age", i), 3, i);
        a.expect_verdict = HOLD;
        send(a);
        holds.push_back(a);
      end
      flush();
      idle(130);
      read_status_in_use(0);
      foreach (holds[i]) begin
        c = holds[i].continuation();
        c.label = "continuation of an aged hold";
        c.expect_verdict = DROP;
        c.expect_reason = R_TAG;
        send(c);
      end
      flush();
      holds.delete();

      // every entry continued between its first and its third tick, so it is still valid
      apb_write_word(A_AGE, 32'd100);
      for (int i = 0; i < 64; i++) begin
        a = option_hold_item($sformatf("hold %0d continued after one or two ticks", i), 3, i);
        a.expect_verdict = HOLD;
        a.expect_next_verdict = PASS;
        a.expect_next_reason = R_OK;
        a.follow = 150;
        send(a);
      end
      flush();
      read_status_in_use(0);
      apb_write_word(A_AGE, 32'd0);
      idle(200);
      a = option_hold_item("hold without ageing");
      expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
      idle(600);
      continue_item(a, PASS, R_OK, -1, c);
      apb_write_word(A_AGE, 32'd4096);
      idle(50);

      // lowest free entry, generations
      for (int i = 0; i < 5; i++) begin
        a = option_hold_item($sformatf("hold %0d", i));
        expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
        if (a.tag_out[9:4] != i) fail($sformatf("hold %0d took entry %0d", i, a.tag_out[9:4]));
        holds.push_back(a);
      end
      generation = holds[2].tag_out[3:0];
      continue_item(holds[2], PASS, R_OK, -1, c);
      a = option_hold_item("hold after entry 2 was freed");
      expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
      if (a.tag_out != {6'd2, generation + 4'd1}) fail($sformatf("hold took tag %0d/%0d, expected 2/%0d", a.tag_out[9:4], a.tag_out[3:0], generation + 4'd1));
      holds[2] = a;
      read_status_in_use(5);

      // continuation with another generation leaves the entry
      c = holds[3].continuation();
      c.tag[3:0] = c.tag[3:0] - 1;
      c.label = "continuation of an older generation";
      expect_item(c, DROP, R_TAG);
      read_status_in_use(5);

      // continuation in the first cycle after its hold verdict
      a = option_hold_item("hold continued at once");
      a.follow = 1;
      send(a);
      wait_final(a);
      if (a.next == null || !a.next.done || a.next.sampled != a.finished + 1 || a.next.reason != R_OK)
        fail("continuation presented at once after its hold did not pass");

      // exhaustion
      for (int i = 5; i < 64; i++) begin
        a = option_hold_item($sformatf("filling hold %0d", i), 3, i);
        a.expect_verdict = HOLD;
        send(a);
        holds.push_back(a);
        send_idle(3);
      end
      flush();
      read_status_in_use(64);
      a = option_hold_item("hold with no free entry");
      expect_item(a, DROP, R_PENDING);
      a = item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{96}, NH_ICMPV6, ra_bytes(options_standard(1))),
                  PORT_ROUTER, 1, "chain hold with no free entry");
      expect_item(a, DROP, R_PENDING);
      foreach (holds[i]) if (holds[i].tag_out[9:4] == 37) entry = i;
      continue_item(holds[entry], PASS, R_OK, -1, c);
      a = option_hold_item("hold after one entry was freed");
      expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
      if (a.tag_out[9:4] != 37) fail($sformatf("hold took entry %0d, expected 37", a.tag_out[9:4]));
      holds[entry] = a;
      foreach (holds[i]) begin
        c = holds[i].continuation();
        c.label = "freeing continuation";
        c.expect_verdict = PASS;
        send(c);
        send_idle(1);
      end
      flush();
      read_status_in_use(0);

      // generation counts modulo 16
      for (int i = 0; i < 18; i++) begin
        a = option_hold_item($sformatf("generation round %0d", i));
        expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
        if (a.tag_out[9:4] != 0) fail($sformatf("generation round %0d took entry %0d", i, a.tag_out[9:4]));
        if (i > 0 && a.tag_out[3:0] != generation + 4'd1)
          fail($sformatf("generation round %0d got generation %0d after %0d", i, a.tag_out[3:0], generation));
        generation = a.tag_out[3:0];
        continue_item(a, PASS, R_OK, -1, c);
      end

      // every entry through seventeen generations
      for (int round = 0; round < 17; round++) begin
        holds.delete();
        for (int i = 0; i < 64; i++) begin
          a = option_hold_item($sformatf("round %0d hold %0d", round, i), 3, i);
          a.expect_verdict = HOLD;
          send(a);
          holds.push_back(a);
        end
        flush();
        foreach (holds[i]) begin
          c = holds[i].continuation();
          c.label = "freeing continuation";
          c.expect_verdict = PASS;
          send(c);
          if (i % 2) send_idle(1);
        end
        flush();
      end

      // write queue: a flood of continuations blocks its drain
      options.delete();
      for (int i = 0; i < 10; i++) append(options, opt_prefix(64, {PREFIX_DOC | (i << 16), 64'h0}));
      for (int i = 0; i < 40; i++) begin
        a = item_of(ra_packet(link_local(IID_ROUTER1), options, 255, 0, i), PORT_ROUTER, 1, $sformatf("three-window ra %0d", i),
                    HOLD, R_HOLD_OPTIONS, 120);
        send(a);
        send_idle(3);
        firsts.push_back(a);
      end
      flush();
      foreach (firsts[i]) begin
        c = firsts[i].continuation();
        c.label = $sformatf("flood continuation %0d", i);
        c.follow = (i < 2) ? 1 : -1;
        if (i < 2) begin
          c.expect_verdict = HOLD;
          c.expect_reason = R_HOLD_OPTIONS;
          c.expect_resume = 248;
        end else begin
          c.expect_verdict = DROP;
          c.expect_reason = R_PENDING;
        end
        send(c);
        flood.push_back(c);
      end
      for (int i = 0; i < 24; i++) begin
        c = item_of(tcp6_packet(i), PORT_ROUTER, 1, "continuation of a free tag", DROP, R_TAG);
        c.cont = 1;
        c.tag = {6'd40 + i[5:0], 4'd9};
        send(c);
      end
      flush();
      for (int i = 0; i < 2; i++) begin
        if (flood[i].next == null || !flood[i].next.done || flood[i].next.reason != R_OK)
          fail($sformatf("queued hold %0d continued at once did not pass", i));
      end
      read_status_in_use(0);

      // A first fragment whose chain hold finds no free entry is dropped PENDING and records
      // that drop. Its later fragments go to other ports, so that each counter shows one drop.
      apb_write_word(A_AGE, 32'd0);
      holds.delete();
      for (int i = 0; i < 64; i++) begin
        a = item_of(chain_packet({64'h2001_0db8_0003_0000, 64'h100 + i}, {64'h2001_0db8_0004_0000, 64'h9}, 64, '{NH_HOP_BY_HOP},
                                 '{168}, NH_UDP, udp_header(1000 + i, 2000, 48), i), PORT_ROUTER, 1,
                    $sformatf("open walk %0d", i), HOLD, R_HOLD_CHAIN, 208);
        send(a);
        holds.push_back(a);
        send_idle(3);
      end
      flush();
      read_status_in_use(64);
      for (int round = 0; round < 2; round++) begin
        bit [31:0] identification;
        rag_packet p;
        identification = 32'h5e00_0001 + round;
        p = new(21 + round);
        p.start_ipv6(link_local(IID_DHCP6), DHCP6_CLIENT, 255);
        p.add_header(NH_FRAGMENT, ext_fragment(0, 1, identification));
        p.add_header(NH_DEST_OPTIONS, ext_generic(round == 0 ? 168 : 2048));
        p.add_upper(NH_UDP, dhcp6_bytes());
        p.finish_ipv6();
        send(item_of(p, PORT_SERVER, 1, round == 0 ? "first fragment with no free entry" : "first fragment resuming at 2096",
                     DROP, R_PENDING));
        a = later_fragment6(link_local(IID_DHCP6), DHCP6_CLIENT, identification, PORT_NONE, "later fragment right behind it", 100);
        a.expect_verdict = DROP;
        a.expect_reason = R_PENDING;
        send(a);
        send_idle(12);
        a = later_fragment6(link_local(IID_DHCP6), DHCP6_CLIENT, identification, PORT_NONE2, "later fragment 14 cycles behind", 100);
        a.expect_verdict = DROP;
        a.expect_reason = R_PENDING;
        send(a);
        flush();
        idle(40);
        read_counter_value(128 + PORT_SERVER, round + 1);
        read_counter_value(128 + PORT_NONE, round + 1);
        read_counter_value(128 + PORT_NONE2, round + 1);
        if (round == 0) begin
          read_status_in_use(64);
          foreach (holds[i]) begin
            c = holds[i].continuation();
            c.label = "continuation of an open walk";
            c.expect_verdict = PASS;
            c.expect_reason = R_OK;
            send(c);
            send_idle(1);
          end
          flush();
          read_status_in_use(0);
        end
      end
      apb_write_word(A_AGE, 32'd4096);
      check_reasons('{R_OK, R_HOLD_OPTIONS, R_TAG, R_PENDING});
    endtask

    // tables
    task flood_ra(int count, int profile = 1, bit [63:0] key = IID_ROUTER1, string label = "flood");
      for (int i = 0; i < count; i++)
        send(item_of(ra_packet(link_local(key), options_standard(1), 255, 0, i), PORT_ROUTER, profile, label));
    endtask

    task test_tables();
      bit [31:0] data;
      bit slverr;
      bit aborted;
      int busy_before;
      int accesses_before;
      longint start;
      longint cmd_cycle;
      bit [15:0] invalid[$];
      init();

      // read back what was loaded
      for (int row = 1; row <= 2; row++) begin
        for (int half = 0; half < 2; half++) begin
          for (int way = 0; way < 4; way++) apb_read_word(source_address(way, row, half), data);
          for (int bank = 0; bank < 5; bank++) apb_read_word(prefix_address(bank, row, half), data);
        end
      end
      apb_read_word(A_ROLE0, data);
      apb_read_word(A_ROLE0 + 4, data);
      apb_read_word(A_ROLE0 + 8, data);
      apb_read_word(A_ROLE0 + 12, data);

      // registers and reserved bits, with CTRL bit 1 (monitor) left at 0
      apb_write_word(A_CTRL, 32'hffff_fffd);
      apb_read_word(A_CTRL, data);
      apb_write_word(A_AGE, 32'h0001_2345);
      apb_read_word(A_AGE, data);
      apb_write_word(A_AGE, 32'd4096);
      apb_read_word(A_AGE, data);
      apb_read_word(A_CMD, data);
      apb_write_word(A_CMD, 32'h0000_0000);
      apb_write_word(A_ROLE0 + 12, 32'hffff_ffff);
      apb_read_word(A_ROLE0 + 12, data);
      apb_write_word(A_ROLE0 + 12, 32'h0);
      apb_read_word(A_ID, data);
      apb_expect_error(1, A_ID, 32'h0);
      apb_expect_error(1, A_STATUS, 32'hffff_ffff);
      apb_expect_error(1, A_COUNTER + 4 * 5, 32'h1234);
      apb_read_word(A_ID, data);
      apb_read_word(A_COUNTER + 4 * 5, data, 1);
      invalid = '{16'h0014, 16'h0018, 16'h001c, 16'h0030, 16'h0100, 16'h0800, 16'h0ffc, 16'h1400, 16'h2000, 16'h3ffc,
                  16'h6000, 16'h7ffc, 16'ha800, 16'hb000, 16'hc000, 16'hfffc};
      foreach (invalid[i]) begin
        apb_expect_error(0, invalid[i], 0);
        apb_expect_error(1, invalid[i], 32'hdead_beef);
      end
      apb_read_word(A_CTRL, data);
      apb_read_word(prefix_address(0, 1, 0) | 16'h3, data);

      // busy after 32 waiting cycles, for a write and a read
      busy_before = busy_count;
      flood_ra(200);
      idle(10);
      start = cycle;
      apb_write_word(prefix_address(0, 9, 0), 32'h0bad_cafe);
      if (cycle - start < 32) fail($sformatf("table write during a flood completed after %0d cycles", cycle - start));
      idle(20);
      start = cycle;
      apb_read_word(prefix_address(0, 9, 0), data);
      if (cycle - start < 32) fail($sformatf("table read during a flood completed after %0d cycles", cycle - start));
      flush();
      if (busy_count - busy_before != 2)
        fail($sformatf("two table accesses during a flood gave %0d BUSY verdicts", busy_count - busy_before));

      // rewriting a row in use
      busy_before = busy_count;
      accesses_before = table_accesses;
      flood_ra(500, 1, IID_ROUTER2, "flood on a row being rewritten");
      idle(20);
      set_entry(1, 3, 64'h0, 0, 0, IID_ROUTER2 ^ 64'h1, KIND_ROUTER, 1);
      set_entry(1, 3, 64'h0, 0, 0, IID_ROUTER2, KIND_ROUTER, 1);
      accesses_before = table_accesses - accesses_before;
      flush();
      if (busy_count - busy_before != accesses_before)
        fail($sformatf("%0d table writes during a flood gave %0d BUSY verdicts", accesses_before, busy_count - busy_before));

      // loading during traffic
      fork
        begin
          for (int i = 0; i < 600; i++) begin
            if (i % 3 == 0) send(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1), 255, 0, i), PORT_ROUTER, 1, "ra during load"));
            else if (i % 3 == 1) send(filler_item(i));
            else send_idle(1);
            if (fifo.size() > 8) @(negedge vif.clk);
          end
        end
        begin
          set_entry(7, 0, PREFIX_DOC, 32, 1, IID_ROUTER3, KIND_ROUTER, 1);
          set_entry(7, 1, PREFIX_ULA, 16, 1, IID_DHCP6, KIND_DHCP6, 1);
          set_entry(7, 2, 64'h0, 0, 1, {32'h0, IP4_SERVER}, KIND_DHCP4, 1);
          set_entry(7, 3, 64'h2001_0db8_00aa_0000, 48, 1, IID_ROUTER1, KIND_ROUTER, 0);
        end
      join
      flush();
      expect_item(item_of(ra_packet(link_local(IID_ROUTER3), options_standard(1)), PORT_ROUTER, 7, "ra on loaded row"), PASS, R_OK);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER3), opt_prefix(8, {64'h2000_0000_0000_0000, 64'h0})), PORT_ROUTER, 7,
                          "prefix /8 against an entry of length 0"), PASS, R_OK);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1)), PORT_ROUTER, 7, "ra of an invalid source way"), DROP, R_SOURCE);
      expect_item(item_of(udp6_packet(link_local(IID_DHCP6), DHCP6_CLIENT, 547, 546), PORT_SERVER, 7, "dhcp6 on loaded row"), PASS, R_OK);
      expect_item(item_of(udp4_packet(IP4_SERVER, IP4_BROADCAST, 67, 68), PORT_SERVER, 7, "dhcp4 on loaded row"), PASS, R_OK);
      set_entry(7, 2, 64'h0, 0, 0, {32'h0, IP4_SERVER}, KIND_DHCP4, 1);
      set_entry(7, 0, PREFIX_DOC, 65, 1, IID_ROUTER3, KIND_ROUTER, 1);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER3), options_standard(1)), PORT_ROUTER, 7, "allowed prefix of length 65"), DROP, R_PREFIX);
      for (int half = 0; half < 2; half++) for (int bank = 0; bank < 5; bank++) apb_read_word(prefix_address(bank, 7, half), data);

      // table clear during a flood, then a table write that waits for it
      busy_before = busy_count;
      flood_ra(760);
      idle(40);
      cmd_cycle = cycle;
      apb_write_word(A_CMD, 32'h1);
      apb_read_word(A_STATUS, data);
      if (!data[0]) fail("STATUS does not show the table clear running");
      apb_write_word(prefix_address(0, 10, 0), 32'hcafe_f00d);
      if (cycle - cmd_cycle < 256) fail($sformatf("table write finished %0d cycles after the clear command", cycle - cmd_cycle));
      apb_read_word(prefix_address(0, 10, 0), data);
      do apb_read_word(A_STATUS, data); while (data[0]);
      flush();
      if (busy_count - busy_before != 258)
        fail($sformatf("table clear and two accesses during a flood gave %0d BUSY verdicts, expected 258", busy_count - busy_before));
      apb_read_word(prefix_address(0, 1, 0), data);
      apb_read_word(source_address(0, 1, 1), data);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1)), PORT_ROUTER, 1, "ra after table clear"), DROP, R_SOURCE);
      load_standard_tables();
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1)), PORT_ROUTER, 1, "ra after reload"), PASS, R_OK);
      check_reasons('{R_OK, R_SOURCE, R_BUSY, R_PREFIX});
    endtask

    // counters
    task test_counters();
      bit [31:0] data;
      int counters[$];
      rag_item c;
      init();

      // back-to-back drops at distances 1 to 5
      for (int distance = 1; distance <= 5; distance++) begin
        for (int i = 0; i < 12; i++) begin
          send(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1), 255, 0, i), PORT_NONE, 1, "drop to one counter", DROP, R_ROLE));
          for (int j = 1; j < distance; j++) send(filler_item(i * 7 + j));
        end
        flush();
        read_counters_exact('{PORT_NONE});
      end

      // drops to counters that differ only in their class bits, at distances 1 to 4
      for (int distance = 1; distance <= 4; distance++) begin
        for (int i = 0; i < 16; i++) begin
          rag_item c;
          case (i % 4)
            0: send(item_of(ra_packet(link_local(IID_ROGUE), options_standard(0), 255, 0, i), 34, 1, "class 0 drop", DROP, R_ROLE));
            1: send(item_of(udp4_packet(IP4_ROGUE, IP4_BROADCAST, 67, 68, 5, i), 34, 1, "class 1 drop", DROP, R_ROLE));
            2: begin
              c = item_of(tcp6_packet(i), 34, 1, "class 2 drop", DROP, R_TAG);
              c.cont = 1;
              c.tag = {6'd60, 4'd7};
              send(c);
            end
            default: send(item_of(chain_packet({64'h2001_0db8_0000_0000, 64'h5}, {64'h2001_0db8_0000_0000, 64'h6}, 64,
                                               '{NH_AUTH}, '{12}, NH_TCP, tcp_header(1, 2), i), 34, 1, "class 2 chain drop", DROP, R_CHAIN));
          endcase
          for (int j = 1; j < distance; j++) send(filler_item(i * 5 + j));
        end
        flush();
        read_counters_exact('{34, 64 + 34, 128 + 34});
      end

      // reads during drops to the same counter
      for (int i = 0; i < 400; i++)
        send(item_of(udp6_packet(link_local(IID_DHCP6), DHCP6_CLIENT, 547, 546, 40, i), PORT_NONE2, 1, "dhcp drop stream", DROP, R_ROLE));
      idle(5);
      for (int i = 0; i < 8; i++) apb_read_word(A_COUNTER + 4 * (64 + PORT_NONE2), data);
      flush();
      read_counters_exact('{64 + PORT_NONE2});

      // every class on one port
      send(item_of(ra_packet(link_local(IID_ROGUE), options_standard(1)), 33, 1, "class 0", DROP, R_ROLE));
      send(item_of(udp4_packet(IP4_ROGUE, IP4_BROADCAST, 67, 68), 33, 1, "class 1", DROP, R_ROLE));
      c = item_of(tcp6_packet(3), 33, 1, "class 2", DROP, R_TAG);
      c.cont = 1;
      c.tag = {6'd50, 4'd3};
      send(c);
      flush();
      set_enable(0);
      send(item_of(udp4_packet(IP4_ROGUE, IP4_BROADCAST, 67, 68), 33, 1, "class 3", DROP, R_DISABLED));
      flush();
      set_enable(1);
      idle(40);
      read_counters_exact('{33, 64 + 33, 128 + 33, 192 + 33});

      // clear while quiet, then while dropping
      apb_write_word(A_CMD, 32'h2);
      idle(10);
      read_counters_exact('{PORT_NONE, 64 + PORT_NONE2, 33, 64 + 33, 128 + 33, 192 + 33});
      for (int i = 0; i < 300; i++)
        send(item_of(udp6_packet(link_local(IID_DHCP6), DHCP6_CLIENT, 547, 546, 40, i), PORT_NONE2, 1, "dhcp drop stream", DROP, R_ROLE));
      idle(60);
      apb_write_word(A_CMD, 32'h2);
      apb_read_word(A_COUNTER + 4 * (64 + PORT_NONE2), data);
      apb_read_word(A_COUNTER + 4 * (64 + PORT_NONE2), data);
      flush();
      read_counters_exact('{64 + PORT_NONE2});

      // every counter
      idle(40);
      for (int i = 0; i < 256; i++) counters.push_back(i);
      read_counters_exact(counters);
      check_reasons('{R_ROLE, R_TAG, R_DISABLED});
    endtask

    // core reset alone in mid-traffic
    bit traffic_on = 0;
    bit apb_traffic_on = 0;

    task background_traffic();
      while (traffic_on) begin
        if (fifo.size() < 4) send(mix_item());
        @(negedge vif.clk);
      end
    endtask

    task background_apb();
      bit [31:0] data;
      bit slverr;
      bit aborted;
      int n;
      n = 0;
      while (apb_traffic_on) begin
        case (n % 4)
          0: apb_access(0, A_COUNTER + 4 * (64 + 9 + n % 5), 0, data, slverr, aborted);
          1: apb_access(1, prefix_address(0, 12, n % 2), 32'h1000 + n, data, slverr, aborted);
          2: apb_access(0, A_CTRL, 0, data, slverr, aborted);
          default: apb_access(0, source_address(1, 12, 0), 0, data, slverr, aborted);
        endcase
        n++;
      end
    endtask

    task test_core_reset();
      bit [31:0] data;
      bit [31:0] identification[256];
      bit [31:0] base_hash;
      bit slverr;
      bit aborted;
      rag_item held;
      rag_item dropped_first;
      rag_item a;
      rag_item window_items[4];
      longint rise;

      // test mode with both resets low: resets come straight from the ports
      pin_test_mode = 1;
      repeat (6) @(negedge vif.clk);
      // scan_out is left out: the layout stitches the chains onto it
      if (vif.vd_valid !== 1'b0 || vif.apb_ready !== 1'b0)
        fail($sformatf("outputs in test mode under reset: vd_valid %b apb_ready %b",
                       vif.vd_valid, vif.apb_ready));
      pin_test_mode = 0;
      init();

      // state that the reset must clear
      held = option_hold_item("hold across reset");
      expect_item(held, HOLD, R_HOLD_OPTIONS, 104);
      dropped_first = item_of(fragment6_packet(link_local(IID_ROGUE), DHCP6_CLIENT, 0, 1, 32'h0c0c_0001, NH_UDP, dhcp6_bytes()),
                              PORT_SERVER, 1, "first fragment before reset");
      expect_item(dropped_first, DROP, R_SOURCE);
      expect_item(item_of(ra_packet(link_local(IID_ROGUE), options_standard(1)), PORT_NONE, 1, "drop before reset"), DROP, R_ROLE);

      // traffic and apb, then the reset in mid-traffic
      traffic_on = 1;
      apb_traffic_on = 1;
      fork
        background_traffic();
        background_apb();
      join_none
      idle(700);
      set_rst_n(0, cycle + 1, period_ns * 0.3);
      idle(30);
      traffic_on = 0;
      apb_traffic_on = 0;
      idle(2);
      drop_queued();
      while (apb_busy) @(negedge vif.pclk);

      // windows at the first four edges after the release, and an apb access in its first pclk cycle
      @(negedge vif.clk);
      rise = cycle + 1;
      for (int i = 0; i < 4; i++) begin
        window_items[i] = item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1), 255, 0, i), PORT_ROUTER, 1,
                                  $sformatf("ra at edge %0d after reset", i + 1));
        if (i >= 2) begin
          window_items[i].expect_verdict = DROP;
          window_items[i].expect_reason = R_DISABLED;
        end
        schedule(window_items[i], rise + 1 + i);
      end
      set_rst_n(1, cycle + 1, period_ns * 0.2);
      apb_access(0, A_CTRL, 0, data, slverr, aborted);
      $display("core reset: apb read in the first pclk cycle after the release: slverr %0d", slverr);
      apb_access(0, A_CTRL, 0, data, slverr, aborted);
      if (slverr) fail("second apb access after core reset got slverr");
      flush();
      if (reset_errors == 0) fail("no apb access was made while the core was in reset");
      $display("core reset: %0d apb accesses during the reset completed with slverr", reset_errors);
      for (int i = 0; i < 2; i++) if (window_items[i].done) fail($sformatf("window at edge %0d after reset got a verdict", i + 1));
      for (int i = 2; i < 4; i++) if (!window_items[i].done) fail($sformatf("window at edge %0d after reset got no verdict", i + 1));

      // what the reset cleared and kept
      idle(40);
      apb_read_word(A_CTRL, data);
      apb_read_word(A_AGE, data);
      for (int r = 0; r < 4; r++) apb_read_word(A_ROLE0 + 4 * r, data);
      read_status_in_use(0);
      read_counters_exact('{PORT_NONE, 64 + PORT_SERVER, 192 + PORT_ROUTER});
      for (int half = 0; half < 2; half++) begin
        apb_read_word(prefix_address(0, 12, half), data);
        apb_read_word(source_address(1, 12, half), data);
        for (int bank = 0; bank < 5; bank++) apb_read_word(prefix_address(bank, 1, half), data);
        for (int way = 0; way < 4; way++) apb_read_word(source_address(way, 1, half), data);
      end
      a = held.continuation();
      a.label = "continuation of a hold from before reset";
      expect_item(a, DROP, R_TAG);
      expect_item(later_fragment6(link_local(IID_ROGUE), DHCP6_CLIENT, 32'h0c0c_0001, PORT_SERVER, "later fragment after reset"), PASS, R_OK);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1)), PORT_ROUTER, 1, "ra after reset"), DROP, R_DISABLED);
      load_standard_roles();
      set_enable(1);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1)), PORT_ROUTER, 1, "ra after enable"), PASS, R_OK);
      expect_item(item_of(udp6_packet(link_local(IID_ROGUE), DHCP6_CLIENT, 547, 546), PORT_SERVER, 1, "rogue dhcp6 after enable"), DROP, R_SOURCE);
      a = option_hold_item("hold after reset");
      expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
      if (a.tag_out != {6'd0, 4'd1}) fail($sformatf("first hold after reset got tag %0d/%0d, expected 0/1", a.tag_out[9:4], a.tag_out[3:0]));
      traffic_on = 1;
      fork
        background_traffic();
      join_none
      idle(400);
      traffic_on = 0;
      flush();

      // records in both ways of every set; the next reset must lose them although the memories keep them
      base_hash = hash_ipv6(link_local(IID_ROGUE), DHCP6_CLIENT, 32'h0);
      for (int index = 0; index < 256; index++) begin
        identification[index] = {index[7:0] ^ base_hash[7:0], 24'h5e_0000 + index[7:0]};
        for (int copy = 0; copy < 2; copy++)
          send(item_of(fragment6_packet(link_local(IID_ROGUE), DHCP6_CLIENT, 0, 1, identification[index], NH_UDP, dhcp6_bytes(), index),
                       PORT_SERVER, 1, $sformatf("first fragment in set %0d", index), DROP, R_SOURCE));
      end
      flush();
      set_rst_n(0, cycle + 1, period_ns * 0.4);
      idle(20);
      set_rst_n(1, cycle + 1, period_ns * 0.3);
      idle(10);

      // one record after the reset turns its set over, then no set may find an old record
      expect_item(item_of(fragment6_packet({64'h2001_0db8_0000_0000, 64'h5}, {64'h2001_0db8_0000_0000, 64'h6}, 0, 1,
                                           32'h0077_0000, NH_TCP, tcp_header(1, 2)), PORT_NONE, 1, "first fragment after the reset"),
                  PASS, R_OK);
      send_idle(4);
      for (int index = 0; index < 256; index++)
        send(item_of(fragment6_packet(link_local(IID_ROGUE), DHCP6_CLIENT, 185, 0, identification[index], NH_UDP, udp_header(9, 9, 9)),
                     PORT_SERVER, 1, $sformatf("later fragment in set %0d after the reset", index), PASS, R_OK));
    endtask

    // apb reset alone during a waiting table write
    task test_apb_reset();
      bit [31:0] data;
      bit [31:0] old_word;
      bit [31:0] written;
      bit slverr;
      bit aborted;
      bit known;
      int busy_before;
      int expected_busy;
      bit [31:0] ctrl;
      init();
      old_word = model.table_word(model.latest(), prefix_address(0, 11, 0), known);
      written = 32'h5a5a_0011;

      // reset while the write waits for a free lookup cycle
      busy_before = busy_count;
      flood_ra(500);
      idle(20);
      fork
        apb_access(1, prefix_address(0, 11, 0), written, data, slverr, aborted);
        begin
          set_presetn(0, pcycle + 7, pclk_period_ns * 0.85);
          set_presetn(1, pcycle + 2, pclk_period_ns * 0.1);
        end
      join
      if (!aborted) fail("apb write was not cut by vif.presetn");
      apb_access(0, prefix_address(0, 11, 0), 0, data, slverr, aborted);
      if (slverr || aborted) fail("first access after vif.presetn did not complete normally");
      model.table_resolve(prefix_address(0, 11, 0), data, old_word, written, cycle);
      flush();
      expected_busy = 1 + (data == written);
      $display("apb reset: the write %s, %0d BUSY verdicts", data == written ? "was completed" : "was abandoned", busy_count - busy_before);
      if (busy_count - busy_before != expected_busy)
        fail($sformatf("apb reset during a flood gave %0d BUSY verdicts, expected %0d", busy_count - busy_before, expected_busy));

      // nothing else changed
      apb_read_word(A_CTRL, ctrl);
      if (ctrl != 1) fail("CTRL changed by vif.presetn");
      for (int r = 0; r < 2; r++) apb_read_word(A_ROLE0 + 4 * r, data);
      read_counters_exact('{192 + PORT_ROUTER});

      // reset while idle, then an access in the first cycle after it
      set_presetn(0, pcycle + 1, pclk_period_ns * 0.2);
      set_presetn(1, pcycle + 3, pclk_period_ns * 0.6);
      apb_access(0, A_ID, 0, data, slverr, aborted);
      if (slverr || aborted) fail("access right after an idle vif.presetn did not complete normally");

      // reset during traffic with holds
      traffic_on = 1;
      fork
        background_traffic();
      join_none
      idle(200);
      set_presetn(0, pcycle + 1, pclk_period_ns * 0.45);
      idle(30);
      set_presetn(1, pcycle + 1, pclk_period_ns * 0.3);
      apb_access(0, A_COUNTER + 4 * (64 + PORT_SERVER), 0, data, slverr, aborted);
      apb_access(1, A_ROLE0 + 12, 32'h0000_0003, data, slverr, aborted);
      apb_read_word(A_ROLE0 + 12, data);
      idle(300);
      traffic_on = 0;
    endtask

    // random traffic and configuration
    task test_random();
      bit [31:0] data;
      int steps;
      init();
      if (mix_flags) load_flag_policies();
      if (mix_monitor) set_ctrl(1, 1);
      mix_rogue_percent = random_range(5, 30);
      traffic_on = 1;
      fork
        begin
          while (traffic_on) begin
            if (chance(20)) send_idle(random_range(1, 3));
            else if (fifo.size() < 4) begin
              rag_item item;
              item = mix_item();
              if (item.follow > 0 && chance(10)) item.follow = random_range(30, 300);
              if (item.follow > 0 && chance(5)) item.follow = -1;
              if (chance(2) && stale_tags.size() > 0) begin
                item.cont = 1;
                item.tag = stale_tags[random_range(0, stale_tags.size() - 1)];
                item.follow = -1;
              end
              send(item);
            end
            @(negedge vif.clk);
          end
        end
      join_none
      for (steps = 0; steps < 40; steps++) begin
        case (random_range(0, mix_monitor ? 13 : (mix_flags ? 11 : 9)))
          0: set_roles(random_range(1, 16), chance(70), chance(50));
          1: set_entry(random_range(1, 3), random_range(0, 3), chance(50) ? PREFIX_DOC : PREFIX_ULA, random_range(16, 64),
                       chance(80), chance(70) ? IID_ROUTER1 : IID_ROUTER2, random_range(0, 2), chance(85));
          2: begin
            set_enable(0);
            idle(random_range(20, 100));
            set_enable(1);
          end
          3: apb_read_word(A_STATUS, data);
          10, 11: begin
            if (mix_flags) set_policy(chance(50) ? 1 : PROFILE_FLAGS, random_next() & 32'hf);
            else apb_read_word(A_STATUS, data);
          end
          12, 13: set_ctrl(!model.latest().monitor, model.latest().enable);
          default: apb_read_word(A_COUNTER + 4 * random_range(0, 255), data);
        endcase
        idle(random_range(10, 120));
      end
      traffic_on = 0;
      flush();
      load_standard_tables();
      load_standard_roles();
      if (mix_flags) check_reasons('{R_RAFLAGS});
    endtask

    // ra flag policy: bit 3 forbids O, bit 2 forbids M, bits 1:0 give the maximum preference
    localparam bit [7:0] FLAG_M = 8'h80;
    localparam bit [7:0] FLAG_O = 8'h40;

    function bit [7:0] preference(int prf);
      return {3'b000, prf[1:0], 3'b000};
    endfunction

    task load_row_like_one(int row);
      set_entry(row, 0, PREFIX_DOC, 32, 1, IID_ROUTER1, KIND_ROUTER, 1);
      set_entry(row, 1, PREFIX_DOC_AA, 40, 1, IID_DHCP6, KIND_DHCP6, 1);
      set_entry(row, 2, PREFIX_ULA, 32, 1, {32'h0, IP4_SERVER}, KIND_DHCP4, 1);
      set_entry(row, 3, 64'h0, 0, 0, IID_ROUTER2, KIND_ROUTER, 1);
    endtask

    function rag_item flags_ra(bit [7:0] flags, bit [15:0] lifetime, int profile, string label, int verdict = -1,
                               int reason = -1, int salt = 0, int port = PORT_ROUTER, bit [63:0] key = IID_ROUTER1);
      return item_of(ra_packet(link_local(key), options_standard(1), 255, 0, salt, flags, lifetime), port, profile, label,
                     verdict, reason);
    endfunction

    function int verdict_of(bit fails);
      return fails ? DROP : PASS;
    endfunction

    function int reason_of(bit fails);
      return fails ? R_RAFLAGS : R_OK;
    endfunction

    // An unknown option whose bytes 8k+5 read as M, O and high preference and whose bytes 8k+6 and 8k+7
    // read as a router lifetime, so that a window starting on it fails any policy if it is judged.
    function bytes_t opt_flag_bait(int units);
      bytes_t b;
      b.push_back(31);
      b.push_back(units);
      for (int i = 2; i < 8 * units; i++) b.push_back((i % 8 == 5) ? 8'hc8 : 8'hff);
      return b;
    endfunction

    function void check_final(rag_item item, int verdict, int reason);
      rag_item last;
      last = item;
      while (last.next != null) last = last.next;
      if (!last.done || last.verdict != verdict || last.reason != reason)
        fail($sformatf("%s: final verdict %s %s, expected %s %s", item.label, last.done ? verdict_name(last.verdict) : "none",
                       last.done ? reason_name(last.reason) : "", verdict_name(verdict), reason_name(reason)));
    endfunction

    task read_policy(int row, bit [3:0] expected);
      bit [31:0] data;
      apb_read_word(prefix_address(1, row, 0), data);
      if (data[14:11] != expected) fail($sformatf("policy of row %0d read %04b, expected %04b", row, data[14:11], expected));
    endtask

    // the check of the ra flags, its order and where it applies
    task test_raflags();
      bit maximum_fails[4][4] = '{'{0, 0, 0, 0}, '{1, 1, 1, 0}, '{0, 1, 0, 0}, '{0, 0, 0, 0}};
      bit [15:0] lifetimes[4] = '{16'd1800, 16'h0001, 16'h0100, 16'hffff};
      bit [7:0] variant_flags[5] = '{8'h80, 8'h40, 8'h08, 8'h38, 8'h08};
      bit [15:0] variant_lifetimes[5] = '{16'd1800, 16'd1800, 16'h0100, 16'h0001, 16'h0000};
      bit variant_fails[5] = '{1, 1, 1, 0, 0};
      bit [31:0] data;
      bit fails;
      bit [7:0] flags;
      int types[$];
      int lengths[$];
      int busy_before;
      int raflags_before;
      rag_item a;
      rag_item b;
      rag_item c;
      rag_item items[$];
      bit items_fail[$];
      rag_packet p;
      bytes_t options;
      init();
      load_row_like_one(PROFILE_FLAGS);

      // revision 2, eight option slots
      apb_read_word(A_ID, data);
      if (data !== 32'h5241_4728) fail($sformatf("ID read %08h, expected 52414728", data));

      // a failing ra whose options overrun takes no pending entry
      set_policy(PROFILE_FLAGS, 4'b0101);
      read_status_in_use(0);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(3), 255, 0, 0, FLAG_M), PORT_ROUTER, PROFILE_FLAGS,
                          "ra with M and options past the window"), DROP, R_RAFLAGS, 0);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(10), 255, 0, 1, preference(0)), PORT_ROUTER,
                          PROFILE_FLAGS, "ra of medium preference and options past the slots"), DROP, R_RAFLAGS, 0);
      read_status_in_use(0);
      a = item_of(ra_packet(link_local(IID_ROUTER1), options_standard(3), 255, 0, 2, preference(3)), PORT_ROUTER, PROFILE_FLAGS,
                  "passing ra with options past the window");
      expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
      if (a.tag_out != {6'd0, 4'd1}) fail($sformatf("first hold took tag %0d/%0d, expected 0/1", a.tag_out[9:4], a.tag_out[3:0]));
      continue_item(a, PASS, R_OK, -1, b);
      read_status_in_use(0);

      // every preference against every maximum, router lifetime not 0
      for (int maximum = 0; maximum < 4; maximum++) begin
        set_policy(PROFILE_FLAGS, maximum);
        for (int prf = 0; prf < 4; prf++) begin
          fails = maximum_fails[maximum][prf];
          foreach (lifetimes[l])
            send(flags_ra(preference(prf), lifetimes[l], PROFILE_FLAGS,
                          $sformatf("preference %02b under maximum %0d, lifetime %0d", prf[1:0], maximum, lifetimes[l]),
                          verdict_of(fails), reason_of(fails), 4 * prf + l));
        end
        flush();
      end

      // router lifetime 0: the preference is not judged, forbidden flags still are
      set_policy(PROFILE_FLAGS, 4'b0001);
      for (int prf = 0; prf < 4; prf++)
        send(flags_ra(preference(prf), 0, PROFILE_FLAGS, $sformatf("preference %02b under maximum low, lifetime 0", prf[1:0]),
                      PASS, R_OK, prf));
      send(flags_ra(preference(0), 1800, PROFILE_FLAGS, "preference 00 under maximum low", DROP, R_RAFLAGS));
      send(flags_ra(preference(1), 1800, PROFILE_FLAGS, "preference 01 under maximum low", DROP, R_RAFLAGS));
      flush();
      set_policy(PROFILE_FLAGS, 4'b0101);
      send(flags_ra(FLAG_M, 0, PROFILE_FLAGS, "M forbidden, lifetime 0", DROP, R_RAFLAGS));
      send(flags_ra(preference(1), 0, PROFILE_FLAGS, "high preference under M forbidden, lifetime 0", PASS, R_OK));
      flush();
      set_policy(PROFILE_FLAGS, 4'b1001);
      send(flags_ra(FLAG_O | preference(3), 0, PROFILE_FLAGS, "O forbidden, lifetime 0", DROP, R_RAFLAGS));
      send(flags_ra(FLAG_M | preference(1), 0, PROFILE_FLAGS, "M and high preference under O forbidden, lifetime 0", PASS, R_OK));
      flush();

      // M and O against every forbidding, maximum any; the byte's other bits take no part
      for (int forbid = 0; forbid < 4; forbid++) begin
        set_policy(PROFILE_FLAGS, {forbid[1:0], 2'b00});
        for (int carried = 0; carried < 4; carried++) begin
          flags = {carried[1], carried[0], 6'b0};
          fails = (flags[7] && forbid[0]) || (flags[6] && forbid[1]);
          send(flags_ra(flags, 1800, PROFILE_FLAGS, $sformatf("flags %02h, forbidden %02b", flags, forbid[1:0]),
                        verdict_of(fails), reason_of(fails), carried));
          send(flags_ra(flags | 8'h3f, 0, PROFILE_FLAGS, $sformatf("flags %02h, forbidden %02b", flags | 8'h3f, forbid[1:0]),
                        verdict_of(fails), reason_of(fails), carried + 4));
        end
        flush();
      end

      // forbidden flags beside a maximum
      set_policy(PROFILE_FLAGS, 4'b0110);
      send(flags_ra(preference(1), 1800, PROFILE_FLAGS, "high preference under maximum medium and M forbidden", DROP, R_RAFLAGS));
      send(flags_ra(FLAG_M | preference(3), 1800, PROFILE_FLAGS, "M of low preference under maximum medium", DROP, R_RAFLAGS));
      send(flags_ra(FLAG_O | preference(3), 1800, PROFILE_FLAGS, "O of low preference under M forbidden", PASS, R_OK));
      send(flags_ra(FLAG_O | preference(2), 1, PROFILE_FLAGS, "O of reserved preference under maximum medium", PASS, R_OK));
      flush();
      set_policy(PROFILE_FLAGS, 4'b1101);
      send(flags_ra(8'h3f, 1800, PROFILE_FLAGS, "H, proxy and reserved bits with low preference", PASS, R_OK));
      send(flags_ra(8'h27, 1800, PROFILE_FLAGS, "H, proxy and reserved bits with medium preference", DROP, R_RAFLAGS));
      send(flags_ra(8'hf8, 1800, PROFILE_FLAGS, "every flag with low preference", DROP, R_RAFLAGS));
      flush();

      // policy 0 keeps the behaviour of release 1.0
      for (int i = 0; i < 8; i++) begin
        flags = (i < 4) ? (preference(i) | FLAG_M | FLAG_O) : preference(i);
        send(flags_ra(flags, (i % 2) ? 16'h0 : 16'hffff, 1, $sformatf("flags %02h on a profile of policy 0", flags), PASS, R_OK, i));
      end
      send(flags_ra(8'hff, 1800, 1, "every bit of the flags byte on a profile of policy 0", PASS, R_OK));
      flush();

      // neighbours of other policies and flags at full rate
      for (int i = 0; i < 64; i++) begin
        int profile;
        profile = (i % 2) ? 1 : PROFILE_FLAGS;
        case ((i / 2) % 4)
          0: flags = FLAG_M;
          1: flags = FLAG_O | preference(3);
          2: flags = preference(1);
          default: flags = preference(3);
        endcase
        fails = (profile == PROFILE_FLAGS) && flags != preference(3);
        send(flags_ra(flags, 1800, profile, $sformatf("flags %02h on profile %0d at full rate", flags, profile),
                      verdict_of(fails), reason_of(fails), i));
      end
      for (int i = 0; i < 32; i++) begin
        fails = i % 2 == 0;
        send(flags_ra(fails ? FLAG_O : preference(3), 1800, PROFILE_FLAGS, "failing and passing flags at full rate",
                      verdict_of(fails), reason_of(fails), i));
      end
      flush();

      // checks ahead of RAFLAGS
      set_policy(PROFILE_FLAGS, 4'b0101);
      set_enable(0);
      expect_item(flags_ra(FLAG_M, 1800, PROFILE_FLAGS, "ra with M while disabled"), DROP, R_DISABLED);
      set_enable(1);
      a = item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{96}, NH_ICMPV6,
                               ra_bytes(options_standard(1), 0, FLAG_M)), PORT_ROUTER, PROFILE_FLAGS, "chained ra with M");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      set_enable(0);
      continue_item(a, DROP, R_DISABLED, -1, b);
      set_enable(1);
      expect_item(flags_ra(FLAG_M, 1800, PROFILE_FLAGS, "ra with M from a port without roles", -1, -1, 0, PORT_NONE), DROP, R_ROLE);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1), 254, 0, 0, FLAG_M), PORT_ROUTER, PROFILE_FLAGS,
                          "ra with M and hop limit 254"), DROP, R_HOPLIMIT);
      expect_item(flags_ra(FLAG_M, 1800, PROFILE_FLAGS, "rogue ra with M", -1, -1, 0, PORT_ROUTER, IID_ROGUE), DROP, R_SOURCE);
      expect_item(item_of(fragment6_packet(link_local(IID_ROUTER1), ALL_NODES, 0, 1, 32'h0000_7001, NH_ICMPV6,
                                           ra_bytes(options_standard(1), 0, FLAG_M)), PORT_ROUTER, PROFILE_FLAGS,
                          "ra with M in a first fragment"), DROP, R_FRAGMENT);
      expect_item(later_fragment6(link_local(IID_ROUTER1), ALL_NODES, 32'h0000_7001, PORT_ROUTER, "later fragment of an ra with M"),
                  DROP, R_FRAGMENT);
      expect_item(item_of(fragment6_packet(link_local(IID_ROUTER1), ALL_NODES, 0, 0, 32'h0000_7002, NH_ICMPV6,
                                           ra_bytes(options_standard(1), 0, FLAG_M)), PORT_ROUTER, PROFILE_FLAGS,
                          "ra with M in an atomic fragment"), DROP, R_RAFLAGS);

      // MALFORMED ahead of RAFLAGS, for what the window holds
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1), 255, 1, 0, FLAG_M), PORT_ROUTER, PROFILE_FLAGS,
                          "ra with M and code 1"), DROP, R_MALFORMED);
      p = ra_packet(link_local(IID_ROUTER1), options_standard(0), 255, 0, 0, FLAG_M);
      p.finish_ipv6(12);
      expect_item(item_of(p, PORT_ROUTER, PROFILE_FLAGS, "ra with M shorter than its header"), DROP, R_MALFORMED);
      p = ra_packet(link_local(IID_ROUTER1), options_standard(0), 255, 0, 0, FLAG_M);
      p.finish_ipv6(28);
      expect_item(item_of(p, PORT_ROUTER, PROFILE_FLAGS, "ra with M and an option past the packet end"), DROP, R_MALFORMED);
      options = opt_source_link(48'h1);
      append(options, opt_raw(5, 0, 8));
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options, 255, 0, 0, FLAG_M), PORT_ROUTER, PROFILE_FLAGS,
                          "ra with M and an option of length 0"), DROP, R_MALFORMED);
      options = opt_source_link(48'h1);
      append(options, opt_prefix(64, {PREFIX_DOC, 64'h0}, 3));
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options, 255, 0, 0, preference(1)), PORT_ROUTER, PROFILE_FLAGS,
                          "ra of high preference and a prefix option of length 3"), DROP, R_MALFORMED);
      options = opt_prefix(64, {64'h2001_0db9_0000_0000, 64'h0});
      append(options, opt_prefix(129, {PREFIX_DOC, 64'h0}));
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options, 255, 0, 0, FLAG_M), PORT_ROUTER, PROFILE_FLAGS,
                          "ra with M, a bad prefix and prefix length 129"), DROP, R_MALFORMED);
      options = options_standard(1);
      for (int i = 0; i < 3; i++) append(options, opt_prefix(64, {PREFIX_DOC | (i << 16), 64'h0}));
      append(options, opt_raw(25, 0, 8));
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options, 255, 0, 0, FLAG_M), PORT_ROUTER, PROFILE_FLAGS,
                          "ra with M and a broken option in the next window"), DROP, R_RAFLAGS, 0);

      // RAFLAGS ahead of PREFIX
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1, 64'h2001_0db9_0000_0000), 255, 0, 0, FLAG_M),
                          PORT_ROUTER, PROFILE_FLAGS, "ra with M and a prefix outside"), DROP, R_RAFLAGS);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1, 64'h2001_0db9_0000_0000), 255, 0, 0, preference(1),
                                    16'h0100), PORT_ROUTER, PROFILE_FLAGS, "ra of high preference and a prefix outside"), DROP, R_RAFLAGS);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1, 64'h2001_0db9_0000_0000), 255, 0, 0, preference(3)),
                          PORT_ROUTER, PROFILE_FLAGS, "passing flags and a prefix outside"), DROP, R_PREFIX);
      options = options_standard(0);
      append(options, opt_prefix(64, {64'h2002_0000_0000_0000, 64'h0}));
      append(options, opt_prefix(64, {PREFIX_DOC, 64'h0}));
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options, 255, 0, 0, FLAG_M), PORT_ROUTER, PROFILE_FLAGS,
                          "ra with M, a prefix outside and an overrun"), DROP, R_RAFLAGS, 0);

      // lookups displaced by a table write come before RAFLAGS
      busy_before = busy_count;
      raflags_before = reason_count[R_RAFLAGS];
      for (int i = 0; i < 140; i++) send(flags_ra(FLAG_M, 1800, PROFILE_FLAGS, "flood with M", -1, -1, i));
      idle(10);
      apb_write_word(prefix_address(0, 200, 0), 32'h1234_5678);
      flush();
      if (busy_count - busy_before != 1 || reason_count[R_RAFLAGS] - raflags_before != 139)
        fail($sformatf("flood of 140 RAs with M and a table write gave %0d BUSY and %0d RAFLAGS, expected 1 and 139",
                       busy_count - busy_before, reason_count[R_RAFLAGS] - raflags_before));

      // an option continuation is not judged, whatever its window holds or the policy has become
      set_policy(PROFILE_FLAGS, 4'b1101);
      options = opt_source_link(48'h0211_2233_4401);
      append(options, opt_mtu(1500));
      append(options, opt_prefix(64, {PREFIX_DOC, 64'h0}));
      for (int i = 0; i < 6; i++) append(options, opt_flag_bait(4));
      a = item_of(ra_packet(link_local(IID_ROUTER1), options, 255, 0, 0, preference(3)), PORT_ROUTER, PROFILE_FLAGS,
                  "passing ra held twice before windows of flag bait");
      expect_item(a, HOLD, R_HOLD_OPTIONS, 136);
      continue_item(a, HOLD, R_HOLD_OPTIONS, 264, b);
      continue_item(b, PASS, R_OK, -1, c);
      set_policy(PROFILE_FLAGS, 4'b0000);
      a = item_of(ra_packet(link_local(IID_ROUTER1), options, 255, 0, 1, FLAG_M | FLAG_O | preference(1)), PORT_ROUTER,
                  PROFILE_FLAGS, "ra with M, O and high preference held under policy 0");
      expect_item(a, HOLD, R_HOLD_OPTIONS, 136);
      set_policy(PROFILE_FLAGS, 4'b1101);
      continue_item(a, HOLD, R_HOLD_OPTIONS, 264, b);
      continue_item(b, PASS, R_OK, -1, c);
      items.delete();
      for (int i = 0; i < 16; i++) begin
        a = item_of(ra_packet(link_local(IID_ROUTER1), options, 255, 0, i, preference(3), i + 1), PORT_ROUTER, PROFILE_FLAGS,
                    "flag bait continued at full rate");
        a.follow = 1 + i % 3;
        send(a);
        items.push_back(a);
        send_idle(8);
      end
      flush();
      foreach (items[i]) check_final(items[i], PASS, R_OK);

      // the ra header in a first window at every eight-byte position
      items.delete();
      items_fail.delete();
      for (int position = 0; position <= 10; position++) begin
        foreach (variant_flags[v]) begin
          if (position == 0) p = ra_packet(link_local(IID_ROUTER1), opt_mtu(1500), 255, 0, v, variant_flags[v], variant_lifetimes[v]);
          else p = chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{8 * position}, NH_ICMPV6,
                                ra_bytes(opt_mtu(1500), 0, variant_flags[v], variant_lifetimes[v]), v);
          a = item_of(p, PORT_ROUTER, PROFILE_FLAGS, $sformatf("flags %02h lifetime %0d at l3 byte %0d", variant_flags[v],
                                                               variant_lifetimes[v], 40 + 8 * position));
          a.follow = 2;
          send(a);
          items.push_back(a);
          items_fail.push_back(variant_fails[v]);
        end
      end
      flush();
      foreach (items[i]) check_final(items[i], verdict_of(items_fail[i]), reason_of(items_fail[i]));

      // chain continuations reaching the ra at every eight-byte position
      items.delete();
      items_fail.delete();
      for (int position = 0; position <= 15; position++) begin
        types = '{NH_DEST_OPTIONS};
        lengths = '{96};
        if (position > 0) begin
          types.push_back(NH_DEST_OPTIONS);
          lengths.push_back(8 * position);
        end
        foreach (variant_flags[v]) begin
          p = chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, types, lengths, NH_ICMPV6,
                           ra_bytes(opt_mtu(1500), 0, variant_flags[v], variant_lifetimes[v]), 5 * position + v);
          a = item_of(p, PORT_ROUTER, PROFILE_FLAGS, $sformatf("chained ra, flags %02h lifetime %0d at continuation byte %0d",
                                                               variant_flags[v], variant_lifetimes[v], 8 * position),
                      HOLD, R_HOLD_CHAIN, 136);
          a.follow = 1 + v % 3;
          if (variant_fails[v]) begin
            a.expect_next_verdict = DROP;
            a.expect_next_reason = R_RAFLAGS;
          end
          send(a);
          items.push_back(a);
          items_fail.push_back(variant_fails[v]);
          send_idle(2);
        end
      end
      flush();
      foreach (items[i]) check_final(items[i], verdict_of(items_fail[i]), reason_of(items_fail[i]));

      // a chain continuation takes the policy of the profile that it is presented with
      p = chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{96}, NH_ICMPV6,
                       ra_bytes(options_standard(1), 0, FLAG_M));
      a = item_of(p, PORT_ROUTER, 1, "chained ra with M, first window on a profile of policy 0");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      b = a.continuation();
      b.profile = PROFILE_FLAGS;
      b.label = "its continuation on the profile that forbids M";
      expect_item(b, DROP, R_RAFLAGS);
      a = item_of(p, PORT_ROUTER, PROFILE_FLAGS, "chained ra with M, first window on the profile that forbids M");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      b = a.continuation();
      b.profile = 1;
      b.label = "its continuation on a profile of policy 0";
      expect_item(b, PASS, R_OK);

      // chain continuations with options past the window
      p = chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{96}, NH_ICMPV6,
                       ra_bytes(options_standard(4), 0, FLAG_O));
      a = item_of(p, PORT_ROUTER, PROFILE_FLAGS, "chained ra with O and options past the window");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      continue_item(a, DROP, R_RAFLAGS, 0, b);
      read_status_in_use(0);
      options = opt_source_link(48'h0211_2233_4401);
      append(options, opt_mtu(1500));
      append(options, opt_prefix(64, {PREFIX_DOC, 64'h0}));
      for (int i = 0; i < 4; i++) append(options, opt_flag_bait(4));
      p = chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{96}, NH_ICMPV6,
                       ra_bytes(options, 0, preference(3)));
      a = item_of(p, PORT_ROUTER, PROFILE_FLAGS, "passing chained ra with flag bait past the window");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      continue_item(a, HOLD, R_HOLD_OPTIONS, 264, b);
      set_policy(PROFILE_FLAGS, 4'b1111);
      continue_item(b, PASS, R_OK, -1, c);
      set_policy(PROFILE_FLAGS, 4'b1101);

      // RAFLAGS comes before a hold that is not possible
      p = chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_HOP_BY_HOP, NH_DEST_OPTIONS}, '{2000, 8}, NH_ICMPV6,
                       ra_bytes(options_standard(4), 0, preference(3)));
      a = item_of(p, PORT_ROUTER, PROFILE_FLAGS, "passing ra at 2040 with options past the window");
      expect_item(a, HOLD, R_HOLD_CHAIN, 2040);
      continue_item(a, DROP, R_PENDING, -1, b);
      p = chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_HOP_BY_HOP, NH_DEST_OPTIONS}, '{2000, 8}, NH_ICMPV6,
                       ra_bytes(options_standard(4), 0, FLAG_M));
      a = item_of(p, PORT_ROUTER, PROFILE_FLAGS, "ra with M at 2040 with options past the window");
      expect_item(a, HOLD, R_HOLD_CHAIN, 2040);
      continue_item(a, DROP, R_RAFLAGS, -1, b);

      // a chain continuation that finds a first fragment
      expect_item(item_of(fragment_after_chain(link_local(IID_ROUTER1), ALL_NODES, 0, 0, 1, 32'h0000_7003, NH_ICMPV6,
                                               ra_bytes(options_standard(1), 0, FLAG_M)), PORT_ROUTER, PROFILE_FLAGS,
                          "ra with M in a first fragment behind a long header"), HOLD, R_HOLD_CHAIN, 136);
      a = item_of(fragment_after_chain(link_local(IID_ROUTER1), ALL_NODES, 0, 0, 1, 32'h0000_7004, NH_ICMPV6,
                                       ra_bytes(options_standard(1), 0, FLAG_M)), PORT_ROUTER, PROFILE_FLAGS,
                  "ra with M in a first fragment behind a long header, continued");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      continue_item(a, DROP, R_FRAGMENT, -1, b);
      expect_item(later_fragment6(link_local(IID_ROUTER1), ALL_NODES, 32'h0000_7004, PORT_ROUTER,
                                  "later fragment of a chained ra with M"), DROP, R_FRAGMENT);

      // class 0 counts RAFLAGS drops, chain continuations included
      flush();
      idle(40);
      apb_write_word(A_CMD, 32'h2);
      idle(10);
      for (int i = 0; i < 9; i++) begin
        send(flags_ra(FLAG_M, 1800, PROFILE_FLAGS, "RAFLAGS drop on port 3", DROP, R_RAFLAGS, i, 3));
        send(flags_ra(preference(3), 1800, PROFILE_FLAGS, "pass on port 3", PASS, R_OK, i, 3));
      end
      a = item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{96}, NH_ICMPV6,
                               ra_bytes(options_standard(1), 0, FLAG_O)), 3, PROFILE_FLAGS, "chained RAFLAGS drop on port 3",
                  HOLD, R_HOLD_CHAIN, 136);
      a.follow = 1;
      a.expect_next_verdict = DROP;
      a.expect_next_reason = R_RAFLAGS;
      send(a);
      flush();
      idle(40);
      apb_read_word(A_COUNTER + 4 * 3, data);
      if (data != 10) fail($sformatf("counter of class 0 port 3 read %0d after 10 RAFLAGS drops", data));
      read_counters_exact('{3, 64 + 3, 128 + 3, 192 + 3});
      check_reasons('{R_OK, R_RAFLAGS, R_HOLD_CHAIN, R_HOLD_OPTIONS, R_DISABLED, R_ROLE, R_HOPLIMIT, R_SOURCE, R_FRAGMENT,
                      R_MALFORMED, R_PREFIX, R_PENDING, R_BUSY});
    endtask

    // the replacement of the router in source way 0, with entry 0's control word read, modified and written
    task replace_router(int row, bit [63:0] key);
      bit [31:0] control;
      apb_read_word(prefix_address(1, row, 0), control);
      control[8:7] = 2'b00;
      apb_write_word(prefix_address(1, row, 0), control);
      apb_write_word(source_address(0, row, 0), key[31:0]);
      apb_write_word(source_address(0, row, 1), key[63:32]);
      apb_read_word(prefix_address(1, row, 0), control);
      control[8:7] = 2'b11;
      apb_write_word(prefix_address(1, row, 0), control);
    endtask

    // the policy in the prefix table
    task test_raflags_tables();
      bit [31:0] data;
      bit seen_drop;
      int passes;
      int drops;
      int n;
      rag_item a;
      rag_item items[$];
      init();
      load_row_like_one(PROFILE_FLAGS);

      // each policy written and read back beside entry 0's other fields
      for (int policy = 0; policy < 16; policy++) begin
        set_policy(PROFILE_FLAGS, policy);
        apb_read_word(prefix_address(1, PROFILE_FLAGS, 0), data);
        if (data !== {16'h0, 1'b0, policy[3:0], 11'h1a0})
          fail($sformatf("entry 0 control word read %08h after policy %04b", data, policy[3:0]));
      end
      read_policy(1, 4'b0000);

      // writes of other words of the row leave the policy
      set_policy(PROFILE_FLAGS, 4'b0100);
      set_entry(PROFILE_FLAGS, 1, PREFIX_DOC_AA, 40, 1, IID_DHCP6, KIND_DHCP6, 1);
      set_entry(PROFILE_FLAGS, 3, 64'h2001_0db8_00bb_0000, 48, 1, IID_ROUTER2, KIND_ROUTER, 1);
      apb_read_word(prefix_address(1, PROFILE_FLAGS, 1), data);
      apb_write_word(prefix_address(1, PROFILE_FLAGS, 1), data);
      apb_write_word(prefix_address(0, PROFILE_FLAGS, 1), PREFIX_DOC[63:32]);
      read_policy(PROFILE_FLAGS, 4'b0100);
      expect_item(flags_ra(FLAG_M, 1800, PROFILE_FLAGS, "ra with M after writes of other words"), DROP, R_RAFLAGS);
      expect_item(flags_ra(FLAG_M, 1800, PROFILE_FLAGS, "second router's ra with M", -1, -1, 0, PORT_ROUTER2, IID_ROUTER2),
                  DROP, R_RAFLAGS);

      // source way 0 replaced under traffic by read, modify and write: the policy stays
      traffic_on = 1;
      fork
        begin
          n = 0;
          while (traffic_on) begin
            if (fifo.size() < 4) begin
              case (n % 4)
                0: send(flags_ra(FLAG_M, 1800, PROFILE_FLAGS, "ra with M from the old router", -1, -1, n));
                1: send(flags_ra(FLAG_M, 1800, PROFILE_FLAGS, "ra with M from the new router", -1, -1, n, PORT_ROUTER, IID_ROUTER3));
                2: send(flags_ra(preference(1), 1800, PROFILE_FLAGS, "ra from the new router", -1, -1, n, PORT_ROUTER, IID_ROUTER3));
                default: send(filler_item(n));
              endcase
              n++;
            end
            @(negedge vif.clk);
          end
        end
      join_none
      idle(60);
      replace_router(PROFILE_FLAGS, IID_ROUTER3);
      idle(60);
      traffic_on = 0;
      flush();
      read_policy(PROFILE_FLAGS, 4'b0100);
      expect_item(flags_ra(FLAG_M, 1800, PROFILE_FLAGS, "new router's ra with M", -1, -1, 0, PORT_ROUTER, IID_ROUTER3), DROP, R_RAFLAGS);
      expect_item(flags_ra(preference(1), 1800, PROFILE_FLAGS, "new router's ra", -1, -1, 0, PORT_ROUTER, IID_ROUTER3), PASS, R_OK);
      expect_item(flags_ra(preference(1), 1800, PROFILE_FLAGS, "old router's ra"), DROP, R_SOURCE);

      // a write of the word without the read writes the policy too
      apb_write_word(prefix_address(1, PROFILE_FLAGS, 0), 32'h0000_01a0);
      expect_item(flags_ra(FLAG_M, 1800, PROFILE_FLAGS, "ra with M after a plain write", -1, -1, 0, PORT_ROUTER, IID_ROUTER3), PASS, R_OK);

      // the policy changed during a flood: pass before the write, RAFLAGS after it
      items.delete();
      for (int i = 0; i < 400; i++) begin
        a = flags_ra(FLAG_M, 1800, PROFILE_FLAGS, "ra with M while the policy changes", -1, -1, i, PORT_ROUTER, IID_ROUTER3);
        send(a);
        items.push_back(a);
      end
      idle(60);
      set_policy(PROFILE_FLAGS, 4'b0100);
      flush();
      seen_drop = 0;
      passes = 0;
      drops = 0;
      foreach (items[i]) begin
        if (items[i].reason == R_BUSY) continue;
        if (items[i].reason == R_RAFLAGS) begin
          seen_drop = 1;
          drops++;
        end else if (items[i].reason == R_OK) begin
          passes++;
          if (seen_drop) fail($sformatf("%s: window %0d passed after an earlier one was dropped", items[i].label, i));
        end else fail($sformatf("%s: reason %s", items[i].label, reason_name(items[i].reason)));
      end
      if (passes == 0 || drops == 0) fail($sformatf("policy change during a flood gave %0d passes and %0d drops", passes, drops));

      // a table clear sets the policy to 0
      set_policy(PROFILE_FLAGS, 4'b1111);
      clear_tables();
      read_policy(PROFILE_FLAGS, 4'b0000);
      load_standard_tables();
      load_row_like_one(PROFILE_FLAGS);
      read_policy(PROFILE_FLAGS, 4'b0000);
      expect_item(flags_ra(8'hc8, 1800, PROFILE_FLAGS, "ra with M, O and high preference after a table clear"), PASS, R_OK);

      // a core reset keeps it
      set_policy(PROFILE_FLAGS, 4'b0100);
      flush();
      set_rst_n(0, cycle + 1, period_ns * 0.3);
      idle(30);
      set_rst_n(1, cycle + 1, period_ns * 0.2);
      idle(40);
      load_standard_roles();
      set_enable(1);
      read_policy(PROFILE_FLAGS, 4'b0100);
      expect_item(flags_ra(FLAG_M, 1800, PROFILE_FLAGS, "ra with M after a core reset"), DROP, R_RAFLAGS);
      expect_item(flags_ra(preference(1), 1800, PROFILE_FLAGS, "ra of high preference after a core reset"), PASS, R_OK);
      check_reasons('{R_OK, R_RAFLAGS, R_SOURCE, R_BUSY});
    endtask

    // monitor mode: CTRL bit 1 turns a drop into a pass with its reason
    bit mix_monitor = 0;

    task set_ctrl(bit monitor, bit enable);
      apb_write_word(A_CTRL, {30'h0, monitor, enable});
    endtask

    task expect_ctrl(bit [31:0] expected);
      bit [31:0] data;
      apb_read_word(A_CTRL, data);
      if (data !== expected) fail($sformatf("CTRL read %08h, expected %08h", data, expected));
    endtask

    task read_counter_value(int counter, int expected);
      bit [31:0] data;
      apb_read_word(A_COUNTER + 4 * counter, data);
      if (data != expected)
        fail($sformatf("counter %0d (class %0d port %0d) read %0d, expected %0d", counter, counter / 64, counter % 64,
                       data, expected));
    endtask

    function void check_entry(rag_item item, bit [9:0] expected);
      if (item.tag_out != expected)
        fail($sformatf("%s: tag %0d/%0d, expected %0d/%0d", item.label, item.tag_out[9:4], item.tag_out[3:0],
                       expected[9:4], expected[3:0]));
    endfunction

    function rag_item bad_third_prefix_ra(string label, int salt = 0);
      bytes_t options;
      options = options_standard(2);
      append(options, opt_prefix(64, {64'h2001_0db9_0000_0000, 64'h0}));
      return item_of(ra_packet(link_local(IID_ROUTER1), options, 255, 0, salt), PORT_ROUTER, 1, label);
    endfunction

    // every drop reason under monitor, and holds with their tags and resume offsets
    task test_monitor_verdicts();
      rag_item a;
      rag_item b;
      rag_item c;
      rag_item flood[$];
      bytes_t options;
      longint drops_before;
      int busy_seen;
      init(0);
      set_ctrl(1, 0);
      expect_ctrl(32'h2);
      drops_before = drop_count;

      // guarded packets while disabled
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1)), PORT_ROUTER, 1, "ra while disabled"),
                  PASS, R_DISABLED);
      expect_item(item_of(udp6_packet(link_local(IID_DHCP6), DHCP6_CLIENT, 547, 546), PORT_SERVER, 1, "dhcp6 while disabled"),
                  PASS, R_DISABLED);
      expect_item(item_of(udp4_packet(IP4_SERVER, IP4_BROADCAST, 67, 68), PORT_SERVER, 1, "dhcp4 while disabled"), PASS, R_DISABLED);
      expect_item(item_of(tcp6_packet(1), PORT_NONE, 1, "tcp while disabled"), PASS, R_OK);
      a = item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{96}, NH_ICMPV6,
                               ra_bytes(options_standard(1))), PORT_ROUTER, 1, "chained ra while disabled");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      check_entry(a, {6'd0, 4'd1});
      continue_item(a, PASS, R_DISABLED, -1, b);

      // each check of the enforcing guard
      set_ctrl(1, 1);
      expect_ctrl(32'h3);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1)), PORT_NONE, 1, "ra from port without roles"),
                  PASS, R_ROLE);
      expect_item(item_of(udp6_packet(link_local(IID_DHCP6), DHCP6_CLIENT, 547, 546), PORT_ROUTER, 1, "dhcp6 from router port"),
                  PASS, R_ROLE);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1), 254), PORT_ROUTER, 1, "hop limit 254"),
                  PASS, R_HOPLIMIT);
      expect_item(item_of(ra_packet(link_local(IID_ROGUE), options_standard(1)), PORT_ROUTER, 1, "ra rogue"), PASS, R_SOURCE);
      expect_item(item_of(udp6_packet(link_local(IID_ROGUE), DHCP6_CLIENT, 547, 546), PORT_SERVER, 1, "dhcp6 rogue"), PASS, R_SOURCE);
      expect_item(item_of(udp4_packet(IP4_ROGUE, IP4_BROADCAST, 67, 68), PORT_SERVER, 1, "dhcp4 rogue"), PASS, R_SOURCE);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1), 255, 1), PORT_ROUTER, 1, "ra code 1"),
                  PASS, R_MALFORMED);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1, 64'h2001_0db9_0000_0000)), PORT_ROUTER, 1,
                          "prefix outside"), PASS, R_PREFIX);
      send(item_of(fragment6_packet(link_local(IID_ROUTER1), ALL_NODES, 0, 1, 32'h0000_6001, NH_ICMPV6, ra_bytes(options_standard(1))),
                   PORT_ROUTER, 1, "ra in first fragment", PASS, R_FRAGMENT));
      b = later_fragment6(link_local(IID_ROUTER1), ALL_NODES, 32'h0000_6001, PORT_ROUTER, "later fragment of that ra");
      b.expect_verdict = PASS;
      b.expect_reason = R_FRAGMENT;
      send(b);
      flush();
      expect_item(item_of(chain_packet({64'h2001_0db8_0000_0000, 64'h5}, {64'h2001_0db8_0000_0000, 64'h6}, 64, '{NH_AUTH}, '{12},
                                       NH_TCP, tcp_header(1, 2)), PORT_NONE, 1, "authentication header of 12 bytes"), PASS, R_CHAIN);
      expect_item(item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{0, 60, 43, 60, 135, 139, 140}, '{8, 8, 8, 8, 8, 8, 8},
                                       NH_ICMPV6, ra_bytes(options_standard(0))), PORT_ROUTER, 1, "seven extension headers"),
                  PASS, R_CHAIN);
      c = item_of(ra_packet(link_local(IID_ROUTER1), options_standard(3)), PORT_ROUTER, 1, "continuation of a free entry");
      c.cont = 1;
      c.base = 104;
      c.tag = {6'd63, 4'd5};
      expect_item(c, PASS, R_TAG);
      expect_item(item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_HOP_BY_HOP}, '{2048}, NH_ICMPV6,
                                       ra_bytes(options_standard(1))), PORT_ROUTER, 1, "resume at 2088"), PASS, R_PENDING);
      set_policy(1, 4'b0100);
      expect_item(flags_ra(FLAG_M, 1800, 1, "ra with M forbidden"), PASS, R_RAFLAGS);
      set_policy(1, 4'b0000);

      // holds and continuations, each continued before the next hold, so that every first hold takes entry 0
      a = item_of(ra_packet(link_local(IID_ROUTER1), options_standard(3)), PORT_ROUTER, 1, "ra with three prefixes");
      expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
      check_entry(a, {6'd0, 4'd2});
      continue_item(a, PASS, R_OK, -1, b);
      a = bad_third_prefix_ra("ra with a prefix outside in its continuation");
      expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
      check_entry(a, {6'd0, 4'd3});
      continue_item(a, PASS, R_PREFIX, -1, b);
      a = item_of(chain_packet(link_local(IID_ROUTER1), ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{96}, NH_ICMPV6,
                               ra_bytes(options_standard(1))), PORT_ROUTER, 1, "ra behind 96-byte header");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      check_entry(a, {6'd0, 4'd4});
      continue_item(a, PASS, R_OK, -1, b);
      a = item_of(chain_packet(link_local(IID_ROGUE), ALL_NODES, 255, '{NH_DEST_OPTIONS}, '{96}, NH_ICMPV6,
                               ra_bytes(options_standard(1))), PORT_ROUTER, 1, "rogue ra behind 96-byte header");
      expect_item(a, HOLD, R_HOLD_CHAIN, 136);
      check_entry(a, {6'd0, 4'd5});
      continue_item(a, PASS, R_SOURCE, -1, b);
      options.delete();
      for (int i = 0; i < 10; i++) append(options, opt_prefix(64, {PREFIX_DOC | (i << 16), 64'h0}));
      a = item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 1, "ra held twice");
      expect_item(a, HOLD, R_HOLD_OPTIONS, 120);
      check_entry(a, {6'd0, 4'd6});
      continue_item(a, HOLD, R_HOLD_OPTIONS, 248, b);
      continue_item(b, PASS, R_OK, -1, c);
      a = item_of(chain_packet({64'h2001_0db8_0000_0000, 64'h77}, {64'h2001_0db8_0000_0000, 64'h78}, 64,
                               '{NH_DEST_OPTIONS, NH_DEST_OPTIONS, NH_DEST_OPTIONS}, '{120, 120, 120}, NH_TCP, tcp_header(5, 6)),
                  PORT_NONE, 1, "chain open after its continuation");
      expect_item(a, HOLD, R_HOLD_CHAIN, 160);
      continue_item(a, PASS, R_CHAIN, -1, b);

      // a table write during a flood of lookups displaces one
      for (int i = 0; i < 140; i++) begin
        a = item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1), 255, 0, i), PORT_ROUTER, 1, "flood");
        send(a);
        flood.push_back(a);
      end
      idle(10);
      apb_write_word(prefix_address(0, 200, 0), 32'h1234_5678);
      flush();
      busy_seen = 0;
      foreach (flood[i]) begin
        if (flood[i].reason != R_BUSY) continue;
        busy_seen++;
        if (flood[i].verdict != PASS) fail($sformatf("BUSY verdict under monitor was %s", verdict_name(flood[i].verdict)));
      end
      if (busy_seen != 1) fail($sformatf("table write during a flood gave %0d BUSY verdicts, expected 1", busy_seen));

      if (drop_count != drops_before) fail($sformatf("%0d drop verdicts under monitor", drop_count - drops_before));
      check_reasons('{R_OK, R_HOLD_CHAIN, R_HOLD_OPTIONS, R_DISABLED, R_ROLE, R_HOPLIMIT, R_SOURCE, R_MALFORMED,
                      R_PREFIX, R_FRAGMENT, R_CHAIN, R_TAG, R_PENDING, R_BUSY, R_RAFLAGS});
    endtask

    // counters, fragment records and pending entries as with monitor 0
    task test_monitor_records();
      bit [31:0] identification;
      bit [127:0] source;
      rag_item a;
      rag_item b;
      rag_item c;
      rag_packet p;
      int nonfirst_drops;
      init();
      set_ctrl(1, 1);
      apb_write_word(A_CMD, 32'h2);
      idle(10);
      source = link_local(IID_ROGUE);

      // drops of every class on one port
      for (int i = 0; i < 5; i++)
        send(item_of(ra_packet(link_local(IID_ROGUE), options_standard(1), 255, 0, i), 33, 1, "class 0 under monitor", PASS, R_ROLE));
      for (int i = 0; i < 6; i++)
        send(item_of(udp4_packet(IP4_ROGUE, IP4_BROADCAST, 67, 68, 5, i), 33, 1, "class 1 under monitor", PASS, R_ROLE));
      for (int i = 0; i < 7; i++) begin
        c = item_of(tcp6_packet(i), 33, 1, "class 2 under monitor", PASS, R_TAG);
        c.cont = 1;
        c.tag = {6'd50, 4'd3};
        send(c);
      end
      flush();
      set_enable(0);
      expect_ctrl(32'h2);
      for (int i = 0; i < 8; i++)
        send(item_of(udp4_packet(IP4_ROGUE, IP4_BROADCAST, 67, 68, 5, i), 33, 1, "class 3 under monitor", PASS, R_DISABLED));
      flush();
      set_enable(1);
      idle(40);
      read_counter_value(33, 5);
      read_counter_value(64 + 33, 6);
      read_counter_value(128 + 33, 7);
      read_counter_value(192 + 33, 8);
      apb_write_word(A_CMD, 32'h2);
      idle(10);
      nonfirst_drops = 0;

      // A first fragment dropped under monitor records a drop, 1 to 8 windows ahead of its later fragment.
      // The top byte of the identification picks the set, so that no record replaces another.
      for (int distance = 1; distance <= 8; distance++) begin
        identification = {8'h40 + distance[7:0], 24'h21_0001};
        send(item_of(fragment6_packet(source, DHCP6_CLIENT, 0, 1, identification, NH_UDP, dhcp6_bytes()), PORT_SERVER, 1,
                     $sformatf("rogue dhcp6 first fragment under monitor, distance %0d", distance), PASS, R_SOURCE));
        for (int i = 1; i < distance; i++) send(filler_item(i));
        b = later_fragment6(source, DHCP6_CLIENT, identification, PORT_SERVER, $sformatf("later fragment %0d behind under monitor", distance));
        b.expect_verdict = PASS;
        b.expect_reason = R_SOURCE;
        send(b);
        nonfirst_drops++;
      end
      flush();

      // once monitor is 0 those records drop
      set_ctrl(0, 1);
      for (int distance = 1; distance <= 8; distance++) begin
        expect_item(later_fragment6(source, DHCP6_CLIENT, {8'h40 + distance[7:0], 24'h21_0001}, PORT_SERVER,
                                    $sformatf("later fragment of distance %0d after monitor", distance), 300), DROP, R_SOURCE);
        nonfirst_drops++;
      end

      // a record made while enforcing, read under monitor
      identification = 32'h2200_0001;
      expect_item(item_of(fragment6_packet(source, DHCP6_CLIENT, 0, 1, identification, NH_UDP, dhcp6_bytes()), PORT_NONE, 1,
                          "first fragment dropped while enforcing"), DROP, R_ROLE);
      set_ctrl(1, 1);
      expect_item(later_fragment6(source, DHCP6_CLIENT, identification, PORT_SERVER, "its later fragment under monitor"), PASS, R_ROLE);
      nonfirst_drops++;

      // a pass record passes in both modes
      identification = 32'h2200_0002;
      expect_item(item_of(fragment6_packet({64'h2001_0db8_0000_0000, 64'h1}, DHCP6_CLIENT, 0, 1, identification, NH_UDP,
                                           udp_header(1000, 2000, 1400)), PORT_NONE, 1, "first fragment of udp under monitor"), PASS, R_OK);
      expect_item(later_fragment6({64'h2001_0db8_0000_0000, 64'h1}, DHCP6_CLIENT, identification, PORT_SERVER,
                                  "later fragment of udp under monitor"), PASS, R_OK);
      set_ctrl(0, 1);
      expect_item(later_fragment6({64'h2001_0db8_0000_0000, 64'h1}, DHCP6_CLIENT, identification, PORT_SERVER,
                                  "later fragment of udp after monitor", 300), PASS, R_OK);
      set_ctrl(1, 1);

      // a held first fragment decided under monitor
      identification = 32'h2300_0001;
      p = new(21);
      p.start_ipv6(source, DHCP6_CLIENT, 255);
      p.add_header(NH_FRAGMENT, ext_fragment(0, 1, identification));
      p.add_header(NH_DEST_OPTIONS, ext_generic(120));
      p.add_upper(NH_UDP, dhcp6_bytes());
      p.finish_ipv6();
      a = item_of(p, PORT_SERVER, 1, "held first fragment under monitor", HOLD, R_HOLD_CHAIN, 168);
      send(a);
      b = later_fragment6(source, DHCP6_CLIENT, identification, PORT_SERVER, "later fragment before the decision");
      b.expect_verdict = PASS;
      b.expect_reason = R_OK;
      send(b);
      wait_done(a);
      b = a.continuation();
      b.label = "continuation of the held first fragment under monitor";
      b.expect_verdict = PASS;
      b.expect_reason = R_SOURCE;
      send(b);
      flush();
      expect_item(later_fragment6(source, DHCP6_CLIENT, identification, PORT_SERVER, "later fragment after the decision", 200),
                  PASS, R_SOURCE);
      nonfirst_drops++;
      set_ctrl(0, 1);
      expect_item(later_fragment6(source, DHCP6_CLIENT, identification, PORT_SERVER, "later fragment after monitor", 201),
                  DROP, R_SOURCE);
      nonfirst_drops++;

      // holds across a change of monitor
      set_ctrl(1, 1);
      a = bad_third_prefix_ra("hold under monitor", 1);
      expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
      set_ctrl(0, 1);
      continue_item(a, DROP, R_PREFIX, -1, b);
      a = bad_third_prefix_ra("hold while enforcing", 2);
      expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
      set_ctrl(1, 1);
      continue_item(a, PASS, R_PREFIX, -1, b);
      a = option_hold_item("hold under monitor continued while enforcing");
      expect_item(a, HOLD, R_HOLD_OPTIONS, 104);
      set_ctrl(0, 1);
      continue_item(a, PASS, R_OK, -1, b);
      c = a.continuation();
      c.label = "second continuation of a freed tag";
      set_ctrl(1, 1);
      expect_item(c, PASS, R_TAG);

      // counts of the later fragments, as enforcement would have made them
      flush();
      idle(40);
      read_counter_value(128 + PORT_SERVER, nonfirst_drops);
      read_counters_exact('{128 + PORT_SERVER, 64 + PORT_SERVER, 64 + PORT_NONE, PORT_ROUTER, 128 + PORT_ROUTER});
      check_reasons('{R_OK, R_SOURCE, R_ROLE, R_TAG, R_DISABLED, R_PREFIX, R_HOLD_CHAIN, R_HOLD_OPTIONS});
    endtask

    // one-bit CTRL writes under traffic
    bit stream_on = 0;
    rag_item stream_items[$];

    task transition_stream();
      rag_item item;
      int n;
      n = 0;
      while (stream_on) begin
        while (fifo.size() < 6) begin
          if (n % 3 == 2)
            item = item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1), 255, 0, n), PORT_ROUTER, 1, "authorized ra");
          else
            item = item_of(ra_packet(link_local(IID_ROGUE), options_standard(1), 255, 0, n), PORT_ROUTER, 1, "rogue ra");
          send(item);
          stream_items.push_back(item);
          n++;
        end
        @(negedge vif.clk);
      end
    endtask

    // The write is acknowledged at the pclk edge A that launches apb_ready, half a pclk period before the
    // bench samples it. A verdict shows the old monitor more than 11 clk periods before A and the new one
    // from 6 periods before A; it shows the old enable more than 2 periods before A and the new one from
    // 3 periods after A. Verdicts in between may show either.
    task ctrl_transition(bit [1:0] from, bit [1:0] to);
      bit [1:0] changed;
      bit [1:0] known;
      bit [1:0] shown;
      realtime reference;
      longint reference_edge;
      realtime acknowledged;
      realtime ahead;
      real old_limit;
      real new_limit;
      real last_old;
      real first_new;
      int old_count;
      int new_count;
      int free_count;
      bit is_new;
      rag_item item;
      changed = from ^ to;
      if (changed != 2'b01 && changed != 2'b10) fail($sformatf("bench: CTRL %0d to %0d is not a one-bit change", from, to));
      if (changed[1]) begin
        old_limit = 11.0 * period_ns;
        new_limit = 6.0 * period_ns;
      end else begin
        old_limit = 2.0 * period_ns;
        new_limit = -3.0 * period_ns;
      end
      stream_items.delete();
      stream_on = 1;
      fork
        transition_stream();
      join_none
      idle(40);
      reference_edge = cycle;
      reference = $realtime - period_ns / 2.0;
      set_ctrl(to[1], to[0]);
      acknowledged = request_done_time - pclk_period_ns / 2.0;
      idle(40);
      stream_on = 0;
      flush();
      expect_ctrl({30'h0, to});

      old_count = 0;
      new_count = 0;
      free_count = 0;
      last_old = 1.0e9;
      first_new = -1.0e9;
      foreach (stream_items[i]) begin
        item = stream_items[i];
        if (!item.done || item.verdict < 0) begin
          fail($sformatf("%s (handle %04h): no verdict", item.label, item.handle));
          continue;
        end

        // the bits that the verdict shows
        if (item.reason == R_DISABLED && item.verdict != HOLD) begin
          known = 2'b11;
          shown = {item.verdict == PASS, 1'b0};
        end else if (item.reason == R_SOURCE && item.verdict != HOLD && item.label == "rogue ra") begin
          known = 2'b11;
          shown = {item.verdict == PASS, 1'b1};
        end else if (item.reason == R_OK && item.verdict == PASS && item.label == "authorized ra") begin
          known = 2'b01;
          shown = 2'b01;
        end else begin
          fail($sformatf("%s (handle %04h): %s %s during CTRL %0d to %0d", item.label, item.handle, verdict_name(item.verdict),
                         reason_name(item.reason), from, to));
          continue;
        end
        if ((known & ~changed & (shown ^ from)) != 0)
          fail($sformatf("%s (handle %04h): %s %s shows a bit that CTRL %0d to %0d keeps", item.label, item.handle,
                         verdict_name(item.verdict), reason_name(item.reason), from, to));
        if ((known & changed) == 0) continue;

        // against the ranges
        ahead = acknowledged - (reference + (item.finished - reference_edge) * period_ns);
        is_new = ((shown ^ from) & changed) != 0;
        if (is_new && ahead > first_new) first_new = ahead;
        if (!is_new && ahead < last_old) last_old = ahead;
        if (ahead > old_limit + 0.001) begin
          old_count++;
          if (is_new) fail($sformatf("%s (handle %04h): verdict at edge %0d, %0.2f clk periods before the acknowledge, shows CTRL %0d",
                                     item.label, item.handle, item.finished, ahead / period_ns, to));
        end else if (ahead <= new_limit - 0.001) begin
          new_count++;
          if (!is_new) fail($sformatf("%s (handle %04h): verdict at edge %0d, %0.2f clk periods before the acknowledge, shows CTRL %0d",
                                      item.label, item.handle, item.finished, ahead / period_ns, from));
        end else free_count++;
      end
      $display("CTRL %0d to %0d: %0d verdicts of the old setting, %0d of the new, %0d free; old until %0.2f, new from %0.2f clk periods before the acknowledge",
               from, to, old_count, new_count, free_count, last_old / period_ns, first_new / period_ns);
      if (old_count < 10 || new_count < 10)
        fail($sformatf("CTRL %0d to %0d: too few verdicts outside the free range (%0d old, %0d new)", from, to, old_count, new_count));
    endtask

    task test_monitor_ctrl();
      bit [31:0] data;
      bit [1:0] settings[7] = '{2'b00, 2'b10, 2'b11, 2'b01, 2'b11, 2'b10, 2'b00};
      init(0);

      // identification of release 2.1 and CTRL read-back
      apb_read_word(A_ID, data);
      if (data !== 32'h5241_4720 + model.slots) fail($sformatf("ID read %08h, expected revision 2", data));
      if (model.slots == 8 && data !== 32'h5241_4728) fail($sformatf("ID read %08h, expected 52414728", data));
      expect_ctrl(32'h0);
      apb_write_word(A_CTRL, 32'hffff_fffc);
      expect_ctrl(32'h0);
      apb_write_word(A_CTRL, 32'hffff_fffe);
      expect_ctrl(32'h2);
      apb_write_word(A_CTRL, 32'hffff_ffff);
      expect_ctrl(32'h3);
      apb_write_word(A_CTRL, 32'hffff_fffd);
      expect_ctrl(32'h1);
      apb_write_word(A_CTRL, 32'h0);
      expect_ctrl(32'h0);

      // from reset: set monitor, set enable, clear monitor, then back
      for (int i = 1; i < 7; i++) begin
        ctrl_transition(settings[i - 1], settings[i]);
        idle(3 * i);
      end
      check_reasons('{R_OK, R_SOURCE, R_DISABLED});
    endtask

    // core reset alone in a monitored trial: CTRL returns to 0 and the guard fails closed
    task test_monitor_core_reset();
      bit [31:0] data;
      bit slverr;
      bit aborted;
      rag_item window_items[4];
      longint rise;
      init();
      set_ctrl(1, 1);
      expect_ctrl(32'h3);

      traffic_on = 1;
      apb_traffic_on = 1;
      fork
        background_traffic();
        background_apb();
      join_none
      idle(500);
      set_rst_n(0, cycle + 1, period_ns * 0.45);
      idle(30);
      traffic_on = 0;
      apb_traffic_on = 0;
      idle(2);
      drop_queued();
      while (apb_busy) @(negedge vif.pclk);

      // windows at the first four edges after the release, and an apb access in its first pclk cycle
      @(negedge vif.clk);
      rise = cycle + 1;
      for (int i = 0; i < 4; i++) begin
        window_items[i] = item_of(ra_packet(link_local(IID_ROGUE), options_standard(1), 255, 0, i), PORT_ROUTER, 1,
                                  $sformatf("rogue ra at edge %0d after reset", i + 1));
        if (i >= 2) begin
          window_items[i].expect_verdict = DROP;
          window_items[i].expect_reason = R_DISABLED;
        end
        schedule(window_items[i], rise + 1 + i);
      end
      set_rst_n(1, cycle + 1, period_ns * 0.2);
      apb_access(0, A_CTRL, 0, data, slverr, aborted);
      $display("monitor core reset: CTRL read in the first pclk cycle after the release: slverr %0d data %08h", slverr, data);
      if (aborted || (!slverr && data !== 0)) fail($sformatf("CTRL read %08h in the first access after a core reset", data));
      apb_access(0, A_CTRL, 0, data, slverr, aborted);
      if (slverr || aborted || data !== 0) fail($sformatf("CTRL read %08h after a core reset (slverr %0d)", data, slverr));
      flush();
      for (int i = 0; i < 2; i++) if (window_items[i].done) fail($sformatf("window at edge %0d after reset got a verdict", i + 1));
      for (int i = 2; i < 4; i++) if (!window_items[i].done) fail($sformatf("window at edge %0d after reset got no verdict", i + 1));

      // guarded packets drop until CTRL is written again
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1)), PORT_ROUTER, 1, "ra after reset"), DROP, R_DISABLED);
      expect_item(item_of(udp6_packet(link_local(IID_DHCP6), DHCP6_CLIENT, 547, 546), PORT_SERVER, 1, "dhcp6 after reset"),
                  DROP, R_DISABLED);
      expect_item(item_of(udp4_packet(IP4_SERVER, IP4_BROADCAST, 67, 68), PORT_SERVER, 1, "dhcp4 after reset"), DROP, R_DISABLED);
      expect_item(item_of(tcp6_packet(2), PORT_NONE, 1, "tcp after reset"), PASS, R_OK);
      idle(300);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1)), PORT_ROUTER, 1, "ra long after reset"),
                  DROP, R_DISABLED);
      expect_ctrl(32'h0);

      // the trial is started again from reset
      load_standard_roles();
      set_ctrl(1, 0);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1)), PORT_ROUTER, 1, "ra under monitor again"),
                  PASS, R_DISABLED);
      set_ctrl(1, 1);
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options_standard(1)), PORT_ROUTER, 1, "ra enabled again"), PASS, R_OK);
      expect_item(item_of(ra_packet(link_local(IID_ROGUE), options_standard(1)), PORT_ROUTER, 1, "rogue ra enabled again"),
                  PASS, R_SOURCE);
      traffic_on = 1;
      fork
        background_traffic();
      join_none
      idle(300);
      traffic_on = 0;
      flush();
      check_reasons('{R_OK, R_DISABLED, R_SOURCE});
    endtask

    // apb reset alone in a monitored trial: CTRL and the core are untouched
    task test_monitor_apb_reset();
      bit [31:0] data;
      bit [31:0] old_word;
      bit [31:0] written;
      bit slverr;
      bit aborted;
      bit known;
      int expected_busy;
      int busy_seen;
      longint drops_before;
      rag_item flood[$];
      rag_item item;
      init();
      set_ctrl(1, 1);
      drops_before = drop_count;
      old_word = model.table_word(model.latest(), prefix_address(0, 11, 0), known);
      written = 32'h5a5a_0021;

      // reset while a table write waits under a flood of rogue ras
      for (int i = 0; i < 500; i++) begin
        item = item_of(ra_packet(link_local(IID_ROGUE), options_standard(1), 255, 0, i), PORT_ROUTER, 1, "monitored flood");
        send(item);
        flood.push_back(item);
      end
      idle(20);
      fork
        apb_access(1, prefix_address(0, 11, 0), written, data, slverr, aborted);
        begin
          set_presetn(0, pcycle + 7, pclk_period_ns * 0.85);
          set_presetn(1, pcycle + 2, pclk_period_ns * 0.1);
        end
      join
      if (!aborted) fail("apb write was not cut by presetn");
      apb_access(0, prefix_address(0, 11, 0), 0, data, slverr, aborted);
      if (slverr || aborted) fail("first access after presetn did not complete normally");
      model.table_resolve(prefix_address(0, 11, 0), data, old_word, written, cycle);
      flush();
      expected_busy = 1 + (data == written);
      busy_seen = 0;
      foreach (flood[i]) begin
        if (flood[i].reason == R_BUSY) busy_seen++;
        else if (flood[i].reason != R_SOURCE) fail($sformatf("monitored flood: reason %s", reason_name(flood[i].reason)));
        if (flood[i].verdict != PASS) fail($sformatf("monitored flood: verdict %s", verdict_name(flood[i].verdict)));
      end
      if (busy_seen != expected_busy)
        fail($sformatf("apb reset during a monitored flood gave %0d BUSY verdicts, expected %0d", busy_seen, expected_busy));
      expect_ctrl(32'h3);

      // reset during mixed traffic, then an access in the first cycle after it
      traffic_on = 1;
      fork
        background_traffic();
      join_none
      idle(200);
      set_presetn(0, pcycle + 1, pclk_period_ns * 0.35);
      idle(30);
      set_presetn(1, pcycle + 1, pclk_period_ns * 0.55);
      apb_access(0, A_CTRL, 0, data, slverr, aborted);
      if (slverr || aborted || data !== 32'h3)
        fail($sformatf("first access after presetn read CTRL %08h (slverr %0d)", data, slverr));
      idle(200);
      traffic_on = 0;
      flush();
      expect_item(item_of(udp6_packet(link_local(IID_ROGUE), DHCP6_CLIENT, 547, 546), PORT_SERVER, 1, "rogue dhcp6 after presetn"),
                  PASS, R_SOURCE);
      if (drop_count != drops_before) fail($sformatf("%0d drop verdicts under monitor", drop_count - drops_before));
      idle(40);
      read_counters_exact('{PORT_ROUTER, 192 + PORT_ROUTER, 64 + PORT_SERVER});
      check_reasons('{R_SOURCE, R_BUSY});
    endtask

  endclass

endpackage
