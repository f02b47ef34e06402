module hm_reg_port (
  input  logic        rclk,
  input  logic        rclk_rst_n,
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        scan_mode,
  input  logic        test_enable,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_err,
  output logic [31:0] reg_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [15:2] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  logic cross_request;
  logic pclk_busy;
  logic pclk_answered;

  // pclk side state seen from rclk
  // The pclk reset crosses as data, so that every rclk flop sees its assertion on the same edge. These stages clear
  // with the rclk reset, and refusals wait until they have filled.
  logic pclk_ready;
  logic busy_seen;
  logic answered_seen;
  logic sync_filled;

  hm_sync u_ready_sync (
    .clk   (rclk),
    .rst_n (rclk_rst_n),
    .d     (pclk_rst_n),
    .q     (pclk_ready)
  );

  hm_sync u_busy_sync (
    .clk   (rclk),
    .rst_n (rclk_rst_n),
    .d     (pclk_busy),
    .q     (busy_seen)
  );

  hm_sync u_answered_sync (
    .clk   (rclk),
    .rst_n (rclk_rst_n),
    .d     (pclk_answered),
    .q     (answered_seen)
  );

  hm_sync u_filled_sync (
    .clk   (rclk),
    .rst_n (rclk_rst_n),
    .d     (1'b1),
    .q     (sync_filled)
  );

  // rclk side
  logic armed;
  logic new_access;
  logic handshake_idle;
  logic accept;
  logic refuse_at_once;
  logic finish;
  logic finish_refused;

  assign new_access = reg_req && armed;
  assign handshake_idle = !cross_request && !busy_seen && !answered_seen;
  assign accept = new_access && handshake_idle && pclk_ready;
  assign refuse_at_once = new_access && !cross_request && !pclk_ready && sync_filled;
  assign finish = cross_request && pclk_ready && answered_seen;
  assign finish_refused = cross_request && !pclk_ready;

  always_ff @(posedge rclk or negedge rclk_rst_n) begin
    if (!rclk_rst_n) begin
      armed <= 1'b1;
      cross_request <= 1'b0;
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= '0;
    end else begin
      armed <= !reg_req || (armed && !accept && !refuse_at_once);
      cross_request <= accept || (cross_request && !finish && !finish_refused);
      reg_ack <= refuse_at_once || finish || finish_refused;
      reg_err <= refuse_at_once || finish_refused || (finish && access_error);
      reg_rdata <= finish ? access_rdata : '0;
    end
  end

  // access held for the crossing, loaded only while both sides are idle
  logic        hold_clock;
  logic        hold_write;
  logic [15:2] hold_address;
  logic [31:0] hold_wdata;

  hm_clock_gate u_hold_gate (
    .clk         (rclk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_write <= reg_we;
    hold_address <= reg_addr[15:2];
    hold_wdata <= reg_wdata;
  end

  // pclk side
  logic request_seen;
  logic take;
  logic release_handshake;
  logic access_clock;

  hm_sync u_request_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (cross_request),
    .q     (request_seen)
  );

  assign take = request_seen && !pclk_busy;
  assign release_handshake = pclk_answered && !request_seen;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      pclk_busy <= 1'b0;
      pclk_answered <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      pclk_busy <= take || (pclk_busy && !release_handshake);
      pclk_answered <= (pclk_answered || access_done) && !release_handshake;
      access_valid <= take;
    end
  end

  hm_clock_gate u_access_gate (
    .clk         (pclk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_write <= hold_write;
    access_address <= hold_address;
    access_wdata <= hold_wdata;
  end

endmodule
