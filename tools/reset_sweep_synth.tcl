lassign $argv out kit rtl
file mkdir $out
set_thread_count 4

# slow corner, as the block is synthesized
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

set_dont_use {
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__clkbuf* sky130_fd_sc_hd__clkinv* sky130_fd_sc_hd__clkdlybuf*
  sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
  sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*
}

# register port alone
read_rtl -top hm_reg_port [lmap name {hm_sync hm_reset_sync hm_clock_gate hm_reg_port} {file join $rtl $name.sv}]
set_reset_inputs {pclk_rst_n rclk_rst_n}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The block's own constraints need the top's ports, so the port is built at the rclk period alone.
synthesize -period 20
write_netlist $out/hm_reg_port.v
report_cell_usage > $out/cells.txt
