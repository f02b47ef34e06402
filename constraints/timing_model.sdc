# functional mode without the port drive
# A timing model counts the driving cell of an input into each of its arcs, clock ports included, while the top
# drives the pins with its own cells. The functional constraints are therefore read with set_driving_cell set
# aside, so that the model takes every other constraint of the mode as it stands.
rename set_driving_cell set_driving_cell_aside
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] func.sdc]
rename set_driving_cell {}
rename set_driving_cell_aside set_driving_cell
