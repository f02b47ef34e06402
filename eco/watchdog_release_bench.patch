--- a/tb/hawkmoth_tb.sv
+++ b/tb/hawkmoth_tb.sv
@@ -1,5 +1,22 @@
 `timescale 1ns/1ps
 
+// template memories and the write lock as the design drives them
+package hm_memory_log;
+  int monitors;
+  int collisions;
+  bit recording;
+  real lane0_reads[$];
+  real lane0_writes[$];
+  int lane_monitors;
+  int access_monitors;
+  int locked_writes;
+  int decode_pairs;
+  longint decode_gap = -1;
+  real decodes[$];
+  real enable_copies[$];
+  real openings[$];
+endpackage
+
 module hawkmoth_tb;
 
   import hm_model_pkg::*;
@@ -15,6 +32,9 @@
   localparam int RRST_RCLK_CYCLES = 4;
   localparam int RRST_PCLK_CYCLES = 8;
 
+  // revision of the build, set in each revision's copy of the bench
+  localparam logic [7:0] BENCH_REVISION = 8'h00;
+
   logic pclk;
   logic rclk;
   logic prst_n;
@@ -2455,11 +2475,12 @@
     int cls;
     telltale_bits_t mask;
     int edge_fail[6];
-    if (outcomes[0].revision != REVISION_ECO) begin
-      fail($sformatf("run eco needs the ECO revision, and the block shows revision 0x%02h", outcomes[0].revision));
+    if (!outcomes[0].edge_rule()) begin
+      fail($sformatf("run eco needs a revision with the edge rule, and the block shows revision 0x%02h",
+                     outcomes[0].revision));
       return;
     end
-    read_expect(ADDR_ID, {ID_NAME, REVISION_ECO, 8'(T)}, '1, 1'b0, "ID of the ECO revision");
+    read_expect(ADDR_ID, {ID_NAME, outcomes[0].revision, 8'(T)}, '1, 1'b0, "ID of a revision with the edge rule");
 
     // plane 1 leaves the last eight rows of its rectangles uncovered, plane 2 the outer eight columns
     scene_next.width = 128;
@@ -2542,13 +2563,675 @@
     require(edge_fail[2] == 0 && edge_fail[3] == 0, "no edge pixel fails at tolerance 128 or 255");
   endtask
 
+  // watchdog closures in the revisions with the watchdog release
+  localparam logic [31:0] RELEASE_COLOUR_0 = 32'hFF50_A0F0;
+  localparam logic [31:0] RELEASE_COLOUR_1 = 32'hFF20_60A0;
+  localparam int RELEASE_FRAME = 64 * 72 + 40;
+  localparam int RELEASE_PARK = RELEASE_FRAME + 400;
+  int expiry_limits[4] = '{1, 12, 13, 14};
+  int expiry_offsets[5] = '{1, 10, 11, 12, 13};
+
+  typedef struct {
+    longint sample;
+    longint answer;
+    bit write;
+    bit template;
+    int telltale;
+    bit error;
+    logic [31:0] data;
+  } access_record_t;
+
+  function automatic longint edge_of_time(real at);
+    return longint'($floor((at - pclk_period / 2.0) / pclk_period + 0.5)) + 1;
+  endfunction
+
+  // an edge counted from the closure on edge X
+  function automatic string from_closure(longint offset);
+    return (offset < 0) ? $sformatf("X-%0d", -offset) : $sformatf("X+%0d", offset);
+  endfunction
+
+  // a frame of the release run, with telltale 0's icon one step off its colour when wrong
+  function automatic hm_scene display_frame(bit wrong_icon);
+    hm_scene s;
+    s = scene_next.copy();
+    s.width = 64;
+    s.lines = 64;
+    s.hblank = 8;
+    s.vblank = 40;
+    if (wrong_icon) begin
+      s.icon_colour[0] = RELEASE_COLOUR_0 ^ 32'h0000_0001;
+    end
+    return s;
+  endfunction
+
+  // index of a scene put at the end of the plan
+  function automatic int queue_scene(hm_scene s);
+    int index;
+    index = source_frame + plan.size() + 1;
+    plan.push_back(s);
+    return index;
+  endfunction
+
+  task automatic wait_until_edge(input longint target);
+    while (pclk_edge < target) begin
+      @(posedge pclk);
+    end
+  endtask
+
+  // every planned frame played and closed
+  // A lower limit applies at once to the open frame, on an edge that the model does not place, so the limit is
+  // changed only while no frame is open.
+  task automatic settle_frames();
+    while (plan.size() > 0 || outcomes[0].layer_open || outcomes[0].tap_open) begin
+      @(posedge pclk);
+    end
+    wait_edges(20);
+  endtask
+
+  // the source stands still between the planned frames
+  task automatic release_setup(input telltale_bits_t enables);
+    hm_scene s;
+    int first;
+    scene_next.width = 64;
+    scene_next.lines = 0;
+    scene_next.hblank = 8;
+    scene_next.vblank = 200;
+    scene_next.plane_style[0] = PLANE_GRADIENT;
+    scene_next.plane_style[1] = PLANE_CLEAR;
+    scene_next.plane_style[2] = PLANE_OPAQUE;
+    scene_next.plane_style[3] = PLANE_BLOCKS;
+    set_geometry(64, 64);
+    write(ADDR_BACKGROUND, 32'h0030_5070);
+    write(ADDR_ZORDER, 32'hE4);
+    for (int p = 0; p < plane_loop; p++) begin
+      set_window(p, 1'b1, 0, 0, 63, 63);
+    end
+    write_expect(ADDR_CONTROL, 32'd1, 1'b0, "commit");
+    add_telltale(0, 0, 0, 2, STYLE_CORE, RELEASE_COLOUR_0, 0, 0, 255, 0);
+    add_telltale(1, 0, 0, 1, STYLE_CORE, RELEASE_COLOUR_1, 0, 0, 255, 0);
+    write(ADDR_WATCHDOG, 32'd300);
+    write_expect(ADDR_ENABLE, 32'(enables), 1'b0, "enable");
+
+    // one line, which the watchdog closes soon after ACTIVE is read
+    s = display_frame(1'b0);
+    s.lines = 1;
+    first = queue_scene(s);
+    wait_source_frame(first);
+    wait_edges(200);
+    read_expect(ADDR_ACTIVE, 32'(enables), '1, 1'b0, "active after the frame start");
+    read_expect(ADDR_CONTROL, 32'd0, '1, 1'b0, "no commit pending");
+  endtask
+
+  // edges of lane 0's memory within the records, as the memory's bench model saw them
+  function automatic void report_memory(string why, longint closure);
+    longint first_write;
+    longint last_read;
+    longint read_after;
+    if (hm_memory_log::monitors == 0) begin
+      $display("%s: no memory model bound, so the memory's edges are not seen", why);
+      return;
+    end
+    first_write = -1;
+    last_read = -1;
+    read_after = -1;
+    if (hm_memory_log::lane0_writes.size() > 0) begin
+      first_write = edge_of_time(hm_memory_log::lane0_writes[0]);
+    end
+    foreach (hm_memory_log::lane0_reads[i]) begin
+      if (first_write < 0 || edge_of_time(hm_memory_log::lane0_reads[i]) < first_write) begin
+        last_read = edge_of_time(hm_memory_log::lane0_reads[i]);
+      end else if (read_after < 0) begin
+        read_after = edge_of_time(hm_memory_log::lane0_reads[i]);
+      end
+    end
+    $display("%s: lane 0's memory, last read before the first template write on edge %s, first template write on edge %s, %0d writes",
+             why, from_closure(last_read - closure), (first_write < 0) ? "none" : from_closure(first_write - closure),
+             hm_memory_log::lane0_writes.size());
+    if (read_after >= 0) begin
+      fail($sformatf("%s: lane 0's memory read on edge %s, after the first template write on edge %s", why,
+                     from_closure(read_after - closure), from_closure(first_write - closure)));
+    end
+  endfunction
+
+  // the last pclk edge before the rclk edge that samples a request raised on a falling edge
+  function automatic longint fall_sample(real fall);
+    real sample_time;
+    sample_time = fall + RCLK_PERIOD / 2.0 - 0.001;
+    return pclk_edge + longint'($floor((sample_time - edge_time[pclk_edge % 64]) / pclk_period));
+  endfunction
+
+  // the first rclk falling edge after a time, and the edge on which the block samples a request raised there
+  function automatic void request_slot(input real after, output real fall, output longint sampled);
+    real first_fall;
+    first_fall = RCLK_PHASE + RCLK_PERIOD / 2.0;
+    fall = first_fall + RCLK_PERIOD * $ceil((after - first_fall) / RCLK_PERIOD);
+    if (fall <= after + 0.001) begin
+      fall = fall + RCLK_PERIOD;
+    end
+    sampled = fall_sample(fall);
+  endfunction
+
+  // a template write that reaches lane 0's memory on the edge on which the lane would fetch its word
+  // The lane's fetch edges within a line come from its fetches before the closure, and the edges from a request's
+  // sample to the memory from a first write of row 0 with the port idle. Where that write is refused, or no rclk
+  // edge fits, nothing more is written.
+  task automatic aimed_write(input string why, input longint start, input longint closure, input int line,
+                             input int rows);
+    longint fetch_offset;
+    longint latency;
+    longint target;
+    longint sampled;
+    longint edge_index;
+    real fall;
+    int writes;
+    int row;
+    int word;
+    bit found;
+    bit answered;
+    bit error;
+    logic [31:0] data;
+    if (hm_memory_log::monitors == 0) begin
+      return;
+    end
+    fetch_offset = -1;
+    foreach (hm_memory_log::lane0_reads[i]) begin
+      edge_index = edge_of_time(hm_memory_log::lane0_reads[i]);
+      if (edge_index >= start && edge_index < closure
+          && (fetch_offset < 0 || (edge_index - start) % line < fetch_offset)) begin
+        fetch_offset = (edge_index - start) % line;
+      end
+    end
+    if (fetch_offset < 0) begin
+      return;
+    end
+
+    // the write that times the path to the memory
+    repeat (8) @(negedge rclk);
+    request_slot($realtime, fall, sampled);
+    #(fall - $realtime);
+    writes = hm_memory_log::lane0_writes.size();
+    access(1'b1, template_address(0, 0, 0), scene_next.template_word[0], 1'b1, 0, answered, error, data);
+    if (error || hm_memory_log::lane0_writes.size() == writes) begin
+      return;
+    end
+    latency = edge_of_time(hm_memory_log::lane0_writes[writes]) - sampled;
+
+    // the first falling edge whose sample puts the write on a fetch of a later word of the closed frame
+    repeat (8) @(negedge rclk);
+    request_slot($realtime, fall, sampled);
+    found = 1'b0;
+    while (!found && sampled + latency < start + longint'(rows * line)) begin
+      target = sampled + latency - fetch_offset - start;
+      if (target % line < 64 && (target % line) % 16 == 0) begin
+        row = int'(target / line);
+        word = int'((target % line) / 16);
+        found = 1'b1;
+      end else begin
+        fall = fall + RCLK_PERIOD;
+        sampled = fall_sample(fall);
+      end
+    end
+    if (!found) begin
+      return;
+    end
+    #(fall - $realtime);
+    access(1'b1, template_address(0, row, word), scene_next.template_word[row * 4 + word], 1'b1, 0, answered, error,
+           data);
+    $display("%s: template write of row %0d word %0d aimed at lane 0's fetch on edge %s, %s", why, row, word,
+             from_closure(sampled + latency - closure), error ? "refused" : "accepted");
+  endtask
+
+  // ACTIVE and writes to telltale 0, which its frame still has while ENABLE no longer does, around the closure
+  task automatic closure_case(input bit stopped, input int lead);
+    hm_scene s;
+    int first;
+    int line;
+    int rows;
+    int limit;
+    longint closure;
+    longint start;
+    access_record_t records[$];
+    access_record_t r;
+    logic [31:0] data;
+    bit answered;
+    bit error;
+    bit released;
+    int k;
+    int row;
+    int word;
+    int closures;
+    string why;
+    why = $sformatf("closure with %s, accesses from edge X-%0d", stopped ? "the source stopped" : "lines going on",
+                    lead);
+    closures = outcomes[0].stat_watchdog_closures;
+    released = outcomes[0].watchdog_release();
+    settle_frames();
+
+    // Only the edges around the closure matter. The stopped source shows one line before it stops, and with lines
+    // going on the closed frame ends a few rows after the last access and the rows without a frame start take four
+    // more. The next frame is only read for ACTIVE and shows one line.
+    s = display_frame(1'b0);
+    line = s.width + s.hblank;
+    rows = stopped ? 1 : 24;
+    s.lines = rows;
+    limit = stopped ? line + 300 : 20 * line + 5;
+    write_expect(ADDR_ENABLE, 32'(pick(0, 1)), 1'b0, why);
+    write(ADDR_IRQ_STATUS, MASK_TELLTALES);
+    write_expect(ADDR_WATCHDOG, 32'(limit), 1'b0, why);
+    hm_memory_log::lane0_reads.delete();
+    hm_memory_log::lane0_writes.delete();
+    hm_memory_log::recording = 1'b1;
+    first = queue_scene(s);
+    if (stopped) begin
+      void'(queue_scene(pause_frame(limit + 600)));
+    end else begin
+      s = display_frame(1'b0);
+      s.frame_start_missing = 1'b1;
+      s.lines = 4;
+      void'(queue_scene(s));
+    end
+    s = display_frame(1'b0);
+    s.lines = 1;
+    void'(queue_scene(s));
+    wait_source_frame(first);
+    start = start_edge_of[first];
+    write_expect(ADDR_ENABLE, 32'(pick(1)), 1'b0, {why, ": telltale 0 disabled in the frame that the watchdog closes"});
+    closure = start + limit + 14;
+    wait_until_edge(closure - lead);
+    k = 0;
+    while (pclk_edge < closure + 80) begin
+      r.write = k % 2 == 1;
+      r.template = r.write && k % 4 == 3;
+      r.telltale = 0;
+      if (!r.write) begin
+        access(1'b0, ADDR_ACTIVE, '0, 1'b0, 0, answered, error, data);
+      end else if (k % 4 == 1) begin
+        access(1'b1, telltale_address(0, TT_THRESHOLD), 32'd0, 1'b0, 0, answered, error, data);
+      end else begin
+        // the word that the lane reaches next, were it still fetching
+        row = int'((pclk_edge - start) / 72);
+        word = int'(((pclk_edge - start) % 72 + 14) / 16);
+        row = (row > 63) ? 63 : row;
+        word = (word > 3) ? 3 : word;
+        access(1'b1, template_address(0, row, word), scene_next.template_word[row * 4 + word], 1'b0, 0, answered,
+               error, data);
+      end
+      r.sample = access_sample_edge - closure;
+      r.answer = edge_at(access_ack_time) - closure;
+      r.error = error;
+      r.data = data;
+      records.push_back(r);
+      k++;
+    end
+    if (!stopped) begin
+      aimed_write(why, start, closure, line, rows);
+    end
+    access(1'b1, telltale_address(1, TT_THRESHOLD), 32'd0, 1'b0, 0, answered, error, data);
+    expect_write(telltale_address(1, TT_THRESHOLD), 32'd0, 1'b1, {why, ": telltale 1 still enabled"});
+    hm_memory_log::recording = 1'b0;
+
+    // outcome of each access by the read rule of a value that changes on edge X
+    foreach (records[i]) begin
+      r = records[i];
+      if (!r.write && r.answer < 0 && r.data !== 32'(pick(0, 1))) begin
+        fail($sformatf("%s: ACTIVE read 0x%08h, answered before the closure", why, r.data));
+      end
+      if (!r.write && r.sample >= 0 && r.data !== (released ? 32'h0 : 32'(pick(0, 1)))) begin
+        fail($sformatf("%s: ACTIVE read 0x%08h, sampled after the closure", why, r.data));
+      end
+      if (r.write && r.answer < 0 && !r.error) begin
+        fail($sformatf("%s: write to telltale 0 answered before the closure was accepted", why));
+      end
+      if (r.write && r.sample >= 0 && r.error == released) begin
+        fail($sformatf("%s: write to telltale 0 sampled after the closure: reg_err %0b", why, r.error));
+      end
+      $display("%s: %s sampled after edge %s, answered after edge %s: %s", why,
+               r.write ? "write to telltale 0" : "ACTIVE read", from_closure(r.sample), from_closure(r.answer),
+               r.write ? (r.error ? "refused" : "accepted") : $sformatf("0x%08h", r.data));
+    end
+    report_memory(why, closure);
+
+    // the next frame opens with telltale 1 alone
+    wait_source_frame(first + 2);
+    wait_edges(200);
+    read_expect(ADDR_ACTIVE, 32'(pick(1)), '1, 1'b0, {why, ": next frame"});
+    check_gap(why);
+    require(outcomes[0].stat_watchdog_closures > closures, {why, ": closed by the watchdog"});
+  endtask
+
+  // the frame of one pixel on edge n, the next frame start on edge n + limit + offset, and then a frame with a
+  // wrong icon for telltale 0, which the watchdog closes within its first line
+  task automatic expiry_case(input int limit, input int offset);
+    hm_scene s;
+    int first;
+    longint start;
+    string why;
+    logic [31:0] data;
+    why = $sformatf("limit %0d, frame start on edge n+L+%0d", limit, offset);
+    settle_frames();
+    write_expect(ADDR_ENABLE, 32'(pick(0, 1)), 1'b0, why);
+    write(ADDR_IRQ_STATUS, MASK_TELLTALES);
+    write_expect(ADDR_WATCHDOG, 32'(limit), 1'b0, why);
+    first = queue_scene(short_frame(1));
+    void'(queue_scene(pause_frame(limit + offset - 1)));
+    s = display_frame(1'b1);
+    s.lines = 1;
+    void'(queue_scene(s));
+    wait_source_frame(first);
+    start = start_edge_of[first];
+    wait_source_frame(first + 2);
+    require(start_edge_of[first + 2] == start + limit + offset, $sformatf("%s: frame start on its edge", why));
+    read(ADDR_ACTIVE, data);
+    wait_until_edge(start_edge_of[first + 2] + limit + 300);
+    check_gap(why);
+    read(telltale_address(0, TT_LAST_COUNT), data);
+    read(telltale_address(1, TT_LAST_COUNT), data);
+    require(outcomes[0].last_count[0][12:0] > 0 && outcomes[0].fail_vector[0],
+            $sformatf("%s: wrong icon counted and failed", why));
+  endtask
+
+  // the same at the limit over a frame, where the frame with the wrong icon is closed by the next frame start
+  // That frame, one line long, is the next case's frame on edge n, so the chain waits for the limit once for each
+  // case. The last case clears ENABLE of telltale 1 before the frame with the wrong icon, which then takes fresh
+  // enables.
+  task automatic park_expiry_chain();
+    hm_scene s;
+    int previous;
+    int wrong;
+    int closing;
+    int offset;
+    telltale_bits_t enables;
+    longint start;
+    string why;
+    logic [31:0] data;
+    settle_frames();
+    write_expect(ADDR_ENABLE, 32'(pick(0, 1)), 1'b0, "limit over a frame");
+    write(ADDR_IRQ_STATUS, MASK_TELLTALES);
+    write_expect(ADDR_WATCHDOG, 32'(RELEASE_PARK), 1'b0, "limit over a frame");
+    s = short_frame(1);
+    previous = queue_scene(s);
+    void'(queue_scene(pause_frame(RELEASE_PARK + expiry_offsets[0] - s.frame_cycles())));
+    foreach (expiry_offsets[k]) begin
+      offset = expiry_offsets[k];
+      enables = (k < $size(expiry_offsets) - 1) ? pick(0, 1) : pick(0);
+      why = $sformatf("limit %0d, frame start on edge n+L+%0d", RELEASE_PARK, offset);
+      wrong = queue_scene(display_frame(1'b1));
+      s = display_frame(1'b0);
+      s.lines = 1;
+      closing = queue_scene(s);
+      if (k < $size(expiry_offsets) - 1) begin
+        void'(queue_scene(pause_frame(RELEASE_PARK + expiry_offsets[k + 1] - s.frame_cycles())));
+      end
+      wait_source_frame(previous);
+      start = start_edge_of[previous];
+      if (enables != pick(0, 1)) begin
+        write_expect(ADDR_ENABLE, 32'(enables), 1'b0, {why, ": enables of the next frame"});
+      end
+      wait_source_frame(wrong);
+      require(start_edge_of[wrong] == start + RELEASE_PARK + offset, $sformatf("%s: frame start on its edge", why));
+      wait_edges(300);
+      read_expect(ADDR_ACTIVE, 32'(enables), '1, 1'b0, {why, ": frame after the closure"});
+      wait_source_frame(closing);
+      wait_edges(300);
+      check_gap(why);
+      read(telltale_address(0, TT_LAST_COUNT), data);
+      read(telltale_address(1, TT_LAST_COUNT), data);
+      require(outcomes[0].last_count[0][12:0] > 0 && outcomes[0].fail_vector[0],
+              $sformatf("%s: wrong icon counted and failed", why));
+      require(!outcomes[0].status_watchdog && outcomes[0].fail_vector == pick(0),
+              $sformatf("%s: the frame closed by its successor fails telltale 0 alone", why));
+      previous = closing;
+    end
+  endtask
+
+  // the last pixel of both rectangles, (63, 63), sampled on the watchdog's expiry edge n+L or on n+L-1
+  // A frame start on edge n+L still closes the frame itself, so the watchdog's frame holds the pixels of edges n to
+  // n+L-1, and the pixel on edge n+L belongs to no frame.
+  task automatic expiry_pixel_case(input bit on_expiry);
+    int first;
+    int limit;
+    longint start;
+    logic [31:0] data;
+    string why;
+    limit = 63 * 72 + 63 + (on_expiry ? 0 : 1);
+    why = $sformatf("last pixel on edge n+L%s", on_expiry ? "" : "-1");
+    settle_frames();
+    write_expect(ADDR_ENABLE, 32'(pick(0, 1)), 1'b0, why);
+    write_expect(ADDR_WATCHDOG, 32'(limit), 1'b0, why);
+    first = queue_scene(display_frame(1'b1));
+    wait_source_frame(first);
+    start = start_edge_of[first];
+    wait_until_edge(start + limit + 300);
+    check_gap(why);
+    read(telltale_address(0, TT_LAST_COUNT), data);
+    read(telltale_address(1, TT_LAST_COUNT), data);
+    pass_note($sformatf("%s: telltale 0 counted %0d, rectangle %s", why, outcomes[0].last_count[0][12:0],
+                        outcomes[0].last_count[0][16] ? "not scanned to its end" : "scanned to its end"));
+    require(outcomes[0].status_watchdog && outcomes[0].last_count[0] == (on_expiry ? 17'h1_0FFF : 17'd4096),
+            $sformatf("%s: the frame holds the pixels up to edge n+L-1", why));
+    write_expect(ADDR_WATCHDOG, 32'(RELEASE_PARK), 1'b0, why);
+  endtask
+
+  // prst_n alone while the watchdog's closure is in the pipeline
+  task automatic release_reset_case();
+    int first;
+    longint closure;
+    bit answered;
+    bit error;
+    logic [31:0] data;
+    settle_frames();
+    write_expect(ADDR_ENABLE, 32'(pick(0, 1)), 1'b0, "prst_n before a closure");
+    write_expect(ADDR_WATCHDOG, 32'd300, 1'b0, "prst_n before a closure");
+    first = queue_scene(short_frame(1));
+    void'(queue_scene(pause_frame(1500)));
+    wait_source_frame(first);
+    closure = start_edge_of[first] + 300 + 14;
+    wait_until_edge(closure - 6);
+    reset_pclk(prst_minimum());
+    pass_note($sformatf("prst_n low for its minimum length from edge X-6 of a watchdog closure"));
+    access(1'b0, ADDR_ACTIVE, '0, 1'b1, 0, answered, error, data);
+    pass_note($sformatf("read in the first rclk cycle after prst_n rose: reg_err %0b", error));
+    wait_edges(12);
+    read_expect(ADDR_ACTIVE, 32'h0, '1, 1'b0, "ACTIVE reset");
+    read_expect(ADDR_STATUS, 32'h0, '1, 1'b0, "STATUS reset, no frame open");
+    wait_until_edge(closure + 100);
+    read_expect(ADDR_FRAME_COUNT, 32'h0, '1, 1'b0, "no closure after prst_n");
+    read_expect(ADDR_FAIL_VECTOR, 32'h0, '1, 1'b0, "no verdict after prst_n");
+    read_expect(ADDR_WATCHDOG, WATCHDOG_RESET, '1, 1'b0, "WATCHDOG reset");
+    require(outcomes[0].frame_count == 0, "no closure after prst_n");
+  endtask
+
+  // ENABLE cleared around the copy that a frame start takes of it, then a template write as soon as the port takes one
+  // The frame start on edge n copies ENABLE on n+1, and ACTIVE takes the copy on n+14. With held set, a second
+  // frame start on n+12 keeps that copy, and the watchdog closes frame n on n+L+14 while the lanes still hold it.
+  localparam int LOCK_PAUSE = 40;
+  localparam int LOCK_FIRST = -6;
+  localparam int LOCK_LAST = 7;
+  int lock_bound;
+  int lock_margin;
+
+
+  // first recorded event at or after an edge, counted from edge n
+  function automatic longint recorded_edge(real events[$], longint from, longint start);
+    foreach (events[i]) begin
+      if (edge_of_time(events[i]) >= from) begin
+        return edge_of_time(events[i]) - start;
+      end
+    end
+    return -1000;
+  endfunction
+
+  task automatic lock_case(input int limit, input bit held, input int offset);
+    int pause;
+    int first;
+    longint start;
+    longint sampled;
+    real fall;
+    logic [31:0] data;
+    bit answered;
+    bit error;
+    bit refused;
+    longint enable_sample;
+    longint copy;
+    longint opening;
+    longint enable_decode;
+    longint template_decode;
+    string why;
+    why = $sformatf("limit %0d, %s, ENABLE write sampled on edge n%s%0d", limit,
+                    held ? "next frame start on edge n+12" : "no frame start after n", (offset < 0) ? "" : "+",
+                    offset);
+    settle_frames();
+    write_expect(ADDR_ENABLE, 32'(pick(0, 1)), 1'b0, why);
+    write_expect(ADDR_WATCHDOG, 32'(limit), 1'b0, why);
+    hm_memory_log::decodes.delete();
+    hm_memory_log::enable_copies.delete();
+    hm_memory_log::openings.delete();
+    pause = queue_scene(pause_frame(LOCK_PAUSE));
+    wait_source_frame(pause);
+    hm_memory_log::recording = 1'b1;
+
+    // frame n placed around the request's sample
+    request_slot(edge_time[pclk_edge % 64] + real'(LOCK_PAUSE + 24) * pclk_period, fall, sampled);
+    start = sampled - offset;
+    void'(queue_scene(pause_frame(int'(start - start_edge_of[pause]) - LOCK_PAUSE)));
+    first = queue_scene(short_frame(1));
+    if (held) begin
+      void'(queue_scene(pause_frame(ENABLE_HOLD - 1)));
+      void'(queue_scene(short_frame(1)));
+    end
+
+    // the request rises on that falling edge, and the template write follows as fast as the handshake allows
+    #(fall - $realtime);
+    access(1'b1, ADDR_ENABLE, 32'(pick(1)), 1'b1, 0, answered, error, data);
+    expect_write(ADDR_ENABLE, 32'(pick(1)), 1'b0, {why, ": telltale 0 disabled"});
+    enable_sample = access_sample_edge;
+    access(1'b1, template_address(0, 0, 0), outcomes[0].template_word[0], 1'b0, 0, answered, refused, data);
+    require(enable_sample == sampled && start_edge_of[first] == start, {why, ": request and frame start placed"});
+    wait_until_edge(start + 2 * ENABLE_HOLD + limit + 30);
+    hm_memory_log::recording = 1'b0;
+
+    // edges as the design's own registers saw them, where the project's runs bind their recorder
+    if (hm_memory_log::access_monitors == 0) begin
+      $display("%s: template write %s", why, refused ? "refused" : "accepted");
+      return;
+    end
+    if (hm_memory_log::decodes.size() != 2) begin
+      fail($sformatf("%s: %0d accesses decoded, expected 2", why, hm_memory_log::decodes.size()));
+      return;
+    end
+    copy = recorded_edge(hm_memory_log::enable_copies, start, start);
+    opening = recorded_edge(hm_memory_log::openings, start + 1, start);
+    enable_decode = edge_of_time(hm_memory_log::decodes[0]) - start;
+    template_decode = edge_of_time(hm_memory_log::decodes[1]) - start;
+    $display("%s: ENABLE write decoded on edge n%s%0d, template write on n+%0d, %s; ENABLE copied on n+%0d, ACTIVE loaded on n+%0d",
+             why, (enable_decode < 0) ? "" : "+", enable_decode, template_decode, refused ? "refused" : "accepted", copy,
+             opening);
+    require(copy == 1 && opening == 14, {why, ": ENABLE copied on edge n+1 and ACTIVE loaded on n+14"});
+    lock_bound = int'(opening - copy + 1);
+
+    // the earliest ENABLE write that misses the copy leaves the least time before ACTIVE locks the telltale
+    if (enable_decode == copy - 1) begin
+      if (lock_margin < 0 || template_decode - opening < lock_margin) begin
+        lock_margin = int'(template_decode - opening);
+      end
+      pass_note($sformatf("%s: the earliest ENABLE write that misses the copy, and the template write %0d edges after ACTIVE's load: %s",
+                          why, template_decode - opening, refused ? "refused" : "accepted"));
+      require(refused, {why, ": template write refused once ACTIVE holds the telltale"});
+    end
+  endtask
+
+  task automatic lock_cases();
+    lock_bound = -1;
+    lock_margin = -1;
+    for (int offset = LOCK_FIRST; offset <= LOCK_LAST; offset++) begin
+      if (offset <= LOCK_FIRST + 4) begin
+        lock_case(40, 1'b0, offset);
+      end
+      if (offset > LOCK_FIRST) begin
+        lock_case(1, 1'b1, offset);
+        lock_case(11, 1'b1, offset);
+      end
+    end
+    settle_frames();
+    write_expect(ADDR_ENABLE, 32'(pick(0, 1)), 1'b0, "enables after the lock cases");
+    write_expect(ADDR_WATCHDOG, 32'(RELEASE_PARK), 1'b0, "limit after the lock cases");
+    if (hm_memory_log::access_monitors == 0 || hm_memory_log::lane_monitors == 0) begin
+      $display("register port: no write lock monitor bound, so the margin is not measured");
+      return;
+    end
+    pass_note($sformatf("register port at pclk %.2f ns: accesses in turn decoded at least %0d edges apart over %0d pairs; a template write decoded up to %0d edges after an ENABLE write that misses the copy is not locked, so the margin is %0d edges, and %0d in the aimed cases",
+                        pclk_period, hm_memory_log::decode_gap, hm_memory_log::decode_pairs, lock_bound,
+                        hm_memory_log::decode_gap - lock_bound, lock_margin));
+    require(hm_memory_log::decode_gap > lock_bound && lock_margin >= 1, "margin of the write lock");
+  endtask
+
+  task automatic run_release();
+    if (outcomes[0].revision == '0) begin
+      fail("run release needs the revision from ID");
+      return;
+    end
+    pass_note($sformatf("run release on revision 0x%02h: watchdog release %s, edge rule %s", outcomes[0].revision,
+                        outcomes[0].watchdog_release() ? "on" : "off", outcomes[0].edge_rule() ? "on" : "off"));
+    release_setup(pick(0, 1));
+    require(edge_of_time(edge_time[pclk_edge % 64]) == pclk_edge, "edges told from their times");
+
+    // ACTIVE and writes in the first cycles after a closure
+    closure_case(1'b1, 40);
+    closure_case(1'b1, 33);
+    closure_case(1'b0, 40);
+    closure_case(1'b0, 33);
+
+    // a template write right behind the ENABLE write around a frame start
+    lock_cases();
+
+    // prst_n alone in the middle of the sequence, then the display again
+    release_reset_case();
+    release_setup(pick(0, 1));
+
+    // frame starts after the expiry at small and large limits
+    foreach (expiry_limits[i]) begin
+      foreach (expiry_offsets[k]) begin
+        expiry_case(expiry_limits[i], expiry_offsets[k]);
+      end
+    end
+    park_expiry_chain();
+
+    // the pixel on the watchdog's last edge
+    expiry_pixel_case(1'b1);
+    expiry_pixel_case(1'b0);
+    report_stats("release", pick(0, 1));
+    require(outcomes[0].stat_watchdog_closures >= 20, "watchdog closures");
+  endtask
+
+  // both resets between runs of one simulation
+  task automatic restart_run();
+    fork
+      reset_pclk(prst_minimum());
+      reset_rclk(rrst_minimum(), 1'b1);
+    join
+    wait_edges(20);
+    repeat (8) @(posedge rclk);
+    scene_next = new();
+    plan.delete();
+    tap_shift = 0;
+    display_zorder = 8'hE4;
+    display_width = 128;
+    display_height = 72;
+    slot = '{0, 1, 2, 3};
+    pass_note("both resets at their minimum lengths between runs");
+  endtask
+
   // test watchdog
   initial begin
     real limit_ms;
+    #0.0005;
     limit_ms = 30.0;
     if (test_name == "workload") begin
       limit_ms = 40.0;
     end
+    if (test_name == "eco,release") begin
+      limit_ms = 60.0;
+    end
     #(limit_ms * 1.0e6);
     fail($sformatf("bench watchdog: run %s did not finish within %.0f ms of simulated time", test_name, limit_ms));
     $display("BENCH FAIL");
@@ -2558,6 +3241,19 @@
   // each run in a process of its own, which keeps the compiled bench small
   event run_start;
   event run_done;
+  string run_list;
+  string run_names[$];
+
+  function automatic void split_runs(string list);
+    int from;
+    from = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list.getc(i) == ",") begin
+        run_names.push_back(list.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
+  endfunction
 
   initial begin
     logic [31:0] id;
@@ -2565,22 +3261,44 @@
     power_on();
     pass_note($sformatf("run %s: resets released at their minimum lengths", test_name));
 
-    // the revision that the block shows decides the model's rule for edge pixels
+    // the revision that the block shows decides the model's rules, and must be the one the bench was built for
     read(ADDR_ID, id);
-    if (id[31:16] !== ID_NAME || id[7:0] !== 8'(T) || !(id[15:8] inside {REVISION_BASE, REVISION_ECO})) begin
-      fail($sformatf("ID reads 0x%08h, which names no revision of the block", id));
+    if (id[31:16] !== ID_NAME || id[7:0] !== 8'(T) || id[15:8] !== BENCH_REVISION
+        || !(id[15:8] inside {REVISION_BASE, REVISION_ECO, REVISION_FIX, REVISION_ECO_FIX})) begin
+      fail($sformatf("ID reads 0x%08h, and this bench is built for revision 0x%02h", id, BENCH_REVISION));
     end else begin
       pass_note($sformatf("ID 0x%08h, revision 0x%02h", id, id[15:8]));
     end
-    if (!(test_name inside {"normal", "registers", "geometry", "reconfig", "visibility", "tap_early", "tap_late",
-                            "reset_pclk", "reset_rclk", "workload", "frames", "eco"})) begin
-      fail($sformatf("unknown test %s", test_name));
-      $display("BENCH FAIL");
-      $finish;
+
+    // runs one after the other, with both resets between them; only release follows another run
+    run_list = test_name;
+    split_runs(run_list);
+    foreach (run_names[k]) begin
+      if (!(run_names[k] inside {"normal", "registers", "geometry", "reconfig", "visibility", "tap_early", "tap_late",
+                                 "reset_pclk", "reset_rclk", "workload", "frames", "eco", "release"})
+          || (k > 0 && run_names[k] != "release")) begin
+        fail($sformatf("unknown test %s", run_list));
+        $display("BENCH FAIL");
+        $finish;
+      end
+    end
+    foreach (run_names[k]) begin
+      if (k > 0) begin
+        restart_run();
+      end
+      test_name = run_names[k];
+      -> run_start;
+      @(run_done);
     end
-    -> run_start;
-    @(run_done);
+    test_name = run_list;
     wait_edges(200);
+    if (hm_memory_log::collisions > 0) begin
+      fail($sformatf("%0d reads and writes of one word met on one edge", hm_memory_log::collisions));
+    end
+    if (hm_memory_log::locked_writes > 0) begin
+      fail($sformatf("%0d template writes reached a lane that held the telltale's enable",
+                     hm_memory_log::locked_writes));
+    end
     if (outcomes.size() > 1) begin
       $display("note: %0d outcomes still open at the end", outcomes.size());
     end
@@ -2682,4 +3400,14 @@
     end
   end
 
+  initial begin
+    forever begin
+      @(run_start);
+      if (test_name == "release") begin
+        run_release();
+        -> run_done;
+      end
+    end
+  end
+
 endmodule
