# The cells of lane 0 moved into the lane strip two columns east of its memory. The floorplan check must refuse
# the lane, on its share at the read face and on its distance from the read pins.
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(GOOD_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_gap [expr {round(3 * $dbu)}]

# read faces east of lane 0's memory
set memory [$block findInst {g_lane\[0\].u_lane.u_sram.u_macro}]
set faces {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] > [[$memory getBBox] xMin]} {
    lappend faces [[$inst getBBox] xMin]
  }
}
set face [lindex [lsort -integer -unique $faces] 1]

# each cell against that face, at its own height
set moved 0
foreach inst [$block getInsts] {
  if {[string first {g_lane\[0\].} [$inst getName]] != 0 || [[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  $inst setLocation [expr {$face - $pin_gap - [$cell getDX]}] [$cell yMin]
  incr moved
}
puts "moved $moved cells of lane 0 to the read face at [expr {$face / double($dbu)}] um"

write_def $::env(BAD_DEF)
