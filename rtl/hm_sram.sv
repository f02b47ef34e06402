module hm_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic        write_issued,
  input  logic [8:0]  write_address,
  input  logic [3:0]  write_mask,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic        read_issued,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // port clocks
  // Each port's clock also runs on the edge after an access, and throughout reset, which clears the record of
  // the last access. The macro holds the select taken at a rising edge until the next one and drives its word
  // line, write drivers and sense enable through the low phase, so a clock that stopped right after an access
  // would leave that row open.
  logic write_clock;
  logic read_clock;

  hm_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable || write_issued || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  hm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable || read_issued || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  // port 0 only writes, so its read data is left open
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clock),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (write_mask),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (read_clock),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
