// A small reference in the form that the ECO's cone step reads, with Yosys's word-level cells: a two-bit sum
// that a register holds, and a register whose next state reads a latch. The cone of the sum's bit must come out
// with the sum's register bits and the input word as its inputs, and the cone of the other register must stop
// the step.
module hawkmoth (clk, en, a, b, late);
  input clk;
  input en;
  input [1:0] a;
  input b;
  output late;
  wire [1:0] sum;
  wire [1:0] sum_next;
  wire held;
  wire late_next;
  \$add #(.A_SIGNED(0), .B_SIGNED(0), .A_WIDTH(2), .B_WIDTH(2), .Y_WIDTH(2)) add (.A(sum), .B(a), .Y(sum_next));
  \$dff #(.WIDTH(2), .CLK_POLARITY(1'b1)) _1_ (.CLK(clk), .D(sum_next), .Q(sum));
  \$dlatch #(.WIDTH(1), .EN_POLARITY(1'b1)) hold (.EN(en), .D(b), .Q(held));
  \$xor #(.A_SIGNED(0), .B_SIGNED(0), .A_WIDTH(1), .B_WIDTH(1), .Y_WIDTH(1)) mix (.A(held), .B(sum[1]), .Y(late_next));
  \$dff #(.WIDTH(1), .CLK_POLARITY(1'b1)) _2_ (.CLK(clk), .D(late_next), .Q(late));
endmodule
