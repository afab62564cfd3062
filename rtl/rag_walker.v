module rag_walker (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire          s2_valid,
    input  wire [1023:0] s2_window,
    input  wire [15:0]   s2_handle,
    input  wire [5:0]    s2_port,
    input  wire [7:0]    s2_profile,
    input  wire          s2_cont,
    input  wire          s2_ipv4,
    input  wire [11:0]   s2_pkt_end,
    input  wire          s2_hop255,
    input  wire          s2_linklocal,
    input  wire [31:0]   s2_hash,
    input  wire          s2_v4_dhcp,
    input  wire          s2_v4_non_first,
    input  wire          s2_v4_first_frag,
    input  wire [2:0]    s2_fixed_kind,
    input  wire [134:0]  s2_next_ext,
    input  wire [134:0]  s2_next_auth,
    input  wire [47:0]   s2_next_kind,
    input  wire [15:0]   s2_auth_odd,
    input  wire [15:0]   s2_frag_offset,
    input  wire [15:0]   s2_frag_more,

    input  wire          p2_tag_ok,
    input  wire [63:0]   p2_entry,
    input  wire [10:0]   p2_base,

    output reg           s5_valid,
    output wire [1023:0] s5_window,
    output wire [7:0]    s5_last_length,
    output reg  [15:0]   s5_handle,
    output reg  [5:0]    s5_port,
    output reg  [7:0]    s5_profile,
    output reg           s5_ipv4,
    output reg           s5_chain_cont,
    output reg           s5_opt_cont,
    output reg           s5_tag_bad,
    output reg  [11:0]   s5_pkt_end,
    output reg  [10:0]   s5_base,
    output reg           s5_hop255,
    output reg           s5_linklocal,
    output reg           s5_hit_router,
    output reg           s5_hit_dhcp6,
    output reg  [31:0]   s5_hash,
    output reg           s5_v4_dhcp,
    output reg           s5_v4_non_first,
    output reg           s5_v4_first_frag,
    output reg           s5_walk,
    output reg  [15:0]   s5_position,
    output reg           s5_beyond,
    output reg  [2:0]    s5_kind,
    output reg  [2:0]    s5_count,
    output reg           s5_auth_error,
    output reg           s5_non_first,
    output reg           s5_first_frag,
    output reg           s5_frag_found,
    output reg  [3:0]    s5_frag_position,
    output reg  [3:0]    s5_last_position,
    output reg  [1:0]    s5_last_kind,
    output reg  [15:0]   s5_ra_type,
    output reg  [15:0]   s5_dhcp6_port
);

    localparam [2:0] KIND_OTHER = 3'd0;
    localparam [2:0] KIND_ICMP  = 3'd1;
    localparam [2:0] KIND_UDP   = 3'd2;
    localparam [2:0] KIND_EXT   = 3'd4;
    localparam [2:0] KIND_AUTH  = 3'd5;
    localparam [2:0] KIND_FRAG  = 3'd6;

    function [2:0] header_kind;
        input [7:0] value;
        begin
            case (value)
                8'd0, 8'd43, 8'd60, 8'd135, 8'd139, 8'd140, 8'd253, 8'd254: header_kind = KIND_EXT;
                8'd51:   header_kind = KIND_AUTH;
                8'd44:   header_kind = KIND_FRAG;
                8'd58:   header_kind = KIND_ICMP;
                8'd17:   header_kind = KIND_UDP;
                default: header_kind = KIND_OTHER;
            endcase
        end
    endfunction

    // continuation merge, S3
    wire c3_chain_cont = s2_cont & p2_tag_ok & ~p2_entry[63];
    wire c3_opt_cont = s2_cont & p2_tag_ok & p2_entry[63];
    wire c3_first_walk = ~s2_cont & ~s2_ipv4;
    wire c3_walk = c3_first_walk | c3_chain_cont;

    // position records, one copy per stage
    reg  [134:0] s3_next_ext;
    reg  [134:0] s3_next_auth;
    reg  [47:0]  s3_next_kind;
    reg  [15:0]  s3_auth_odd;
    reg  [15:0]  s3_frag_offset;
    reg  [15:0]  s3_frag_more;
    reg  [134:0] s4_next_ext;
    reg  [134:0] s4_next_auth;
    reg  [47:0]  s4_next_kind;
    reg  [15:0]  s4_auth_odd;
    reg  [15:0]  s4_frag_offset;
    reg  [15:0]  s4_frag_more;

    // walk state
    reg  [15:0] s3_position;
    reg         s3_beyond;
    reg  [2:0]  s3_kind;
    reg  [2:0]  s3_count;
    reg         s3_auth_error;
    reg         s3_non_first;
    reg         s3_first_frag;
    reg         s3_frag_found;
    reg  [3:0]  s3_frag_position;
    reg  [3:0]  s3_last_position;
    reg  [1:0]  s3_last_kind;
    reg         s3_walk;
    reg  [15:0] s4_position;
    reg         s4_beyond;
    reg  [2:0]  s4_kind;
    reg  [2:0]  s4_count;
    reg         s4_auth_error;
    reg         s4_non_first;
    reg         s4_first_frag;
    reg         s4_frag_found;
    reg  [3:0]  s4_frag_position;
    reg  [3:0]  s4_last_position;
    reg  [1:0]  s4_last_kind;
    reg         s4_walk;

    // walk steps: 0 and 1 in S3, 2 and 3 in S4, 4 and 5 in S5
    // A chain continuation takes step 6 alone in S3, because its entry arrives
    // from the pending buffer at the start of the stage. Its hold has walked at
    // least one header, so five steps are enough.
    genvar j;
    genvar q;
    genvar p;
    generate
        for (j = 0; j < 7; j = j + 1) begin : g_step
            wire [15:0]  in_position;
            wire         in_beyond;
            wire [2:0]   in_kind;
            wire [2:0]   in_count;
            wire         in_auth_error;
            wire         in_non_first;
            wire         in_first_frag;
            wire         in_frag_found;
            wire [3:0]   in_frag_position;
            wire [3:0]   in_last_position;
            wire [1:0]   in_last_kind;
            wire [15:0]  out_position;
            wire         out_beyond;
            wire [2:0]   out_kind;
            wire [2:0]   out_count;
            wire         out_auth_error;
            wire         out_non_first;
            wire         out_first_frag;
            wire         out_frag_found;
            wire [3:0]   out_frag_position;
            wire [3:0]   out_last_position;
            wire [1:0]   out_last_kind;
            wire [134:0] bank_next_ext;
            wire [134:0] bank_next_auth;
            wire [47:0]  bank_next_kind;
            wire [15:0]  bank_auth_odd;
            wire [15:0]  bank_frag_offset;
            wire [15:0]  bank_frag_more;
            wire         stage_walk;

            if (j == 0) begin : g_from_fixed
                assign in_position      = 16'h0020;
                assign in_beyond        = 1'b0;
                assign in_kind          = s2_fixed_kind;
                assign in_count         = 3'd0;
                assign in_auth_error    = 1'b0;
                assign in_non_first     = 1'b0;
                assign in_first_frag    = 1'b0;
                assign in_frag_found    = 1'b0;
                assign in_frag_position = 4'd0;
                assign in_last_position = 4'd0;
                assign in_last_kind     = 2'd0;
            end else if (j == 6) begin : g_from_entry
                assign in_position      = 16'h0001;
                assign in_beyond        = 1'b0;
                assign in_kind          = header_kind(p2_entry[62:55]);
                assign in_count         = p2_entry[54:52];
                assign in_auth_error    = 1'b0;
                assign in_non_first     = 1'b0;
                assign in_first_frag    = c3_chain_cont & p2_entry[35];
                assign in_frag_found    = 1'b0;
                assign in_frag_position = 4'd0;
                assign in_last_position = 4'd0;
                assign in_last_kind     = 2'd0;
            end else if (j == 2) begin : g_from_s3
                assign in_position      = s3_position;
                assign in_beyond        = s3_beyond;
                assign in_kind          = s3_kind;
                assign in_count         = s3_count;
                assign in_auth_error    = s3_auth_error;
                assign in_non_first     = s3_non_first;
                assign in_first_frag    = s3_first_frag;
                assign in_frag_found    = s3_frag_found;
                assign in_frag_position = s3_frag_position;
                assign in_last_position = s3_last_position;
                assign in_last_kind     = s3_last_kind;
            end else if (j == 4) begin : g_from_s4
                assign in_position      = s4_position;
                assign in_beyond        = s4_beyond;
                assign in_kind          = s4_kind;
                assign in_count         = s4_count;
                assign in_auth_error    = s4_auth_error;
                assign in_non_first     = s4_non_first;
                assign in_first_frag    = s4_first_frag;
                assign in_frag_found    = s4_frag_found;
                assign in_frag_position = s4_frag_position;
                assign in_last_position = s4_last_position;
                assign in_last_kind     = s4_last_kind;
            end else begin : g_from_step
                assign in_position      = g_step[j-1].out_position;
                assign in_beyond        = g_step[j-1].out_beyond;
                assign in_kind          = g_step[j-1].out_kind;
                assign in_count         = g_step[j-1].out_count;
                assign in_auth_error    = g_step[j-1].out_auth_error;
                assign in_non_first     = g_step[j-1].out_non_first;
                assign in_first_frag    = g_step[j-1].out_first_frag;
                assign in_frag_found    = g_step[j-1].out_frag_found;
                assign in_frag_position = g_step[j-1].out_frag_position;
                assign in_last_position = g_step[j-1].out_last_position;
                assign in_last_kind     = g_step[j-1].out_last_kind;
            end

            if (j < 2 || j == 6) begin : g_bank_s2
                assign bank_next_ext    = s2_next_ext;
                assign bank_next_auth   = s2_next_auth;
                assign bank_next_kind   = s2_next_kind;
                assign bank_auth_odd    = s2_auth_odd;
                assign bank_frag_offset = s2_frag_offset;
                assign bank_frag_more   = s2_frag_more;
                assign stage_walk       = (j == 6) ? c3_chain_cont : c3_first_walk;
            end else if (j < 4) begin : g_bank_s3
                assign bank_next_ext    = s3_next_ext;
                assign bank_next_auth   = s3_next_auth;
                assign bank_next_kind   = s3_next_kind;
                assign bank_auth_odd    = s3_auth_odd;
                assign bank_frag_offset = s3_frag_offset;
                assign bank_frag_more   = s3_frag_more;
                assign stage_walk       = s3_walk;
            end else begin : g_bank_s4
                assign bank_next_ext    = s4_next_ext;
                assign bank_next_auth   = s4_next_auth;
                assign bank_next_kind   = s4_next_kind;
                assign bank_auth_odd    = s4_auth_odd;
                assign bank_frag_offset = s4_frag_offset;
                assign bank_frag_more   = s4_frag_more;
                assign stage_walk       = s4_walk;
            end

            // records by column: bit p of column q is set when position p leads to q
            wire [271:0] ext_column;
            wire [271:0] auth_column;
            wire [47:0]  kind_column;

            for (q = 0; q < 17; q = q + 1) begin : g_column
                for (p = 0; p < 16; p = p + 1) begin : g_row
                    localparam BASE = 16 * p - (p * (p - 1)) / 2;

                    if (p == 15 && q == 16) begin : g_last
                        assign ext_column[16*q+p]  = 1'b1;
                        assign auth_column[16*q+p] = 1'b1;
                    end else if (q > p) begin : g_later
                        assign ext_column[16*q+p]  = bank_next_ext[BASE+q-p-1];
                        assign auth_column[16*q+p] = bank_next_auth[BASE+q-p-1];
                    end else begin : g_earlier
                        assign ext_column[16*q+p]  = 1'b0;
                        assign auth_column[16*q+p] = 1'b0;
                    end
                end
            end

            for (p = 0; p < 16; p = p + 1) begin : g_kind
                assign kind_column[p]    = bank_next_kind[3*p];
                assign kind_column[16+p] = bank_next_kind[3*p+1];
                assign kind_column[32+p] = bank_next_kind[3*p+2];
            end

            // one-hot select at the current position
            wire [16:0] select_ext;
            wire [16:0] select_auth;

            for (q = 0; q < 17; q = q + 1) begin : g_select
                assign select_ext[q]  = |(in_position & ext_column[16*q +: 16]);
                assign select_auth[q] = |(in_position & auth_column[16*q +: 16]);
            end

            wire [2:0] select_kind;

            assign select_kind[0] = |(in_position & kind_column[15:0]);
            assign select_kind[1] = |(in_position & kind_column[31:16]);
            assign select_kind[2] = |(in_position & kind_column[47:32]);

            wire select_auth_odd = |(in_position & bank_auth_odd);
            wire select_frag_offset = |(in_position & bank_frag_offset);
            wire select_frag_more = |(in_position & bank_frag_more);

            wire [3:0] position_number;

            assign position_number[0] = |(in_position & 16'haaaa);
            assign position_number[1] = |(in_position & 16'hcccc);
            assign position_number[2] = |(in_position & 16'hf0f0);
            assign position_number[3] = |(in_position & 16'hff00);

            // the step moves over one extension header inside the window
            wire plain = (in_kind[1:0] == 2'd0);
            wire auth = (in_kind[1:0] == 2'd1);
            wire frag = (in_kind[1:0] == 2'd2);
            wire six_walked = in_count[2] & in_count[1];
            wire move = stage_walk & in_kind[2] & ~six_walked & ~in_beyond & ~in_auth_error & ~in_non_first;
            wire mark = move & frag & (select_frag_offset | select_frag_more) & ~in_first_frag;

            wire [16:0] next_position = plain ? select_ext
                                      : auth ? select_auth
                                      : {in_position, 1'b0};

            // after an error or a non-first fragment the position is never used
            assign out_position      = move ? next_position[15:0] : in_position;
            assign out_beyond        = move ? next_position[16] : in_beyond;
            assign out_kind          = move ? select_kind : in_kind;
            assign out_count         = move ? in_count + 3'd1 : in_count;
            assign out_last_position = move ? position_number : in_last_position;
            assign out_last_kind     = move ? in_kind[1:0] : in_last_kind;
            assign out_auth_error    = in_auth_error | (move & auth & select_auth_odd);
            assign out_non_first     = in_non_first | (move & frag & select_frag_offset);
            assign out_first_frag    = in_first_frag | (move & frag & ~select_frag_offset & select_frag_more);
            assign out_frag_found    = in_frag_found | mark;
            assign out_frag_position = mark ? position_number : in_frag_position;
        end
    endgenerate

    // window store, S3 to S5
    // A window is written once, as it enters S3, into the entry that store_next marks, and S4
    // and S5 read it there. Valid windows take the three entries in turn, so an entry is
    // rewritten by the third window after its own at the earliest, at the edge at which S6
    // takes its copy from S5.
    reg  [2:0]    store_next;
    wire [3071:0] store_window;
    wire [23:0]   store_last_length;
    reg  [3:0]    s5_length_position;
    reg  [2:0]    s5_length_select;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_next <= 3'b001;
        end else if (s2_valid) begin
            store_next <= {store_next[1:0], store_next[2]};
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < 3; entry = entry + 1) begin : g_store
            reg  [1023:0] window;
            wire          store_gclk;
            wire [7:0]    length_at [0:15];

            rag_clock_gate u_store_gate (
                .clk     (clk),
                .enable  (s2_valid & store_next[entry]),
                .scan_en (scan_en),
                .gclk    (store_gclk)
            );

            always @(posedge store_gclk)
                window <= s2_window;

            for (p = 0; p < 16; p = p + 1) begin : g_length
                assign length_at[p] = window[1015-64*p -: 8];
            end

            assign store_window[1024*entry +: 1024] = window;
            assign store_last_length[8*entry +: 8]  = length_at[s5_length_position];
        end
    endgenerate

    // S3 register
    reg  [2:0]    s3_entry;
    reg  [15:0]   s3_handle;
    reg  [5:0]    s3_port;
    reg  [7:0]    s3_profile;
    reg           s3_valid;
    reg           s3_ipv4;
    reg           s3_chain_cont;
    reg           s3_opt_cont;
    reg           s3_tag_bad;
    reg  [11:0]   s3_pkt_end;
    reg  [10:0]   s3_base;
    reg           s3_hop255;
    reg           s3_linklocal;
    reg           s3_hit_router;
    reg           s3_hit_dhcp6;
    reg  [31:0]   s3_hash;
    reg           s3_v4_dhcp;
    reg           s3_v4_non_first;
    reg           s3_v4_first_frag;
    wire          s3_gclk;

    rag_clock_gate u_s3_gate (
        .clk     (clk),
        .enable  (s2_valid),
        .scan_en (scan_en),
        .gclk    (s3_gclk)
    );

    always @(posedge s3_gclk) begin
        s3_entry         <= store_next;
        s3_handle        <= s2_handle;
        s3_port          <= s2_port;
        s3_profile       <= s2_profile;
        s3_ipv4          <= s2_ipv4;
        s3_chain_cont    <= c3_chain_cont;
        s3_opt_cont      <= c3_opt_cont;
        s3_tag_bad       <= s2_cont & ~p2_tag_ok;
        s3_pkt_end       <= s2_cont ? p2_entry[51:40] : s2_pkt_end;
        s3_base          <= s2_cont ? p2_base : 11'd0;
        s3_hop255        <= s2_cont ? p2_entry[39] : s2_hop255;
        s3_linklocal     <= s2_cont ? p2_entry[38] : s2_linklocal;
        s3_hit_router    <= p2_entry[37];
        s3_hit_dhcp6     <= p2_entry[36];
        s3_hash          <= s2_cont ? {p2_entry[26:3], p2_entry[34:27]} : s2_hash;
        s3_v4_dhcp       <= s2_v4_dhcp;
        s3_v4_non_first  <= s2_v4_non_first;
        s3_v4_first_frag <= s2_v4_first_frag;
        s3_next_ext      <= s2_next_ext;
        s3_next_auth     <= s2_next_auth;
        s3_next_kind     <= s2_next_kind;
        s3_auth_odd      <= s2_auth_odd;
        s3_frag_offset   <= s2_frag_offset;
        s3_frag_more     <= s2_frag_more;
        s3_position      <= s2_cont ? g_step[6].out_position : g_step[1].out_position;
        s3_beyond        <= s2_cont ? g_step[6].out_beyond : g_step[1].out_beyond;
        s3_kind          <= s2_cont ? g_step[6].out_kind : g_step[1].out_kind;
        s3_count         <= s2_cont ? g_step[6].out_count : g_step[1].out_count;
        s3_auth_error    <= s2_cont ? g_step[6].out_auth_error : g_step[1].out_auth_error;
        s3_non_first     <= s2_cont ? g_step[6].out_non_first : g_step[1].out_non_first;
        s3_first_frag    <= s2_cont ? g_step[6].out_first_frag : g_step[1].out_first_frag;
        s3_frag_found    <= s2_cont ? g_step[6].out_frag_found : g_step[1].out_frag_found;
        s3_frag_position <= s2_cont ? g_step[6].out_frag_position : g_step[1].out_frag_position;
        s3_last_position <= s2_cont ? g_step[6].out_last_position : g_step[1].out_last_position;
        s3_last_kind     <= s2_cont ? g_step[6].out_last_kind : g_step[1].out_last_kind;
        s3_walk          <= c3_walk;
    end

    // S4 register
    // The entry select of S4 and S5 is kept once for each quarter of the window, so that it
    // reaches its multiplexers through few buffers.
    reg  [11:0]   s4_select;
    reg  [15:0]   s4_handle;
    reg  [5:0]    s4_port;
    reg  [7:0]    s4_profile;
    reg           s4_valid;
    reg           s4_ipv4;
    reg           s4_chain_cont;
    reg           s4_opt_cont;
    reg           s4_tag_bad;
    reg  [11:0]   s4_pkt_end;
    reg  [10:0]   s4_base;
    reg           s4_hop255;
    reg           s4_linklocal;
    reg           s4_hit_router;
    reg           s4_hit_dhcp6;
    reg  [31:0]   s4_hash;
    reg           s4_v4_dhcp;
    reg           s4_v4_non_first;
    reg           s4_v4_first_frag;
    wire          s4_gclk;

    rag_clock_gate u_s4_gate (
        .clk     (clk),
        .enable  (s3_valid),
        .scan_en (scan_en),
        .gclk    (s4_gclk)
    );

    always @(posedge s4_gclk) begin
        s4_select        <= {4{s3_entry}};
        s4_handle        <= s3_handle;
        s4_port          <= s3_port;
        s4_profile       <= s3_profile;
        s4_ipv4          <= s3_ipv4;
        s4_chain_cont    <= s3_chain_cont;
        s4_opt_cont      <= s3_opt_cont;
        s4_tag_bad       <= s3_tag_bad;
        s4_pkt_end       <= s3_pkt_end;
        s4_base          <= s3_base;
        s4_hop255        <= s3_hop255;
        s4_linklocal     <= s3_linklocal;
        s4_hit_router    <= s3_hit_router;
        s4_hit_dhcp6     <= s3_hit_dhcp6;
        s4_hash          <= s3_hash;
        s4_v4_dhcp       <= s3_v4_dhcp;
        s4_v4_non_first  <= s3_v4_non_first;
        s4_v4_first_frag <= s3_v4_first_frag;
        s4_next_ext      <= s3_next_ext;
        s4_next_auth     <= s3_next_auth;
        s4_next_kind     <= s3_next_kind;
        s4_auth_odd      <= s3_auth_odd;
        s4_frag_offset   <= s3_frag_offset;
        s4_frag_more     <= s3_frag_more;
        s4_position      <= g_step[3].out_position;
        s4_beyond        <= g_step[3].out_beyond;
        s4_kind          <= g_step[3].out_kind;
        s4_count         <= g_step[3].out_count;
        s4_auth_error    <= g_step[3].out_auth_error;
        s4_non_first     <= g_step[3].out_non_first;
        s4_first_frag    <= g_step[3].out_first_frag;
        s4_frag_found    <= g_step[3].out_frag_found;
        s4_frag_position <= g_step[3].out_frag_position;
        s4_last_position <= g_step[3].out_last_position;
        s4_last_kind     <= g_step[3].out_last_kind;
        s4_walk          <= s3_walk;
    end

    // windows of S4 and S5, read in place
    reg  [11:0]   s5_select;
    wire [1023:0] s4_window;

    genvar quarter;
    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_read
            wire [2:0] s4_entry = s4_select[3*quarter +: 3];
            wire [2:0] s5_entry = s5_select[3*quarter +: 3];

            assign s4_window[256*quarter +: 256] = ({256{s4_entry[0]}} & store_window[256*quarter +: 256])
                                                 | ({256{s4_entry[1]}} & store_window[1024+256*quarter +: 256])
                                                 | ({256{s4_entry[2]}} & store_window[2048+256*quarter +: 256]);
            assign s5_window[256*quarter +: 256] = ({256{s5_entry[0]}} & store_window[256*quarter +: 256])
                                                 | ({256{s5_entry[1]}} & store_window[1024+256*quarter +: 256])
                                                 | ({256{s5_entry[2]}} & store_window[2048+256*quarter +: 256]);
        end
    endgenerate

    // The resume sum is the one S5 path with little slack, so its length byte is selected in
    // each entry first, by copies of the position and entry select, and the entry select
    // comes last, on eight bits.
    assign s5_last_length = ({8{s5_length_select[0]}} & store_last_length[7:0])
                          | ({8{s5_length_select[1]}} & store_last_length[15:8])
                          | ({8{s5_length_select[2]}} & store_last_length[23:16]);

    // upper-layer fields at every position, S5
    wire [15:0] c5_ra_type;
    wire [15:0] c5_dhcp6_port;

    generate
        for (p = 0; p < 16; p = p + 1) begin : g_upper
            wire [15:0] first_half = s4_window[1023-64*p -: 16];
            wire [15:0] second_half = s4_window[1007-64*p -: 16];

            assign c5_ra_type[p]    = (first_half[15:8] == 8'd134);
            assign c5_dhcp6_port[p] = (first_half == 16'd547) | (second_half == 16'd546);
        end
    endgenerate

    // S5 register
    wire s5_gclk;

    rag_clock_gate u_s5_gate (
        .clk     (clk),
        .enable  (s4_valid),
        .scan_en (scan_en),
        .gclk    (s5_gclk)
    );

    always @(posedge s5_gclk) begin
        s5_select        <= s4_select;
        s5_length_position <= g_step[5].out_last_position;
        s5_length_select   <= s4_select[2:0];
        s5_handle        <= s4_handle;
        s5_port          <= s4_port;
        s5_profile       <= s4_profile;
        s5_ipv4          <= s4_ipv4;
        s5_chain_cont    <= s4_chain_cont;
        s5_opt_cont      <= s4_opt_cont;
        s5_tag_bad       <= s4_tag_bad;
        s5_pkt_end       <= s4_pkt_end;
        s5_base          <= s4_base;
        s5_hop255        <= s4_hop255;
        s5_linklocal     <= s4_linklocal;
        s5_hit_router    <= s4_hit_router;
        s5_hit_dhcp6     <= s4_hit_dhcp6;
        s5_hash          <= s4_hash;
        s5_v4_dhcp       <= s4_v4_dhcp;
        s5_v4_non_first  <= s4_v4_non_first;
        s5_v4_first_frag <= s4_v4_first_frag;
        s5_ra_type       <= c5_ra_type;
        s5_dhcp6_port    <= c5_dhcp6_port;
        s5_position      <= g_step[5].out_position;
        s5_beyond        <= g_step[5].out_beyond;
        s5_kind          <= g_step[5].out_kind;
        s5_count         <= g_step[5].out_count;
        s5_auth_error    <= g_step[5].out_auth_error;
        s5_non_first     <= g_step[5].out_non_first;
        s5_first_frag    <= g_step[5].out_first_frag;
        s5_frag_found    <= g_step[5].out_frag_found;
        s5_frag_position <= g_step[5].out_frag_position;
        s5_last_position <= g_step[5].out_last_position;
        s5_last_kind     <= g_step[5].out_last_kind;
        s5_walk          <= s4_walk;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            s5_valid <= s4_valid;
        end
    end

endmodule
