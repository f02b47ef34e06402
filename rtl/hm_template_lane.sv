module hm_template_lane #(
  parameter int LANE = 0,
  parameter int LANE_BITS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 lane_de,
  input  logic                 lane_ls,
  input  logic                 lane_fs,
  input  logic [1:0]           active_next,

  input  logic                 bus_in_valid,
  input  logic                 bus_in_write,
  input  logic                 bus_in_origin,
  input  logic [LANE_BITS-1:0] bus_in_lane,
  input  logic [8:0]           bus_in_address,
  input  logic [31:0]          bus_in_data,
  output logic                 bus_out_valid,
  output logic                 bus_out_write,
  output logic                 bus_out_origin,
  output logic [LANE_BITS-1:0] bus_out_lane,
  output logic [8:0]           bus_out_address,
  output logic [31:0]          bus_out_data,

  input  logic                 return_in_valid,
  input  logic [31:0]          return_in_data,
  output logic                 return_out_valid,
  output logic [31:0]          return_out_data,

  output logic [1:0]           cls_hit,
  output logic [1:0]           cls_last,
  output logic [1:0][1:0]      cls_class
);

  // position copy, edge 2
  logic copy_de;
  logic copy_ls;
  logic copy_fs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_de <= 1'b0;
      copy_ls <= 1'b0;
      copy_fs <= 1'b0;
    end else begin
      copy_de <= lane_de;
      copy_ls <= lane_ls;
      copy_fs <= lane_fs;
    end
  end

  // position counters and the frame's active bits, edge 3
  // The active bits are taken with the frame-start pixel, by which time the register block has set them.
  logic        frame_seen;
  logic [1:0]  frame_active;
  logic        position_valid;
  logic [10:0] position_x;
  logic [10:0] position_y;
  logic [10:0] next_x;
  logic [10:0] next_y;

  // both counters stop at 2047, which no rectangle can reach
  assign next_x = copy_ls ? '0 : ((&position_x) ? position_x : position_x + 11'd1);
  assign next_y = copy_fs ? '0 : ((&position_y) ? position_y : position_y + 11'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_seen <= 1'b0;
      frame_active <= '0;
      position_valid <= 1'b0;
      position_x <= '0;
      position_y <= '0;
    end else begin
      position_valid <= copy_de && (frame_seen || copy_fs);
      if (copy_fs) begin
        frame_seen <= 1'b1;
        frame_active <= active_next;
      end
      if (copy_de) begin
        position_x <= next_x;
      end
      if (copy_de && copy_ls) begin
        position_y <= next_y;
      end
    end
  end

  // lane bus stage
  logic                 forward_clock;
  logic                 forward_valid;
  logic                 forward_local;
  logic                 forward_write;
  logic                 forward_origin;
  logic [LANE_BITS-1:0] forward_lane;
  logic [8:0]           forward_address;
  logic [31:0]          forward_data;

  hm_clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (bus_in_valid),
    .test_enable (test_enable),
    .gated_clk   (forward_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= bus_in_valid;
    end
  end

  always_ff @(posedge forward_clock) begin
    forward_local <= bus_in_lane == LANE_BITS'(LANE);
    forward_write <= bus_in_write;
    forward_origin <= bus_in_origin;
    forward_lane <= bus_in_lane;
    forward_address <= bus_in_address;
    forward_data <= bus_in_data;
  end

  assign bus_out_valid = forward_valid;
  assign bus_out_write = forward_write;
  assign bus_out_origin = forward_origin;
  assign bus_out_lane = forward_lane;
  assign bus_out_address = forward_address;
  assign bus_out_data = forward_data;

  // origins, written over the lane bus
  logic [1:0][10:0] origin_x;
  logic [1:0][10:0] origin_y;
  logic [1:0]       origin_write;

  for (genvar t = 0; t < 2; t++) begin : g_origin
    logic        origin_clock;
    logic [10:0] x;
    logic [10:0] y;

    assign origin_write[t] = forward_valid && forward_local && forward_write && forward_origin
                             && forward_address[8] == t;

    // open during reset, so that a simulation that starts in reset still loads the reset value
    hm_clock_gate u_origin_gate (
      .clk         (clk),
      .enable      (origin_write[t] || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (origin_clock)
    );

    always_ff @(posedge origin_clock or negedge rst_n) begin
      if (!rst_n) begin
        x <= '0;
        y <= '0;
      end else begin
        x <= forward_data[10:0];
        y <= forward_data[26:16];
      end
    end

    assign origin_x[t] = x;
    assign origin_y[t] = y;
  end

  // region match, edge 4
  logic [1:0]      match_hit;
  logic [1:0]      match_last;
  logic [1:0][5:0] match_column;
  logic [1:0][5:0] match_row;
  logic [1:0]      match_active;

  for (genvar t = 0; t < 2; t++) begin : g_match
    hm_region_match u_match (
      .clk            (clk),
      .rst_n          (rst_n),
      .position_valid (position_valid),
      .position_x     (position_x),
      .position_y     (position_y),
      .origin_x       (origin_x[t]),
      .origin_y       (origin_y[t]),
      .hit            (match_hit[t]),
      .last           (match_last[t]),
      .column         (match_column[t]),
      .row            (match_row[t])
    );
  end

  // frame-start pixel at edges 3 and 4
  logic position_start;
  logic match_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_start <= 1'b0;
      match_start <= 1'b0;
      match_active <= '0;
    end else begin
      position_start <= copy_de && copy_fs;
      match_start <= position_start;
      match_active <= frame_active;
    end
  end

  // lines of one or two pixels, seen two pixels ahead
  // Data enable stays high through a line, so a line has ended once an edge brings no pixel or a line start.
  logic copy_ends_line;
  logic lane_ends_line;
  logic position_short;
  logic match_short;
  logic pending_short;

  assign copy_ends_line = !copy_de || copy_ls || copy_fs;
  assign lane_ends_line = !lane_de || lane_ls || lane_fs;
  assign position_short = position_x == 11'd0 ? copy_ends_line || lane_ends_line
                                              : position_x == 11'd1 && copy_ends_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_short <= 1'b0;
      pending_short <= 1'b0;
    end else begin
      match_short <= position_short;
      pending_short <= match_short;
    end
  end

  // fetch requests at the first pixel of each mask word
  logic [1:0]      fetch_request;
  logic [1:0][7:0] request_word;
  logic [1:0]      fetch_pending;
  logic [1:0][7:0] pending_word;

  for (genvar t = 0; t < 2; t++) begin : g_fetch
    assign fetch_request[t] = match_hit[t] && match_active[t] && match_column[t][3:0] == 4'd0;
    assign request_word[t] = {match_row[t], match_column[t][5:4]};
  end

  // read port arbitration
  // A fetch must be served in its pixel's cycle or the next, or its word reaches the buffer after the class
  // selection, so a fetch left over from the previous cycle goes first and is dropped if it loses again. A
  // frame-start pixel that fetches for both telltales drops the previous frame's leftover instead, so that the new
  // frame keeps both of its first words. A template read that has waited four cycles goes ahead only of fetches of
  // lines of one or two pixels, which no schedule can serve together with it.
  logic        template_read_request;
  logic        template_read_pending;
  logic        template_read_wanted;
  logic [1:0]  read_waited;
  logic        read_urgent;
  logic        request_both;
  logic [1:0]  pending_kept;
  logic        pending_any;
  logic        request_any;
  logic [1:0]  grant_pending;
  logic [1:0]  grant_request;
  logic [1:0]  grant_fetch;
  logic [1:0]  drop;
  logic        grant_read;
  logic [1:0]  request_buffer;
  logic        read_enable;
  logic [8:0]  read_address;
  logic [31:0] read_data;

  assign template_read_request = forward_valid && forward_local && !forward_write && !forward_origin;
  assign template_read_wanted = template_read_request || template_read_pending;
  assign request_both = fetch_request[0] && fetch_request[1];
  assign pending_kept = match_start && request_both ? 2'b00 : fetch_pending;
  assign pending_any = pending_kept[0] || pending_kept[1];
  assign request_any = fetch_request[0] || fetch_request[1];
  assign read_urgent = template_read_pending && (&read_waited) && (!pending_any || pending_short)
                       && (!request_any || match_short);

  assign grant_pending[0] = pending_kept[0] && !read_urgent;
  assign grant_pending[1] = pending_kept[1] && !pending_kept[0] && !read_urgent;
  assign grant_request[0] = fetch_request[0] && !pending_any && !read_urgent;
  assign grant_request[1] = fetch_request[1] && !fetch_request[0] && !pending_any && !read_urgent;
  assign grant_fetch = grant_pending | grant_request;
  assign drop = fetch_pending & ~grant_pending;
  assign grant_read = read_urgent || (template_read_wanted && !pending_any && !request_any);
  assign read_enable = grant_fetch[0] || grant_fetch[1] || grant_read;

  always_comb begin
    if (grant_pending[0]) begin
      read_address = {1'b0, pending_word[0]};
    end else if (grant_request[0]) begin
      read_address = {1'b0, request_word[0]};
    end else if (grant_pending[1]) begin
      read_address = {1'b1, pending_word[1]};
    end else if (grant_request[1]) begin
      read_address = {1'b1, request_word[1]};
    end else begin
      read_address = forward_address;
    end
  end

  // Each request of a telltale takes the buffer that its previous request did not, whether it is served or
  // dropped, so a leftover's buffer is the one that the pointer no longer names.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pending <= '0;
      request_buffer <= '0;
      template_read_pending <= 1'b0;
      read_waited <= '0;
    end else begin
      fetch_pending <= fetch_request & ~grant_request;
      request_buffer <= request_buffer ^ fetch_request;
      template_read_pending <= template_read_wanted && !grant_read;
      read_waited <= template_read_pending && !grant_read ? read_waited + 2'(!(&read_waited)) : '0;
    end
  end

  always_ff @(posedge clk) begin
    pending_word <= request_word;
  end

  // read tags follow the data through the macro and the read register
  logic read_valid_issued;
  logic read_fetch_issued;
  logic read_telltale_issued;
  logic read_buffer_issued;
  logic read_valid_held;
  logic read_fetch_held;
  logic read_telltale_held;
  logic read_buffer_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_issued <= 1'b0;
      read_fetch_issued <= 1'b0;
      read_valid_held <= 1'b0;
      read_fetch_held <= 1'b0;
    end else begin
      read_valid_issued <= read_enable;
      read_fetch_issued <= grant_fetch[0] || grant_fetch[1];
      read_valid_held <= read_valid_issued;
      read_fetch_held <= read_fetch_issued;
    end
  end

  always_ff @(posedge clk) begin
    read_telltale_issued <= grant_fetch[1];
    read_buffer_issued <= grant_pending[0] ? !request_buffer[0]
                          : grant_request[0] ? request_buffer[0]
                          : grant_pending[1] ? !request_buffer[1]
                          : request_buffer[1];
    read_telltale_held <= read_telltale_issued;
    read_buffer_held <= read_buffer_issued;
  end

  // template read register, placed at the read data pins
  logic        read_word_clock;
  logic [31:0] read_word;

  hm_clock_gate u_read_word_gate (
    .clk         (clk),
    .enable      (read_valid_issued),
    .test_enable (test_enable),
    .gated_clk   (read_word_clock)
  );

  always_ff @(posedge read_word_clock) begin
    read_word <= read_data;
  end

  // memory
  logic write_enable;
  logic write_issued;

  assign write_enable = forward_valid && forward_local && forward_write && !forward_origin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_issued <= 1'b0;
    end else begin
      write_issued <= write_enable;
    end
  end

  hm_sram u_sram (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .write_enable  (write_enable),
    .write_issued  (write_issued),
    .write_address (forward_address),
    .write_mask    (4'b1111),
    .write_data    (forward_data),
    .read_enable   (read_enable),
    .read_issued   (read_valid_issued),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // word buffers, two a telltale, loaded in turn
  // A dropped fetch marks its buffer as not holding the word, at edge 7 of its pixel, which is no earlier than
  // a served fetch would have loaded it.
  logic [1:0][1:0][31:0] word_buffer;
  logic [1:0][1:0]       word_valid;
  logic [1:0]            drop_issued;
  logic [1:0]            drop_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_issued <= '0;
      drop_buffer <= '0;
    end else begin
      drop_issued <= drop;
      drop_buffer <= ~request_buffer;
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_telltale
    for (genvar b = 0; b < 2; b++) begin : g_buffer
      logic        buffer_load;
      logic        buffer_clock;
      logic [31:0] word;

      assign buffer_load = read_valid_held && read_fetch_held && read_telltale_held == t
                           && read_buffer_held == b;

      hm_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (buffer_load),
        .test_enable (test_enable),
        .gated_clk   (buffer_clock)
      );

      always_ff @(posedge buffer_clock) begin
        word <= read_word;
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          word_valid[t][b] <= 1'b0;
        end else if (buffer_load) begin
          word_valid[t][b] <= 1'b1;
        end else if (drop_issued[t] && drop_buffer[t] == b) begin
          word_valid[t][b] <= 1'b0;
        end
      end

      assign word_buffer[t][b] = word;
    end
  end

  // pixel pipeline from edge 4 to the class stage at edge 8
  logic [4:0][4:0] column_delay;
  logic [4:0][1:0] hit_delay;
  logic [4:0][1:0] last_delay;
  logic [3:0][1:0] active_delay;

  always_ff @(posedge clk) begin
    column_delay[0] <= position_x[4:0];
    for (int stage = 1; stage < 5; stage++) begin
      column_delay[stage] <= column_delay[stage - 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_delay <= '0;
      last_delay <= '0;
      active_delay <= '0;
    end else begin
      hit_delay[0] <= match_hit;
      last_delay[0] <= match_last;
      active_delay[0] <= match_active;
      for (int stage = 1; stage < 5; stage++) begin
        hit_delay[stage] <= hit_delay[stage - 1];
        last_delay[stage] <= last_delay[stage - 1];
      end
      for (int stage = 1; stage < 4; stage++) begin
        active_delay[stage] <= active_delay[stage - 1];
      end
    end
  end

  // buffer of each pixel's word, edges 6 to 8
  // Once the pixel's own request has turned the pointer, its word's buffer is the one that the pointer does
  // not name, until the next request of the telltale turns it again.
  logic [2:0][1:0] buffer_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_delay <= '0;
    end else begin
      buffer_delay[0] <= ~request_buffer;
      for (int stage = 1; stage < 3; stage++) begin
        buffer_delay[stage] <= buffer_delay[stage - 1];
      end
    end
  end

  // class selection, edge 9
  // a pixel whose word was dropped reads as don't-care
  logic [1:0][4:0]  class_column;
  logic [1:0][31:0] class_word;
  logic [1:0][1:0]  selected_class;
  logic [1:0][1:0]  class_stage;

  for (genvar t = 0; t < 2; t++) begin : g_class
    assign class_column[t] = column_delay[4] - origin_x[t][4:0];
    assign class_word[t] = word_buffer[t][buffer_delay[2][t]];
    assign selected_class[t] = word_valid[t][buffer_delay[2][t]] ? class_word[t][{class_column[t][3:0], 1'b0} +: 2]
                                                                  : 2'b11;
  end

  // a telltale that is not active in the pixel's frame reads as don't-care
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_stage <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        class_stage[t] <= active_delay[3][t] ? selected_class[t] : 2'b11;
      end
    end
  end

  // return to the checker, edge 10
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cls_hit <= '0;
      cls_last <= '0;
      cls_class <= '0;
    end else begin
      cls_hit <= hit_delay[4];
      cls_last <= last_delay[4];
      cls_class <= class_stage;
    end
  end

  // read return stage
  logic        local_done;
  logic        own_valid;
  logic [31:0] own_data;
  logic [31:0] origin_word;
  logic        return_load;
  logic        return_clock;

  assign local_done = forward_valid && forward_local && (forward_write || forward_origin);
  assign own_valid = local_done || (read_valid_held && !read_fetch_held);
  assign origin_word = {5'b0, origin_y[forward_address[8]], 5'b0, origin_x[forward_address[8]]};
  assign own_data = forward_origin ? origin_word : read_word;
  assign return_load = own_valid || return_in_valid;

  hm_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_load),
    .test_enable (test_enable),
    .gated_clk   (return_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_out_valid <= 1'b0;
    end else begin
      return_out_valid <= return_load;
    end
  end

  always_ff @(posedge return_clock) begin
    return_out_data <= own_valid ? own_data : return_in_data;
  end

endmodule
