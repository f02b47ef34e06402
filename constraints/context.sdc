# context of one block instance
# A chip's view of the block, written from the Port timing section of the integration notes alone: the clocks
# at the chip's ports, the outside registers clocked later than the block's clock pins by the block's mean
# insertion delay, each port's outside delay at its budget, the stated driver and load, and hold with no
# outside delay. CONTEXT_SET names the view set (base, eco, fix or eco_fix, with _100 at 100 MHz), CORNER the
# corner (slow, typical or fast), MODE the mode (func or shift) and INSERTION_FILE the set's mean insertion delays
# measured in that mode at that corner.
set context_set $::env(CONTEXT_SET)
set corner $::env(CORNER)
set mode $::env(MODE)

# grade figures, in ns
set grades {
  88.8 {pclk 11.26 layer 4.51 tap 7.32 strobe 7.32 fail 5.10 register 10.0}
  100 {pclk 10.0 layer 4.0 tap 6.5 strobe 6.5 fail 4.5 register 10.0}
}
set grade [expr {[string match *_100 $context_set] ? "100" : "88.8"}]
set budget [dict get $grades $grade]

# mean insertion delay of the mode, measured on the set's layout at the corner
# The table names its set, corner and mode, so that a table of another layout, corner or mode is refused.
set path $::env(INSERTION_FILE)
set file [open $path]
set lines [split [string trimright [read $file] \n] \n]
close $file
set header "# insertion set $context_set corner $corner mode $mode"
if {[lindex $lines 0] ne $header} {
  error "context: $path:1: '$header' expected, found '[lindex $lines 0]'"
}
set measured {}
foreach line [lrange $lines 1 end] {
  if {![regexp {^(\S+)\t([0-9]+\.[0-9]+)\t[0-9]+\t\S.*$} $line -> clock arrival]} {
    error "context: $path: '$line' is not CLOCK, ARRIVAL, REGISTERS and CHAINS separated by tabs"
  }
  if {[dict exists $measured $clock]} {
    error "context: $path: $clock given twice"
  }
  dict set measured $clock $arrival
}
foreach clock {pclk rclk} {
  if {![dict exists $measured $clock]} {
    error "context: $path: no mean insertion delay of $clock"
  }
}
set pixel_insertion [dict get $measured pclk]
set register_insertion [dict get $measured rclk]

# clocks
if {$mode eq "func"} {
  set pixel_period [dict get $budget pclk]
  set register_period 20.0
} elseif {$mode eq "shift"} {
  set pixel_period 40.0
  set register_period 40.0
} else {
  error "context: MODE $mode is not func or shift"
}
create_clock -name pclk -period $pixel_period [get_ports pclk]
create_clock -name rclk -period $register_period [get_ports rclk]
set_clock_uncertainty -setup [expr {0.03 * $pixel_period}] [get_clocks pclk]
set_clock_uncertainty -setup [expr {0.03 * $register_period}] [get_clocks rclk]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group pclk -group rclk

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
# The timing model's checks hold the block's derates, and its clock-to-output arcs do not, so the chip's own
# derates reach them as they reach the chip's cells.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port budgets
# An input's outside register launches one insertion delay after the block's clock pin sees the edge, and an
# output's captures one insertion delay after it, so the insertion delay is added to each input delay and taken
# from each output delay.
set ::context_timed {}

proc input_budget {clock insertion outside ports} {
  set_input_delay -clock $clock -max [expr {$insertion + $outside}] $ports
  set_input_delay -clock $clock -min $insertion $ports
  lappend ::context_timed {*}[lmap port $ports {get_full_name $port}]
}

proc output_budget {clock insertion outside ports} {
  set_output_delay -clock $clock -max [expr {$outside - $insertion}] $ports
  set_output_delay -clock $clock -min [expr {-$insertion}] $ports
  lappend ::context_timed {*}[lmap port $ports {get_full_name $port}]
}

if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  input_budget pclk $pixel_insertion [dict get $budget layer] [get_ports {layer_argb[*] layer_de layer_ls layer_fs}]
  input_budget pclk $pixel_insertion [dict get $budget tap] [get_ports {tap_rgb[*]}]
  output_budget pclk $pixel_insertion [dict get $budget strobe] [get_ports fault_strobe]
  output_budget pclk $pixel_insertion [dict get $budget fail] [get_ports {fail_vec[*] irq}]
  # reg_addr[1:0] select a byte within a word and reach nothing in the block.
  set register_inputs [get_ports {reg_req reg_we reg_wdata[*]}]
  for {set bit 2} {$bit < 16} {incr bit} {
    lappend register_inputs {*}[get_ports "reg_addr\[$bit\]"]
  }
  input_budget rclk $register_insertion [dict get $budget register] $register_inputs
  output_budget rclk $register_insertion [dict get $budget register] [get_ports {reg_ack reg_err reg_rdata[*]}]
} else {
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
  input_budget pclk $pixel_insertion 16.0 \
    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
  input_budget rclk $register_insertion 16.0 [get_ports {scan_in[7]}]
  output_budget pclk $pixel_insertion 16.0 \
    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
  output_budget rclk $register_insertion 16.0 [get_ports {scan_out[7]}]
}
