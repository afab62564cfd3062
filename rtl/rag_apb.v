module rag_apb (
    input  wire        pclk,
    input  wire        apb_rst_n,
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        apb_core_rst_n,
    input  wire        scan_en,

    input  wire        apb_sel,
    input  wire        apb_enable,
    input  wire        apb_write,
    input  wire [15:0] apb_addr,
    input  wire [31:0] apb_wdata,
    output reg  [31:0] apb_rdata,
    output reg         apb_ready,
    output reg         apb_slverr,

    output reg         req_valid,
    output reg         req_write,
    output wire [15:0] req_addr,
    output reg  [31:0] req_wdata,
    input  wire        req_done,
    input  wire [31:0] req_rdata,
    input  wire        req_error
);

    // request, pclk to clk
    reg         request;
    reg         held_write;
    reg  [15:2] held_addr;
    reg  [31:0] held_wdata;
    wire        request_seen;

    // answer and core state, clk to pclk
    reg         idle;
    reg         ack;
    reg         core_error;
    reg  [31:0] core_rdata;
    wire        core_up;
    wire        core_idle;
    wire        core_ack;

    rag_sync #(.WIDTH(3)) u_core_sync (
        .clk   (pclk),
        .rst_n (apb_rst_n),
        .d     ({core_rst_n, idle, ack}),
        .q     ({core_up, core_idle, core_ack})
    );

    rag_sync #(.WIDTH(1)) u_request_sync (
        .clk   (clk),
        .rst_n (apb_core_rst_n),
        .d     (request),
        .q     (request_seen)
    );

    // pclk half
    reg         reset_wait;

    // the setup phase may fall into the apb reset, so an unanswered access phase also starts a transfer
    wire transfer = apb_sel & ~(apb_enable & apb_ready);
    wire start    = ~request & transfer & core_idle;
    wire launch   = start & core_up;
    wire waiting  = request & ~reset_wait;
    wire refused  = ~core_up & (start | waiting | (reset_wait & transfer));
    wire answered = core_up & core_ack & waiting;

    // a request caught by a core reset stays raised until the core has refused it
    wire withdraw = core_up & core_ack & request;

    always @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            request    <= 1'b0;
            reset_wait <= 1'b0;
            apb_ready  <= 1'b0;
            apb_slverr <= 1'b0;
            apb_rdata  <= 32'd0;
        end else begin
            request    <= launch | (request & ~withdraw);
            reset_wait <= request & ~withdraw & (reset_wait | ~core_up);
            apb_ready  <= refused | answered;
            apb_slverr <= refused | (answered & core_error);
            apb_rdata  <= core_rdata & {32{answered}};
        end
    end

    wire held_clk;

    rag_clock_gate u_held_gate (
        .clk     (pclk),
        .enable  (launch),
        .scan_en (scan_en),
        .gclk    (held_clk)
    );

    always @(posedge held_clk) begin
        if (launch) begin
            held_write <= apb_write;
            held_addr  <= apb_addr[15:2];
            held_wdata <= apb_wdata;
        end
    end

    // core half
    reg         refuse;
    reg         in_flight;
    reg  [15:2] taken_addr;

    wire take   = request_seen & ~in_flight & ~ack & ~refuse;
    wire answer = request_seen & ~ack & (req_done | refuse);

    // after a core reset a raised request is answered with an error and never executed
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            refuse    <= 1'b1;
            in_flight <= 1'b0;
            req_valid <= 1'b0;
        end else begin
            refuse    <= refuse & request_seen;
            in_flight <= take | (in_flight & ~req_done);
            req_valid <= take;
        end
    end

    // idle and the acknowledge survive a core reset and are cleared by the apb reset,
    // so a transfer taken before presetn holds off the next one until the core has
    // finished it, and an answer stays unchanged until the pclk half has taken it
    always @(posedge clk or negedge apb_core_rst_n) begin
        if (!apb_core_rst_n) begin
            idle <= 1'b0;
            ack  <= 1'b0;
        end else begin
            idle <= ~request_seen & (~in_flight | req_done);
            ack  <= answer | (ack & request_seen);
        end
    end

    wire take_clk;
    wire answer_clk;

    rag_clock_gate u_take_gate (
        .clk     (clk),
        .enable  (take),
        .scan_en (scan_en),
        .gclk    (take_clk)
    );

    rag_clock_gate u_answer_gate (
        .clk     (clk),
        .enable  (answer),
        .scan_en (scan_en),
        .gclk    (answer_clk)
    );

    always @(posedge take_clk) begin
        if (take) begin
            req_write  <= held_write;
            taken_addr <= held_addr;
            req_wdata  <= held_wdata;
        end
    end

    always @(posedge answer_clk) begin
        if (answer) begin
            core_error <= refuse | req_error;
            core_rdata <= req_rdata & {32{~refuse}};
        end
    end

    assign req_addr = {taken_addr, 2'b00};

endmodule
