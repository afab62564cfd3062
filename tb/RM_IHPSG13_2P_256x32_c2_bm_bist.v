module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [7:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [7:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);

    wire [31:0] core_a_dout;
    wire [31:0] core_b_dout;

    // kit core, ideal on both ports
    SRAM_2P_behavioral_bm_bist #(.P_DATA_WIDTH(32), .P_ADDR_WIDTH(8)) u_core (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_ADDR      (A_ADDR),
        .A_DLY       (A_DLY),
        .A_DIN       (A_DIN),
        .A_DOUT      (core_a_dout),
        .A_BM        (A_BM),
        .A_BIST_CLK  (A_BIST_CLK),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM),
        .B_CLK       (B_CLK),
        .B_MEN       (B_MEN),
        .B_WEN       (B_WEN),
        .B_REN       (B_REN),
        .B_ADDR      (B_ADDR),
        .B_DLY       (B_DLY),
        .B_DIN       (B_DIN),
        .B_DOUT      (core_b_dout),
        .B_BM        (B_BM),
        .B_BIST_CLK  (B_BIST_CLK),
        .B_BIST_EN   (B_BIST_EN),
        .B_BIST_MEN  (B_BIST_MEN),
        .B_BIST_WEN  (B_BIST_WEN),
        .B_BIST_REN  (B_BIST_REN),
        .B_BIST_ADDR (B_BIST_ADDR),
        .B_BIST_DIN  (B_BIST_DIN),
        .B_BIST_BM   (B_BIST_BM)
    );

    // pins in use, as the core selects them
    wire       a_clock  = A_BIST_EN ? A_BIST_CLK : A_CLK;
    wire       a_men    = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire       a_wen    = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire       a_ren    = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [7:0] a_addr   = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    wire       b_men    = B_BIST_EN ? B_BIST_MEN : B_MEN;
    wire       b_wen    = B_BIST_EN ? B_BIST_WEN : B_WEN;
    wire       b_ren    = B_BIST_EN ? B_BIST_REN : B_REN;
    wire [7:0] b_addr   = B_BIST_EN ? B_BIST_ADDR : B_ADDR;

    wire a_access  = a_men & (a_wen | a_ren);
    wire b_access  = b_men & (b_wen | b_ren);
    wire collision = a_access === 1'b1 && b_access === 1'b1 && a_addr == b_addr;

    // both ports are judged at port a's edge, because this design clocks them
    // from one clock. The enables hold arbitrary values until reset has acted,
    // so a collision counts from the first edge at which a port is idle.
    reg armed = 1'b0;
    reg a_undefined = 1'b0;
    reg b_undefined = 1'b0;

    always @(posedge a_clock) begin
        if (a_access !== 1'b1 || b_access !== 1'b1)
            armed <= 1'b1;
        if (armed && collision)
            $error("%m: both ports on address %02h at one edge", a_addr);
    end

    // read data of a colliding edge is undefined until that port reads again
    always @(posedge a_clock) begin
        if (a_men === 1'b1 && a_ren === 1'b1)
            a_undefined <= collision;
        if (b_men === 1'b1 && b_ren === 1'b1)
            b_undefined <= collision;
    end

    assign A_DOUT = a_undefined ? 32'bx : core_a_dout;
    assign B_DOUT = b_undefined ? 32'bx : core_b_dout;

endmodule
