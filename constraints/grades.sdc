# speed grades
# The block is built for two pixel clocks from one set of constraints. Each grade's figures are the
# specification's limits as they stand, written out here and not computed from the period: the 88.8 MHz
# grade's budgets are rounded up from their shares of 11.26 ns (0.338, 4.51, 7.32 and 5.1 ns), and exact
# shares would fall below them. The environment variable GRADE selects the grade, 88.8 or 100; the build and
# the sign-off configurations always set it, and a missing or unknown grade stops the constraints.
#
# Figures, in ns:
#   pclk_period, pclk_setup, pclk_hold    pixel clock and its uncertainties
#   rclk_period, rclk_setup, rclk_hold    register-port clock and its uncertainties
#   crossing_max                          crossings between the clocks and the asynchronous resets
#   layer_in, tap_in, strobe_out, fail_out, register_in, register_out
#                                         port budgets of functional mode
#   shift_period, shift_setup, shift_hold, scan_in, scan_out
#                                         scan shift clock and the scan ports' budgets
#   flow_pixel_scan, flow_register_scan   the layout flow's own scan port budgets in its merged mode, 40% of
#                                         each functional clock's period; not a limit of the specification
set ::grade_figures {
  88.8 {
    pclk_period 11.26 pclk_setup 0.338 pclk_hold 0.05
    rclk_period 20.0 rclk_setup 0.6 rclk_hold 0.05
    crossing_max 11.26
    layer_in 4.51 tap_in 7.32 strobe_out 7.32 fail_out 5.1 register_in 10.0 register_out 10.0
    shift_period 40.0 shift_setup 1.2 shift_hold 0.05 scan_in 16.0 scan_out 16.0
    flow_pixel_scan 4.5 flow_register_scan 8.0
  }
  100 {
    pclk_period 10.0 pclk_setup 0.30 pclk_hold 0.05
    rclk_period 20.0 rclk_setup 0.6 rclk_hold 0.05
    crossing_max 10.0
    layer_in 4.0 tap_in 6.5 strobe_out 6.5 fail_out 4.5 register_in 10.0 register_out 10.0
    shift_period 40.0 shift_setup 1.2 shift_hold 0.05 scan_in 16.0 scan_out 16.0
    flow_pixel_scan 4.0 flow_register_scan 8.0
  }
}

proc grade_figure {name} {
  if {![info exists ::env(GRADE)]} {
    error "constraints: GRADE is not set; it must be 88.8 or 100"
  }
  if {![dict exists $::grade_figures $::env(GRADE)]} {
    error "constraints: GRADE $::env(GRADE) is not a grade; it must be 88.8 or 100"
  }
  set figures [dict get $::grade_figures $::env(GRADE)]
  if {![dict exists $figures $name]} {
    error "constraints: grade $::env(GRADE) has no figure $name"
  }
  return [dict get $figures $name]
}
