# procedures of both ECO stages

# a name that the database does not hold yet, since a start made by an earlier ECO holds names of its own
proc new_name {find name} {
  while {[[ord::get_db_block] $find $name] ne "NULL"} {
    append name _
  }
  return $name
}

proc net_for {net} {
  global made_net made_cell new_cells new_nets touched db block
  if {[info exists made_net($net)]} {
    return $made_net($net)
  }
  eco::resolve $net
  if {[info exists eco::pair($net)]} {
    set made_net($net) [$block findNet $eco::pair($net)]
    lappend touched $made_net($net)
    return $made_net($net)
  }
  if {[eco::cut_key eco $net] ne ""} {
    utl::error FLW 205 "no database net for $net"
  }
  lassign $eco::eco::driver($net) cell pin
  if {![info exists made_cell($cell)]} {
    set master [$db findMaster $eco::eco::master($cell)]
    set made_cell($cell) [odb::dbInst_create $block $master [new_name findInst "eco_[regsub -all {[^A-Za-z0-9_]} $cell _]"]]
    lappend new_cells $made_cell($cell)
  }
  set inst $made_cell($cell)
  set made_net($net) [odb::dbNet_create $block [new_name findNet "eco_[regsub -all {[^A-Za-z0-9_]} $net _]"]]
  lappend touched $made_net($net)
  lappend new_nets $made_net($net)
  [$inst findITerm $pin] connect $made_net($net)
  foreach argument [lindex [dict get [eco::master_info $eco::eco::master($cell)] function $pin] 1] {
    set iterm [$inst findITerm $argument]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [net_for [dict get $eco::eco::pins($cell) $argument]]
    }
  }
  return $made_net($net)
}

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getName] in $::env(FILL_CELLS)}]
}

proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {([llength $values] - 1) / 2}]]
}

proc net_points {inst is_new_name place_name} {
  upvar 1 $is_new_name is_new $place_name place
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set old_points {}
    set new_points {}
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {[info exists is_new($neighbour)]} {
        if {[info exists place($neighbour)]} {
          lappend new_points $place($neighbour)
        }
      } else {
        lappend old_points [centre_of $neighbour]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend old_points [list [$box xCenter] [$box yCenter]]
    }
    lappend nets [list $old_points $new_points]
  }
  return $nets
}

proc added_wire {nets point} {
  lassign $point x y
  set cost 0
  foreach net $nets {
    lassign $net old_points new_points
    set points $new_points
    if {[llength $old_points] > 0} {
      set nearest ""
      set nearest_distance inf
      foreach old $old_points {
        set distance [expr {abs([lindex $old 0] - $x) + abs([lindex $old 1] - $y)}]
        if {$distance < $nearest_distance} {
          set nearest $old
          set nearest_distance $distance
        }
      }
      lappend points $nearest
    }
    if {[llength $points] == 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach other $points {
      lappend xs [lindex $other 0]
      lappend ys [lindex $other 1]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set cost [expr {$cost + max(0, [lindex $xs 0] - $x, $x - [lindex $xs end])
                          + max(0, [lindex $ys 0] - $y, $y - [lindex $ys end])}]
  }
  return $cost
}

proc place_new_cells {new_cells} {
  array set is_new {}
  foreach inst $new_cells {
    set is_new($inst) 1
  }
  array set place {}
  for {set round 1} {$round <= 20} {incr round} {
    set moves 0
    foreach inst $new_cells {
      set nets [net_points $inst is_new place]
      set candidates {}
      set xs {}
      set ys {}
      foreach net $nets {
        foreach point [concat {*}$net] {
          lappend candidates $point
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
      }
      if {[llength $candidates] == 0} {
        continue
      }
      lappend candidates [list [median $xs] [median $ys]]
      if {[info exists place($inst)]} {
        set best $place($inst)
        set best_cost [added_wire $nets $best]
      } else {
        set best ""
        set best_cost inf
      }
      foreach candidate $candidates {
        set cost [added_wire $nets $candidate]
        if {$cost < $best_cost} {
          set best $candidate
          set best_cost $cost
        }
      }
      if {![info exists place($inst)] || $place($inst) ne $best} {
        set place($inst) $best
        incr moves
      }
    }
    if {$moves == 0} {
      break
    }
  }
  utl::info FLW 210 "new cells placed in $round rounds"
  foreach inst $new_cells {
    $inst setLocation {*}$place($inst)
    $inst setPlacementStatus PLACED
  }
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre_of [$iterm getInst]]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# revision strap
# Each strap bit that differs between the revisions moves its read term to the other output of its own tie
# cell, in the database, before the patch is read, so that the patch sees the revision's strap. The strap's
# cells and nets are held in the base, so the hold is lifted for the move and set again. Returns the nets of
# both outputs of each moved bit, for routing.
proc move_strap {path} {
  set block [ord::get_db_block]
  set nets {}
  set file [open $path r]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] != 4 || ![regexp {^[0-7]$} [lindex $line 0]] ||
        [lsort [lrange $line 2 3]] ne {HI LO}} {
      utl::error FLW 293 "unexpected line '$line' in $path"
    }
    lassign $line bit name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 294 "no strap cell $name in the database"
    }
    set source [$inst findITerm $from]
    set target [$inst findITerm $to]
    set net [$source getNet]
    if {$net eq "NULL"} {
      utl::error FLW 295 "$from of $name has no net"
    }
    set readers {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $source} {
        lappend readers $iterm
      }
    }
    if {[llength $readers] != 1 || [llength [$net getBTerms]] != 0} {
      utl::error FLW 296 "$from of $name has [llength $readers] readers, not its read term alone"
    }
    set reader [lindex $readers 0]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    set other [$target getNet]
    if {$other eq "NULL"} {
      set other [odb::dbNet_create $block "[regsub -all {[^A-Za-z0-9_]} $name _]_$to"]
      $target connect $other
    } elseif {[llength [$other getITerms]] != 1 || [llength [$other getBTerms]] != 0} {
      utl::error FLW 297 "$to of $name is not open"
    }
    $other setDoNotTouch 0
    $reader disconnect
    $reader connect $other
    foreach held [list $inst $net $other] {
      $held setDoNotTouch 1
    }
    utl::info FLW 298 "strap bit $bit: [[$reader getInst] getName]/[[$reader getMTerm] getName] moved from $from\
      to $to of $name"
    lappend nets $net $other
  }
  close $file
  return $nets
}

# A read-data register among the changed registers means that its logic would be rebuilt behind the read
# multiplexer, which the strap exists to avoid.
proc refuse_read_data {registers} {
  foreach register $registers {
    if {[string match {*access_rdata*} $register]} {
      utl::error FLW 299 "read-data register $register is listed as changed after the strap moves"
    }
  }
}

# free spares
# A spare is free while each of its inputs is on a tie net and its output is open.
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
