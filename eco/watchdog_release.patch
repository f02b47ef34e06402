--- a/rtl/hawkmoth.sv
+++ b/rtl/hawkmoth.sv
@@ -112,6 +112,7 @@
   logic                       close_watchdog;
   logic [31:0]                close_pixels;
   logic                       frame_open;
+  logic                       release_lanes;
 
   logic                       bus_valid [MACROS+1];
   logic                       bus_write [MACROS+1];
@@ -271,6 +272,7 @@
       .lane_ls          (lane_ls),
       .lane_fs          (lane_fs),
       .active_next      (active_next[2*lane +: 2]),
+      .frame_release    (release_lanes),
       .bus_in_valid     (bus_valid[lane]),
       .bus_in_write     (bus_write[lane]),
       .bus_in_origin    (bus_origin[lane]),
@@ -341,7 +343,8 @@
     .close_watchdog       (close_watchdog),
     .close_pixels         (close_pixels),
     .frame_open           (frame_open),
-    .frame_pending        (frame_pending)
+    .frame_pending        (frame_pending),
+    .release_lanes        (release_lanes)
   );
 
 endmodule
--- a/rtl/hm_template_lane.sv
+++ b/rtl/hm_template_lane.sv
@@ -10,6 +10,7 @@
   input  logic                 lane_ls,
   input  logic                 lane_fs,
   input  logic [1:0]           active_next,
+  input  logic                 frame_release,
 
   input  logic                 bus_in_valid,
   input  logic                 bus_in_write,
@@ -77,6 +78,8 @@
       if (copy_fs) begin
         frame_seen <= 1'b1;
         frame_active <= active_next;
+      end else if (frame_release) begin
+        frame_active <= '0;
       end
       if (copy_de) begin
         position_x <= next_x;
--- a/rtl/hm_verdict.sv
+++ b/rtl/hm_verdict.sv
@@ -22,7 +22,8 @@
   output logic                       close_watchdog,
   output logic [31:0]                close_pixels,
   output logic                       frame_open,
-  output logic                       frame_pending
+  output logic                       frame_pending,
+  output logic                       release_lanes
 );
 
   localparam int MARKER_STAGES = 12;
@@ -72,6 +73,11 @@
   assign close_pixels = pixel_count;
   assign counting = check_valid & frame_open & ~close_by_watchdog;
 
+  // A watchdog closure ends every telltale's frame. The lanes keep their enables when a frame-start pixel has
+  // already passed them, since they then hold the next frame's enables, and the verdicts' set is kept with
+  // them, so that ACTIVE shows every telltale whose lane can still fetch.
+  assign release_lanes = close_by_watchdog & ~(|start_marker[MARKER_STAGES-2:0]);
+
   // frame state
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -82,6 +88,9 @@
       active <= active_next;
     end else if (close_by_watchdog) begin
       frame_open <= 1'b0;
+      if (release_lanes) begin
+        active <= '0;
+      end
     end
   end
 
