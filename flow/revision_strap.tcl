# Revision strap
# Sourced before the floorplan's tie repair, which would give the read term of each strap bit a tie cell of its
# own and remove the strap's cells. The eight tie cells and the nets of both their outputs are held here, so
# that they keep their names and places in the netlist and a revision can move a bit in metal alone.
set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
  if {![string match {u_regs.u_revision_strap.g_bit?[0-7]?.u_tie} [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    utl::error FLW 290 "strap cell [$inst getName] is a [[$inst getMaster] getName]"
  }
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr held
}
if {$held != 8} {
  utl::error FLW 291 "$held strap cells in the netlist, not 8"
}
utl::info FLW 292 "revision strap: $held tie cells and their nets held"
