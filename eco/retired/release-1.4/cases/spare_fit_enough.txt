sky130_fd_sc_hd__maj3_1 1
sky130_fd_sc_hd__maj3_2 1
sky130_fd_sc_hd__maj3_4 1
sky130_fd_sc_hd__nand2_1 4
