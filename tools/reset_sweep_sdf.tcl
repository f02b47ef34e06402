read_liberty $env(CELL_LIB)
read_verilog $env(SWEEP_NETLIST)
link_design hm_reg_port
write_sdf $env(SWEEP_SDF)
