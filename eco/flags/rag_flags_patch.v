// Logic that the release 1.1 ECO adds to the kit-update ECO netlist. Its
// ports are nets and pins of that netlist, which eco/flags/edits.tcl names.
// Equivalence checking of the edited netlist against the patched RTL proves
// that the two describe the same change.
module rag_flags_patch (
    input  wire         s6_clk,
    input  wire         clk,
    input  wire         rst_n,

    input  wire [15:0]  s5_position,
    input  wire [15:0]  s5_managed,
    input  wire [15:0]  s5_other,
    input  wire [15:0]  s5_preference_high,
    input  wire [15:0]  s5_preference_low,
    input  wire [255:0] s5_lifetime,

    input  wire [2:0]   s6_class,
    input  wire         s6_opt_cont,
    input  wire [3:0]   s8_policy,
    input  wire         s10_valid,
    input  wire         s10_drop,
    input  wire         s10_record,

    input  wire [1:0]   c11_verdict,
    input  wire [3:0]   c11_reason,
    input  wire [1:0]   c11_class,
    input  wire         c11_frag_record,
    output wire [1:0]   c11_verdict_new,
    output wire [3:0]   c11_reason_new,
    output wire [1:0]   c11_class_new,
    output wire         c11_frag_record_new,

    input  wire         rdata_hold,
    input  wire         refuse_n,
    input  wire         req_write,
    input  wire [15:2]  taken_addr,
    input  wire         core_rdata4,
    output wire         core_rdata4_new
);

    // S6: flags byte and router lifetime at the upper-layer position
    wire [15:0] lifetime_column;

    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : g_lifetime
            assign lifetime_column[k] = |s5_lifetime[16*k +: 16];
        end
    endgenerate

    wire [1:0] c6_preference = {|(s5_position & s5_preference_high), |(s5_position & s5_preference_low)};

    reg       s6_ra_managed;
    reg       s6_ra_other;
    reg [1:0] s6_ra_rank;
    reg       s6_ra_lifetime;

    always @(posedge s6_clk) begin
        s6_ra_managed  <= |(s5_position & s5_managed);
        s6_ra_other    <= |(s5_position & s5_other);
        s6_ra_rank     <= {~&c6_preference, c6_preference[0]};
        s6_ra_lifetime <= |(s5_position & lifetime_column);
    end

    // S7 to S10
    wire c7_ra_header = (s6_class == 3'd1) & ~s6_opt_cont;

    reg       s7_ra_managed;
    reg       s7_ra_other;
    reg [1:0] s7_ra_rank;
    reg       s7_ra_lifetime;
    reg       s8_ra_managed;
    reg       s8_ra_other;
    reg [1:0] s8_ra_rank;
    reg       s8_ra_lifetime;
    reg       s9_raflags;
    reg       s10_raflags;

    wire c9_rank_over = s8_ra_lifetime & (s8_policy[1:0] != 2'd0) & (s8_ra_rank > s8_policy[1:0]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s7_ra_managed  <= 1'b0;
            s7_ra_other    <= 1'b0;
            s7_ra_rank     <= 2'd0;
            s7_ra_lifetime <= 1'b0;
            s8_ra_managed  <= 1'b0;
            s8_ra_other    <= 1'b0;
            s8_ra_rank     <= 2'd0;
            s8_ra_lifetime <= 1'b0;
            s9_raflags     <= 1'b0;
            s10_raflags    <= 1'b0;
        end else begin
            s7_ra_managed  <= c7_ra_header & s6_ra_managed;
            s7_ra_other    <= c7_ra_header & s6_ra_other;
            s7_ra_rank     <= s6_ra_rank;
            s7_ra_lifetime <= c7_ra_header & s6_ra_lifetime;
            s8_ra_managed  <= s7_ra_managed;
            s8_ra_other    <= s7_ra_other;
            s8_ra_rank     <= s7_ra_rank;
            s8_ra_lifetime <= s7_ra_lifetime;
            s9_raflags     <= (s8_ra_managed & s8_policy[2]) | (s8_ra_other & s8_policy[3]) | c9_rank_over;
            s10_raflags    <= s9_raflags;
        end
    end

    // S11: RAFLAGS after MALFORMED (reason 7), ahead of everything later
    wire raflags = s10_raflags & ~s10_drop & (c11_reason != 4'd7);

    assign c11_verdict_new     = raflags ? 2'd1 : c11_verdict;
    assign c11_reason_new      = raflags ? 4'd14 : c11_reason;
    assign c11_class_new       = raflags ? 2'd0 : c11_class;
    assign c11_frag_record_new = c11_frag_record | (raflags & s10_valid & s10_record);

    // ID bit 4, the revision field, in the read data that the APB half takes.
    // The refuse register presets to 1, so the netlist keeps its complement.
    wire id_read = ~req_write & (taken_addr == 14'd0);

    assign core_rdata4_new = core_rdata4 | (~rdata_hold & refuse_n & id_read);

endmodule
