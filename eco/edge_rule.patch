--- a/rtl/hm_checker.sv
+++ b/rtl/hm_checker.sv
@@ -23,6 +23,7 @@
 
   localparam logic [1:0] CLASS_BACKGROUND = 2'd0;
   localparam logic [1:0] CLASS_CORE = 2'd1;
+  localparam logic [1:0] CLASS_EDGE = 2'd2;
 
   logic [13:3]                 valid_at;
   logic [12:2]                 load_enable;
@@ -142,8 +143,14 @@
   always_comb begin
     for (int telltale = 0; telltale < TELLTALES; telltale++) begin
       logic colour_fail;
+      logic [7:0] half_difference;
+      logic edge_fail;
 
       colour_fail = colour_difference[telltale] > tt_tolerance[telltale];
+      // Edge pixels take twice the tolerance. A difference exceeds twice the tolerance exactly when its half,
+      // rounded up, exceeds the tolerance, and that half fits eight bits.
+      half_difference = {1'b0, colour_difference[telltale][7:1]} + {7'd0, colour_difference[telltale][0]};
+      edge_fail = half_difference > tt_tolerance[telltale];
       next_local_fail[telltale] = 1'b0;
       next_prediction_checked[telltale] = 1'b0;
       if (cls_hit[telltale]) begin
@@ -155,6 +162,9 @@
             next_local_fail[telltale] = colour_fail | occluded[telltale];
             next_prediction_checked[telltale] = 1'b1;
           end
+          CLASS_EDGE: begin
+            next_local_fail[telltale] = edge_fail;
+          end
           default: begin
           end
         endcase
