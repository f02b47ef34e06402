lassign $argv source out kit
set_thread_count 4

# the base's library and cells
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set_dont_use {
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__clkbuf* sky130_fd_sc_hd__clkinv* sky130_fd_sc_hd__clkdlybuf*
  sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
  sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*
}

# The patch is logic alone, and each of its cells is a cell added to the routed layout, so it is built for
# area at the highest effort, with no clock. The layout step sizes it for timing.
read_rtl -top eco_patch $source
set_design_rules -same_polarity
synthesize -effort max -goal area
write_netlist $out
report_results
