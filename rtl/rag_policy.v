module rag_policy #(
    parameter OPTION_SLOTS = 8
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    scan_en,
    input  wire                    cfg_enable,
    input  wire [127:0]            cfg_roles,
    input  wire                    s6_valid,
    input  wire [15:0]             s6_handle,
    input  wire [5:0]              s6_port,
    input  wire [2:0]              s6_class,
    input  wire                    s6_hop255,
    input  wire                    s6_linklocal,
    input  wire                    s6_hits_from_entry,
    input  wire                    s6_entry_hit_router,
    input  wire                    s6_entry_hit_dhcp6,
    input  wire                    s6_first_frag,
    input  wire [7:0]              s6_frag_set,
    input  wire [23:0]             s6_frag_tag,
    input  wire                    s6_ra_bad_hdr,
    input  wire [11:0]             s6_pkt_end,
    input  wire                    s6_opt_cont,
    input  wire                    s6_chain_open,
    input  wire [11:0]             s6_resume,
    input  wire [7:0]              s6_hold_nh,
    input  wire [2:0]              s6_hold_count,
    input  wire                    s6_chain_err,
    input  wire                    s6_tag_bad,
    input  wire                    s6_busy,
    input  wire                    s6_ra_managed,
    input  wire                    s6_ra_other,
    input  wire [1:0]              s6_ra_rank,
    input  wire                    s6_ra_lifetime,
    input  wire [3:0]              s8_ra_policy,
    input  wire                    s8_opt_malformed,
    input  wire                    s8_overrun,
    input  wire [11:0]             s8_opt_resume,
    input  wire [2:0]              s9_src_hit,
    input  wire [OPTION_SLOTS-1:0] s10_slot_malformed,
    input  wire [OPTION_SLOTS-1:0] s10_slot_prefix_bad,
    output reg                     s11_valid,
    output reg  [15:0]             s11_handle,
    output reg  [5:0]              s11_port,
    output reg  [1:0]              s11_verdict,
    output reg  [3:0]              s11_reason,
    output reg  [1:0]              s11_class,
    output reg                     s11_frag_record,
    output reg                     s11_frag_lookup,
    output reg  [7:0]              s11_frag_set,
    output reg  [23:0]             s11_frag_tag,
    output wire [63:0]             s11_hold_entry,
    output reg  [10:0]             s11_resume
);

    localparam [1:0] PASS = 2'd0;
    localparam [1:0] DROP = 2'd1;
    localparam [1:0] HOLD = 2'd2;

    localparam [3:0] REASON_OK           = 4'd0;
    localparam [3:0] REASON_HOLD_CHAIN   = 4'd1;
    localparam [3:0] REASON_HOLD_OPTIONS = 4'd2;
    localparam [3:0] REASON_DISABLED     = 4'd3;
    localparam [3:0] REASON_ROLE         = 4'd4;
    localparam [3:0] REASON_HOPLIMIT     = 4'd5;
    localparam [3:0] REASON_SOURCE       = 4'd6;
    localparam [3:0] REASON_MALFORMED    = 4'd7;
    localparam [3:0] REASON_PREFIX       = 4'd8;
    localparam [3:0] REASON_FRAGMENT     = 4'd9;
    localparam [3:0] REASON_CHAIN        = 4'd10;
    localparam [3:0] REASON_TAG          = 4'd11;
    localparam [3:0] REASON_PENDING      = 4'd12;
    localparam [3:0] REASON_BUSY         = 4'd13;
    localparam [3:0] REASON_RAFLAGS      = 4'd14;

    // counter classes
    localparam [1:0] COUNT_RA      = 2'd0;
    localparam [1:0] COUNT_DHCP    = 2'd1;
    localparam [1:0] COUNT_PENDING = 2'd2;
    localparam [1:0] COUNT_CONTROL = 2'd3;

    // S7: checks on the S6 fields and the configuration
    wire c7_ra       = (s6_class == 3'd1);
    wire c7_dhcp6    = (s6_class == 3'd2);
    wire c7_dhcp4    = (s6_class == 3'd3);
    wire c7_fragment = (s6_class == 3'd4);
    wire c7_guarded  = c7_ra | c7_dhcp6 | c7_dhcp4;
    wire c7_first    = ~s6_opt_cont;

    wire c7_router   = cfg_roles[{s6_port, 1'b0}];
    wire c7_server   = cfg_roles[{s6_port, 1'b1}];
    wire c7_role     = c7_ra ? c7_router : c7_server;
    wire c7_entry_hit = c7_ra ? s6_entry_hit_router : s6_entry_hit_dhcp6;

    reg       c7_drop;
    reg [3:0] c7_reason;
    reg [1:0] c7_class;

    always @(*) begin
        c7_drop   = 1'b1;
        c7_reason = REASON_OK;
        c7_class  = c7_ra ? COUNT_RA : COUNT_DHCP;
        if (s6_busy) begin
            c7_reason = REASON_BUSY;
            c7_class  = COUNT_CONTROL;
        end else if (s6_tag_bad) begin
            c7_reason = REASON_TAG;
            c7_class  = COUNT_PENDING;
        end else if (s6_chain_err) begin
            c7_reason = REASON_CHAIN;
            c7_class  = COUNT_PENDING;
        end else if (c7_guarded & ~cfg_enable) begin
            c7_reason = REASON_DISABLED;
            c7_class  = COUNT_CONTROL;
        end else if (c7_guarded & c7_first & ~c7_role) begin
            c7_reason = REASON_ROLE;
        end else if (c7_ra & c7_first & ~s6_hop255) begin
            c7_reason = REASON_HOPLIMIT;
        end else if (c7_ra & c7_first & ~s6_linklocal) begin
            c7_reason = REASON_SOURCE;
        end else if (c7_guarded & c7_first & s6_hits_from_entry & ~c7_entry_hit) begin
            c7_reason = REASON_SOURCE;
        end else begin
            c7_drop = 1'b0;
        end
    end

    // ra flags, judged only in a window that holds the ra header
    wire c7_ra_header = c7_ra & c7_first;

    reg       s7_ra_managed;
    reg       s7_ra_other;
    reg [1:0] s7_ra_rank;
    reg       s7_ra_lifetime;
    reg       s8_ra_managed;
    reg       s8_ra_other;
    reg [1:0] s8_ra_rank;
    reg       s8_ra_lifetime;
    reg       s9_raflags;
    reg       s10_raflags;

    // s8_ra_policy is row bits 78:75: O forbidden, M forbidden, maximum preference
    wire [1:0] c9_ra_maximum = s8_ra_policy[1:0];
    wire       c9_ra_rank_over = s8_ra_lifetime & (c9_ra_maximum != 2'd0) & (s8_ra_rank > c9_ra_maximum);
    wire       c9_raflags = (s8_ra_managed & s8_ra_policy[2]) | (s8_ra_other & s8_ra_policy[3]) | c9_ra_rank_over;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s7_ra_managed  <= 1'b0;
            s7_ra_other    <= 1'b0;
            s7_ra_rank     <= 2'd0;
            s7_ra_lifetime <= 1'b0;
            s8_ra_managed  <= 1'b0;
            s8_ra_other    <= 1'b0;
            s8_ra_rank     <= 2'd0;
            s8_ra_lifetime <= 1'b0;
            s9_raflags     <= 1'b0;
            s10_raflags    <= 1'b0;
        end else begin
            s7_ra_managed  <= c7_ra_header & s6_ra_managed;
            s7_ra_other    <= c7_ra_header & s6_ra_other;
            s7_ra_rank     <= s6_ra_rank;
            s7_ra_lifetime <= c7_ra_header & s6_ra_lifetime;
            s8_ra_managed  <= s7_ra_managed;
            s8_ra_other    <= s7_ra_other;
            s8_ra_rank     <= s7_ra_rank;
            s8_ra_lifetime <= s7_ra_lifetime;
            s9_raflags     <= c9_raflags;
            s10_raflags    <= s9_raflags;
        end
    end

    // the lookup hit that SOURCE still needs, one bit per kind
    wire [2:0] c7_want_hit = {3{c7_first & ~s6_hits_from_entry}} & {c7_dhcp4, c7_dhcp6, c7_ra};

    reg        s7_valid;
    reg        s7_drop;
    reg [3:0]  s7_reason;
    reg [1:0]  s7_class;
    reg [2:0]  s7_want_hit;
    reg        s7_fragment;
    reg        s7_malformed;
    reg        s7_options;
    reg        s7_chain_hold;
    reg        s7_pending;
    reg        s7_frag_lookup;
    reg        s7_record;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s7_valid       <= 1'b0;
            s7_drop        <= 1'b0;
            s7_reason      <= REASON_OK;
            s7_class       <= COUNT_RA;
            s7_want_hit    <= 3'd0;
            s7_fragment    <= 1'b0;
            s7_malformed   <= 1'b0;
            s7_options     <= 1'b0;
            s7_chain_hold  <= 1'b0;
            s7_pending     <= 1'b0;
            s7_frag_lookup <= 1'b0;
            s7_record      <= 1'b0;
        end else begin
            s7_valid       <= s6_valid;
            s7_drop        <= c7_drop;
            s7_reason      <= c7_reason;
            s7_class       <= c7_class;
            s7_want_hit    <= c7_want_hit;
            s7_fragment    <= c7_ra & c7_first & s6_first_frag;
            s7_malformed   <= c7_ra & c7_first & s6_ra_bad_hdr;
            s7_options     <= c7_ra;
            s7_chain_hold  <= s6_chain_open;
            s7_pending     <= s6_resume[11];
            s7_frag_lookup <= c7_fragment & ~c7_drop;
            s7_record      <= s6_first_frag & ~s6_tag_bad;
        end
    end

    // packet fields to S11
    reg [15:0] s7_handle;
    reg [5:0]  s7_port;
    reg [10:0] s7_resume;
    reg [11:0] s7_pkt_end;
    reg [7:0]  s7_hold_nh;
    reg [2:0]  s7_hold_count;
    reg        s7_hop255;
    reg        s7_linklocal;
    reg        s7_first_frag;
    reg [7:0]  s7_frag_set;
    reg [23:0] s7_frag_tag;

    wire gclk7;

    rag_clock_gate u_gate_s7 (
        .clk     (clk),
        .enable  (s6_valid),
        .scan_en (scan_en),
        .gclk    (gclk7)
    );

    always @(posedge gclk7) begin
        s7_handle     <= s6_handle;
        s7_port       <= s6_port;
        s7_resume     <= s6_resume[10:0];
        s7_pkt_end    <= s6_pkt_end;
        s7_hold_nh    <= s6_hold_nh;
        s7_hold_count <= s6_hold_count;
        s7_hop255     <= s6_hop255;
        s7_linklocal  <= s6_linklocal;
        s7_first_frag <= s6_first_frag;
        s7_frag_set   <= s6_frag_set;
        s7_frag_tag   <= s6_frag_tag;
    end

    // S8: carry
    reg        s8_valid;
    reg        s8_drop;
    reg [3:0]  s8_reason;
    reg [1:0]  s8_class;
    reg [2:0]  s8_want_hit;
    reg        s8_fragment;
    reg        s8_malformed;
    reg        s8_options;
    reg        s8_chain_hold;
    reg        s8_pending;
    reg        s8_frag_lookup;
    reg        s8_record;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s8_valid       <= 1'b0;
            s8_drop        <= 1'b0;
            s8_reason      <= REASON_OK;
            s8_class       <= COUNT_RA;
            s8_want_hit    <= 3'd0;
            s8_fragment    <= 1'b0;
            s8_malformed   <= 1'b0;
            s8_options     <= 1'b0;
            s8_chain_hold  <= 1'b0;
            s8_pending     <= 1'b0;
            s8_frag_lookup <= 1'b0;
            s8_record      <= 1'b0;
        end else begin
            s8_valid       <= s7_valid;
            s8_drop        <= s7_drop;
            s8_reason      <= s7_reason;
            s8_class       <= s7_class;
            s8_want_hit    <= s7_want_hit;
            s8_fragment    <= s7_fragment;
            s8_malformed   <= s7_malformed;
            s8_options     <= s7_options;
            s8_chain_hold  <= s7_chain_hold;
            s8_pending     <= s7_pending;
            s8_frag_lookup <= s7_frag_lookup;
            s8_record      <= s7_record;
        end
    end

    reg [15:0] s8_handle;
    reg [5:0]  s8_port;
    reg [10:0] s8_resume;
    reg [11:0] s8_pkt_end;
    reg [7:0]  s8_hold_nh;
    reg [2:0]  s8_hold_count;
    reg        s8_hop255;
    reg        s8_linklocal;
    reg        s8_first_frag;
    reg [7:0]  s8_frag_set;
    reg [23:0] s8_frag_tag;

    wire gclk8;

    rag_clock_gate u_gate_s8 (
        .clk     (clk),
        .enable  (s7_valid),
        .scan_en (scan_en),
        .gclk    (gclk8)
    );

    always @(posedge gclk8) begin
        s8_handle     <= s7_handle;
        s8_port       <= s7_port;
        s8_resume     <= s7_resume;
        s8_pkt_end    <= s7_pkt_end;
        s8_hold_nh    <= s7_hold_nh;
        s8_hold_count <= s7_hold_count;
        s8_hop255     <= s7_hop255;
        s8_linklocal  <= s7_linklocal;
        s8_first_frag <= s7_first_frag;
        s8_frag_set   <= s7_frag_set;
        s8_frag_tag   <= s7_frag_tag;
    end

    // S9: option walk results, and the resume of an option hold
    reg        s9_valid;
    reg        s9_drop;
    reg [3:0]  s9_reason;
    reg [1:0]  s9_class;
    reg [2:0]  s9_want_hit;
    reg        s9_fragment;
    reg        s9_malformed;
    reg        s9_options;
    reg        s9_overrun;
    reg        s9_chain_hold;
    reg        s9_pending;
    reg        s9_frag_lookup;
    reg        s9_record;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s9_valid       <= 1'b0;
            s9_drop        <= 1'b0;
            s9_reason      <= REASON_OK;
            s9_class       <= COUNT_RA;
            s9_want_hit    <= 3'd0;
            s9_fragment    <= 1'b0;
            s9_malformed   <= 1'b0;
            s9_options     <= 1'b0;
            s9_overrun     <= 1'b0;
            s9_chain_hold  <= 1'b0;
            s9_pending     <= 1'b0;
            s9_frag_lookup <= 1'b0;
            s9_record      <= 1'b0;
        end else begin
            s9_valid       <= s8_valid;
            s9_drop        <= s8_drop;
            s9_reason      <= s8_reason;
            s9_class       <= s8_class;
            s9_want_hit    <= s8_want_hit;
            s9_fragment    <= s8_fragment;
            s9_malformed   <= s8_malformed | (s8_options & s8_opt_malformed);
            s9_options     <= s8_options;
            s9_overrun     <= s8_options & s8_overrun;
            s9_chain_hold  <= s8_chain_hold;
            s9_pending     <= s8_options ? s8_opt_resume[11] : s8_pending;
            s9_frag_lookup <= s8_frag_lookup;
            s9_record      <= s8_record;
        end
    end

    reg [15:0] s9_handle;
    reg [5:0]  s9_port;
    reg [10:0] s9_resume;
    reg [11:0] s9_pkt_end;
    reg [7:0]  s9_hold_nh;
    reg [2:0]  s9_hold_count;
    reg        s9_hop255;
    reg        s9_linklocal;
    reg        s9_first_frag;
    reg [7:0]  s9_frag_set;
    reg [23:0] s9_frag_tag;

    wire gclk9;

    rag_clock_gate u_gate_s9 (
        .clk     (clk),
        .enable  (s8_valid),
        .scan_en (scan_en),
        .gclk    (gclk9)
    );

    always @(posedge gclk9) begin
        s9_handle     <= s8_handle;
        s9_port       <= s8_port;
        s9_resume     <= s8_options ? s8_opt_resume[10:0] : s8_resume;
        s9_pkt_end    <= s8_pkt_end;
        s9_hold_nh    <= s8_hold_nh;
        s9_hold_count <= s8_hold_count;
        s9_hop255     <= s8_hop255;
        s9_linklocal  <= s8_linklocal;
        s9_first_frag <= s8_first_frag;
        s9_frag_set   <= s8_frag_set;
        s9_frag_tag   <= s8_frag_tag;
    end

    // S10: source, fragment and header checks, in that order
    wire c10_source_bad = (|s9_want_hit) & ~|(s9_want_hit & s9_src_hit);

    reg       c10_drop;
    reg [3:0] c10_reason;

    always @(*) begin
        c10_drop   = 1'b1;
        c10_reason = s9_reason;
        if (s9_drop) begin
            c10_reason = s9_reason;
        end else if (c10_source_bad) begin
            c10_reason = REASON_SOURCE;
        end else if (s9_fragment) begin
            c10_reason = REASON_FRAGMENT;
        end else if (s9_malformed) begin
            c10_reason = REASON_MALFORMED;
        end else begin
            c10_drop = 1'b0;
        end
    end

    reg        s10_valid;
    reg        s10_drop;
    reg [3:0]  s10_reason;
    reg [1:0]  s10_class;
    reg        s10_options;
    reg        s10_overrun;
    reg        s10_chain_hold;
    reg        s10_pending;
    reg        s10_frag_lookup;
    reg        s10_record;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s10_valid       <= 1'b0;
            s10_drop        <= 1'b0;
            s10_reason      <= REASON_OK;
            s10_class       <= COUNT_RA;
            s10_options     <= 1'b0;
            s10_overrun     <= 1'b0;
            s10_chain_hold  <= 1'b0;
            s10_pending     <= 1'b0;
            s10_frag_lookup <= 1'b0;
            s10_record      <= 1'b0;
        end else begin
            s10_valid       <= s9_valid;
            s10_drop        <= c10_drop;
            s10_reason      <= c10_reason;
            s10_class       <= s9_class;
            s10_options     <= s9_options;
            s10_overrun     <= s9_overrun;
            s10_chain_hold  <= s9_chain_hold;
            s10_pending     <= s9_pending;
            s10_frag_lookup <= s9_frag_lookup;
            s10_record      <= s9_record;
        end
    end

    reg [15:0] s10_handle;
    reg [5:0]  s10_port;
    reg [10:0] s10_resume;
    reg [11:0] s10_pkt_end;
    reg [7:0]  s10_hold_nh;
    reg [2:0]  s10_hold_count;
    reg        s10_hop255;
    reg        s10_linklocal;
    reg        s10_hit_router;
    reg        s10_hit_dhcp6;
    reg        s10_first_frag;
    reg [7:0]  s10_frag_set;
    reg [23:0] s10_frag_tag;

    wire gclk10;

    rag_clock_gate u_gate_s10 (
        .clk     (clk),
        .enable  (s9_valid),
        .scan_en (scan_en),
        .gclk    (gclk10)
    );

    always @(posedge gclk10) begin
        s10_handle     <= s9_handle;
        s10_port       <= s9_port;
        s10_resume     <= s9_resume;
        s10_pkt_end    <= s9_pkt_end;
        s10_hold_nh    <= s9_hold_nh;
        s10_hold_count <= s9_hold_count;
        s10_hop255     <= s9_hop255;
        s10_linklocal  <= s9_linklocal;
        s10_hit_router <= s9_src_hit[0];
        s10_hit_dhcp6  <= s9_src_hit[1];
        s10_first_frag <= s9_first_frag;
        s10_frag_set   <= s9_frag_set;
        s10_frag_tag   <= s9_frag_tag;
    end

    // S11: slot checks, then holds
    wire c11_malformed  = |s10_slot_malformed;
    wire c11_prefix_bad = |s10_slot_prefix_bad;

    reg [1:0] c11_verdict;
    reg [3:0] c11_reason;
    reg [1:0] c11_class;

    always @(*) begin
        c11_verdict = DROP;
        c11_reason  = s10_reason;
        c11_class   = s10_class;
        if (s10_drop) begin
            c11_reason = s10_reason;
        end else if (s10_options & c11_malformed) begin
            c11_reason = REASON_MALFORMED;
        end else if (s10_raflags) begin
            c11_reason = REASON_RAFLAGS;
            c11_class  = COUNT_RA;
        end else if (s10_options & c11_prefix_bad) begin
            c11_reason = REASON_PREFIX;
        end else if ((s10_overrun | s10_chain_hold) & s10_pending) begin
            c11_reason = REASON_PENDING;
            c11_class  = COUNT_PENDING;
        end else if (s10_overrun) begin
            c11_verdict = HOLD;
            c11_reason  = REASON_HOLD_OPTIONS;
        end else if (s10_chain_hold) begin
            c11_verdict = HOLD;
            c11_reason  = REASON_HOLD_CHAIN;
        end else begin
            c11_verdict = PASS;
            c11_reason  = REASON_OK;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s11_valid       <= 1'b0;
            s11_verdict     <= PASS;
            s11_reason      <= REASON_OK;
            s11_class       <= COUNT_RA;
            s11_frag_record <= 1'b0;
            s11_frag_lookup <= 1'b0;
        end else begin
            s11_valid       <= s10_valid;
            s11_verdict     <= c11_verdict;
            s11_reason      <= c11_reason;
            s11_class       <= c11_class;
            s11_frag_record <= s10_valid & s10_record;
            s11_frag_lookup <= s10_valid & s10_frag_lookup;
        end
    end

    reg        s11_option_layout;
    reg [11:0] s11_pkt_end;
    reg [10:0] s11_chain_upper;
    reg [4:0]  s11_chain_lower;

    wire gclk11;

    rag_clock_gate u_gate_s11 (
        .clk     (clk),
        .enable  (s10_valid),
        .scan_en (scan_en),
        .gclk    (gclk11)
    );

    // an option hold keeps only E, and the fragment key of an RA is needed
    // only when it is a first fragment, which is never held
    wire c11_chain_layout = ~s10_options;
    wire c11_keep_key     = ~s10_options | s10_record;

    always @(posedge gclk11) begin
        s11_handle        <= s10_handle;
        s11_port          <= s10_port;
        s11_resume        <= s10_resume;
        s11_option_layout <= s10_options;
        s11_pkt_end       <= s10_pkt_end;
        s11_chain_upper   <= {11{c11_chain_layout}} & {s10_hold_nh, s10_hold_count};
        s11_chain_lower   <= {5{c11_chain_layout}} & {s10_hop255, s10_linklocal, s10_hit_router, s10_hit_dhcp6, s10_first_frag};
        s11_frag_set      <= {8{c11_keep_key}} & s10_frag_set;
        s11_frag_tag      <= {24{c11_keep_key}} & s10_frag_tag;
    end

    assign s11_hold_entry = {s11_option_layout, s11_chain_upper, s11_pkt_end, s11_chain_lower, s11_frag_set, s11_frag_tag, 3'b000};

endmodule
