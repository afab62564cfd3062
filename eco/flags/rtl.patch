diff --git a/rtl/rag_classify.v b/rtl/rag_classify.v
index d6ad100..4b9d1bb 100644
--- a/rtl/rag_classify.v
+++ b/rtl/rag_classify.v
@@ -62,7 +62,11 @@ module rag_classify (
     output reg  [7:0]    s6_hold_nh,
     output reg  [2:0]    s6_hold_count,
     output reg           s6_chain_err,
-    output reg           s6_tag_bad
+    output reg           s6_tag_bad,
+    output reg           s6_ra_managed,
+    output reg           s6_ra_other,
+    output reg  [1:0]    s6_ra_rank,
+    output reg           s6_ra_lifetime
 );
 
     localparam [2:0] KIND_ICMP = 3'd1;
@@ -125,6 +129,31 @@ module rag_classify (
         end
     endgenerate
 
+    // ra flags byte (icmpv6 byte 5) and router lifetime (bytes 6 and 7)
+    wire [15:0] managed_column;
+    wire [15:0] other_column;
+    wire [15:0] preference_high_column;
+    wire [15:0] preference_low_column;
+    wire [15:0] lifetime_column;
+
+    generate
+        for (k = 0; k < 16; k = k + 1) begin : g_flags
+            assign managed_column[k]         = s5_window[983-64*k];
+            assign other_column[k]           = s5_window[982-64*k];
+            assign preference_high_column[k] = s5_window[980-64*k];
+            assign preference_low_column[k]  = s5_window[979-64*k];
+            assign lifetime_column[k]        = |s5_window[975-64*k -: 16];
+        end
+    endgenerate
+
+    wire       c6_ra_managed  = |(s5_position & managed_column);
+    wire       c6_ra_other    = |(s5_position & other_column);
+    wire [1:0] c6_preference  = {|(s5_position & preference_high_column), |(s5_position & preference_low_column)};
+    wire       c6_ra_lifetime = |(s5_position & lifetime_column);
+
+    // rank: low (11) 1, medium (00) and reserved (10) 2, high (01) 3
+    wire [1:0] c6_ra_rank = {~&c6_preference, c6_preference[0]};
+
     wire [31:0] c6_ident = ident_at[s5_frag_position];
 
     // fragment key, ipv6 identification rotated left by 8
@@ -194,6 +223,10 @@ module rag_classify (
         s6_hold_count       <= s5_count;
         s6_chain_err        <= c6_chain_err;
         s6_tag_bad          <= s5_tag_bad;
+        s6_ra_managed       <= c6_ra_managed;
+        s6_ra_other         <= c6_ra_other;
+        s6_ra_rank          <= c6_ra_rank;
+        s6_ra_lifetime      <= c6_ra_lifetime;
     end
 
 endmodule
diff --git a/rtl/rag_config.v b/rtl/rag_config.v
index a3358b6..8f2fe2e 100644
--- a/rtl/rag_config.v
+++ b/rtl/rag_config.v
@@ -37,7 +37,8 @@ module rag_config #(
     output reg          cnt_clear
 );
 
-    localparam [31:0] ID_VALUE = 32'h5241_4700 + OPTION_SLOTS;
+    localparam [3:0]  REVISION = 4'd1;
+    localparam [31:0] ID_VALUE = 32'h5241_4700 + {24'd0, REVISION, 4'd0} + OPTION_SLOTS;
 
     // address decode
     wire [3:0] word          = req_addr[5:2];
diff --git a/rtl/rag_guard.v b/rtl/rag_guard.v
index 975d722..218f742 100644
--- a/rtl/rag_guard.v
+++ b/rtl/rag_guard.v
@@ -192,6 +192,10 @@ module rag_guard #(
     wire [2:0]   s6_hold_count;
     wire         s6_chain_err;
     wire         s6_tag_bad;
+    wire         s6_ra_managed;
+    wire         s6_ra_other;
+    wire [1:0]   s6_ra_rank;
+    wire         s6_ra_lifetime;
 
     wire          s2_valid;
     wire [1023:0] s2_window;
@@ -409,7 +413,11 @@ module rag_guard #(
         .s6_hold_nh          (s6_hold_nh),
         .s6_hold_count       (s6_hold_count),
         .s6_chain_err        (s6_chain_err),
-        .s6_tag_bad          (s6_tag_bad)
+        .s6_tag_bad          (s6_tag_bad),
+        .s6_ra_managed       (s6_ra_managed),
+        .s6_ra_other         (s6_ra_other),
+        .s6_ra_rank          (s6_ra_rank),
+        .s6_ra_lifetime      (s6_ra_lifetime)
     );
 
     // option walk and slots, S7 to S10
@@ -541,6 +549,11 @@ module rag_guard #(
         .s6_chain_err        (s6_chain_err),
         .s6_tag_bad          (s6_tag_bad),
         .s6_busy             (s6_busy),
+        .s6_ra_managed       (s6_ra_managed),
+        .s6_ra_other         (s6_ra_other),
+        .s6_ra_rank          (s6_ra_rank),
+        .s6_ra_lifetime      (s6_ra_lifetime),
+        .s8_ra_policy        (s8_pfx_row[78:75]),
         .s8_opt_malformed    (s8_opt_malformed),
         .s8_overrun          (s8_overrun),
         .s8_opt_resume       (s8_opt_resume),
diff --git a/rtl/rag_policy.v b/rtl/rag_policy.v
index 42ad761..6b3a191 100644
--- a/rtl/rag_policy.v
+++ b/rtl/rag_policy.v
@@ -28,6 +28,11 @@ module rag_policy #(
     input  wire                    s6_chain_err,
     input  wire                    s6_tag_bad,
     input  wire                    s6_busy,
+    input  wire                    s6_ra_managed,
+    input  wire                    s6_ra_other,
+    input  wire [1:0]              s6_ra_rank,
+    input  wire                    s6_ra_lifetime,
+    input  wire [3:0]              s8_ra_policy,
     input  wire                    s8_opt_malformed,
     input  wire                    s8_overrun,
     input  wire [11:0]             s8_opt_resume,
@@ -66,6 +71,7 @@ module rag_policy #(
     localparam [3:0] REASON_TAG          = 4'd11;
     localparam [3:0] REASON_PENDING      = 4'd12;
     localparam [3:0] REASON_BUSY         = 4'd13;
+    localparam [3:0] REASON_RAFLAGS      = 4'd14;
 
     // counter classes
     localparam [1:0] COUNT_RA      = 2'd0;
@@ -119,6 +125,51 @@ module rag_policy #(
         end
     end
 
+    // ra flags, judged only in a window that holds the ra header
+    wire c7_ra_header = c7_ra & c7_first;
+
+    reg       s7_ra_managed;
+    reg       s7_ra_other;
+    reg [1:0] s7_ra_rank;
+    reg       s7_ra_lifetime;
+    reg       s8_ra_managed;
+    reg       s8_ra_other;
+    reg [1:0] s8_ra_rank;
+    reg       s8_ra_lifetime;
+    reg       s9_raflags;
+    reg       s10_raflags;
+
+    // s8_ra_policy is row bits 78:75: O forbidden, M forbidden, maximum preference
+    wire [1:0] c9_ra_maximum = s8_ra_policy[1:0];
+    wire       c9_ra_rank_over = s8_ra_lifetime & (c9_ra_maximum != 2'd0) & (s8_ra_rank > c9_ra_maximum);
+    wire       c9_raflags = (s8_ra_managed & s8_ra_policy[2]) | (s8_ra_other & s8_ra_policy[3]) | c9_ra_rank_over;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            s7_ra_managed  <= 1'b0;
+            s7_ra_other    <= 1'b0;
+            s7_ra_rank     <= 2'd0;
+            s7_ra_lifetime <= 1'b0;
+            s8_ra_managed  <= 1'b0;
+            s8_ra_other    <= 1'b0;
+            s8_ra_rank     <= 2'd0;
+            s8_ra_lifetime <= 1'b0;
+            s9_raflags     <= 1'b0;
+            s10_raflags    <= 1'b0;
+        end else begin
+            s7_ra_managed  <= c7_ra_header & s6_ra_managed;
+            s7_ra_other    <= c7_ra_header & s6_ra_other;
+            s7_ra_rank     <= s6_ra_rank;
+            s7_ra_lifetime <= c7_ra_header & s6_ra_lifetime;
+            s8_ra_managed  <= s7_ra_managed;
+            s8_ra_other    <= s7_ra_other;
+            s8_ra_rank     <= s7_ra_rank;
+            s8_ra_lifetime <= s7_ra_lifetime;
+            s9_raflags     <= c9_raflags;
+            s10_raflags    <= s9_raflags;
+        end
+    end
+
     // the lookup hit that SOURCE still needs, one bit per kind
     wire [2:0] c7_want_hit = {3{c7_first & ~s6_hits_from_entry}} & {c7_dhcp4, c7_dhcp6, c7_ra};
 
@@ -476,6 +527,9 @@ module rag_policy #(
             c11_reason = s10_reason;
         end else if (s10_options & c11_malformed) begin
             c11_reason = REASON_MALFORMED;
+        end else if (s10_raflags) begin
+            c11_reason = REASON_RAFLAGS;
+            c11_class  = COUNT_RA;
         end else if (s10_options & c11_prefix_bad) begin
             c11_reason = REASON_PREFIX;
         end else if ((s10_overrun | s10_chain_hold) & s10_pending) begin
