VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hawkmoth ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 6 ;
    - u_checker.local_fail\[3\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 110000 220320 ) N ;
    - u_checker.local_fail\[9\]$_DFF_P_ sky130_fd_sc_hd__sdfxtp_2 + PLACED ( 440060 601120 ) FS ;
    - _01234_ sky130_fd_sc_hd__nand2_1 + PLACED ( 200100 299200 ) N ;
    - spare_g0_0 sky130_fd_sc_hd__inv_2 + PLACED ( 300000 299200 ) N ;
    - spare_f0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 310120 299200 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
