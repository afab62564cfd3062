module rag_srctable (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire         c6_lookup_go,
    input  wire         c6_need_source,
    input  wire [7:0]   s5_profile,
    input  wire [63:0]  s6_src_key,
    input  wire         tbl_grant,
    input  wire         tbl_write,
    input  wire         tbl_clear,
    input  wire [3:0]   tbl_mem,
    input  wire [7:0]   tbl_row,
    input  wire         tbl_half,
    input  wire [31:0]  tbl_wdata,
    input  wire [319:0] s8_pfx_row,
    output reg  [255:0] s8_src_data,
    output reg  [2:0]   s9_src_hit
);

    // memory pins, loaded at edge 6
    wire       c6_access = c6_lookup_go | tbl_grant;
    wire [3:0] c6_enable;

    genvar w;
    generate
        for (w = 0; w < 4; w = w + 1) begin : g_enable
            localparam [3:0] MEMORY = w;

            assign c6_enable[w] = (c6_lookup_go & c6_need_source) | (tbl_grant & (tbl_clear | (tbl_mem == MEMORY)));
        end
    endgenerate

    reg [3:0]  s6_men;
    reg        s6_wen;
    reg [7:0]  s6_addr;
    reg [31:0] s6_din;
    reg [1:0]  s6_bm;

    // the pin registers have no reset, so a reset never cuts a write
    // short, and reset_done holds the enables low instead
    reg reset_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_done <= 1'b0;
        end else begin
            reset_done <= 1'b1;
        end
    end

    always @(posedge clk)
        s6_men <= {4{reset_done}} & c6_enable;

    wire gclk6;

    rag_clock_gate u_gate_s6 (
        .clk     (clk),
        .enable  (c6_access),
        .scan_en (scan_en),
        .gclk    (gclk6)
    );

    always @(posedge gclk6) begin
        s6_wen  <= tbl_grant & (tbl_clear | tbl_write);
        s6_addr <= tbl_grant ? tbl_row : s5_profile;
        s6_din  <= tbl_clear ? 32'd0 : tbl_wdata;
        s6_bm   <= {tbl_clear | tbl_half, tbl_clear | ~tbl_half};
    end

    wire [255:0] c8_dout;

    rag_sram_sp256x64 u_src_way0 (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (s6_men[0]),
        .wen       (s6_wen),
        .addr      (s6_addr),
        .din       ({s6_din, s6_din}),
        .bm        ({{32{s6_bm[1]}}, {32{s6_bm[0]}}}),
        .dout      (c8_dout[63:0])
    );

    rag_sram_sp256x64 u_src_way1 (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (s6_men[1]),
        .wen       (s6_wen),
        .addr      (s6_addr),
        .din       ({s6_din, s6_din}),
        .bm        ({{32{s6_bm[1]}}, {32{s6_bm[0]}}}),
        .dout      (c8_dout[127:64])
    );

    rag_sram_sp256x64 u_src_way2 (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (s6_men[2]),
        .wen       (s6_wen),
        .addr      (s6_addr),
        .din       ({s6_din, s6_din}),
        .bm        ({{32{s6_bm[1]}}, {32{s6_bm[0]}}}),
        .dout      (c8_dout[191:128])
    );

    rag_sram_sp256x64 u_src_way3 (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (s6_men[3]),
        .wen       (s6_wen),
        .addr      (s6_addr),
        .din       ({s6_din, s6_din}),
        .bm        ({{32{s6_bm[1]}}, {32{s6_bm[0]}}}),
        .dout      (c8_dout[255:192])
    );

    // read and lookup flags
    reg s6_lookup;
    reg s7_lookup;
    reg s7_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s6_lookup <= 1'b0;
            s7_lookup <= 1'b0;
            s7_read   <= 1'b0;
        end else begin
            s6_lookup <= c6_lookup_go;
            s7_lookup <= s6_lookup;
            s7_read   <= (|s6_men) & ~s6_wen;
        end
    end

    // source key to S8
    reg [63:0] s7_key;
    reg [63:0] s8_key;

    wire gclk7;
    wire gclk8_key;
    wire gclk8_data;

    rag_clock_gate u_gate_s7 (
        .clk     (clk),
        .enable  (s6_lookup),
        .scan_en (scan_en),
        .gclk    (gclk7)
    );

    rag_clock_gate u_gate_s8_key (
        .clk     (clk),
        .enable  (s7_lookup),
        .scan_en (scan_en),
        .gclk    (gclk8_key)
    );

    rag_clock_gate u_gate_s8_data (
        .clk     (clk),
        .enable  (s7_read),
        .scan_en (scan_en),
        .gclk    (gclk8_data)
    );

    always @(posedge gclk7)
        s7_key <= s6_src_key;

    always @(posedge gclk8_key)
        s8_key <= s7_key;

    always @(posedge gclk8_data)
        s8_src_data <= c8_dout;

    // way compare, kind from the prefix row
    reg [2:0] c9_hit;

    integer e;
    always @(*) begin
        c9_hit = 3'd0;
        for (e = 0; e < 4; e = e + 1) begin
            if (s8_pfx_row[80*e+72] && (s8_src_data[64*e +: 64] == s8_key)) begin
                c9_hit[0] = c9_hit[0] | (s8_pfx_row[80*e+73 +: 2] == 2'd0);
                c9_hit[1] = c9_hit[1] | (s8_pfx_row[80*e+73 +: 2] == 2'd1);
                c9_hit[2] = c9_hit[2] | (s8_pfx_row[80*e+73 +: 2] == 2'd2);
            end
        end
    end

    always @(posedge clk)
        s9_src_hit <= c9_hit;

    wire unused_row = &{1'b0, s8_pfx_row[319:315], s8_pfx_row[311:235], s8_pfx_row[231:155],
                        s8_pfx_row[151:75], s8_pfx_row[71:0]};

endmodule
