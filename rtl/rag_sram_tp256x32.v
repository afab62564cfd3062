module rag_sram_tp256x32 (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        rd_men,
    input  wire [7:0]  rd_addr,
    output wire [31:0] rd_dout,
    input  wire        wr_men,
    input  wire [7:0]  wr_addr,
    input  wire [31:0] wr_din,
    input  wire [31:0] wr_bm
);

    wire [31:0] unused_write_dout;

    // port a reads, port b writes
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (rd_men & ~test_mode),
        .A_WEN       (1'b0),
        .A_REN       (1'b1),
        .A_ADDR      (rd_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (rd_dout),
        .A_BM        (32'd0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (wr_men & ~test_mode),
        .B_WEN       (1'b1),
        .B_REN       (1'b0),
        .B_ADDR      (wr_addr),
        .B_DIN       (wr_din),
        .B_DLY       (1'b1),
        .B_DOUT      (unused_write_dout),
        .B_BM        (wr_bm),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
