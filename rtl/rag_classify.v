module rag_classify (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire          s5_valid,
    input  wire [1023:0] s5_window,
    input  wire [7:0]    s5_last_length,
    input  wire [15:0]   s5_handle,
    input  wire [5:0]    s5_port,
    input  wire          s5_ipv4,
    input  wire          s5_chain_cont,
    input  wire          s5_opt_cont,
    input  wire          s5_tag_bad,
    input  wire [11:0]   s5_pkt_end,
    input  wire [10:0]   s5_base,
    input  wire          s5_hop255,
    input  wire          s5_linklocal,
    input  wire          s5_hit_router,
    input  wire          s5_hit_dhcp6,
    input  wire [31:0]   s5_hash,
    input  wire          s5_v4_dhcp,
    input  wire          s5_v4_non_first,
    input  wire          s5_v4_first_frag,
    input  wire          s5_walk,
    input  wire [15:0]   s5_position,
    input  wire          s5_beyond,
    input  wire [2:0]    s5_kind,
    input  wire [2:0]    s5_count,
    input  wire          s5_auth_error,
    input  wire          s5_non_first,
    input  wire          s5_first_frag,
    input  wire          s5_frag_found,
    input  wire [3:0]    s5_frag_position,
    input  wire [3:0]    s5_last_position,
    input  wire [1:0]    s5_last_kind,
    input  wire [15:0]   s5_ra_type,
    input  wire [15:0]   s5_dhcp6_port,

    output wire          c6_lookup,
    output wire          c6_need_source,
    output wire          c6_need_prefix,

    output reg           s6_valid,
    output reg  [1023:0] s6_window,
    output reg  [15:0]   s6_handle,
    output reg  [5:0]    s6_port,
    output reg  [2:0]    s6_class,
    output reg           s6_hop255,
    output reg           s6_linklocal,
    output reg  [63:0]   s6_src_key,
    output reg           s6_hits_from_entry,
    output reg           s6_entry_hit_router,
    output reg           s6_entry_hit_dhcp6,
    output reg           s6_first_frag,
    output reg  [7:0]    s6_frag_set,
    output reg  [23:0]   s6_frag_tag,
    output reg           s6_ra_bad_hdr,
    output wire [5:0]    s6_opt_pos,
    output reg  [10:0]   s6_base,
    output reg  [11:0]   s6_pkt_end,
    output reg           s6_opt_cont,
    output reg           s6_chain_open,
    output reg  [11:0]   s6_resume,
    output reg  [7:0]    s6_hold_nh,
    output reg  [2:0]    s6_hold_count,
    output reg           s6_chain_err,
    output reg           s6_tag_bad,
    output reg           s6_ra_managed,
    output reg           s6_ra_other,
    output reg  [1:0]    s6_ra_rank,
    output reg           s6_ra_lifetime
);

    localparam [2:0] KIND_ICMP = 3'd1;
    localparam [2:0] KIND_UDP  = 3'd2;

    // end of the walk
    wire c6_stopped = s5_auth_error | s5_non_first;
    wire c6_seventh = s5_walk & ~c6_stopped & s5_kind[2] & s5_count[2] & s5_count[1];
    wire c6_open = s5_walk & ~c6_stopped & ~c6_seventh & s5_beyond;
    wire c6_reached = s5_walk & ~c6_stopped & ~s5_kind[2] & ~s5_beyond;

    // upper layer
    wire c6_ra = c6_reached & (s5_kind == KIND_ICMP) & (|(s5_position & s5_ra_type));
    wire c6_dhcp6 = c6_reached & (s5_kind == KIND_UDP) & (|(s5_position & s5_dhcp6_port));
    wire c6_non_first = s5_non_first | s5_v4_non_first;
    wire c6_chain_err = s5_auth_error | c6_seventh | (c6_open & s5_chain_cont);

    assign c6_lookup = s5_valid & (c6_ra | c6_dhcp6 | s5_v4_dhcp | s5_opt_cont | (c6_open & ~s5_chain_cont));

    // tables whose read a lookup needs
    // An RA that fails the hop limit or link-local check is dropped at S7 before any table result
    // counts, and a continuation takes its source hits from the pending entry.
    wire c6_ra_dropped = c6_ra & ~(s5_hop255 & s5_linklocal);

    assign c6_need_source = ~s5_opt_cont & ~s5_chain_cont & ~c6_ra_dropped;
    assign c6_need_prefix = (c6_ra & ~c6_ra_dropped) | s5_opt_cont;

    wire [2:0] c6_class = c6_non_first ? 3'd4
                        : (c6_ra | s5_opt_cont) ? 3'd1
                        : c6_dhcp6 ? 3'd2
                        : s5_v4_dhcp ? 3'd3
                        : 3'd0;

    // window fields at the positions the walk left
    wire [3:0] c6_position_number;

    assign c6_position_number[0] = |(s5_position & 16'haaaa);
    assign c6_position_number[1] = |(s5_position & 16'hcccc);
    assign c6_position_number[2] = |(s5_position & 16'hf0f0);
    assign c6_position_number[3] = |(s5_position & 16'hff00);

    wire [7:0]  next_header_at [0:15];
    wire [31:0] ident_at [0:15];
    wire [15:0] code_column [0:7];

    genvar k;
    genvar b;
    generate
        for (k = 0; k < 16; k = k + 1) begin : g_field
            assign next_header_at[k] = s5_window[1023-64*k -: 8];
            assign ident_at[k]       = s5_window[991-64*k -: 32];
        end

        for (b = 0; b < 8; b = b + 1) begin : g_code
            for (k = 0; k < 16; k = k + 1) begin : g_row
                assign code_column[b][k] = s5_window[1008-64*k+b];
            end
        end
    endgenerate

    wire [7:0] c6_code;

    generate
        for (b = 0; b < 8; b = b + 1) begin : g_code_select
            assign c6_code[b] = |(s5_position & code_column[b]);
        end
    endgenerate

    // ra flags byte (icmpv6 byte 5) and router lifetime (bytes 6 and 7)
    wire [15:0] managed_column;
    wire [15:0] other_column;
    wire [15:0] preference_high_column;
    wire [15:0] preference_low_column;
    wire [15:0] lifetime_column;

    generate
        for (k = 0; k < 16; k = k + 1) begin : g_flags
            assign managed_column[k]         = s5_window[983-64*k];
            assign other_column[k]           = s5_window[982-64*k];
            assign preference_high_column[k] = s5_window[980-64*k];
            assign preference_low_column[k]  = s5_window[979-64*k];
            assign lifetime_column[k]        = |s5_window[975-64*k -: 16];
        end
    endgenerate

    wire       c6_ra_managed  = |(s5_position & managed_column);
    wire       c6_ra_other    = |(s5_position & other_column);
    wire [1:0] c6_preference  = {|(s5_position & preference_high_column), |(s5_position & preference_low_column)};
    wire       c6_ra_lifetime = |(s5_position & lifetime_column);

    // rank: low (11) 1, medium (00) and reserved (10) 2, high (01) 3
    wire [1:0] c6_ra_rank = {~&c6_preference, c6_preference[0]};

    wire [31:0] c6_ident = ident_at[s5_frag_position];

    // fragment key, ipv6 identification rotated left by 8
    wire [31:0] c6_ident_term = s5_frag_found ? {c6_ident[23:0], c6_ident[31:24]} : 32'd0;
    wire [31:0] c6_hash = s5_hash ^ c6_ident_term;

    // ra header fits: E at least the icmpv6 offset plus 16
    wire [11:0] c6_ra_limit = {1'b0, s5_base} + {5'd0, c6_position_number, 3'd0} + 12'd16;
    wire        c6_ra_bad = c6_ra & ((c6_code != 8'd0) | (s5_pkt_end < c6_ra_limit));

    // resume at the header behind the last one walked
    wire [4:0]  c6_last_after = {1'b0, s5_last_position} + 5'd1;
    wire [11:0] c6_resume_base = {1'b0, s5_base} + {4'd0, c6_last_after, 3'd0};
    wire [7:0]  c6_last_skip = (s5_last_kind == 2'd0) ? s5_last_length
                             : (s5_last_kind == 2'd1) ? {1'b0, s5_last_length[7:1]}
                             : 8'd0;
    wire [12:0] c6_resume_sum = {1'b0, c6_resume_base} + {2'b00, c6_last_skip, 3'd0};
    wire [11:0] c6_resume = c6_resume_sum[12] ? 12'hfff : c6_resume_sum[11:0];

    wire [4:0]  c6_opt_position = s5_opt_cont ? 5'd0 : {1'b0, c6_position_number} + 5'd2;

    wire [63:0] c6_src_key = s5_ipv4 ? {32'd0, s5_window[927:896]} : s5_window[895:832];

    reg  [4:0] s6_opt_position;
    wire       s6_gclk;

    assign s6_opt_pos = {1'b0, s6_opt_position};

    rag_clock_gate u_s6_gate (
        .clk     (clk),
        .enable  (s5_valid),
        .scan_en (scan_en),
        .gclk    (s6_gclk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s6_valid <= 1'b0;
        end else begin
            s6_valid <= s5_valid;
        end
    end

    always @(posedge s6_gclk) begin
        s6_window           <= s5_window;
        s6_handle           <= s5_handle;
        s6_port             <= s5_port;
        s6_class            <= c6_class;
        s6_hop255           <= s5_hop255;
        s6_linklocal        <= s5_linklocal;
        s6_src_key          <= c6_src_key;
        s6_hits_from_entry  <= s5_chain_cont;
        s6_entry_hit_router <= s5_hit_router;
        s6_entry_hit_dhcp6  <= s5_hit_dhcp6;
        s6_first_frag       <= s5_first_frag | s5_v4_first_frag;
        s6_frag_set         <= c6_hash[7:0];
        s6_frag_tag         <= c6_hash[31:8];
        s6_ra_bad_hdr       <= c6_ra_bad;
        s6_opt_position     <= c6_opt_position;
        s6_base             <= s5_base;
        s6_pkt_end          <= s5_pkt_end;
        s6_opt_cont         <= s5_opt_cont;
        s6_chain_open       <= c6_open;
        s6_resume           <= c6_resume;
        s6_hold_nh          <= next_header_at[s5_last_position];
        s6_hold_count       <= s5_count;
        s6_chain_err        <= c6_chain_err;
        s6_tag_bad          <= s5_tag_bad;
        s6_ra_managed       <= c6_ra_managed;
        s6_ra_other         <= c6_ra_other;
        s6_ra_rank          <= c6_ra_rank;
        s6_ra_lifetime      <= c6_ra_lifetime;
    end

endmodule
