source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
source [file join [file dirname [info script]] eco_logic.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)
set spare_limit 300
set setup_margin 0.2
set trial [expr {[info exists ::env(SPARE_TRIAL)] && $::env(SPARE_TRIAL) eq "1"}]

# start of the figures
# Every cell counts here, fill cells too, since the base layers must not change.
array set start_cell {}
foreach inst [$block getInsts] {
  set start_cell([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
array set start_wire {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set start_wire([$net getName]) [wire_shape $net]
  }
}

# free spares
# A spare is free while each of its inputs is on a tie net and its output is open. Spares are dont_touch in
# the base, and so are their tie nets; both are released here so that the ECO can connect them.
proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      return 1
    }
  }
  return 0
}
proc is_free_spare {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![is_tie_net $net])} {
      return 0
    }
  }
  return 1
}
array set free {}
set spare_total 0
foreach inst [$block getInsts] {
  if {![string match ${prefix}* [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  if {[$inst findITerm CLK] ne "NULL" || ![is_free_spare $inst]} {
    continue
  }
  lappend free([[$inst getMaster] getName]) $inst
  incr spare_total
}
if {$spare_total == 0 && !$trial} {
  utl::error FLW 270 "the base holds no free spare named $prefix*"
}
utl::info FLW 271 "$spare_total free spares of [array size free] masters"

# revision strap
set strap_nets [move_strap $::env(ECO_STRAP_MOVES)]

# patch and database
interp recursionlimit {} 100000
expr {srand(1)}
eco::read_netlist eco $::env(ECO_PATCH_NETLIST)
eco::read_block block $block
eco::index_other block
set endpoints [eco::read_points $::env(ECO_POINTS)]
refuse_read_data $endpoints
global_route -start_incremental

# copy of the patch
# The patch is built as in the ECO that adds cells, into cells that stand in for spares until each is bound
# to one.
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

# best places, then the nearest copies of the inputs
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

# sizing and buffering as if cells could be added
# The patch is sized and buffered as the ECO that adds cells does it, by repair on estimated wires, with
# every cell of the base and every net that the patch leaves alone held, and with the masters of the free
# spares alone in use. The bank's clusters were made from this step's own result on the trial base, where they
# stand, so each sized cell then finds a spare of its master in its cluster. Timing repair swaps no pins,
# clones no gate and leaves the clock tree alone.
proc family_of {master} {
  regsub {_\d+$} $master {} family
  return $family
}
proc drive_of {master} {
  if {[regexp {_(\d+)$} $master -> drive]} {
    return $drive
  }
  return 0
}
# On a trial base without spares every master of the patch's kinds and of the buffers and inverters that repair
# may add is offered, as the bank will offer them.
array set offered {}
if {$trial} {
  set kinds {sky130_fd_sc_hd__buf sky130_fd_sc_hd__inv}
  foreach inst $new_cells {
    lappend kinds [family_of [[$inst getMaster] getName]]
  }
  foreach cell [get_lib_cells sky130_fd_sc_hd__*] {
    if {[family_of [get_name $cell]] in $kinds} {
      set offered([get_name $cell]) 1
    }
  }
} else {
  foreach master [array names free] {
    set offered($master) 1
  }
}
set barred {}
foreach cell [get_lib_cells *] {
  if {![info exists offered([get_name $cell])] && [get_name $cell] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    lappend barred $cell
  }
}
set_dont_use $barred
array set held_before {}
foreach inst [$block getInsts] {
  set held_before($inst) [$inst isDoNotTouch]
  $inst setDoNotTouch 1
}
foreach inst $new_cells {
  $inst setDoNotTouch 0
}
array set is_touched {}
foreach net $touched {
  set is_touched([$net getName]) 1
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      set is_touched([[$iterm getNet] getName]) 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![info exists is_touched([$net getName])] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
set limits_report $::env(REPORTS_DIR)/eco_limits_patch.rpt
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
  set strongest $master
  foreach other [array names offered] {
    if {[family_of $other] eq [family_of $master] && [drive_of $other] > [drive_of $strongest]} {
      set strongest $other
    }
  }
  if {$strongest ne $master} {
    replace_cell $name $strongest
  }
}
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_last_gasp
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[info exists held_before($inst)]} {
    $inst setDoNotTouch $held_before($inst)
  } else {
    $inst setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![info exists start_cell([$inst getName])]} {
    lappend new_cells $inst
  }
}
utl::info FLW 284 "[llength $new_cells] cells after sizing and buffering"

# estimated slack of each sized cell, the worst at its output
estimate_parasitics -placement
array set cell_slack {}
foreach inst $new_cells {
  set cell_slack($inst) inf
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {[string is double -strict $slack] && $slack < $cell_slack($inst)} {
        set cell_slack($inst) $slack
      }
    }
  }
}

# trial for the spare mix
# On the trial base the stage ends here: it lists each sized cell with its master, its place and its slack,
# from which scripts/spare_mix.py makes the bank's clusters.
if {$trial} {
  set listing [open $::env(RESULTS_DIR)/eco_trial_cells.txt w]
  puts $listing "# cell master x y slack"
  foreach inst $new_cells {
    lassign [centre_of $inst] x y
    puts $listing [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] \
                     [expr {$y / 1000.0}] [expr {$cell_slack($inst) eq "inf" ? "-" : [format %.3f $cell_slack($inst)]}]]
  }
  close $listing
  utl::info FLW 286 "trial: [llength $new_cells] sized cells listed for the spare mix"
  exit
}

# binding to spares
# Each sized cell is bound inside the cluster that the mix made for it, to a free spare of its master or of
# another drive of its kind; another drive counts 20 um more a step, and a weaker one 80 um more besides. The
# cells are taken in the order of their estimated slack, so that the cells of the most critical paths choose
# first, each the spare that adds least wire to its nets. A cell whose cluster has no such spare, or that the
# mix does not list, takes the cheapest free spare of its kind elsewhere, and the report lists it.
proc take {spare} {
  global free
  set master [[$spare getMaster] getName]
  set index [lsearch -exact $free($master) $spare]
  set free($master) [lreplace $free($master) $index $index]
}
proc give_back {spare} {
  global free
  lappend free([[$spare getMaster] getName]) $spare
}
proc spare_cost {spare point} {
  set cost 0
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $spare} {
        lassign [centre_of [$other getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    lassign $point x y
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set cost [expr {$cost + max(0, [lindex $xs 0] - $x, $x - [lindex $xs end])
                          + max(0, [lindex $ys 0] - $y, $y - [lindex $ys end])}]
  }
  return $cost
}
set drives {0 1 2 3 4 6 8 12 16}
proc drive_steps {master other} {
  global drives
  set steps [expr {abs([lsearch $drives [drive_of $other]] - [lsearch $drives [drive_of $master]])}]
  if {[drive_of $other] < [drive_of $master]} {
    incr steps 4
  }
  return $steps
}
proc binding_cost {inst spare} {
  set steps [drive_steps [[$inst getMaster] getName] [[$spare getMaster] getName]]
  return [expr {([spare_cost $inst [centre_of $spare]] + 20000 * $steps) / 1000.0}]
}
proc spare_cluster {spare} {
  if {[regexp "^$::env(SPARE_PREFIX)(c\\d+)_\\d+\$" [$spare getName] -> cluster]} {
    return $cluster
  }
  return ""
}
array set recorded {}
array set record_master {}
array set cluster_point {}
set file [open $::env(SPARE_MIX) r]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq "cell"} {
    set recorded([lindex $line 1]) [lindex $line 3]
    set record_master([lindex $line 1]) [lindex $line 2]
  } elseif {[lindex $line 0] eq "cluster"} {
    set cluster_point([lindex $line 1]) [list [expr {round([lindex $line 2] * 1000)}] [expr {round([lindex $line 3] * 1000)}]]
  }
}
close $file
if {[array size recorded] == 0} {
  utl::error FLW 287 "$::env(SPARE_MIX) lists no cell of the trial"
}
set order {}
foreach inst $new_cells {
  lappend order [list $cell_slack($inst) $inst]
}

# cells without a trial counterpart by name
# Repair names the buffers that it adds by a count, and the patch's inputs are the base's nets, whose buffered
# copies have other names on another base, so a cell may have no trial cell of its name and kind. Such a cell
# takes the cluster of a trial cell of its kind that no cell claims by name, the one nearest to its place, so
# that it is bound where its trial counterpart stood.
array set present {}
foreach inst $new_cells {
  set present([$inst getName]) [family_of [[$inst getMaster] getName]]
}
array set unclaimed {}
foreach name [array names recorded] {
  set family [family_of $record_master($name)]
  if {![info exists present($name)] || $present($name) ne $family} {
    lappend unclaimed($family) $recorded($name)
  }
}
set matched 0
foreach entry [lsort -real -index 0 $order] {
  set inst [lindex $entry 1]
  set name [$inst getName]
  set family [family_of [[$inst getMaster] getName]]
  if {[info exists recorded($name)] && [family_of $record_master($name)] eq $family} {
    continue
  }
  unset -nocomplain recorded($name)
  if {![info exists unclaimed($family)] || [llength $unclaimed($family)] == 0} {
    continue
  }
  lassign [centre_of $inst] x y
  set best_index -1
  set best_distance inf
  set index 0
  foreach cluster $unclaimed($family) {
    lassign $cluster_point($cluster) cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best_index $index
      set best_distance $distance
    }
    incr index
  }
  set recorded($name) [lindex $unclaimed($family) $best_index]
  set unclaimed($family) [lreplace $unclaimed($family) $best_index $best_index]
  incr matched
}
utl::info FLW 302 "$matched cells without a trial counterpart by name took the cluster of a trial cell of their kind"
array set bound {}
array set outside {}
foreach entry [lsort -real -index 0 $order] {
  set inst [lindex $entry 1]
  set master [[$inst getMaster] getName]
  set cluster [expr {[info exists recorded([$inst getName])] ? $recorded([$inst getName]) : ""}]
  set best ""
  set best_cost inf
  set best_inside ""
  set best_inside_cost inf
  foreach other [array names free] {
    if {[family_of $other] ne [family_of $master]} {
      continue
    }
    foreach spare $free($other) {
      set cost [binding_cost $inst $spare]
      if {$cost < $best_cost} {
        set best $spare
        set best_cost $cost
      }
      if {$cluster ne "" && [spare_cluster $spare] eq $cluster && $cost < $best_inside_cost} {
        set best_inside $spare
        set best_inside_cost $cost
      }
    }
  }
  if {$best_inside ne ""} {
    set best $best_inside
  } elseif {$best eq ""} {
    utl::error FLW 272 "no free spare for [$inst getName] of $master"
  } else {
    set outside($inst) [expr {$cluster eq "" ? "not in the mix" : "cluster $cluster had no free spare of its kind"}]
  }
  set bound($inst) $best
  take $best
}

# exchanges
# Two cells of one master and one cluster exchange their spares where that lowers the larger of their two
# costs, which helps the cell on the worse path without moving a cell out of its cluster.
array set group_cells {}
foreach inst $new_cells {
  set cluster [expr {[info exists recorded([$inst getName])] ? $recorded([$inst getName]) : "-"}]
  lappend group_cells([[$inst getMaster] getName],$cluster) $inst
}
set exchanges 0
for {set round 1} {$round <= 10} {incr round} {
  set changed 0
  foreach key [lsort [array names group_cells]] {
    set cells $group_cells($key)
    foreach inst $cells {
      foreach other $cells {
        if {$other eq $inst || [info exists outside($inst)] || [info exists outside($other)]} {
          continue
        }
        set before [expr {max([binding_cost $inst $bound($inst)], [binding_cost $other $bound($other)])}]
        set after [expr {max([binding_cost $inst $bound($other)], [binding_cost $other $bound($inst)])}]
        if {$after < $before - 1.0} {
          set spare $bound($inst)
          set bound($inst) $bound($other)
          set bound($other) $spare
          incr changed
        }
      }
    }
  }
  incr exchanges $changed
  if {$changed == 0} {
    break
  }
}
utl::info FLW 285 "$exchanges exchanges of bound spares in $round rounds"

# distance of each bound spare from its cell's place
set listing [open $::env(REPORTS_DIR)/eco_binding.rpt w]
puts $listing [format "%-24s %-28s %-20s %-28s %8s %9s  %s" cell master spare "spare master" distance slack cluster]
set far 0
set farthest 0.0
foreach entry [lsort -real -index 0 $order] {
  set inst [lindex $entry 1]
  lassign [centre_of $inst] x y
  lassign [centre_of $bound($inst)] sx sy
  set distance [expr {(abs($sx - $x) + abs($sy - $y)) / 1000.0}]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > 100} {
    incr far
  }
  set where [expr {[info exists outside($inst)] ? "outside: $outside($inst)" : "in [spare_cluster $bound($inst)]"}]
  puts $listing [format "%-24s %-28s %-20s %-28s %5.1f um %9s  %s" [$inst getName] [[$inst getMaster] getName] \
                   [$bound($inst) getName] [[$bound($inst) getMaster] getName] $distance \
                   [expr {$cell_slack($inst) eq "inf" ? "-" : [format %.3f $cell_slack($inst)]}] $where]
}
close $listing
utl::info FLW 273 "[llength $new_cells] cells bound to spares, [array size outside] outside their cluster,\
  $far more than 100 um from their place, the farthest [format %.1f $farthest] um"

# spares connected
# Each bound spare's pins leave their tie nets and take the nets of its patch cell, which then goes.
proc rebind {spare nets} {
  global touched
  foreach iterm [$spare getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![dict exists $nets $name]} {
      continue
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend touched $old
    }
    $iterm connect [dict get $nets $name]
    lappend touched [dict get $nets $name]
  }
}
proc nets_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  return $nets
}
set used {}
foreach inst $new_cells {
  set nets [nets_of $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  rebind $bound($inst) $nets
  odb::dbInst_destroy $inst
  lappend used $bound($inst)
}

# estimated routes of the touched nets
# The incremental global route follows the changes made since it started, and starts again for the next.
proc route_touched {} {
  global touched
  destroy_wires [lsort -unique $touched]
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  estimate_parasitics -global_routing
  set touched {}
  global_route -start_incremental
}
route_touched

# repair on spares
# A metal-only change cannot size or add a cell. A spare that drives a net beyond the library's slew or load
# limit, or that stands on an ECO register's path with less than the stage's setup margin, is moved to a free
# spare of its kind that drives more strongly, the nearest by the wire cost, if that adds no more than 40 um of
# wire. On a path the three slowest stages that can be mended go first. Where a cell of the base, or a spare that
# has no stronger one near, drives such a net, the spares that read it move to free spares of their kind
# beside it, or a free spare buffer beside it drives them. A register that misses
# hold takes a free delay spare in front of its data input. A spare that a cell leaves is tied again and not
# taken back, so that repair never undoes its own change. The rounds end when nothing more can be done, or
# when a round gained nothing: neither the worst setup slack of the ECO's registers nor the summed excess of
# the slew and load violations over their limits improved.
proc stronger_spare {spare} {
  global free
  set master [[$spare getMaster] getName]
  set limit [expr {[spare_cost $spare [centre_of $spare]] + 40000}]
  set best ""
  set best_cost inf
  foreach other [array names free] {
    if {[family_of $other] ne [family_of $master] || [drive_of $other] <= [drive_of $master]} {
      continue
    }
    foreach candidate $free($other) {
      set cost [spare_cost $spare [centre_of $candidate]]
      if {$cost <= $limit && ($cost < $best_cost ||
          ($cost == $best_cost && [drive_of $other] < [drive_of [[$best getMaster] getName]]))} {
        set best $candidate
        set best_cost $cost
      }
    }
  }
  return $best
}
# a free spare buffer beside the driver, which takes over the net's spare readers
proc buffer_net {net driver} {
  global free used touched block
  set readers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $used [$iterm getInst]] >= 0} {
      lappend readers $iterm
    }
  }
  if {[llength $readers] == 0} {
    return 0
  }
  lassign [centre_of $driver] x y
  set best ""
  set best_distance 150000
  foreach master {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_2} {
    if {![info exists free($master)]} {
      continue
    }
    foreach candidate $free($master) {
      lassign [centre_of $candidate] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    return 0
  }
  take $best
  set buffered [odb::dbNet_create $block "eco_buffered_[llength $used]"]
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      lappend touched [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $buffered
    }
  }
  foreach iterm $readers {
    $iterm disconnect
    $iterm connect $buffered
  }
  lappend touched $net $buffered
  lappend used $best
  return 1
}
proc spare_between {spare before after} {
  global free
  set master [[$spare getMaster] getName]
  set way {{point} {
    upvar 1 before before after after
    expr {abs([lindex $point 0] - [lindex $before 0]) + abs([lindex $point 1] - [lindex $before 1]) +
          abs([lindex $point 0] - [lindex $after 0]) + abs([lindex $point 1] - [lindex $after 1])}
  }}
  set best ""
  set best_way [expr {[apply $way [centre_of $spare]] - 30000}]
  foreach other [array names free] {
    if {[family_of $other] ne [family_of $master] || [drive_of $other] < [drive_of $master]} {
      continue
    }
    foreach candidate $free($other) {
      set length [apply $way [centre_of $candidate]]
      if {$length < $best_way} {
        set best $candidate
        set best_way $length
      }
    }
  }
  return $best
}
proc spare_near {spare point} {
  global free
  set master [[$spare getMaster] getName]
  lassign $point x y
  set best ""
  set best_distance inf
  foreach other [array names free] {
    if {[family_of $other] ne [family_of $master] || [drive_of $other] < [drive_of $master]} {
      continue
    }
    foreach candidate $free($other) {
      lassign [centre_of $candidate] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  return $best
}
proc move_to {spare target} {
  global used
  set nets [nets_of $spare]
  foreach iterm [$spare getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
  take $target
  rebind $target $nets
  tie_back $spare
  set index [lsearch -exact $used $spare]
  set used [lreplace $used $index $index $target]
}
# a spare given back goes back onto a tie of its own kind's cluster, the nearest one
proc tie_back {spare} {
  global block touched
  set box [$spare getBBox]
  set best NULL
  set best_distance inf
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1" || ![string match $::env(SPARE_PREFIX)* [$inst getName]]} {
      continue
    }
    set other [$inst getBBox]
    set distance [expr {abs([$box xCenter] - [$other xCenter]) + abs([$box yCenter] - [$other yCenter])}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set net [[$best findITerm LO] getNet]
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
  lappend touched $net
}
proc bound_driver {pin_name} {
  global used
  set inst [[ord::get_db_block] findInst [file dirname $pin_name]]
  if {$inst ne "NULL" && [lsearch -exact $used $inst] >= 0} {
    return $inst
  }
  return NULL
}
proc endpoint_pin {register} {
  return [get_pins "[$eco::block::object($register) getName]/D"]
}
set delay_masters {sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_1}
proc worst_setup {endpoints} {
  set worst inf
  foreach register $endpoints {
    set path [lindex [find_timing_paths -to [endpoint_pin $register] -path_delay max] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
# The repair judges slew on estimated wires against 80% of the constraints' 1.5 ns limit, since the extracted
# layout at the slow corner gave up to 6% more slew than the estimate on the spares' long nets.
set_max_transition 1.2 [current_design]
set last_worst ""
set last_violations ""
for {set round 1} {$round <= 12} {incr round} {
  set moved {}
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/eco_limits.rpt
  set file [open $::env(REPORTS_DIR)/eco_limits.rpt r]
  set violations 0
  set excess 0.0
  while {[gets $file line] >= 0} {
    if {[regexp {^\S+\s+([-0-9.]+)\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> limit slack]} {
      incr violations
      if {$limit > 0} {
        set excess [expr {$excess - $slack / $limit}]
      }
    }
  }
  close $file
  set worst [worst_setup $endpoints]
  utl::info FLW 288 "repair round $round starts at worst setup slack [format %.3f $worst] ns, $violations limit violations\
    of [format %.2f $excess] limits in excess"
  # A round gains when the worst setup slack rises or the summed excess over the limits falls.
  if {$last_worst ne "" && $worst <= $last_worst + 0.001 && $excess >= $last_violations - 0.001} {
    utl::info FLW 289 "repair round [expr {$round - 1}] gained nothing; repair ends"
    break
  }
  set last_worst $worst
  set last_violations $excess

  # slew and load
  set limits_report $::env(REPORTS_DIR)/eco_limits.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits_report
  set file [open $limits_report r]
  set weak_nets {}
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)/(\w+)\s.*VIOLATED} $line -> name pin]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        continue
      }
      set net [[$inst findITerm $pin] getNet]
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver ne "NULL" && [lsearch -exact $used $driver] >= 0 && [stronger_spare $driver] ne ""} {
        if {[lsearch -exact $moved $driver] < 0} {
          lappend moved $driver
        }
      } elseif {$driver ne "NULL" && [lsearch -exact $weak_nets $net] < 0} {
        lappend weak_nets $net
      }
    }
  }
  close $file

  # a driver that cannot be made stronger
  # A cell of the base, or a spare with no stronger one near, that drives spares too far away: its spare
  # readers move to free spares of their kind beside it, and failing that a free spare buffer beside it takes
  # them over.
  set changes 0
  foreach net $weak_nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lassign [centre_of $driver] x y
    set mended 0
    foreach iterm [$net getITerms] {
      set reader [$iterm getInst]
      if {[lsearch -exact $used $reader] < 0} {
        continue
      }
      lassign [centre_of $reader] rx ry
      set current [expr {abs($rx - $x) + abs($ry - $y)}]
      set target [spare_near $reader [list $x $y]]
      if {$target ne ""} {
        lassign [centre_of $target] tx ty
        if {abs($tx - $x) + abs($ty - $y) < $current / 2} {
          move_to $reader $target
          incr changes
          set mended 1
        }
      }
    }
    if {!$mended && [buffer_net $net $driver]} {
      incr changes
    }
  }

  # setup of the ECO's registers
  foreach register $endpoints {
    set pin [endpoint_pin $register]
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    if {$path eq "" || [get_property $path slack] >= $setup_margin} {
      continue
    }
    set stages {}
    set last 0
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      set pin_name [get_full_name [get_property $point pin]]
      set driver [bound_driver $pin_name]
      if {$driver ne "NULL" && [$driver findITerm [file tail $pin_name]] ne "NULL" &&
          [[$driver findITerm [file tail $pin_name]] isOutputSignal]} {
        lappend stages [list [expr {$arrival - $last}] $driver]
      }
      set last $arrival
    }
    set picked 0
    foreach stage [lsort -real -decreasing -index 0 $stages] {
      set driver [lindex $stage 1]
      if {$picked < 3 && [lsearch -exact $moved $driver] < 0 && [stronger_spare $driver] ne ""} {
        lappend moved $driver
        incr picked
      }
    }

    # spares of the path that stand far from their neighbours on it
    # A spare moves to a free spare of its kind, as strong or stronger, that shortens the way from the cell
    # before it on the path to the cell after it by more than 30 um.
    set cells {}
    foreach point [get_property $path points] {
      set inst [[ord::get_db_block] findInst [file dirname [get_full_name [get_property $point pin]]]]
      if {$inst ne "NULL" && ([llength $cells] == 0 || [lindex $cells end] ne $inst)} {
        lappend cells $inst
      }
    }
    for {set index 1} {$index < [llength $cells] - 1} {incr index} {
      set inst [lindex $cells $index]
      if {[lsearch -exact $used $inst] < 0 || [lsearch -exact $moved $inst] >= 0} {
        continue
      }
      set before [centre_of [lindex $cells [expr {$index - 1}]]]
      set after [centre_of [lindex $cells [expr {$index + 1}]]]
      set target [spare_between $inst $before $after]
      if {$target ne ""} {
        move_to $inst $target
        incr changes
      }
    }
  }
  foreach spare $moved {
    set target [stronger_spare $spare]
    if {$target ne ""} {
      move_to $spare $target
      incr changes
    }
  }

  # hold of the ECO's registers
  foreach register $endpoints {
    set pin [endpoint_pin $register]
    set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
    if {$path eq "" || [get_property $path slack] >= 0} {
      continue
    }
    set iterm [$eco::block::object($register) findITerm D]
    set best ""
    set best_distance inf
    lassign [centre_of $eco::block::object($register)] x y
    foreach master $delay_masters {
      if {![info exists free($master)]} {
        continue
      }
      foreach candidate $free($master) {
        lassign [centre_of $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      utl::warn FLW 274 "no free delay spare for the hold of $register"
      continue
    }
    set net [$iterm getNet]
    take $best
    set output_net [odb::dbNet_create $block "eco_hold_[regsub -all {[^A-Za-z0-9_]} $register _]"]
    $iterm disconnect
    $iterm connect $output_net
    foreach spare_iterm [$best getITerms] {
      if {[$spare_iterm isInputSignal]} {
        lappend touched [$spare_iterm getNet]
        $spare_iterm disconnect
        $spare_iterm connect $net
      } elseif {[$spare_iterm isOutputSignal]} {
        $spare_iterm connect $output_net
      }
    }
    lappend touched $net $output_net
    lappend used $best
    incr changes
  }
  utl::info FLW 275 "repair round $round: $changes spares changed"
  if {$changes == 0} {
    break
  }
  route_touched
}

set_max_transition 1.5 [current_design]

# detailed routing of the touched nets
# The router's own antenna cure would add diodes and load gates, and so the base layers, so it cures the
# touched nets with metal bridges alone.
set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 -bridge_antennas]
detailed_route {*}$route_arguments

# antennas
# No diode can be added, so a net that breaks the antenna rules takes a free spare diode, the nearest to the
# gate that it must protect, and is routed again, up to three times.
proc antenna_nets {report} {
  set nets {}
  set file [open $report r]
  set net ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
      set net $name
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match *VIOLATED* $line] && $net ne "" && $pin ne ""} {
      if {![dict exists $nets $net] || [lsearch -exact [dict get $nets $net] $pin] < 0} {
        dict lappend nets $net $pin
      }
    }
  }
  close $file
  return $nets
}
set diodes_used 0
for {set round 0} {$round < 3} {incr round} {
  set report $::env(REPORTS_DIR)/eco_antennas_$round.log
  if {[check_antennas -report_file $report] == 0} {
    break
  }
  set nets [antenna_nets $report]
  if {[dict size $nets] == 0} {
    utl::error FLW 276 "antenna violations in $report that could not be read"
  }
  set touched {}
  dict for {name pins} $nets {
    set net [$block findNet $name]
    set inst [$block findInst [file dirname [lindex $pins 0]]]
    if {$net eq "NULL" || $inst eq "NULL"} {
      utl::error FLW 277 "antenna report names $name and [lindex $pins 0], which the database lacks"
    }
    lassign [centre_of $inst] x y
    set best ""
    set best_distance inf
    if {[info exists free(sky130_fd_sc_hd__diode_2)]} {
      foreach candidate $free(sky130_fd_sc_hd__diode_2) {
        lassign [centre_of $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      utl::warn FLW 278 "no free spare diode for $name"
      continue
    }
    take $best
    set iterm [$best findITerm DIODE]
    lappend touched [$iterm getNet] $net
    $iterm disconnect
    $iterm connect $net
    lappend used $best
    incr diodes_used
  }
  route_touched
  detailed_route {*}$route_arguments
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# supplies and a placement that did not change
global_connect
check_placement

# results
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# figures of the ECO
# The stage fails when a cell of the base was added, removed, resized or moved, or when it used more spares
# than the specification's 300.
set added 0
set resized 0
set moved 0
array set final_cell {}
foreach inst [$block getInsts] {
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
set removed 0
foreach name [array names start_cell] {
  if {![info exists final_cell($name)]} {
    incr removed
  }
}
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
set used [lsort -unique $used]
set listing [open $::env(REPORTS_DIR)/eco_spares.txt w]
array set by_master {}
foreach inst $used {
  puts $listing [$inst getName]
  incr by_master([[$inst getMaster] getName])
}
close $listing
set listing [open $::env(RESULTS_DIR)/eco_removed.txt w]
close $listing
set report [open $::env(REPORTS_DIR)/eco.rpt w]
puts $report "registers changed [llength $endpoints]"
puts $report "cells added $added"
puts $report "cells removed $removed"
puts $report "cells resized $resized"
puts $report "cells moved $moved"
puts $report "spares used [llength $used]"
puts $report "spare diodes used $diodes_used"
puts $report "nets rerouted $rerouted"
foreach master [lsort [array names by_master]] {
  puts $report "spare $master $by_master($master)"
}
close $report
utl::info FLW 279 "ECO on spares: [llength $endpoints] registers, [llength $used] spares used, $added cells added,\
  $removed removed, $resized resized, $moved moved, $rerouted nets rerouted"
if {$added + $removed + $resized + $moved > 0} {
  utl::error FLW 280 "the ECO changed the base's cells: $added added, $removed removed, $resized resized, $moved moved"
}
if {[llength $used] > $spare_limit} {
  utl::error FLW 281 "the ECO used [llength $used] spares, more than $spare_limit"
}

# timing on extracted parasitics
source [file join [file dirname [info script]] final_timing.tcl]

# go or no-go
# The ECO's own registers, the read-data registers of the revision field, whose strap terms the base's timing
# saw as constants, the library's limits, the antenna rules and the spares used, on extracted parasitics.
proc worst_to {patterns} {
  set worst inf
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[$inst findITerm D] eq "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        incr count
        set path [lindex [find_timing_paths -to [get_pins "[$inst getName]/D"] -path_delay max] 0]
        if {$path ne ""} {
          set worst [expr {min($worst, [get_property $path slack])}]
        }
      }
    }
  }
  return [list $worst $count]
}
set go 1
set report [open $::env(REPORTS_DIR)/eco_go.rpt w]
set read_bits {}
for {set bit 8} {$bit <= 15} {incr bit} {
  lappend read_bits "u_regs.access_rdata\\\[$bit\\\]*"
}
foreach {label patterns} [list local_fail [list {u_checker.local_fail\[*}] "access_rdata 8 to 15" $read_bits] {
  lassign [worst_to $patterns] worst count
  if {$count == 0 || $worst < 0} {
    set go 0
  }
  puts $report [format "%-20s %3d registers, worst setup slack %s ns" $label $count \
                  [expr {$worst eq "inf" ? "none" : [format %.3f $worst]}]]
}
set limits_report $::env(REPORTS_DIR)/eco_go_limits.rpt
report_check_types -max_slew -max_capacitance -violators > $limits_report
set file [open $limits_report r]
set limits [llength [regexp -all -inline VIOLATED [read $file]]]
close $file
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_go_antennas.log]
puts $report "slew and load violations $limits"
puts $report "antenna violations $antennas"
puts $report "spares used [llength $used] of $spare_limit"
if {$limits > 0 || $antennas > 0 || [llength $used] > $spare_limit} {
  set go 0
}
puts $report [expr {$go ? "GO" : "NO-GO"}]
close $report
utl::info FLW 300 "go or no-go: [expr {$go ? "GO" : "NO-GO"}], see eco_go.rpt"
