module rag_pending (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,

    input  wire        s0_valid,
    input  wire        s0_cont,
    input  wire [9:0]  s0_tag,
    output reg         p2_tag_ok,
    output reg  [63:0] p2_entry,
    output reg  [10:0] p2_base,

    input  wire        s11_hold,
    input  wire [63:0] s11_hold_entry,
    input  wire [10:0] s11_resume,
    output wire        c12_alloc_ok,
    output wire [9:0]  c12_tag,

    input  wire [15:0] cfg_age,
    output reg  [6:0]  pend_in_use
);

    integer k;

    // entry state
    wire [63:0]  entry_valid;
    wire [255:0] entry_generation;
    wire [703:0] entry_base;

    // write queue
    reg  [1:0]   slot_valid;
    reg          queue_head;
    reg  [5:0]   slot0_index;
    reg  [5:0]   slot1_index;
    reg  [63:0]  slot0_entry;
    reg  [63:0]  slot1_entry;

    // continuation read
    reg          s1_read;
    reg          s1_tag_ok;
    reg  [5:0]   s1_index;
    reg          s1_bypass;
    reg          s1_bypass_slot;

    // tag check and claim
    wire [5:0]   s0_index = s0_tag[9:4];
    wire         c1_read = s0_valid & s0_cont;
    wire [3:0]   c1_generation = entry_generation[4*s0_index +: 4];
    wire         c1_tag_ok = c1_read & entry_valid[s0_index] & (c1_generation == s0_tag[3:0]);
    wire [63:0]  c1_claim = {63'd0, c1_tag_ok} << s0_index;

    // queued entries for the read bypass, newest wins
    wire         c1_match0 = slot_valid[0] & (slot0_index == s0_index);
    wire         c1_match1 = slot_valid[1] & (slot1_index == s0_index);
    wire         c1_bypass_slot = (c1_match0 & c1_match1) ? ~queue_head : c1_match1;

    // lowest free entry, with its generation
    wire         c12_any_free;
    wire [5:0]   c12_index;
    wire [3:0]   c12_old_generation;

    genvar level;
    genvar node;
    generate
        for (level = 0; level <= 6; level = level + 1) begin : g_level
            wire [(64>>level)-1:0]   free;
            wire [6*(64>>level)-1:0] index;
            wire [4*(64>>level)-1:0] generation;

            if (level == 0) begin : g_leaf
                assign free       = ~entry_valid;
                assign index      = {384{1'b0}};
                assign generation = entry_generation;
            end else begin : g_node
                for (node = 0; node < (64>>level); node = node + 1) begin : g_pair
                    wire       low_free  = g_level[level-1].free[2*node];
                    wire       high_free = g_level[level-1].free[2*node+1];
                    wire [5:0] low_index  = g_level[level-1].index[12*node +: 6];
                    wire [5:0] high_index = g_level[level-1].index[12*node+6 +: 6];
                    wire [5:0] high_bit   = 6'd1 << (level - 1);

                    assign free[node]             = low_free | high_free;
                    assign index[6*node +: 6]      = low_free ? low_index : (high_index | high_bit);
                    assign generation[4*node +: 4] = low_free ? g_level[level-1].generation[8*node +: 4]
                                                              : g_level[level-1].generation[8*node+4 +: 4];
                end
            end
        end
    endgenerate

    assign c12_any_free       = g_level[6].free[0];
    assign c12_index          = g_level[6].index;
    assign c12_old_generation = g_level[6].generation;

    // allocation
    wire         queue_full = &slot_valid;
    wire [3:0]   c12_generation = c12_old_generation + 4'd1;
    wire [63:0]  c12_alloc = {63'd0, c12_alloc_ok} << c12_index;
    wire         c12_slot = slot_valid[queue_head] ? ~queue_head : queue_head;

    assign c12_alloc_ok = s11_hold & c12_any_free & ~queue_full;
    assign c12_tag      = {c12_index, c12_generation};

    // ageing tick, registered to keep the compare off the entry update
    reg  [15:0]  age_count;
    reg          age_tick;
    wire         age_on = |cfg_age;
    wire         age_wrap = age_on & ({1'b0, age_count} + 17'd1 >= {1'b0, cfg_age});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            age_count <= 16'd0;
            age_tick  <= 1'b0;
        end else begin
            age_tick <= age_wrap;
            if (age_wrap | ~age_on) begin
                age_count <= 16'd0;
            end else begin
                age_count <= age_count + 16'd1;
            end
        end
    end

    // The entry gates stay open until the edge after the reset. The reset pins need no clock,
    // but a simulation that starts in reset sees no falling reset edge and resets the flops
    // only at a clock edge. A register holds the gates open, so the reset tree drives no gate logic.
    reg reset_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_done <= 1'b0;
        end else begin
            reset_done <= 1'b1;
        end
    end

    // entries, one clock gate each
    // The gate opens on every continuation read of the entry's index, because the generation
    // compare is too deep to stand ahead of the gate. The flops' own logic still decides the claim.
    genvar entry;
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : g_entry
            reg         valid;
            reg  [3:0]  generation;
            reg  [1:0]  age;
            reg  [10:0] base;
            wire        enable = c12_alloc[entry] | (c1_read & (s0_index == entry)) | (age_tick & valid) | ~reset_done;
            wire        entry_clk;

            rag_clock_gate u_entry_gate (
                .clk     (clk),
                .enable  (enable),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid      <= 1'b0;
                    generation <= 4'd0;
                    age        <= 2'd0;
                end else begin
                    if (c12_alloc[entry]) begin
                        valid      <= 1'b1;
                        generation <= c12_generation;
                        age        <= 2'd0;
                    end else if (c1_claim[entry]) begin
                        valid <= 1'b0;
                    end else if (age_tick & valid) begin
                        // freed at the third tick after allocation
                        if (age == 2'd2) begin
                            valid <= 1'b0;
                        end else begin
                            age <= age + 2'd1;
                        end
                    end
                end
            end

            always @(posedge entry_clk) begin
                if (c12_alloc[entry]) begin
                    base <= s11_resume;
                end
            end

            assign entry_valid[entry]             = valid;
            assign entry_generation[4*entry +: 4] = generation;
            assign entry_base[11*entry +: 11]     = base;
        end
    endgenerate

    // write queue, drained in cycles without a continuation read
    wire         queue_write = ~c1_read & (|slot_valid);
    wire         enqueue0 = c12_alloc_ok & ~c12_slot;
    wire         enqueue1 = c12_alloc_ok & c12_slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= 2'd0;
            queue_head <= 1'b0;
        end else begin
            if (queue_write) begin
                queue_head <= ~queue_head;
            end
            if (enqueue0) begin
                slot_valid[0] <= 1'b1;
            end else if (queue_write & ~queue_head) begin
                slot_valid[0] <= 1'b0;
            end
            if (enqueue1) begin
                slot_valid[1] <= 1'b1;
            end else if (queue_write & queue_head) begin
                slot_valid[1] <= 1'b0;
            end
        end
    end

    wire slot0_clk;
    wire slot1_clk;

    rag_clock_gate u_slot0_gate (
        .clk     (clk),
        .enable  (enqueue0),
        .scan_en (scan_en),
        .gclk    (slot0_clk)
    );

    rag_clock_gate u_slot1_gate (
        .clk     (clk),
        .enable  (enqueue1),
        .scan_en (scan_en),
        .gclk    (slot1_clk)
    );

    always @(posedge slot0_clk) begin
        slot0_index <= c12_index;
        slot0_entry <= s11_hold_entry;
    end

    always @(posedge slot1_clk) begin
        slot1_index <= c12_index;
        slot1_entry <= s11_hold_entry;
    end

    // entry memory
    wire [63:0] pend_dout;

    rag_sram_sp64x64 u_pend (
        .clk       (clk),
        .test_mode (test_mode),
        .men       (c1_read | queue_write),
        .wen       (~c1_read),
        .addr      (c1_read ? s0_index : (queue_head ? slot1_index : slot0_index)),
        .din       (queue_head ? slot1_entry : slot0_entry),
        .bm        ({64{1'b1}}),
        .dout      (pend_dout)
    );

    // s1 and p2 registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_read   <= 1'b0;
            s1_tag_ok <= 1'b0;
            p2_tag_ok <= 1'b0;
        end else begin
            s1_read   <= c1_read;
            s1_tag_ok <= c1_tag_ok;
            p2_tag_ok <= s1_tag_ok;
        end
    end

    always @(posedge clk) begin
        s1_index       <= s0_index;
        s1_bypass      <= c1_match0 | c1_match1;
        s1_bypass_slot <= c1_bypass_slot;
    end

    wire p2_clk;

    rag_clock_gate u_p2_gate (
        .clk     (clk),
        .enable  (s1_read),
        .scan_en (scan_en),
        .gclk    (p2_clk)
    );

    // the bypass slot cannot drain or refill before edge 2: edge 1 is a read
    always @(posedge p2_clk) begin
        if (s1_bypass) begin
            p2_entry <= s1_bypass_slot ? slot1_entry : slot0_entry;
        end else begin
            p2_entry <= pend_dout;
        end
        p2_base <= entry_base[11*s1_index +: 11];
    end

    // entries in use
    reg [6:0] valid_count;

    always @(*) begin
        valid_count = 7'd0;
        for (k = 0; k < 64; k = k + 1) begin
            valid_count = valid_count + {6'd0, entry_valid[k]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_in_use <= 7'd0;
        end else begin
            pend_in_use <= valid_count;
        end
    end

endmodule
