// no template write reaches a lane that still holds the telltale's enable
module hm_lane_write_check #(
  parameter int LANE = 0
) (
  input logic       clk,
  input logic       rst_n,
  input logic       write_enable,
  input logic [8:0] write_address,
  input logic [1:0] frame_active,
  input logic [1:0] match_active
);

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    hm_memory_log::lane_monitors++;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && write_enable === 1'b1
        && (frame_active[write_address[8]] !== 1'b0 || match_active[write_address[8]] !== 1'b0)) begin
      hm_memory_log::locked_writes++;
      $error("%m: template write to telltale %0d while its lane holds the telltale's enable, at %.1f ns",
             2 * LANE + write_address[8], $realtime);
    end
  end

endmodule

// register accesses on the edge of their decode, copies of ENABLE and frame openings
module hm_access_record (
  input logic clk,
  input logic rst_n,
  input logic access_valid,
  input logic frame_load,
  input logic frame_pending
);

  timeunit 1ns;
  timeprecision 1ps;

  longint edge_count;
  longint last_decode;

  initial begin
    hm_memory_log::access_monitors++;
    edge_count = 0;
    last_decode = -1;
  end

  // a pclk reset ends the handshake, so no gap is taken across one
  always @(posedge clk) begin
    edge_count++;
    if (rst_n !== 1'b1) begin
      last_decode = -1;
    end else begin
      if (access_valid === 1'b1) begin
        if (last_decode >= 0) begin
          hm_memory_log::decode_pairs++;
          if (hm_memory_log::decode_gap < 0 || edge_count - last_decode < hm_memory_log::decode_gap) begin
            hm_memory_log::decode_gap = edge_count - last_decode;
          end
        end
        last_decode = edge_count;
        if (hm_memory_log::recording) begin
          hm_memory_log::decodes.push_back($realtime);
        end
      end
      if (frame_load === 1'b1 && frame_pending === 1'b0 && hm_memory_log::recording) begin
        hm_memory_log::enable_copies.push_back($realtime);
      end
    end
  end

endmodule

module hm_opening_record (
  input logic clk,
  input logic rst_n,
  input logic frame_begin
);

  timeunit 1ns;
  timeprecision 1ps;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && frame_begin === 1'b1 && hm_memory_log::recording) begin
      hm_memory_log::openings.push_back($realtime);
    end
  end

endmodule

bind hm_template_lane hm_lane_write_check #(.LANE(LANE)) u_lane_write_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .write_enable  (write_enable),
  .write_address (forward_address),
  .frame_active  (frame_active),
  .match_active  (match_active)
);

bind hm_regs hm_access_record u_access_record (
  .clk           (clk),
  .rst_n         (rst_n),
  .access_valid  (access_valid),
  .frame_load    (frame_load),
  .frame_pending (frame_pending)
);

bind hm_verdict hm_opening_record u_opening_record (
  .clk         (clk),
  .rst_n       (rst_n),
  .frame_begin (frame_begin)
);
