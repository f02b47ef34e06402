foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# register pins by check
foreach pin [all_registers -async_pins] {
  set asynchronous([get_full_name $pin]) 1
}
foreach pin [all_registers -data_pins] {
  set data([get_full_name $pin]) 1
}

# reset ports and their fan-out
# A reset port is an input whose fan-out reaches an asynchronous pin and which no case analysis holds. The
# fan-out is traced through every arc, so that a reset multiplexer closed by the mode's case analysis is crossed
# in both modes and each reset reaches the same pins in both.
set reset_ports {}
foreach start [get_fanin -to [all_registers -async_pins] -startpoints_only -trace_arcs all] {
  if {![get_property $start is_port] || [sta::pin_case_logic_value $start] ne "X"} {
    continue
  }
  set port [get_full_name $start]
  lappend reset_ports $port
  foreach pin [get_fanout -from [get_ports $port] -endpoints_only -trace_arcs all] {
    lappend resets([get_full_name $pin]) $port
  }
}
puts "reset ports: [lsort $reset_ports]"

# endpoints and their slack
# The timer's endpoints are kept where a check or a constraint ends a path: output ports, memory pins,
# asynchronous and data pins of registers, clock gate enables, and any other pin with a finite slack, such as a
# reset multiplexer input at which case analysis stops a bounded path. Open outputs, antenna diodes and tied
# or unused inputs are left out. An endpoint that the mode leaves untimed is written with slack inf. A table
# holds one check, the worst setup and recovery slack or the worst hold and removal slack, at the corner whose
# views the session reads.
set check $::env(CHECK)
if {$check eq "setup"} {
  set slack_property slack_max
  set asynchronous_kind recovery
} elseif {$check eq "hold"} {
  set slack_property slack_min
  set asynchronous_kind removal
} else {
  puts stderr "CHECK must be setup or hold, not $check"
  exit 1
}
set rows {}
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set slack [get_property $pin $slack_property]
  set timed [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
  if {[get_property $pin is_port]} {
    set kind output
  } else {
    set instance [get_property $pin instance]
    set cell [get_property $instance liberty_cell]
    set master [[sta::sta_to_db_inst $instance] getMaster]
    if {[get_property $cell is_memory]} {
      set kind macro
    } elseif {[info exists asynchronous($name)]} {
      set kind $asynchronous_kind
    } elseif {[info exists data($name)]} {
      set kind data
    } elseif {[get_property $cell is_clock_gate]} {
      set kind gate
    } elseif {$timed && [$master getType] ne "CORE_ANTENNACELL"} {
      set kind internal
    } else {
      continue
    }
  }
  if {[get_property $pin direction] eq "output" && $kind ne "output"} {
    continue
  }
  set reset -
  if {[info exists resets($name)]} {
    set reset [join [lsort -unique $resets($name)] ,]
  }
  if {$timed} {
    set slack [format %.4f $slack]
  } else {
    set slack inf
  }
  lappend rows [list $name $kind $reset $slack]
}

# table
set table [open $::env(TABLE_FILE) w]
puts $table "# database $::env(ODB_FILE) constraints $::env(SDC_FILE) parasitics $::env(SPEF_FILE) grade $::env(GRADE)\
  check $check corner $::env(CORNER)"
puts $table "endpoint kind reset slack"
foreach row [lsort -index 0 $rows] {
  puts $table [join $row " "]
}
close $table
puts "endpoints: [llength $rows]"
