source [file join [file dirname [info script]] boundary.sdc]
source /opt/signoff/sdc.tcl
set pixel [at_mean_arrival pclk]
set register [at_mean_arrival rclk]

# layer bus
set layer_bus [get_ports {layer_argb[*] layer_de layer_ls layer_fs}]
set_input_delay {*}$pixel -max [grade_figure layer_in] $layer_bus
set_input_delay {*}$pixel -min 0.0 $layer_bus

# blended tap
set_input_delay {*}$pixel -max [grade_figure tap_in] [get_ports {tap_rgb[*]}]
set_input_delay {*}$pixel -min 0.0 [get_ports {tap_rgb[*]}]

# fault strobe
set_output_delay {*}$pixel -max [grade_figure strobe_out] [get_ports fault_strobe]
set_output_delay {*}$pixel -min 0.0 [get_ports fault_strobe]

# fail vector and interrupt
set_output_delay {*}$pixel -max [grade_figure fail_out] [get_ports {fail_vec[*] irq}]
set_output_delay {*}$pixel -min 0.0 [get_ports {fail_vec[*] irq}]

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -max [grade_figure register_in] $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_err reg_rdata[*]}]
set_output_delay {*}$register -max [grade_figure register_out] $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs
