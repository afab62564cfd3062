module rag_config #(
    parameter OPTION_SLOTS = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         req_valid,
    input  wire         req_write,
    input  wire [15:0]  req_addr,
    input  wire [31:0]  req_wdata,
    output wire         req_done,
    output wire [31:0]  req_rdata,
    output wire         req_error,

    output wire         cfg_enable,
    output wire         cfg_monitor,
    output wire [15:0]  cfg_age,
    output wire [127:0] cfg_roles,
    input  wire [6:0]   pend_in_use,

    input  wire         c6_lookup,
    output wire         c6_lookup_go,
    output reg          s6_busy,
    output wire         tbl_grant,
    output wire         tbl_write,
    output wire         tbl_clear,
    output wire [3:0]   tbl_mem,
    output wire [7:0]   tbl_row,
    output wire         tbl_half,
    output wire [31:0]  tbl_wdata,
    input  wire [255:0] s8_src_data,
    input  wire [319:0] s8_pfx_row,

    output reg          cnt_rd_req,
    output wire [7:0]   cnt_rd_addr,
    input  wire         cnt_rd_done,
    input  wire [31:0]  cnt_rd_data,
    output reg          cnt_clear
);

    localparam [3:0]  REVISION = 4'd2;
    localparam [31:0] ID_VALUE = 32'h5241_4700 + {24'd0, REVISION, 4'd0} + OPTION_SLOTS;

    // address decode
    wire [3:0] word          = req_addr[5:2];
    wire       register_page = (req_addr[15:6] == 10'd0);
    wire       sel_id        = register_page & (word == 4'd0);
    wire       sel_ctrl      = register_page & (word == 4'd1);
    wire       sel_cmd       = register_page & (word == 4'd2);
    wire       sel_status    = register_page & (word == 4'd3);
    wire       sel_age       = register_page & (word == 4'd4);
    wire       sel_role      = register_page & (word[3:2] == 2'b10);
    wire       sel_counter   = (req_addr[15:10] == 6'b000100);
    wire       sel_source    = (req_addr[15:13] == 3'b010);
    wire       sel_prefix    = req_addr[15] & ~req_addr[14] & (~req_addr[13] | (req_addr[12:11] == 2'b00));
    wire       sel_table     = sel_source | sel_prefix;

    wire mapped    = sel_id | sel_ctrl | sel_cmd | sel_status | sel_age | sel_role | sel_counter | sel_table;
    wire read_only = sel_id | sel_status | sel_counter;

    assign req_error = ~mapped | (req_write & read_only);

    wire register_write = req_valid & req_write & register_page;

    // control registers
    reg         enable;
    reg         monitor;
    reg  [15:0] age;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            enable <= 1'b0;
        else if (register_write & sel_ctrl)
            enable <= req_wdata[0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            monitor <= 1'b0;
        else if (register_write & sel_ctrl)
            monitor <= req_wdata[1];
    end

    // gates open until the edge after the reset, as in rag_pending
    reg reset_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reset_done <= 1'b0;
        else
            reset_done <= 1'b1;
    end

    wire age_write = register_write & sel_age;
    wire age_clk;

    rag_clock_gate u_age_gate (
        .clk     (clk),
        .enable  (age_write | ~reset_done),
        .scan_en (scan_en),
        .gclk    (age_clk)
    );

    always @(posedge age_clk or negedge rst_n) begin
        if (!rst_n)
            age <= 16'd4096;
        else if (age_write)
            age <= req_wdata[15:0];
    end

    // port roles, one clock gate per word
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_role
            reg [31:0] role;
            wire       role_write = register_write & sel_role & (word[1:0] == k);
            wire       role_clk;

            rag_clock_gate u_role_gate (
                .clk     (clk),
                .enable  (role_write | ~reset_done),
                .scan_en (scan_en),
                .gclk    (role_clk)
            );

            always @(posedge role_clk or negedge rst_n) begin
                if (!rst_n)
                    role <= 32'd0;
                else if (role_write)
                    role <= req_wdata;
            end

            assign cfg_roles[32*k +: 32] = role;
        end
    endgenerate

    assign cfg_enable  = enable;
    assign cfg_monitor = monitor;
    assign cfg_age    = age;

    // commands
    wire clear_start = register_write & sel_cmd & req_wdata[0];

    reg        clear_running;
    reg  [7:0] clear_row;

    // a clear command during a sweep lets the sweep run on, since no table write can come between
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_running <= 1'b0;
            clear_row     <= 8'd0;
            cnt_clear     <= 1'b0;
        end else begin
            clear_running <= clear_start | (clear_running & ~(&clear_row));
            clear_row     <= clear_row + {7'd0, clear_running};
            cnt_clear     <= register_write & sel_cmd & req_wdata[1];
        end
    end

    // table access arbiter
    reg        table_pending;
    reg  [5:0] wait_count;

    // wait_count stops at 32, where bit 5 forces the grant
    wire access_due   = table_pending & ~clear_running;
    wire access_force = access_due & wait_count[5];
    wire access_grant = access_due & (~c6_lookup | wait_count[5]);

    assign tbl_grant    = clear_running | access_grant;
    assign c6_lookup_go = c6_lookup & ~clear_running & ~access_force;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_pending <= 1'b0;
            wait_count    <= 6'd0;
            s6_busy       <= 1'b0;
        end else begin
            table_pending <= (table_pending & ~access_grant) | (req_valid & sel_table);
            s6_busy       <= c6_lookup & (clear_running | access_force);
            if (access_grant)
                wait_count <= 6'd0;
            else if (access_due)
                wait_count <= wait_count + 6'd1;
        end
    end

    assign tbl_clear = clear_running;
    assign tbl_write = req_write;
    assign tbl_mem   = sel_prefix ? {1'b0, req_addr[13:11]} + 4'd4 : {2'b00, req_addr[12:11]};
    assign tbl_row   = clear_running ? clear_row : req_addr[10:3];
    assign tbl_half  = req_addr[2];
    assign tbl_wdata = req_wdata;

    // completion
    reg        reply;
    reg  [2:0] table_read;

    // read data reaches s8 two edges after the pin registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reply      <= 1'b0;
            table_read <= 3'd0;
            cnt_rd_req <= 1'b0;
        end else begin
            reply      <= (req_valid & ~sel_table & ~(sel_counter & ~req_write)) | (access_grant & req_write);
            table_read <= {table_read[1:0], access_grant & ~req_write};
            cnt_rd_req <= (cnt_rd_req & ~cnt_rd_done) | (req_valid & sel_counter & ~req_write);
        end
    end

    assign cnt_rd_addr = req_addr[9:2];
    assign req_done    = reply | table_read[2] | cnt_rd_done;

    // read data
    reg  [31:0] register_data;

    always @(*) begin
        case (word)
            4'd0:    register_data = ID_VALUE;
            4'd1:    register_data = {30'd0, monitor, enable};
            4'd3:    register_data = {17'd0, pend_in_use, 7'd0, clear_running};
            4'd4:    register_data = {16'd0, age};
            4'd8:    register_data = cfg_roles[31:0];
            4'd9:    register_data = cfg_roles[63:32];
            4'd10:   register_data = cfg_roles[95:64];
            4'd11:   register_data = cfg_roles[127:96];
            default: register_data = 32'd0;
        endcase
    end

    wire [575:0] table_words = {s8_pfx_row, s8_src_data};
    wire [287:0] table_halves;
    reg  [31:0]  table_data;

    generate
        for (k = 0; k < 9; k = k + 1) begin : g_half
            assign table_halves[32*k +: 32] = tbl_half ? table_words[64*k+32 +: 32] : table_words[64*k +: 32];
        end
    endgenerate

    always @(*) begin
        case (tbl_mem)
            4'd0:    table_data = table_halves[31:0];
            4'd1:    table_data = table_halves[63:32];
            4'd2:    table_data = table_halves[95:64];
            4'd3:    table_data = table_halves[127:96];
            4'd4:    table_data = table_halves[159:128];
            4'd5:    table_data = table_halves[191:160];
            4'd6:    table_data = table_halves[223:192];
            4'd7:    table_data = table_halves[255:224];
            default: table_data = table_halves[287:256];
        endcase
    end

    wire read_register = ~req_write & register_page;
    wire read_table    = ~req_write & sel_table;
    wire read_counter  = ~req_write & sel_counter;

    assign req_rdata = (register_data & {32{read_register}})
                     | (table_data & {32{read_table}})
                     | (cnt_rd_data & {32{read_counter}});

endmodule
