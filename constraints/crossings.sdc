# pclk and rclk
# The two clocks are asynchronous. Every path between them ends in a two-flop synchronizer or in a register
# that the handshake holds still, so its delay is only bounded to one pixel period and its hold is not timed.
source [file join [file dirname [info script]] grades.sdc]
set_max_delay -ignore_clock_latency [grade_figure crossing_max] -from [get_clocks pclk] -to [get_clocks rclk]
set_max_delay -ignore_clock_latency [grade_figure crossing_max] -from [get_clocks rclk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks pclk]

# resets
# Both resets are asserted asynchronously and released through a synchronizer of each clock, or straight
# from the pin in test mode, so their delay is bounded to one pixel period and their hold is not timed.
set_max_delay -ignore_clock_latency [grade_figure crossing_max] -from [get_ports {prst_n rrst_n}]
set_false_path -hold -from [get_ports {prst_n rrst_n}]
