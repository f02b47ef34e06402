package hm_model_pkg;

  localparam int TELLTALES = 20;
  localparam int TAP_LATENCY = 12;
  localparam int STROBE_LATENCY = 3;
  localparam int ENABLE_HOLD = 12;

  // edges from the tap stage of a pixel to the outputs and registers that it changes
  localparam int CLOSE_DELAY = 2;
  localparam int OPEN_DELAY = 2;
  localparam int COMMIT_DELAY = 1;

  localparam int HISTORY = 256;
  localparam int RING = 16;
  localparam int TEMPLATE_WORDS = 256;
  localparam int MAX_COUNT = 8191;

  typedef logic [TELLTALES-1:0] telltale_bits_t;

  // loop bounds kept in variables, because a constant bound lets the simulator's compiler copy the body for every pass
  int telltale_loop = TELLTALES;
  int plane_loop = 4;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_GEOMETRY = 16'h000C;
  localparam logic [15:0] ADDR_ENABLE = 16'h0010;
  localparam logic [15:0] ADDR_ACTIVE = 16'h0014;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0018;
  localparam logic [15:0] ADDR_IRQ_MASK = 16'h001C;
  localparam logic [15:0] ADDR_BACKGROUND = 16'h0020;
  localparam logic [15:0] ADDR_ZORDER = 16'h0024;
  localparam logic [15:0] ADDR_WATCHDOG = 16'h0028;
  localparam logic [15:0] ADDR_FRAME_COUNT = 16'h002C;
  localparam logic [15:0] ADDR_PIXEL_COUNT = 16'h0030;
  localparam logic [15:0] ADDR_FAIL_VECTOR = 16'h0034;
  localparam logic [15:0] ADDR_WINDOW = 16'h0100;
  localparam logic [15:0] ADDR_TELLTALE = 16'h0400;
  localparam logic [15:0] ADDR_TEMPLATE = 16'h4000;

  localparam int TT_ORIGIN = 0;
  localparam int TT_COLOUR = 1;
  localparam int TT_LIMITS = 2;
  localparam int TT_THRESHOLD = 3;
  localparam int TT_LAST_COUNT = 4;

  localparam logic [15:0] ID_NAME = 16'h484D;
  localparam logic [7:0] REVISION_BASE = 8'h01;
  localparam logic [7:0] REVISION_ECO = 8'h02;
  localparam logic [31:0] MASK_TELLTALES = 32'((64'd1 << TELLTALES) - 1);
  localparam logic [31:0] GEOMETRY_RESET = 32'h02D0_0780;
  localparam logic [31:0] ZORDER_RESET = 32'h0000_00E4;
  localparam logic [31:0] WATCHDOG_RESET = 32'h0020_0000;

  // bits that a register keeps
  localparam logic [31:0] MASK_GEOMETRY = 32'h07FF_07FF;
  localparam logic [31:0] MASK_WINDOW_START = 32'h87FF_07FF;
  localparam logic [31:0] MASK_WINDOW_END = 32'h07FF_07FF;
  localparam logic [31:0] MASK_BACKGROUND = 32'h00FF_FFFF;
  localparam logic [31:0] MASK_ZORDER = 32'h0000_00FF;
  localparam logic [31:0] MASK_WATCHDOG = 32'h00FF_FFFF;
  localparam logic [31:0] MASK_ORIGIN = 32'h37FF_07FF;
  localparam logic [31:0] MASK_LIMITS = 32'h0000_FFFF;
  localparam logic [31:0] MASK_THRESHOLD = 32'h0000_1FFF;

  function automatic logic [15:0] telltale_address(int t, int field);
    return 16'(ADDR_TELLTALE + 32 * t + 4 * field);
  endfunction

  function automatic logic [15:0] template_address(int t, int row, int word);
    return 16'(ADDR_TEMPLATE + 1024 * t + 16 * row + 4 * word);
  endfunction

  function automatic logic [15:0] window_address(int plane, int last);
    return 16'(ADDR_WINDOW + 8 * plane + 4 * last);
  endfunction

  // one over stage: x / 255 rounded to nearest
  function automatic logic [7:0] over_channel(logic [7:0] alpha, logic [7:0] source, logic [7:0] below);
    int unsigned x;
    int unsigned y;
    x = int'(alpha) * int'(source) + (255 - int'(alpha)) * int'(below);
    y = (x + 128 + ((x + 128) >> 8)) >> 8;
    return y[7:0];
  endfunction

  function automatic logic [23:0] over_pixel(logic [7:0] alpha, logic [23:0] source, logic [23:0] below);
    logic [23:0] result;
    for (int c = 0; c < 3; c++) begin
      result[8*c +: 8] = over_channel(alpha, source[8*c +: 8], below[8*c +: 8]);
    end
    return result;
  endfunction

  function automatic bit zorder_valid(logic [7:0] zorder);
    logic [3:0] seen;
    seen = '0;
    for (int l = 0; l < 4; l++) begin
      seen[zorder[2*l +: 2]] = 1'b1;
    end
    return seen == 4'hF;
  endfunction

  function automatic int level_of_plane(logic [7:0] zorder, int plane);
    int level;
    level = 0;
    for (int l = 0; l < 4; l++) begin
      if (int'(zorder[2*l +: 2]) == plane) begin
        level = l;
      end
    end
    return level;
  endfunction

  function automatic int channel_distance(logic [7:0] a, logic [7:0] b);
    return (a > b) ? int'(a) - int'(b) : int'(b) - int'(a);
  endfunction

  // small deterministic generator, the same in every simulator
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] v;
    v = value;
    v = v ^ (v >> 16);
    v = v * 32'h7FEB_352D;
    v = v ^ (v >> 15);
    v = v * 32'h846C_A68B;
    v = v ^ (v >> 16);
    return v;
  endfunction

  // pixel record between the layer stage and the tap stage
  typedef struct packed {
    logic [63:0] edge_index;
    logic valid;
    logic frame_start;
    logic [31:0] frame;
    logic [23:0] prediction;
    telltale_bits_t active;
    telltale_bits_t check_background;
    telltale_bits_t check_core;
    telltale_bits_t core_fail;
    telltale_bits_t colour_fail;
    telltale_bits_t occlusion_fail;
    telltale_bits_t edge_fail;
    telltale_bits_t end_seen;
    logic close_valid;
    logic close_geometry;
    logic [31:0] close_pixels;
    logic [31:0] close_frame;
  } entry_t;

  // registers that pixel events change, as a read sees them
  typedef struct packed {
    logic pending;
    logic [4:0] status;
    telltale_bits_t active;
    telltale_bits_t irq_status;
    logic [31:0] frame_count;
    logic [31:0] pixel_count;
    telltale_bits_t fail_vector;
    telltale_bits_t last_active;
    logic [TELLTALES-1:0][16:0] last_count;
  } dynamic_t;

  typedef struct packed {
    logic [15:0] address;
    logic [31:0] data;
    logic [63:0] low;
    logic [63:0] high;
  } read_check_t;

  localparam int OUT_STROBE = 0;
  localparam int OUT_IRQ = 1;
  localparam int OUT_FAIL = 2;

  localparam int VIEW_CLOSE = 0;
  localparam int VIEW_OPEN = 1;
  localparam int VIEW_STROBE = 2;
  localparam int VIEW_COMMIT = 3;

  // a change of the registers and outputs, due on a later edge
  typedef struct packed {
    logic [63:0] due;
    logic [1:0] kind;
    logic value;
    logic geometry;
    telltale_bits_t bits;
    telltale_bits_t active;
    logic [31:0] pixels;
    logic [TELLTALES-1:0][16:0] counts;
  } view_change_t;

  class hm_model;

    // settings: written copies and those in force
    logic [31:0] window_start_written[4];
    logic [31:0] window_end_written[4];
    logic [31:0] window_start_force[4];
    logic [31:0] window_end_force[4];
    logic [31:0] zorder_written;
    logic [31:0] zorder_force;
    logic [31:0] background_written;
    logic [31:0] background_force;
    logic [31:0] geometry_written;
    logic [31:0] geometry_force;
    logic pending;
    telltale_bits_t enable;
    telltale_bits_t active;
    telltale_bits_t irq_status;
    telltale_bits_t irq_mask;
    telltale_bits_t fail_vector;
    logic [31:0] watchdog;
    logic [31:0] tt_origin[TELLTALES];
    logic [31:0] tt_colour[TELLTALES];
    logic [31:0] tt_limits[TELLTALES];
    logic [31:0] tt_threshold[TELLTALES];
    logic [16:0] last_count[TELLTALES];
    telltale_bits_t last_active;
    logic [31:0] frame_count;
    logic [31:0] pixel_count;
    logic status_geometry;
    logic status_watchdog;
    logic [31:0] template_word[TELLTALES * TEMPLATE_WORDS];
    bit template_known[TELLTALES * TEMPLATE_WORDS];

    // revision byte of ID, 0 until the bench has read it from the block
    logic [7:0] revision;

    // layer stage
    bit layer_open;
    int layer_frame;
    int layer_x;
    int layer_y;
    int layer_line_pixels;
    int layer_lines;
    int layer_pixels;
    bit layer_geometry_bad;
    int layer_width;
    int layer_height;
    longint layer_start_edge;
    bit strobe_until_start;
    entry_t ring[RING];

    // tap stage
    bit tap_open;
    int tap_frame;
    telltale_bits_t tap_active;
    int count[TELLTALES];
    telltale_bits_t seen;
    telltale_bits_t crossed;

    // the strobe as the tap stage sees it; registers and outputs on their own edges, changes queued until due
    bit strobe_state;
    dynamic_t view;
    view_change_t view_changes[$];
    longint strobe_rise_edge;
    longint watchdog_tap_edge;
    longint last_frame_start_edge;
    bit coming_enable_copy;

    // read-visible history of pixel-driven registers
    dynamic_t history_value[HISTORY];
    longint history_edge[HISTORY];
    int history_count;
    bit dynamic_dirty;
    read_check_t read_checks[$];

    // write in flight on the register port
    bit write_valid;
    bit write_done;
    bit write_error;
    logic [15:0] write_address;
    logic [31:0] write_data;
    longint write_request_edge;

    // statistics for the tests' own coverage checks
    int stat_checked_background[TELLTALES];
    int stat_checked_core[TELLTALES];
    int stat_edge[TELLTALES];
    int stat_edge_fail[TELLTALES];
    int stat_dont_care[TELLTALES];
    int stat_colour_fail[TELLTALES];
    int stat_occlusion_fail[TELLTALES];
    int stat_prediction_fail[TELLTALES];
    int stat_pass_frames[TELLTALES];
    int stat_fail_frames[TELLTALES];
    int stat_at_threshold[TELLTALES];
    int stat_unscanned[TELLTALES];
    int stat_geometry_faults;
    int stat_watchdog_closures;
    int stat_closures;
    int stat_strobe_rises;
    longint edge_now;
    string failure;

    // read port of each memory
    // A fetch is served in its pixel's cycle or in the next one, and one left over that is not served then is dropped.
    // Its word's pixels in that line then count as don't-care. A frame-start pixel that fetches for both telltales of
    // a memory drops that memory's leftover from the frame before, so that the new frame keeps both of its first words.
    // Any other leftover is served first, as within a frame. Template reads, which can take a fetch's place, are not
    // modelled, so a run reads templates under such fetches only where a lost fetch changes no count.
    bit port_taken[TELLTALES / 2];
    bit fetch_left[TELLTALES];
    longint fetch_left_edge[TELLTALES];
    int fetch_left_frame[TELLTALES];
    int fetch_left_row[TELLTALES];
    int fetch_left_word[TELLTALES];
    bit word_dropped[TELLTALES];
    int dropped_frame[TELLTALES];
    int dropped_row[TELLTALES];
    int dropped_word[TELLTALES];
    int stat_dropped[TELLTALES];

    function new();
      for (int i = 0; i < TELLTALES * TEMPLATE_WORDS; i++) begin
        template_word[i] = '0;
        template_known[i] = 1'b0;
      end
      for (int t = 0; t < telltale_loop; t++) begin
        stat_checked_background[t] = 0;
        stat_checked_core[t] = 0;
        stat_edge[t] = 0;
        stat_edge_fail[t] = 0;
        stat_dont_care[t] = 0;
        stat_colour_fail[t] = 0;
        stat_occlusion_fail[t] = 0;
        stat_prediction_fail[t] = 0;
        stat_pass_frames[t] = 0;
        stat_fail_frames[t] = 0;
        stat_at_threshold[t] = 0;
        stat_unscanned[t] = 0;
        stat_dropped[t] = 0;
      end
      stat_geometry_faults = 0;
      stat_watchdog_closures = 0;
      stat_closures = 0;
      stat_strobe_rises = 0;
      edge_now = 0;
      history_count = 0;
      failure = "";
      write_valid = 1'b0;
      write_done = 1'b0;
      write_error = 1'b0;
      write_address = '0;
      write_data = '0;
      write_request_edge = 0;
      revision = '0;
      reset_pclk(0);
    endfunction

    function hm_model copy();
      hm_model c;
      c = new();
      c.window_start_written = window_start_written;
      c.window_end_written = window_end_written;
      c.window_start_force = window_start_force;
      c.window_end_force = window_end_force;
      c.zorder_written = zorder_written;
      c.zorder_force = zorder_force;
      c.background_written = background_written;
      c.background_force = background_force;
      c.geometry_written = geometry_written;
      c.geometry_force = geometry_force;
      c.pending = pending;
      c.enable = enable;
      c.active = active;
      c.irq_status = irq_status;
      c.irq_mask = irq_mask;
      c.fail_vector = fail_vector;
      c.watchdog = watchdog;
      c.tt_origin = tt_origin;
      c.tt_colour = tt_colour;
      c.tt_limits = tt_limits;
      c.tt_threshold = tt_threshold;
      c.last_count = last_count;
      c.last_active = last_active;
      c.frame_count = frame_count;
      c.pixel_count = pixel_count;
      c.status_geometry = status_geometry;
      c.status_watchdog = status_watchdog;
      c.template_word = template_word;
      c.template_known = template_known;
      c.revision = revision;
      c.layer_open = layer_open;
      c.layer_frame = layer_frame;
      c.layer_x = layer_x;
      c.layer_y = layer_y;
      c.layer_line_pixels = layer_line_pixels;
      c.layer_lines = layer_lines;
      c.layer_pixels = layer_pixels;
      c.layer_geometry_bad = layer_geometry_bad;
      c.layer_width = layer_width;
      c.layer_height = layer_height;
      c.layer_start_edge = layer_start_edge;
      c.strobe_until_start = strobe_until_start;
      c.ring = ring;
      c.tap_open = tap_open;
      c.tap_frame = tap_frame;
      c.tap_active = tap_active;
      c.count = count;
      c.seen = seen;
      c.crossed = crossed;
      c.strobe_state = strobe_state;
      c.view = view;
      c.view_changes = view_changes;
      c.strobe_rise_edge = strobe_rise_edge;
      c.watchdog_tap_edge = watchdog_tap_edge;
      c.last_frame_start_edge = last_frame_start_edge;
      c.coming_enable_copy = coming_enable_copy;
      c.history_value = history_value;
      c.history_edge = history_edge;
      c.history_count = history_count;
      c.dynamic_dirty = dynamic_dirty;
      c.read_checks = read_checks;
      c.write_valid = write_valid;
      c.write_done = write_done;
      c.write_error = write_error;
      c.write_address = write_address;
      c.write_data = write_data;
      c.write_request_edge = write_request_edge;
      c.stat_checked_background = stat_checked_background;
      c.stat_checked_core = stat_checked_core;
      c.stat_edge = stat_edge;
      c.stat_edge_fail = stat_edge_fail;
      c.stat_dont_care = stat_dont_care;
      c.stat_colour_fail = stat_colour_fail;
      c.stat_occlusion_fail = stat_occlusion_fail;
      c.stat_prediction_fail = stat_prediction_fail;
      c.stat_pass_frames = stat_pass_frames;
      c.stat_fail_frames = stat_fail_frames;
      c.stat_at_threshold = stat_at_threshold;
      c.stat_unscanned = stat_unscanned;
      c.stat_geometry_faults = stat_geometry_faults;
      c.stat_watchdog_closures = stat_watchdog_closures;
      c.stat_closures = stat_closures;
      c.stat_strobe_rises = stat_strobe_rises;
      c.edge_now = edge_now;
      c.failure = failure;
      c.fetch_left = fetch_left;
      c.fetch_left_edge = fetch_left_edge;
      c.fetch_left_frame = fetch_left_frame;
      c.fetch_left_row = fetch_left_row;
      c.fetch_left_word = fetch_left_word;
      c.word_dropped = word_dropped;
      c.dropped_frame = dropped_frame;
      c.dropped_row = dropped_row;
      c.dropped_word = dropped_word;
      c.stat_dropped = stat_dropped;
      return c;
    endfunction

    // pclk domain reset: every register to its reset value, templates kept
    function int slot(longint edge_index);
      return int'(((edge_index % RING) + RING) % RING);
    endfunction

    function void reset_pclk(longint edge_index);
      for (int p = 0; p < plane_loop; p++) begin
        window_start_written[p] = '0;
        window_end_written[p] = '0;
        window_start_force[p] = '0;
        window_end_force[p] = '0;
      end
      zorder_written = ZORDER_RESET;
      zorder_force = ZORDER_RESET;
      background_written = '0;
      background_force = '0;
      geometry_written = GEOMETRY_RESET;
      geometry_force = GEOMETRY_RESET;
      pending = 1'b0;
      enable = '0;
      active = '0;
      irq_status = '0;
      irq_mask = '0;
      fail_vector = '0;
      watchdog = WATCHDOG_RESET;
      for (int t = 0; t < telltale_loop; t++) begin
        tt_origin[t] = '0;
        tt_colour[t] = '0;
        tt_limits[t] = '0;
        tt_threshold[t] = '0;
        last_count[t] = '0;
        count[t] = 0;
        fetch_left[t] = 1'b0;
        word_dropped[t] = 1'b0;
      end
      frame_count = '0;
      pixel_count = '0;
      status_geometry = 1'b0;
      status_watchdog = 1'b0;
      layer_open = 1'b0;
      layer_frame = 0;
      layer_x = 0;
      layer_y = 0;
      layer_line_pixels = 0;
      layer_lines = 0;
      layer_pixels = 0;
      layer_geometry_bad = 1'b0;
      layer_width = 0;
      layer_height = 0;
      layer_start_edge = edge_index;
      strobe_until_start = 1'b0;
      for (int i = 0; i < RING; i++) begin
        ring[i] = '0;
      end
      tap_open = 1'b0;
      tap_frame = -1;
      tap_active = '0;
      seen = '0;
      crossed = '0;
      strobe_state = 1'b0;
      view = '0;
      view_changes.delete();
      strobe_rise_edge = -1;
      watchdog_tap_edge = -1;
      last_frame_start_edge = edge_index - 1000;
      coming_enable_copy = 1'b0;
      last_active = '0;
      dynamic_dirty = 1'b1;
      edge_now = edge_index;
      push_history(edge_index);
    endfunction

    // changes due on one edge apply in the order they were made
    function void queue_change(view_change_t change);
      int k;
      k = view_changes.size();
      while (k > 0 && view_changes[k - 1].due > change.due) begin
        k--;
      end
      view_changes.insert(k, change);
    endfunction

    function void queue_strobe(bit value, longint due);
      view_change_t change;
      change = '0;
      change.due = 64'(due);
      change.kind = VIEW_STROBE;
      change.value = value;
      queue_change(change);
      strobe_state = value;
    endfunction

    function void advance_view(longint edge_index);
      view_change_t c;
      while (view_changes.size() > 0 && longint'(view_changes[0].due) <= edge_index) begin
        c = view_changes.pop_front();
        case (c.kind)
          VIEW_CLOSE: begin
            view.fail_vector = c.bits;
            view.irq_status = view.irq_status | c.bits;
            view.last_active = c.active;
            view.last_count = c.counts;
            view.frame_count = view.frame_count + 1;
            view.status[2] = c.value;
            view.status[1] = c.geometry;
            if (c.value) begin
              view.status[4] = 1'b0;
            end else begin
              view.pixel_count = c.pixels;
            end
          end
          VIEW_OPEN: begin
            view.active = c.bits;
            view.status[4] = 1'b1;
          end
          VIEW_STROBE: view.status[3] = c.value;
          default: begin
            view.pending = c.value;
            view.status[0] = c.value;
          end
        endcase
        dynamic_dirty = 1'b1;
      end
    endfunction

    // the pclk outputs as the pins show them after an edge
    function logic [31:0] pin(int o);
      case (o)
        OUT_STROBE: return 32'(view.status[3]);
        OUT_IRQ: return 32'(|(view.irq_status & irq_mask));
        default: return 32'(view.fail_vector);
      endcase
    endfunction

    // settings helpers
    function int geometry_width(logic [31:0] geometry);
      return int'(geometry[10:0]);
    endfunction

    function int geometry_height(logic [31:0] geometry);
      return int'(geometry[26:16]);
    endfunction

    function bit covers(int plane, int x, int y);
      int x0;
      int y0;
      int x1;
      int y1;
      x0 = int'(window_start_force[plane][10:0]);
      y0 = int'(window_start_force[plane][26:16]);
      x1 = int'(window_end_force[plane][10:0]);
      y1 = int'(window_end_force[plane][26:16]);
      return window_start_force[plane][31] && x >= x0 && x <= x1 && y >= y0 && y <= y1;
    endfunction

    function logic [23:0] predict(logic [127:0] planes, logic [3:0] covered);
      int base_level;
      logic [23:0] value;
      int plane;
      logic [7:0] alpha;
      base_level = 4;
      value = background_force[23:0];
      for (int l = 3; l >= 0; l--) begin
        plane = int'(zorder_force[2*l +: 2]);
        if (covered[plane]) begin
          base_level = l;
          value = planes[32*plane +: 24];
        end
      end
      for (int l = 1; l < 4; l++) begin
        plane = int'(zorder_force[2*l +: 2]);
        alpha = (covered[plane] && l > base_level) ? planes[32*plane + 24 +: 8] : 8'd0;
        value = over_pixel(alpha, planes[32*plane +: 24], value);
      end
      return value;
    endfunction

    // a value that only the block knows: the ID, or a template word never written here
    function void learn(logic [15:0] address, logic [31:0] value);
      int index;
      if (address == ADDR_ID) begin
        revision = value[15:8];
        return;
      end
      index = (int'(address) - int'(ADDR_TEMPLATE)) / 4;
      template_word[index] = value;
      template_known[index] = 1'b1;
    endfunction

    function int template_class(int t, int row, int column);
      logic [31:0] word;
      word = template_word[t * TEMPLATE_WORDS + row * 4 + column / 16];
      return int'(word[2 * (column % 16) +: 2]);
    endfunction

    // history of the registers that pixel events change
    function dynamic_t dynamic_now();
      return view;
    endfunction

    function void push_history(longint edge_index);
      dynamic_t d;
      d = dynamic_now();
      if (history_count > 0 && d == history_value[(history_count - 1) % HISTORY]) begin
        dynamic_dirty = 1'b0;
        return;
      end
      history_value[history_count % HISTORY] = d;
      history_edge[history_count % HISTORY] = edge_index;
      history_count++;
      dynamic_dirty = 1'b0;
    endfunction

    function logic [31:0] dynamic_read(dynamic_t d, logic [15:0] address, output bit matched);
      logic [15:0] a;
      int t;
      a = address & 16'hFFFC;
      matched = 1'b1;
      case (a)
        ADDR_CONTROL: return {31'd0, d.pending};
        ADDR_STATUS: return {27'd0, d.status};
        ADDR_ACTIVE: return 32'(d.active);
        ADDR_IRQ_STATUS: return 32'(d.irq_status);
        ADDR_FRAME_COUNT: return d.frame_count;
        ADDR_PIXEL_COUNT: return d.pixel_count;
        ADDR_FAIL_VECTOR: return 32'(d.fail_vector);
        default: begin
          if (a >= ADDR_TELLTALE && a < ADDR_TELLTALE + 32 * TELLTALES && a[4:0] == 5'h10) begin
            t = int'((a - ADDR_TELLTALE) >> 5);
            return 32'(d.last_count[t]);
          end
          matched = 1'b0;
          return '0;
        end
      endcase
    endfunction

    // a read value is accepted when some state of the window [low, high] gives it
    function bit history_allows(logic [15:0] address, logic [31:0] observed, longint low, longint high, output logic [31:0] expected);
      int first;
      int start;
      bit matched;
      bit any;
      logic [31:0] value;
      first = (history_count > HISTORY) ? history_count - HISTORY : 0;
      start = first;
      for (int i = first; i < history_count; i++) begin
        if (history_edge[i % HISTORY] <= low) begin
          start = i;
        end
      end
      any = 1'b0;
      expected = 'x;
      for (int i = start; i < history_count; i++) begin
        if (history_edge[i % HISTORY] > high) begin
          break;
        end
        value = dynamic_read(history_value[i % HISTORY], address, matched);
        if (!any) begin
          expected = value;
        end
        any = 1'b1;
        if (value === observed) begin
          return 1'b1;
        end
        // the unscanned flag of a telltale that was not active is not defined
        if (last_count_unscanned_free(history_value[i % HISTORY], address) && value[15:0] === observed[15:0]
            && observed[31:17] === '0) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit last_count_unscanned_free(dynamic_t d, logic [15:0] address);
      logic [15:0] a;
      a = address & 16'hFFFC;
      if (a >= ADDR_TELLTALE && a < ADDR_TELLTALE + 32 * TELLTALES && a[4:0] == 5'h10) begin
        return !d.last_active[int'((a - ADDR_TELLTALE) >> 5)];
      end
      return 1'b0;
    endfunction

    function bit is_dynamic(logic [15:0] address);
      bit matched;
      void'(dynamic_read(dynamic_now(), address, matched));
      return matched;
    endfunction

    // register map
    function void decode(logic [15:0] address, output bit mapped, output bit read_only,
                         output bit shadowed, output int telltale, output int field, output int word);
      logic [15:0] a;
      a = address & 16'hFFFC;
      mapped = 1'b0;
      read_only = 1'b0;
      shadowed = 1'b0;
      telltale = -1;
      field = -1;
      word = -1;
      if (a <= ADDR_FAIL_VECTOR) begin
        mapped = 1'b1;
        read_only = (a == ADDR_ID || a == ADDR_STATUS || a == ADDR_ACTIVE || a == ADDR_FRAME_COUNT
                     || a == ADDR_PIXEL_COUNT || a == ADDR_FAIL_VECTOR);
        shadowed = (a == ADDR_GEOMETRY || a == ADDR_BACKGROUND || a == ADDR_ZORDER);
      end else if (a >= ADDR_WINDOW && a < ADDR_WINDOW + 32) begin
        mapped = 1'b1;
        shadowed = 1'b1;
      end else if (a >= ADDR_TELLTALE && a < ADDR_TELLTALE + 32 * TELLTALES) begin
        telltale = int'((a - ADDR_TELLTALE) >> 5);
        field = int'(a[4:2]);
        if (field <= TT_LAST_COUNT) begin
          mapped = 1'b1;
          read_only = (field == TT_LAST_COUNT);
        end
      end else if (a >= ADDR_TEMPLATE && int'(a) < int'(ADDR_TEMPLATE) + 1024 * TELLTALES) begin
        mapped = 1'b1;
        telltale = int'((a - ADDR_TEMPLATE) >> 10);
        word = int'(a[9:2]);
      end
    endfunction

    // a read of the present state; unknown is set for a template word never written and for the ID not yet read
    function void read_register(logic [15:0] address, output bit error, output logic [31:0] data, output bit unknown);
      logic [15:0] a;
      bit mapped;
      bit read_only;
      bit shadowed;
      bit matched;
      int t;
      int field;
      int word;
      a = address & 16'hFFFC;
      decode(address, mapped, read_only, shadowed, t, field, word);
      error = !mapped;
      unknown = 1'b0;
      data = '0;
      if (!mapped) begin
        return;
      end
      data = dynamic_read(dynamic_now(), address, matched);
      if (matched) begin
        return;
      end
      if (word >= 0) begin
        data = template_word[t * TEMPLATE_WORDS + word];
        unknown = !template_known[t * TEMPLATE_WORDS + word];
        return;
      end
      if (t >= 0) begin
        case (field)
          TT_ORIGIN: data = tt_origin[t];
          TT_COLOUR: data = tt_colour[t];
          TT_LIMITS: data = tt_limits[t];
          TT_THRESHOLD: data = tt_threshold[t];
          default: data = '0;
        endcase
        return;
      end
      if (a >= ADDR_WINDOW && a < ADDR_WINDOW + 32) begin
        data = a[2] ? window_end_written[a[4:3]] : window_start_written[a[4:3]];
        return;
      end
      case (a)
        ADDR_ID: begin
          data = id_value();
          unknown = revision == '0;
        end
        ADDR_GEOMETRY: data = geometry_written;
        ADDR_ENABLE: data = 32'(enable);
        ADDR_IRQ_MASK: data = 32'(irq_mask);
        ADDR_BACKGROUND: data = background_written;
        ADDR_ZORDER: data = zorder_written;
        ADDR_WATCHDOG: data = watchdog;
        default: data = '0;
      endcase
    endfunction

    // a write: returns 1 when refused, and then changes nothing
    function bit write_register(logic [15:0] address, logic [31:0] data, longint edge_index);
      logic [15:0] a;
      bit mapped;
      bit read_only;
      bit shadowed;
      int t;
      int field;
      int word;
      a = address & 16'hFFFC;
      decode(address, mapped, read_only, shadowed, t, field, word);
      if (!mapped || read_only) begin
        return 1'b1;
      end
      if (shadowed && pending) begin
        return 1'b1;
      end
      if (a == ADDR_ZORDER && !zorder_valid(data[7:0])) begin
        return 1'b1;
      end
      if (t >= 0 && (enable[t] || active[t])) begin
        return 1'b1;
      end
      if (t >= 0 && field == TT_ORIGIN) begin
        if (int'(data[10:0]) + 64 > geometry_width(geometry_force)
            || int'(data[26:16]) + 64 > geometry_height(geometry_force)) begin
          return 1'b1;
        end
      end
      if (word >= 0) begin
        template_word[t * TEMPLATE_WORDS + word] = data;
        template_known[t * TEMPLATE_WORDS + word] = 1'b1;
        return 1'b0;
      end
      if (t >= 0) begin
        case (field)
          TT_ORIGIN: tt_origin[t] = data & MASK_ORIGIN;
          TT_COLOUR: tt_colour[t] = data;
          TT_LIMITS: tt_limits[t] = data & MASK_LIMITS;
          TT_THRESHOLD: tt_threshold[t] = data & MASK_THRESHOLD;
          default: ;
        endcase
        return 1'b0;
      end
      if (a >= ADDR_WINDOW && a < ADDR_WINDOW + 32) begin
        if (a[2]) begin
          window_end_written[a[4:3]] = data & MASK_WINDOW_END;
        end else begin
          window_start_written[a[4:3]] = data & MASK_WINDOW_START;
        end
        return 1'b0;
      end
      case (a)
        ADDR_CONTROL: begin
          if (data[0]) begin
            pending = 1'b1;
            view.pending = 1'b1;
            view.status[0] = 1'b1;
            dynamic_dirty = 1'b1;
          end
        end
        ADDR_GEOMETRY: geometry_written = data & MASK_GEOMETRY;
        ADDR_ENABLE: enable = data[TELLTALES-1:0];
        ADDR_IRQ_STATUS: begin
          irq_status = irq_status & ~data[TELLTALES-1:0];
          view.irq_status = view.irq_status & ~data[TELLTALES-1:0];
          dynamic_dirty = 1'b1;
        end
        ADDR_IRQ_MASK: irq_mask = data[TELLTALES-1:0];
        ADDR_BACKGROUND: background_written = data & MASK_BACKGROUND;
        ADDR_ZORDER: zorder_written = data & MASK_ZORDER;
        ADDR_WATCHDOG: watchdog = data & MASK_WATCHDOG;
        default: ;
      endcase
      if (dynamic_dirty) begin
        push_history(edge_index);
      end
      return 1'b0;
    endfunction

    // a write whose outcome or effect depends on an event of this edge
    function bit write_sensitive(bit frame_start_event, bit closure_event);
      logic [15:0] a;
      bit mapped;
      bit read_only;
      bit shadowed;
      int t;
      int field;
      int word;
      if (!write_valid || write_done) begin
        return 1'b0;
      end
      a = write_address & 16'hFFFC;
      decode(write_address, mapped, read_only, shadowed, t, field, word);
      if (!mapped || read_only) begin
        return 1'b0;
      end
      if (closure_event && a == ADDR_IRQ_STATUS) begin
        return 1'b1;
      end
      if (!frame_start_event) begin
        return 1'b0;
      end
      if ((a == ADDR_ENABLE && coming_enable_copy) || (a == ADDR_CONTROL && write_data[0])) begin
        return 1'b1;
      end
      if (shadowed && pending) begin
        return 1'b1;
      end
      if (t >= 0 && !enable[t] && active[t]) begin
        return 1'b1;
      end
      if (t >= 0 && field == TT_ORIGIN && pending) begin
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function void perform_write(longint edge_index);
      write_error = write_register(write_address, write_data, edge_index);
      write_done = 1'b1;
    endfunction

    // events of the coming edge, to decide where a write in flight can fall
    function void coming_events(longint edge_index, bit ignore, logic de, logic frame_start,
                                output bit frame_start_event, output bit closure_event);
      entry_t e;
      e = ring[slot(edge_index - TAP_LATENCY)];
      frame_start_event = !ignore && de && frame_start;
      coming_enable_copy = frame_start_event && edge_index - last_frame_start_edge > ENABLE_HOLD;
      closure_event = (e.valid && e.frame_start && e.edge_index == 64'(edge_index - TAP_LATENCY))
                      || watchdog_tap_edge == edge_index;
    endfunction

    // expiry once no frame start came on the LIMIT edges after the last
    function bit watchdog_due(longint edge_index);
      return layer_open && watchdog[23:0] != 0 && edge_index - layer_start_edge > longint'(watchdog[23:0]);
    endfunction

    // forget frames in progress, for a dry run of one frame
    function void clear_frames();
      layer_open = 1'b0;
      tap_open = 1'b0;
      strobe_until_start = 1'b0;
      strobe_rise_edge = -1;
      watchdog_tap_edge = -1;
      last_frame_start_edge = -1000000;
      for (int i = 0; i < RING; i++) begin
        ring[i] = '0;
      end
      write_valid = 1'b0;
      read_checks.delete();
      for (int t = 0; t < telltale_loop; t++) begin
        fetch_left[t] = 1'b0;
        word_dropped[t] = 1'b0;
      end
    endfunction

    function bit same(hm_model o);
      if (zorder_written != o.zorder_written || zorder_force != o.zorder_force
          || background_written != o.background_written || background_force != o.background_force
          || geometry_written != o.geometry_written || geometry_force != o.geometry_force) begin
        return 1'b0;
      end
      if (pending != o.pending || enable != o.enable || active != o.active || irq_status != o.irq_status
          || irq_mask != o.irq_mask || watchdog != o.watchdog || fail_vector != o.fail_vector
          || frame_count != o.frame_count || pixel_count != o.pixel_count
          || status_geometry != o.status_geometry || status_watchdog != o.status_watchdog) begin
        return 1'b0;
      end
      if (layer_open != o.layer_open || layer_frame != o.layer_frame || tap_open != o.tap_open
          || tap_frame != o.tap_frame || seen != o.seen || strobe_rise_edge != o.strobe_rise_edge
          || write_valid != o.write_valid || write_done != o.write_done
          || read_checks.size() != o.read_checks.size() || last_frame_start_edge != o.last_frame_start_edge
          || view != o.view || view_changes != o.view_changes || strobe_state != o.strobe_state
          || watchdog_tap_edge != o.watchdog_tap_edge) begin
        return 1'b0;
      end
      for (int p = 0; p < plane_loop; p++) begin
        if (window_start_written[p] != o.window_start_written[p] || window_end_written[p] != o.window_end_written[p]
            || window_start_force[p] != o.window_start_force[p] || window_end_force[p] != o.window_end_force[p]) begin
          return 1'b0;
        end
      end
      for (int t = 0; t < telltale_loop; t++) begin
        if (tt_origin[t] != o.tt_origin[t] || tt_colour[t] != o.tt_colour[t] || tt_limits[t] != o.tt_limits[t]
            || tt_threshold[t] != o.tt_threshold[t] || last_count[t] != o.last_count[t] || count[t] != o.count[t]
            || fetch_left[t] != o.fetch_left[t] || word_dropped[t] != o.word_dropped[t]) begin
          return 1'b0;
        end
      end
      for (int i = 0; i < telltale_loop * TEMPLATE_WORDS; i++) begin
        if (template_word[i] != o.template_word[i] || template_known[i] != o.template_known[i]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // frame closure at the tap stage
    function void close_frame(bit geometry_fault, bit by_watchdog, int pixels, longint edge_index);
      telltale_bits_t verdict;
      view_change_t change;
      verdict = '0;
      for (int t = 0; t < telltale_loop; t++) begin
        last_count[t] = '0;
        if (tap_active[t]) begin
          last_count[t][12:0] = 13'(count[t]);
          last_count[t][16] = !seen[t];
          verdict[t] = (count[t] > int'(tt_threshold[t][12:0])) || !seen[t] || geometry_fault || by_watchdog;
          if (verdict[t]) begin
            stat_fail_frames[t]++;
          end else begin
            stat_pass_frames[t]++;
          end
          if (count[t] == int'(tt_threshold[t][12:0])) begin
            stat_at_threshold[t]++;
          end
          if (!seen[t]) begin
            stat_unscanned[t]++;
          end
        end
      end
      fail_vector = verdict;
      last_active = tap_active;
      irq_status = irq_status | verdict;
      frame_count = frame_count + 1;
      if (by_watchdog) begin
        status_watchdog = 1'b1;
        status_geometry = 1'b0;
        stat_watchdog_closures++;
      end else begin
        status_watchdog = 1'b0;
        status_geometry = geometry_fault;
        pixel_count = 32'(pixels);
        if (geometry_fault) begin
          stat_geometry_faults++;
        end
      end
      stat_closures++;
      tap_open = 1'b0;
      change = '0;
      change.due = 64'(edge_index + CLOSE_DELAY);
      change.kind = VIEW_CLOSE;
      change.value = by_watchdog;
      change.geometry = by_watchdog ? 1'b0 : geometry_fault;
      change.bits = verdict;
      change.active = tap_active;
      change.pixels = 32'(pixels);
      for (int t = 0; t < telltale_loop; t++) begin
        change.counts[t] = last_count[t];
      end
      queue_change(change);
      queue_strobe(by_watchdog, edge_index + STROBE_LATENCY);
      strobe_until_start = by_watchdog;
      dynamic_dirty = 1'b1;
    endfunction

    function void tap_stage(longint edge_index, logic [23:0] tap);
      entry_t e;
      telltale_bits_t prediction_fail;
      telltale_bits_t mismatch;
      view_change_t opened;
      if (watchdog_tap_edge == edge_index) begin
        watchdog_tap_edge = -1;
        if (tap_open) begin
          close_frame(1'b0, 1'b1, 0, edge_index);
        end
      end
      e = ring[slot(edge_index - TAP_LATENCY)];
      if (e.edge_index != 64'(edge_index - TAP_LATENCY) || !e.valid) begin
        return;
      end
      if (e.frame_start) begin
        if (e.close_valid && tap_open && tap_frame == int'(e.close_frame)) begin
          close_frame(e.close_geometry, 1'b0, int'(e.close_pixels), edge_index);
        end
        if (strobe_until_start) begin
          queue_strobe(1'b0, edge_index + STROBE_LATENCY);
          strobe_until_start = 1'b0;
        end
        tap_open = 1'b1;
        tap_frame = int'(e.frame);
        tap_active = e.active;
        opened = '0;
        opened.due = 64'(edge_index + OPEN_DELAY);
        opened.kind = VIEW_OPEN;
        opened.bits = e.active;
        queue_change(opened);
        seen = '0;
        crossed = '0;
        for (int t = 0; t < telltale_loop; t++) begin
          count[t] = 0;
        end
      end
      if (!tap_open || tap_frame != int'(e.frame)) begin
        return;
      end
      prediction_fail = (tap !== e.prediction) ? '1 : '0;
      mismatch = tap_active & ((e.check_background & prediction_fail)
                               | (e.check_core & (e.core_fail | prediction_fail)) | e.edge_fail);
      seen = seen | (e.end_seen & tap_active);
      for (int t = 0; t < telltale_loop; t++) begin
        if (tap_active[t]) begin
          if (e.check_core[t] && e.colour_fail[t]) begin
            stat_colour_fail[t]++;
          end
          if (e.check_core[t] && e.occlusion_fail[t]) begin
            stat_occlusion_fail[t]++;
          end
          if (e.edge_fail[t]) begin
            stat_edge_fail[t]++;
          end
          if ((e.check_core[t] || e.check_background[t]) && prediction_fail[t]) begin
            stat_prediction_fail[t]++;
          end
        end
        if (mismatch[t]) begin
          if (count[t] < MAX_COUNT) begin
            count[t]++;
          end
          if (count[t] > int'(tt_threshold[t][12:0]) && !crossed[t]) begin
            crossed[t] = 1'b1;
            if (!strobe_state) begin
              queue_strobe(1'b1, edge_index + STROBE_LATENCY);
              strobe_rise_edge = edge_index + STROBE_LATENCY;
              stat_strobe_rises++;
            end
          end
        end
      end
    endfunction

    function logic [31:0] id_value();
      return {ID_NAME, revision, 8'(TELLTALES)};
    endfunction

    // colour check of telltale t against a limit, with the alpha of an uncovered plane taken as 0
    function bit colour_outside(int t, logic [127:0] planes, logic [3:0] covered, int limit);
      int plane;
      logic [31:0] word;
      plane = int'(tt_origin[t][29:28]);
      word = planes[32*plane +: 32];
      if (!covered[plane]) begin
        word[31:24] = 8'd0;
      end
      for (int c = 0; c < 4; c++) begin
        if (channel_distance(word[8*c +: 8], tt_colour[t][8*c +: 8]) > limit) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // both telltales of memory m start a word at this frame-start pixel
    function bit frame_start_fetches_both(int m);
      for (int t = 2 * m; t < 2 * m + 2; t++) begin
        if (!active[t] || tt_origin[t][10:0] != '0 || tt_origin[t][26:16] != '0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // fetches left over from the cycle before, telltale 2m before 2m+1
    function void serve_left_fetches(bit new_frame);
      for (int t = 0; t < telltale_loop; t++) begin
        if (t % 2 == 0) begin
          port_taken[t / 2] = 1'b0;
        end
        if (fetch_left[t]) begin
          if (port_taken[t / 2] || (new_frame && frame_start_fetches_both(t / 2))) begin
            drop_fetch(t);
          end else begin
            port_taken[t / 2] = 1'b1;
          end
          fetch_left[t] = 1'b0;
        end
      end
    endfunction

    // a fetch of this cycle, after those left over
    function void request_fetch(int t, longint edge_index, int row, int word);
      if (!port_taken[t / 2]) begin
        port_taken[t / 2] = 1'b1;
        return;
      end
      fetch_left[t] = 1'b1;
      fetch_left_edge[t] = edge_index;
      fetch_left_frame[t] = layer_frame;
      fetch_left_row[t] = row;
      fetch_left_word[t] = word;
    endfunction

    // the word's first pixel is already staged, the rest of its line follows
    function void drop_fetch(int t);
      entry_t e;
      int cls;
      int s;
      s = slot(fetch_left_edge[t]);
      e = ring[s];
      if (e.valid && e.edge_index == 64'(fetch_left_edge[t])) begin
        cls = template_class(t, fetch_left_row[t], 16 * fetch_left_word[t]);
        case (cls)
          0: stat_checked_background[t]--;
          1: stat_checked_core[t]--;
          2: stat_edge[t]--;
          default: stat_dont_care[t]--;
        endcase
        stat_dont_care[t]++;
        e.check_background[t] = 1'b0;
        e.check_core[t] = 1'b0;
        e.core_fail[t] = 1'b0;
        e.colour_fail[t] = 1'b0;
        e.occlusion_fail[t] = 1'b0;
        e.edge_fail[t] = 1'b0;
        ring[s] = e;
      end
      word_dropped[t] = 1'b1;
      dropped_frame[t] = fetch_left_frame[t];
      dropped_row[t] = fetch_left_row[t];
      dropped_word[t] = fetch_left_word[t];
      stat_dropped[t]++;
    endfunction

    function bit in_dropped_word(int t, int row, int word);
      return word_dropped[t] && dropped_frame[t] == layer_frame && dropped_row[t] == row && dropped_word[t] == word;
    endfunction

    function void layer_stage(longint edge_index, logic de, logic line_start, logic frame_start,
                              logic [127:0] planes, output logic [23:0] prediction);
      entry_t e;
      logic [3:0] covered;
      int x;
      int y;
      int ox;
      int oy;
      int plane;
      int level;
      int cls;
      view_change_t committed;
      e = '0;
      e.edge_index = 64'(edge_index);
      if (de && frame_start) begin
        if (layer_open) begin
          if (layer_line_pixels != layer_width) begin
            layer_geometry_bad = 1'b1;
          end
          e.close_valid = 1'b1;
          e.close_geometry = layer_geometry_bad || layer_lines != layer_height;
          e.close_pixels = 32'(layer_pixels);
          e.close_frame = 32'(layer_frame);
        end
        if (pending) begin
          committed = '0;
          committed.due = 64'(edge_index + COMMIT_DELAY);
          committed.kind = VIEW_COMMIT;
          queue_change(committed);
          window_start_force = window_start_written;
          window_end_force = window_end_written;
          zorder_force = zorder_written;
          background_force = background_written;
          geometry_force = geometry_written;
          pending = 1'b0;
        end
        // a frame start too close behind the last keeps the enables of the frame before
        if (edge_index - last_frame_start_edge > ENABLE_HOLD) begin
          active = enable;
        end
        last_frame_start_edge = edge_index;
        layer_open = 1'b1;
        layer_frame++;
        layer_x = 0;
        layer_y = 0;
        layer_lines = 1;
        layer_line_pixels = 0;
        layer_pixels = 0;
        layer_geometry_bad = 1'b0;
        layer_width = geometry_width(geometry_force);
        layer_height = geometry_height(geometry_force);
        layer_start_edge = edge_index;
        dynamic_dirty = 1'b1;
      end else if (de && line_start && layer_open) begin
        if (layer_line_pixels != layer_width) begin
          layer_geometry_bad = 1'b1;
        end
        layer_lines++;
        layer_y++;
        layer_x = 0;
        layer_line_pixels = 0;
      end

      // the frame's own enables decide what a frame-start pixel fetches
      serve_left_fetches(de && frame_start);
      x = layer_x;
      y = layer_y;
      for (int p = 0; p < plane_loop; p++) begin
        covered[p] = covers(p, x, y);
      end
      prediction = de ? predict(planes, covered) : 24'h000000;
      if (de && layer_open) begin
        layer_line_pixels++;
        layer_pixels++;
        layer_x++;
        e.valid = 1'b1;
        e.frame_start = frame_start;
        e.frame = 32'(layer_frame);
        e.prediction = prediction;
        e.active = active;
        for (int t = 0; t < telltale_loop; t++) begin
          ox = int'(tt_origin[t][10:0]);
          oy = int'(tt_origin[t][26:16]);
          if (active[t] && x >= ox && x < ox + 64 && y >= oy && y < oy + 64) begin
            cls = template_class(t, y - oy, x - ox);
            if (!template_known[t * TEMPLATE_WORDS + (y - oy) * 4 + (x - ox) / 16]) begin
              failure = $sformatf("bench: telltale %0d is active with template row %0d never written", t, y - oy);
            end
            if ((x - ox) % 16 == 0) begin
              request_fetch(t, edge_index, y - oy, (x - ox) / 16);
            end else if (in_dropped_word(t, y - oy, (x - ox) / 16)) begin
              cls = 3;
            end
            e.end_seen[t] = (x == ox + 63 && y == oy + 63);
            e.check_background[t] = (cls == 0);
            e.check_core[t] = (cls == 1);
            if (cls == 2) begin
              stat_edge[t]++;

              // edge pixels of the ECO revision at twice the tolerance
              if (revision == REVISION_ECO) begin
                e.edge_fail[t] = colour_outside(t, planes, covered, 2 * int'(tt_limits[t][7:0]));
              end
            end
            if (cls == 3) begin
              stat_dont_care[t]++;
            end
            if (cls == 0) begin
              stat_checked_background[t]++;
            end
            if (cls == 1) begin
              stat_checked_core[t]++;
              plane = int'(tt_origin[t][29:28]);
              e.colour_fail[t] = colour_outside(t, planes, covered, int'(tt_limits[t][7:0]));
              level = level_of_plane(zorder_force[7:0], plane);
              for (int l = level + 1; l < 4; l++) begin
                if (covered[zorder_force[2*l +: 2]]
                    && planes[32*int'(zorder_force[2*l +: 2]) + 24 +: 8] > tt_limits[t][15:8]) begin
                  e.occlusion_fail[t] = 1'b1;
                end
              end
              e.core_fail[t] = e.colour_fail[t] || e.occlusion_fail[t];
            end
          end
        end
      end
      ring[slot(edge_index)] = e;
    endfunction

    // one pclk edge: the tap of the pixel 12 edges back, then the new pixel
    function void step(longint edge_index, bit ignore, logic de, logic line_start, logic frame_start,
                       logic [127:0] planes, logic [23:0] tap, output logic [23:0] prediction);
      edge_now = edge_index;
      advance_view(edge_index);
      if (strobe_rise_edge == edge_index) begin
        strobe_rise_edge = -1;
      end
      tap_stage(edge_index, tap);

      // pixels sampled up to the expiry are counted before the watchdog closes the frame
      if (watchdog_due(edge_index)) begin
        layer_open = 1'b0;
        watchdog_tap_edge = edge_index + TAP_LATENCY - 1;
      end
      if (ignore) begin
        ring[slot(edge_index)] = '0;
        prediction = 24'h000000;
      end else begin
        layer_stage(edge_index, de, line_start, frame_start, planes, prediction);
      end
      if (dynamic_dirty) begin
        push_history(edge_index);
      end
    endfunction

    // read checks that wait for the end of their window
    function bit run_read_checks(longint edge_index, output string message);
      logic [31:0] expected;
      message = "";
      while (read_checks.size() > 0 && read_checks[0].high <= 64'(edge_index)) begin
        if (!history_allows(read_checks[0].address, read_checks[0].data, longint'(read_checks[0].low),
                            longint'(read_checks[0].high), expected)) begin
          message = $sformatf("read of 0x%04h gave 0x%08h, expected 0x%08h", read_checks[0].address,
                              read_checks[0].data, expected);
          void'(read_checks.pop_front());
          return 1'b0;
        end
        void'(read_checks.pop_front());
      end
      return 1'b1;
    endfunction

  endclass

endpackage
