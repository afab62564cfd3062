module rag_guard #(
    parameter OPTION_SLOTS = 8
) (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          pclk,
    input  wire          presetn,

    input  wire          hdr_valid,
    input  wire [1023:0] hdr_data,
    input  wire [5:0]    hdr_port,
    input  wire [7:0]    hdr_profile,
    input  wire [15:0]   hdr_handle,
    input  wire          hdr_ipv4,
    input  wire          hdr_cont,
    input  wire [9:0]    hdr_tag,

    output wire          vd_valid,
    output wire [15:0]   vd_handle,
    output wire [1:0]    vd_verdict,
    output wire [3:0]    vd_reason,
    output wire [9:0]    vd_tag,
    output wire [10:0]   vd_resume,

    input  wire          apb_sel,
    input  wire          apb_enable,
    input  wire          apb_write,
    input  wire [15:0]   apb_addr,
    input  wire [31:0]   apb_wdata,
    output wire [31:0]   apb_rdata,
    output wire          apb_ready,
    output wire          apb_slverr,

    input  wire          scan_en,
    input  wire          test_mode,
    input  wire [16:0]   scan_in,
    output wire [16:0]   scan_out
);

    localparam N = OPTION_SLOTS;

    // chains are stitched in the layout
    assign scan_out = 17'd0;

    // resets
    wire core_rst_n;
    wire apb_core_rst_n;
    wire apb_rst_n;

    rag_reset_sync #(.SYNC_ASSERT(1)) u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    rag_reset_sync #(.SYNC_ASSERT(1)) u_apb_core_reset (
        .clk       (clk),
        .rst_in_n  (presetn),
        .test_mode (test_mode),
        .rst_out_n (apb_core_rst_n)
    );

    rag_reset_sync #(.SYNC_ASSERT(0)) u_apb_reset (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .test_mode (test_mode),
        .rst_out_n (apb_rst_n)
    );

    // apb slave and crossing
    wire        req_valid;
    wire        req_write;
    wire [15:0] req_addr;
    wire [31:0] req_wdata;
    wire        req_done;
    wire [31:0] req_rdata;
    wire        req_error;

    rag_apb u_apb (
        .pclk           (pclk),
        .apb_rst_n      (apb_rst_n),
        .clk            (clk),
        .core_rst_n     (core_rst_n),
        .apb_core_rst_n (apb_core_rst_n),
        .scan_en        (scan_en),
        .apb_sel        (apb_sel),
        .apb_enable     (apb_enable),
        .apb_write      (apb_write),
        .apb_addr       (apb_addr),
        .apb_wdata      (apb_wdata),
        .apb_rdata      (apb_rdata),
        .apb_ready      (apb_ready),
        .apb_slverr     (apb_slverr),
        .req_valid      (req_valid),
        .req_write      (req_write),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .req_done       (req_done),
        .req_rdata      (req_rdata),
        .req_error      (req_error)
    );

    // configuration and table access
    wire         cfg_enable;
    wire         cfg_monitor;
    wire [15:0]  cfg_age;
    wire [127:0] cfg_roles;
    wire [6:0]   pend_in_use;

    wire         c6_lookup;
    wire         c6_lookup_go;
    wire         c6_need_source;
    wire         c6_need_prefix;
    wire         s6_busy;
    wire         tbl_grant;
    wire         tbl_write;
    wire         tbl_clear;
    wire [3:0]   tbl_mem;
    wire [7:0]   tbl_row;
    wire         tbl_half;
    wire [31:0]  tbl_wdata;
    wire [255:0] s8_src_data;
    wire [319:0] s8_pfx_row;

    wire         cnt_rd_req;
    wire [7:0]   cnt_rd_addr;
    wire         cnt_rd_done;
    wire [31:0]  cnt_rd_data;
    wire         cnt_clear;

    rag_config #(.OPTION_SLOTS(N)) u_config (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .req_valid    (req_valid),
        .req_write    (req_write),
        .req_addr     (req_addr),
        .req_wdata    (req_wdata),
        .req_done     (req_done),
        .req_rdata    (req_rdata),
        .req_error    (req_error),
        .cfg_enable   (cfg_enable),
        .cfg_monitor  (cfg_monitor),
        .cfg_age      (cfg_age),
        .cfg_roles    (cfg_roles),
        .pend_in_use  (pend_in_use),
        .c6_lookup    (c6_lookup),
        .c6_lookup_go (c6_lookup_go),
        .s6_busy      (s6_busy),
        .tbl_grant    (tbl_grant),
        .tbl_write    (tbl_write),
        .tbl_clear    (tbl_clear),
        .tbl_mem      (tbl_mem),
        .tbl_row      (tbl_row),
        .tbl_half     (tbl_half),
        .tbl_wdata    (tbl_wdata),
        .s8_src_data  (s8_src_data),
        .s8_pfx_row   (s8_pfx_row),
        .cnt_rd_req   (cnt_rd_req),
        .cnt_rd_addr  (cnt_rd_addr),
        .cnt_rd_done  (cnt_rd_done),
        .cnt_rd_data  (cnt_rd_data),
        .cnt_clear    (cnt_clear)
    );

    // front end, S0 to S6
    wire         s0_valid;
    wire         s0_cont;
    wire [9:0]   s0_tag;
    wire         p2_tag_ok;
    wire [63:0]  p2_entry;
    wire [10:0]  p2_base;

    wire [7:0]   s5_profile;
    wire         s6_valid;
    wire [1023:0] s6_window;
    wire [15:0]  s6_handle;
    wire [5:0]   s6_port;
    wire [2:0]   s6_class;
    wire         s6_hop255;
    wire         s6_linklocal;
    wire [63:0]  s6_src_key;
    wire         s6_hits_from_entry;
    wire         s6_entry_hit_router;
    wire         s6_entry_hit_dhcp6;
    wire         s6_first_frag;
    wire [7:0]   s6_frag_set;
    wire [23:0]  s6_frag_tag;
    wire         s6_ra_bad_hdr;
    wire [5:0]   s6_opt_pos;
    wire [10:0]  s6_base;
    wire [11:0]  s6_pkt_end;
    wire         s6_opt_cont;
    wire         s6_chain_open;
    wire [11:0]  s6_resume;
    wire [7:0]   s6_hold_nh;
    wire [2:0]   s6_hold_count;
    wire         s6_chain_err;
    wire         s6_tag_bad;
    wire         s6_ra_managed;
    wire         s6_ra_other;
    wire [1:0]   s6_ra_rank;
    wire         s6_ra_lifetime;

    wire          s2_valid;
    wire [1023:0] s2_window;
    wire [15:0]   s2_handle;
    wire [5:0]    s2_port;
    wire [7:0]    s2_profile;
    wire          s2_cont;
    wire          s2_ipv4;
    wire [11:0]   s2_pkt_end;
    wire          s2_hop255;
    wire          s2_linklocal;
    wire [31:0]   s2_hash;
    wire          s2_v4_dhcp;
    wire          s2_v4_non_first;
    wire          s2_v4_first_frag;
    wire [2:0]    s2_fixed_kind;
    wire [134:0]  s2_next_ext;
    wire [134:0]  s2_next_auth;
    wire [47:0]   s2_next_kind;
    wire [15:0]   s2_auth_odd;
    wire [15:0]   s2_frag_offset;
    wire [15:0]   s2_frag_more;
    wire          s5_valid;
    wire [1023:0] s5_window;
    wire [7:0]    s5_last_length;
    wire [15:0]   s5_handle;
    wire [5:0]    s5_port;
    wire          s5_ipv4;
    wire          s5_chain_cont;
    wire          s5_opt_cont;
    wire          s5_tag_bad;
    wire [11:0]   s5_pkt_end;
    wire [10:0]   s5_base;
    wire          s5_hop255;
    wire          s5_linklocal;
    wire          s5_hit_router;
    wire          s5_hit_dhcp6;
    wire [31:0]   s5_hash;
    wire          s5_v4_dhcp;
    wire          s5_v4_non_first;
    wire          s5_v4_first_frag;
    wire          s5_walk;
    wire [15:0]   s5_position;
    wire          s5_beyond;
    wire [2:0]    s5_kind;
    wire [2:0]    s5_count;
    wire          s5_auth_error;
    wire          s5_non_first;
    wire          s5_first_frag;
    wire          s5_frag_found;
    wire [3:0]    s5_frag_position;
    wire [3:0]    s5_last_position;
    wire [1:0]    s5_last_kind;
    wire [15:0]   s5_ra_type;
    wire [15:0]   s5_dhcp6_port;

    rag_ingress u_ingress (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .hdr_valid        (hdr_valid),
        .hdr_data         (hdr_data),
        .hdr_port         (hdr_port),
        .hdr_profile      (hdr_profile),
        .hdr_handle       (hdr_handle),
        .hdr_ipv4         (hdr_ipv4),
        .hdr_cont         (hdr_cont),
        .hdr_tag          (hdr_tag),
        .s0_valid         (s0_valid),
        .s0_cont          (s0_cont),
        .s0_tag           (s0_tag),
        .s2_valid         (s2_valid),
        .s2_window        (s2_window),
        .s2_handle        (s2_handle),
        .s2_port          (s2_port),
        .s2_profile       (s2_profile),
        .s2_cont          (s2_cont),
        .s2_ipv4          (s2_ipv4),
        .s2_pkt_end       (s2_pkt_end),
        .s2_hop255        (s2_hop255),
        .s2_linklocal     (s2_linklocal),
        .s2_hash          (s2_hash),
        .s2_v4_dhcp       (s2_v4_dhcp),
        .s2_v4_non_first  (s2_v4_non_first),
        .s2_v4_first_frag (s2_v4_first_frag),
        .s2_fixed_kind    (s2_fixed_kind),
        .s2_next_ext      (s2_next_ext),
        .s2_next_auth     (s2_next_auth),
        .s2_next_kind     (s2_next_kind),
        .s2_auth_odd      (s2_auth_odd),
        .s2_frag_offset   (s2_frag_offset),
        .s2_frag_more     (s2_frag_more)
    );

    rag_walker u_walker (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .s2_valid         (s2_valid),
        .s2_window        (s2_window),
        .s2_handle        (s2_handle),
        .s2_port          (s2_port),
        .s2_profile       (s2_profile),
        .s2_cont          (s2_cont),
        .s2_ipv4          (s2_ipv4),
        .s2_pkt_end       (s2_pkt_end),
        .s2_hop255        (s2_hop255),
        .s2_linklocal     (s2_linklocal),
        .s2_hash          (s2_hash),
        .s2_v4_dhcp       (s2_v4_dhcp),
        .s2_v4_non_first  (s2_v4_non_first),
        .s2_v4_first_frag (s2_v4_first_frag),
        .s2_fixed_kind    (s2_fixed_kind),
        .s2_next_ext      (s2_next_ext),
        .s2_next_auth     (s2_next_auth),
        .s2_next_kind     (s2_next_kind),
        .s2_auth_odd      (s2_auth_odd),
        .s2_frag_offset   (s2_frag_offset),
        .s2_frag_more     (s2_frag_more),
        .p2_tag_ok        (p2_tag_ok),
        .p2_entry         (p2_entry),
        .p2_base          (p2_base),
        .s5_valid         (s5_valid),
        .s5_window        (s5_window),
        .s5_last_length   (s5_last_length),
        .s5_handle        (s5_handle),
        .s5_port          (s5_port),
        .s5_profile       (s5_profile),
        .s5_ipv4          (s5_ipv4),
        .s5_chain_cont    (s5_chain_cont),
        .s5_opt_cont      (s5_opt_cont),
        .s5_tag_bad       (s5_tag_bad),
        .s5_pkt_end       (s5_pkt_end),
        .s5_base          (s5_base),
        .s5_hop255        (s5_hop255),
        .s5_linklocal     (s5_linklocal),
        .s5_hit_router    (s5_hit_router),
        .s5_hit_dhcp6     (s5_hit_dhcp6),
        .s5_hash          (s5_hash),
        .s5_v4_dhcp       (s5_v4_dhcp),
        .s5_v4_non_first  (s5_v4_non_first),
        .s5_v4_first_frag (s5_v4_first_frag),
        .s5_walk          (s5_walk),
        .s5_position      (s5_position),
        .s5_beyond        (s5_beyond),
        .s5_kind          (s5_kind),
        .s5_count         (s5_count),
        .s5_auth_error    (s5_auth_error),
        .s5_non_first     (s5_non_first),
        .s5_first_frag    (s5_first_frag),
        .s5_frag_found    (s5_frag_found),
        .s5_frag_position (s5_frag_position),
        .s5_last_position (s5_last_position),
        .s5_last_kind     (s5_last_kind),
        .s5_ra_type       (s5_ra_type),
        .s5_dhcp6_port    (s5_dhcp6_port)
    );

    rag_classify u_classify (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .s5_valid            (s5_valid),
        .s5_window           (s5_window),
        .s5_last_length      (s5_last_length),
        .s5_handle           (s5_handle),
        .s5_port             (s5_port),
        .s5_ipv4             (s5_ipv4),
        .s5_chain_cont       (s5_chain_cont),
        .s5_opt_cont         (s5_opt_cont),
        .s5_tag_bad          (s5_tag_bad),
        .s5_pkt_end          (s5_pkt_end),
        .s5_base             (s5_base),
        .s5_hop255           (s5_hop255),
        .s5_linklocal        (s5_linklocal),
        .s5_hit_router       (s5_hit_router),
        .s5_hit_dhcp6        (s5_hit_dhcp6),
        .s5_hash             (s5_hash),
        .s5_v4_dhcp          (s5_v4_dhcp),
        .s5_v4_non_first     (s5_v4_non_first),
        .s5_v4_first_frag    (s5_v4_first_frag),
        .s5_walk             (s5_walk),
        .s5_position         (s5_position),
        .s5_beyond           (s5_beyond),
        .s5_kind             (s5_kind),
        .s5_count            (s5_count),
        .s5_auth_error       (s5_auth_error),
        .s5_non_first        (s5_non_first),
        .s5_first_frag       (s5_first_frag),
        .s5_frag_found       (s5_frag_found),
        .s5_frag_position    (s5_frag_position),
        .s5_last_position    (s5_last_position),
        .s5_last_kind        (s5_last_kind),
        .s5_ra_type          (s5_ra_type),
        .s5_dhcp6_port       (s5_dhcp6_port),
        .c6_lookup           (c6_lookup),
        .c6_need_source      (c6_need_source),
        .c6_need_prefix      (c6_need_prefix),
        .s6_valid            (s6_valid),
        .s6_window           (s6_window),
        .s6_handle           (s6_handle),
        .s6_port             (s6_port),
        .s6_class            (s6_class),
        .s6_hop255           (s6_hop255),
        .s6_linklocal        (s6_linklocal),
        .s6_src_key          (s6_src_key),
        .s6_hits_from_entry  (s6_hits_from_entry),
        .s6_entry_hit_router (s6_entry_hit_router),
        .s6_entry_hit_dhcp6  (s6_entry_hit_dhcp6),
        .s6_first_frag       (s6_first_frag),
        .s6_frag_set         (s6_frag_set),
        .s6_frag_tag         (s6_frag_tag),
        .s6_ra_bad_hdr       (s6_ra_bad_hdr),
        .s6_opt_pos          (s6_opt_pos),
        .s6_base             (s6_base),
        .s6_pkt_end          (s6_pkt_end),
        .s6_opt_cont         (s6_opt_cont),
        .s6_chain_open       (s6_chain_open),
        .s6_resume           (s6_resume),
        .s6_hold_nh          (s6_hold_nh),
        .s6_hold_count       (s6_hold_count),
        .s6_chain_err        (s6_chain_err),
        .s6_tag_bad          (s6_tag_bad),
        .s6_ra_managed       (s6_ra_managed),
        .s6_ra_other         (s6_ra_other),
        .s6_ra_rank          (s6_ra_rank),
        .s6_ra_lifetime      (s6_ra_lifetime)
    );

    // option walk and slots, S7 to S10
    wire [1023:0]  s8_window;
    wire [N-1:0]   s8_slot_valid;
    wire [4*N-1:0] s8_slot_pos;
    wire           s8_opt_malformed;
    wire           s8_overrun;
    wire [11:0]    s8_opt_resume;
    wire [N-1:0]   s10_slot_malformed;
    wire [N-1:0]   s10_slot_prefix_bad;
    wire [319:0]   s9_pfx_row;

    rag_optwalk #(.OPTION_SLOTS(N)) u_optwalk (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .s6_valid         (s6_valid),
        .s6_window        (s6_window),
        .s6_is_ra         (s6_class == 3'd1),
        .s6_opt_pos       (s6_opt_pos),
        .s6_base          (s6_base),
        .s6_pkt_end       (s6_pkt_end),
        .s8_window        (s8_window),
        .s8_slot_valid    (s8_slot_valid),
        .s8_slot_pos      (s8_slot_pos),
        .s8_opt_malformed (s8_opt_malformed),
        .s8_overrun       (s8_overrun),
        .s8_opt_resume    (s8_opt_resume)
    );

    genvar slot;
    generate
        for (slot = 0; slot < N; slot = slot + 1) begin : g_slot
            rag_optslot u_optslot (
                .clk            (clk),
                .rst_n          (core_rst_n),
                .scan_en        (scan_en),
                .s8_slot_valid  (s8_slot_valid[slot]),
                .s8_slot_pos    (s8_slot_pos[4*slot +: 4]),
                .s8_window      (s8_window),
                .s9_pfx_row     (s9_pfx_row),
                .s10_malformed  (s10_slot_malformed[slot]),
                .s10_prefix_bad (s10_slot_prefix_bad[slot])
            );
        end
    endgenerate

    // tables, S6 to S9
    wire [2:0] s9_src_hit;

    rag_srctable u_srctable (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .c6_lookup_go   (c6_lookup_go),
        .c6_need_source (c6_need_source),
        .s5_profile     (s5_profile),
        .s6_src_key     (s6_src_key),
        .tbl_grant      (tbl_grant),
        .tbl_write      (tbl_write),
        .tbl_clear      (tbl_clear),
        .tbl_mem        (tbl_mem),
        .tbl_row        (tbl_row),
        .tbl_half       (tbl_half),
        .tbl_wdata      (tbl_wdata),
        .s8_pfx_row     (s8_pfx_row),
        .s8_src_data    (s8_src_data),
        .s9_src_hit     (s9_src_hit)
    );

    rag_pfxtable u_pfxtable (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .c6_lookup_go   (c6_lookup_go),
        .c6_need_source (c6_need_source),
        .c6_need_prefix (c6_need_prefix),
        .s5_profile     (s5_profile),
        .tbl_grant      (tbl_grant),
        .tbl_write      (tbl_write),
        .tbl_clear      (tbl_clear),
        .tbl_mem        (tbl_mem),
        .tbl_row        (tbl_row),
        .tbl_half       (tbl_half),
        .tbl_wdata      (tbl_wdata),
        .s8_pfx_row     (s8_pfx_row),
        .s9_pfx_row     (s9_pfx_row)
    );

    // policy, S11
    wire         s11_valid;
    wire [15:0]  s11_handle;
    wire [5:0]   s11_port;
    wire [1:0]   s11_verdict;
    wire [3:0]   s11_reason;
    wire [1:0]   s11_class;
    wire         s11_frag_record;
    wire         s11_frag_lookup;
    wire [7:0]   s11_frag_set;
    wire [23:0]  s11_frag_tag;
    wire [63:0]  s11_hold_entry;
    wire [10:0]  s11_resume;

    rag_policy #(.OPTION_SLOTS(N)) u_policy (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .cfg_enable          (cfg_enable),
        .cfg_roles           (cfg_roles),
        .s6_valid            (s6_valid),
        .s6_handle           (s6_handle),
        .s6_port             (s6_port),
        .s6_class            (s6_class),
        .s6_hop255           (s6_hop255),
        .s6_linklocal        (s6_linklocal),
        .s6_hits_from_entry  (s6_hits_from_entry),
        .s6_entry_hit_router (s6_entry_hit_router),
        .s6_entry_hit_dhcp6  (s6_entry_hit_dhcp6),
        .s6_first_frag       (s6_first_frag),
        .s6_frag_set         (s6_frag_set),
        .s6_frag_tag         (s6_frag_tag),
        .s6_ra_bad_hdr       (s6_ra_bad_hdr),
        .s6_pkt_end          (s6_pkt_end),
        .s6_opt_cont         (s6_opt_cont),
        .s6_chain_open       (s6_chain_open),
        .s6_resume           (s6_resume),
        .s6_hold_nh          (s6_hold_nh),
        .s6_hold_count       (s6_hold_count),
        .s6_chain_err        (s6_chain_err),
        .s6_tag_bad          (s6_tag_bad),
        .s6_busy             (s6_busy),
        .s6_ra_managed       (s6_ra_managed),
        .s6_ra_other         (s6_ra_other),
        .s6_ra_rank          (s6_ra_rank),
        .s6_ra_lifetime      (s6_ra_lifetime),
        .s8_ra_policy        (s8_pfx_row[78:75]),
        .s8_opt_malformed    (s8_opt_malformed),
        .s8_overrun          (s8_overrun),
        .s8_opt_resume       (s8_opt_resume),
        .s9_src_hit          (s9_src_hit),
        .s10_slot_malformed  (s10_slot_malformed),
        .s10_slot_prefix_bad (s10_slot_prefix_bad),
        .s11_valid           (s11_valid),
        .s11_handle          (s11_handle),
        .s11_port            (s11_port),
        .s11_verdict         (s11_verdict),
        .s11_reason          (s11_reason),
        .s11_class           (s11_class),
        .s11_frag_record     (s11_frag_record),
        .s11_frag_lookup     (s11_frag_lookup),
        .s11_frag_set        (s11_frag_set),
        .s11_frag_tag        (s11_frag_tag),
        .s11_hold_entry      (s11_hold_entry),
        .s11_resume          (s11_resume)
    );

    // back end, S12 to S16
    localparam [1:0] PASS = 2'd0;
    localparam [1:0] DROP = 2'd1;
    localparam [1:0] HOLD = 2'd2;
    localparam [3:0] REASON_OK      = 4'd0;
    localparam [3:0] REASON_PENDING = 4'd12;

    wire        c14_frag_hit;
    wire        c14_frag_drop;
    wire [3:0]  c14_frag_reason;
    wire        c12_alloc_ok;
    wire [9:0]  c12_tag;

    reg         s12_valid;
    reg  [15:0] s12_handle;
    reg  [5:0]  s12_port;
    reg  [1:0]  s12_verdict;
    reg  [3:0]  s12_reason;
    reg  [1:0]  s12_class;
    reg         s12_frag_lookup;
    reg  [10:0] s12_resume;
    reg         s12_alloc_ok;
    reg  [9:0]  s12_tag;

    reg         s13_valid;
    reg  [15:0] s13_handle;
    reg  [5:0]  s13_port;
    reg  [1:0]  s13_verdict;
    reg  [3:0]  s13_reason;
    reg  [1:0]  s13_class;
    reg         s13_frag_lookup;
    reg  [10:0] s13_resume;
    reg         s13_alloc_ok;
    reg  [9:0]  s13_tag;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            s12_valid <= 1'b0;
            s13_valid <= 1'b0;
        end else begin
            s12_valid <= s11_valid;
            s13_valid <= s12_valid;
        end
    end

    always @(posedge clk) begin
        s12_handle      <= s11_handle;
        s12_port        <= s11_port;
        s12_verdict     <= s11_verdict;
        s12_reason      <= s11_reason;
        s12_class       <= s11_class;
        s12_frag_lookup <= s11_frag_lookup;
        s12_resume      <= s11_resume;
        s12_alloc_ok    <= c12_alloc_ok;
        s12_tag         <= c12_tag;

        s13_handle      <= s12_handle;
        s13_port        <= s12_port;
        s13_verdict     <= s12_verdict;
        s13_reason      <= s12_reason;
        s13_class       <= s12_class;
        s13_frag_lookup <= s12_frag_lookup;
        s13_resume      <= s12_resume;
        s13_alloc_ok    <= s12_alloc_ok;
        s13_tag         <= s12_tag;
    end

    // a hold takes its pending entry in S12, before its first fragment record
    wire s11_hold = s11_valid & (s11_verdict == HOLD);

    rag_fragtrack u_fragtrack (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .s11_valid       (s11_valid),
        .s11_frag_record (s11_frag_record),
        .s11_frag_lookup (s11_frag_lookup),
        .s11_frag_set    (s11_frag_set),
        .s11_frag_tag    (s11_frag_tag),
        .s11_drop        ((s11_verdict == DROP) | s11_hold),
        .s11_reason      (s11_hold ? REASON_PENDING : s11_reason),
        .c12_held        (c12_alloc_ok),
        .c14_hit         (c14_frag_hit),
        .c14_drop        (c14_frag_drop),
        .c14_reason      (c14_frag_reason)
    );

    rag_pending u_pending (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .s0_valid       (s0_valid),
        .s0_cont        (s0_cont),
        .s0_tag         (s0_tag),
        .p2_tag_ok      (p2_tag_ok),
        .p2_entry       (p2_entry),
        .p2_base        (p2_base),
        .s11_hold       (s11_hold),
        .s11_hold_entry (s11_hold_entry),
        .s11_resume     (s11_resume),
        .c12_alloc_ok   (c12_alloc_ok),
        .c12_tag        (c12_tag),
        .cfg_age        (cfg_age),
        .pend_in_use    (pend_in_use)
    );

    // final verdict, S14

    reg  [1:0]  c14_verdict;
    reg  [3:0]  c14_reason;
    reg  [9:0]  c14_out_tag;
    reg  [10:0] c14_out_resume;
    reg  [1:0]  c14_class;

    always @(*) begin
        c14_verdict    = s13_verdict;
        c14_reason     = s13_reason;
        c14_out_tag    = 10'd0;
        c14_out_resume = 11'd0;
        c14_class      = s13_class;

        if (s13_frag_lookup) begin
            c14_verdict = (c14_frag_hit & c14_frag_drop) ? DROP : PASS;
            c14_reason  = c14_frag_hit ? c14_frag_reason : REASON_OK;
            c14_class   = 2'd2;
        end else if (s13_verdict == HOLD) begin
            if (s13_alloc_ok) begin
                c14_out_tag    = s13_tag;
                c14_out_resume = s13_resume;
            end else begin
                c14_verdict = DROP;
                c14_reason  = REASON_PENDING;
                c14_class   = 2'd2;
            end
        end
    end

    reg         s14_valid;
    reg  [15:0] s14_handle;
    reg  [1:0]  s14_verdict;
    reg  [3:0]  s14_reason;
    reg  [9:0]  s14_tag;
    reg  [10:0] s14_resume;
    reg         s14_count;
    reg  [7:0]  s14_count_addr;

    reg         s15_valid;
    reg  [15:0] s15_handle;
    reg  [1:0]  s15_verdict;
    reg  [3:0]  s15_reason;
    reg  [9:0]  s15_tag;
    reg  [10:0] s15_resume;

    reg         out_valid;
    reg  [15:0] out_handle;
    reg  [1:0]  out_verdict;
    reg  [3:0]  out_reason;
    reg  [9:0]  out_tag;
    reg  [10:0] out_resume;

    // invalid stages carry zeros, so the verdict port is 0 between verdicts;
    // in monitor mode a drop (verdict bit 0) leaves the output register as a pass
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            s14_valid      <= 1'b0;
            s14_handle     <= 16'd0;
            s14_verdict    <= PASS;
            s14_reason     <= REASON_OK;
            s14_tag        <= 10'd0;
            s14_resume     <= 11'd0;
            s14_count      <= 1'b0;
            s14_count_addr <= 8'd0;
            s15_valid      <= 1'b0;
            s15_handle     <= 16'd0;
            s15_verdict    <= PASS;
            s15_reason     <= REASON_OK;
            s15_tag        <= 10'd0;
            s15_resume     <= 11'd0;
            out_valid      <= 1'b0;
            out_handle     <= 16'd0;
            out_verdict    <= PASS;
            out_reason     <= REASON_OK;
            out_tag        <= 10'd0;
            out_resume     <= 11'd0;
        end else begin
            s14_valid      <= s13_valid;
            s14_handle     <= s13_valid ? s13_handle : 16'd0;
            s14_verdict    <= s13_valid ? c14_verdict : PASS;
            s14_reason     <= s13_valid ? c14_reason : REASON_OK;
            s14_tag        <= s13_valid ? c14_out_tag : 10'd0;
            s14_resume     <= s13_valid ? c14_out_resume : 11'd0;
            s14_count      <= s13_valid & (c14_verdict == DROP);
            s14_count_addr <= {c14_class, s13_port};
            s15_valid      <= s14_valid;
            s15_handle     <= s14_handle;
            s15_verdict    <= s14_verdict;
            s15_reason     <= s14_reason;
            s15_tag        <= s14_tag;
            s15_resume     <= s14_resume;
            out_valid      <= s15_valid;
            out_handle     <= s15_handle;
            out_verdict    <= {s15_verdict[1], s15_verdict[0] & ~cfg_monitor};
            out_reason     <= s15_reason;
            out_tag        <= s15_tag;
            out_resume     <= s15_resume;
        end
    end

    assign vd_valid   = out_valid;
    assign vd_handle  = out_handle;
    assign vd_verdict = out_verdict;
    assign vd_reason  = out_reason;
    assign vd_tag     = out_tag;
    assign vd_resume  = out_resume;

    // drop counters, S15 onwards
    rag_counters u_counters (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .s14_count      (s14_count),
        .s14_count_addr (s14_count_addr),
        .cnt_rd_req     (cnt_rd_req),
        .cnt_rd_addr    (cnt_rd_addr),
        .cnt_rd_done    (cnt_rd_done),
        .cnt_rd_data    (cnt_rd_data),
        .cnt_clear      (cnt_clear)
    );
endmodule
