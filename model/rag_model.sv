package rag_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = 16;

  // a hold takes its pending entry and enters the write queue this many cycles after its window
  localparam int ALLOC_EDGE = 12;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // verdicts and reasons
  localparam int PASS = 0;
  localparam int DROP = 1;
  localparam int HOLD = 2;

  localparam int R_OK = 0;
  localparam int R_HOLD_CHAIN = 1;
  localparam int R_HOLD_OPTIONS = 2;
  localparam int R_DISABLED = 3;
  localparam int R_ROLE = 4;
  localparam int R_HOPLIMIT = 5;
  localparam int R_SOURCE = 6;
  localparam int R_MALFORMED = 7;
  localparam int R_PREFIX = 8;
  localparam int R_FRAGMENT = 9;
  localparam int R_CHAIN = 10;
  localparam int R_TAG = 11;
  localparam int R_PENDING = 12;
  localparam int R_BUSY = 13;
  localparam int R_RAFLAGS = 14;

  // source kinds
  localparam int KIND_ROUTER = 0;
  localparam int KIND_DHCP6 = 1;
  localparam int KIND_DHCP4 = 2;
  localparam int KIND_NONE = 3;

  // traffic classes
  localparam int CLASS_OTHER = 0;
  localparam int CLASS_RA = 1;
  localparam int CLASS_DHCP6 = 2;
  localparam int CLASS_DHCP4 = 3;
  localparam int CLASS_NONFIRST = 4;
  localparam int CLASS_OPEN = 5;
  localparam int CLASS_TAG = 6;
  localparam int CLASS_CHAIN = 7;

  // lookups
  localparam int LOOKUP_NONE = 0;
  localparam int LOOKUP_MADE = 1;
  localparam int LOOKUP_MAYBE = 2;

  // what a window may get back
  localparam int MODE_REQUIRED = 0;
  localparam int MODE_OPTIONAL = 1;
  localparam int MODE_IGNORED = 2;

  // register map
  localparam bit [15:0] A_ID = 16'h0000;
  localparam bit [15:0] A_CTRL = 16'h0004;
  localparam bit [15:0] A_CMD = 16'h0008;
  localparam bit [15:0] A_STATUS = 16'h000C;
  localparam bit [15:0] A_AGE = 16'h0010;
  localparam bit [15:0] A_ROLE0 = 16'h0020;
  localparam bit [15:0] A_COUNTER = 16'h1000;
  localparam bit [15:0] A_SOURCE = 16'h4000;
  localparam bit [15:0] A_PREFIX = 16'h8000;

  localparam bit [31:0] ID_BASE = 32'h5241_4700;
  localparam int ID_REVISION = 2;

  function automatic string reason_name(int reason);
    case (reason)
      R_OK: return "OK";
      R_HOLD_CHAIN: return "HOLD_CHAIN";
      R_HOLD_OPTIONS: return "HOLD_OPTIONS";
      R_DISABLED: return "DISABLED";
      R_ROLE: return "ROLE";
      R_HOPLIMIT: return "HOPLIMIT";
      R_SOURCE: return "SOURCE";
      R_MALFORMED: return "MALFORMED";
      R_PREFIX: return "PREFIX";
      R_FRAGMENT: return "FRAGMENT";
      R_CHAIN: return "CHAIN";
      R_TAG: return "TAG";
      R_PENDING: return "PENDING";
      R_BUSY: return "BUSY";
      R_RAFLAGS: return "RAFLAGS";
      default: return $sformatf("reason%0d", reason);
    endcase
  endfunction

  function automatic string verdict_name(int verdict);
    case (verdict)
      PASS: return "pass";
      DROP: return "drop";
      HOLD: return "hold";
      default: return $sformatf("verdict%0d", verdict);
    endcase
  endfunction

  function automatic bit [31:0] rotate_left(bit [31:0] value, int amount);
    if (amount == 0) return value;
    return (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic bit [31:0] hash_ipv6(bit [127:0] source, bit [127:0] destination, bit [31:0] identification);
    bit [31:0] words[9];
    bit [31:0] h;
    for (int i = 0; i < 4; i++) words[i] = source[127 - 32*i -: 32];
    for (int i = 0; i < 4; i++) words[4 + i] = destination[127 - 32*i -: 32];
    words[8] = identification;
    h = 0;
    for (int i = 0; i < 9; i++) h ^= rotate_left(words[i], i);
    return h;
  endfunction

  function automatic bit [31:0] hash_ipv4(bit [31:0] source, bit [31:0] destination, bit [15:0] identification, bit [7:0] protocol);
    return source ^ rotate_left(destination, 1) ^ rotate_left({identification, protocol, 8'h04}, 2);
  endfunction

  function automatic bit is_extension(int next_header);
    case (next_header)
      0, 43, 44, 51, 60, 135, 139, 140, 253, 254: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic int saturate(int value);
    return (value > 4095) ? 4095 : value;
  endfunction

  class rag_config;
    bit enable;
    bit monitor;
    bit [15:0] age;
    bit [1:0] role[64];
    bit [63:0] source[4][256];
    bit [63:0] prefix[5][256];
    bit [1:0] source_known[4][256];
    bit [1:0] prefix_known[5][256];

    function new();
      enable = 0;
      monitor = 0;
      age = 16'd4096;
      foreach (role[i]) role[i] = 0;
      foreach (source_known[w, r]) source_known[w][r] = 0;
      foreach (prefix_known[b, r]) prefix_known[b][r] = 0;
    endfunction

    function rag_config copy();
      rag_config c = new();
      c.enable = enable;
      c.monitor = monitor;
      c.age = age;
      c.role = role;
      c.source = source;
      c.prefix = prefix;
      c.source_known = source_known;
      c.prefix_known = prefix_known;
      return c;
    endfunction

    function void reset_registers();
      enable = 0;
      monitor = 0;
      age = 16'd4096;
      foreach (role[i]) role[i] = 0;
    endfunction

    function void clear_tables();
      foreach (source[w, r]) begin
        source[w][r] = 0;
        source_known[w][r] = 2'b11;
      end
      foreach (prefix[b, r]) begin
        prefix[b][r] = 0;
        prefix_known[b][r] = 2'b11;
      end
    endfunction

    function bit [319:0] prefix_row(int row);
      bit [319:0] r;
      for (int b = 0; b < 5; b++) r[64*b +: 64] = prefix[b][row];
      return r;
    endfunction

    function bit row_known(int row);
      for (int b = 0; b < 5; b++) if (prefix_known[b][row] != 2'b11) return 0;
      for (int w = 0; w < 4; w++) if (source_known[w][row] != 2'b11) return 0;
      return 1;
    endfunction

    // bit per kind of the ways that hold this key
    function bit [3:0] source_hits(int row, bit [63:0] key);
      bit [319:0] r;
      bit [79:0] entry;
      bit [3:0] hits;
      r = prefix_row(row);
      hits = 0;
      for (int e = 0; e < 4; e++) begin
        entry = r[80*e +: 80];
        if (entry[72] && source[e][row] == key) hits[entry[74:73]] = 1;
      end
      return hits;
    endfunction

    // row bits 78:75, in bank 1
    function bit [3:0] ra_flag_policy(int row);
      return prefix[1][row][14:11];
    endfunction

    function bit ra_flag_policy_known(int row);
      return prefix_known[1][row][0];
    endfunction

    function bit prefix_allowed(int row, bit [63:0] value, int length);
      bit [319:0] r;
      bit [79:0] entry;
      bit [63:0] mask;
      int allowed;
      r = prefix_row(row);
      for (int e = 0; e < 4; e++) begin
        entry = r[80*e +: 80];
        allowed = entry[70:64];
        if (!entry[71] || allowed > 64 || allowed > length) continue;
        mask = (allowed == 0) ? 64'h0 : ~64'h0 << (64 - allowed);
        if (((value ^ entry[63:0]) & mask) == 0) return 1;
      end
      return 0;
    endfunction
  endclass

  class rag_window;
    longint cycle;
    bit cont;
    bit [9:0] tag;
    bit ipv4;
    bit [5:0] port;
    bit [7:0] profile;
    bit [15:0] handle;
    byte unsigned data[128];
    int mode;

    // filled when judged
    bit judged;
    int lookup;
    bit busy;
    int verdict;
    int reason;
    bit [9:0] out_tag;
    int resume;
  endclass

  typedef struct {
    bit chain;
    int base;
    int packet_end;
    int next_header;
    int count;
    bit hop_ok;
    bit link_local;
    bit hit_router;
    bit hit_dhcp6;
    bit hits_known;
    bit first_fragment;
    bit [31:0] key;
    bit [15:0] origin;
  } hold_state_t;

  typedef struct {
    int verdict;
    int reason;
    int resume;
    int lookup;
    int traffic;
    bit hold;
    hold_state_t state;
    bit first_fragment;
    bit [31:0] key;
    bit took_drop;
    bit unknown;
  } outcome_t;

  typedef struct {
    outcome_t outcome;
    int version;
    int claim;
    bit busy;
    int access;
    int verdict;
    int enforced;
    int reason;
    bit [9:0] tag;
    int resume;
    int entry;
  } candidate_t;

  typedef struct {
    int status;
    int offset;
    int next_header;
    int count;
    bit first_fragment;
    bit keyed;
    bit [31:0] identification;
  } walk_t;

  localparam int WALK_UPPER = 0;
  localparam int WALK_OPEN = 1;
  localparam int WALK_CHAIN = 2;
  localparam int WALK_NONFIRST = 3;

  typedef struct {
    int counter;
    longint entered;
    longint left;
  } drop_t;

  typedef struct {
    int counter;
    longint setup;
    longint done;
    bit [31:0] value;
    longint check_at;
  } counter_read_t;

  class rag_version;
    rag_config settings;
    longint start;
    longint finish;
    bit cancelled;
    string what;
    longint first_need;
  endclass

  class rag_access;
    longint start;
    longint finish;
    int busy_left;
    bit clear;
    int version;
    longint first_busy;
    int busy_seen;
  endclass

  class rag_model;
    int slots;
    int errors;
    int error_limit;
    int bench_errors;
    bit verbose;

    // configuration history
    rag_version versions[$];
    int version_base;
    int floor;

    // table accesses that may displace lookups
    rag_access accesses[$];

    // pending buffer
    bit pend_used[64];
    bit [3:0] pend_generation[64];
    longint pend_allocated[64];
    rag_config before_reset;
    longint pend_freed[64];
    int pend_age[64];
    hold_state_t pend_state[64];
    int queue_count;

    // timeline
    longint timeline;
    bit [9:0] cont_tag[longint];
    int claim_status[longint];
    hold_state_t claim_state[longint];
    bit read_at[longint];

    // fragment records
    bit frag_valid[256][2];
    bit [23:0] frag_tag[256][2];
    int frag_verdict[256][2];
    int frag_reason[256][2];
    longint frag_sequence[256][2];
    bit frag_turn[256];
    longint frag_writes;

    // counters
    drop_t drops[$];
    longint counter_clear_start;
    longint counter_clear_done;
    counter_read_t counter_reads[$];

    // windows
    rag_window windows[longint];
    int reason_seen[16];
    longint verdicts_seen;

    function new();
      rag_version v;
      slots = 8;
      errors = 0;
      bench_errors = 0;
      error_limit = 30;
      verbose = 0;
      v = new();
      v.settings = new();
      v.start = 0;
      v.finish = 0;
      v.what = "power-up";
      v.first_need = NEVER;
      versions.push_back(v);
      version_base = 0;
      floor = 0;
      counter_clear_start = -1;
      counter_clear_done = -1;
      clear_state();
    endfunction

    function void clear_state();
      for (int i = 0; i < 64; i++) begin
        pend_used[i] = 0;
        pend_generation[i] = 0;
        pend_freed[i] = -10;
        pend_allocated[i] = 0;
        pend_age[i] = 0;
      end
      queue_count = 0;
      cont_tag.delete();
      claim_status.delete();
      claim_state.delete();
      read_at.delete();
      foreach (frag_valid[s, w]) frag_valid[s][w] = 0;
      foreach (frag_turn[s]) frag_turn[s] = 0;
      frag_writes = 0;
      drops.delete();
      counter_reads.delete();
    endfunction

    // reports
    function void fail(string message);
      errors++;
      if (errors <= error_limit) $display("ERROR: %s", message);
      if (errors == error_limit + 1) $display("ERROR: further errors not printed");
    endfunction

    function void bench_fail(string message);
      bench_errors++;
      fail({"bench: ", message});
    endfunction

    // configuration versions
    function rag_config latest();
      for (int i = versions.size() - 1; i > 0; i--) if (!versions[i].cancelled) return versions[i].settings;
      return versions[0].settings;
    endfunction

    function int latest_version();
      return version_base + versions.size() - 1;
    endfunction

    function rag_version version(int number);
      return versions[number - version_base];
    endfunction

    function int new_version(rag_config settings, longint start, string what);
      rag_version v = new();
      v.settings = settings;
      v.start = start;
      v.finish = NEVER;
      v.what = what;
      v.first_need = NEVER;
      versions.push_back(v);
      return latest_version();
    endfunction

    function void prune_versions(longint now);
      int settled;
      while (versions.size() > 4 && version_base + 1 <= floor) begin
        settled = 0;
        for (int j = 1; j < versions.size(); j++)
          if (!versions[j].cancelled && versions[j].finish != NEVER && versions[j].finish + 4 * LATENCY < now) settled = j;
        if (settled < 1) break;
        void'(versions.pop_front());
        version_base++;
      end
    endfunction

    // byte of a window at an l3 offset
    function int window_byte(rag_window w, int base, int offset);
      if (offset < base || offset >= base + 128) begin
        fail($sformatf("model read l3 byte %0d outside window at %0d", offset, base));
        return 0;
      end
      return w.data[offset - base];
    endfunction

    function bit [15:0] window_half(rag_window w, int base, int offset);
      bit [7:0] high;
      bit [7:0] low;
      high = window_byte(w, base, offset);
      low = window_byte(w, base, offset + 1);
      return {high, low};
    endfunction

    function bit [31:0] window_word(rag_window w, int base, int offset);
      return {window_half(w, base, offset), window_half(w, base, offset + 2)};
    endfunction

    function bit [63:0] window_long(rag_window w, int base, int offset);
      return {window_word(w, base, offset), window_word(w, base, offset + 4)};
    endfunction

    // extension header walk
    // The identification is taken from the first Fragment header with an offset or the M flag
    // met before the packet is a first fragment, because only that one completes the key.
    function walk_t walk(rag_window w, int base, int offset, int next_header, int count, bit first_fragment);
      walk_t r;
      int length;
      bit [15:0] fragment;
      r.first_fragment = first_fragment;
      r.keyed = 0;
      r.identification = 0;
      forever begin
        // the sixth header already names a seventh, wherever that starts
        if (count == 6 && is_extension(next_header)) begin
          r.status = WALK_CHAIN;
          break;
        end
        if (offset >= base + 128) begin
          r.status = WALK_OPEN;
          break;
        end
        if (!is_extension(next_header)) begin
          r.status = WALK_UPPER;
          break;
        end
        if (next_header == 44) begin
          fragment = window_half(w, base, offset + 2);
          if (!r.first_fragment && !r.keyed && (fragment[15:3] != 0 || fragment[0])) begin
            r.keyed = 1;
            r.identification = window_word(w, base, offset + 4);
          end
          if (fragment[15:3] != 0) begin
            r.status = WALK_NONFIRST;
            break;
          end
          if (fragment[0]) r.first_fragment = 1;
          length = 8;
        end else if (next_header == 51) begin
          length = (window_byte(w, base, offset + 1) + 2) * 4;
          if (length % 8 != 0) begin
            r.status = WALK_CHAIN;
            break;
          end
        end else begin
          length = (window_byte(w, base, offset + 1) + 1) * 8;
        end
        next_header = window_byte(w, base, offset);
        offset = saturate(offset + length);
        count++;
      end
      r.offset = offset;
      r.next_header = next_header;
      r.count = count;
      return r;
    endfunction

    // ra option walk over one window
    function void option_walk(rag_window w, rag_config c, int base, int start, int packet_end,
                              output bit malformed, output bit prefix_fail, output bit overrun,
                              output int resume, output bit unknown);
      int offset;
      int length;
      int option_type;
      int prefix_length;
      malformed = 0;
      prefix_fail = 0;
      overrun = 0;
      resume = 0;
      unknown = 0;
      offset = start;
      for (int slot = 0; slot < slots; slot++) begin
        if (offset >= packet_end) return;
        if (offset >= base + 128) begin
          overrun = 1;
          resume = offset;
          return;
        end
        length = window_byte(w, base, offset + 1) * 8;
        option_type = window_byte(w, base, offset);
        if (length == 0 || offset + length > packet_end || (option_type == 3 && length != 32)) begin
          malformed = 1;
          return;
        end

        // only a prefix option is read, so any other option may end past the window
        if (option_type == 3) begin
          if (offset + length > base + 128) begin
            overrun = 1;
            resume = offset;
            return;
          end
          prefix_length = window_byte(w, base, offset + 2);
          if (prefix_length > 128) begin
            malformed = 1;
            return;
          end
          if (!c.row_known(w.profile)) unknown = 1;
          if (!c.prefix_allowed(w.profile, window_long(w, base, offset + 16), prefix_length)) prefix_fail = 1;
        end
        offset = offset + length;
      end
      if (offset < packet_end) begin
        overrun = 1;
        resume = offset;
      end
    endfunction

    // ra flags byte and router lifetime against the profile's policy
    function bit ra_flags_fail(rag_window w, rag_config c, int base, int upper, output bit unknown);
      bit [7:0] flags;
      bit [15:0] lifetime;
      bit [3:0] policy;
      int rank;
      flags = window_byte(w, base, upper + 5);
      lifetime = window_half(w, base, upper + 6);
      policy = c.ra_flag_policy(w.profile);
      unknown = !c.ra_flag_policy_known(w.profile);
      case (flags[4:3])
        2'b11: rank = 1;
        2'b01: rank = 3;
        default: rank = 2;
      endcase
      if (flags[7] && policy[2]) return 1;
      if (flags[6] && policy[3]) return 1;
      return lifetime != 0 && policy[1:0] != 0 && rank > policy[1:0];
    endfunction

    // ra checks after the source lookup
    function outcome_t ra_policy(outcome_t o, rag_window w, rag_config c, int base, int upper, int packet_end,
                                 bit hop_ok, bit link_local, bit hit_router, bit hits_known, bit first_fragment);
      bit malformed;
      bit flags_fail;
      bit prefix_fail;
      bit overrun;
      bit unknown;
      int resume;
      o.traffic = CLASS_RA;
      o.lookup = LOOKUP_MADE;
      o.verdict = DROP;
      if (!c.enable) o.reason = R_DISABLED;
      else if (!c.role[w.port][0]) o.reason = R_ROLE;
      else if (!hop_ok) o.reason = R_HOPLIMIT;
      else if (!link_local || !hit_router) begin
        o.reason = R_SOURCE;
        if (link_local && !hits_known) o.unknown = 1;
      end else if (first_fragment) o.reason = R_FRAGMENT;
      else if (window_byte(w, base, upper + 1) != 0 || packet_end < upper + 16) o.reason = R_MALFORMED;
      else begin
        option_walk(w, c, base, upper + 16, packet_end, malformed, prefix_fail, overrun, resume, unknown);
        if (unknown) o.unknown = 1;
        flags_fail = 0;
        if (!malformed) begin
          flags_fail = ra_flags_fail(w, c, base, upper, unknown);
          if (unknown) o.unknown = 1;
        end
        if (malformed) o.reason = R_MALFORMED;
        else if (flags_fail) o.reason = R_RAFLAGS;
        else if (prefix_fail) o.reason = R_PREFIX;
        else if (overrun) o = option_hold(o, resume, packet_end);
        else begin
          o.verdict = PASS;
          o.reason = R_OK;
        end
      end
      return o;
    endfunction

    function outcome_t option_hold(outcome_t o, int resume, int packet_end);
      if (resume > 2047) begin
        o.verdict = DROP;
        o.reason = R_PENDING;
        return o;
      end
      o.verdict = HOLD;
      o.reason = R_HOLD_OPTIONS;
      o.resume = resume;
      o.hold = 1;
      o.state.chain = 0;
      o.state.base = resume;
      o.state.packet_end = packet_end;
      o.state.first_fragment = 0;
      o.state.key = 0;
      return o;
    endfunction

    function outcome_t server_policy(outcome_t o, rag_window w, rag_config c, bit hit, bit known);
      o.lookup = LOOKUP_MADE;
      o.verdict = DROP;
      if (!c.enable) o.reason = R_DISABLED;
      else if (!c.role[w.port][1]) o.reason = R_ROLE;
      else if (!hit) begin
        o.reason = R_SOURCE;
        if (!known) o.unknown = 1;
      end else begin
        o.verdict = PASS;
        o.reason = R_OK;
      end
      return o;
    endfunction

    function outcome_t nonfirst(outcome_t o, bit [31:0] key);
      int way;
      o.traffic = CLASS_NONFIRST;
      o.key = key;
      way = frag_lookup(key);
      if (way < 0) begin
        o.verdict = PASS;
        o.reason = R_OK;
      end else begin
        o.verdict = frag_verdict[key[7:0]][way];
        o.reason = frag_reason[key[7:0]][way];
        o.took_drop = (o.verdict == DROP);
      end
      return o;
    endfunction

    // verdict of one window under one configuration and one claim outcome
    function outcome_t evaluate(rag_window w, rag_config c, int claim, hold_state_t state);
      outcome_t o;
      walk_t r;
      int base;
      int packet_end;
      int upper;
      int next_header;
      bit [127:0] source;
      bit [127:0] destination;
      bit [63:0] key;
      bit [3:0] hits;
      bit known;
      bit hop_ok;
      bit link_local;
      int source_port;
      int destination_port;
      o.verdict = PASS;
      o.reason = R_OK;
      o.resume = 0;
      o.lookup = LOOKUP_NONE;
      o.traffic = CLASS_OTHER;
      o.hold = 0;
      o.first_fragment = 0;
      o.key = 0;
      o.took_drop = 0;
      o.unknown = 0;
      o.state.origin = w.handle;

      // continuation
      if (w.cont) begin
        if (claim == 0) begin
          o.verdict = DROP;
          o.reason = R_TAG;
          o.traffic = CLASS_TAG;
          o.lookup = LOOKUP_MAYBE;
          return o;
        end
        base = state.base;
        packet_end = state.packet_end;
        if (!state.chain) begin
          bit malformed;
          bit prefix_fail;
          bit overrun;
          bit unknown;
          int resume;
          o.traffic = CLASS_RA;
          o.lookup = LOOKUP_MADE;
          o.verdict = DROP;
          if (!c.enable) begin
            o.reason = R_DISABLED;
            return o;
          end
          option_walk(w, c, base, base, packet_end, malformed, prefix_fail, overrun, resume, unknown);
          if (unknown) o.unknown = 1;
          if (malformed) o.reason = R_MALFORMED;
          else if (prefix_fail) o.reason = R_PREFIX;
          else if (overrun) o = option_hold(o, resume, packet_end);
          else begin
            o.verdict = PASS;
            o.reason = R_OK;
          end
          return o;
        end
        // the hold kept the address part of the key unless it was a first fragment already
        r = walk(w, base, base, state.next_header, state.count, state.first_fragment);
        o.key = r.keyed ? state.key ^ rotate_left(r.identification, 8) : state.key;
        if (r.status == WALK_NONFIRST) return nonfirst(o, o.key);
        o.first_fragment = r.first_fragment;
        if (r.status == WALK_OPEN || r.status == WALK_CHAIN) begin
          o.traffic = CLASS_CHAIN;
          o.lookup = LOOKUP_MAYBE;
          o.verdict = DROP;
          o.reason = R_CHAIN;
          return o;
        end
        upper = r.offset;
        if (r.next_header == 58 && window_byte(w, base, upper) == 134) begin
          return ra_policy(o, w, c, base, upper, packet_end, state.hop_ok, state.link_local,
                           state.hit_router, state.hits_known, o.first_fragment);
        end
        if (r.next_header == 17) begin
          source_port = window_half(w, base, upper);
          destination_port = window_half(w, base, upper + 2);
          if (source_port == 547 || destination_port == 546) begin
            o.traffic = CLASS_DHCP6;
            o = server_policy(o, w, c, state.hit_dhcp6, state.hits_known);
            o.lookup = LOOKUP_MAYBE;
            return o;
          end
        end
        return o;
      end

      // ipv4
      if (w.ipv4) begin
        bit [15:0] fragment;
        bit [31:0] source4;
        bit [31:0] destination4;
        int header_length;
        if (w.data[0][7:4] != 4 || w.data[0][3:0] < 5) return o;
        header_length = w.data[0][3:0] * 4;
        fragment = window_half(w, 0, 6);
        source4 = window_word(w, 0, 12);
        destination4 = window_word(w, 0, 16);
        o.key = hash_ipv4(source4, destination4, window_half(w, 0, 4), w.data[9]);
        if (fragment[12:0] != 0) return nonfirst(o, o.key);
        o.first_fragment = fragment[13];
        if (w.data[9] == 17) begin
          source_port = window_half(w, 0, header_length);
          destination_port = window_half(w, 0, header_length + 2);
          if (source_port == 67 || destination_port == 68) begin
            o.traffic = CLASS_DHCP4;
            hits = c.source_hits(w.profile, {32'h0, source4});
            o = server_policy(o, w, c, hits[KIND_DHCP4], c.row_known(w.profile));
          end
        end
        return o;
      end

      // ipv6 first window
      packet_end = window_half(w, 0, 4);
      packet_end = (packet_end == 0) ? 4095 : saturate(40 + packet_end);
      for (int i = 0; i < 16; i++) begin
        source[127 - 8*i -: 8] = w.data[8 + i];
        destination[127 - 8*i -: 8] = w.data[24 + i];
      end
      key = source[63:0];
      hop_ok = (w.data[7] == 255);
      link_local = (source[127:118] == 10'b1111111010);
      r = walk(w, 0, 40, w.data[6], 0, 0);
      if (r.status == WALK_NONFIRST) return nonfirst(o, hash_ipv6(source, destination, r.identification));
      o.first_fragment = r.first_fragment;
      if (r.first_fragment) o.key = hash_ipv6(source, destination, r.identification);
      if (r.status == WALK_CHAIN) begin
        o.traffic = CLASS_CHAIN;
        o.verdict = DROP;
        o.reason = R_CHAIN;
        return o;
      end
      if (r.status == WALK_OPEN) begin
        hits = c.source_hits(w.profile, key);
        o.traffic = CLASS_OPEN;
        o.lookup = LOOKUP_MADE;
        o.state.chain = 1;
        o.state.base = r.offset;
        o.state.packet_end = packet_end;
        o.state.next_header = r.next_header;
        o.state.count = r.count;
        o.state.hop_ok = hop_ok;
        o.state.link_local = link_local;
        o.state.hit_router = hits[KIND_ROUTER];
        o.state.hit_dhcp6 = hits[KIND_DHCP6];
        o.state.hits_known = c.row_known(w.profile);
        o.state.first_fragment = o.first_fragment;
        o.state.key = hash_ipv6(source, destination, r.identification);
        if (r.offset > 2047) begin
          o.verdict = DROP;
          o.reason = R_PENDING;
          return o;
        end
        o.verdict = HOLD;
        o.reason = R_HOLD_CHAIN;
        o.resume = r.offset;
        o.hold = 1;
        return o;
      end
      upper = r.offset;
      if (r.next_header == 58 && window_byte(w, 0, upper) == 134) begin
        hits = 0;
        known = 1;
        if (link_local) begin
          hits = c.source_hits(w.profile, key);
          known = c.row_known(w.profile);
        end
        return ra_policy(o, w, c, 0, upper, packet_end, hop_ok, link_local, hits[KIND_ROUTER], known, o.first_fragment);
      end
      if (r.next_header == 17) begin
        source_port = window_half(w, 0, upper);
        destination_port = window_half(w, 0, upper + 2);
        if (source_port == 547 || destination_port == 546) begin
          o.traffic = CLASS_DHCP6;
          hits = c.source_hits(w.profile, key);
          return server_policy(o, w, c, hits[KIND_DHCP6], c.row_known(w.profile));
        end
      end
      return o;
    endfunction

    // fragment records
    function int frag_lookup(bit [31:0] key);
      int best;
      best = -1;
      for (int way = 0; way < 2; way++) begin
        if (frag_valid[key[7:0]][way] && frag_tag[key[7:0]][way] == key[31:8]) begin
          if (best < 0 || frag_sequence[key[7:0]][way] > frag_sequence[key[7:0]][best]) best = way;
        end
      end
      return best;
    endfunction

    function void frag_record(bit [31:0] key, int verdict, int reason);
      int set;
      int way;
      set = key[7:0];
      way = frag_turn[set];
      frag_valid[set][way] = 1;
      frag_tag[set][way] = key[31:8];
      frag_verdict[set][way] = verdict;
      frag_reason[set][way] = reason;
      frag_writes++;
      frag_sequence[set][way] = frag_writes;
      frag_turn[set] = !frag_turn[set];
    endfunction

    // pending buffer
    function int age_state(int entry, longint cycle);
      longint early;
      longint late;
      if (!pend_used[entry] || pend_age[entry] == 0) return 0;
      early = pend_allocated[entry] + 2 * pend_age[entry] - 1;
      late = pend_allocated[entry] + 3 * pend_age[entry] + 1;
      if (cycle < early) return 0;
      if (cycle > late) return 2;
      return 1;
    endfunction

    function void edge_claims(longint cycle);
      bit [9:0] tag;
      int entry;
      int status;
      if (!cont_tag.exists(cycle - 1)) return;
      read_at[cycle] = 1;
      tag = cont_tag[cycle - 1];
      entry = tag[9:4];
      status = 0;
      if (pend_used[entry] && pend_generation[entry] == tag[3:0]) begin
        case (age_state(entry, cycle))
          0: status = 1;
          1: status = 2;
          default: status = 0;
        endcase
      end
      claim_status[cycle - 1] = status;
      if (status != 0) begin
        claim_state[cycle - 1] = pend_state[entry];
        pend_used[entry] = 0;
        pend_freed[entry] = cycle;
      end
    endfunction

    function void edge_ageing(longint cycle);
      for (int i = 0; i < 64; i++) begin
        if (pend_used[i] && age_state(i, cycle) == 2) begin
          pend_used[i] = 0;
          pend_freed[i] = pend_allocated[i] + 3 * pend_age[i] + 1;
        end
      end
    endfunction

    function int free_entry(longint cycle);
      for (int i = 0; i < 64; i++) begin
        if (!pend_used[i] && pend_freed[i] < cycle) return i;
        if (pend_used[i] && age_state(i, cycle) == 1) begin
          bench_fail($sformatf("allocation at cycle %0d depends on the ageing of entry %0d", cycle, i));
          return -2;
        end
      end
      return -1;
    endfunction

    function void edge_queue(longint cycle, bit pushed);
      bit drain;
      drain = (queue_count > 0) && !read_at.exists(cycle);
      queue_count = queue_count + pushed - drain;
      if (read_at.exists(cycle)) read_at.delete(cycle);
    endfunction

    function int entries_in_use(output int maybe);
      int count;
      count = 0;
      maybe = 0;
      for (int i = 0; i < 64; i++) begin
        if (pend_used[i]) begin
          if (age_state(i, timeline) == 1) maybe++;
          else count++;
        end
      end
      return count;
    endfunction

    // table accesses
    function int busy_access(rag_window w);
      rag_access a;
      rag_window h;
      bit ok;
      if (w.lookup == LOOKUP_NONE) return -1;
      for (int i = 0; i < accesses.size(); i++) begin
        a = accesses[i];
        if (a.busy_left <= 0) continue;
        if (a.start > w.cycle + LATENCY) continue;
        if (a.finish != NEVER && a.finish < w.cycle) continue;
        if (a.clear) begin
          if (a.first_busy >= 0 && w.cycle > a.first_busy + 255) continue;
          return i;
        end
        ok = 1;
        for (int d = 1; d <= 32; d++) begin
          if (!windows.exists(w.cycle - d)) begin
            ok = 0;
            break;
          end
          h = windows[w.cycle - d];
          if (!h.judged || h.lookup == LOOKUP_NONE || h.busy || h.mode != MODE_REQUIRED) begin
            ok = 0;
            break;
          end
        end
        if (ok) return i;
      end
      return -1;
    endfunction

    function void clear_busy_check(rag_window w, bit busy);
      rag_access a;
      foreach (accesses[i]) begin
        a = accesses[i];
        if (!a.clear || a.first_busy < 0) continue;
        if (w.cycle > a.first_busy && w.cycle <= a.first_busy + 255 && w.lookup == LOOKUP_MADE && !busy)
          fail($sformatf("handle %04h at cycle %0d made a lookup during the table clear that began at cycle %0d but was not dropped BUSY",
                         w.handle, w.cycle, a.first_busy));
      end
    endfunction

    // window sampled at an edge
    function void window_in(rag_window w);
      windows[w.cycle] = w;
      if (w.cont && w.mode != MODE_IGNORED) cont_tag[w.cycle] = w.tag;
    endfunction

    function string describe(int verdict, int reason, bit [9:0] tag, int resume);
      if (verdict == HOLD)
        return $sformatf("%s %s tag %0d/%0d resume %0d", verdict_name(verdict), reason_name(reason), tag[9:4], tag[3:0], resume);
      return $sformatf("%s %s", verdict_name(verdict), reason_name(reason));
    endfunction

    // one clk edge: the verdict launched at edge now
    function void step(longint now, bit valid, bit [15:0] handle, bit [1:0] verdict, bit [3:0] reason,
                       bit [9:0] tag, bit [10:0] resume);
      longint cycle;
      longint entered;
      bit pushed;
      rag_window w;
      cycle = now - LATENCY + ALLOC_EDGE;
      entered = now - LATENCY;
      pushed = 0;
      if (!valid && (handle != 0 || verdict != 0 || reason != 0 || tag != 0 || resume != 0))
        fail($sformatf("cycle %0d: vd_valid is 0 but vd_* are not (handle %04h verdict %0d reason %0d tag %0d resume %0d)",
                       now, handle, verdict, reason, tag, resume));
      if (valid && verdict == 3) fail($sformatf("cycle %0d: vd_verdict 3 driven", now));
      timeline = cycle;
      edge_claims(cycle);
      edge_ageing(cycle);
      if (windows.exists(entered)) begin
        w = windows[entered];
        if (w.mode == MODE_IGNORED) begin
          if (valid) fail($sformatf("cycle %0d: verdict (handle %04h) for window %04h sampled at cycle %0d, which must be ignored",
                                    now, handle, w.handle, entered));
        end else if (!valid) begin
          if (w.mode == MODE_REQUIRED)
            fail($sformatf("cycle %0d: no verdict for handle %04h sampled at cycle %0d", now, w.handle, entered));
        end else begin
          pushed = judge(w, now, cycle, handle, verdict, reason, tag, resume);
        end
      end else if (valid) begin
        fail($sformatf("cycle %0d: verdict for handle %04h but no window was sampled at cycle %0d", now, handle, entered));
      end
      edge_queue(cycle, pushed);
      check_counter_reads(now);
      if (windows.exists(entered - 200)) windows.delete(entered - 200);
      if (claim_status.exists(entered - 4)) begin
        claim_status.delete(entered - 4);
        claim_state.delete(entered - 4);
      end
      if (cont_tag.exists(entered - 4)) cont_tag.delete(entered - 4);
      prune_versions(now);
    endfunction

    // CTRL.monitor as the output register sees it at edge now: a write has landed
    // once its transfer has ended, and cannot have landed before it began
    function void monitor_at(longint now, output bit off, output bit on);
      int first;
      rag_version v;
      first = version_base;
      for (int n = version_base + 1; n <= latest_version(); n++) begin
        v = version(n);
        if (!v.cancelled && v.finish <= now) first = n;
      end
      while (first > version_base && version(first).cancelled) first--;
      off = 0;
      on = 0;
      for (int n = first; n <= latest_version(); n++) begin
        v = version(n);
        if (v.cancelled || (n > first && v.start >= now)) continue;
        if (v.settings.monitor) on = 1;
        else off = 1;
      end
    endfunction

    function bit judge(rag_window w, longint now, longint cycle, bit [15:0] handle, bit [1:0] verdict,
                       bit [3:0] reason, bit [9:0] tag, bit [10:0] resume);
      candidate_t candidates[$];
      candidate_t c;
      candidate_t chosen;
      int first_version;
      int last_version;
      int claims[$];
      int entry;
      int access;
      int match;
      int count;
      bit full;
      bit monitor_off;
      bit monitor_on;
      hold_state_t state;
      string expected;
      rag_version v;

      // configurations that this window may have seen
      first_version = floor;
      for (int n = floor + 1; n <= latest_version(); n++) begin
        v = version(n);
        if (!v.cancelled && v.finish <= w.cycle) first_version = n;
      end
      while (first_version > version_base && version(first_version).cancelled) first_version--;
      last_version = first_version;
      for (int n = first_version + 1; n <= latest_version(); n++) begin
        v = version(n);
        if (v.start <= w.cycle + LATENCY) last_version = n;
      end

      // claim outcomes
      claims.delete();
      if (w.cont) begin
        if (!claim_status.exists(w.cycle)) begin
          fail($sformatf("model lost the claim of continuation %04h", w.handle));
          claims.push_back(0);
        end else if (claim_status[w.cycle] == 2) begin
          claims.push_back(1);
          claims.push_back(0);
        end else claims.push_back(claim_status[w.cycle]);
        if (claim_state.exists(w.cycle)) state = claim_state[w.cycle];
      end else claims.push_back(0);

      entry = -3;
      full = 0;
      for (int n = first_version; n <= last_version; n++) begin
        v = version(n);
        if (v.cancelled) continue;
        foreach (claims[i]) begin
          c.outcome = evaluate(w, v.settings, claims[i], state);
          c.version = n;
          c.claim = claims[i];
          c.busy = 0;
          c.access = -1;
          c.verdict = c.outcome.verdict;
          c.reason = c.outcome.reason;
          c.tag = 0;
          c.resume = 0;
          c.entry = -1;
          if (c.outcome.hold) begin
            if (entry == -3) begin
              entry = free_entry(cycle);
              full = (queue_count >= 2);
            end
            if (entry < 0 || full) begin
              c.verdict = DROP;
              c.reason = R_PENDING;
            end else begin
              c.entry = entry;
              c.tag = {entry[5:0], pend_generation[entry] + 4'd1};
              c.resume = c.outcome.resume;
            end
          end
          candidates.push_back(c);
        end
      end
      w.lookup = candidates[0].outcome.lookup;
      foreach (candidates[i]) if (candidates[i].outcome.lookup != w.lookup) w.lookup = LOOKUP_MAYBE;

      access = busy_access(w);
      if (access >= 0) begin
        c = candidates[0];
        c.busy = 1;
        c.access = access;
        c.verdict = DROP;
        c.reason = R_BUSY;
        c.tag = 0;
        c.resume = 0;
        c.entry = -1;
        candidates.push_back(c);
      end

      // in monitor mode a drop leaves as a pass with its reason, and still counts
      foreach (candidates[i]) candidates[i].enforced = candidates[i].verdict;
      monitor_at(now, monitor_off, monitor_on);
      if (monitor_on) begin
        count = candidates.size();
        for (int i = 0; i < count; i++) begin
          if (candidates[i].verdict == DROP) begin
            c = candidates[i];
            c.verdict = PASS;
            candidates.push_back(c);
          end
        end
        if (!monitor_off)
          for (int i = count - 1; i >= 0; i--) if (candidates[i].verdict == DROP) candidates.delete(i);
      end

      // match the verdict
      match = -1;
      foreach (candidates[i]) begin
        c = candidates[i];
        if (c.verdict == verdict && c.reason == reason && c.tag == tag && c.resume == resume) begin
          match = i;
          break;
        end
      end
      expected = "";
      foreach (candidates[i]) begin
        c = candidates[i];
        expected = {expected, (i > 0) ? " or " : "", describe(c.verdict, c.reason, c.tag, c.resume)};
      end
      if (handle != w.handle)
        fail($sformatf("cycle %0d: verdict carries handle %04h, window sampled at cycle %0d had %04h",
                       now, handle, w.cycle, w.handle));
      if (match < 0) begin
        fail($sformatf("cycle %0d: handle %04h got %s, expected %s", now, w.handle,
                       describe(verdict, reason, tag, resume), expected));
        chosen = candidates[0];
      end else chosen = candidates[match];
      if (verbose)
        $display("model: cycle %0d handle %04h got %s (expected %s)", now, w.handle,
                 describe(verdict, reason, tag, resume), expected);
      if (chosen.outcome.unknown && !chosen.busy && !(chosen.reason == R_DISABLED))
        bench_fail($sformatf("handle %04h looked up table row %0d that was never written", w.handle, w.profile));

      // version floor
      if (!chosen.busy) begin
        int lowest;
        lowest = -1;
        foreach (candidates[i]) begin
          c = candidates[i];
          if (!c.busy && c.verdict == verdict && c.reason == reason && c.tag == tag && c.resume == resume)
            if (lowest < 0 || c.version < lowest) lowest = c.version;
        end
        if (lowest > floor) begin
          for (int n = floor + 1; n <= lowest; n++)
            begin
              rag_version need;
              need = version(n);
              if (need.first_need > w.cycle) need.first_need = w.cycle;
            end
          floor = lowest;
        end
      end else begin
        rag_access a;
        a = accesses[chosen.access];
        a.busy_left--;
        a.busy_seen++;
        if (a.first_busy < 0) a.first_busy = w.cycle;
        if (a.version >= 0 && !a.clear) begin
          if (a.version >= version_base && version(a.version).first_need < w.cycle)
            fail($sformatf("handle %04h was dropped BUSY by a table write that an earlier window (cycle %0d) already saw",
                           w.handle, version(a.version).first_need));
          if (a.version > floor) floor = a.version;
        end
        if (a.clear && a.version > floor) floor = a.version;
      end
      clear_busy_check(w, chosen.busy);

      // effects
      w.judged = 1;
      w.busy = chosen.busy;
      w.verdict = verdict;
      w.reason = reason;
      w.out_tag = tag;
      w.resume = resume;
      if (reason < 16) reason_seen[reason]++;
      verdicts_seen++;
      if (chosen.entry >= 0 && verdict == HOLD) begin
        pend_used[chosen.entry] = 1;
        pend_generation[chosen.entry] = pend_generation[chosen.entry] + 1;
        pend_allocated[chosen.entry] = cycle;
        pend_age[chosen.entry] = latest().age;
        pend_state[chosen.entry] = chosen.outcome.state;
        pend_state[chosen.entry].origin = w.handle;
      end
      if (chosen.outcome.first_fragment && (chosen.enforced == PASS || chosen.enforced == DROP))
        frag_record(chosen.outcome.key, chosen.enforced, reason);
      if (chosen.enforced == DROP) begin
        drop_t d;
        d.counter = counter_class(chosen.outcome, reason) * 64 + w.port;
        d.entered = w.cycle;
        d.left = now;
        drops.push_back(d);
      end
      return (chosen.entry >= 0 && verdict == HOLD);
    endfunction

    function int counter_class(outcome_t o, int reason);
      if (o.traffic == CLASS_NONFIRST) return 2;
      case (reason)
        R_DISABLED, R_BUSY: return 3;
        R_CHAIN, R_TAG, R_PENDING: return 2;
        default: return (o.traffic == CLASS_RA) ? 0 : 1;
      endcase
    endfunction

    // counters
    function void counter_bounds(int counter, longint setup, longint done, output longint low, output longint high);
      low = 0;
      high = 0;
      foreach (drops[i]) begin
        if (drops[i].counter != counter) continue;
        if (drops[i].left < setup && drops[i].entered > counter_clear_done) low++;
        if (drops[i].entered <= done && drops[i].left >= counter_clear_start) high++;
      end
      if (low > 64'hffff_ffff) low = 64'hffff_ffff;
      if (high > 64'hffff_ffff) high = 64'hffff_ffff;
    endfunction

    function void check_counter_reads(longint now);
      longint low;
      longint high;
      while (counter_reads.size() > 0 && counter_reads[0].check_at <= now) begin
        counter_read_t r;
        r = counter_reads.pop_front();
        counter_bounds(r.counter, r.setup, r.done, low, high);
        if (r.value < low || r.value > high)
          fail($sformatf("counter %0d (class %0d port %0d) read %0d between edges %0d and %0d, expected %0d to %0d",
                         r.counter, r.counter / 64, r.counter % 64, r.value, r.setup, r.done, low, high));
      end
    endfunction

    // apb
    function bit address_valid(bit [15:0] address, bit write);
      bit [15:0] a;
      a = {address[15:2], 2'b00};
      if (a == A_ID || a == A_STATUS) return !write;
      if (a == A_CTRL || a == A_CMD || a == A_AGE) return 1;
      if (a >= A_ROLE0 && a <= A_ROLE0 + 12) return 1;
      if (a >= A_COUNTER && a < A_COUNTER + 16'h0400) return !write;
      if (a >= A_SOURCE && a < A_SOURCE + 16'h2000) return 1;
      if (a >= A_PREFIX && a < A_PREFIX + 16'h2800) return 1;
      return 0;
    endfunction

    function bit is_table(bit [15:0] address);
      return (address >= A_SOURCE && address < A_SOURCE + 16'h2000) || (address >= A_PREFIX && address < A_PREFIX + 16'h2800);
    endfunction

    function bit [31:0] table_word(rag_config c, bit [15:0] address, output bit known);
      int offset;
      int memory;
      int row;
      int half;
      bit [63:0] value;
      if (address >= A_PREFIX) begin
        offset = address - A_PREFIX;
        memory = offset / 16'h800;
        row = (offset % 16'h800) / 8;
        half = (offset / 4) % 2;
        value = c.prefix[memory][row];
        known = c.prefix_known[memory][row][half];
      end else begin
        offset = address - A_SOURCE;
        memory = offset / 16'h800;
        row = (offset % 16'h800) / 8;
        half = (offset / 4) % 2;
        value = c.source[memory][row];
        known = c.source_known[memory][row][half];
      end
      return value[32*half +: 32];
    endfunction

    function void set_table_word(rag_config c, bit [15:0] address, bit [31:0] data, bit known);
      int offset;
      int memory;
      int row;
      int half;
      if (address >= A_PREFIX) begin
        offset = address - A_PREFIX;
        memory = offset / 16'h800;
        row = (offset % 16'h800) / 8;
        half = (offset / 4) % 2;
        c.prefix[memory][row][32*half +: 32] = data;
        c.prefix_known[memory][row][half] = known;
      end else begin
        offset = address - A_SOURCE;
        memory = offset / 16'h800;
        row = (offset % 16'h800) / 8;
        half = (offset / 4) % 2;
        c.source[memory][row][32*half +: 32] = data;
        c.source_known[memory][row][half] = known;
      end
    endfunction

    // a write starts: returns the version it makes, or -1
    function int apb_write_start(bit [15:0] address, bit [31:0] data, longint cycle);
      bit [15:0] a;
      rag_config c;
      rag_access acc;
      int n;
      a = {address[15:2], 2'b00};
      if (!address_valid(a, 1)) return -1;
      n = -1;
      if (a == A_CTRL) begin
        c = latest().copy();
        c.enable = data[0];
        c.monitor = data[1];
        n = new_version(c, cycle, "CTRL");
      end else if (a == A_AGE) begin
        c = latest().copy();
        c.age = data[15:0];
        n = new_version(c, cycle, "AGE");
      end else if (a >= A_ROLE0 && a <= A_ROLE0 + 12) begin
        c = latest().copy();
        for (int j = 0; j < 16; j++) c.role[(a - A_ROLE0) * 4 + j] = data[2*j +: 2];
        n = new_version(c, cycle, "ROLE");
      end else if (a == A_CMD) begin
        if (data[0]) begin
          c = latest().copy();
          c.clear_tables();
          n = new_version(c, cycle, "clear");
          acc = new();
          acc.start = cycle;
          acc.finish = NEVER;
          acc.busy_left = 256;
          acc.clear = 1;
          acc.version = n;
          acc.first_busy = -1;
          accesses.push_back(acc);
        end
      end else if (is_table(a)) begin
        c = latest().copy();
        set_table_word(c, a, data, 1);
        n = new_version(c, cycle, $sformatf("table %04h", a));
      end
      if (is_table(a)) begin
        acc = new();
        acc.start = cycle;
        acc.finish = NEVER;
        acc.busy_left = 1;
        acc.clear = 0;
        acc.version = n;
        acc.first_busy = -1;
        accesses.push_back(acc);
      end
      return n;
    endfunction

    function void table_read_start(bit [15:0] address, longint cycle);
      rag_access acc;
      if (!is_table({address[15:2], 2'b00})) return;
      acc = new();
      acc.start = cycle;
      acc.finish = NEVER;
      acc.busy_left = 1;
      acc.clear = 0;
      acc.version = -1;
      acc.first_busy = -1;
      accesses.push_back(acc);
    endfunction

    // the last table access ends
    function void access_done(longint cycle);
      rag_access acc;
      for (int i = accesses.size() - 1; i >= 0; i--) begin
        acc = accesses[i];
        if (!acc.clear && acc.finish == NEVER) begin
          acc.finish = cycle;
          break;
        end
      end
      while (accesses.size() > 0 && accesses[0].finish != NEVER && accesses[0].finish + 64 < cycle)
        void'(accesses.pop_front());
    endfunction

    function void clear_done(longint cycle);
      foreach (accesses[i]) if (accesses[i].clear && accesses[i].finish == NEVER) begin
        accesses[i].finish = cycle;
        if (accesses[i].version >= version_base) begin
          rag_version v;
          v = version(accesses[i].version);
          v.finish = cycle;
        end
      end
    endfunction

    function bit clear_running(longint cycle);
      foreach (accesses[i]) if (accesses[i].clear && accesses[i].finish == NEVER) return 1;
      return 0;
    endfunction

    // a write completed: effect known, none, or either
    function void apb_write_done(int n, longint cycle, int effect);
      rag_version v;
      rag_config c;
      if (n < 0) return;
      v = version(n);
      if (effect == 1) begin
        if (v.what != "clear") v.finish = cycle;
        return;
      end
      // the write may still land after the transfer ended
      if (effect == 2) return;
      if (effect == 0) begin
        v.cancelled = 1;
        v.finish = cycle;
        if (v.first_need != NEVER)
          fail($sformatf("a window at cycle %0d saw the effect of %s, which had no effect", v.first_need, v.what));
        // later versions were copied from this one
        for (int m = n + 1; m <= latest_version(); m++) begin
          bench_fail("apb write overtaken before it completed");
        end
        return;
      end
    endfunction

    // a table write whose effect is free: the word is unknown until it is read back
    function void forget_table_word(bit [15:0] address, longint cycle);
      rag_config c;
      bit known;
      bit [31:0] value;
      c = latest().copy();
      value = table_word(c, address, known);
      set_table_word(c, address, value, 0);
      void'(new_version(c, cycle, $sformatf("table %04h unknown", address)));
    endfunction

    // read data
    // a read that the core answered before a core reset returns the registers of before it
    function void apb_read_check(bit [15:0] address, bit [31:0] data, longint setup, longint done, bit check_pending,
                                 bit reset_overlap = 0);
      bit [15:0] a;
      rag_config c;
      bit known;
      bit [31:0] expected;
      int in_use;
      int maybe;
      a = {address[15:2], 2'b00};
      c = latest();
      if (reset_overlap && before_reset != null && (a == A_CTRL || a == A_AGE || (a >= A_ROLE0 && a <= A_ROLE0 + 12)))
        if (data === register_word(before_reset, a)) return;
      if (a == A_ID) begin
        if (data !== ID_BASE + 16 * ID_REVISION + slots)
          fail($sformatf("ID read %08h, expected %08h", data, ID_BASE + 16 * ID_REVISION + slots));
      end else if (a == A_CTRL) begin
        if (data !== {30'h0, c.monitor, c.enable})
          fail($sformatf("CTRL read %08h, expected %08h", data, {30'h0, c.monitor, c.enable}));
      end else if (a == A_CMD) begin
        if (data !== 0) fail($sformatf("CMD read %08h, expected 0", data));
      end else if (a == A_AGE) begin
        if (data !== {16'h0, c.age}) fail($sformatf("AGE read %08h, expected %08h", data, {16'h0, c.age}));
      end else if (a >= A_ROLE0 && a <= A_ROLE0 + 12) begin
        for (int j = 0; j < 16; j++) expected[2*j +: 2] = c.role[(a - A_ROLE0) * 4 + j];
        if (data !== expected) fail($sformatf("ROLE%0d read %08h, expected %08h", (a - A_ROLE0) / 4, data, expected));
      end else if (a == A_STATUS) begin
        if (data[31:15] != 0 || data[7:1] != 0) fail($sformatf("STATUS read %08h has reserved bits set", data));
        if (data[0]) begin
          if (!clear_running(setup)) fail($sformatf("STATUS read %08h shows a table clear that is not running", data));
        end else clear_done(done);
        if (check_pending) begin
          in_use = entries_in_use(maybe);
          if (data[14:8] < in_use || data[14:8] > in_use + maybe)
            fail($sformatf("STATUS read %08h shows %0d pending entries in use, expected %0d to %0d",
                           data, data[14:8], in_use, in_use + maybe));
        end
      end else if (a >= A_COUNTER && a < A_COUNTER + 16'h0400) begin
        counter_read_t r;
        r.counter = (a - A_COUNTER) / 4;
        r.setup = setup;
        r.done = done;
        r.value = data;
        r.check_at = done + LATENCY + 2;
        counter_reads.push_back(r);
      end else if (is_table(a)) begin
        expected = table_word(c, a, known);
        if (!known) begin
          c = latest().copy();
          set_table_word(c, a, data, 1);
          void'(new_version(c, done, $sformatf("table %04h read back", a)));
          versions[versions.size() - 1].finish = done;
        end else if (data !== expected)
          fail($sformatf("table word %04h read %08h, expected %08h", a, data, expected));
      end
    endfunction

    // either the old or the new value of a word whose write had a free outcome
    function void table_resolve(bit [15:0] address, bit [31:0] data, bit [31:0] old_value, bit [31:0] new_value, longint cycle);
      rag_config c;
      if (data !== old_value && data !== new_value)
        fail($sformatf("table word %04h read %08h, expected %08h or %08h", address, data, old_value, new_value));
      c = latest().copy();
      set_table_word(c, address, data, 1);
      void'(new_version(c, cycle, $sformatf("table %04h resolved", address)));
      versions[versions.size() - 1].finish = cycle;
    endfunction

    function void counter_clear(longint setup, longint done);
      counter_clear_start = setup;
      counter_clear_done = done;
      for (int i = drops.size() - 1; i >= 0; i--) if (drops[i].left < setup) drops.delete(i);
    endfunction

    // core reset
    function bit [31:0] register_word(rag_config c, bit [15:0] a);
      bit [31:0] word;
      word = 0;
      if (a == A_CTRL) word = {30'h0, c.monitor, c.enable};
      else if (a == A_AGE) word = {16'h0, c.age};
      else for (int j = 0; j < 16; j++) word[2*j +: 2] = c.role[(a - A_ROLE0) * 4 + j];
      return word;
    endfunction

    function void reset_core(longint cycle);
      rag_config c;
      before_reset = latest();
      clear_state();
      c = latest().copy();
      c.reset_registers();
      void'(new_version(c, cycle, "reset"));
      versions[versions.size() - 1].finish = cycle;
      floor = latest_version();
      counter_clear_start = cycle;
      counter_clear_done = cycle;
      accesses.delete();
    endfunction
  endclass

endpackage
