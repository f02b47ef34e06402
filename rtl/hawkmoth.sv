module hawkmoth #(
  parameter int TELLTALES = 20
) (
  input  logic                 pclk,
  input  logic                 prst_n,
  input  logic                 rclk,
  input  logic                 rrst_n,
  input  logic [127:0]         layer_argb,
  input  logic                 layer_de,
  input  logic                 layer_ls,
  input  logic                 layer_fs,
  input  logic [23:0]          tap_rgb,
  output logic                 fault_strobe,
  output logic [TELLTALES-1:0] fail_vec,
  output logic                 irq,
  input  logic                 reg_req,
  input  logic                 reg_we,
  input  logic [15:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic                 reg_err,
  output logic [31:0]          reg_rdata,
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  localparam int MACROS = TELLTALES / 2;
  localparam int LANE_BITS = $clog2(MACROS);

  // resets and test controls
  logic pclk_rst_n;
  logic rclk_rst_n;
  logic test_enable;

  hm_reset_sync u_pclk_reset (
    .clk       (pclk),
    .rst_n_in  (prst_n),
    .scan_mode (scan_mode),
    .rst_n_out (pclk_rst_n)
  );

  hm_reset_sync u_rclk_reset (
    .clk       (rclk),
    .rst_n_in  (rrst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rclk_rst_n)
  );

  assign test_enable = scan_en || scan_mode;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // register port and registers
  logic                       access_valid;
  logic                       access_write;
  logic [15:2]                access_address;
  logic [31:0]                access_wdata;
  logic                       access_done;
  logic                       access_error;
  logic [31:0]                access_rdata;

  hm_reg_port u_reg_port (
    .rclk           (rclk),
    .rclk_rst_n     (rclk_rst_n),
    .pclk           (pclk),
    .pclk_rst_n     (pclk_rst_n),
    .scan_mode      (scan_mode),
    .test_enable    (test_enable),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_err        (reg_err),
    .reg_rdata      (reg_rdata),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  logic                       frame_load;
  logic [3:0]                 win_enable;
  logic [3:0][10:0]           win_x0;
  logic [3:0][10:0]           win_y0;
  logic [3:0][10:0]           win_x1;
  logic [3:0][10:0]           win_y1;
  logic [7:0]                 zorder;
  logic [23:0]                background;
  logic [10:0]                geo_width;
  logic [10:0]                geo_height;
  logic [TELLTALES-1:0][1:0]  tt_plane;
  logic [TELLTALES-1:0][31:0] tt_colour;
  logic [TELLTALES-1:0][7:0]  tt_tolerance;
  logic [TELLTALES-1:0][7:0]  tt_occlusion;
  logic [TELLTALES-1:0][12:0] tt_threshold;
  logic [TELLTALES-1:0]       active_next;
  logic                       frame_pending;
  logic [23:0]                watchdog_limit;
  logic [TELLTALES-1:0]       active;
  logic                       close_pulse;
  logic [TELLTALES-1:0]       close_fail;
  logic [TELLTALES-1:0][12:0] close_count;
  logic [TELLTALES-1:0]       close_incomplete;
  logic                       close_geometry_fault;
  logic                       close_watchdog;
  logic [31:0]                close_pixels;
  logic                       frame_open;

  logic                       bus_valid [MACROS+1];
  logic                       bus_write [MACROS+1];
  logic                       bus_origin [MACROS+1];
  logic [LANE_BITS-1:0]       bus_lane [MACROS+1];
  logic [8:0]                 bus_address [MACROS+1];
  logic [31:0]                bus_data [MACROS+1];
  logic                       return_valid [MACROS+1];
  logic [31:0]                return_data [MACROS+1];

  hm_regs #(
    .TELLTALES (TELLTALES),
    .LANE_BITS (LANE_BITS)
  ) u_regs (
    .clk                  (pclk),
    .rst_n                (pclk_rst_n),
    .test_enable          (test_enable),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_wdata         (access_wdata),
    .access_done          (access_done),
    .access_error         (access_error),
    .access_rdata         (access_rdata),
    .frame_load           (frame_load),
    .frame_pending        (frame_pending),
    .win_enable           (win_enable),
    .win_x0               (win_x0),
    .win_y0               (win_y0),
    .win_x1               (win_x1),
    .win_y1               (win_y1),
    .zorder               (zorder),
    .background           (background),
    .geo_width            (geo_width),
    .geo_height           (geo_height),
    .tt_plane             (tt_plane),
    .tt_colour            (tt_colour),
    .tt_tolerance         (tt_tolerance),
    .tt_occlusion         (tt_occlusion),
    .tt_threshold         (tt_threshold),
    .active_next          (active_next),
    .watchdog_limit       (watchdog_limit),
    .fault_strobe         (fault_strobe),
    .fail_vec             (fail_vec),
    .active               (active),
    .close_pulse          (close_pulse),
    .close_fail           (close_fail),
    .close_count          (close_count),
    .close_incomplete     (close_incomplete),
    .close_geometry_fault (close_geometry_fault),
    .close_watchdog       (close_watchdog),
    .close_pixels         (close_pixels),
    .frame_open           (frame_open),
    .irq                  (irq),
    .bus_valid            (bus_valid[0]),
    .bus_write            (bus_write[0]),
    .bus_origin           (bus_origin[0]),
    .bus_lane             (bus_lane[0]),
    .bus_address          (bus_address[0]),
    .bus_data             (bus_data[0]),
    .return_valid         (return_valid[0]),
    .return_data          (return_data[0])
  );

  // pixel path
  logic                 lane_de;
  logic                 lane_ls;
  logic                 lane_fs;
  logic                 pixel_valid;
  logic [10:0]          pixel_x;
  logic [10:0]          pixel_y;
  logic [3:0][31:0]     pixel_argb;
  logic                 frame_geometry_fault;
  logic                 decode_valid;
  logic [23:0]          base_rgb;
  logic [3:1][7:0]      level_alpha;
  logic [3:1][23:0]     level_rgb;
  logic [3:0][31:0]     plane_argb;
  logic [3:0][1:0]      plane_level;
  logic [23:0]          prediction;
  logic                 check_valid;
  logic [TELLTALES-1:0] mismatch;
  logic [TELLTALES-1:0] last_pixel;

  hm_layer_input u_layer_input (
    .clk                  (pclk),
    .rst_n                (pclk_rst_n),
    .test_enable          (test_enable),
    .layer_argb           (layer_argb),
    .layer_de             (layer_de),
    .layer_ls             (layer_ls),
    .layer_fs             (layer_fs),
    .geo_width            (geo_width),
    .geo_height           (geo_height),
    .frame_load           (frame_load),
    .lane_de              (lane_de),
    .lane_ls              (lane_ls),
    .lane_fs              (lane_fs),
    .pixel_valid          (pixel_valid),
    .pixel_x              (pixel_x),
    .pixel_y              (pixel_y),
    .pixel_argb           (pixel_argb),
    .frame_geometry_fault (frame_geometry_fault)
  );

  hm_window_decode u_window_decode (
    .clk          (pclk),
    .rst_n        (pclk_rst_n),
    .test_enable  (test_enable),
    .pixel_valid  (pixel_valid),
    .pixel_x      (pixel_x),
    .pixel_y      (pixel_y),
    .pixel_argb   (pixel_argb),
    .win_enable   (win_enable),
    .win_x0       (win_x0),
    .win_y0       (win_y0),
    .win_x1       (win_x1),
    .win_y1       (win_y1),
    .zorder       (zorder),
    .background   (background),
    .decode_valid (decode_valid),
    .base_rgb     (base_rgb),
    .level_alpha  (level_alpha),
    .level_rgb    (level_rgb),
    .plane_argb   (plane_argb),
    .plane_level  (plane_level)
  );

  hm_blend_predict u_blend_predict (
    .clk          (pclk),
    .rst_n        (pclk_rst_n),
    .test_enable  (test_enable),
    .decode_valid (decode_valid),
    .base_rgb     (base_rgb),
    .level_alpha  (level_alpha),
    .level_rgb    (level_rgb),
    .prediction   (prediction)
  );

  // template lanes, one a macro, chained by the lane bus
  logic [TELLTALES-1:0]      cls_hit;
  logic [TELLTALES-1:0]      cls_last;
  logic [TELLTALES-1:0][1:0] cls_class;

  assign return_valid[MACROS] = 1'b0;
  assign return_data[MACROS] = '0;

  for (genvar lane = 0; lane < MACROS; lane++) begin : g_lane
    hm_template_lane #(
      .LANE      (lane),
      .LANE_BITS (LANE_BITS)
    ) u_lane (
      .clk              (pclk),
      .rst_n            (pclk_rst_n),
      .test_enable      (test_enable),
      .lane_de          (lane_de),
      .lane_ls          (lane_ls),
      .lane_fs          (lane_fs),
      .active_next      (active_next[2*lane +: 2]),
      .bus_in_valid     (bus_valid[lane]),
      .bus_in_write     (bus_write[lane]),
      .bus_in_origin    (bus_origin[lane]),
      .bus_in_lane      (bus_lane[lane]),
      .bus_in_address   (bus_address[lane]),
      .bus_in_data      (bus_data[lane]),
      .bus_out_valid    (bus_valid[lane+1]),
      .bus_out_write    (bus_write[lane+1]),
      .bus_out_origin   (bus_origin[lane+1]),
      .bus_out_lane     (bus_lane[lane+1]),
      .bus_out_address  (bus_address[lane+1]),
      .bus_out_data     (bus_data[lane+1]),
      .return_in_valid  (return_valid[lane+1]),
      .return_in_data   (return_data[lane+1]),
      .return_out_valid (return_valid[lane]),
      .return_out_data  (return_data[lane]),
      .cls_hit          (cls_hit[2*lane +: 2]),
      .cls_last         (cls_last[2*lane +: 2]),
      .cls_class        (cls_class[2*lane +: 2])
    );
  end

  // checks and verdicts
  hm_checker #(
    .TELLTALES (TELLTALES)
  ) u_checker (
    .clk          (pclk),
    .rst_n        (pclk_rst_n),
    .test_enable  (test_enable),
    .decode_valid (decode_valid),
    .plane_argb   (plane_argb),
    .plane_level  (plane_level),
    .tt_plane     (tt_plane),
    .tt_colour    (tt_colour),
    .tt_tolerance (tt_tolerance),
    .tt_occlusion (tt_occlusion),
    .cls_hit      (cls_hit),
    .cls_last     (cls_last),
    .cls_class    (cls_class),
    .prediction   (prediction),
    .tap_rgb      (tap_rgb),
    .check_valid  (check_valid),
    .mismatch     (mismatch),
    .last_pixel   (last_pixel)
  );

  hm_verdict #(
    .TELLTALES (TELLTALES)
  ) u_verdict (
    .clk                  (pclk),
    .rst_n                (pclk_rst_n),
    .frame_start          (lane_fs),
    .frame_geometry_fault (frame_geometry_fault),
    .check_valid          (check_valid),
    .mismatch             (mismatch),
    .last_pixel           (last_pixel),
    .active_next          (active_next),
    .tt_threshold         (tt_threshold),
    .watchdog_limit       (watchdog_limit),
    .fault_strobe         (fault_strobe),
    .fail_vec             (fail_vec),
    .active               (active),
    .close_pulse          (close_pulse),
    .close_fail           (close_fail),
    .close_count          (close_count),
    .close_incomplete     (close_incomplete),
    .close_geometry_fault (close_geometry_fault),
    .close_watchdog       (close_watchdog),
    .close_pixels         (close_pixels),
    .frame_open           (frame_open),
    .frame_pending        (frame_pending)
  );

endmodule
