package rag_packet_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  typedef byte unsigned bytes_t[$];

  localparam int NH_HOP_BY_HOP = 0;
  localparam int NH_TCP = 6;
  localparam int NH_UDP = 17;
  localparam int NH_ROUTING = 43;
  localparam int NH_FRAGMENT = 44;
  localparam int NH_ESP = 50;
  localparam int NH_AUTH = 51;
  localparam int NH_ICMPV6 = 58;
  localparam int NH_NONE = 59;
  localparam int NH_DEST_OPTIONS = 60;
  localparam int NH_MOBILITY = 135;
  localparam int NH_HIP = 139;
  localparam int NH_SHIM6 = 140;
  localparam int NH_EXPERIMENT1 = 253;
  localparam int NH_EXPERIMENT2 = 254;

  // filler bytes
  function automatic byte unsigned fill_byte(int position, int salt);
    bit [31:0] x;
    x = position * 32'h9E37_79B1 + salt * 32'h85EB_CA6B;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 13);
    return x[7:0];
  endfunction

  function automatic void append(ref bytes_t to, input bytes_t from);
    foreach (from[i]) to.push_back(from[i]);
  endfunction

  function automatic void put16(ref bytes_t to, input bit [15:0] value);
    to.push_back(value[15:8]);
    to.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t to, input bit [31:0] value);
    for (int i = 3; i >= 0; i--) to.push_back(value[8*i +: 8]);
  endfunction

  function automatic void put128(ref bytes_t to, input bit [127:0] value);
    for (int i = 15; i >= 0; i--) to.push_back(value[8*i +: 8]);
  endfunction

  function automatic void pad(ref bytes_t to, input int count, input int salt);
    for (int i = 0; i < count; i++) to.push_back(fill_byte(to.size(), salt));
  endfunction

  function automatic bit is_extension(int next_header);
    case (next_header)
      NH_HOP_BY_HOP, NH_ROUTING, NH_FRAGMENT, NH_AUTH, NH_DEST_OPTIONS,
      NH_MOBILITY, NH_HIP, NH_SHIM6, NH_EXPERIMENT1, NH_EXPERIMENT2: return 1;
      default: return 0;
    endcase
  endfunction

  // addresses
  function automatic bit [127:0] link_local(bit [63:0] interface_id);
    return {64'hfe80_0000_0000_0000, interface_id};
  endfunction

  // extension headers; byte 0 is set when the chain is linked
  function automatic bytes_t ext_generic(int length, int salt = 0);
    bytes_t b;
    b.push_back(0);
    b.push_back(length / 8 - 1);
    if (length >= 8) begin
      b.push_back(1);
      b.push_back(length - 4);
      pad(b, length - 4, salt);
    end
    return b;
  endfunction

  function automatic bytes_t ext_fragment(int offset, bit more, bit [31:0] identification);
    bytes_t b;
    b.push_back(0);
    b.push_back(0);
    put16(b, {offset[12:0], 2'b00, more});
    put32(b, identification);
    return b;
  endfunction

  // authentication header of (length_field + 2) x 4 bytes
  function automatic bytes_t ext_auth(int length_field, int salt = 0);
    bytes_t b;
    b.push_back(0);
    b.push_back(length_field);
    put16(b, 0);
    put32(b, 32'h0000_1000 + salt);
    pad(b, (length_field + 2) * 4 - 8, salt);
    return b;
  endfunction

  // icmpv6 router advertisement header, 16 bytes
  function automatic bytes_t ra_header(int code = 0, int current_hop_limit = 64, bit [7:0] flags = 8'h00,
                                       bit [15:0] lifetime = 1800);
    bytes_t b;
    b.push_back(134);
    b.push_back(code);
    put16(b, 16'h5a5a);
    b.push_back(current_hop_limit);
    b.push_back(flags);
    put16(b, lifetime);
    put32(b, 0);
    put32(b, 0);
    return b;
  endfunction

  function automatic bytes_t icmpv6_header(int icmp_type, int length);
    bytes_t b;
    b.push_back(icmp_type);
    b.push_back(0);
    put16(b, 16'h1234);
    pad(b, length - 4, icmp_type);
    return b;
  endfunction

  // ra options
  function automatic bytes_t opt_source_link(bit [47:0] mac);
    bytes_t b;
    b.push_back(1);
    b.push_back(1);
    for (int i = 5; i >= 0; i--) b.push_back(mac[8*i +: 8]);
    return b;
  endfunction

  function automatic bytes_t opt_mtu(bit [31:0] mtu);
    bytes_t b;
    b.push_back(5);
    b.push_back(1);
    put16(b, 0);
    put32(b, mtu);
    return b;
  endfunction

  // recursive dns servers, 2001:db8::53 upwards
  function automatic bytes_t opt_rdnss(int servers);
    bytes_t b;
    b.push_back(25);
    b.push_back(1 + 2 * servers);
    put16(b, 0);
    put32(b, 32'd3600);
    for (int i = 0; i < servers; i++) put128(b, 128'h2001_0db8_0000_0000_0000_0000_0000_0053 + i);
    return b;
  endfunction

  function automatic bytes_t opt_prefix(int prefix_length, bit [127:0] prefix, int length_units = 4);
    bytes_t b;
    b.push_back(3);
    b.push_back(length_units);
    b.push_back(prefix_length);
    b.push_back(8'hc0);
    put32(b, 32'd2592000);
    put32(b, 32'd604800);
    put32(b, 0);
    put128(b, prefix);
    while (b.size() < 8 * length_units) b.push_back(0);
    while (b.size() > 8 * length_units && length_units > 0) void'(b.pop_back());
    return b;
  endfunction

  // any option; total_bytes may differ from 8 x length_units for broken ones
  function automatic bytes_t opt_raw(int option_type, int length_units, int total_bytes);
    bytes_t b;
    b.push_back(option_type);
    b.push_back(length_units);
    pad(b, total_bytes - 2, option_type);
    return b;
  endfunction

  function automatic bytes_t udp_header(int source_port, int destination_port, int length);
    bytes_t b;
    put16(b, source_port);
    put16(b, destination_port);
    put16(b, length);
    put16(b, 16'hbeef);
    return b;
  endfunction

  function automatic bytes_t tcp_header(int source_port, int destination_port);
    bytes_t b;
    put16(b, source_port);
    put16(b, destination_port);
    put32(b, 32'h0102_0304);
    put32(b, 32'h0);
    put16(b, 16'h5010);
    put16(b, 16'hffff);
    put32(b, 32'h0);
    return b;
  endfunction

  class rag_packet;
    bytes_t data;
    bit ipv4;
    int salt;
    int next_header_position;

    function new(int salt = 0);
      this.salt = salt;
    endfunction

    // ipv6 fixed header; the payload length is set by finish_ipv6
    function void start_ipv6(bit [127:0] source, bit [127:0] destination, int hop_limit = 255);
      data.delete();
      ipv4 = 0;
      data.push_back(8'h60);
      data.push_back(8'h00);
      put16(data, 16'h0000);
      put16(data, 16'h0000);
      data.push_back(NH_NONE);
      data.push_back(hop_limit);
      put128(data, source);
      put128(data, destination);
      next_header_position = 6;
    endfunction

    function void add_header(int header_type, bytes_t header);
      data[next_header_position] = header_type;
      next_header_position = data.size();
      append(data, header);
    endfunction

    function void add_upper(int protocol, bytes_t header);
      data[next_header_position] = protocol;
      next_header_position = -1;
      append(data, header);
    endfunction

    function void add_bytes(bytes_t more);
      append(data, more);
    endfunction

    function void add_padding(int count);
      pad(data, count, salt);
    endfunction

    function void finish_ipv6(int payload_length = -1);
      int length;
      length = (payload_length >= 0) ? payload_length : data.size() - 40;
      data[4] = length[15:8];
      data[5] = length[7:0];
    endfunction

    function void start_ipv4(bit [31:0] source, bit [31:0] destination, int protocol,
                             bit [15:0] identification = 16'h1111, bit more = 0, int offset = 0,
                             int header_length = 5, int version = 4);
      data.delete();
      ipv4 = 1;
      data.push_back({version[3:0], header_length[3:0]});
      data.push_back(8'h00);
      put16(data, 16'h0000);
      put16(data, identification);
      put16(data, {1'b0, 1'b0, more, offset[12:0]});
      data.push_back(64);
      data.push_back(protocol);
      put16(data, 16'h0000);
      put32(data, source);
      put32(data, destination);
      for (int i = 20; i < 4 * header_length; i++) data.push_back(8'h01);
      next_header_position = -1;
    endfunction

    function void finish_ipv4(int total_length = -1);
      int length;
      length = (total_length >= 0) ? total_length : data.size();
      data[2] = length[15:8];
      data[3] = length[7:0];
    endfunction

    // window from l3 byte base; bytes past the data are filler
    function bit [1023:0] window(int base);
      bit [1023:0] w;
      for (int i = 0; i < 128; i++) begin
        if (base + i < data.size()) w[1023 - 8*i -: 8] = data[base + i];
        else w[1023 - 8*i -: 8] = fill_byte(base + i, salt + 77);
      end
      return w;
    endfunction
  endclass

  // one window to present, and what came back for it
  class rag_item;
    rag_packet packet;
    int base;
    bit cont;
    bit [9:0] tag;
    bit [5:0] port;
    bit [7:0] profile;
    int follow;
    string label;

    int expect_verdict;
    int expect_reason;
    int expect_resume;
    int expect_next_verdict;
    int expect_next_reason;

    bit sent;
    bit awaited;
    longint sampled;
    bit [15:0] handle;
    bit done;
    longint finished;
    int verdict;
    int reason;
    bit [9:0] tag_out;
    int resume;
    rag_item next;
    rag_item first;

    function new(rag_packet packet, int port, int profile, string label = "");
      this.packet = packet;
      this.port = port;
      this.profile = profile;
      this.label = label;
      base = 0;
      cont = 0;
      tag = 0;
      follow = -1;
      expect_verdict = -1;
      expect_reason = -1;
      expect_resume = -1;
      expect_next_verdict = -1;
      expect_next_reason = -1;
      sent = 0;
      awaited = 0;
      done = 0;
      next = null;
      first = this;
    endfunction

    // the continuation that a hold verdict asks for
    function rag_item continuation();
      rag_item c = new(packet, port, profile, label);
      c.cont = 1;
      c.base = resume;
      c.tag = tag_out;
      c.follow = follow;
      c.first = first;
      c.expect_verdict = expect_next_verdict;
      c.expect_reason = expect_next_reason;
      next = c;
      return c;
    endfunction
  endclass

endpackage
