module rag_optslot (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          s8_slot_valid,
    input  wire [3:0]    s8_slot_pos,
    input  wire [1023:0] s8_window,
    input  wire [319:0]  s9_pfx_row,
    output reg           s10_malformed,
    output reg           s10_prefix_bad
);

    // extract
    reg [15:0] c9_at;
    reg [23:0] c9_head;
    reg [63:0] c9_prefix;

    // a prefix-information option fits the window only up to position 12
    integer i;
    always @(*) begin
        for (i = 0; i < 16; i = i + 1)
            c9_at[i] = (s8_slot_pos == i[3:0]);
        c9_head   = 24'd0;
        c9_prefix = 64'd0;
        for (i = 0; i < 16; i = i + 1)
            c9_head = c9_head | ({24{c9_at[i]}} & s8_window[1023-64*i -: 24]);
        for (i = 0; i < 13; i = i + 1)
            c9_prefix = c9_prefix | ({64{c9_at[i]}} & s8_window[895-64*i -: 64]);
    end

    wire [7:0] c9_type          = c9_head[23:16];
    wire [7:0] c9_length        = c9_head[15:8];
    wire [7:0] c9_prefix_length = c9_head[7:0];

    wire c9_information = s8_slot_valid & (c9_type == 8'd3);
    wire c9_malformed   = c9_information & ((c9_length != 8'd4) | (c9_prefix_length > 8'd128));
    wire c9_check       = c9_information & ~c9_malformed;

    // entry lengths above 64 never match, so 64 covers every longer prefix
    wire [6:0] c9_limit = (c9_prefix_length >= 8'd64) ? 7'd64 : {1'b0, c9_prefix_length[5:0]};

    reg        s9_malformed;
    reg        s9_check;
    reg [6:0]  s9_limit;
    reg [63:0] s9_prefix;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s9_malformed <= 1'b0;
            s9_check     <= 1'b0;
        end else begin
            s9_malformed <= c9_malformed;
            s9_check     <= c9_check;
        end
    end

    wire gclk9;

    rag_clock_gate u_gate_s9 (
        .clk     (clk),
        .enable  (s8_slot_valid),
        .scan_en (scan_en),
        .gclk    (gclk9)
    );

    always @(posedge gclk9) begin
        s9_limit  <= c9_limit;
        s9_prefix <= c9_prefix;
    end

    // compare against the four allowed prefixes
    wire [3:0] c10_match;

    genvar e;
    genvar b;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            wire [63:0] prefix = s9_pfx_row[80*e +: 64];
            wire [6:0]  length = s9_pfx_row[80*e+64 +: 7];
            wire        valid  = s9_pfx_row[80*e+71];
            wire [63:0] mask;

            // bit 63 is the first bit of the address
            for (b = 0; b < 64; b = b + 1) begin : g_bit
                localparam [6:0] BEFORE = 63 - b;

                assign mask[b] = (length > BEFORE);
            end

            assign c10_match[e] = valid & (length <= s9_limit) & ~|((prefix ^ s9_prefix) & mask);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s10_malformed  <= 1'b0;
            s10_prefix_bad <= 1'b0;
        end else begin
            s10_malformed  <= s9_malformed;
            s10_prefix_bad <= s9_check & ~|c10_match;
        end
    end

    wire unused_row = &{1'b0, s9_pfx_row[319:312], s9_pfx_row[239:232], s9_pfx_row[159:152], s9_pfx_row[79:72]};
    wire unused_window = &{1'b0, s8_window[999:960], s8_window[935:896], s8_window[39:0]};

endmodule
