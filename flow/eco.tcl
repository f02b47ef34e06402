source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
source [file join [file dirname [info script]] eco_logic.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set db [ord::get_db]
set block [ord::get_db_block]

# start of the figures
array set start_cell {}
foreach inst [$block getInsts] {
  if {![is_filler $inst]} {
    set start_cell([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
array set start_wire {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set start_wire([$net getName]) [wire_shape $net]
  }
}

# held objects of the start
# A start with a spare bank holds its spares, their tie cells and nets and the strap. Repair lifts every hold,
# so each is set again before the results are written, and a held net must end with the pins it had.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
array set held_inst {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    set held_inst([$inst getName]) 1
  }
}
array set held_net {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    set held_net([$net getName]) [net_pins $net]
  }
}

# revision strap
set strap_nets [move_strap $::env(ECO_STRAP_MOVES)]

# patch and database
# The patch is the synthesized logic of the changed registers, with its inputs named by database nets.
# Its nets are paired with the database's where a proof holds, so the copy reuses every net that it can.
interp recursionlimit {} 100000
expr {srand(1)}
eco::read_netlist eco $::env(ECO_PATCH_NETLIST)
eco::read_block block $block
eco::index_other block
set endpoints [eco::read_points $::env(ECO_POINTS)]
refuse_read_data $endpoints

# fillers out
remove_fillers
global_route -start_incremental

# copy of the patch
# Each net is either paired with a database net, or built anew from its driver in the patch, whose inputs
# are built the same way. The patch's inputs are database nets and always pair.
array set made_net {}
array set made_cell {}
set new_cells {}
set new_nets {}
set touched $strap_nets

set gated [info exists ::env(ECO_GATED_PATCH)]
set old_nets {}
foreach register $endpoints {
  if {$gated && "data:$register" ni $eco::eco::outputs} {
    continue
  }
  set iterm [$eco::block::object($register) findITerm D]
  set net [net_for "data:$register"]
  set old [$iterm getNet]
  if {$old ne $net} {
    $iterm disconnect
    $iterm connect $net
    lappend old_nets $old
    lappend touched $old
  }
}

# gated pins
# A gated patch may gate an input of the gate in front of a register in place of its data input, with an
# output named pins:CELL/PIN,.. for every pin of the layout that takes the gated net.
if {$gated} {
  foreach output $eco::eco::outputs {
    if {![regexp {^pins:(.+)$} $output -> pins]} {
      continue
    }
    set net [net_for $output]
    foreach pin [split $pins ,] {
      set iterm [$eco::block::object([file dirname $pin]) findITerm [file tail $pin]]
      set old [$iterm getNet]
      if {$old ne $net} {
        $iterm disconnect
        $iterm connect $net
        lappend old_nets $old
        lappend touched $old
      }
    }
  }
}

# first places of the new cells
# Each new cell goes where the wire that it adds is shortest. A net of the base already runs between its
# pins, so reaching it costs the way to its nearest pin; a net among new cells costs the growth of the box
# round its pins. Each cell in turn takes the cheapest of the places of its nets' pins and of their
# median, and the rounds repeat until no cell moves. A median alone, taken in x and in y apart, put a gate
# between two far clusters, where it stood near neither, and each of its wires then crossed the die.
place_new_cells $new_cells

# nearest copies of the inputs
# A register or port that the new logic reads often reaches the old logic through a buffer tree. Each new
# cell reads the copy whose driver stands nearest, proven equal behind its buffers, rather than the far
# register output, and the cells that its move pulls are placed again.
array set copies {}
foreach inst $new_cells {
  lassign [centre_of $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [lsearch -exact $new_nets $net] >= 0} {
      continue
    }
    set name [$net getName]
    if {![info exists copies($name)]} {
      set copies($name) {}
      foreach candidate $eco::by_value([eco::net_value block $name]) {
        if {$candidate eq $name || [eco::prove_copy block $candidate $name]} {
          lappend copies($name) [$block findNet $candidate]
        }
      }
    }
    set best $net
    set best_distance inf
    foreach copy $copies($name) {
      lassign [driver_place $copy] copy_x copy_y
      set distance [expr {abs($copy_x - $x) + abs($copy_y - $y)}]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      lappend touched $best
    }
  }
}
place_new_cells $new_cells

# gates left driving nothing
# A net is dead when nothing but antenna diodes reads it. Its logic driver goes, with the diodes, and the
# driver's inputs are looked at in turn.
proc is_logic {inst} {
  return [expr {[dict get [eco::master_info [[$inst getMaster] getName]] kind] eq "logic"}]
}
set removed {}
set pending $old_nets
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[info exists gone($net)] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers {}
  set diodes {}
  set readers 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      lappend drivers $inst
    } elseif {[dict get [eco::master_info [[$inst getMaster] getName]] kind] eq "sink"} {
      lappend diodes $inst
    } else {
      incr readers
    }
  }
  if {$readers > 0 || [llength $drivers] != 1 || ![is_logic [lindex $drivers 0]]} {
    continue
  }
  set driver [lindex $drivers 0]
  set alive 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set alive 1
    }
  }
  if {$alive} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
      lappend touched [$iterm getNet]
    }
  }
  foreach inst [concat $diodes [list $driver]] {
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  set gone($net) 1
  odb::dbNet_destroy $net
}
set touched [lsort -unique $touched]
set live {}
foreach net $touched {
  if {![info exists gone($net)]} {
    lappend live $net
  }
}
set touched $live
global_connect

# legal places for the new cells alone
proc lock_old_cells {new_cells} {
  array set is_new {}
  foreach inst $new_cells {
    set is_new($inst) 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_new($inst)]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
# The base's padding reserves the gaps between the old cells, which are much of the room left in the
# full checker rows, so the ECO legalises with no padding but the tie cells' own.
set_placement_padding -global -left 0 -right 0
source [file join [file dirname [info script]] detail_place.tcl]
set locked [lock_old_cells $new_cells]
detailed_placement
unlock $locked

# global routing of the touched nets
# Their old wires go, so that the global router routes them again and the detailed router follows.
destroy_wires $touched
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# timing repair of the new logic
# Old cells and the nets that the ECO leaves alone are held with dont-touch, so that repair sizes and
# buffers the new logic and the nets that it reads, and changes nothing else. Held cells alone left repair
# free to buffer about ten old nets against crosstalk, which no limit asks for. Its buffers are new cells,
# and are placed like them.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 1
}
foreach inst $new_cells {
  $inst setDoNotTouch 0
}
set touched_names {}
foreach net $touched {
  lappend touched_names [$net getName]
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend touched_names [[$iterm getNet] getName]
    }
  }
}
array set is_touched {}
foreach name $touched_names {
  set is_touched($name) 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![info exists is_touched([$net getName])]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -global_routing

# drive of the new gates
# A new gate whose output breaks a slew or load limit on the estimated wires first takes the strongest
# drive of its kind, because a resized new gate adds no cell and a buffer does. Repair then mends the rest.
set limits_report $::env(REPORTS_DIR)/eco_limits.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits_report
array set is_new_name {}
foreach inst $new_cells {
  set is_new_name([$inst getName]) $inst
}
set file [open $limits_report r]
set weak {}
while {[gets $file line] >= 0} {
  if {[regexp {^(\S+)/(\w+)\s.*VIOLATED} $line -> name pin] && [info exists is_new_name($name)]} {
    set iterm [$is_new_name($name) findITerm $pin]
    if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
      lappend weak $name
    }
  }
}
close $file
foreach name [lsort -unique $weak] {
  set master [[$is_new_name($name) getMaster] getName]
  if {![regexp {^(.*)_(\d+)$} $master -> family size]} {
    continue
  }
  set strongest $master
  foreach drive {2 4 8 12 16} {
    if {$drive > $size && [$db findMaster ${family}_$drive] ne "NULL"} {
      set strongest ${family}_$drive
    }
  }
  if {$strongest ne $master} {
    replace_cell $name $strongest
  }
}
utl::info FLW 209 "[llength [lsort -unique $weak]] new gates break a limit before repair"

repair_design
repair_timing -setup -setup_margin 0.2 -repair_tns 100
foreach net $held_nets {
  $net setDoNotTouch 0
}

# old cells back in place
# Repair can still move an old cell off a sagging supply rail, so such a cell goes back to its place.
array set is_new {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lassign $start_cell([$inst getName]) master x y orient
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setOrient $orient
      $inst setLocation $x $y
    }
  } elseif {![is_filler $inst]} {
    set is_new($inst) 1
  }
}
set new_cells [array names is_new]

# nets of the new cells and of the nets that lost a reader
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched_names [[$iterm getNet] getName]
    }
  }
}
set touched {}
foreach name [lsort -unique $touched_names] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend touched $net
  }
}

# legal places and global routes after repair
global_route -start_incremental
set locked [lock_old_cells $new_cells]
detailed_placement
unlock $locked
destroy_wires $touched
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_repaired.rpt

# placement check
# The base already has antenna diodes against tie cells, which fail the padding check, so placement is
# checked for overlaps and sites without the padding.
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters $tie_masters -left 0 -right 0
check_placement -verbose

# detailed routing
set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

# antennas
# Rerouted nets can break the antenna rules again, so diodes are added and the router runs again, up to
# three times. Old cells stay locked while the diodes are placed.
set round 0
while {[check_antennas] > 0 && $round < 3} {
  set locked [lock_old_cells $new_cells]
  repair_antennas -iterations 5 -ratio_margin 30
  unlock $locked
  detailed_route {*}$route_arguments
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# fillers and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# holds of the start
foreach inst [$block getInsts] {
  $inst setDoNotTouch [info exists held_inst([$inst getName])]
}
foreach net [$block getNets] {
  $net setDoNotTouch [info exists held_net([$net getName])]
}
foreach net $strap_nets {
  $net setDoNotTouch 1
}
foreach name [array names held_net] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 210 "held net $name of the start is gone"
  }
  if {[lsearch -exact $strap_nets $net] < 0 && [net_pins $net] ne $held_net($name)} {
    utl::error FLW 210 "held net $name of the start changed its pins"
  }
}
foreach name [array names held_inst] {
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 210 "held cell $name of the start is gone"
  }
}

# names of the stage
# A later stage on this layout makes names from the same counters, so every cell and net made here takes the
# stage's own prefix.
if {[info exists ::env(ECO_NAME_PREFIX)]} {
  set prefix $::env(ECO_NAME_PREFIX)
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start_cell($name)] && ![is_filler $inst] && ![string match $prefix* $name]} {
      $inst rename [new_name findInst $prefix$name]
      incr renamed
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && ![info exists start_wire($name)] && ![string match $prefix* $name]} {
      $net rename [new_name findNet $prefix$name]
      incr renamed
    }
  }
  utl::info FLW 214 "$renamed cells and nets renamed with prefix $prefix"
}

# results
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# figures of the ECO
set added 0
set resized 0
set moved 0
array set final_cell {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    continue
  }
  set name [$inst getName]
  set final_cell($name) 1
  if {![info exists start_cell($name)]} {
    incr added
    continue
  }
  lassign $start_cell($name) master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set cells_removed {}
foreach name [lsort [array names start_cell]] {
  if {![info exists final_cell($name)]} {
    lappend cells_removed $name
  }
}

# removed cells, one a line, for the sign-off configuration's frozen exceptions
# Antenna diodes are left out, since sign-off's frozen check does not count them as changes.
set listing [open $::env(RESULTS_DIR)/eco_removed.txt w]
foreach name $cells_removed {
  if {![string match *__diode_* [lindex $start_cell($name) 0]]} {
    puts $listing $name
  }
}
close $listing
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![info exists start_wire($name)] || $start_wire($name) ne [wire_shape $net]} {
    incr rerouted
  }
}
set report [open $::env(REPORTS_DIR)/eco.rpt w]
puts $report "registers changed [llength $endpoints]"
puts $report "cells added $added"
puts $report "cells removed [llength $cells_removed]"
puts $report "cells resized $resized"
puts $report "cells moved $moved"
puts $report "nets rerouted $rerouted"

# base nets that repair buffered
# A cell that repair added and that reads a net of the start splits that net, whose driver stays as it was.
set patch_pattern [expr {[info exists ::env(ECO_NAME_PREFIX)] ? "$::env(ECO_NAME_PREFIX)eco_*" : "eco_*"}]
set buffered {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_cell($name)] || [is_filler $inst] || [string match $patch_pattern $name] ||
      [string match *__diode_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [info exists start_wire([$net getName])]} {
      lappend buffered "[$net getName] by $name, a [[$inst getMaster] getName]"
    }
  }
}
puts $report "base nets buffered [llength $buffered]"
foreach line [lsort $buffered] {
  puts $report "buffered $line"
}
foreach name [lsort $removed] {
  puts $report "removed $name"
}
close $report
utl::info FLW 207 "ECO: [llength $endpoints] registers, $added cells added, [llength $cells_removed] removed,\
  $resized resized, $moved moved, $rerouted nets rerouted"

# timing on extracted parasitics
source [file join [file dirname [info script]] final_timing.tcl]

# go or no-go
# Asked for by a setup margin, on extracted parasitics: the changed registers' setup slack at the margin and
# their hold slack at 0, the library's limits, the antenna rules, and the cells added or moved.
if {[info exists ::env(ECO_GO_SETUP_MARGIN)]} {
  set margin $::env(ECO_GO_SETUP_MARGIN)
  set cell_limit 300
  set setup inf
  set hold inf
  foreach register $endpoints {
    set pin [get_pins "[string map {[ \\[ ] \\] * \\* ? \\?} $register]/D"]
    foreach {delay variable} {max setup min hold} {
      set path [lindex [find_timing_paths -to $pin -path_delay $delay] 0]
      if {$path ne ""} {
        set $variable [expr {min([set $variable], [get_property $path slack])}]
      }
    }
  }
  set go [expr {$setup >= $margin && $hold >= 0 && $setup ne "inf" && $hold ne "inf"}]
  set report [open $::env(REPORTS_DIR)/eco_go.rpt w]
  puts $report [format "changed registers    %3d registers, worst setup slack %s ns, margin %.3f ns" \
                  [llength $endpoints] [expr {$setup eq "inf" ? "none" : [format %.3f $setup]}] $margin]
  puts $report [format "changed registers    %3d registers, worst hold slack %s ns" \
                  [llength $endpoints] [expr {$hold eq "inf" ? "none" : [format %.3f $hold]}]]
  set limits_report $::env(REPORTS_DIR)/eco_go_limits.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits_report
  set file [open $limits_report r]
  set limits [llength [regexp -all -inline VIOLATED [read $file]]]
  close $file
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_go_antennas.log]
  puts $report "slew, load and fanout violations $limits"
  puts $report "antenna violations $antennas"
  puts $report "cells added and moved [expr {$added + $moved}] of $cell_limit"
  if {$limits > 0 || $antennas > 0 || $added + $moved > $cell_limit} {
    set go 0
  }
  puts $report [expr {$go ? "GO" : "NO-GO"}]
  close $report
  utl::info FLW 215 "go or no-go: [expr {$go ? "GO" : "NO-GO"}], see eco_go.rpt"
}
