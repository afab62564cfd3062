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

    task run();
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
        default: begin
          fail($sformatf("unknown test %s", test_name));
          finish_test();
        end
      endcase
      flush();
      check_all_counters();
      finish_test();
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
      pick = random_range(0, 99);
      prefixes = random_range(0, 4);
      key = chance(50) ? IID_ROUTER1 : IID_ROUTER2;
      if (pick < 40) begin
        options = mix_ra_options(prefixes, 0, 0);
        item = item_of(ra_packet(link_local(key), options, 255, 0, salt), random_range(1, 8), 1, "ra");
      end else if (pick < 40 + mix_rogue_percent) begin
        options = mix_ra_options(prefixes, 0, 0);
        item = item_of(ra_packet(link_local(IID_ROGUE ^ salt), options, 255, 0, salt), random_range(1, 8), 1, "rogue ra");
      end else if (pick < 60) begin
        options = mix_ra_options(prefixes, 0, 0);
        item = item_of(ra_packet(link_local(key), options, 255, 0, salt), chance(50) ? PORT_SERVER : PORT_NONE, 1, "ra from host port");
      end else if (pick < 65) begin
        prefixes = random_range(1, 5);
        options = mix_ra_options(prefixes, 1, random_range(0, prefixes - 1));
        item = item_of(ra_packet(link_local(key), options, 255, 0, salt), random_range(1, 8), 1, "ra bad prefix");
      end else if (pick < 85) begin
        count = random_range(1, 14);
        options = mix_small_options(count, 25, chance(40) ? random_range(0, count - 1) : -1);
        item = item_of(ra_packet(link_local(key), options, 255, 0, salt), random_range(1, 8), 1, "ra with small options");
      end else if (pick < 88) begin
        options = mix_ra_options(prefixes, 0, 0);
        item = item_of(ra_packet(link_local(key), options, 64, 0, salt), random_range(1, 8), 1, "ra hop limit");
      end else if (pick < 91) begin
        count = random_range(0, 9);
        options = mix_small_options(count, 20, -1);
        append(options, opt_raw(25, 0, 8));
        item = item_of(ra_packet(link_local(key), options, 255, 0, salt), random_range(1, 8), 1, "ra broken option");
      end else begin
        options = mix_small_options(random_range(1, 8), 30, -1);
        p = chain_packet(link_local(chance(80) ? key : IID_ROGUE), ALL_NODES, 255, '{NH_HOP_BY_HOP, NH_DEST_OPTIONS},
                         '{8 * random_range(1, 3), random_range(1, 16) * 8}, NH_ICMPV6, ra_bytes(options), salt);
        item = item_of(p, random_range(1, 8), 1, "chained ra");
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
      real mpps;
      bit [31:0] data;
      init();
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
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 1, "option past the window"), HOLD, R_HOLD_OPTIONS, 104);
      options = options_standard(0);
      append(options, opt_raw(25, 3, 24));
      append(options, opt_raw(24, 2, 16));
      expect_item(item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 1, "unknown options"), PASS, R_OK);

      // an option longer than a window is held again at the same offset
      options = options_standard(0);
      append(options, opt_raw(24, 20, 160));
      a = item_of(ra_packet(link_local(IID_ROUTER1), options), PORT_ROUTER, 1, "option longer than a window");
      expect_item(a, HOLD, R_HOLD_OPTIONS, 72);
      continue_item(a, HOLD, R_HOLD_OPTIONS, 72, b);
      c = b.continuation();
      c.label = "option longer than a window, abandoned";
      c.tag = {6'd62, 4'd0};
      expect_item(c, DROP, R_TAG);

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
      check_reasons('{R_OK, R_HOLD_OPTIONS, R_MALFORMED, R_PREFIX, R_TAG, R_SOURCE});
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

      // registers and reserved bits
      apb_write_word(A_CTRL, 32'hffff_ffff);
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
        case (random_range(0, 9))
          0: set_roles(random_range(1, 16), chance(70), chance(50));
          1: set_entry(random_range(1, 3), random_range(0, 3), chance(50) ? PREFIX_DOC : PREFIX_ULA, random_range(16, 64),
                       chance(80), chance(70) ? IID_ROUTER1 : IID_ROUTER2, random_range(0, 2), chance(85));
          2: begin
            set_enable(0);
            idle(random_range(20, 100));
            set_enable(1);
          end
          3: apb_read_word(A_STATUS, data);
          default: apb_read_word(A_COUNTER + 4 * random_range(0, 255), data);
        endcase
        idle(random_range(10, 120));
      end
      traffic_on = 0;
      flush();
      load_standard_tables();
      load_standard_roles();
    endtask

  endclass

endpackage
