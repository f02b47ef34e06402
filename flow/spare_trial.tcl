source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
source [file join [file dirname [info script]] eco_logic.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set setup_margin 0.2

# The trial builds the patch on the saved routed base as the ECO that adds cells would, but removes no cell of
# the base, and writes where each of its cells stands legally, so that the spare step can put a spare of the
# same master on the same site and the metal-only stage can bind the same patch to it.

# revision strap
set strap_nets [move_strap $::env(ECO_STRAP_MOVES)]

# connections of the base after the strap moves
array set start_cell {}
array set start_pin {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    continue
  }
  set start_cell($inst) 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      set start_pin([$inst getName]/[[$iterm getMTerm] getName]) [$net getName]
    }
  }
}

# patch and database
interp recursionlimit {} 100000
expr {srand(1)}
eco::read_netlist eco $::env(ECO_PATCH_NETLIST)
eco::read_block block $block
eco::index_other block
set endpoints [eco::read_points $::env(ECO_POINTS)]
refuse_read_data $endpoints

remove_fillers
global_route -start_incremental

# copy of the patch
array set made_net {}
array set made_cell {}
set new_cells {}
set new_nets {}
set touched $strap_nets
foreach register $endpoints {
  set iterm [$eco::block::object($register) findITerm D]
  set net [net_for "data:$register"]
  set old [$iterm getNet]
  if {$old ne $net} {
    $iterm disconnect
    $iterm connect $net
    lappend touched $old
  }
}

# wire-cost places, then the nearest copies of the inputs
place_new_cells $new_cells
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
proc new_cells {} {
  global start_cell
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![info exists start_cell($inst)]} {
      lappend cells $inst
    }
  }
  return $cells
}
proc touched_nets {names cells} {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend names [$net getName]
      }
    }
  }
  set nets {}
  foreach name [lsort -unique $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}
set_placement_padding -global -left 0 -right 0
source [file join [file dirname [info script]] detail_place.tcl]
set locked [lock_old_cells $new_cells]
detailed_placement
unlock $locked
set touched_names {}
foreach net $touched {
  lappend touched_names [$net getName]
}
set touched [touched_nets $touched_names $new_cells]
set touched_names {}
foreach net $touched {
  lappend touched_names [$net getName]
}
destroy_wires $touched
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/spare_trial_congestion.rpt

# sizing and repair on the global routes
# The cells of the base and the nets that the patch leaves alone are held, so that repair sizes and buffers
# the patch and the nets that it reads. Slew is judged against 80% of the constraints' 1.5 ns limit, since the
# extracted layout at the slow corner gave up to 6% more slew than the estimate on long nets.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 1
}
foreach inst $new_cells {
  $inst setDoNotTouch 0
}
array set is_touched {}
foreach name $touched_names {
  set is_touched($name) 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![info exists is_touched([$net getName])] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -global_routing
set_max_transition 1.2 [current_design]

# drive of the new gates
# A new gate whose output breaks a limit first takes the strongest drive of its kind, as in the ECO that adds
# cells.
set limits_report $::env(REPORTS_DIR)/spare_trial_limits.rpt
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
utl::info FLW 320 "[llength [lsort -unique $weak]] new gates break a limit before repair"

# Repair legalizes its new buffers and shifted a held cell of the base aside, onto which the listing then put a
# spare, so the base stays locked through repair.
set locked [lock_old_cells $new_cells]
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_last_gasp
unlock $locked
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# legal places and global routes after repair
set new_cells [new_cells]
global_route -start_incremental
set locked [lock_old_cells $new_cells]
detailed_placement
unlock $locked
set touched [touched_nets $touched_names $new_cells]
destroy_wires $touched
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/spare_trial_congestion_repaired.rpt
estimate_parasitics -global_routing

# estimated slack of the changed registers
set trial_slack {}
set worst inf
foreach register $endpoints {
  set pin [get_pins "[$eco::block::object($register) getName]/D"]
  set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
  set slack [expr {$path eq "" ? "inf" : [get_property $path slack]}]
  lappend trial_slack [list $register $slack]
  set worst [expr {min($worst, $slack)}]
}
set paths_report $::env(REPORTS_DIR)/spare_trial_paths.rpt
foreach register $endpoints {
  report_checks -path_delay max -to [get_pins "[$eco::block::object($register) getName]/D"] -fields {slew cap fanout} \
    -digits 3 >> $paths_report
}
set limits_report $::env(REPORTS_DIR)/spare_trial_limits_repaired.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits_report
set file [open $limits_report r]
set violations [llength [regexp -all -inline VIOLATED [read $file]]]
close $file
utl::info FLW 321 "trial: [llength $new_cells] cells legal, worst setup slack of the changed registers\
  [format %.3f $worst] ns on global routes, $violations limit violations against 80% of the slew limit"

# alternates and tie cells
# Beside each cell a spare of the next stronger drive of its kind, where the library has one, so that repair
# after binding can strengthen a cell without leaving its place. Each pair of neighbouring cells shares a tie
# cell with their alternates, which holds the inputs of all four low while they are spares.
proc alternate_master {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> family drive]} {
    return ""
  }
  foreach stronger {2 4 6 8 12 16} {
    if {$stronger > $drive && [[ord::get_db] findMaster ${family}_$stronger] ne "NULL"} {
      return ${family}_$stronger
    }
  }
  return ""
}
set cells [lsort -command {apply {{a b} {
  set pa [[$a getBBox] xMin]
  set pb [[$b getBBox] xMin]
  expr {$pa < $pb ? -1 : ($pa > $pb ? 1 : [string compare [$a getName] [$b getName]])}
}}} $new_cells]
array set alternate {}
set extras {}
foreach inst $cells {
  set master [alternate_master [[$inst getMaster] getName]]
  if {$master eq ""} {
    continue
  }
  set other [odb::dbInst_create $block [$db findMaster $master] "alternate_[$inst getName]"]
  $other setLocation {*}[$inst getLocation]
  $other setPlacementStatus PLACED
  set alternate($inst) $other
  lappend extras $other
}
array set grouped {}
set groups {}
foreach inst $cells {
  if {[info exists grouped($inst)]} {
    continue
  }
  set grouped($inst) 1
  lassign [centre_of $inst] x y
  set partner ""
  set partner_distance 30000
  foreach other $cells {
    if {[info exists grouped($other)]} {
      continue
    }
    lassign [centre_of $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $partner_distance} {
      set partner $other
      set partner_distance $distance
    }
  }
  set group [list $inst]
  if {$partner ne ""} {
    set grouped($partner) 1
    lappend group $partner
  }
  set members {}
  foreach member $group {
    lappend members $member
    if {[info exists alternate($member)]} {
      lappend members $alternate($member)
    }
  }
  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] "tie_[llength $groups]"]
  $tie setLocation {*}[centre_of $inst]
  $tie setPlacementStatus PLACED
  lappend extras $tie
  lappend groups [list $tie $members]
}
set locked [lock_old_cells $extras]
detailed_placement
unlock $locked
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters $tie_masters -left 0 -right 0
check_placement -verbose

# trial's listing
# One statement a line, words apart by spaces, since no name of the database holds a space. Cells and their
# sites in database units, the connections of the patch's cells and every pin of the base
# whose net the patch changed, the alternates and tie groups, and the estimated slack of each changed register.
proc site_of {inst} {
  return [list {*}[$inst getLocation] [$inst getOrient]]
}
set listing [open $::env(RESULTS_DIR)/spare_trial.txt w]
puts $listing "# written by the metal-only ECO stage's trial on the saved routed base"
foreach inst $cells {
  puts $listing [join [list cell [$inst getName] [[$inst getMaster] getName] {*}[site_of $inst]]]
}
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      puts $listing [join [list pin [$inst getName] [[$iterm getMTerm] getName] [$net getName]]]
    }
  }
}
set base_changes 0
foreach inst [$block getInsts] {
  if {![info exists start_cell($inst)]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set key [$inst getName]/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" || [$net getSigType] in {POWER GROUND} ? "" : [$net getName]}]
    set before [expr {[info exists start_pin($key)] ? $start_pin($key) : ""}]
    if {$name ne $before} {
      if {$name eq ""} {
        utl::error FLW 322 "the trial left $key open"
      }
      puts $listing [join [list pin [$inst getName] [[$iterm getMTerm] getName] $name]]
      incr base_changes
    }
  }
}
foreach inst $cells {
  if {[info exists alternate($inst)]} {
    set other $alternate($inst)
    puts $listing [join [list alternate [$inst getName] [[$other getMaster] getName] {*}[site_of $other]]]
  }
}
foreach group $groups {
  lassign $group tie members
  set names {}
  foreach member $members {
    if {[string match alternate_* [$member getName]]} {
      lappend names alternate:[string range [$member getName] 10 end]
    } else {
      lappend names cell:[$member getName]
    }
  }
  puts $listing [join [list tie {*}[site_of $tie] {*}$names]]
}
foreach entry $trial_slack {
  lassign $entry register slack
  puts $listing [join [list slack $register [expr {$slack eq "inf" ? "-" : [format %.4f $slack]}]]]
}
close $listing
utl::info FLW 323 "trial: [llength $cells] cells, [array size alternate] alternates and [llength $groups] tie cells\
  listed, $base_changes pins of the base reconnected"
