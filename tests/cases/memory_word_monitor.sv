// one word never read and written on one edge
module hm_memory_check (
  input logic       clk,
  input logic       rst_n,
  input logic       write_enable,
  input logic [8:0] write_address,
  input logic       read_enable,
  input logic [8:0] read_address
);

  timeunit 1ns;
  timeprecision 1ps;

  bit lane0;

  function automatic bit in_lane0(string path);
    string key;
    key = "g_lane[0].";
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    hm_memory_log::monitors++;
    lane0 = in_lane0($sformatf("%m"));
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && write_enable === 1'b1 && read_enable === 1'b1 && write_address === read_address) begin
      hm_memory_log::collisions++;
      $error("%m: read and write of word %0d on one edge, at %.1f ns", write_address, $realtime);
    end
    if (lane0 && hm_memory_log::recording && rst_n === 1'b1) begin
      if (read_enable === 1'b1) begin
        hm_memory_log::lane0_reads.push_back($realtime);
      end
      if (write_enable === 1'b1) begin
        hm_memory_log::lane0_writes.push_back($realtime);
      end
    end
  end

endmodule

bind hm_sram hm_memory_check u_memory_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .write_enable  (write_enable),
  .write_address (write_address),
  .read_enable   (read_enable),
  .read_address  (read_address)
);
