source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)

# Spares after detailed routing
# Each spare of the grade's table goes on its recorded site of the saved routed base, where the metal-only
# ECO stage's trial put a cell of the patch, an alternate or a tie cell, in place of filler. Each tie cell holds
# the inputs of its spares low through a net of its own, and the new tie nets are routed. The table's digest
# of the saved base was compared before this step.

# table
set spares {}
set ties {}
set file [open $::env(SPARE_MIX) r]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set line [split [string trim $line] " "]
  switch -- [lindex $line 0] {
    digest {
    }
    spare {
      if {[llength $line] != 8} {
        utl::error FLW 330 "unexpected line '[join $line]' in $::env(SPARE_MIX)"
      }
      lappend spares [lrange $line 1 5]
    }
    tie {
      if {[llength $line] < 7} {
        utl::error FLW 330 "unexpected line '[join $line]' in $::env(SPARE_MIX)"
      }
      lappend spares [lrange $line 1 5]
      lappend ties [list [lindex $line 1] [lrange $line 6 end]]
    }
    default {
      utl::error FLW 330 "unexpected line '[join $line]' in $::env(SPARE_MIX)"
    }
  }
}
close $file
if {[llength $spares] == 0 || [llength $ties] == 0} {
  utl::error FLW 331 "$::env(SPARE_MIX) holds no spare or no tie cell"
}

# free sites
# A site is free when no cell of the base but filler stands on it. Cells of the base are indexed by row.
proc is_filler {inst} {
  return [expr {[[$inst getMaster] getName] in $::env(FILL_CELLS)}]
}
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set row_origin [lindex [$first_row getOrigin] 1]
proc rows_of {y0 y1} {
  global row_height row_origin
  set rows {}
  for {set row [expr {($y0 - $row_origin) / $row_height}]} {$row <= ($y1 - 1 - $row_origin) / $row_height} {incr row} {
    lappend rows $row
  }
  return $rows
}
array set row_cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach row [rows_of [$box yMin] [$box yMax]] {
    lappend row_cells($row) $inst
  }
}
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}
set fillers {}
set placed {}
foreach entry $spares {
  lassign $entry name master_name x y orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 332 "no master $master_name for spare $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 333 "the saved base already holds a cell named $name"
  }
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  foreach row [rows_of $y $y1] {
    if {![info exists row_cells($row)]} {
      continue
    }
    foreach inst $row_cells($row) {
      if {![overlaps [$inst getBBox] $x $y $x1 $y1]} {
        continue
      }
      if {![is_filler $inst]} {
        utl::error FLW 334 "site of spare $name at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um is not free:\
          [$inst getName] stands there"
      }
      lappend fillers $inst
    }
  }
  lappend placed [list $name $master $x $y $x1 $y1 $orient]
}
foreach first $placed {
  lassign $first name - x0 y0 x1 y1
  foreach second $placed {
    lassign $second other - ox0 oy0 ox1 oy1
    if {$name ne $other && $x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
      utl::error FLW 335 "spares $name and $other overlap"
    }
  }
}

# spares in place of filler
global_route -start_incremental
set fillers [lsort -unique $fillers]
foreach inst $fillers {
  odb::dbInst_destroy $inst
}
foreach entry $placed {
  lassign $entry name master x y - - orient
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# tie nets
set tied 0
foreach entry $ties {
  lassign $entry name members
  set tie [$block findInst $name]
  set net [odb::dbNet_create $block "${name}_lo"]
  [$tie findITerm LO] connect $net
  foreach member $members {
    set inst [$block findInst $member]
    if {$inst eq "NULL"} {
      utl::error FLW 336 "tie cell $name holds $member, which the table does not list"
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        $iterm connect $net
      }
    }
    $inst setDoNotTouch 1
    incr tied
  }
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
}
foreach entry $placed {
  set inst [$block findInst [lindex $entry 0]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      utl::error FLW 337 "input [[$iterm getMTerm] getName] of spare [$inst getName] is in no tie group"
    }
  }
}
global_connect
filler_placement $::env(FILL_CELLS)
utl::info FLW 338 "[llength $placed] spares and tie cells on their sites, [llength $ties] tie nets, $tied spares tied,\
  [llength $fillers] filler cells replaced"

# placement check
# The base has antenna diodes against tie cells, which fail the padding check, so placement is checked for
# overlaps and sites without the padding.
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# routing of the tie nets
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/spare_step_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/spare_step_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/spare_step_antennas.log

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
