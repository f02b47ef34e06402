package hm_scene_pkg;

  import hm_model_pkg::*;

  int icon_rows = 64;
  int icon_words = 4;
  int word_pixels = 16;

  localparam int STYLE_DISC = 0;
  localparam int STYLE_FRAME = 1;
  localparam int STYLE_CORE = 2;
  localparam int STYLE_BACKGROUND = 3;
  localparam int STYLE_MIXED = 4;
  localparam int STYLE_CHECKED = 5;

  localparam int PLANE_OPAQUE = 0;
  localparam int PLANE_GRADIENT = 1;
  localparam int PLANE_BLOCKS = 2;
  localparam int PLANE_NOISE = 3;
  localparam int PLANE_CLEAR = 4;
  localparam int PLANE_FLAT = 5;

  // template class of one pixel of a 64x64 icon
  function automatic int shape_class(int style, int t, int row, int column);
    int dx;
    int dy;
    int d2;
    logic [31:0] h;
    dx = 2 * column - 63;
    dy = 2 * row - 63;
    d2 = dx * dx + dy * dy;
    h = mix32(32'(t * 4099 + row * 64 + column) ^ 32'h5A17_0000);
    case (style)
      STYLE_DISC: begin
        if (row < 4 && column < 4) begin
          return 3;
        end
        if (d2 < 40 * 40) begin
          return 1;
        end
        if (d2 < 48 * 48) begin
          return 2;
        end
        return 0;
      end
      STYLE_FRAME: begin
        if (row >= 8 && row < 56 && column >= 8 && column < 56) begin
          if (row < 14 || row >= 50 || column < 14 || column >= 50) begin
            return 1;
          end
          if (row == 14 || row == 49 || column == 14 || column == 49) begin
            return 2;
          end
          return 0;
        end
        return (row == 63 && column > 60) ? 3 : 0;
      end
      STYLE_CORE: return 1;
      STYLE_BACKGROUND: return 0;
      STYLE_CHECKED: return ((row / 8 + column / 8) % 2 == 0) ? 1 : 0;
      default: return int'(h[1:0]);
    endcase
  endfunction

  class hm_scene;

    // frame plan
    int width;
    int lines;
    int hblank;
    int vblank;
    bit frame_start_missing;
    int line_start_skip_from;
    int line_start_skip_to;
    int de_off_from;
    int short_line;
    int short_line_width;
    int glitch_cycle;

    // picture
    logic [31:0] seed;
    bit vary_by_frame;
    int plane_style[4];
    logic [31:0] plane_colour[4];
    bit icon_on[TELLTALES];
    int icon_plane[TELLTALES];
    int icon_x[TELLTALES];
    int icon_y[TELLTALES];
    logic [31:0] icon_colour[TELLTALES];
    int icon_noise[TELLTALES];
    bit icon_alpha_zero[TELLTALES];
    int icon_edge_tolerance[TELLTALES];
    int inject_rate[TELLTALES];
    int inject_x[TELLTALES];
    int inject_y[TELLTALES];
    logic [31:0] template_word[TELLTALES * TEMPLATE_WORDS];

    function new();
      width = 128;
      lines = 72;
      hblank = 8;
      vblank = 40;
      frame_start_missing = 1'b0;
      line_start_skip_from = -1;
      line_start_skip_to = -1;
      de_off_from = -1;
      short_line = -1;
      short_line_width = 0;
      glitch_cycle = -1;
      seed = 32'h1234_5678;
      vary_by_frame = 1'b0;
      for (int p = 0; p < plane_loop; p++) begin
        plane_style[p] = PLANE_OPAQUE;
        plane_colour[p] = '0;
      end
      for (int t = 0; t < telltale_loop; t++) begin
        icon_on[t] = 1'b0;
        icon_plane[t] = 0;
        icon_x[t] = 0;
        icon_y[t] = 0;
        icon_colour[t] = 32'hFF00_0000;
        icon_noise[t] = 0;
        icon_alpha_zero[t] = 1'b0;
        icon_edge_tolerance[t] = -1;
        inject_rate[t] = 0;
        inject_x[t] = 0;
        inject_y[t] = 0;
        make_template(t, STYLE_DISC);
      end
    endfunction

    function hm_scene copy();
      hm_scene c;
      c = new();
      c.width = width;
      c.lines = lines;
      c.hblank = hblank;
      c.vblank = vblank;
      c.frame_start_missing = frame_start_missing;
      c.line_start_skip_from = line_start_skip_from;
      c.line_start_skip_to = line_start_skip_to;
      c.de_off_from = de_off_from;
      c.short_line = short_line;
      c.short_line_width = short_line_width;
      c.glitch_cycle = glitch_cycle;
      c.seed = seed;
      c.vary_by_frame = vary_by_frame;
      c.plane_style = plane_style;
      c.plane_colour = plane_colour;
      c.icon_on = icon_on;
      c.icon_plane = icon_plane;
      c.icon_x = icon_x;
      c.icon_y = icon_y;
      c.icon_colour = icon_colour;
      c.icon_noise = icon_noise;
      c.icon_alpha_zero = icon_alpha_zero;
      c.icon_edge_tolerance = icon_edge_tolerance;
      c.inject_rate = inject_rate;
      c.inject_x = inject_x;
      c.inject_y = inject_y;
      c.template_word = template_word;
      return c;
    endfunction

    function void make_template(int t, int style);
      logic [31:0] word;
      for (int row = 0; row < icon_rows; row++) begin
        for (int w = 0; w < icon_words; w++) begin
          word = '0;
          for (int i = 0; i < word_pixels; i++) begin
            word[2*i +: 2] = 2'(shape_class(style, t, row, 16 * w + i));
          end
          template_word[t * TEMPLATE_WORDS + row * 4 + w] = word;
        end
      end
    endfunction

    function int icon_class(int t, int row, int column);
      logic [31:0] word;
      word = template_word[t * TEMPLATE_WORDS + row * 4 + column / 16];
      return int'(word[2 * (column % 16) +: 2]);
    endfunction

    function int frame_cycles();
      return lines * (width + hblank) + vblank;
    endfunction

    // an edge pixel off the template colour in one channel by the tolerance, twice it or twice it and one, as far as
    // the channel reaches; every channel and step comes in every column over the rows
    function logic [31:0] edge_word(logic [31:0] colour, int tolerance, int row, int column);
      int channel;
      int step;
      int value;
      bit up;
      bit down;
      logic [31:0] word;
      channel = row % 4;
      step = (row / 4 + column) % 3;
      step = (step == 0) ? tolerance : 2 * tolerance + step - 1;
      value = int'(colour[8*channel +: 8]);
      up = value + step <= 255;
      down = value - step >= 0;
      if (down && (!up || (row / 12 + column) % 2 == 1)) begin
        value = value - step;
      end else if (up) begin
        value = value + step;
      end else begin
        value = (value > 127) ? 0 : 255;
      end
      word = colour;
      word[8*channel +: 8] = 8'(value);
      return word;
    endfunction

    // the layer bus and the tap fault of one cycle of a frame
    function void cycle(int c, int frame_number, output logic de, output logic line_start,
                        output logic frame_start, output logic [127:0] planes, output logic [23:0] tap_fault);
      int line_length;
      int gx;
      int gy;
      logic [31:0] h;
      logic [31:0] word;
      int cls;
      int value;
      logic [31:0] frame_key;
      line_length = width + hblank;
      de = 1'b0;
      line_start = 1'b0;
      frame_start = 1'b0;
      tap_fault = '0;
      planes = '0;
      gx = 0;
      gy = 0;
      if (c < lines * line_length) begin
        gy = c / line_length;
        gx = c % line_length;
        de = gx < ((gy == short_line) ? short_line_width : width) && (de_off_from < 0 || gy < de_off_from);
        line_start = de && gx == 0 && !(gy >= line_start_skip_from && gy < line_start_skip_to);
        frame_start = de && ((gx == 0 && gy == 0 && !frame_start_missing) || c == glitch_cycle);
      end
      frame_key = vary_by_frame ? 32'(frame_number) * 32'h27D4_EB2F : 32'd0;
      for (int p = 0; p < plane_loop; p++) begin
        h = mix32(seed ^ (32'(p) * 32'h9E37_79B9) ^ (32'(gx) * 32'h85EB_CA6B) ^ (32'(gy) * 32'hC2B2_AE35) ^ frame_key);
        case (plane_style[p])
          PLANE_OPAQUE: word = {8'hFF, h[23:0]};
          PLANE_GRADIENT: word = {8'((gx * 2 + gy) & 255), h[23:0]};
          PLANE_BLOCKS: word = {((gx / 24 + gy / 16) % 3 == 0) ? 8'hE0 : 8'h00, h[23:0]};
          PLANE_NOISE: word = h;
          PLANE_CLEAR: word = {8'h00, h[23:0]};
          default: word = plane_colour[p];
        endcase
        for (int t = 0; t < telltale_loop; t++) begin
          if (icon_on[t] && icon_plane[t] == p && gx >= icon_x[t] && gx < icon_x[t] + 64
              && gy >= icon_y[t] && gy < icon_y[t] + 64) begin
            cls = icon_class(t, gy - icon_y[t], gx - icon_x[t]);
            if (cls == 1) begin
              for (int ch = 0; ch < plane_loop; ch++) begin
                value = int'(icon_colour[t][8*ch +: 8]);
                if (icon_noise[t] > 0) begin
                  value = value + int'(h[8*ch +: 8]) % (2 * icon_noise[t] + 1) - icon_noise[t];
                end
                value = (value < 0) ? 0 : (value > 255) ? 255 : value;
                word[8*ch +: 8] = 8'(value);
              end
              if (icon_alpha_zero[t]) begin
                word[31:24] = 8'h00;
              end
            end else if (cls == 2 && icon_edge_tolerance[t] >= 0) begin
              word = edge_word(icon_colour[t], icon_edge_tolerance[t], gy - icon_y[t], gx - icon_x[t]);
            end else if (cls == 2) begin
              word = {icon_colour[t][31:25], 1'b0, icon_colour[t][23:0] ^ h[23:0] & 24'h0F0F0F};
            end
          end
        end
        planes[32*p +: 32] = word;
      end
      h = mix32(seed ^ 32'hFA17_0000 ^ (32'(gx) * 32'h0001_0001) ^ (32'(gy) * 32'h00F1_0003) ^ frame_key);

      // line and frame start without data enable, which the block must ignore
      if (!de) begin
        line_start = h[31:28] == 4'h5;
        frame_start = h[27:24] == 4'hA;
      end
      if (de) begin
        for (int t = 0; t < telltale_loop; t++) begin
          if (inject_rate[t] > 0 && gx >= inject_x[t] && gx < inject_x[t] + 64 && gy >= inject_y[t]
              && gy < inject_y[t] + 64 && int'(h[7:0]) < inject_rate[t]) begin
            tap_fault = 24'd1 << (h[15:8] % 24);
          end
        end
      end
    endfunction

  endclass

endpackage
