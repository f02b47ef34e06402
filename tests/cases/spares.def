VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hawkmoth ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
ROW ROW_0 unithd 2300 2720 N DO 120 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 2300 5440 FS DO 120 BY 1 STEP 460 0 ;
COMPONENTS 18 ;
    - u_core.count\[0\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2300 2720 ) N ;
    - _2_ sky130_fd_sc_hd__nand2_1 + PLACED ( 16100 2720 ) N ;
    - spare_f0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 20240 2720 ) N ;
    - u_core.count\[1\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 34040 2720 ) N ;
    - spare_f1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2300 5440 ) FS ;
    - _3_ sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 16100 5440 ) FS ;
    - scan_out_gate_0 sky130_fd_sc_hd__and2_2 + PLACED ( 20240 5440 ) FS ;
    - _4_ sky130_fd_sc_hd__buf_2 + PLACED ( 23460 5440 ) FS ;
    - spare_f0_tie0 sky130_fd_sc_hd__conb_1 + PLACED ( 47840 2720 ) N ;
    - spare_f1_tie0 sky130_fd_sc_hd__conb_1 + PLACED ( 26680 5440 ) FS ;
    - spare_c0_0 sky130_fd_sc_hd__nand2_2 + PLACED ( 28520 5440 ) FS ;
    - spare_c0_1 sky130_fd_sc_hd__inv_2 + PLACED ( 32200 5440 ) FS ;
    - spare_c0_2 sky130_fd_sc_hd__maj3_1 + PLACED ( 34040 5440 ) FS ;
    - spare_c0_3 sky130_fd_sc_hd__diode_2 + PLACED ( 37720 5440 ) FS ;
    - spare_c0_tie0 sky130_fd_sc_hd__conb_1 + PLACED ( 38640 5440 ) FS ;
    - ANTENNA_1 sky130_fd_sc_hd__diode_2 + PLACED ( 40480 5440 ) FS ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + PLACED ( 49680 2720 ) N ;
    - FILLER_0_0 sky130_fd_sc_hd__fill_1
      + SOURCE DIST + PLACED ( 50140 2720 ) N ;
END COMPONENTS
PINS 10 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -500 -150 ) ( 500 150 )
        + FIXED ( 500 10000 ) N ;
    - data[0] + NET data[0] + DIRECTION INPUT + USE SIGNAL ;
    - data[1] + NET data[1] + DIRECTION INPUT + USE SIGNAL ;
    - result + NET result + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VPWR ) ( * VPB ) + USE POWER
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 2300 5440 ) ( 57500 5440 ) ;
    - VSS ( PIN VSS ) ( * VGND ) ( * VNB ) + USE GROUND
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 2300 2720 ) ( 57500 2720 ) ;
END SPECIALNETS
NETS 17 ;
    - _1_ ( _2_ Y ) ( u_core.count\[1\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED met1 ( 17020 3400 ) ( 35000 * )
      NEW li1 ( 17020 3400 ) L1M1_PR ;
    - clk ( PIN clk ) ( u_core.count\[0\]$_DFF_P_ CLK ) ( spare_f0 CLK ) ( u_core.count\[1\]$_DFF_P_ CLK )
      ( spare_f1 CLK ) + USE CLOCK ;
    - data[0] ( PIN data[0] ) ( u_core.count\[0\]$_DFF_P_ D ) ( ANTENNA_1 DIODE ) + USE SIGNAL ;
    - data[1] ( PIN data[1] ) ( _2_ B ) + USE SIGNAL ;
    - result ( PIN result ) ( _4_ X ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_core.count\[0\]$_DFF_P_ SCE ) ( spare_f0 SCE ) ( u_core.count\[1\]$_DFF_P_ SCE )
      ( spare_f1 SCE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_core.count\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_link_0 ( spare_f0 Q ) ( u_core.count\[1\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_link_1 ( spare_f1 Q ) ( _3_ A ) + USE SIGNAL ;
    - scan_link_2 ( _3_ X ) ( scan_out_gate_0 A ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( scan_out_gate_0 B ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( scan_out_gate_0 X ) + USE SIGNAL ;
    - spare_c0_tie0_lo ( spare_c0_tie0 LO ) ( spare_c0_0 A ) ( spare_c0_0 B ) ( spare_c0_1 A ) ( spare_c0_2 A )
      ( spare_c0_2 B ) ( spare_c0_2 C ) ( spare_c0_3 DIODE ) + USE SIGNAL ;
    - spare_f0_tie0_lo ( spare_f0_tie0 LO ) ( spare_f0 D ) + USE SIGNAL ;
    - spare_f1_tie0_lo ( spare_f1_tie0 LO ) ( spare_f1 D ) + USE SIGNAL ;
    - u_core.count\[0\] ( u_core.count\[0\]$_DFF_P_ Q ) ( _2_ A ) ( spare_f0 SCD ) + USE SIGNAL ;
    - u_core.count\[1\] ( u_core.count\[1\]$_DFF_P_ Q ) ( spare_f1 SCD ) ( _4_ A ) + USE SIGNAL ;
END NETS
END DESIGN
