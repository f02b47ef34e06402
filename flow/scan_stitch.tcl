# template read registers to their pins, ahead of the chains that follow the placement
source [file join [file dirname [info script]] read_registers.tcl]

# spare bank, whose flip-flops the chains take in
if {[info exists ::env(SPARE_BANK)] && $::env(SPARE_BANK)} {
  source [file join [file dirname [info script]] spares.tcl]
}

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# scan flops by clock domain
# Chain i starts at scan_in[i] and ends at scan_out[i]; SCAN_CHAIN_CLOCKS names the clock of each chain in
# that order. Every scan flop belongs to exactly one of these clocks.
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
array set domain {}
foreach clock [lsort -unique $chain_clocks] {
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $register]]
    if {[$inst findITerm SCD] == "NULL"} {
      continue
    }
    if {[info exists domain($inst)]} {
      utl::error FLW 151 "[$inst getName] is clocked by both $domain($inst) and $clock"
    }
    set domain($inst) $clock
  }
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] != "NULL" && ![info exists domain($inst)]} {
    utl::error FLW 152 "scan flop [$inst getName] is on none of the clocks $chain_clocks"
  }
}

# cells that pass a signal through unchanged
proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell != "" && [get_property $cell is_buffer]}]
}

# first stages of crossings and reset synchronizers
# A flop is a first stage when its data comes, through buffers at most, from a flop of the other clock, or
# when it takes a tie cell's constant and is cleared straight from a reset port, as in a reset synchronizer.
# No chain may end on one, since its output would then reach a scan output.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net != "NULL"} {
    set driver [driver_of $net]
    if {$driver == "NULL" || ![is_buffer $driver]} {
      return $driver
    }
    set net [buffer_input $driver]
  }
  return NULL
}
proc cleared_from_port {inst} {
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
      set driver [driver_of $net]
      if {$driver == "NULL" || ![is_buffer $driver]} {
        break
      }
      set net [buffer_input $driver]
    }
    if {$net != "NULL" && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}
proc is_first_stage {inst domain_name} {
  upvar 1 $domain_name domain
  set source [data_source $inst]
  if {$source == "NULL"} {
    return 0
  }
  if {[info exists domain($source)]} {
    return [expr {$domain($source) != $domain($inst)}]
  }
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return [cleared_from_port $inst]
}

# order along a Hilbert curve
# Flops are visited along a Hilbert curve over the core, which keeps each cut of the curve in one compact
# area. Each clock's flops are cut into its chains in that order.
proc hilbert_index {order x y} {
  set size [expr {1 << $order}]
  set index 0
  for {set step [expr {$size >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}
set order 10
set scale_x [expr {((1 << $order) - 1) / double([$core dx])}]
set scale_y [expr {((1 << $order) - 1) / double([$core dy])}]
array set curve {}
foreach inst [array names domain] {
  set box [$inst getBBox]
  set x [expr {int(([$box xCenter] - [$core xMin]) * $scale_x)}]
  set y [expr {int(([$box yCenter] - [$core yMin]) * $scale_y)}]
  set x [expr {min(max($x, 0), (1 << $order) - 1)}]
  set y [expr {min(max($y, 0), (1 << $order) - 1)}]
  set curve($inst) [hilbert_index $order $x $y]
}

# falling-edge flops
array set falling_edge {}
foreach clock [lsort -unique $chain_clocks] {
  foreach register [all_registers -fall_clock [get_clocks $clock] -edge_triggered -cells] {
    set falling_edge([$block findInst [get_full_name $register]]) 1
  }
}

# chains
set and_master [$db findMaster sky130_fd_sc_hd__and2_2]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set core [$block getCoreArea]
set scan_mode [[$block findBTerm scan_mode] getNet]
foreach clock [lsort -unique $chain_clocks] {
  set chains [lsearch -all $chain_clocks $clock]
  set flops {}
  foreach inst [array names domain] {
    if {$domain($inst) == $clock} {
      lappend flops [list $curve($inst) $inst]
    }
  }
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  set piece 0
  foreach chain $chains {
    set first [expr {$piece * $count / [llength $chains]}]
    set last [expr {($piece + 1) * $count / [llength $chains] - 1}]
    set members {}
    foreach entry [lrange $flops $first $last] {
      lappend members [lindex $entry 1]
    }
    incr piece

    # falling-edge flops shift first
    set falling {}
    set rising {}
    foreach inst $members {
      if {[info exists falling_edge($inst)]} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    set members [concat $falling $rising]

    # no chain ends on a first stage
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [is_first_stage [lindex $members $end] domain]} {
      incr end -1
    }
    if {$end < [llength $members] - 1} {
      set moved [lindex $members $end]
      set members [lreplace $members $end $end]
      lappend members $moved
    }

    # scan in to the first flop, each flop to the next
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in == "NULL" || $scan_out == "NULL"} {
      utl::error FLW 153 "chain $chain has no scan_in\[$chain\] or scan_out\[$chain\] port"
    }
    set net [$scan_in getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }

    # scan input buffer
    # A scan input drives nothing until the chains are stitched, so the buffers that the ports get before
    # global placement pass it by, and it meets its first flop directly unless a later repair puts a buffer
    # there. Where SCAN_INPUT_BUFFERS is set, it gets a buffer beside its pin, as the other inputs have.
    if {[info exists ::env(SCAN_INPUT_BUFFERS)] && $::env(SCAN_INPUT_BUFFERS)} {
      set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
      set pin [$scan_in getBBox]
      set x [expr {max([$core xMin], min([$core xMax], [$pin xMin]))}]
      set y [expr {max([$core yMin], min([$core yMax] - 2720, [$pin yMin]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
      [$buffer findITerm X] connect $net
    }
    foreach inst $members {
      [$inst findITerm SCD] connect $net
      set q [$inst findITerm Q]
      set net [$q getNet]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
      }
    }

    # last flop to the scan output, gated by scan_mode
    # The output reads 0 in functional mode. Where the port has a buffer, the gate drives the buffer.
    set last_flop [lindex $members end]
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    $gate setLocation [[$last_flop getBBox] xMin] [[$last_flop getBBox] yMin]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_mode
    set target [$scan_out getNet]
    set driver NULL
    foreach iterm [$target getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set gate_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm X] connect $gate_net
    if {$driver != "NULL" && [is_buffer $driver]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set old_net [$iterm getNet]
          $iterm disconnect
          $iterm connect $gate_net
        }
      }
    } else {
      set old_net $target
      $scan_out disconnect
      $scan_out connect $gate_net
    }

    # drop the tie that held the output low
    if {$old_net != "NULL"} {
      set loads 0
      set ties {}
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
        foreach tie $ties {
          set other_loads 0
          foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] != $old_net} {
              incr other_loads
            }
          }
          if {$other_loads == 0} {
            odb::dbInst_destroy $tie
          }
        }
        odb::dbNet_destroy $old_net
      }
    }
    utl::info FLW 154 "chain $chain on $clock: [llength $members] flops"
  }
}
