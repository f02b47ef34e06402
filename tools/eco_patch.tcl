lassign $argv source out kit masters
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

# masters that free spares make
# A patch for a layout's spares alone takes only the masters that at least 12 free spares make, as many as
# each master of the general set, so that its cells find spares near their places.
if {$masters ne ""} {
  set file [open $masters r]
  set listed {}
  foreach line [split [read $file] \n] {
    if {[llength $line] == 3 && [lindex $line 2] >= 12} {
      lappend listed [lindex $line 0]
    }
  }
  close $file
  if {[llength $listed] == 0} {
    error "no master in $masters that 12 free spares make"
  }
  set barred {}
  foreach cell [get_lib_cells */*] {
    if {[get_property $cell name] ni $listed} {
      lappend barred $cell
    }
  }
  set_dont_use $barred
}

# The patch is logic alone, and each of its cells is a cell added to the routed layout, so it is built for
# area at the highest effort, with no clock. The layout step sizes it for timing.
read_rtl -top eco_patch $source
set_design_rules -same_polarity
synthesize -effort max -goal area
write_netlist $out
report_results
