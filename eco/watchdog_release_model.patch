--- a/tb/hm_model_pkg.sv
+++ b/tb/hm_model_pkg.sv
@@ -5,6 +5,9 @@
   localparam int STROBE_LATENCY = 3;
   localparam int ENABLE_HOLD = 12;
 
+  // frame starts sampled on the last 11 edges before a watchdog closure reaches the tap stage have loaded the lanes
+  localparam int LANES_LOADED = 11;
+
   // edges from the tap stage of a pixel to the outputs and registers that it changes
   localparam int CLOSE_DELAY = 2;
   localparam int OPEN_DELAY = 2;
@@ -49,6 +52,8 @@
   localparam logic [15:0] ID_NAME = 16'h484D;
   localparam logic [7:0] REVISION_BASE = 8'h01;
   localparam logic [7:0] REVISION_ECO = 8'h02;
+  localparam logic [7:0] REVISION_FIX = 8'h03;
+  localparam logic [7:0] REVISION_ECO_FIX = 8'h04;
   localparam logic [31:0] MASK_TELLTALES = 32'((64'd1 << TELLTALES) - 1);
   localparam logic [31:0] GEOMETRY_RESET = 32'h02D0_0780;
   localparam logic [31:0] ZORDER_RESET = 32'h0000_00E4;
@@ -186,6 +191,7 @@
     logic [1:0] kind;
     logic value;
     logic geometry;
+    logic released;
     telltale_bits_t bits;
     telltale_bits_t active;
     logic [31:0] pixels;
@@ -257,8 +263,10 @@
     view_change_t view_changes[$];
     longint strobe_rise_edge;
     longint watchdog_tap_edge;
+    longint watchdog_tap_later[$];
     longint last_frame_start_edge;
     bit coming_enable_copy;
+    longint coming_edge;
 
     // read-visible history of pixel-driven registers
     dynamic_t history_value[HISTORY];
@@ -328,6 +336,7 @@
       write_data = '0;
       write_request_edge = 0;
       revision = '0;
+      coming_edge = 0;
       reset_pclk(0);
     endfunction
 
@@ -388,8 +397,10 @@
       c.view_changes = view_changes;
       c.strobe_rise_edge = strobe_rise_edge;
       c.watchdog_tap_edge = watchdog_tap_edge;
+      c.watchdog_tap_later = watchdog_tap_later;
       c.last_frame_start_edge = last_frame_start_edge;
       c.coming_enable_copy = coming_enable_copy;
+      c.coming_edge = coming_edge;
       c.history_value = history_value;
       c.history_edge = history_edge;
       c.history_count = history_count;
@@ -484,6 +495,7 @@
       view_changes.delete();
       strobe_rise_edge = -1;
       watchdog_tap_edge = -1;
+      watchdog_tap_later.delete();
       last_frame_start_edge = edge_index - 1000;
       coming_enable_copy = 1'b0;
       last_active = '0;
@@ -524,6 +536,9 @@
             view.last_count = c.counts;
             view.frame_count = view.frame_count + 1;
             view.status[2] = c.value;
+            if (c.released && watchdog_release()) begin
+              view.active = '0;
+            end
             view.status[1] = c.geometry;
             if (c.value) begin
               view.status[4] = 1'b0;
@@ -818,7 +833,7 @@
       if (a == ADDR_ZORDER && !zorder_valid(data[7:0])) begin
         return 1'b1;
       end
-      if (t >= 0 && (enable[t] || active[t])) begin
+      if (t >= 0 && locked(t)) begin
         return 1'b1;
       end
       if (t >= 0 && field == TT_ORIGIN) begin
@@ -898,6 +913,9 @@
       if (closure_event && a == ADDR_IRQ_STATUS) begin
         return 1'b1;
       end
+      if (t >= 0 && !enable[t] && active_changes(t, coming_edge)) begin
+        return 1'b1;
+      end
       if (!frame_start_event) begin
         return 1'b0;
       end
@@ -926,6 +944,7 @@
                                 output bit frame_start_event, output bit closure_event);
       entry_t e;
       e = ring[slot(edge_index - TAP_LATENCY)];
+      coming_edge = edge_index;
       frame_start_event = !ignore && de && frame_start;
       coming_enable_copy = frame_start_event && edge_index - last_frame_start_edge > ENABLE_HOLD;
       closure_event = (e.valid && e.frame_start && e.edge_index == 64'(edge_index - TAP_LATENCY))
@@ -944,6 +963,7 @@
       strobe_until_start = 1'b0;
       strobe_rise_edge = -1;
       watchdog_tap_edge = -1;
+      watchdog_tap_later.delete();
       last_frame_start_edge = -1000000;
       for (int i = 0; i < RING; i++) begin
         ring[i] = '0;
@@ -969,7 +989,7 @@
           || write_valid != o.write_valid || write_done != o.write_done
           || read_checks.size() != o.read_checks.size() || last_frame_start_edge != o.last_frame_start_edge
           || view != o.view || view_changes != o.view_changes || strobe_state != o.strobe_state
-          || watchdog_tap_edge != o.watchdog_tap_edge) begin
+          || watchdog_tap_edge != o.watchdog_tap_edge || watchdog_tap_later != o.watchdog_tap_later) begin
         return 1'b0;
       end
       for (int p = 0; p < plane_loop; p++) begin
@@ -1039,6 +1059,7 @@
       change.kind = VIEW_CLOSE;
       change.value = by_watchdog;
       change.geometry = by_watchdog ? 1'b0 : geometry_fault;
+      change.released = by_watchdog && edge_index - last_frame_start_edge > LANES_LOADED;
       change.bits = verdict;
       change.active = tap_active;
       change.pixels = 32'(pixels);
@@ -1058,6 +1079,9 @@
       view_change_t opened;
       if (watchdog_tap_edge == edge_index) begin
         watchdog_tap_edge = -1;
+        if (watchdog_tap_later.size() > 0) begin
+          watchdog_tap_edge = watchdog_tap_later.pop_front();
+        end
         if (tap_open) begin
           close_frame(1'b0, 1'b1, 0, edge_index);
         end
@@ -1130,6 +1154,44 @@
       return {ID_NAME, revision, 8'(TELLTALES)};
     endfunction
 
+    // rules of each revision
+    function bit edge_rule();
+      return revision inside {REVISION_ECO, REVISION_ECO_FIX};
+    endfunction
+
+    function bit watchdog_release();
+      return revision inside {REVISION_FIX, REVISION_ECO_FIX};
+    endfunction
+
+    // write lock of a telltale's settings and template
+    // The fix revisions lock on ACTIVE as a read sees it, which a watchdog closure clears unless a later frame start
+    // has already loaded the lanes. The released rule keeps the enables of the frame at the layer stage, which differ
+    // from ACTIVE only within 14 edges of a frame start.
+    function bit locked(int t);
+      if (watchdog_release()) begin
+        return enable[t] || view.active[t];
+      end
+      return enable[t] || active[t];
+    endfunction
+
+    // ACTIVE bit t changes on this edge, so a write to that telltale may fall on either side of it
+    function bit active_changes(int t, longint edge_index);
+      if (!watchdog_release()) begin
+        return 1'b0;
+      end
+      foreach (view_changes[i]) begin
+        if (longint'(view_changes[i].due) == edge_index) begin
+          if (view_changes[i].kind == VIEW_OPEN && view_changes[i].bits[t] != view.active[t]) begin
+            return 1'b1;
+          end
+          if (view_changes[i].kind == VIEW_CLOSE && view_changes[i].released && view.active[t]) begin
+            return 1'b1;
+          end
+        end
+      end
+      return 1'b0;
+    endfunction
+
     // colour check of telltale t against a limit, with the alpha of an uncovered plane taken as 0
     function bit colour_outside(int t, logic [127:0] planes, logic [3:0] covered, int limit);
       int plane;
@@ -1239,7 +1301,7 @@
               stat_edge[t]++;
 
               // edge pixels of the ECO revision at twice the tolerance
-              if (revision == REVISION_ECO) begin
+              if (edge_rule()) begin
                 e.edge_fail[t] = colour_outside(t, planes, covered, 2 * int'(tt_limits[t][7:0]));
               end
             end
@@ -1281,7 +1343,12 @@
       // pixels sampled up to the expiry are counted before the watchdog closes the frame
       if (watchdog_due(edge_index)) begin
         layer_open = 1'b0;
-        watchdog_tap_edge = edge_index + TAP_LATENCY - 1;
+        // at a limit under 12 the next frame can expire before this closure reaches the tap stage
+        if (watchdog_tap_edge >= 0) begin
+          watchdog_tap_later.push_back(edge_index + TAP_LATENCY - 1);
+        end else begin
+          watchdog_tap_edge = edge_index + TAP_LATENCY - 1;
+        end
       end
       if (ignore) begin
         ring[slot(edge_index)] = '0;
