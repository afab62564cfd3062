package rag_bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import rag_model_pkg::*;
  import rag_packet_pkg::*;

  class rag_bench;
    // addresses and keys of the standard tables
    localparam bit [63:0] IID_ROUTER1 = 64'h0211_22ff_fe33_4401;
    localparam bit [63:0] IID_ROUTER2 = 64'h0a0b_0cff_fe0d_0e0f;
    localparam bit [63:0] IID_ROUTER3 = 64'h0c0c_0cff_fe0c_0c03;
    localparam bit [63:0] IID_DHCP6 = 64'h0211_22ff_fe33_4402;
    localparam bit [63:0] IID_ROGUE = 64'h0666_66ff_fe66_6666;
    localparam bit [31:0] IP4_SERVER = 32'hc000_020a;
    localparam bit [31:0] IP4_ROGUE = 32'hc000_0242;
    localparam bit [31:0] IP4_CLIENT = 32'h0000_0000;
    localparam bit [31:0] IP4_BROADCAST = 32'hffff_ffff;
    localparam bit [63:0] PREFIX_DOC = 64'h2001_0db8_0000_0000;
    localparam bit [63:0] PREFIX_DOC_AA = 64'h2001_0db8_aa00_0000;
    localparam bit [63:0] PREFIX_ULA = 64'hfd12_3456_0000_0000;
    localparam bit [63:0] PREFIX_TWO = 64'h2001_0db8_0002_0000;
    localparam bit [127:0] ALL_NODES = 128'hff02_0000_0000_0000_0000_0000_0000_0001;
    localparam bit [127:0] DHCP6_CLIENT = 128'hfe80_0000_0000_0000_0211_22ff_fe99_0001;

    localparam int PORT_ROUTER = 1;
    localparam int PORT_ROUTER2 = 2;
    localparam int PORT_SERVER = 9;
    localparam int PORT_BOTH = 20;
    localparam int PORT_NONE = 30;
    localparam int PORT_NONE2 = 31;

    rag_model model;
    virtual rag_bench_if vif;
    real period_ns;
    real pclk_period_ns = 20.0;

    // bench state
    string test_name;
    longint cycle = 0;
    int bench_errors = 0;
    int seed_value = 1;
    bit [31:0] random_state = 32'h1234_5678;
    bit [15:0] next_handle = 16'h0001;
    rag_item fifo[$];
    rag_item slots_at[longint];
    rag_item items_at[longint];
    longint sampled_by_handle[bit [15:0]];
    int outstanding = 0;
    longint last_window = -1000;
    int latency_min = 1 << 30;
    int latency_max = -1;
    longint verdict_count = 0;
    longint drop_count = 0;
    int reason_count[16];
    int busy_count = 0;
    int table_accesses = 0;
    bit [9:0] stale_tags[$];
    longint stale_tag_cycles[$];
    bit monitor_on = 0;
    bit verdict_edges[longint];
    bit window_edges[longint];

    // reset bookkeeping
    longint ignore_until = -1;
    realtime reset_fell = -1.0;
    realtime reset_rose = -1.0;
    longint reset_apply_at = -1;

    // pins, copied to the design by the top module
    bit pin_hdr_valid;
    bit [1023:0] pin_hdr_data;
    bit [5:0] pin_hdr_port;
    bit [7:0] pin_hdr_profile;
    bit [15:0] pin_hdr_handle;
    bit pin_hdr_ipv4;
    bit pin_hdr_cont;
    bit [9:0] pin_hdr_tag;
    bit pin_test_mode;
    bit pin_apb_sel;
    bit pin_apb_enable;
    bit pin_apb_write;
    bit [15:0] pin_apb_addr;
    bit [31:0] pin_apb_wdata;

    // reset pins change at a falling clock edge plus a delay
    bit rst_n_request;
    bit rst_n_value;
    longint rst_n_at;
    real rst_n_delay;
    bit presetn_request;
    bit presetn_value;
    longint presetn_at;
    real presetn_delay;

    // apb request handed to the pin sequencer
    int apb_state;
    longint pcycle;
    bit request_pending;
    bit request_done;
    bit request_aborted;
    bit request_write;
    bit [15:0] request_address;
    bit [31:0] request_wdata;
    bit [31:0] request_rdata;
    bit request_slverr;
    bit request_quiet;
    int request_version;
    int request_access_cycles;
    longint request_setup_cycle;
    longint request_done_cycle;
    realtime request_setup_time;
    realtime request_done_time;

    // apb bookkeeping
    bit apb_busy = 0;
    int apb_count = 0;
    int reset_errors = 0;

    // errors and random numbers
    function void fail(string message);
      bench_errors++;
      if (bench_errors <= 30) $display("ERROR: %0t %s", $realtime, message);
    endfunction

    function int unsigned random_next();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random_next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    // monitor and driver share one edge so that a continuation can follow its hold at once
    function void clock_edge();
      monitor();
      drive();
      if (reset_apply_at >= 0 && cycle == reset_apply_at) begin
        model.reset_core(cycle);
        reset_apply_at = -1;
      end
    endfunction

    function void monitor();
      rag_item item;
      int latency;
      longint entered;
      if (!monitor_on) return;
      if ($isunknown({vif.vd_valid, vif.vd_handle, vif.vd_verdict, vif.vd_reason, vif.vd_tag, vif.vd_resume})) begin
        fail($sformatf("edge %0d: verdict outputs unknown (%b %h %b %h %h %h)", cycle, vif.vd_valid, vif.vd_handle,
                       vif.vd_verdict, vif.vd_reason, vif.vd_tag, vif.vd_resume));
        return;
      end
      model.step(cycle, vif.vd_valid, vif.vd_handle, vif.vd_verdict, vif.vd_reason, vif.vd_tag, vif.vd_resume);

      // latency from the handle, for the figures
      if (vif.vd_valid) begin
        verdict_edges[cycle] = 1;
        verdict_count++;
        if (vif.vd_verdict == DROP) drop_count++;
        if (vif.vd_reason < 16) reason_count[vif.vd_reason]++;
        if (vif.vd_reason == R_BUSY) busy_count++;
        if (sampled_by_handle.exists(vif.vd_handle)) begin
          latency = int'(cycle - sampled_by_handle[vif.vd_handle]);
          sampled_by_handle.delete(vif.vd_handle);
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          if (latency != LATENCY)
            fail($sformatf("handle %04h: verdict %0d cycles after its window, not %0d", vif.vd_handle, latency, LATENCY));
        end else fail($sformatf("edge %0d: verdict for handle %04h that is not in flight", cycle, vif.vd_handle));
      end

      // the window sampled 16 edges ago
      entered = cycle - LATENCY;
      if (!items_at.exists(entered)) return;
      item = items_at[entered];
      items_at.delete(entered);
      item.done = 1;
      item.finished = cycle;
      if (vif.vd_valid) begin
        item.verdict = vif.vd_verdict;
        item.reason = vif.vd_reason;
        item.tag_out = vif.vd_tag;
        item.resume = vif.vd_resume;
      end else begin
        item.verdict = -1;
        item.reason = -1;
        item.tag_out = 0;
        item.resume = 0;
      end
      if (item.awaited) begin
        item.awaited = 0;
        outstanding--;
        directed_check(item);
      end
      if (item.cont && vif.vd_valid) begin
        stale_tags.push_back(item.tag);
        stale_tag_cycles.push_back(cycle);
      end
      while (stale_tags.size() > 0 && (stale_tags.size() > 16 || stale_tag_cycles[0] + 100 < cycle)) begin
        void'(stale_tags.pop_front());
        void'(stale_tag_cycles.pop_front());
      end
      if (item.verdict == HOLD && item.follow >= 1) begin
        rag_item next;
        next = item.continuation();
        schedule(next, cycle + item.follow);
      end
    endfunction

    function void directed_check(rag_item item);
      if (item.expect_verdict >= 0 && item.verdict != item.expect_verdict)
        fail($sformatf("%s (handle %04h): verdict %s, expected %s", item.label, item.handle,
                       verdict_name(item.verdict), verdict_name(item.expect_verdict)));
      if (item.expect_reason >= 0 && item.reason != item.expect_reason)
        fail($sformatf("%s (handle %04h): reason %s, expected %s", item.label, item.handle,
                       reason_name(item.reason), reason_name(item.expect_reason)));
      if (item.expect_resume >= 0 && item.resume != item.expect_resume)
        fail($sformatf("%s (handle %04h): resume %0d, expected %0d", item.label, item.handle,
                       item.resume, item.expect_resume));
    endfunction

    function void schedule(rag_item item, longint at);
      while (slots_at.exists(at)) at++;
      slots_at[at] = item;
      outstanding++;
      item.awaited = 1;
    endfunction

    function void drive();
      rag_item item;
      rag_window w;
      bit [1023:0] data;
      longint sample;
      sample = cycle + 1;
      item = null;
      if (slots_at.exists(sample)) begin
        item = slots_at[sample];
        slots_at.delete(sample);
      end else if (fifo.size() > 0) begin
        item = fifo.pop_front();
      end
      if (item == null) begin
        pin_hdr_valid = 0;
        pin_hdr_cont = 0;
        return;
      end
      data = item.packet.window(item.base);
      item.sent = 1;
      item.sampled = sample;
      item.handle = next_handle;
      next_handle = next_handle + 1;
      if (next_handle == 0) next_handle = 1;
      pin_hdr_valid = 1;
      pin_hdr_data = data;
      pin_hdr_port = item.port;
      pin_hdr_profile = item.profile;
      pin_hdr_handle = item.handle;
      pin_hdr_ipv4 = item.cont ? 1'b0 : item.packet.ipv4;
      pin_hdr_cont = item.cont;
      pin_hdr_tag = item.cont ? item.tag : 10'h0;
      last_window = sample;
      window_edges[sample] = 1;

      w = new();
      w.cycle = sample;
      w.cont = item.cont;
      w.tag = item.tag;
      w.ipv4 = item.cont ? 1'b0 : item.packet.ipv4;
      w.port = item.port;
      w.profile = item.profile;
      w.handle = item.handle;
      for (int i = 0; i < 128; i++) w.data[i] = data[1023 - 8*i -: 8];
      w.mode = MODE_REQUIRED;
      if (!vif.rst_n || sample <= ignore_until) w.mode = MODE_IGNORED;
      w.judged = 0;
      model.window_in(w);
      sampled_by_handle[item.handle] = sample;
      if (w.mode != MODE_IGNORED) items_at[sample] = item;
      if (w.mode != MODE_REQUIRED && item.awaited) begin
        item.awaited = 0;
        outstanding--;
      end
    endfunction

    // window helpers
    function rag_item item_of(rag_packet packet, int port, int profile, string label,
                                        int verdict = -1, int reason = -1, int resume = -1);
      rag_item item = new(packet, port, profile, label);
      item.expect_verdict = verdict;
      item.expect_reason = reason;
      item.expect_resume = resume;
      return item;
    endfunction

    function void send(rag_item item);
      fifo.push_back(item);
      outstanding++;
      item.awaited = 1;
    endfunction

    // forgets windows not yet presented
    function void drop_queued();
      foreach (fifo[i]) if (fifo[i] != null && fifo[i].awaited) begin
        fifo[i].awaited = 0;
        outstanding--;
      end
      foreach (slots_at[at]) if (slots_at[at].awaited) begin
        slots_at[at].awaited = 0;
        outstanding--;
      end
      fifo.delete();
      slots_at.delete();
    endfunction

    function void send_idle(int count);
      for (int i = 0; i < count; i++) fifo.push_back(null);
    endfunction

    task wait_done(rag_item item);
      longint start;
      start = cycle;
      while (!item.done) begin
        @(negedge vif.clk);
        if (cycle - start > 20000) begin
          fail($sformatf("%s: no verdict after %0d cycles", item.label, cycle - start));
          return;
        end
      end
    endtask

    // waits for the final verdict of an item and of the continuations that follow it
    task wait_final(rag_item item);
      rag_item current;
      current = item;
      forever begin
        wait_done(current);
        if (!current.done || current.verdict != HOLD || current.follow < 1) break;
        while (current.next == null) @(negedge vif.clk);
        current = current.next;
      end
    endtask

    task flush();
      longint start;
      start = cycle;
      while (outstanding > 0 || fifo.size() > 0 || slots_at.size() > 0) begin
        @(negedge vif.clk);
        if (cycle - start > 50000) begin
          fail($sformatf("flush: %0d windows still outstanding", outstanding));
          foreach (items_at[at]) if (items_at[at].awaited) $display("  sampled at edge %0d: %s", at, items_at[at].label);
          foreach (slots_at[at]) $display("  scheduled at edge %0d: %s", at, slots_at[at].label);
          foreach (fifo[i]) if (fifo[i] != null) $display("  queued: %s", fifo[i].label);
          return;
        end
      end
      repeat (LATENCY + 4) @(negedge vif.clk);
    endtask

    task idle(int count);
      repeat (count) @(negedge vif.clk);
    endtask

    // sends a window and waits for its verdict
    task run_item(rag_item item);
      send(item);
      wait_done(item);
    endtask

    task expect_item(rag_item item, int verdict, int reason, int resume = -1);
      item.expect_verdict = verdict;
      item.expect_reason = reason;
      item.expect_resume = resume;
      run_item(item);
    endtask

    // continuation of a held item, presented at once
    task continue_item(rag_item item, int verdict, int reason, int resume = -1, output rag_item next);
      if (!item.done || item.verdict != HOLD) begin
        fail($sformatf("%s: no hold to continue", item.label));
        next = new(item.packet, item.port, item.profile, {item.label, " not continued"});
        next.done = 1;
        next.verdict = -1;
        next.reason = -1;
        return;
      end
      next = item.continuation();
      next.label = {item.label, " continued"};
      expect_item(next, verdict, reason, resume);
    endtask

    // apb master on pclk; drives on the falling edge
    function bit reset_overlap(realtime start, realtime stop);
      realtime margin_after;
      if (reset_fell < 0) return 0;
      margin_after = 4 * period_ns + 5 * pclk_period_ns;
      if (stop < reset_fell - pclk_period_ns) return 0;
      if (reset_rose >= 0 && start > reset_rose + margin_after) return 0;
      return 1;
    endfunction

    function bit reset_certain(realtime start);
      if (reset_fell < 0) return 0;
      if (start < reset_fell + 3 * period_ns + 3 * pclk_period_ns) return 0;
      if (reset_rose >= 0 && start > reset_rose) return 0;
      return 1;
    endfunction

    // pin sequencer of the apb master, called at every falling edge of pclk
    function void pclk_edge();
      bit [15:0] word;
      pcycle++;
      if (monitor_on && vif.presetn === 1'b1 && (apb_state == 0 || apb_state == 3)
          && (vif.apb_ready !== 1'b0 || vif.apb_slverr !== 1'b0 || vif.apb_rdata !== 32'h0))
        fail($sformatf("apb_ready %b apb_slverr %b apb_rdata %08h outside an access phase", vif.apb_ready,
                       vif.apb_slverr, vif.apb_rdata));
      if (vif.presetn !== 1'b1) begin
        if (apb_state != 0) begin
          request_aborted = 1;
          request_done_cycle = cycle;
          request_done_time = $realtime;
          request_done = 1;
        end
        apb_state = 0;
        pin_apb_sel = 0;
        pin_apb_enable = 0;
        pin_apb_write = 0;
        return;
      end
      case (apb_state)
        0: if (request_pending) begin
          request_pending = 0;
          request_setup_cycle = cycle;
          request_setup_time = $realtime;
          request_quiet = (cycle - last_window > 2 * LATENCY + 8);
          request_access_cycles = 0;
          request_aborted = 0;
          word = {request_address[15:2], 2'b00};
          request_version = -1;
          if (model.is_table(word)) table_accesses++;
          if (request_write) request_version = model.apb_write_start(request_address, request_wdata, cycle);
          else model.table_read_start(request_address, cycle);
          pin_apb_sel = 1;
          pin_apb_enable = 0;
          pin_apb_write = request_write;
          pin_apb_addr = request_address;
          pin_apb_wdata = request_wdata;
          apb_state = 1;
        end
        // the first access cycle began at the last rising edge, so its ready is sampled here
        1, 2: begin
          pin_apb_enable = 1;
          apb_state = 2;
          request_access_cycles++;
          if ($isunknown(vif.apb_ready)) fail($sformatf("apb_ready unknown in access to %04h", request_address));
          if (vif.apb_ready === 1'b1) begin
            request_rdata = vif.apb_rdata;
            request_slverr = vif.apb_slverr;
            request_done_cycle = cycle;
            request_done_time = $realtime;
            apb_state = 3;
          end else begin
            if (vif.apb_slverr !== 1'b0 || vif.apb_rdata !== 32'h0)
              fail($sformatf("apb access to %04h: slverr %b rdata %08h while apb_ready is low", request_address,
                             vif.apb_slverr, vif.apb_rdata));
            if (request_access_cycles > 4000) begin
              fail($sformatf("apb access to %04h never completed", request_address));
              request_aborted = 1;
              request_done_cycle = cycle;
              request_done_time = $realtime;
              apb_state = 3;
            end
          end
        end
        default: begin
          pin_apb_sel = 0;
          pin_apb_enable = 0;
          pin_apb_write = 0;
          request_done = 1;
          apb_state = 0;
        end
      endcase
    endfunction

    task apb_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                    output bit [31:0] rdata, output bit slverr, output bit aborted,
                    input bit quiet_check = 0, input bit expect_error = 0);
      longint setup_cycle;
      longint done_cycle;
      int version;
      int access_cycles;
      bit valid;
      bit overlap;
      bit certain;
      bit quiet;

      while (apb_busy) @(negedge vif.pclk);
      apb_busy = 1;
      request_write = write;
      request_address = address;
      request_wdata = wdata;
      request_rdata = 0;
      request_slverr = 0;
      request_done = 0;
      request_pending = 1;
      while (!request_done) @(negedge vif.pclk);
      apb_busy = 0;
      aborted = request_aborted;
      rdata = aborted ? 32'h0 : request_rdata;
      slverr = aborted ? 1'b0 : request_slverr;
      setup_cycle = request_setup_cycle;
      done_cycle = request_done_cycle;
      version = request_version;
      access_cycles = request_access_cycles;
      quiet = quiet_check && request_quiet;
      valid = model.address_valid(address, write);
      apb_count++;

      overlap = reset_overlap(request_setup_time, request_done_time);
      certain = reset_certain(request_setup_time);
      if (aborted) begin
        if (model.is_table({address[15:2], 2'b00})) model.access_done(done_cycle + 200);
        if (write && version >= 0) begin
          model.apb_write_done(version, done_cycle, 2);
          if (model.is_table({address[15:2], 2'b00})) model.forget_table_word({address[15:2], 2'b00}, done_cycle);
        end
        return;
      end
      if ($isunknown({rdata, slverr})) fail($sformatf("apb access to %04h: unknown rdata or slverr", address));
      if (slverr && rdata !== 0) fail($sformatf("apb access to %04h: slverr with rdata %08h", address, rdata));
      if (!slverr && !valid) fail($sformatf("apb %s of %04h completed without slverr", write ? "write" : "read", address));
      if (slverr && valid && !overlap && !expect_error)
        fail($sformatf("apb %s of %04h got slverr", write ? "write" : "read", address));
      if (certain && !slverr) fail($sformatf("apb %s of %04h during core reset completed without slverr",
                                             write ? "write" : "read", address));
      if (certain && slverr) reset_errors++;
      if (certain && access_cycles > 2)
        fail($sformatf("apb access to %04h during core reset took %0d access cycles", address, access_cycles));
      if (!slverr && !overlap && access_cycles < 2)
        fail($sformatf("apb access to %04h completed in its first access cycle; apb_ready must be low at first", address));
      if (model.is_table({address[15:2], 2'b00})) model.access_done(done_cycle);
      if (write && version >= 0) begin
        if (!slverr) model.apb_write_done(version, done_cycle, 1);
        else if (certain) model.apb_write_done(version, done_cycle, 0);
        else begin
          model.apb_write_done(version, done_cycle, 2);
          if (model.is_table({address[15:2], 2'b00})) model.forget_table_word({address[15:2], 2'b00}, done_cycle);
        end
      end
      if (write && !slverr && {address[15:2], 2'b00} == A_CMD && wdata[1]) model.counter_clear(setup_cycle, done_cycle);
      if (!write && !slverr) model.apb_read_check(address, rdata, setup_cycle, done_cycle, quiet, overlap);
    endtask

    task apb_write_word(bit [15:0] address, bit [31:0] data);
      bit [31:0] rdata;
      bit slverr;
      bit aborted;
      apb_access(1, address, data, rdata, slverr, aborted);
    endtask

    task apb_read_word(bit [15:0] address, output bit [31:0] data, input bit quiet = 0);
      bit slverr;
      bit aborted;
      apb_access(0, address, 0, data, slverr, aborted, quiet);
    endtask

    task apb_expect_error(bit write, bit [15:0] address, bit [31:0] data);
      bit [31:0] rdata;
      bit slverr;
      bit aborted;
      apb_access(write, address, data, rdata, slverr, aborted, 0, 1);
      if (!slverr) fail($sformatf("apb %s of %04h completed without slverr", write ? "write" : "read", address));
    endtask

    // table entries; the word with the valid bits goes last
    function bit [15:0] prefix_address(int bank, int row, int half);
      return A_PREFIX + 16'h800 * bank + 8 * row + 4 * half;
    endfunction

    function bit [15:0] source_address(int way, int row, int half);
      return A_SOURCE + 16'h800 * way + 8 * row + 4 * half;
    endfunction

    task write_row_word(int row, bit [319:0] value, int word);
      apb_write_word(prefix_address(word / 2, row, word % 2), value[32*word +: 32]);
    endtask

    task set_entry(int row, int entry, bit [63:0] prefix, int prefix_length, bit prefix_valid,
                             bit [63:0] key, int kind, bit source_valid);
      bit [319:0] value;
      bit [319:0] start;
      int control;
      value = model.latest().prefix_row(row);
      start = value;
      control = (80 * entry + 64) / 32;
      if (value[80*entry + 71] || value[80*entry + 72] || !model.latest().row_known(row)) begin
        value[80*entry + 71] = 0;
        value[80*entry + 72] = 0;
        write_row_word(row, value, control);
      end
      if (model.latest().source[entry][row] != key || model.latest().source_known[entry][row] != 2'b11) begin
        apb_write_word(source_address(entry, row, 0), key[31:0]);
        apb_write_word(source_address(entry, row, 1), key[63:32]);
      end
      value[80*entry +: 64] = prefix;
      for (int word = (80 * entry) / 32; word <= (80 * entry + 63) / 32; word++)
        if (word != control && (value[32*word +: 32] != start[32*word +: 32] || model.latest().prefix_known[word / 2][row] != 2'b11))
          write_row_word(row, value, word);
      value[80*entry + 64 +: 16] = {1'b0, (entry == 0) ? value[78:75] : 4'b0, kind[1:0], source_valid, prefix_valid,
                                    prefix_length[6:0]};
      write_row_word(row, value, control);
    endtask

    // ra flag policy of a profile, written by read, modify and write of entry 0's control word
    task set_policy(int row, bit [3:0] policy);
      bit [31:0] data;
      apb_read_word(prefix_address(1, row, 0), data);
      data[14:11] = policy;
      apb_write_word(prefix_address(1, row, 0), data);
    endtask

    task set_roles(int port, bit router, bit server);
      bit [31:0] word;
      int register;
      register = port / 16;
      for (int j = 0; j < 16; j++) word[2*j +: 2] = model.latest().role[register * 16 + j];
      word[2 * (port % 16)] = router;
      word[2 * (port % 16) + 1] = server;
      apb_write_word(A_ROLE0 + 4 * register, word);
    endtask

    // keeps CTRL.monitor, so that the write changes one bit
    task set_enable(bit enable);
      apb_write_word(A_CTRL, {30'h0, model.latest().monitor, enable});
    endtask

    task clear_tables();
      bit [31:0] status;
      longint start;
      apb_write_word(A_CMD, 32'h1);
      start = cycle;
      do begin
        apb_read_word(A_STATUS, status);
        if (cycle - start > 2000) begin
          fail("table clear never finished");
          break;
        end
      end while (status[0]);
    endtask

    task load_standard_tables();
      set_entry(1, 0, PREFIX_DOC, 32, 1, IID_ROUTER1, KIND_ROUTER, 1);
      set_entry(1, 1, PREFIX_DOC_AA, 40, 1, IID_DHCP6, KIND_DHCP6, 1);
      set_entry(1, 2, PREFIX_ULA, 32, 1, {32'h0, IP4_SERVER}, KIND_DHCP4, 1);
      set_entry(1, 3, 64'h0, 0, 0, IID_ROUTER2, KIND_ROUTER, 1);
      set_entry(2, 0, PREFIX_TWO, 48, 1, IID_ROUTER3, KIND_ROUTER, 1);
    endtask

    task load_standard_roles();
      bit [31:0] role0;
      bit [31:0] role1;
      role0 = 0;
      role1 = 0;
      for (int p = 1; p <= 8; p++) role0[2*p] = 1;
      role0[2*9 + 1] = 1;
      for (int p = 10; p <= 15; p++) role0[2*p + 1] = 1;
      role1[2*0 + 1] = 1;
      role1[2*(20 - 16)] = 1;
      role1[2*(20 - 16) + 1] = 1;
      apb_write_word(A_ROLE0, role0);
      apb_write_word(A_ROLE0 + 4, role1);
    endtask

    // reset pins: applied by the top module at a falling edge, then reported back here
    task set_rst_n(bit value, longint at_cycle, real delay_ns);
      rst_n_value = value;
      rst_n_at = at_cycle;
      rst_n_delay = delay_ns;
      rst_n_request = 1;
      wait (vif.rst_n === value);
    endtask

    task set_presetn(bit value, longint at_pcycle, real delay_ns);
      presetn_value = value;
      presetn_at = at_pcycle;
      presetn_delay = delay_ns;
      presetn_request = 1;
      wait (vif.presetn === value);
    endtask

    // bookkeeping of a core reset, at the moment rst_n changes
    function void rst_n_changed(bit value);
      longint fall;
      rag_window w;
      if (value) begin
        reset_rose = $realtime;
        ignore_until = cycle + 2;
        return;
      end
      if (!monitor_on) return;
      reset_fell = $realtime;
      reset_rose = -1.0;
      fall = cycle;
      foreach (model.windows[sampled]) begin
        w = model.windows[sampled];
        if (w.judged || w.mode == MODE_IGNORED) continue;
        if (sampled + LATENCY <= fall) continue;
        w.mode = (sampled + LATENCY <= fall + 4) ? MODE_OPTIONAL : MODE_IGNORED;
        if (items_at.exists(sampled) && items_at[sampled].awaited) begin
          items_at[sampled].awaited = 0;
          outstanding--;
        end
      end
      reset_apply_at = fall + 6;
    endfunction

    // power-up, reset, id, table clear, standard tables and roles
    task init(bit enable = 1);
      bit [31:0] data;
      repeat (4) @(negedge vif.clk);
      set_presetn(1, pcycle + 1, 3.7);
      repeat (3) @(negedge vif.clk);
      set_rst_n(1, cycle + 1, 0.9);
      monitor_on = 1;
      repeat (8) @(negedge vif.clk);
      apb_read_word(A_ID, data);
      if (data[31:8] != ID_BASE[31:8] || data[7:4] != ID_REVISION || data[3:0] < 2 || data[3:0] > 8)
        fail($sformatf("ID read %08h", data));
      model.slots = data[3:0];
      apb_read_word(A_ID, data);
      apb_read_word(A_CTRL, data);
      apb_read_word(A_AGE, data);
      apb_read_word(A_STATUS, data, 1);
      clear_tables();
      load_standard_tables();
      load_standard_roles();
      if (enable) set_enable(1);
      $display("init: %0d option slots, ready at edge %0d", model.slots, cycle);
    endtask

    // packets
    function bytes_t options_standard(int prefixes, bit [63:0] prefix = PREFIX_DOC);
      bytes_t b;
      append(b, opt_source_link(48'h0211_2233_4401));
      append(b, opt_mtu(1500));
      for (int i = 0; i < prefixes; i++) append(b, opt_prefix(64, {prefix | (i << 16), 64'h0}));
      return b;
    endfunction

    function rag_packet ra_packet(bit [127:0] source, bytes_t options, int hop = 255, int code = 0, int salt = 0,
                                  bit [7:0] flags = 8'h00, bit [15:0] lifetime = 1800);
      rag_packet p = new(salt);
      p.start_ipv6(source, ALL_NODES, hop);
      p.add_upper(NH_ICMPV6, ra_header(code, 64, flags, lifetime));
      p.add_bytes(options);
      p.finish_ipv6();
      return p;
    endfunction

    function rag_packet udp6_packet(bit [127:0] source, bit [127:0] destination, int source_port,
                                              int destination_port, int payload = 40, int salt = 0);
      rag_packet p = new(salt);
      p.start_ipv6(source, destination, 255);
      p.add_upper(NH_UDP, udp_header(source_port, destination_port, 8 + payload));
      p.add_padding(payload);
      p.finish_ipv6();
      return p;
    endfunction

    function rag_packet tcp6_packet(int salt = 0, int payload = 200);
      rag_packet p = new(salt);
      p.start_ipv6({64'h2001_0db8_0001_0000, 64'h1000 + salt}, {64'h2001_0db8_0009_0000, 64'h2000 + salt}, 64);
      p.add_upper(NH_TCP, tcp_header(40000 + salt % 1000, 443));
      p.add_padding(payload);
      p.finish_ipv6();
      return p;
    endfunction

    function rag_packet udp4_packet(bit [31:0] source, bit [31:0] destination, int source_port,
                                              int destination_port, int header_length = 5, int salt = 0,
                                              bit [15:0] identification = 16'h2222, bit more = 0, int offset = 0);
      rag_packet p = new(salt);
      p.start_ipv4(source, destination, NH_UDP, identification, more, offset, header_length);
      p.add_bytes(udp_header(source_port, destination_port, 308));
      p.add_padding(300);
      p.finish_ipv4();
      return p;
    endfunction

    function rag_packet tcp4_packet(int salt = 0);
      rag_packet p = new(salt);
      p.start_ipv4(32'h0a00_0001 + salt, 32'h0a00_0102, NH_TCP, 16'h3000 + salt[15:0]);
      p.add_bytes(tcp_header(30000 + salt % 1000, 80));
      p.add_padding(400);
      p.finish_ipv4();
      return p;
    endfunction

    // ipv6 packet with a chain of extension headers of given types and lengths
    function rag_packet chain_packet(bit [127:0] source, bit [127:0] destination, int hop,
                                               int types[$], int lengths[$], int upper, bytes_t upper_bytes,
                                               int salt = 0);
      rag_packet p = new(salt);
      p.start_ipv6(source, destination, hop);
      foreach (types[i]) begin
        if (types[i] == NH_FRAGMENT) p.add_header(NH_FRAGMENT, ext_fragment(0, 0, 32'h0bad_0000 + i));
        else if (types[i] == NH_AUTH) p.add_header(NH_AUTH, ext_auth(lengths[i] / 4 - 2, salt + i));
        else p.add_header(types[i], ext_generic(lengths[i], salt + i));
      end
      p.add_upper(upper, upper_bytes);
      p.finish_ipv6();
      return p;
    endfunction

    function bytes_t ra_bytes(bytes_t options, int code = 0, bit [7:0] flags = 8'h00, bit [15:0] lifetime = 1800);
      bytes_t b;
      b = ra_header(code, 64, flags, lifetime);
      append(b, options);
      return b;
    endfunction

    function bytes_t dhcp6_bytes(int source_port = 547, int destination_port = 546);
      bytes_t b;
      b = udp_header(source_port, destination_port, 48);
      pad(b, 40, 5);
      return b;
    endfunction

    function rag_packet fragment6_packet(bit [127:0] source, bit [127:0] destination, int offset, bit more,
                                                   bit [31:0] identification, int upper, bytes_t upper_bytes,
                                                   int salt = 0);
      rag_packet p = new(salt);
      p.start_ipv6(source, destination, 255);
      p.add_header(NH_FRAGMENT, ext_fragment(offset, more, identification));
      p.add_upper(upper, upper_bytes);
      p.finish_ipv6();
      return p;
    endfunction

    // ordinary traffic for gaps
    function rag_packet filler_packet(int salt);
      case (salt % 4)
        0: return tcp6_packet(salt);
        1: return tcp4_packet(salt);
        2: return udp6_packet({64'h2001_0db8_0005_0000, 64'h5 + salt}, {64'h2001_0db8_0006_0000, 64'h6}, 5353, 5353, 60, salt);
        default: return udp4_packet(32'h0a01_0101 + salt, 32'h0a01_0202, 53, 5353, 5, salt);
      endcase
    endfunction

    function rag_item filler_item(int salt);
      return item_of(filler_packet(salt), random_range(32, 51), random_range(1, 2), "filler");
    endfunction

    function new(virtual rag_bench_if vif, real period_ns);
      this.vif = vif;
      this.period_ns = period_ns;
      for (int i = 0; i < 16; i++) reason_count[i] = 0;
      model = new();
    endfunction

    task finish_test();
      string seen;
      seen = "";
      for (int r = 0; r < 16; r++) if (reason_count[r] > 0) seen = {seen, $sformatf(" %s=%0d", reason_name(r), reason_count[r])};
      $display("verdicts %0d, apb transfers %0d, latency %0d to %0d cycles", verdict_count, apb_count, latency_min, latency_max);
      $display("reasons:%s", seen);
      if (model.errors > 0) $display("model checks failed: %0d", model.errors);
      if (bench_errors > 0) $display("bench checks failed: %0d", bench_errors);
      if (verdict_count == 0) $display("ERROR: no verdict seen");
      if (model.errors == 0 && bench_errors == 0 && verdict_count > 0) $display("BENCH PASS");
      else $display("BENCH FAIL");
      $finish;
    endtask

  endclass

endpackage
