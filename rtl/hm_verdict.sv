module hm_verdict #(
  parameter int TELLTALES = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       frame_start,
  input  logic                       frame_geometry_fault,
  input  logic                       check_valid,
  input  logic [TELLTALES-1:0]       mismatch,
  input  logic [TELLTALES-1:0]       last_pixel,
  input  logic [TELLTALES-1:0]       active_next,
  input  logic [TELLTALES-1:0][12:0] tt_threshold,
  input  logic [23:0]                watchdog_limit,
  output logic                       fault_strobe,
  output logic [TELLTALES-1:0]       fail_vec,
  output logic [TELLTALES-1:0]       active,
  output logic                       close_pulse,
  output logic [TELLTALES-1:0]       close_fail,
  output logic [TELLTALES-1:0][12:0] close_count,
  output logic [TELLTALES-1:0]       close_incomplete,
  output logic                       close_geometry_fault,
  output logic                       close_watchdog,
  output logic [31:0]                close_pixels,
  output logic                       frame_open,
  output logic                       frame_pending
);

  localparam int MARKER_STAGES = 12;
  localparam logic [23:0] WATCHDOG_MAXIMUM = 24'hFFFFFF;

  logic [MARKER_STAGES-1:0]    start_marker;
  logic [MARKER_STAGES-1:0]    geometry_marker;
  logic                        frame_begin;
  logic                        close_by_start;
  logic                        close_by_watchdog;
  logic                        counting;
  logic [TELLTALES-1:0][12:0]  count;
  logic [TELLTALES-1:0]        exceeded;
  logic [TELLTALES-1:0]        seen;
  logic [31:0]                 pixel_count;
  logic [23:0]                 watchdog_count;
  logic                        watchdog_due;
  logic                        watchdog_strobe;

  // frame start and its geometry fault from edge 1 to edge 13
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_marker <= '0;
    end else begin
      start_marker <= {start_marker[MARKER_STAGES-2:0], frame_start};
    end
  end

  always_ff @(posedge clk) begin
    geometry_marker <= {geometry_marker[MARKER_STAGES-2:0], frame_geometry_fault};
  end

  // A frame start while an earlier one is still in the markers keeps the enables of the frame before, so that
  // each frame is checked and closed with the enables its lanes took at its start.
  assign frame_pending = frame_start | (|start_marker[MARKER_STAGES-2:0]);

  // closure
  assign frame_begin = start_marker[MARKER_STAGES-1];
  assign close_by_start = frame_begin & frame_open;
  assign close_by_watchdog = watchdog_due & frame_open & ~frame_begin;
  assign close_pulse = close_by_start | close_by_watchdog;
  assign close_geometry_fault = close_by_start & geometry_marker[MARKER_STAGES-1];
  assign close_watchdog = close_by_watchdog;
  assign close_count = count;
  assign close_incomplete = active & ~seen;
  assign close_fail = active & (exceeded | ~seen | {TELLTALES{close_geometry_fault | close_watchdog}});
  assign close_pixels = pixel_count;
  assign counting = check_valid & frame_open & ~close_by_watchdog;

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      active <= '0;
    end else if (frame_begin) begin
      frame_open <= 1'b1;
      active <= active_next;
    end else if (close_by_watchdog) begin
      frame_open <= 1'b0;
    end
  end

  // mismatch counters
  // A rectangle has 4096 pixels, so a count never reaches 8191 and needs no stop. It steps past its
  // threshold exactly when it equals the threshold and counts again, so exceeded needs an equality compare only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      exceeded <= '0;
      seen <= '0;
    end else begin
      for (int telltale = 0; telltale < TELLTALES; telltale++) begin
        if (frame_begin) begin
          count[telltale] <= {12'd0, mismatch[telltale] & active_next[telltale]};
          exceeded[telltale] <= mismatch[telltale] & active_next[telltale] & (tt_threshold[telltale] == 13'd0);
          seen[telltale] <= last_pixel[telltale];
        end else if (close_by_watchdog) begin
          count[telltale] <= '0;
          exceeded[telltale] <= 1'b0;
          seen[telltale] <= 1'b0;
        end else if (counting && active[telltale]) begin
          if (mismatch[telltale]) begin
            count[telltale] <= count[telltale] + 13'd1;
            if (count[telltale] == tt_threshold[telltale]) begin
              exceeded[telltale] <= 1'b1;
            end
          end
          if (last_pixel[telltale]) begin
            seen[telltale] <= 1'b1;
          end
        end
      end
    end
  end

  // pixel count and watchdog
  // The watchdog count runs two cycles ahead of the frame's age, so that the registered compare
  // closes the frame on the edge where its age reaches the limit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_count <= '0;
      watchdog_count <= '0;
      watchdog_due <= 1'b0;
      watchdog_strobe <= 1'b0;
    end else if (frame_begin) begin
      pixel_count <= 32'd1;
      watchdog_count <= 24'd2;
      watchdog_due <= watchdog_limit == 24'd1;
      watchdog_strobe <= 1'b0;
    end else if (close_by_watchdog) begin
      watchdog_due <= 1'b0;
      watchdog_strobe <= 1'b1;
    end else if (frame_open) begin
      if (check_valid) begin
        pixel_count <= pixel_count + 32'd1;
      end
      if (watchdog_count != WATCHDOG_MAXIMUM) begin
        watchdog_count <= watchdog_count + 24'd1;
      end
      watchdog_due <= watchdog_limit != 24'd0 && watchdog_count >= watchdog_limit;
    end
  end

  // verdicts and strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_vec <= '0;
      fault_strobe <= 1'b0;
    end else begin
      if (close_pulse) begin
        fail_vec <= close_fail;
      end
      fault_strobe <= |(active & exceeded) | watchdog_strobe;
    end
  end

endmodule
