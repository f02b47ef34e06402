module hawkmoth (clk,
    result,
    scan_en,
    scan_in,
    scan_mode,
    scan_out,
    data);
 input clk;
 output result;
 input scan_en;
 input scan_in;
 input scan_mode;
 output scan_out;
 input [1:0] data;

 wire _1_;
 wire scan_link_0;
 wire scan_link_1;
 wire scan_link_2;
 wire scan_out_gated_0;
 wire spare_c0_tie0_lo;
 wire spare_f0_tie0_lo;
 wire spare_f1_tie0_lo;
 wire \u_core.count[0] ;
 wire \u_core.count[1] ;

 // logic, with the spare flip-flops and a hold delay in its one chain
 sky130_fd_sc_hd__sdfxtp_1 \u_core.count[0]$_DFF_P_  (.CLK(clk),
    .D(data[0]),
    .SCD(scan_in),
    .SCE(scan_en),
    .Q(\u_core.count[0] ));
 sky130_fd_sc_hd__nand2_1 _2_ (.A(\u_core.count[0] ),
    .B(data[1]),
    .Y(_1_));
 sky130_fd_sc_hd__sdfxtp_1 spare_f0 (.CLK(clk),
    .D(spare_f0_tie0_lo),
    .SCD(\u_core.count[0] ),
    .SCE(scan_en),
    .Q(scan_link_0));
 sky130_fd_sc_hd__sdfxtp_1 \u_core.count[1]$_DFF_P_  (.CLK(clk),
    .D(_1_),
    .SCD(scan_link_0),
    .SCE(scan_en),
    .Q(\u_core.count[1] ));
 sky130_fd_sc_hd__sdfxtp_1 spare_f1 (.CLK(clk),
    .D(spare_f1_tie0_lo),
    .SCD(\u_core.count[1] ),
    .SCE(scan_en),
    .Q(scan_link_1));
 sky130_fd_sc_hd__dlygate4sd3_1 _3_ (.A(scan_link_1),
    .X(scan_link_2));
 sky130_fd_sc_hd__and2_2 scan_out_gate_0 (.A(scan_link_2),
    .B(scan_mode),
    .X(scan_out_gated_0));
 sky130_fd_sc_hd__buf_2 _4_ (.A(\u_core.count[1] ),
    .X(result));
 assign scan_out = scan_out_gated_0;

 // spares, open outputs written in both forms and one input on a constant
 sky130_fd_sc_hd__conb_1 spare_f0_tie0 (.HI(),
    .LO(spare_f0_tie0_lo));
 sky130_fd_sc_hd__conb_1 spare_f1_tie0 (.LO(spare_f1_tie0_lo));
 sky130_fd_sc_hd__nand2_2 spare_c0_0 (.A(spare_c0_tie0_lo),
    .B(spare_c0_tie0_lo),
    .Y());
 sky130_fd_sc_hd__inv_2 spare_c0_1 (.A(spare_c0_tie0_lo));
 sky130_fd_sc_hd__maj3_1 spare_c0_2 (.A(spare_c0_tie0_lo),
    .B(spare_c0_tie0_lo),
    .C(1'b0),
    .X());
 sky130_fd_sc_hd__diode_2 spare_c0_3 (.DIODE(spare_c0_tie0_lo));
 sky130_fd_sc_hd__conb_1 spare_c0_tie0 (.HI(),
    .LO(spare_c0_tie0_lo));
endmodule
