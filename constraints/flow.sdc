source [file join [file dirname [info script]] func_clocks.sdc]

# The layout flow times one merged mode. The scan controls are left free, so that the paths from each scan
# flop to the next are timed, and their hold repaired, beside the functional paths. Sign-off times the
# functional and shift modes apart, each with the scan controls held by case analysis.
source [file join [file dirname [info script]] func_ports.sdc]

# scan controls and chains
# The chains shift at 25 MHz with 16 ns, 40% of that period, at each scan port. Here they are timed at the
# functional clocks and keep 40% of those periods, with the shift mode's hold budgets.
set pixel_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set register_scan [get_ports {scan_in[7]}]
set_input_delay {*}$pixel -max [grade_figure flow_pixel_scan] $pixel_scan
set_input_delay {*}$pixel -min 0.0 $pixel_scan
set_input_delay {*}$register -max [grade_figure flow_register_scan] $register_scan
set_input_delay {*}$register -min 0.0 $register_scan
set pixel_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$pixel -max [grade_figure flow_pixel_scan] $pixel_scan_out
set_output_delay {*}$pixel -min 0.0 $pixel_scan_out
set_output_delay {*}$register -max [grade_figure flow_register_scan] [get_ports {scan_out[7]}]
set_output_delay {*}$register -min 0.0 [get_ports {scan_out[7]}]

# scan enable
# The tester changes the scan enable at least one 40 ns shift cycle ahead of the next clock edge. It is timed
# against the pixel clock, which clocks seven of the eight chains, with no input delay, which still holds its
# tree to less time than the tester gives it.
set_input_delay {*}$pixel 0.0 [get_ports scan_en]

# scan mode
# The test mode is set before a test starts and held until it ends, so no path starts at it. Left free, it
# still lets the shift paths, the opened clock gates and the bypassed reset synchronizers be timed.
set_input_delay {*}$pixel 0.0 [get_ports scan_mode]
set_false_path -from [get_ports scan_mode]

source [file join [file dirname [info script]] crossings.sdc]
