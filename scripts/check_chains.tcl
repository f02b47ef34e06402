proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] != "SIGNAL"} {
      continue
    }
    if {($direction == "in" && [$iterm isInputSignal]) || ($direction == "out" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

# a cell with one signal input and one output passes a clock or a shift on
proc is_repeater {inst} {
  return [expr {[llength [signal_iterms $inst in]] == 1 && [llength [signal_iterms $inst out]] == 1 &&
                [$inst findITerm CLK] == "NULL"}]
}

proc is_flop {inst} {
  return [expr {[$inst findITerm SCD] != "NULL" || ([$inst findITerm CLK] != "NULL" && [$inst findITerm Q] != "NULL")}]
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst] $iterm]
    }
  }
  return {}
}

# clock domain: the port behind the clock pin, through repeaters and clock gates
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net != "NULL" && $depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {[lindex $driver 0] == "port"} {
      return [lindex $driver 1]
    }
    if {$driver == {}} {
      return none
    }
    set cell [lindex $driver 1]
    if {[[[lindex $driver 2] getMTerm] getName] == "GCLK"} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[is_repeater $cell]} {
      set net [[lindex [signal_iterms $cell in] 0] getNet]
    } else {
      return none
    }
  }
  return none
}

# A flop is the first stage of a crossing when it takes its data, through repeaters at most, from a flop of
# the other clock, or the first stage of a reset synchronizer when it takes a tie cell's constant and is
# cleared straight from a reset port.
proc from_port {net} {
  for {set depth 0} {$net != "NULL" && $depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {[lindex $driver 0] == "port"} {
      return 1
    }
    if {[lindex $driver 0] != "inst" || ![is_repeater [lindex $driver 1]]} {
      return 0
    }
    set net [[lindex [signal_iterms [lindex $driver 1] in] 0] getNet]
  }
  return 0
}

proc is_first_stage {inst} {
  global domain
  set net [[$inst findITerm D] getNet]
  while {$net != "NULL"} {
    set driver [net_driver $net]
    if {[lindex $driver 0] != "inst"} {
      return 0
    }
    set source [lindex $driver 1]
    if {[is_flop $source]} {
      return [expr {[info exists domain($source)] && $domain($source) != $domain($inst)}]
    }
    if {[llength [signal_iterms $source in]] == 0} {
      foreach pin {RESET_B SET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm != "NULL" && [from_port [$iterm getNet]]} {
          return 1
        }
      }
      return 0
    }
    if {![is_repeater $source]} {
      return 0
    }
    set net [[lindex [signal_iterms $source in] 0] getNet]
  }
  return 0
}

# scan data pins that a net reaches through repeaters
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] == "SCD"} {
        lappend sinks $inst
      } elseif {[is_repeater $inst]} {
        # antenna repair hangs buffers with open outputs on long nets as gate loads, and these pass nothing on
        set output_net [[lindex [signal_iterms $inst out] 0] getNet]
        if {$output_net != "NULL"} {
          lappend nets $output_net
        }
      }
    }
  }
  return $sinks
}

# whether a net reaches a port through repeaters and at most one gate, the scan output's gate
# Repair can string several buffers along the wire from a chain's far end to its pin.
proc reaches_port {net port_name} {
  set nets [list [list $net 0]]
  for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach entry $nets {
      lassign $entry current gates
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] == $port_name} {
          return 1
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [is_flop $inst]} {
          continue
        }
        set passed [expr {$gates + ![is_repeater $inst]}]
        if {$passed > 1} {
          continue
        }
        foreach output [signal_iterms $inst out] {
          if {[$output getNet] != "NULL"} {
            lappend next [list [$output getNet] $passed]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

array set domain {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] != "NULL"} {
    set domain($inst) [clock_domain $inst]
    incr scan_flops
  }
}

set first_stages 0
foreach inst [array names domain] {
  if {[is_first_stage $inst]} {
    incr first_stages
  }
}

set chained 0
set chain_figures {}
set chain_faults {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in == "NULL" || [$scan_in getNet] == "NULL"} {
    lappend chain_faults "chain $chain has no scan_in"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last NULL
  set crossing 0
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] == 0} {
      break
    }
    if {[llength $sinks] > 1} {
      lappend chain_faults "chain $chain forks after $length flops"
      break
    }
    set last [lindex $sinks 0]
    if {[info exists seen($last)]} {
      lappend chain_faults "chain $chain loops at [$last getName]"
      break
    }
    set seen($last) 1
    if {$domain($last) != $clock} {
      incr crossing
    }
    incr length
    set net [[$last findITerm Q] getNet]
    if {$net == "NULL"} {
      lappend chain_faults "chain $chain stops at [$last getName]"
      break
    }
  }
  incr chained $length
  lappend chain_figures "$chain:$clock:$length"
  if {$crossing > 0} {
    lappend chain_faults "chain $chain has $crossing flops off $clock"
  }
  if {$last == "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
    lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
  } elseif {[is_first_stage $last]} {
    lappend chain_faults "chain $chain ends on the synchronizer stage [$last getName]"
  }
}
verdict [expr {[llength $chain_faults] == 0 && $chained == $scan_flops}] scan_chains \
  "$chained of $scan_flops scan flops on chains {$chain_figures}, none ending on one of $first_stages first stages of crossings and reset synchronizers[expr {[llength $chain_faults] ? ", [lrange $chain_faults 0 3]" : ""}]"
