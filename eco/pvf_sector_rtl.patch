diff --git a/rtl/sector/pvf_sector.v b/rtl/sector/pvf_sector.v
index 5fc55cc..0896bc9 100644
--- a/rtl/sector/pvf_sector.v
+++ b/rtl/sector/pvf_sector.v
@@ -134,6 +134,7 @@ module pvf_sector #(
     wire          asc_score_valid;
     wire          asc_score_end;
     wire [8:0]    asc_score_index;
+    wire          asc_score_veto;
     wire [7:0]    asc_score;
 
     // ------------------------------------------------------------------------
@@ -341,7 +342,8 @@ module pvf_sector #(
         .score_valid  (asc_score_valid),
         .score_end    (asc_score_end),
         .score_index  (asc_score_index),
-        .score        (asc_score)
+        .score        (asc_score),
+        .score_veto   (asc_score_veto)
     );
 
     sector_score_out u_score_out (
@@ -352,6 +354,7 @@ module pvf_sector #(
         .in_end      (asc_score_end),
         .in_index    (asc_score_index),
         .in_score    (asc_score),
+        .in_veto     (asc_score_veto),
         .score_valid (score_valid),
         .score_last  (score_last),
         .score_data  (score_data)
diff --git a/rtl/sector/sector_assoc_engine.v b/rtl/sector/sector_assoc_engine.v
index 3e91e2f..5ccd456 100644
--- a/rtl/sector/sector_assoc_engine.v
+++ b/rtl/sector/sector_assoc_engine.v
@@ -33,7 +33,8 @@ module sector_assoc_engine #(
     output reg          score_valid,
     output reg          score_end,
     output reg  [8:0]   score_index,
-    output reg  [7:0]   score
+    output reg  [7:0]   score,
+    output wire         score_veto
 );
 
     // With N_MAC = 8 ten multipliers take two hidden nodes a clock, eight for
@@ -602,6 +603,24 @@ module sector_assoc_engine #(
         end
     end
 
+    // ------------------------------------------------------------------------
+    // Distance limit veto
+    // ------------------------------------------------------------------------
+
+    // The held distance stays until the next issue, three clocks or more,
+    // so six stages bring it to the clock in which the score register is
+    // read (DEPTH + 1 after the issue).
+    localparam LIMIT_STAGES = 6;
+
+    wire                    at_limit = &features_held[30:24];
+    reg  [LIMIT_STAGES:1]   limit_pipe;
+
+    always @(posedge clk) begin
+        limit_pipe <= {limit_pipe[LIMIT_STAGES-1:1], at_limit};
+    end
+
+    assign score_veto = limit_pipe[LIMIT_STAGES];
+
     always @(posedge clk) begin
         if (output_valid & final_phase) begin
             score_index <= pipe_index[DEPTH];
diff --git a/rtl/sector/sector_score_out.v b/rtl/sector/sector_score_out.v
index 53e9e86..e64523f 100644
--- a/rtl/sector/sector_score_out.v
+++ b/rtl/sector/sector_score_out.v
@@ -11,6 +11,7 @@ module sector_score_out (
     input  wire        in_end,
     input  wire [8:0]  in_index,
     input  wire [7:0]  in_score,
+    input  wire        in_veto,
 
     output reg         score_valid,
     output reg         score_last,
@@ -33,9 +34,10 @@ module sector_score_out (
         end
     end
 
+    // A track at the distance limit keeps its score but never its flag.
     always @(posedge clk) begin
         if (in_valid) begin
-            score_data <= {in_index, in_score, in_score >= score_min};
+            score_data <= {in_index, in_score, (in_score >= score_min) & ~in_veto};
         end
     end
 
