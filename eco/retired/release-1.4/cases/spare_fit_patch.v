module eco_patch(a, b, c, d, y, z);
  input a;
  input b;
  input c;
  input d;
  output y;
  output z;
  wire w;
  sky130_fd_sc_hd__maj3_1 _1_ (.A(a), .B(b), .C(c), .X(w));
  sky130_fd_sc_hd__maj3_1 _2_ (.A(w), .B(b), .C(d), .X(y));
  sky130_fd_sc_hd__maj3_2 _3_ (.A(w), .B(a), .C(d), .X(z));
endmodule
