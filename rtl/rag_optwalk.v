module rag_optwalk #(
    parameter OPTION_SLOTS = 8
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      scan_en,
    input  wire                      s6_valid,
    input  wire [1023:0]             s6_window,
    input  wire                      s6_is_ra,
    input  wire [5:0]                s6_opt_pos,
    input  wire [10:0]               s6_base,
    input  wire [11:0]               s6_pkt_end,
    output wire [1023:0]             s8_window,
    output reg  [OPTION_SLOTS-1:0]   s8_slot_valid,
    output reg  [4*OPTION_SLOTS-1:0] s8_slot_pos,
    output reg                       s8_opt_malformed,
    output reg                       s8_overrun,
    output reg  [11:0]               s8_opt_resume
);

    localparam N = OPTION_SLOTS;

    // S7 builds jump tables over 1 to JUMPS options, so S8 needs two
    // table steps to reach option N
    localparam JUMPS = (N + 1) / 2;

    // position 16 is the end of the window and jumps to itself
    function [16:0] decode;
        input [4:0] position;
        integer i;
        begin
            for (i = 0; i < 17; i = i + 1)
                decode[i] = (position == i[4:0]);
        end
    endfunction

    function [4:0] follow;
        input [79:0] rows;
        input [16:0] at;
        integer i;
        begin
            follow = {at[16], 4'd0};
            for (i = 0; i < 16; i = i + 1)
                follow = follow | ({5{at[i]}} & rows[5*i +: 5]);
        end
    endfunction

    wire c7_enable = s6_valid & s6_is_ra;

    wire gclk7;
    wire gclk8;

    rag_clock_gate u_gate_s7 (
        .clk     (clk),
        .enable  (c7_enable),
        .scan_en (scan_en),
        .gclk    (gclk7)
    );

    // bytes from window byte 0 to the packet end, negative when E < B
    wire [12:0] c7_remaining = {1'b0, s6_pkt_end} - {2'b00, s6_base};
    wire        c7_ended     = c7_remaining[12];

    // status and next option at each position
    wire [15:0]   c7_ok;
    wire [15:0]   c7_bad;
    wire [16:0]   c7_live;
    wire [15:0]   c7_exit_live;
    wire [16*5*JUMPS-1:0] c7_jump;

    genvar q;
    genvar j;
    generate
        for (q = 0; q < 16; q = q + 1) begin : g_row
            localparam [8:0] ROW = q;

            wire [7:0]  kind   = s6_window[1023-64*q -: 8];
            wire [7:0]  length = s6_window[1015-64*q -: 8];
            wire [8:0]  reach  = {1'b0, length} + ROW;
            wire        done   = c7_ended | ({ROW, 3'b000} >= c7_remaining[11:0]);
            wire        beyond = {reach, 3'b000} > c7_remaining[11:0];
            wire        empty  = (length == 8'd0);
            wire        fits   = (reach <= 9'd16);
            wire        prefix = (kind == 8'd3);
            wire        pass   = ~fits & ~prefix;

            assign c7_live[q] = ~done;
            assign c7_bad[q]  = ~done & (empty | beyond | (prefix & (length != 8'd4)));
            assign c7_ok[q]   = ~done & ~empty & ~beyond & (fits | pass);

            // an option that runs past the window is passed unread unless it
            // is a prefix option, so a continuation always moves on
            assign c7_exit_live[q] = ~c7_ended & ({reach, 3'b000} < c7_remaining[11:0]);

            // the jump ignores E, which keeps the subtraction off the table
            // path, and the status flags end the walk in S8
            assign c7_jump[5*q +: 5] = (~empty & fits) ? reach[4:0] : (~empty & pass) ? 5'd16 : ROW[4:0];
        end

        // jumps over j options from two shorter jumps
        for (j = 2; j <= JUMPS; j = j + 1) begin : g_table
            for (q = 0; q < 16; q = q + 1) begin : g_row
                wire [4:0]  first = c7_jump[80*(j/2-1) + 5*q +: 5];
                wire [16:0] at    = decode(first) & ({17{1'b1}} << q);

                assign c7_jump[80*(j-1) + 5*q +: 5] = follow(c7_jump[80*(j-j/2-1) +: 80], at);
            end
        end
    endgenerate

    // start beyond the window
    wire       c7_far          = (s6_opt_pos[5:4] != 2'b00);
    wire [5:0] c7_far_position = c7_far ? s6_opt_pos : 6'd16;
    wire [4:0] c7_start        = c7_far ? 5'd16 : {1'b0, s6_opt_pos[3:0]};

    assign c7_live[16] = c7_far & ~c7_ended & ({3'b000, c7_far_position, 3'b000} < c7_remaining[11:0]);

    reg                    s7_active;
    reg [16*5*JUMPS-1:0]   s7_jump;
    reg [15:0]             s7_ok;
    reg [15:0]             s7_bad;
    reg [16:0]             s7_live;
    reg [15:0]             s7_exit_live;
    wire [127:0]           s7_length;
    reg [4:0]              s7_start;
    reg [5:0]              s7_far_position;
    reg [10:0]             s7_base;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s7_active <= 1'b0;
        end else begin
            s7_active <= c7_enable;
        end
    end

    always @(posedge gclk7) begin
        s7_jump         <= c7_jump;
        s7_ok           <= c7_ok;
        s7_bad          <= c7_bad;
        s7_live         <= c7_live;
        s7_exit_live    <= c7_exit_live;
        s7_start        <= c7_start;
        s7_far_position <= c7_far_position;
        s7_base         <= s6_base;
    end

    // walk
    wire [5*(N+1)-1:0]  c8_position;
    wire [17*(N+1)-1:0] c8_at;
    wire [N-1:0]        c8_ok;
    wire [N-1:0]        c8_bad;

    genvar k;
    generate
        assign c8_position[4:0] = s7_start;

        for (k = 1; k <= N; k = k + 1) begin : g_step
            if (k <= JUMPS) begin : g_near
                assign c8_position[5*k +: 5] = follow(s7_jump[80*(k-1) +: 80], c8_at[16:0]);
            end else begin : g_far
                assign c8_position[5*k +: 5] = follow(s7_jump[80*(k-JUMPS-1) +: 80], c8_at[17*JUMPS +: 17]);
            end
        end

        for (k = 0; k <= N; k = k + 1) begin : g_decode
            assign c8_at[17*k +: 17] = decode(c8_position[5*k +: 5]);
        end

        // a zero length or a prefix option that spills jumps to itself, and
        // a failed position makes the RA malformed whatever follows it
        for (k = 0; k < N; k = k + 1) begin : g_slot
            assign c8_ok[k]  = |(c8_at[17*k +: 17] & {1'b0, s7_ok});
            assign c8_bad[k] = |(c8_at[17*k +: 17] & {1'b0, s7_bad});
        end
    endgenerate

    // the checked option that leaves the window, and where the walk goes on
    wire [159:0] c8_row_high;

    generate
        for (q = 0; q < 16; q = q + 1) begin : g_exit
            localparam [9:0] ROW = q;

            assign c8_row_high[10*q +: 10] = {2'b00, s7_base[10:3]} + {2'b00, s7_length[8*q +: 8]} + ROW;
        end
    endgenerate

    reg [15:0] c8_exit;
    reg [9:0]  c8_exit_high;

    integer row;
    integer step;
    always @(*) begin
        c8_exit_high = 10'd0;
        for (row = 0; row < 16; row = row + 1) begin
            c8_exit[row] = 1'b0;
            for (step = 0; step < N; step = step + 1)
                c8_exit[row] = c8_exit[row] | c8_at[17*step+row];
            c8_exit[row] = c8_exit[row] & s7_jump[5*row+4];
            c8_exit_high = c8_exit_high | ({10{c8_exit[row]}} & c8_row_high[10*row +: 10]);
        end
    end

    wire c8_malformed = |c8_bad;
    wire c8_exit_live = |(c8_exit & s7_exit_live);
    wire c8_overrun   = (|(c8_at[17*N +: 16] & s7_live[15:0]) | (c8_at[17*N+16] & (s7_live[16] | c8_exit_live))) & ~c8_malformed;

    // an overrun resumes at the last position reached, or past the option
    // that left the window; beyond 4,095 it saturates, which is a PENDING drop
    wire [4:0] c8_last            = c8_position[5*N +: 5];
    wire       c8_left            = c8_last[4] & ~s7_start[4];
    wire [5:0] c8_resume_position = c8_last[4] ? s7_far_position : {2'b00, c8_last[3:0]};
    wire [9:0] c8_last_high       = {2'b00, s7_base[10:3]} + {4'b0000, c8_resume_position};
    wire [9:0] c8_high            = c8_left ? c8_exit_high : c8_last_high;
    wire [8:0] c8_resume_high     = c8_high[9] ? 9'h1ff : c8_high[8:0];
    wire [2:0] c8_resume_low      = c8_high[9] ? 3'h7 : s7_base[2:0];

    reg  [4*N-1:0] c8_slot_pos;

    integer slot;
    always @(*) begin
        for (slot = 0; slot < N; slot = slot + 1)
            c8_slot_pos[4*slot +: 4] = c8_position[5*slot +: 4];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s8_slot_valid    <= {N{1'b0}};
            s8_opt_malformed <= 1'b0;
            s8_overrun       <= 1'b0;
        end else begin
            s8_slot_valid    <= {N{s7_active}} & c8_ok;
            s8_opt_malformed <= s7_active & c8_malformed;
            s8_overrun       <= s7_active & c8_overrun;
        end
    end

    rag_clock_gate u_gate_s8 (
        .clk     (clk),
        .enable  (s7_active),
        .scan_en (scan_en),
        .gclk    (gclk8)
    );

    always @(posedge gclk8) begin
        s8_slot_pos   <= c8_slot_pos;
        s8_opt_resume <= {c8_resume_high, c8_resume_low};
    end

    // window carry, with bytes 3 to 7 only at positions 2 to 14 (the
    // prefixes of options at 0 to 12)
    generate
        for (q = 0; q < 16; q = q + 1) begin : g_carry
            reg [23:0] s7_head;
            reg [23:0] s8_head;

            always @(posedge gclk7)
                s7_head <= s6_window[1023-64*q -: 24];

            assign s7_length[8*q +: 8] = s7_head[15:8];

            always @(posedge gclk8)
                s8_head <= s7_head;

            assign s8_window[1023-64*q -: 24] = s8_head;

            if (q >= 2 && q <= 14) begin : g_prefix
                reg [39:0] s7_tail;
                reg [39:0] s8_tail;

                always @(posedge gclk7)
                    s7_tail <= s6_window[999-64*q -: 40];

                always @(posedge gclk8)
                    s8_tail <= s7_tail;

                assign s8_window[999-64*q -: 40] = s8_tail;
            end else begin : g_unread
                assign s8_window[999-64*q -: 40] = 40'd0;
            end
        end
    endgenerate

    wire unused_window = &{1'b0, s6_window[999:960], s6_window[935:896], s6_window[39:0]};

endmodule
