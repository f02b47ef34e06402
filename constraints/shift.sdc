# shift clocks
source [file join [file dirname [info script]] grades.sdc]
create_clock -name pclk -period [grade_figure shift_period] [get_ports pclk]
set_clock_uncertainty -setup [grade_figure shift_setup] [get_clocks pclk]
set_clock_uncertainty -hold [grade_figure shift_hold] [get_clocks pclk]
create_clock -name rclk -period [grade_figure shift_period] [get_ports rclk]
set_clock_uncertainty -setup [grade_figure shift_setup] [get_clocks rclk]
set_clock_uncertainty -hold [grade_figure shift_hold] [get_clocks rclk]

# after the clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
# Both scan controls are held high while the chains shift, which selects the scan data at every scan flop,
# opens every clock gate and drives every register reset straight from its pin.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

source [file join [file dirname [info script]] boundary.sdc]
source /opt/signoff/sdc.tcl
set pixel [at_mean_arrival pclk]
set register [at_mean_arrival rclk]

# scan chains
set pixel_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$pixel -max [grade_figure scan_in] $pixel_scan_in
set_input_delay {*}$pixel -min 0.0 $pixel_scan_in
set_input_delay {*}$register -max [grade_figure scan_in] [get_ports {scan_in[7]}]
set_input_delay {*}$register -min 0.0 [get_ports {scan_in[7]}]
set pixel_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$pixel -max [grade_figure scan_out] $pixel_scan_out
set_output_delay {*}$pixel -min 0.0 $pixel_scan_out
set_output_delay {*}$register -max [grade_figure scan_out] [get_ports {scan_out[7]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[7]}]

# functional ports
set pixel_inputs [get_ports {layer_argb[*] layer_de layer_ls layer_fs tap_rgb[*]}]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set pixel_outputs [get_ports {fault_strobe fail_vec[*] irq}]
set register_outputs [get_ports {reg_ack reg_err reg_rdata[*]}]
set_input_delay {*}$pixel 0.0 $pixel_inputs
set_input_delay {*}$register 0.0 $register_inputs
set_output_delay {*}$pixel 0.0 $pixel_outputs
set_output_delay {*}$register 0.0 $register_outputs
# While the chains shift, every flop takes its scan input, so no functional input is captured.
set_false_path -from [concat $pixel_inputs $register_inputs]
# The tester does not strobe the functional outputs while the chains shift. Functional mode times them.
set_false_path -to [concat $pixel_outputs $register_outputs]

source [file join [file dirname [info script]] crossings.sdc]
