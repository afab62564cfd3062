module rag_fragtrack (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,

    input  wire        s11_valid,
    input  wire        s11_frag_record,
    input  wire        s11_frag_lookup,
    input  wire [7:0]  s11_frag_set,
    input  wire [23:0] s11_frag_tag,
    input  wire        s11_drop,
    input  wire [3:0]  s11_reason,
    input  wire        c12_held,

    output wire        c14_hit,
    output wire        c14_drop,
    output wire [3:0]  c14_reason
);

    wire [255:0] way0_valid;
    wire [255:0] way1_valid;
    wire [255:0] round_robin;

    // s12 requests; a packet never records and looks up at once, and a
    // first fragment whose hold took a pending entry records nothing yet
    wire         c12_record = s11_valid & s11_frag_record & ~c12_held;
    wire         c12_lookup = s11_valid & s11_frag_lookup & ~s11_frag_record;
    wire         c12_way = round_robin[s11_frag_set];
    wire [31:0]  c12_word = {s11_frag_tag, s11_drop, s11_reason, 3'd0};
    wire [255:0] c12_record_set = {255'd0, c12_record} << s11_frag_set;

    // gates open until the edge after the reset, as in rag_pending
    reg reset_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_done <= 1'b0;
        end else begin
            reset_done <= 1'b1;
        end
    end

    // valid and round-robin bits, one clock gate for each 16 sets
    genvar group;
    generate
        for (group = 0; group < 16; group = group + 1) begin : g_sets
            integer i;
            reg  [15:0] valid0;
            reg  [15:0] valid1;
            reg  [15:0] next_way;
            wire [15:0] record = c12_record_set[16*group +: 16];
            wire        sets_clk;

            rag_clock_gate u_sets_gate (
                .clk     (clk),
                .enable  (|record | ~reset_done),
                .scan_en (scan_en),
                .gclk    (sets_clk)
            );

            always @(posedge sets_clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid0   <= 16'd0;
                    valid1   <= 16'd0;
                    next_way <= 16'd0;
                end else begin
                    for (i = 0; i < 16; i = i + 1) begin
                        if (record[i]) begin
                            next_way[i] <= ~c12_way;
                            if (c12_way) begin
                                valid1[i] <= 1'b1;
                            end else begin
                                valid0[i] <= 1'b1;
                            end
                        end
                    end
                end
            end

            assign way0_valid[16*group +: 16]  = valid0;
            assign way1_valid[16*group +: 16]  = valid1;
            assign round_robin[16*group +: 16] = next_way;
        end
    endgenerate

    // record ways
    wire [31:0] way0_dout;
    wire [31:0] way1_dout;

    rag_sram_tp256x32 u_frag_way0 (
        .clk       (clk),
        .test_mode (test_mode),
        .rd_men    (c12_lookup),
        .rd_addr   (s11_frag_set),
        .rd_dout   (way0_dout),
        .wr_men    (c12_record & ~c12_way),
        .wr_addr   (s11_frag_set),
        .wr_din    (c12_word),
        .wr_bm     ({32{1'b1}})
    );

    rag_sram_tp256x32 u_frag_way1 (
        .clk       (clk),
        .test_mode (test_mode),
        .rd_men    (c12_lookup),
        .rd_addr   (s11_frag_set),
        .rd_dout   (way1_dout),
        .wr_men    (c12_record & c12_way),
        .wr_addr   (s11_frag_set),
        .wr_din    (c12_word),
        .wr_bm     ({32{1'b1}})
    );

    // last record, for write-through to the next packet
    reg          s12_record;
    reg          s12_record_way;
    reg  [7:0]   s12_record_set;
    reg  [23:0]  s12_record_tag;
    reg  [4:0]   s12_record_verdict;

    wire record_clk;

    rag_clock_gate u_record_gate (
        .clk     (clk),
        .enable  (c12_record),
        .scan_en (scan_en),
        .gclk    (record_clk)
    );

    always @(posedge record_clk) begin
        s12_record_way     <= c12_way;
        s12_record_set     <= s11_frag_set;
        s12_record_tag     <= s11_frag_tag;
        s12_record_verdict <= {s11_drop, s11_reason};
    end

    // the record written one edge before the read replaces that way's data
    wire c12_through = s12_record & (s12_record_set == s11_frag_set);
    wire c12_through_hit = s12_record_tag == s11_frag_tag;

    // lookup stages
    reg          s12_lookup;
    reg  [23:0]  s12_tag;
    reg  [1:0]   s12_valid;
    reg          s12_last_way;
    reg  [1:0]   s12_through;
    reg          s12_through_hit;
    reg  [4:0]   s12_through_verdict;

    reg  [23:0]  s13_tag;
    reg  [1:0]   s13_valid;
    reg          s13_last_way;
    reg  [1:0]   s13_through;
    reg          s13_through_hit;
    reg  [4:0]   s13_through_verdict;
    reg  [28:0]  s13_way0_word;
    reg  [28:0]  s13_way1_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s12_record <= 1'b0;
            s12_lookup <= 1'b0;
        end else begin
            s12_record <= c12_record;
            s12_lookup <= c12_lookup;
        end
    end

    wire s12_clk;
    wire s13_clk;

    rag_clock_gate u_s12_gate (
        .clk     (clk),
        .enable  (c12_lookup),
        .scan_en (scan_en),
        .gclk    (s12_clk)
    );

    rag_clock_gate u_s13_gate (
        .clk     (clk),
        .enable  (s12_lookup),
        .scan_en (scan_en),
        .gclk    (s13_clk)
    );

    // valid and round-robin flops already hold the record one edge ahead
    always @(posedge s12_clk) begin
        s12_tag             <= s11_frag_tag;
        s12_valid           <= {way1_valid[s11_frag_set], way0_valid[s11_frag_set]};
        s12_last_way        <= ~c12_way;
        s12_through         <= {c12_through & s12_record_way, c12_through & ~s12_record_way};
        s12_through_hit     <= c12_through_hit;
        s12_through_verdict <= s12_record_verdict;
    end

    always @(posedge s13_clk) begin
        s13_tag             <= s12_tag;
        s13_valid           <= s12_valid;
        s13_last_way        <= s12_last_way;
        s13_through         <= s12_through;
        s13_through_hit     <= s12_through_hit;
        s13_through_verdict <= s12_through_verdict;
        s13_way0_word       <= way0_dout[31:3];
        s13_way1_word       <= way1_dout[31:3];
    end

    // record word bits 2:0 are written as zero
    wire [2:0] unused_way0_low = way0_dout[2:0];
    wire [2:0] unused_way1_low = way1_dout[2:0];

    // s14 compare and select
    wire        c14_hit0 = s13_valid[0] & (s13_through[0] ? s13_through_hit : (s13_way0_word[28:5] == s13_tag));
    wire        c14_hit1 = s13_valid[1] & (s13_through[1] ? s13_through_hit : (s13_way1_word[28:5] == s13_tag));
    wire        c14_take1 = c14_hit1 & (~c14_hit0 | s13_last_way);
    wire [4:0]  c14_verdict0 = s13_through[0] ? s13_through_verdict : s13_way0_word[4:0];
    wire [4:0]  c14_verdict1 = s13_through[1] ? s13_through_verdict : s13_way1_word[4:0];
    wire [4:0]  c14_verdict = c14_take1 ? c14_verdict1 : c14_verdict0;

    assign c14_hit    = c14_hit0 | c14_hit1;
    assign c14_drop   = c14_verdict[4];
    assign c14_reason = c14_verdict[3:0];

endmodule
