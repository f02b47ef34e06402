module hm_regs #(
  parameter int TELLTALES = 16,
  parameter int LANE_BITS = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  input  logic                       access_valid,
  input  logic                       access_write,
  input  logic [15:2]                access_address,
  input  logic [31:0]                access_wdata,
  output logic                       access_done,
  output logic                       access_error,
  output logic [31:0]                access_rdata,

  input  logic                       frame_load,
  input  logic                       frame_pending,

  output logic [3:0]                 win_enable,
  output logic [3:0][10:0]           win_x0,
  output logic [3:0][10:0]           win_y0,
  output logic [3:0][10:0]           win_x1,
  output logic [3:0][10:0]           win_y1,
  output logic [7:0]                 zorder,
  output logic [23:0]                background,
  output logic [10:0]                geo_width,
  output logic [10:0]                geo_height,

  output logic [TELLTALES-1:0][1:0]  tt_plane,
  output logic [TELLTALES-1:0][31:0] tt_colour,
  output logic [TELLTALES-1:0][7:0]  tt_tolerance,
  output logic [TELLTALES-1:0][7:0]  tt_occlusion,
  output logic [TELLTALES-1:0][12:0] tt_threshold,
  output logic [TELLTALES-1:0]       active_next,
  output logic [23:0]                watchdog_limit,

  input  logic                       fault_strobe,
  input  logic [TELLTALES-1:0]       fail_vec,
  input  logic [TELLTALES-1:0]       active,
  input  logic                       close_pulse,
  input  logic [TELLTALES-1:0]       close_fail,
  input  logic [TELLTALES-1:0][12:0] close_count,
  input  logic [TELLTALES-1:0]       close_incomplete,
  input  logic                       close_geometry_fault,
  input  logic                       close_watchdog,
  input  logic [31:0]                close_pixels,
  input  logic                       frame_open,
  output logic                       irq,

  output logic                       bus_valid,
  output logic                       bus_write,
  output logic                       bus_origin,
  output logic [LANE_BITS-1:0]       bus_lane,
  output logic [8:0]                 bus_address,
  output logic [31:0]                bus_data,
  input  logic                       return_valid,
  input  logic [31:0]                return_data
);

  localparam logic [7:0] REVISION = 8'h01;

  localparam int ID = 0;
  localparam int CONTROL = 1;
  localparam int STATUS = 2;
  localparam int GEOMETRY = 3;
  localparam int ENABLE = 4;
  localparam int ACTIVE = 5;
  localparam int IRQ_STATUS = 6;
  localparam int IRQ_MASK = 7;
  localparam int BACKGROUND = 8;
  localparam int ZORDER = 9;
  localparam int WATCHDOG = 10;
  localparam int FRAME_COUNT = 11;
  localparam int PIXEL_COUNT = 12;
  localparam int FAIL_VECTOR = 13;

  localparam int TT_ORIGIN = 0;
  localparam int TT_COLOUR = 1;
  localparam int TT_LIMITS = 2;
  localparam int TT_THRESHOLD = 3;
  localparam int TT_LAST_COUNT = 4;

  // Gates of registers with a reset value stay open during reset, so that a simulation that starts in
  // reset, with no falling reset edge, still loads those values.
  logic resetting;

  assign resetting = !rst_n;

  // written copies of the shadowed settings
  logic [3:0]       written_win_enable;
  logic [3:0][10:0] written_win_x0;
  logic [3:0][10:0] written_win_y0;
  logic [3:0][10:0] written_win_x1;
  logic [3:0][10:0] written_win_y1;
  logic [7:0]       written_zorder;
  logic [23:0]      written_background;
  logic [10:0]      written_width;
  logic [10:0]      written_height;
  logic             commit_pending;

  // live registers
  logic [TELLTALES-1:0]       enable;
  logic [TELLTALES-1:0]       irq_status;
  logic [TELLTALES-1:0]       irq_mask;
  logic [15:0]                frame_count_low;
  logic [15:0]                frame_count_high;
  logic                       frame_count_carry;
  logic [31:0]                pixel_count;
  logic                       last_geometry_fault;
  logic                       last_watchdog;
  logic [TELLTALES-1:0][12:0] last_count;
  logic [TELLTALES-1:0]       last_incomplete;

  // decode, first cycle of an access
  logic [5:0]  page;
  logic [5:0]  template_page;
  logic [4:0]  register_telltale;
  logic [2:0]  telltale_register;
  logic [3:0]  global_index;
  logic        in_global;
  logic        in_window;
  logic        in_telltale;
  logic        in_template;
  logic [4:0]  address_telltale;
  logic        telltale_locked;
  logic        global_read_only;
  logic        global_shadowed;
  logic        origin_outside;
  logic        zorder_invalid;
  logic        refuse;

  assign page = access_address[15:10];
  assign template_page = page - 6'd16;
  assign register_telltale = access_address[9:5];
  assign telltale_register = access_address[4:2];
  assign global_index = access_address[5:2];

  assign in_global = access_address[15:6] == '0 && global_index <= 4'(FAIL_VECTOR);
  assign in_window = access_address[15:5] == 11'h008;
  assign in_telltale = page == 6'd1 && 32'(register_telltale) < TELLTALES
                       && telltale_register <= 3'(TT_LAST_COUNT);
  assign in_template = page >= 6'd16 && 32'(template_page) < TELLTALES;
  assign address_telltale = in_template ? template_page[4:0] : register_telltale;

  always_comb begin
    telltale_locked = 1'b0;
    for (int t = 0; t < TELLTALES; t++) begin
      if (address_telltale == 5'(t)) begin
        telltale_locked = enable[t] || active[t];
      end
    end
  end

  assign global_read_only = global_index == 4'(ID) || global_index == 4'(STATUS)
                            || global_index == 4'(ACTIVE) || global_index == 4'(FRAME_COUNT)
                            || global_index == 4'(PIXEL_COUNT) || global_index == 4'(FAIL_VECTOR);
  assign global_shadowed = global_index == 4'(GEOMETRY) || global_index == 4'(BACKGROUND)
                           || global_index == 4'(ZORDER);
  assign origin_outside = {1'b0, access_wdata[10:0]} + 12'd64 > {1'b0, geo_width}
                          || {1'b0, access_wdata[26:16]} + 12'd64 > {1'b0, geo_height};
  assign zorder_invalid = access_wdata[1:0] == access_wdata[3:2] || access_wdata[1:0] == access_wdata[5:4]
                          || access_wdata[1:0] == access_wdata[7:6] || access_wdata[3:2] == access_wdata[5:4]
                          || access_wdata[3:2] == access_wdata[7:6] || access_wdata[5:4] == access_wdata[7:6];

  // refusal rules
  always_comb begin
    refuse = !(in_global || in_window || in_telltale || in_template);
    if (access_write) begin
      if (in_global && global_read_only) begin
        refuse = 1'b1;
      end
      if (in_global && global_shadowed && commit_pending) begin
        refuse = 1'b1;
      end
      if (in_global && global_index == 4'(ZORDER) && zorder_invalid) begin
        refuse = 1'b1;
      end
      if (in_window && commit_pending) begin
        refuse = 1'b1;
      end
      if (in_telltale && telltale_register == 3'(TT_LAST_COUNT)) begin
        refuse = 1'b1;
      end
      if ((in_telltale || in_template) && telltale_locked) begin
        refuse = 1'b1;
      end
      if (in_telltale && telltale_register == 3'(TT_ORIGIN) && origin_outside) begin
        refuse = 1'b1;
      end
    end
  end

  logic [FAIL_VECTOR:0]   global_select;
  logic [7:0]             window_select;
  logic [TT_LAST_COUNT:0] register_select;

  for (genvar i = 0; i <= FAIL_VECTOR; i++) begin : g_global_select
    assign global_select[i] = in_global && global_index == 4'(i);
  end

  for (genvar i = 0; i < 8; i++) begin : g_window_select
    assign window_select[i] = in_window && access_address[4:2] == 3'(i);
  end

  for (genvar i = 0; i <= TT_LAST_COUNT; i++) begin : g_register_select
    assign register_select[i] = in_telltale && telltale_register == 3'(i);
  end

  logic                   decoded_valid;
  logic                   decoded_refused;
  logic                   decoded_template;
  logic [4:0]             decoded_index;
  logic [FAIL_VECTOR:0]   decoded_global_select;
  logic [7:0]             decoded_window_select;
  logic [TT_LAST_COUNT:0] decoded_register_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    decoded_refused <= refuse;
    decoded_template <= in_template;
    decoded_index <= address_telltale;
    decoded_global_select <= global_select;
    decoded_window_select <= window_select;
    decoded_register_select <= register_select;
  end

  // second cycle: perform
  logic perform;
  logic perform_write;
  logic lane_access;
  logic origin_access;

  assign perform = decoded_valid && !decoded_refused;
  assign perform_write = perform && access_write;
  assign origin_access = decoded_register_select[TT_ORIGIN];
  assign lane_access = decoded_template || origin_access;

  logic write_control;
  logic write_geometry;
  logic write_enable_register;
  logic write_irq_status;
  logic write_irq_mask;
  logic write_background;
  logic write_zorder;
  logic write_watchdog;

  assign write_control = perform_write && decoded_global_select[CONTROL];
  assign write_geometry = perform_write && decoded_global_select[GEOMETRY];
  assign write_enable_register = perform_write && decoded_global_select[ENABLE];
  assign write_irq_status = perform_write && decoded_global_select[IRQ_STATUS];
  assign write_irq_mask = perform_write && decoded_global_select[IRQ_MASK];
  assign write_background = perform_write && decoded_global_select[BACKGROUND];
  assign write_zorder = perform_write && decoded_global_select[ZORDER];
  assign write_watchdog = perform_write && decoded_global_select[WATCHDOG];

  // commit and enables at the frame start
  logic commit_request;
  logic commit_load;

  assign commit_request = write_control && access_wdata[0];
  assign commit_load = frame_load && commit_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      active_next <= '0;
    end else begin
      if (frame_load) begin
        commit_pending <= commit_request && !commit_pending;
        if (!frame_pending) begin
          active_next <= enable;
        end
      end else if (commit_request) begin
        commit_pending <= 1'b1;
      end
    end
  end

  // shadowed settings in force
  logic in_force_clock;

  hm_clock_gate u_in_force_gate (
    .clk         (clk),
    .enable      (commit_load || resetting),
    .test_enable (test_enable),
    .gated_clk   (in_force_clock)
  );

  always_ff @(posedge in_force_clock or negedge rst_n) begin
    if (!rst_n) begin
      win_enable <= '0;
      win_x0 <= '0;
      win_y0 <= '0;
      win_x1 <= '0;
      win_y1 <= '0;
      zorder <= 8'hE4;
      background <= '0;
      geo_width <= 11'd1920;
      geo_height <= 11'd720;
    end else begin
      win_enable <= written_win_enable;
      win_x0 <= written_win_x0;
      win_y0 <= written_win_y0;
      win_x1 <= written_win_x1;
      win_y1 <= written_win_y1;
      zorder <= written_zorder;
      background <= written_background;
      geo_width <= written_width;
      geo_height <= written_height;
    end
  end

  // written copies
  for (genvar p = 0; p < 4; p++) begin : g_window
    logic start_write;
    logic end_write;
    logic start_clock;
    logic end_clock;

    assign start_write = perform_write && decoded_window_select[2 * p];
    assign end_write = perform_write && decoded_window_select[2 * p + 1];

    hm_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (start_write || resetting),
      .test_enable (test_enable),
      .gated_clk   (start_clock)
    );

    hm_clock_gate u_end_gate (
      .clk         (clk),
      .enable      (end_write || resetting),
      .test_enable (test_enable),
      .gated_clk   (end_clock)
    );

    logic        start_enable;
    logic [10:0] start_x;
    logic [10:0] start_y;
    logic [10:0] end_x;
    logic [10:0] end_y;

    always_ff @(posedge start_clock or negedge rst_n) begin
      if (!rst_n) begin
        start_enable <= 1'b0;
        start_x <= '0;
        start_y <= '0;
      end else begin
        start_enable <= access_wdata[31];
        start_x <= access_wdata[10:0];
        start_y <= access_wdata[26:16];
      end
    end

    always_ff @(posedge end_clock or negedge rst_n) begin
      if (!rst_n) begin
        end_x <= '0;
        end_y <= '0;
      end else begin
        end_x <= access_wdata[10:0];
        end_y <= access_wdata[26:16];
      end
    end

    assign written_win_enable[p] = start_enable;
    assign written_win_x0[p] = start_x;
    assign written_win_y0[p] = start_y;
    assign written_win_x1[p] = end_x;
    assign written_win_y1[p] = end_y;
  end

  logic geometry_clock;
  logic background_clock;
  logic zorder_clock;
  logic watchdog_clock;
  logic enable_clock;
  logic irq_mask_clock;

  hm_clock_gate u_geometry_gate (
    .clk         (clk),
    .enable      (write_geometry || resetting),
    .test_enable (test_enable),
    .gated_clk   (geometry_clock)
  );

  hm_clock_gate u_background_gate (
    .clk         (clk),
    .enable      (write_background || resetting),
    .test_enable (test_enable),
    .gated_clk   (background_clock)
  );

  hm_clock_gate u_zorder_gate (
    .clk         (clk),
    .enable      (write_zorder || resetting),
    .test_enable (test_enable),
    .gated_clk   (zorder_clock)
  );

  hm_clock_gate u_watchdog_gate (
    .clk         (clk),
    .enable      (write_watchdog || resetting),
    .test_enable (test_enable),
    .gated_clk   (watchdog_clock)
  );

  hm_clock_gate u_enable_gate (
    .clk         (clk),
    .enable      (write_enable_register || resetting),
    .test_enable (test_enable),
    .gated_clk   (enable_clock)
  );

  hm_clock_gate u_irq_mask_gate (
    .clk         (clk),
    .enable      (write_irq_mask || resetting),
    .test_enable (test_enable),
    .gated_clk   (irq_mask_clock)
  );

  always_ff @(posedge geometry_clock or negedge rst_n) begin
    if (!rst_n) begin
      written_width <= 11'd1920;
      written_height <= 11'd720;
    end else begin
      written_width <= access_wdata[10:0];
      written_height <= access_wdata[26:16];
    end
  end

  always_ff @(posedge background_clock or negedge rst_n) begin
    if (!rst_n) begin
      written_background <= '0;
    end else begin
      written_background <= access_wdata[23:0];
    end
  end

  always_ff @(posedge zorder_clock or negedge rst_n) begin
    if (!rst_n) begin
      written_zorder <= 8'hE4;
    end else begin
      written_zorder <= access_wdata[7:0];
    end
  end

  always_ff @(posedge watchdog_clock or negedge rst_n) begin
    if (!rst_n) begin
      watchdog_limit <= 24'h200000;
    end else begin
      watchdog_limit <= access_wdata[23:0];
    end
  end

  always_ff @(posedge enable_clock or negedge rst_n) begin
    if (!rst_n) begin
      enable <= '0;
    end else begin
      enable <= access_wdata[TELLTALES-1:0];
    end
  end

  always_ff @(posedge irq_mask_clock or negedge rst_n) begin
    if (!rst_n) begin
      irq_mask <= '0;
    end else begin
      irq_mask <= access_wdata[TELLTALES-1:0];
    end
  end

  // interrupt status: a closure that sets a bit wins over a clearing write
  logic [TELLTALES-1:0] irq_status_next;
  logic [TELLTALES-1:0] irq_mask_next;

  assign irq_status_next = (irq_status & ~(write_irq_status ? access_wdata[TELLTALES-1:0] : '0))
                           | (close_pulse ? close_fail : '0);
  assign irq_mask_next = write_irq_mask ? access_wdata[TELLTALES-1:0] : irq_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq <= |(irq_status_next & irq_mask_next);
    end
  end

  // frame closure records
  // The frame count is kept in halves, and the carry into the upper half is found one closure ahead, so
  // that no increment is longer than 16 bits.
  logic close_clock;
  logic pixel_clock;

  hm_clock_gate u_close_gate (
    .clk         (clk),
    .enable      (close_pulse || resetting),
    .test_enable (test_enable),
    .gated_clk   (close_clock)
  );

  hm_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      ((close_pulse && !close_watchdog) || resetting),
    .test_enable (test_enable),
    .gated_clk   (pixel_clock)
  );

  always_ff @(posedge close_clock or negedge rst_n) begin
    if (!rst_n) begin
      frame_count_low <= '0;
      frame_count_high <= '0;
      frame_count_carry <= 1'b0;
      last_geometry_fault <= 1'b0;
      last_watchdog <= 1'b0;
      last_count <= '0;
      last_incomplete <= '0;
    end else begin
      frame_count_low <= frame_count_low + 16'd1;
      frame_count_carry <= frame_count_low == 16'hFFFE;
      if (frame_count_carry) begin
        frame_count_high <= frame_count_high + 16'd1;
      end
      last_geometry_fault <= close_geometry_fault;
      last_watchdog <= close_watchdog;
      last_count <= close_count;
      last_incomplete <= close_incomplete;
    end
  end

  always_ff @(posedge pixel_clock or negedge rst_n) begin
    if (!rst_n) begin
      pixel_count <= '0;
    end else begin
      pixel_count <= close_pixels;
    end
  end

  // telltale settings; the origin itself is held in the lane
  for (genvar t = 0; t < TELLTALES; t++) begin : g_telltale
    logic selected;
    logic colour_clock;
    logic limits_clock;
    logic threshold_clock;

    assign selected = perform_write && decoded_index == 5'(t);

    hm_clock_gate u_colour_gate (
      .clk         (clk),
      .enable      ((selected && decoded_register_select[TT_COLOUR]) || resetting),
      .test_enable (test_enable),
      .gated_clk   (colour_clock)
    );

    hm_clock_gate u_limits_gate (
      .clk         (clk),
      .enable      ((selected && decoded_register_select[TT_LIMITS]) || resetting),
      .test_enable (test_enable),
      .gated_clk   (limits_clock)
    );

    hm_clock_gate u_threshold_gate (
      .clk         (clk),
      .enable      ((selected && decoded_register_select[TT_THRESHOLD]) || resetting),
      .test_enable (test_enable),
      .gated_clk   (threshold_clock)
    );

    logic [1:0]  plane;
    logic [31:0] colour;
    logic [7:0]  tolerance;
    logic [7:0]  occlusion;
    logic [12:0] threshold;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        plane <= '0;
      end else if (selected && decoded_register_select[TT_ORIGIN]) begin
        plane <= access_wdata[29:28];
      end
    end

    always_ff @(posedge colour_clock or negedge rst_n) begin
      if (!rst_n) begin
        colour <= '0;
      end else begin
        colour <= access_wdata;
      end
    end

    always_ff @(posedge limits_clock or negedge rst_n) begin
      if (!rst_n) begin
        tolerance <= '0;
        occlusion <= '0;
      end else begin
        tolerance <= access_wdata[7:0];
        occlusion <= access_wdata[15:8];
      end
    end

    always_ff @(posedge threshold_clock or negedge rst_n) begin
      if (!rst_n) begin
        threshold <= '0;
      end else begin
        threshold <= access_wdata[12:0];
      end
    end

    assign tt_plane[t] = plane;
    assign tt_colour[t] = colour;
    assign tt_tolerance[t] = tolerance;
    assign tt_occlusion[t] = occlusion;
    assign tt_threshold[t] = threshold;
  end

  // read data, by the selects of the first cycle
  logic [31:0] global_word;
  logic [31:0] window_word;
  logic [31:0] telltale_word;
  logic [1:0]  selected_plane;
  logic [31:0] selected_colour;
  logic [7:0]  selected_tolerance;
  logic [7:0]  selected_occlusion;
  logic [12:0] selected_threshold;
  logic [12:0] selected_last_count;
  logic        selected_incomplete;
  logic [FAIL_VECTOR:0][31:0] global_value;
  logic [7:0]  revision;

  hm_revision_strap #(
    .VALUE (REVISION)
  ) u_revision_strap (
    .value (revision)
  );

  assign global_value[ID] = {16'h484D, revision, 8'(TELLTALES)};
  assign global_value[CONTROL] = {31'b0, commit_pending};
  assign global_value[STATUS] = {27'b0, frame_open, fault_strobe, last_watchdog, last_geometry_fault, commit_pending};
  assign global_value[GEOMETRY] = {5'b0, written_height, 5'b0, written_width};
  assign global_value[ENABLE] = 32'(enable);
  assign global_value[ACTIVE] = 32'(active);
  assign global_value[IRQ_STATUS] = 32'(irq_status);
  assign global_value[IRQ_MASK] = 32'(irq_mask);
  assign global_value[BACKGROUND] = {8'b0, written_background};
  assign global_value[ZORDER] = {24'b0, written_zorder};
  assign global_value[WATCHDOG] = {8'b0, watchdog_limit};
  assign global_value[FRAME_COUNT] = {frame_count_high, frame_count_low};
  assign global_value[PIXEL_COUNT] = pixel_count;
  assign global_value[FAIL_VECTOR] = 32'(fail_vec);

  always_comb begin
    global_word = '0;
    for (int i = 0; i <= FAIL_VECTOR; i++) begin
      global_word |= decoded_global_select[i] ? global_value[i] : '0;
    end
  end

  always_comb begin
    window_word = '0;
    for (int p = 0; p < 4; p++) begin
      window_word |= decoded_window_select[2 * p]
                     ? {written_win_enable[p], 4'b0, written_win_y0[p], 5'b0, written_win_x0[p]} : '0;
      window_word |= decoded_window_select[2 * p + 1] ? {5'b0, written_win_y1[p], 5'b0, written_win_x1[p]} : '0;
    end
  end

  always_comb begin
    selected_plane = '0;
    selected_colour = '0;
    selected_tolerance = '0;
    selected_occlusion = '0;
    selected_threshold = '0;
    selected_last_count = '0;
    selected_incomplete = 1'b0;
    for (int t = 0; t < TELLTALES; t++) begin
      if (decoded_index == 5'(t)) begin
        selected_plane = tt_plane[t];
        selected_colour = tt_colour[t];
        selected_tolerance = tt_tolerance[t];
        selected_occlusion = tt_occlusion[t];
        selected_threshold = tt_threshold[t];
        selected_last_count = last_count[t];
        selected_incomplete = last_incomplete[t];
      end
    end
  end

  assign telltale_word = (decoded_register_select[TT_COLOUR] ? selected_colour : '0)
                         | (decoded_register_select[TT_LIMITS] ? {16'b0, selected_occlusion, selected_tolerance} : '0)
                         | (decoded_register_select[TT_THRESHOLD] ? {19'b0, selected_threshold} : '0)
                         | (decoded_register_select[TT_LAST_COUNT]
                            ? {15'b0, selected_incomplete, 3'b0, selected_last_count} : '0);

  // lane bus requests and the answer
  logic        lane_wait;
  logic        lane_start;
  logic        bus_clock;
  logic        answer_load;
  logic        answer_clock;
  logic [31:0] local_word;

  assign lane_start = perform && lane_access;
  assign answer_load = (decoded_valid && !lane_start) || (lane_wait && return_valid);

  always_comb begin
    if (access_write || decoded_refused) begin
      local_word = '0;
    end else begin
      local_word = global_word | window_word | telltale_word;
    end
  end

  hm_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (lane_start),
    .test_enable (test_enable),
    .gated_clk   (bus_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
      lane_wait <= 1'b0;
      access_done <= 1'b0;
    end else begin
      bus_valid <= lane_start;
      lane_wait <= lane_start || (lane_wait && !return_valid);
      access_done <= answer_load;
    end
  end

  always_ff @(posedge bus_clock) begin
    bus_write <= access_write;
    bus_origin <= !decoded_template;
    bus_lane <= LANE_BITS'(decoded_index[4:1]);
    bus_address <= {decoded_index[0], access_address[9:2]};
    bus_data <= access_wdata;
  end

  hm_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_load),
    .test_enable (test_enable),
    .gated_clk   (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    access_error <= decoded_valid && decoded_refused;
    if (lane_wait) begin
      if (access_write) begin
        access_rdata <= '0;
      end else if (bus_origin) begin
        access_rdata <= return_data | {2'b0, selected_plane, 28'b0};
      end else begin
        access_rdata <= return_data;
      end
    end else begin
      access_rdata <= local_word;
    end
  end

endmodule
