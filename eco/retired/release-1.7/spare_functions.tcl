# functions that a free spare makes
# A spare makes the function of a master where each input of the master goes to an input of the spare of its
# own and the spare's other inputs stay on their tie net, which is low: an and2 from a maj3 with C low, from a
# mux2 with A0 low or from an a21o with B1 low. Every arrangement of the pins is tried on the truth tables of
# both functions. Delay cells are never taken, since they make a buffer at several times a buffer's delay.
proc arrangements {pins count} {
  if {$count == 0} {
    return [list {}]
  }
  set result {}
  foreach pin $pins {
    foreach rest [arrangements [lsearch -all -inline -not -exact $pins $pin] [expr {$count - 1}]] {
      lappend result [list $pin {*}$rest]
    }
  }
  return $result
}

proc spare_pin_map {spare master} {
  global spare_maps
  if {[info exists spare_maps($spare,$master)]} {
    return $spare_maps($spare,$master)
  }
  set spare_maps($spare,$master) ""
  if {[string match *dly* $spare]} {
    return ""
  }
  set target [eco::master_info $master]
  set source [eco::master_info $spare]
  if {[dict get $target kind] ne "logic" || [dict get $source kind] ne "logic" ||
      [llength [dict get $target outputs]] != 1 || [llength [dict get $source outputs]] != 1} {
    return ""
  }
  set output [lindex [dict get $target outputs] 0]
  set spare_output [lindex [dict get $source outputs] 0]
  lassign [dict get $target function $output] command arguments
  lassign [dict get $source function $spare_output] spare_command spare_arguments
  if {[llength $arguments] == 0 || [llength $arguments] > [llength $spare_arguments]} {
    return ""
  }
  set patterns [eco::exhaustive $arguments]
  set mask $::eco::mask_exact
  set tables {}
  foreach argument $arguments {
    lappend tables [dict get $patterns $argument]
  }
  set wanted [expr {[$command {*}$tables] & $mask}]
  foreach arrangement [arrangements $spare_arguments [llength $arguments]] {
    set spare_tables {}
    foreach spare_argument $spare_arguments {
      set index [lsearch -exact $arrangement $spare_argument]
      lappend spare_tables [expr {$index < 0 ? 0 : [lindex $tables $index]}]
    }
    if {([$spare_command {*}$spare_tables] & $mask) == $wanted} {
      set map [dict create $output $spare_output]
      foreach argument $arguments spare_argument $arrangement {
        dict set map $argument $spare_argument
      }
      set spare_maps($spare,$master) $map
      return $map
    }
  }
  return ""
}

# masters that the free spares make
# Each line gives a master, its count of free spares and the count of free spares that make it. Synthesis of
# a patch for spares alone takes the masters that many spares make, and the trial sizes and buffers only with
# those of a free spare's own master.
proc write_spare_masters {path prefix} {
  array set count {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${prefix}* [$inst getName]] && [$inst findITerm CLK] eq "NULL" && [is_free_spare $inst]} {
      incr count([[$inst getMaster] getName])
    }
  }
  set file [open $path w]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set name [$master getName]
      set makers 0
      foreach spare [array names count] {
        if {[spare_pin_map $spare $name] ne ""} {
          incr makers $count($spare)
        }
      }
      if {$makers > 0} {
        puts $file "$name [expr {[info exists count($name)] ? $count($name) : 0}] $makers"
      }
    }
  }
  close $file
}

# binding by wire
# Each cell of the trial is first bound to the nearest free spare that makes its function, nearest pairs
# first. Each cell then moves to the free spare that adds the least wire with its neighbours on their spares,
# a net of the layout costing the way to its nearest pin as in the trial, until no cell moves. A spare that
# would take the net that it drives, or a net of the layout that it reads, past the slew aim by the reach
# rule of the repair, 2.2 R (c L + C), is taken only where no spare keeps within it, and then the one that
# passes it least. Returns each cell's spare.
proc pin_capacitance {master pin} {
  set port [lindex [get_lib_pins -quiet $::slow_library/$master/$pin] 0]
  return [expr {$port eq "" ? 0.0 : [get_property $port capacitance]}]
}

# slew on a net with one more point, 2.2 R (c L + C)
proc net_slew {resistance points point load wire_capacitance dbu} {
  set xs [list [lindex $point 0]]
  set ys [list [lindex $point 1]]
  foreach other $points {
    lappend xs [lindex $other 0]
    lappend ys [lindex $other 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set length [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  return [expr {2.2 * $resistance * ($wire_capacitance * $length + $load)}]
}

proc bind_by_wire {cells pins free_name slew_limit} {
  upvar 1 $free_name free
  set db [ord::get_db]
  set block [ord::get_db_block]
  set wire_capacitance [expr {[rsz::wire_signal_capacitance [sta::cmd_corner]] * 1e6}]
  array set is_cell {}
  array set cell_master {}
  foreach entry $cells {
    set is_cell([lindex $entry 0]) 1
    set cell_master([lindex $entry 0]) [lindex $entry 1]
  }

  # nets of each cell, the pins of the layout on each net and the load of its inputs
  array set cell_nets {}
  array set cell_output {}
  array set net_cells {}
  array set net_points {}
  array set net_load {}
  foreach entry $pins {
    lassign $entry inst_name pin net_name
    if {![info exists net_load($net_name)]} {
      set net_load($net_name) 0.0
    }
    if {[info exists is_cell($inst_name)]} {
      lappend cell_nets($inst_name) $net_name
      lappend net_cells($net_name) $inst_name
      if {$pin in [dict get [eco::master_info $cell_master($inst_name)] outputs]} {
        set cell_output($inst_name) $net_name
      } else {
        set net_load($net_name) [expr {$net_load($net_name) + [pin_capacitance $cell_master($inst_name) $pin]}]
      }
    } else {
      set inst [$block findInst $inst_name]
      lappend net_points($net_name) [centre_of $inst]
      set net_load($net_name) [expr {$net_load($net_name) + [pin_capacitance [[$inst getMaster] getName] $pin]}]
    }
  }
  array set net_driver {}
  foreach net_name [array names net_cells] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set net_driver($net_name) [drive_resistance [[[$iterm getInst] getMaster] getName]]
      }
      lappend net_points($net_name) [centre_of [$iterm getInst]]
      if {[$iterm isInputSignal]} {
        set net_load($net_name) [expr {$net_load($net_name) +
                                       [pin_capacitance [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]}]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend net_points($net_name) [list [$box xCenter] [$box yCenter]]
    }
  }

  # spares that make each master
  array set makers {}
  array set place {}
  foreach entry $cells {
    set master [lindex $entry 1]
    if {[info exists makers($master)]} {
      continue
    }
    set makers($master) {}
    foreach spare_master [array names free] {
      if {[spare_pin_map $spare_master $master] ne ""} {
        foreach inst $free($spare_master) {
          lappend makers($master) $inst
          set place($inst) [centre_of $inst]
        }
      }
    }
  }

  # nearest pairs first
  set pairs {}
  foreach entry $cells {
    lassign $entry name master x y
    set size [$db findMaster $master]
    set cx [expr {$x + [$size getWidth] / 2}]
    set cy [expr {$y + [$size getHeight] / 2}]
    foreach inst $makers($master) {
      lassign $place($inst) sx sy
      lappend pairs [list [expr {abs($sx - $cx) + abs($sy - $cy)}] $name $inst]
    }
  }
  array set spare {}
  array set holder {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance name inst
    if {![info exists spare($name)] && ![info exists holder($inst)]} {
      set spare($name) $inst
      set holder($inst) $name
    }
  }
  foreach entry $cells {
    if {![info exists spare([lindex $entry 0])]} {
      utl::error FLW 348 "no free spare makes [lindex $entry 1] for trial cell [lindex $entry 0]"
    }
  }

  # least added wire
  set dbu [$block getDbUnitsPerMicron]
  for {set round 1} {$round <= 20} {incr round} {
    set moves 0
    foreach entry $cells {
      lassign $entry name master
      set nets {}
      set output_points {}
      set read_nets {}
      foreach net_name [lsort -unique $cell_nets($name)] {
        set old_points [expr {[info exists net_points($net_name)] ? $net_points($net_name) : {}}]
        set new_points {}
        foreach other $net_cells($net_name) {
          if {$other ne $name} {
            lappend new_points $place($spare($other))
          }
        }
        lappend nets [list $old_points $new_points]
        if {[info exists cell_output($name)] && $net_name eq $cell_output($name)} {
          set output_points [concat $old_points $new_points]
        } elseif {[info exists net_driver($net_name)] && [llength $old_points] > 0} {
          set points [concat $old_points $new_points]
          set before [net_slew $net_driver($net_name) [lrange $points 1 end] [lindex $points 0] \
                        $net_load($net_name) $wire_capacitance $dbu]
          lappend read_nets [list $net_driver($net_name) $points $net_load($net_name) [expr {max($before, $slew_limit)}]]
        }
      }
      set best ""
      set best_cost inf
      foreach inst [concat [list $spare($name)] $makers($master)] {
        if {[info exists holder($inst)] && $holder($inst) ne $name} {
          continue
        }
        set cost [added_wire $nets $place($inst)]

        # slew on the net that the spare would drive, and on the nets of the layout that it would read
        if {[info exists cell_output($name)]} {
          set slew [net_slew [drive_resistance [[$inst getMaster] getName]] $output_points $place($inst) \
                      $net_load($cell_output($name)) $wire_capacitance $dbu]
          if {$slew > $slew_limit} {
            set cost [expr {$cost + 1e9 * ($slew - $slew_limit)}]
          }
        }
        foreach read $read_nets {
          lassign $read resistance points load allowed
          set slew [net_slew $resistance $points $place($inst) $load $wire_capacitance $dbu]
          if {$slew > $allowed} {
            set cost [expr {$cost + 1e9 * ($slew - $allowed)}]
          }
        }
        if {$cost < $best_cost} {
          set best $inst
          set best_cost $cost
        }
      }
      if {$best ne $spare($name)} {
        unset holder($spare($name))
        set spare($name) $best
        set holder($best) $name
        incr moves
      }
    }
    if {$moves == 0} {
      break
    }
  }
  utl::info FLW 349 "[llength $cells] trial cells bound by wire in $round rounds"
  return [array get spare]
}
