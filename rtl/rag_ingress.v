module rag_ingress (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire          hdr_valid,
    input  wire [1023:0] hdr_data,
    input  wire [5:0]    hdr_port,
    input  wire [7:0]    hdr_profile,
    input  wire [15:0]   hdr_handle,
    input  wire          hdr_ipv4,
    input  wire          hdr_cont,
    input  wire [9:0]    hdr_tag,

    output reg           s0_valid,
    output reg           s0_cont,
    output reg  [9:0]    s0_tag,

    output reg           s2_valid,
    output reg  [1023:0] s2_window,
    output reg  [15:0]   s2_handle,
    output reg  [5:0]    s2_port,
    output reg  [7:0]    s2_profile,
    output reg           s2_cont,
    output reg           s2_ipv4,
    output reg  [11:0]   s2_pkt_end,
    output reg           s2_hop255,
    output reg           s2_linklocal,
    output reg  [31:0]   s2_hash,
    output reg           s2_v4_dhcp,
    output reg           s2_v4_non_first,
    output reg           s2_v4_first_frag,
    output reg  [2:0]    s2_fixed_kind,
    output reg  [134:0]  s2_next_ext,
    output reg  [134:0]  s2_next_auth,
    output reg  [47:0]   s2_next_kind,
    output reg  [15:0]   s2_auth_odd,
    output reg  [15:0]   s2_frag_offset,
    output reg  [15:0]   s2_frag_more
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

    // input register
    reg  [1023:0] s0_window;
    reg  [15:0]   s0_handle;
    reg  [5:0]    s0_port;
    reg  [7:0]    s0_profile;
    reg           s0_ipv4;
    wire          s0_gclk;

    rag_clock_gate u_s0_gate (
        .clk     (clk),
        .enable  (hdr_valid),
        .scan_en (scan_en),
        .gclk    (s0_gclk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s0_valid <= 1'b0;
            s0_cont  <= 1'b0;
        end else begin
            s0_valid <= hdr_valid;
            s0_cont  <= hdr_cont;
        end
    end

    always @(posedge s0_gclk) begin
        s0_window  <= hdr_data;
        s0_handle  <= hdr_handle;
        s0_port    <= hdr_port;
        s0_profile <= hdr_profile;
        s0_ipv4    <= hdr_ipv4;
        s0_tag     <= hdr_tag;
    end

    // l3 header fields, S1
    wire [7:0] s0_byte [0:19];

    genvar i;
    generate
        for (i = 0; i < 20; i = i + 1) begin : g_s0_byte
            assign s0_byte[i] = s0_window[1023-8*i -: 8];
        end
    endgenerate

    wire c1_ipv4 = s0_ipv4 & ~s0_cont;

    // ipv6 fixed header
    wire [15:0] c1_payload_length = {s0_byte[4], s0_byte[5]};
    wire [16:0] c1_v6_sum = c1_payload_length + 17'd40;
    wire        c1_v6_saturate = (c1_payload_length == 16'd0) | (c1_v6_sum[16:12] != 5'd0);
    wire [11:0] c1_v6_end = c1_v6_saturate ? 12'hfff : c1_v6_sum[11:0];
    wire        c1_hop255 = &s0_byte[7];
    wire        c1_linklocal = (s0_byte[8] == 8'hfe) & (s0_byte[9][7:6] == 2'b10);

    // address part of the ipv6 fragment key
    wire [31:0] c1_v6_word [0:7];

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_v6_word
            assign c1_v6_word[i] = s0_window[959-32*i -: 32];
        end
    endgenerate

    wire [31:0] c1_v6_hash = c1_v6_word[0]
                           ^ {c1_v6_word[1][30:0], c1_v6_word[1][31]}
                           ^ {c1_v6_word[2][29:0], c1_v6_word[2][31:30]}
                           ^ {c1_v6_word[3][28:0], c1_v6_word[3][31:29]}
                           ^ {c1_v6_word[4][27:0], c1_v6_word[4][31:28]}
                           ^ {c1_v6_word[5][26:0], c1_v6_word[5][31:27]}
                           ^ {c1_v6_word[6][25:0], c1_v6_word[6][31:26]}
                           ^ {c1_v6_word[7][24:0], c1_v6_word[7][31:25]};

    // ipv4 header
    wire [3:0]  c1_ihl = s0_byte[0][3:0];
    wire        c1_v4_ok = c1_ipv4 & (s0_byte[0][7:4] == 4'd4) & (c1_ihl >= 4'd5);
    wire [15:0] c1_total_length = {s0_byte[2], s0_byte[3]};
    wire [11:0] c1_v4_end = (c1_total_length[15:12] != 4'd0) ? 12'hfff : c1_total_length[11:0];
    wire        c1_v4_offset = (s0_byte[6][4:0] != 5'd0) | (s0_byte[7] != 8'd0);
    wire        c1_v4_more = s0_byte[6][5];
    wire [31:0] c1_v4_source = {s0_byte[12], s0_byte[13], s0_byte[14], s0_byte[15]};
    wire [31:0] c1_v4_destination = {s0_byte[16], s0_byte[17], s0_byte[18], s0_byte[19]};
    wire [31:0] c1_v4_ident_word = {s0_byte[4], s0_byte[5], s0_byte[9], 8'h04};
    wire [31:0] c1_v4_hash = c1_v4_source
                           ^ {c1_v4_destination[30:0], c1_v4_destination[31]}
                           ^ {c1_v4_ident_word[29:0], c1_v4_ident_word[31:30]};

    // udp ports at ihl x 4
    wire [31:0] c1_v4_word [0:15];

    generate
        for (i = 0; i < 16; i = i + 1) begin : g_v4_word
            assign c1_v4_word[i] = s0_window[1023-32*i -: 32];
        end
    endgenerate

    wire [31:0] c1_v4_ports = c1_v4_word[c1_ihl];
    wire        c1_v4_server = (c1_v4_ports[31:16] == 16'd67) | (c1_v4_ports[15:0] == 16'd68);
    wire        c1_v4_dhcp = c1_v4_ok & ~c1_v4_offset & (s0_byte[9] == 8'd17) & c1_v4_server;

    reg  [1023:0] s1_window;
    reg  [15:0]   s1_handle;
    reg  [5:0]    s1_port;
    reg  [7:0]    s1_profile;
    reg           s1_valid;
    reg           s1_cont;
    reg           s1_ipv4;
    reg  [11:0]   s1_pkt_end;
    reg           s1_hop255;
    reg           s1_linklocal;
    reg  [31:0]   s1_hash;
    reg           s1_v4_dhcp;
    reg           s1_v4_non_first;
    reg           s1_v4_first_frag;
    wire          s1_gclk;

    rag_clock_gate u_s1_gate (
        .clk     (clk),
        .enable  (s0_valid),
        .scan_en (scan_en),
        .gclk    (s1_gclk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= s0_valid;
        end
    end

    always @(posedge s1_gclk) begin
        s1_window        <= s0_window;
        s1_handle        <= s0_handle;
        s1_port          <= s0_port;
        s1_profile       <= s0_profile;
        s1_cont          <= s0_cont;
        s1_ipv4          <= c1_ipv4;
        s1_pkt_end       <= c1_ipv4 ? c1_v4_end : c1_v6_end;
        s1_hop255        <= c1_hop255;
        s1_linklocal     <= c1_linklocal;
        s1_hash          <= c1_ipv4 ? c1_v4_hash : c1_v6_hash;
        s1_v4_dhcp       <= c1_v4_dhcp;
        s1_v4_non_first  <= c1_v4_ok & c1_v4_offset;
        s1_v4_first_frag <= c1_v4_ok & ~c1_v4_offset & c1_v4_more;
    end

    // per-position decode, S2
    // Position p keeps one bit for each later position and one for beyond the
    // window, so that a walk step selects its next position one-hot. Position
    // 15 always leads beyond and keeps none.
    wire [134:0] c2_next_ext;
    wire [134:0] c2_next_auth;
    wire [47:0]  c2_next_kind;
    wire [15:0]  c2_auth_odd;
    wire [15:0]  c2_frag_offset;
    wire [15:0]  c2_frag_more;

    genvar t;
    generate
        for (i = 0; i < 16; i = i + 1) begin : g_position
            wire [7:0]  next_header = s1_window[1023-64*i -: 8];
            wire [12:0] frag_offset = s1_window[1007-64*i -: 13];

            if (i < 15) begin : g_reach
                localparam BASE = 16 * i - (i * (i - 1)) / 2;
                localparam [7:0] REACH = 15 - i;

                wire [7:0] length = s1_window[1015-64*i -: 8];

                for (t = 0; t < 15 - i; t = t + 1) begin : g_later
                    localparam [7:0] SKIP = t;

                    assign c2_next_ext[BASE+t]  = (length == SKIP);
                    assign c2_next_auth[BASE+t] = (length[7:1] == SKIP[6:0]);
                end

                assign c2_next_ext[BASE+15-i]  = (length >= REACH);
                assign c2_next_auth[BASE+15-i] = ({1'b0, length[7:1]} >= REACH);
            end

            assign c2_next_kind[3*i +: 3] = header_kind(next_header);
            assign c2_auth_odd[i]    = s1_window[1008-64*i];
            assign c2_frag_offset[i] = (frag_offset != 13'd0);
            assign c2_frag_more[i]   = s1_window[992-64*i];
        end
    endgenerate

    wire s2_gclk;

    rag_clock_gate u_s2_gate (
        .clk     (clk),
        .enable  (s1_valid),
        .scan_en (scan_en),
        .gclk    (s2_gclk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
        end
    end

    always @(posedge s2_gclk) begin
        s2_window        <= s1_window;
        s2_handle        <= s1_handle;
        s2_port          <= s1_port;
        s2_profile       <= s1_profile;
        s2_cont          <= s1_cont;
        s2_ipv4          <= s1_ipv4;
        s2_pkt_end       <= s1_pkt_end;
        s2_hop255        <= s1_hop255;
        s2_linklocal     <= s1_linklocal;
        s2_hash          <= s1_hash;
        s2_v4_dhcp       <= s1_v4_dhcp;
        s2_v4_non_first  <= s1_v4_non_first;
        s2_v4_first_frag <= s1_v4_first_frag;
        s2_fixed_kind    <= header_kind(s1_window[975:968]);
        s2_next_ext      <= c2_next_ext;
        s2_next_auth     <= c2_next_auth;
        s2_next_kind     <= c2_next_kind;
        s2_auth_odd      <= c2_auth_odd;
        s2_frag_offset   <= c2_frag_offset;
        s2_frag_more     <= c2_frag_more;
    end

endmodule
