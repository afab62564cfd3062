`timescale 1ns/1ps

module lockstep_tb;
  import rag_packet_pkg::*;

  localparam real CLK_NS = 5.714;
  localparam real PCLK_NS = 20.0;
  localparam real SHIFT_NS = 40.0;
  localparam int PROFILES = 4;
  localparam int PORTS = 8;
  localparam int MISMATCH_LINES = 12;

  int cycles = 600000;
  int apb_timeout = 400;

  // inputs, shared by both copies
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic hdr_valid = 0;
  logic [1023:0] hdr_data = '0;
  logic [5:0] hdr_port = '0;
  logic [7:0] hdr_profile = '0;
  logic [15:0] hdr_handle = '0;
  logic hdr_ipv4 = 0;
  logic hdr_cont = 0;
  logic [9:0] hdr_tag = '0;
  logic apb_sel = 0;
  logic apb_enable = 0;
  logic apb_write = 0;
  logic [15:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [16:0] scan_in = '0;

  // outputs, [0] release 2.1 and [1] the head
  wire vd_valid [2];
  wire [15:0] vd_handle [2];
  wire [1:0] vd_verdict [2];
  wire [3:0] vd_reason [2];
  wire [9:0] vd_tag [2];
  wire [10:0] vd_resume [2];
  wire [31:0] apb_rdata [2];
  wire apb_ready [2];
  wire apb_slverr [2];
  wire [16:0] scan_out [2];

  rag_guard_r21 u_release21 (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .hdr_valid(hdr_valid), .hdr_data(hdr_data), .hdr_port(hdr_port), .hdr_profile(hdr_profile),
    .hdr_handle(hdr_handle), .hdr_ipv4(hdr_ipv4), .hdr_cont(hdr_cont), .hdr_tag(hdr_tag),
    .vd_valid(vd_valid[0]), .vd_handle(vd_handle[0]), .vd_verdict(vd_verdict[0]), .vd_reason(vd_reason[0]),
    .vd_tag(vd_tag[0]), .vd_resume(vd_resume[0]),
    .apb_sel(apb_sel), .apb_enable(apb_enable), .apb_write(apb_write), .apb_addr(apb_addr),
    .apb_wdata(apb_wdata), .apb_rdata(apb_rdata[0]), .apb_ready(apb_ready[0]), .apb_slverr(apb_slverr[0]),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out[0])
  );

  rag_guard u_head (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .hdr_valid(hdr_valid), .hdr_data(hdr_data), .hdr_port(hdr_port), .hdr_profile(hdr_profile),
    .hdr_handle(hdr_handle), .hdr_ipv4(hdr_ipv4), .hdr_cont(hdr_cont), .hdr_tag(hdr_tag),
    .vd_valid(vd_valid[1]), .vd_handle(vd_handle[1]), .vd_verdict(vd_verdict[1]), .vd_reason(vd_reason[1]),
    .vd_tag(vd_tag[1]), .vd_resume(vd_resume[1]),
    .apb_sel(apb_sel), .apb_enable(apb_enable), .apb_write(apb_write), .apb_addr(apb_addr),
    .apb_wdata(apb_wdata), .apb_rdata(apb_rdata[1]), .apb_ready(apb_ready[1]), .apb_slverr(apb_slverr[1]),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out[1])
  );

  // clocks; shift mode runs both at 25 MHz
  real clk_half = CLK_NS / 2;
  real pclk_half = PCLK_NS / 2;

  always #(clk_half) clk = ~clk;

  initial begin
    #($urandom_range(1, 19999) / 1000.0);
    forever #(pclk_half) pclk = ~pclk;
  end

  // run figures
  longint clk_cycles = 0;
  longint shift_cycles = 0;
  int core_resets = 0;
  int core_resets_monitored = 0;
  int apb_resets = 0;
  int reset_windows = 0;
  int first_accesses [3];
  int first_errors [3];
  int shift_stretches = 0;
  int shift_resets = 0;
  int windows = 0;
  int continuations = 0;
  int holds = 0;
  int apb_transfers = 0;
  int apb_writes = 0;
  int apb_errors = 0;
  int apb_aborted = 0;
  int table_writes = 0;
  int counter_reads = 0;
  int ctrl_writes = 0;
  int verdict_count = 0;
  int verdicts [16];
  int monitored_drops = 0;
  longint comparisons = 0;
  longint mismatches = 0;
  int port_mismatches [string];
  real first_mismatch [string];

  // comparison of every output, just after each edge of either clock and each reset edge
  task automatic compare_port(string name, logic [31:0] release21, logic [31:0] head, string edge_name);
    if (release21 !== head) begin
      if (!port_mismatches.exists(name)) begin
        port_mismatches[name] = 0;
        first_mismatch[name] = $realtime;
      end
      port_mismatches[name]++;
      mismatches++;
      if (mismatches <= MISMATCH_LINES)
        $display("FAIL %s at %.3f ns after %s, clk cycle %0d: release 2.1 %0h, head %0h", name, $realtime,
                 edge_name, clk_cycles, release21, head);
    end
  endtask

  // an output that is unknown in both copies compares equal, so release 2.1's
  // outputs must be known in functional mode
  bit functional = 0;
  longint unknown_outputs = 0;
  real first_unknown = 0;

  task automatic compare(string edge_name);
    comparisons++;
    if (functional && $isunknown({vd_valid[0], vd_handle[0], vd_verdict[0], vd_reason[0], vd_tag[0], vd_resume[0],
                                  apb_rdata[0], apb_ready[0], apb_slverr[0], scan_out[0]})) begin
      if (unknown_outputs == 0) first_unknown = $realtime;
      unknown_outputs++;
    end
    compare_port("vd_valid", vd_valid[0], vd_valid[1], edge_name);
    compare_port("vd_handle", vd_handle[0], vd_handle[1], edge_name);
    compare_port("vd_verdict", vd_verdict[0], vd_verdict[1], edge_name);
    compare_port("vd_reason", vd_reason[0], vd_reason[1], edge_name);
    compare_port("vd_tag", vd_tag[0], vd_tag[1], edge_name);
    compare_port("vd_resume", vd_resume[0], vd_resume[1], edge_name);
    compare_port("apb_rdata", apb_rdata[0], apb_rdata[1], edge_name);
    compare_port("apb_ready", apb_ready[0], apb_ready[1], edge_name);
    compare_port("apb_slverr", apb_slverr[0], apb_slverr[1], edge_name);
    compare_port("scan_out", scan_out[0], scan_out[1], edge_name);
  endtask

  always @(posedge clk) #0.001 compare("clk rise");
  always @(negedge clk) #0.001 compare("clk fall");
  always @(posedge pclk) #0.001 compare("pclk rise");
  always @(negedge pclk) #0.001 compare("pclk fall");
  always @(rst_n) #0.001 compare("rst_n edge");
  always @(presetn) #0.001 compare("presetn edge");

  // changes of CTRL, counted in release 2.1's register, whose hierarchy is fixed
  wire [1:0] reference_ctrl = {u_release21.u_config.monitor, u_release21.u_config.enable};
  logic [1:0] ctrl_before = 2'b00;
  int monitor_sets = 0;
  int monitor_clears = 0;
  int enable_sets = 0;
  int enable_clears = 0;
  int ctrl_resets = 0;
  int ctrl_double = 0;

  always @(posedge clk) #0.002 begin
    if (reference_ctrl !== ctrl_before && !$isunknown(reference_ctrl)) begin
      if (u_release21.core_rst_n !== 1'b1) begin
        ctrl_resets++;
      end else begin
        if (reference_ctrl[1] && !ctrl_before[1]) monitor_sets++;
        if (!reference_ctrl[1] && ctrl_before[1]) monitor_clears++;
        if (reference_ctrl[0] && !ctrl_before[0]) enable_sets++;
        if (!reference_ctrl[0] && ctrl_before[0]) enable_clears++;
        if (reference_ctrl == ~ctrl_before) ctrl_double++;
      end
    end
    ctrl_before = reference_ctrl;
  end

  // table contents that the packets are made to match
  function automatic bit [63:0] router_id(int profile, int way);
    return 64'h0200_5eff_fe00_0000 | (profile << 8) | way;
  endfunction

  function automatic bit [63:0] server6_id(int profile);
    return 64'h0200_5eff_fe00_1000 | (profile << 8);
  endfunction

  function automatic bit [31:0] server4_address(int profile);
    return {8'd10, 8'd0, profile[7:0], 8'd3};
  endfunction

  function automatic bit [63:0] allowed_prefix(int profile, int entry);
    return 64'h2001_0db8_0000_0000 | (profile << 16) | entry;
  endfunction

  // source key of a table way, and the profile's prefix row
  function automatic bit [63:0] source_key(int profile, int way);
    case (way)
      0, 1: return router_id(profile, way);
      2: return server6_id(profile);
      default: return {32'h0, server4_address(profile)};
    endcase
  endfunction

  function automatic bit [319:0] prefix_row(int profile, bit [3:0] policy);
    bit [319:0] row = '0;
    for (int entry = 0; entry < 4; entry++) begin
      row[80 * entry +: 64] = allowed_prefix(profile, entry);
      row[80 * entry + 64 +: 7] = (entry == 3) ? 7'd32 : 7'd64 - 7'(8 * entry);
      row[80 * entry + 71] = 1;
      row[80 * entry + 72] = 1;
      row[80 * entry + 73 +: 2] = (entry < 2) ? 2'd0 : 2'(entry - 1);
    end
    row[78:75] = policy;
    return row;
  endfunction

  // ports 0, 1 and 4 are routers, 2, 3 and 4 servers
  localparam bit [31:0] ROLES = 32'h0000_03a5;

  function automatic int pick_port(bit router, bit server);
    int choice = $urandom_range(0, 9);
    if (choice < 8 && router) return (choice < 3) ? 0 : (choice < 6) ? 1 : 4;
    if (choice < 8 && server) return (choice < 3) ? 2 : (choice < 6) ? 3 : 4;
    return $urandom_range(0, PORTS - 1);
  endfunction

  function automatic bit [63:0] pick_source(int profile, int kind);
    int choice = $urandom_range(0, 19);
    if (choice < 16) begin
      if (kind == 0) return router_id(profile, $urandom_range(0, 1));
      return server6_id(profile);
    end
    if (choice < 18) return router_id((profile + 1) % PROFILES, 0);
    return {$urandom, $urandom};
  endfunction

  function automatic bit [127:0] pick_prefix(int profile);
    int choice = $urandom_range(0, 9);
    bit [63:0] prefix = allowed_prefix(profile, $urandom_range(0, 3));
    if (choice == 0) prefix = {$urandom, $urandom};
    if (choice == 1) prefix[40 +: 8] = $urandom;
    return {prefix, 64'h0};
  endfunction

  // extension headers that leave the walk open at the end of the window
  function automatic void add_chain(rag_packet packet, int length);
    int headers = $urandom_range(1, 3);
    for (int i = 0; i < headers; i++) begin
      int header_length = 8 * $urandom_range(1, length / 8 / headers + 1);
      packet.add_header(($urandom_range(0, 1) == 0) ? NH_DEST_OPTIONS : NH_HOP_BY_HOP, ext_generic(header_length, i));
    end
  endfunction

  // packets of every class, most of them guarded and many held
  int datagram_ids [4] = '{32'h100, 32'h101, 32'h2000, 32'h7fff_0001};

  function automatic rag_packet router_advertisement(int profile, bit chain, bit many_options);
    rag_packet packet = new($urandom);
    bit [7:0] flags = ($urandom_range(0, 3) == 0) ? 8'($urandom) : 8'h00;
    int options = many_options ? $urandom_range(3, 14) : $urandom_range(0, 2);
    packet.start_ipv6(link_local(pick_source(profile, 0)), 128'hff02_0000_0000_0000_0000_0000_0000_0001,
                      ($urandom_range(0, 19) == 0) ? 64 : 255);
    if (chain) add_chain(packet, $urandom_range(64, 260));
    if ($urandom_range(0, 29) == 0)
      packet.add_header(NH_FRAGMENT, ext_fragment(0, 1, datagram_ids[$urandom_range(0, 3)]));
    packet.add_upper(NH_ICMPV6, ra_header(($urandom_range(0, 39) == 0) ? 1 : 0, 64, flags,
                                          ($urandom_range(0, 4) == 0) ? 16'd0 : 16'd1800));
    if ($urandom_range(0, 1)) packet.add_bytes(opt_source_link(48'h0200_5e00_0001));
    for (int i = 0; i < options; i++) begin
      case ($urandom_range(0, 19))
        0: packet.add_bytes(opt_mtu(1500));
        1: packet.add_bytes(opt_raw(25, 3, 24));
        2: packet.add_bytes(opt_raw(7, 0, 8));
        3: packet.add_bytes(opt_prefix(130, pick_prefix(profile)));
        default: packet.add_bytes(opt_prefix(($urandom_range(0, 3) == 0) ? 48 : 64, pick_prefix(profile)));
      endcase
    end
    packet.finish_ipv6();
    return packet;
  endfunction

  function automatic rag_packet dhcp6_server(int profile, bit chain);
    rag_packet packet = new($urandom);
    packet.start_ipv6(link_local(pick_source(profile, 1)), 128'hff02_0000_0000_0000_0000_0000_0001_0002);
    if (chain) add_chain(packet, $urandom_range(64, 200));
    packet.add_upper(NH_UDP, udp_header(($urandom_range(0, 1) == 0) ? 547 : 1000, 546, 48));
    packet.add_padding(40);
    packet.finish_ipv6();
    return packet;
  endfunction

  function automatic rag_packet dhcp4_server(int profile);
    rag_packet packet = new($urandom);
    bit [31:0] source = ($urandom_range(0, 4) == 0) ? $urandom : server4_address(profile);
    bit more = $urandom_range(0, 5) == 0;
    int offset = ($urandom_range(0, 5) == 0) ? $urandom_range(1, 100) : 0;
    packet.start_ipv4(source, 32'hffff_ffff, NH_UDP, 16'(datagram_ids[$urandom_range(0, 3)]), more, offset,
                      ($urandom_range(0, 9) == 0) ? $urandom_range(5, 9) : 5);
    packet.add_bytes(udp_header(67, 68, 300));
    packet.add_padding(60);
    packet.finish_ipv4();
    return packet;
  endfunction

  function automatic rag_packet ipv6_fragment(int profile);
    rag_packet packet = new($urandom);
    bit first = $urandom_range(0, 2) == 0;
    packet.start_ipv6(link_local(server6_id(profile)), 128'hff02_0000_0000_0000_0000_0000_0001_0002);
    if ($urandom_range(0, 3) == 0) add_chain(packet, 48);
    packet.add_header(NH_FRAGMENT, ext_fragment(first ? 0 : $urandom_range(1, 200), 1, datagram_ids[$urandom_range(0, 3)]));
    if (first && $urandom_range(0, 1))
      packet.add_upper(NH_UDP, udp_header(547, 546, 100));
    else
      packet.add_upper(NH_TCP, tcp_header(80, 1234));
    packet.add_padding(64);
    packet.finish_ipv6();
    return packet;
  endfunction

  function automatic rag_packet ordinary(int profile);
    rag_packet packet = new($urandom);
    case ($urandom_range(0, 2))
      0: begin
        packet.start_ipv4(32'h0a00_0001, 32'h0a00_0002, NH_TCP);
        packet.add_bytes(tcp_header(1234, 80));
        packet.finish_ipv4();
      end
      1: begin
        packet.start_ipv6({allowed_prefix(profile, 0), 64'h1}, {allowed_prefix(profile, 1), 64'h2});
        packet.add_upper(NH_ICMPV6, icmpv6_header(128, 16));
        packet.finish_ipv6();
      end
      default: begin
        packet.start_ipv6({allowed_prefix(profile, 0), 64'h1}, {allowed_prefix(profile, 1), 64'h2});
        if ($urandom_range(0, 1)) add_chain(packet, 80);
        packet.add_upper(NH_TCP, tcp_header(1234, 443));
        packet.add_padding(100);
        packet.finish_ipv6();
      end
    endcase
    return packet;
  endfunction

  function automatic rag_packet noise();
    rag_packet packet = new($urandom);
    int length = $urandom_range(20, 300);
    for (int i = 0; i < length; i++) packet.data.push_back($urandom);
    packet.ipv4 = $urandom_range(0, 1);
    if (!packet.ipv4 && $urandom_range(0, 1)) packet.data[0] = 8'h60;
    return packet;
  endfunction

  function automatic rag_packet new_packet(int profile, output int port);
    case ($urandom_range(0, 19))
      0, 1, 2: begin
        port = pick_port(1, 0);
        return router_advertisement(profile, 0, 0);
      end
      3, 4, 5, 6: begin
        port = pick_port(1, 0);
        return router_advertisement(profile, 0, 1);
      end
      7, 8: begin
        port = pick_port(1, 0);
        return router_advertisement(profile, 1, $urandom_range(0, 1));
      end
      9, 10: begin
        port = pick_port(0, 1);
        return dhcp6_server(profile, $urandom_range(0, 1));
      end
      11: begin
        port = pick_port(0, 1);
        return dhcp4_server(profile);
      end
      12, 13: begin
        port = pick_port(0, 1);
        return ipv6_fragment(profile);
      end
      14, 15, 16: begin
        port = pick_port(0, 0);
        return ordinary(profile);
      end
      default: begin
        port = pick_port(0, 0);
        return noise();
      end
    endcase
  endfunction

  // packets by handle, for the continuations of their holds
  rag_packet packet_of [65536];
  bit [5:0] port_of [65536];
  bit [7:0] profile_of [65536];

  class held;
    rag_packet packet;
    bit [5:0] port;
    bit [7:0] profile;
    bit [10:0] resume;
    bit [9:0] tag;
    longint due;
  endclass

  held waiting [$];

  // holds, taken from release 2.1's verdicts between the edges
  always @(negedge clk) begin
    if (vd_valid[0] === 1'b1) begin
      verdict_count++;
      verdicts[vd_reason[0]]++;
      if (vd_verdict[0] === 2'd0 && vd_reason[0] >= 4'd3) monitored_drops++;
      if (vd_verdict[0] === 2'd2 && packet_of[vd_handle[0]] != null) begin
        automatic held hold = new();
        automatic int delay = $urandom_range(0, 99);
        hold.packet = packet_of[vd_handle[0]];
        hold.port = port_of[vd_handle[0]];
        hold.profile = profile_of[vd_handle[0]];
        hold.resume = vd_resume[0];
        hold.tag = vd_tag[0];
        hold.due = clk_cycles + ((delay < 50) ? $urandom_range(0, 3) : (delay < 80) ? $urandom_range(4, 60)
                                 : (delay < 95) ? $urandom_range(61, 1500) : 64'd1 << 40);
        holds++;
        waiting.push_back(hold);
      end
    end
  end

  // windows on clk: new packets, due continuations and stray continuations.
  // While rst_n is low and at the first edges after it rises, a window is sent
  // at every edge, so that the edge at which the block starts taking windows
  // has one.
  bit traffic = 0;
  bit [15:0] next_handle = 0;
  int core_release_edges = 1000;

  always @(posedge clk) begin
    automatic bit around_reset = traffic && (!rst_n || core_release_edges < 4);
    if (rst_n && core_release_edges < 3 && hdr_valid) reset_windows++;
    clk_cycles <= clk_cycles + 1;
    if (core_release_edges < 1000) core_release_edges <= core_release_edges + 1;
    if (scan_en) shift_cycles <= shift_cycles + 1;
    scan_in <= $urandom;
    hdr_valid <= 0;
    hdr_cont <= 0;
    hdr_tag <= $urandom;
    hdr_ipv4 <= $urandom;
    hdr_port <= $urandom;
    hdr_profile <= $urandom;
    hdr_handle <= $urandom;
    if (traffic && (around_reset || $urandom_range(0, 9) < 8)) begin
      automatic rag_packet packet = null;
      automatic bit [5:0] port = 0;
      automatic bit [7:0] profile = $urandom_range(0, PROFILES - 1);
      automatic int base = 0;
      automatic bit cont = 0;
      automatic bit [9:0] tag = 0;
      automatic int due_at = -1;
      foreach (waiting[i])
        if (due_at < 0 && waiting[i].due <= clk_cycles) due_at = i;
      if (due_at >= 0 && $urandom_range(0, 3) != 0) begin
        automatic held hold = waiting[due_at];
        waiting.delete(due_at);
        packet = hold.packet;
        port = hold.port;
        profile = ($urandom_range(0, 19) == 0) ? $urandom_range(0, PROFILES - 1) : hold.profile;
        base = hold.resume;
        cont = 1;
        tag = hold.tag;
        if ($urandom_range(0, 24) == 0) tag[3:0] = tag[3:0] + 1;
        if ($urandom_range(0, 24) == 0) waiting.push_back(hold);
      end else if ($urandom_range(0, 49) == 0) begin
        packet = noise();
        port = $urandom;
        base = 8 * $urandom_range(0, 40);
        cont = 1;
        tag = $urandom;
      end else begin
        automatic int new_port;
        packet = new_packet(profile, new_port);
        port = new_port;
      end
      packet_of[next_handle] = packet;
      port_of[next_handle] = port;
      profile_of[next_handle] = profile;
      hdr_valid <= 1;
      hdr_data <= packet.window(base);
      hdr_ipv4 <= cont ? $urandom : packet.ipv4;
      hdr_cont <= cont;
      hdr_tag <= cont ? tag : $urandom;
      hdr_port <= port;
      hdr_profile <= profile;
      hdr_handle <= next_handle;
      next_handle <= next_handle + 1;
      windows <= windows + 1;
      if (cont) continuations <= continuations + 1;
    end else if ($urandom_range(0, 3) == 0) begin
      for (int i = 0; i < 32; i++) hdr_data[32 * i +: 32] <= $urandom;
    end
    while (waiting.size() > 200) waiting.pop_front();
  end

  // resets of one domain at a time, in mid-traffic, at random phases. The APB
  // master is parked before the release, so that its next transfer starts at
  // the first pclk edge after it.
  localparam int CORE = 0;
  localparam int APB = 1;
  localparam int BOTH = 2;

  bit apb_park = 0;
  bit apb_parked = 0;
  int released = CORE;

  task automatic random_phase(real period_ns);
    #($urandom_range(1, int'(period_ns * 1000) - 1) / 1000.0);
  endtask

  task automatic park_master();
    apb_park = 1;
    wait (apb_parked);
  endtask

  task automatic core_reset();
    random_phase(2 * clk_half);
    rst_n = 0;
    core_resets++;
    if (reference_ctrl[1] === 1'b1) core_resets_monitored++;
    repeat ($urandom_range(1, 12)) @(posedge clk);
    park_master();
    random_phase(2 * clk_half);
    rst_n = 1;
    core_release_edges = 0;
    released = CORE;
    apb_park = 0;
  endtask

  task automatic apb_reset();
    random_phase(2 * pclk_half);
    presetn = 0;
    apb_resets++;
    repeat ($urandom_range(1, 6)) @(posedge pclk);
    park_master();
    random_phase(2 * pclk_half);
    presetn = 1;
    released = APB;
    apb_park = 0;
  endtask

  // a shift-mode stretch, changing mode while clk is low, at times with a
  // reset of one domain inside it. Unknown values can reach the
  // APB crossing in test_mode, and a reset of one domain does not clear them,
  // because each half of the crossing feeds the other. The stretch therefore
  // ends as a tester leaves it, with both resets.
  // Windows and APB transfers stop well ahead of a stretch and start again
  // after it. While scan_en opens every clock gate the two releases load
  // different registers (release 3.0's window store fills all its entries),
  // so a window in flight across a stretch has no defined verdict in either.
  task automatic shift_stretch();
    apb_park = 1;
    wait (apb_parked);
    traffic = 0;
    repeat (300) @(posedge clk);
    functional = 0;
    @(negedge clk);
    scan_en = 1;
    test_mode = 1;
    clk_half = SHIFT_NS / 2;
    pclk_half = SHIFT_NS / 2;
    shift_stretches++;
    repeat ($urandom_range(25, 200)) @(posedge clk);
    case ($urandom_range(0, 3))
      0: begin
        random_phase(2 * clk_half);
        rst_n = 0;
        repeat ($urandom_range(1, 12)) @(posedge clk);
        random_phase(2 * clk_half);
        rst_n = 1;
        shift_resets++;
      end
      1: begin
        random_phase(2 * pclk_half);
        presetn = 0;
        repeat ($urandom_range(1, 6)) @(posedge pclk);
        random_phase(2 * pclk_half);
        presetn = 1;
        shift_resets++;
      end
      default: ;
    endcase
    repeat ($urandom_range(25, 200)) @(posedge clk);
    @(negedge clk);
    scan_en = 0;
    test_mode = 0;
    clk_half = CLK_NS / 2;
    pclk_half = PCLK_NS / 2;
    repeat ($urandom_range(0, 3)) @(posedge clk);
    random_phase(2 * clk_half);
    rst_n = 0;
    presetn = 0;
    repeat ($urandom_range(2, 12)) @(posedge clk);
    park_master();
    random_phase(2 * pclk_half);
    rst_n = 1;
    presetn = 1;
    core_release_edges = 1000;
    repeat (50) @(posedge clk);
    released = BOTH;
    apb_park = 0;
    traffic = 1;
    repeat (4) @(posedge clk);
    functional = 1;
  endtask

  initial begin
    fork
      begin
        repeat (20) @(posedge clk);
        random_phase(CLK_NS);
        rst_n = 1;
      end
      begin
        repeat (10) @(posedge pclk);
        random_phase(PCLK_NS);
        presetn = 1;
      end
    join
    wait (traffic);
    functional = 1;
    forever begin
      repeat ($urandom_range(1000, 5000)) @(posedge clk);
      case ($urandom_range(0, 9))
        0, 1: shift_stretch();
        2, 3, 4, 5: core_reset();
        default: apb_reset();
      endcase
    end
  end

  // apb master; drives after the rising edge and samples apb_ready between the edges
  task automatic apb_transfer(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] read_data,
                              output bit error);
    bit ready = 0;
    int waited = 0;
    read_data = 0;
    error = 1;
    @(posedge pclk);
    if (!presetn) return;
    apb_sel <= 1;
    apb_enable <= 0;
    apb_write <= write;
    apb_addr <= address;
    apb_wdata <= write ? data : $urandom;
    @(posedge pclk);
    apb_enable <= 1;
    forever begin
      @(negedge pclk);
      ready = apb_ready[0] === 1'b1;
      read_data = apb_rdata[0];
      error = apb_slverr[0] !== 1'b0;
      waited++;
      if (!ready && (!presetn || waited > apb_timeout)) begin
        apb_aborted++;
        error = 1;
        break;
      end
      @(posedge pclk);
      if (ready) begin
        apb_transfers++;
        if (write) apb_writes++;
        if (error) apb_errors++;
        break;
      end
    end
    apb_sel <= 0;
    apb_enable <= 0;
    apb_write <= $urandom;
    apb_addr <= $urandom;
  endtask

  task automatic apb_write_word(bit [15:0] address, bit [31:0] data, output bit error);
    bit [31:0] read_data;
    apb_transfer(1, address, data, read_data, error);
  endtask

  task automatic apb_write_quiet(bit [15:0] address, bit [31:0] data);
    bit error;
    apb_write_word(address, data, error);
  endtask

  task automatic apb_read_word(bit [15:0] address, output bit [31:0] data, output bit error);
    apb_transfer(0, address, 0, data, error);
  endtask

  task automatic write_source(int profile, int way, bit [63:0] key);
    apb_write_quiet(16'h4000 + 16'h800 * way + 8 * profile, key[31:0]);
    apb_write_quiet(16'h4000 + 16'h800 * way + 8 * profile + 4, key[63:32]);
    table_writes += 2;
  endtask

  task automatic write_prefix_word(int profile, int bank, int half, bit [319:0] row);
    apb_write_quiet(16'h8000 + 16'h800 * bank + 8 * profile + 4 * half, row[64 * bank + 32 * half +: 32]);
    table_writes++;
  endtask

  task automatic write_tables(int profile);
    bit [3:0] policy = ($urandom_range(0, 2) == 0) ? 4'($urandom) : 4'd0;
    bit [319:0] row = prefix_row(profile, policy);
    for (int way = 0; way < 4; way++) write_source(profile, way, source_key(profile, way));
    for (int bank = 0; bank < 5; bank++)
      for (int half = 0; half < 2; half++) write_prefix_word(profile, bank, half, row);
  endtask

  task automatic read_counter();
    bit [31:0] read_data;
    bit error;
    if ($urandom_range(0, 2) == 0) apb_read_word(16'h1000 + 4 * {2'($urandom), 3'd0, 3'($urandom)}, read_data, error);
    else apb_read_word(16'h1000 + 4 * $urandom_range(0, 255), read_data, error);
    counter_reads++;
  endtask

  // one CTRL bit per write, by read, modify and write. Enable is cleared
  // seldom, so that most guarded windows meet the policy.
  task automatic change_ctrl();
    bit [31:0] ctrl;
    bit error;
    apb_read_word(16'h0004, ctrl, error);
    if (error) return;
    if (!ctrl[0] && $urandom_range(0, 3) != 0) ctrl[0] = 1;
    else if (ctrl[0] && $urandom_range(0, 4) == 0) ctrl[0] = 0;
    else ctrl[1] = ~ctrl[1];
    apb_write_word(16'h0004, {30'h0, ctrl[1:0]}, error);
    ctrl_writes++;
  endtask

  // registers after a core reset, written again while the core still answers
  // with apb_slverr. From 0, CTRL either enables at once or starts a monitored
  // trial (monitor, then enable).
  task automatic write_registers();
    bit error;
    bit failed;
    bit [31:0] ctrl;
    do begin
      failed = 0;
      apb_write_word(16'h0010, 16'($urandom_range(6, 40)), error);
      failed |= error;
      for (int word = 0; word < 4; word++) begin
        apb_write_word(16'h0020 + 4 * word, (word == 0) ? ROLES : 32'h0, error);
        failed |= error;
      end
      if (!failed) begin
        ctrl = $urandom_range(0, 1) ? 32'h1 : 32'h2;
        apb_write_word(16'h0004, ctrl, error);
        ctrl_writes++;
        failed |= error;
      end
    end while (failed && presetn && !apb_park);
    if (!failed && ctrl == 32'h2) begin
      repeat ($urandom_range(0, 100)) @(posedge pclk);
      apb_write_quiet(16'h0004, 32'h3);
      ctrl_writes++;
    end
  endtask

  // one transfer of the kinds that software starts with
  task automatic first_access();
    bit [31:0] read_data;
    bit error;
    int profile = $urandom_range(0, PROFILES - 1);
    int way = $urandom_range(0, 3);
    bit [63:0] key = source_key(profile, way);
    case ($urandom_range(0, 6))
      0: apb_read_word(16'h000c, read_data, error);
      1: apb_read_word(16'h0004, read_data, error);
      2: begin
        apb_read_word(16'h1000 + 4 * $urandom_range(0, 255), read_data, error);
        counter_reads++;
      end
      3: begin
        apb_write_word(16'h4000 + 16'h800 * way + 8 * profile + 4, key[63:32], error);
        table_writes++;
      end
      4: apb_write_word(16'h0020, ROLES, error);
      5: apb_write_word(16'h0010, 16'($urandom_range(6, 40)), error);
      default: apb_write_word(16'h0008, 32'h2, error);
    endcase
    first_accesses[released]++;
    if (error) first_errors[released]++;
  endtask

  task automatic random_access();
    bit [31:0] read_data;
    bit error;
    bit [15:0] address;
    int profile = $urandom_range(0, PROFILES - 1);
    case ($urandom_range(0, 41))
      0, 1, 2, 3, 4, 5, 6, 7: apb_read_word(16'h000c, read_data, error);
      8, 9, 10, 11, 12, 13, 14: read_counter();
      15, 16, 17: begin
        int age = $urandom_range(0, 9);
        apb_write_quiet(16'h0010, (age == 0) ? 0 : (age == 1) ? 4096 : (age < 5) ? $urandom_range(1, 12)
                                  : $urandom_range(13, 200));
      end
      18, 19: apb_write_quiet(16'h0020 + 4 * $urandom_range(0, 3), ($urandom_range(0, 2) == 0) ? $urandom : ROLES);
      20, 40, 41: change_ctrl();
      21, 22: apb_write_quiet(16'h0008, 32'h2);
      23: if ($urandom_range(0, 9) == 0) apb_write_quiet(16'h0008, 32'h1);
      24, 25, 26: write_source(profile, $urandom_range(0, 3), ($urandom_range(0, 3) == 0) ? {$urandom, $urandom}
                                                               : source_key(profile, $urandom_range(0, 3)));
      27, 28, 29: write_prefix_word(profile, $urandom_range(0, 4), $urandom_range(0, 1),
                                    prefix_row(profile, ($urandom_range(0, 1) == 0) ? 4'($urandom) : 4'd0));
      30: write_tables(profile);
      31, 32: apb_read_word(16'h4000 + 16'h800 * $urandom_range(0, 3) + 8 * profile + 4 * $urandom_range(0, 1),
                            read_data, error);
      33, 34: apb_read_word(16'h8000 + 16'h800 * $urandom_range(0, 4) + 8 * profile + 4 * $urandom_range(0, 1),
                            read_data, error);
      35, 36: apb_read_word(4 * $urandom_range(0, 12), read_data, error);
      37: begin
        // any address but CTRL's
        do address = $urandom; while (address[15:6] == 0 && address[5:2] == 1);
        apb_transfer($urandom_range(0, 1), address, $urandom, read_data, error);
      end
      38, 39: begin
        address = 4 * $urandom_range(0, 3);
        if (address == 16'h0004) change_ctrl();
        else apb_write_quiet(address, $urandom);
      end
    endcase
  endtask

  initial begin
    bit [31:0] status;
    bit error;
    void'($value$plusargs("cycles=%d", cycles));
    wait (rst_n && presetn);
    repeat (8) @(posedge pclk);

    // tables cleared and loaded before the traffic starts
    apb_write_quiet(16'h0008, 32'h1);
    do begin
      apb_read_word(16'h000c, status, error);
    end while (status[0] !== 1'b0 || error);
    for (int profile = 0; profile < PROFILES; profile++) write_tables(profile);
    write_registers();
    traffic = 1;

    forever begin
      if (apb_park) begin
        apb_parked = 1;
        wait (!apb_park);
        apb_parked = 0;
        if (released == BOTH) begin
          write_registers();
        end else begin
          first_access();
          if (released == CORE) write_registers();
        end
      end else begin
        random_access();
        repeat ($urandom_range(0, 3)) @(posedge pclk);
      end
    end
  end

  // end of the run
  string reason_names [16] = '{"OK", "HOLD_CHAIN", "HOLD_OPTIONS", "DISABLED", "ROLE", "HOPLIMIT", "SOURCE",
                               "MALFORMED", "PREFIX", "FRAGMENT", "CHAIN", "TAG", "PENDING", "BUSY", "RAFLAGS",
                               "15"};

  initial begin
    string line;
    wait (clk_cycles >= cycles);
    @(negedge clk);
    #0.01;
    line = "";
    foreach (verdicts[i])
      if (verdicts[i] != 0) line = {line, $sformatf(" %s=%0d", reason_names[i], verdicts[i])};
    $display("verdicts of release 2.1: %0d compared, %0d drops left as passes under monitor;%s", verdict_count,
             monitored_drops, line);
    $display("stimulus: %0d windows (%0d continuations, %0d holds seen, %0d sampled at the first three edges after a core reset)",
             windows, continuations, holds, reset_windows);
    $display("stimulus: %0d shift stretches (%0d with a reset of one domain inside), each ended by both resets",
             shift_stretches, shift_resets);
    $display("stimulus: %0d core resets alone (%0d with monitor set), %0d APB resets alone; first transfer after them %0d and %0d (%0d and %0d with apb_slverr)",
             core_resets, core_resets_monitored, apb_resets, first_accesses[CORE], first_accesses[APB],
             first_errors[CORE], first_errors[APB]);
    $display("stimulus: %0d APB transfers (%0d writes, %0d table writes, %0d counter reads, %0d CTRL writes, %0d with apb_slverr, %0d abandoned)",
             apb_transfers, apb_writes, table_writes, counter_reads, ctrl_writes, apb_errors, apb_aborted);
    $display("stimulus: CTRL of release 2.1 changed by writes: monitor set %0d, cleared %0d; enable set %0d, cleared %0d; both bits at once %0d; cleared by a core reset %0d",
             monitor_sets, monitor_clears, enable_sets, enable_clears, ctrl_double, ctrl_resets);
    if (comparisons == 0 || windows == 0 || apb_transfers == 0 || core_resets == 0 || apb_resets == 0
        || shift_cycles == 0 || holds == 0 || reset_windows == 0 || first_accesses[CORE] == 0
        || first_accesses[APB] == 0 || monitor_sets == 0 || monitor_clears == 0 || enable_sets == 0
        || enable_clears == 0 || core_resets_monitored == 0 || monitored_drops == 0) begin
      $display("LOCKSTEP FAIL: the run exercised too little (%0d comparisons)", comparisons);
      $error("lockstep run incomplete");
    end else if (unknown_outputs != 0) begin
      $display("LOCKSTEP FAIL: outputs of release 2.1 unknown at %0d comparisons in functional mode, first at %.3f ns",
               unknown_outputs, first_unknown);
      $error("unknown outputs hide differences");
    end else if (mismatches != 0) begin
      foreach (port_mismatches[name])
        $display("FAIL %s differs at %0d comparisons, first at %.3f ns", name, port_mismatches[name],
                 first_mismatch[name]);
      $display("LOCKSTEP FAIL: %0d mismatches in %0d comparisons over %0d clk cycles", mismatches, comparisons,
               clk_cycles);
      $error("the head differs from release 2.1");
    end else begin
      $display("LOCKSTEP PASS: %0d clk cycles (%0d in shift mode), %0d core resets, %0d APB resets, %0d APB transfers, %0d comparisons of every output",
               clk_cycles, shift_cycles, core_resets, apb_resets, apb_transfers, comparisons);
    end
    $finish;
  end
endmodule
