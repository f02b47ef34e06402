# Spare bank
# Sourced after global placement and before the scan chains are stitched, where SPARE_BANK is set. It puts
# into the base the spares that must be there before the clock tree and the chains:
# - a general set of groups of common gates spread over the standard cells;
# - eight spare flip-flops, one for each scan chain's clock in SCAN_CHAIN_CLOCKS, which the stitching that
#   follows puts into the chains.
# The spare gates on which the ECO's patch is bound go in after detailed routing (spare_step.tcl). Every spare
# is named with SPARE_PREFIX. The inputs of each group of four spares are tied low through a tie cell of its
# own, named with SPARE_PREFIX and "tie", and their outputs are open. Gates, diodes, tie cells and tie nets are
# dont_touch, so that no repair sizes, buffers or removes them; the flip-flops are left free, so that the tree
# builder takes them as sinks. Detailed placement then puts them on legal sites.
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(SPARE_PREFIX)
set dbu [$block getDbUnitsPerMicron]
set general_groups $::env(SPARE_GENERAL_GROUPS)
set general_masters $::env(SPARE_GENERAL_MASTERS)
if {![string is integer -strict $general_groups] || [llength $general_masters] == 0} {
  utl::error FLW 262 "no general set of spares in SPARE_GENERAL_GROUPS and SPARE_GENERAL_MASTERS"
}
foreach master $general_masters {
  if {[$db findMaster $master] eq "NULL"} {
    utl::error FLW 261 "no master $master for the general set of spares"
  }
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

# a group of cells round a point, in columns 12 um apart and two rows high, clipped to the core
namespace eval spares {}
set spares::core [$block getCoreArea]
set spares::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc place_group {insts point} {
  set core $spares::core
  set row_height $spares::row_height
  lassign $point x y
  set count [llength $insts]
  set columns [expr {max(1, int(ceil(sqrt($count / 2.0))))}]
  set index 0
  foreach inst $insts {
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    set cx [expr {$x + ($column - ($columns - 1) / 2.0) * 12000}]
    set cy [expr {$y + ($row - ($count / $columns) / 2.0) * 2 * $row_height}]
    set cx [expr {round(max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $cx)))}]
    set cy [expr {round(max([$core yMin], min([$core yMax] - $row_height, $cy)))}]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr index
  }
}

# spares and their ties
set spares::count 0
set spares::ties 0
set spares::area 0
proc spare_cell {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  incr spares::count
  set spares::area [expr {$spares::area + [$master getWidth] * [$master getHeight]}]
  return $inst
}
proc tie_group {insts name} {
  set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
  set tie [odb::dbInst_create [ord::get_db_block] $tie_master $name]
  set spares::area [expr {$spares::area + [$tie_master getWidth] * [$tie_master getHeight]}]
  incr spares::ties
  set net [odb::dbNet_create [ord::get_db_block] "${name}_lo"]
  [$tie findITerm LO] connect $net
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getName] in {CLK SCD SCE}} {
        continue
      }
      $iterm connect $net
    }
    if {[$inst findITerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
  return $tie
}
proc tie_in_fours {insts stem point} {
  set placed {}
  for {set first 0} {$first < [llength $insts]} {incr first 4} {
    set group [lrange $insts $first [expr {$first + 3}]]
    lappend placed {*}$group [tie_group $group "${stem}_tie[expr {$first / 4}]"]
  }
  place_group $placed $point
}

# general set
# A group of one of each master of the general set, at places spread over the standard cells: the cells
# in the order of a sweep along the rows, one group at every so many.
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match ${prefix}* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend logic [list [$box yMin] [$box xMin] $inst]
}
set logic [lsort -integer -index 0 [lsort -integer -index 1 $logic]]
set groups [expr {max(1, $general_groups)}]
set general_cells [expr {$general_groups * [llength $general_masters]}]
set step [expr {[llength $logic] / $groups}]
for {set group 0} {$group < $general_groups} {incr group} {
  set anchor [lindex $logic [expr {$group * $step + $step / 2}] 2]
  set insts {}
  foreach master $general_masters {
    set inst [spare_cell $master "${prefix}g${group}_[llength $insts]"]
    lappend insts $inst
  }
  tie_in_fours $insts "${prefix}g${group}" [centre [list $anchor]]
}

# spare flip-flops, one a chain, on the chain's clock, beside the general groups
# The clock pin joins the clock's port net, the scan enable that of the nearest scan flop of the same clock.
# Their D is tied; the chains' stitching connects SCD and Q.
set clock_index 0
foreach clock $::env(SCAN_CHAIN_CLOCKS) {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 265 "no clock port $clock for a spare flip-flop"
  }
  set group [expr {($clock_index * $groups) / [llength $::env(SCAN_CHAIN_CLOCKS)]}]
  set anchor [lindex $logic [expr {$group * $step + $step / 2}] 2]
  lassign [centre [list $anchor]] x y
  set flop [spare_cell sky130_fd_sc_hd__sdfxtp_1 "${prefix}f${clock_index}"]
  [$flop findITerm CLK] connect [$port getNet]
  set nearest NULL
  set nearest_distance inf
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $register]]
    if {$inst eq "NULL" || [$inst findITerm SCE] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  if {$nearest eq "NULL"} {
    utl::error FLW 266 "no scan flop on $clock to take the scan enable from"
  }
  [$flop findITerm SCE] connect [[$nearest findITerm SCE] getNet]
  tie_in_fours [list $flop] "${prefix}f${clock_index}" [list $x [expr {$y + 4 * $spares::row_height}]]
  incr clock_index
}

utl::info FLW 267 "spare bank: $spares::count spares and $spares::ties tie cells,\
  [format %.0f [expr {double($spares::area) / $dbu / $dbu}]] um2, of which $general_cells in $general_groups general groups"
