source [file join [file dirname [info script]] grades.sdc]

# pixel clock
create_clock -name pclk -period [grade_figure pclk_period] [get_ports pclk]
set_clock_uncertainty -setup [grade_figure pclk_setup] [get_clocks pclk]
set_clock_uncertainty -hold [grade_figure pclk_hold] [get_clocks pclk]

# register-port clock
create_clock -name rclk -period [grade_figure rclk_period] [get_ports rclk]
set_clock_uncertainty -setup [grade_figure rclk_setup] [get_clocks rclk]
set_clock_uncertainty -hold [grade_figure rclk_hold] [get_clocks rclk]

# after the clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
