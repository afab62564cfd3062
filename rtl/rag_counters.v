module rag_counters (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,

    input  wire        s14_count,
    input  wire [7:0]  s14_count_addr,

    input  wire        cnt_rd_req,
    input  wire [7:0]  cnt_rd_addr,
    output reg         cnt_rd_done,
    output reg  [31:0] cnt_rd_data,
    input  wire        cnt_clear
);

    // s15 slot arbitration
    reg          deferred_valid;
    reg  [7:0]   deferred_addr;
    reg          read_issued;
    reg  [5:0]   read_wait;

    reg          s17_update;
    reg  [7:0]   s17_addr;

    wire         read_waiting = cnt_rd_req & ~read_issued;
    wire         read_forced = read_wait[5];

    // a read waits while a drop is deferred, so no later read can miss that drop
    wire         c15_read = read_waiting & ~deferred_valid & (~s14_count | read_forced);
    wire         c15_update = s14_count ? ~c15_read : deferred_valid;
    wire [7:0]   c15_addr = c15_read ? cnt_rd_addr : (s14_count ? s14_count_addr : deferred_addr);

    // port b writes this address at edge 16, so skip the read and forward
    wire         c15_collide = s17_update & (s17_addr == c15_addr);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            deferred_valid <= 1'b0;
            read_issued    <= 1'b0;
            read_wait      <= 6'd0;
        end else begin
            if (c15_read & s14_count) begin
                deferred_valid <= 1'b1;
            end else if (~s14_count) begin
                deferred_valid <= 1'b0;
            end
            read_issued <= c15_read | (read_issued & cnt_rd_req);
            if (~read_waiting | c15_read) begin
                read_wait <= 6'd0;
            end else if (~read_forced) begin
                read_wait <= read_wait + 6'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (c15_read & s14_count) begin
            deferred_addr <= s14_count_addr;
        end
    end

    // read pipeline
    reg          s15_rd_men;
    reg  [7:0]   s15_rd_addr;
    reg          s15_update;
    reg          s15_read;
    reg          s16_update;
    reg          s16_read;
    reg  [7:0]   s16_addr;
    reg          s17_read;
    reg          s17_counter_valid;
    reg  [31:0]  s17_dout;

    always @(posedge clk) begin
        s15_rd_men  <= rst_n & (c15_read | c15_update) & ~c15_collide;
        s15_rd_addr <= c15_addr;
        s16_addr    <= s15_rd_addr;
        s17_addr    <= s16_addr;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s15_update <= 1'b0;
            s15_read   <= 1'b0;
            s16_update <= 1'b0;
            s16_read   <= 1'b0;
            s17_update <= 1'b0;
            s17_read   <= 1'b0;
        end else begin
            s15_update <= c15_update;
            s15_read   <= c15_read;
            s16_update <= s15_update;
            s16_read   <= s15_read;
            s17_update <= s16_update;
            s17_read   <= s16_read;
        end
    end

    // counter memory
    reg          s18_wr_men;
    reg  [7:0]   s18_wr_addr;
    reg  [31:0]  s18_wr_data;
    wire [31:0]  cnt_dout;

    rag_sram_tp256x32 u_cnt (
        .clk       (clk),
        .test_mode (test_mode),
        .rd_men    (s15_rd_men),
        .rd_addr   (s15_rd_addr),
        .rd_dout   (cnt_dout),
        .wr_men    (s18_wr_men),
        .wr_addr   (s18_wr_addr),
        .wr_din    (s18_wr_data),
        .wr_bm     ({32{1'b1}})
    );

    wire s17_clk;

    rag_clock_gate u_s17_gate (
        .clk     (clk),
        .enable  (s16_update | s16_read),
        .scan_en (scan_en),
        .gclk    (s17_clk)
    );

    always @(posedge s17_clk) begin
        s17_dout <= cnt_dout;
    end

    // counter valid bits; a cleared counter reads 0
    wire [255:0] counter_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s17_counter_valid <= 1'b0;
        end else begin
            s17_counter_valid <= counter_valid[s16_addr] & ~cnt_clear;
        end
    end

    // gates open until the edge after the reset, as in rag_pending
    reg reset_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_done <= 1'b0;
        end else begin
            reset_done <= 1'b1;
        end
    end

    // one clock gate for each 16 counters, opened by their update and by a clear
    genvar group;
    generate
        for (group = 0; group < 16; group = group + 1) begin : g_valid
            reg  [15:0] valid;
            wire        update = s17_update & (s17_addr[7:4] == group);
            wire        valid_clk;

            rag_clock_gate u_valid_gate (
                .clk     (clk),
                .enable  (cnt_clear | update | ~reset_done),
                .scan_en (scan_en),
                .gclk    (valid_clk)
            );

            always @(posedge valid_clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid <= 16'd0;
                end else if (cnt_clear) begin
                    valid <= 16'd0;
                end else if (update) begin
                    valid[s17_addr[3:0]] <= 1'b1;
                end
            end

            assign counter_valid[16*group +: 16] = valid;
        end
    endgenerate

    // forwarding of the four updates ahead; entry 0 is the write register
    reg  [3:0]   forward_valid;
    reg  [7:0]   forward1_addr;
    reg  [7:0]   forward2_addr;
    reg  [7:0]   forward3_addr;
    reg  [31:0]  forward1_data;
    reg  [31:0]  forward2_data;
    reg  [31:0]  forward3_data;

    wire [3:0]   c18_match;
    reg  [31:0]  c18_count;

    assign c18_match[0] = forward_valid[0] & (s18_wr_addr == s17_addr);
    assign c18_match[1] = forward_valid[1] & (forward1_addr == s17_addr);
    assign c18_match[2] = forward_valid[2] & (forward2_addr == s17_addr);
    assign c18_match[3] = forward_valid[3] & (forward3_addr == s17_addr);

    always @(*) begin
        if (c18_match[0]) begin
            c18_count = s18_wr_data;
        end else if (c18_match[1]) begin
            c18_count = forward1_data;
        end else if (c18_match[2]) begin
            c18_count = forward2_data;
        end else if (c18_match[3]) begin
            c18_count = forward3_data;
        end else begin
            c18_count = s17_dout & {32{s17_counter_valid}};
        end
    end

    // saturating increment
    wire [31:0] c18_next = c18_count + {31'd0, ~&c18_count};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_valid <= 4'd0;
        end else if (cnt_clear) begin
            forward_valid <= 4'd0;
        end else begin
            forward_valid <= {forward_valid[2:0], s17_update};
        end
    end

    always @(posedge clk) begin
        s18_wr_men    <= rst_n & s17_update;
        s18_wr_addr   <= s17_addr;
        forward1_addr <= s18_wr_addr;
        forward2_addr <= forward1_addr;
        forward3_addr <= forward2_addr;
    end

    wire s18_clk;
    wire forward1_clk;
    wire forward2_clk;
    wire forward3_clk;
    wire read_clk;

    rag_clock_gate u_s18_gate (
        .clk     (clk),
        .enable  (s17_update),
        .scan_en (scan_en),
        .gclk    (s18_clk)
    );

    rag_clock_gate u_forward1_gate (
        .clk     (clk),
        .enable  (forward_valid[0]),
        .scan_en (scan_en),
        .gclk    (forward1_clk)
    );

    rag_clock_gate u_forward2_gate (
        .clk     (clk),
        .enable  (forward_valid[1]),
        .scan_en (scan_en),
        .gclk    (forward2_clk)
    );

    rag_clock_gate u_forward3_gate (
        .clk     (clk),
        .enable  (forward_valid[2]),
        .scan_en (scan_en),
        .gclk    (forward3_clk)
    );

    rag_clock_gate u_read_gate (
        .clk     (clk),
        .enable  (s17_read),
        .scan_en (scan_en),
        .gclk    (read_clk)
    );

    always @(posedge s18_clk) begin
        s18_wr_data <= c18_next;
    end

    always @(posedge forward1_clk) begin
        forward1_data <= s18_wr_data;
    end

    always @(posedge forward2_clk) begin
        forward2_data <= forward1_data;
    end

    always @(posedge forward3_clk) begin
        forward3_data <= forward2_data;
    end

    // apb read result
    always @(posedge read_clk) begin
        cnt_rd_data <= c18_count;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cnt_rd_done <= 1'b0;
        end else begin
            cnt_rd_done <= s17_read;
        end
    end

endmodule
