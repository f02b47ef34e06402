# Two buffers drive _3_, and the start's own net wdr_clear reaches the bank spare spare_p0. The driver check
# must refuse both.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hawkmoth ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 10000 ) ;
ROW ROW_0 unithd 2300 2720 N DO 50 BY 1 STEP 460 0 ;
COMPONENTS 6 ;
    - _1_ sky130_fd_sc_hd__buf_1 + PLACED ( 2300 2720 ) N ;
    - _2_ sky130_fd_sc_hd__buf_1 + PLACED ( 4600 2720 ) N ;
    - _4_ sky130_fd_sc_hd__inv_1 + PLACED ( 6900 2720 ) N ;
    - wdr_5_ sky130_fd_sc_hd__inv_1 + PLACED ( 9200 2720 ) N ;
    - spare_p0 sky130_fd_sc_hd__nand2_1 + PLACED ( 11500 2720 ) N ;
    - spare_p0_tie sky130_fd_sc_hd__conb_1 + PLACED ( 13800 2720 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
    - data[0] + NET data[0] + DIRECTION INPUT + USE SIGNAL ;
    - data[1] + NET data[1] + DIRECTION INPUT + USE SIGNAL ;
    - result + NET result + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - data[0] ( PIN data[0] ) ( _1_ A ) ( _2_ A ) + USE SIGNAL ;
    - data[1] ( PIN data[1] ) ( wdr_5_ A ) + USE SIGNAL ;
    - _3_ ( _1_ X ) ( _2_ X ) ( _4_ A ) + USE SIGNAL ;
    - result ( _4_ Y ) ( PIN result ) + USE SIGNAL ;
    - wdr_clear ( wdr_5_ Y ) ( spare_p0 A ) + USE SIGNAL ;
    - spare_p0_tie_lo ( spare_p0_tie LO ) ( spare_p0 B ) + USE SIGNAL ;
END NETS
END DESIGN
