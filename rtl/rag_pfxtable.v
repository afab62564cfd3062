module rag_pfxtable (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire         c6_lookup_go,
    input  wire         c6_need_source,
    input  wire         c6_need_prefix,
    input  wire [7:0]   s5_profile,
    input  wire         tbl_grant,
    input  wire         tbl_write,
    input  wire         tbl_clear,
    input  wire [3:0]   tbl_mem,
    input  wire [7:0]   tbl_row,
    input  wire         tbl_half,
    input  wire [31:0]  tbl_wdata,
    output reg  [319:0] s8_pfx_row,
    output wire [319:0] s9_pfx_row
);

    // memory pins, loaded at edge 6 (banks 0 to 4 are memories 4 to 8)
    // Bank 0 holds prefix bits alone. Banks 1 to 4 also hold the valid and kind bits that the
    // source compare reads, so a source lookup reads them too.
    wire       c6_access = c6_lookup_go | tbl_grant;
    wire [4:0] c6_enable;
    wire [4:0] c6_bank_lookup = {{4{c6_need_source | c6_need_prefix}}, c6_need_prefix};

    genvar b;
    generate
        for (b = 0; b < 5; b = b + 1) begin : g_enable
            localparam [3:0] MEMORY = 4 + b;

            assign c6_enable[b] = (c6_lookup_go & c6_bank_lookup[b]) | (tbl_grant & (tbl_clear | (tbl_mem == MEMORY)));
        end
    endgenerate

    reg [4:0]  s6_men;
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
        s6_men <= {5{reset_done}} & c6_enable;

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

    wire [319:0] c8_dout;

    rag_sram_sp256x64 u_pfx_bank0 (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (s6_men[0]),
        .wen       (s6_wen),
        .addr      (s6_addr),
        .din       ({s6_din, s6_din}),
        .bm        ({{32{s6_bm[1]}}, {32{s6_bm[0]}}}),
        .dout      (c8_dout[63:0])
    );

    rag_sram_sp256x64 u_pfx_bank1 (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (s6_men[1]),
        .wen       (s6_wen),
        .addr      (s6_addr),
        .din       ({s6_din, s6_din}),
        .bm        ({{32{s6_bm[1]}}, {32{s6_bm[0]}}}),
        .dout      (c8_dout[127:64])
    );

    rag_sram_sp256x64 u_pfx_bank2 (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (s6_men[2]),
        .wen       (s6_wen),
        .addr      (s6_addr),
        .din       ({s6_din, s6_din}),
        .bm        ({{32{s6_bm[1]}}, {32{s6_bm[0]}}}),
        .dout      (c8_dout[191:128])
    );

    rag_sram_sp256x64 u_pfx_bank3 (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (s6_men[3]),
        .wen       (s6_wen),
        .addr      (s6_addr),
        .din       ({s6_din, s6_din}),
        .bm        ({{32{s6_bm[1]}}, {32{s6_bm[0]}}}),
        .dout      (c8_dout[255:192])
    );

    rag_sram_sp256x64 u_pfx_bank4 (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (s6_men[4]),
        .wen       (s6_wen),
        .addr      (s6_addr),
        .din       ({s6_din, s6_din}),
        .bm        ({{32{s6_bm[1]}}, {32{s6_bm[0]}}}),
        .dout      (c8_dout[319:256])
    );

    // read and lookup flags
    reg s6_lookup;
    reg s7_lookup;
    reg s8_lookup;
    reg s7_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s6_lookup <= 1'b0;
            s7_lookup <= 1'b0;
            s8_lookup <= 1'b0;
            s7_read   <= 1'b0;
        end else begin
            s6_lookup <= c6_lookup_go;
            s7_lookup <= s6_lookup;
            s8_lookup <= s7_lookup;
            s7_read   <= (|s6_men) & ~s6_wen;
        end
    end

    wire gclk8;
    wire gclk9;

    rag_clock_gate u_gate_s8 (
        .clk     (clk),
        .enable  (s7_read),
        .scan_en (scan_en),
        .gclk    (gclk8)
    );

    rag_clock_gate u_gate_s9 (
        .clk     (clk),
        .enable  (s8_lookup),
        .scan_en (scan_en),
        .gclk    (gclk9)
    );

    always @(posedge gclk8)
        s8_pfx_row <= c8_dout;

    // the slots read the prefix fields only
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            reg [71:0] s9_prefix;

            always @(posedge gclk9)
                s9_prefix <= s8_pfx_row[80*e +: 72];

            assign s9_pfx_row[80*e +: 80] = {8'd0, s9_prefix};
        end
    endgenerate

endmodule
