source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
source [file join [file dirname [info script]] eco_logic.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(SPARE_PREFIX)
set spare_limit 300
set setup_margin 0.2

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
if {$spare_total == 0} {
  utl::error FLW 270 "the base holds no free spare named $prefix*"
}
utl::info FLW 271 "$spare_total free spares of [array size free] masters"

# tie net of each spare
# A spare that a move leaves goes back onto the tie net that held it in the base.
array set home_tie {}
foreach master [array names free] {
  foreach inst $free($master) {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set home_tie($inst) [$iterm getNet]
        break
      }
    }
  }
}

# revision strap
set strap_nets [move_strap $::env(ECO_STRAP_MOVES)]

# registers and the trial's patch
# The patch is the trial's, from the same build: its cells with their masters and sites, the nets of their
# pins, and the pins of the base that it reconnects.
interp recursionlimit {} 100000
eco::read_block block $block
set endpoints [eco::read_points $::env(ECO_POINTS)]
refuse_read_data $endpoints
set trial_cells {}
set trial_pins {}
array set trial_slack {}
set file [open $::env(ECO_TRIAL) r]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set words [split [string trim $line] " "]
  switch -- [lindex $words 0] {
    cell {
      lappend trial_cells [lrange $words 1 5]
    }
    pin {
      lappend trial_pins [lrange $words 1 3]
    }
    slack {
      set trial_slack([lindex $words 1]) [lindex $words 2]
    }
    alternate -
    tie {
    }
    default {
      utl::error FLW 339 "unexpected line '$line' in $::env(ECO_TRIAL)"
    }
  }
}
close $file
if {[llength $trial_cells] == 0} {
  utl::error FLW 339 "$::env(ECO_TRIAL) lists no cell"
}
global_route -start_incremental

# drive of a spare at the slow corner, and the slew aim of the repair
set slew_limit 1.2
set slow_library sky130_fd_sc_hd__ss_100C_1v60
proc drive_resistance {master} {
  foreach port [get_lib_pins $::slow_library/$master/*] {
    if {[get_property $port direction] eq "output"} {
      return [get_property $port drive_resistance]
    }
  }
  return 0
}

# binding by site
# Each cell of the trial is bound to the free spare of its master on its site, in its orientation.
array set spare_at {}
foreach master [array names free] {
  foreach inst $free($master) {
    set spare_at([join [list $master {*}[$inst getLocation] [$inst getOrient]] ,]) $inst
  }
}
proc take {spare} {
  global free
  set master [[$spare getMaster] getName]
  set index [lsearch -exact $free($master) $spare]
  if {$index >= 0} {
    set free($master) [lreplace $free($master) $index $index]
  }
}
array set bound {}
array set current {}
array set holder {}
array set cell_site {}
set used {}
foreach entry $trial_cells {
  lassign $entry name master x y orient
  set key [join [list $master $x $y $orient] ,]
  if {![info exists spare_at($key)] || [lsearch -exact $used $spare_at($key)] >= 0} {
    utl::error FLW 340 "no free spare of $master at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um in $orient for trial cell $name"
  }
  set bound($name) $spare_at($key)
  set current($name) $bound($name)
  set holder($bound($name)) $name
  set cell_site($name) [list $master $x $y]
  take $bound($name)
  lappend used $bound($name)
}

# drivers and pins of a net, each an instance and pin or a port
proc net_drivers {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers "port:[$bterm getName]"
    }
  }
  return [lsort $drivers]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port:[$bterm getName]"
  }
  return [lsort $pins]
}

# trial's nets on a start that another ECO changed
# The ECO that adds cells names its nets from the same counters as the trial, so a start that it made can hold a
# net of a name that the trial made, with another driver. ECO_TRIAL_NETS, written from the trial's base by
# flow/trial_nets.tcl, sorts the listed nets into those that the trial made, which are made here again with the
# prefix edge_, and those of the trial's base, which must have the same drivers on the start.
array set start_name {}
array set kept_pins {}
set buffer_prefix eco_buffered_
if {[info exists ::env(ECO_TRIAL_NETS)]} {
  set buffer_prefix edge_buffered_
  array set sorted {}
  set file [open $::env(ECO_TRIAL_NETS) r]
  while {[gets $file line] >= 0} {
    set words [split [string trim $line] " "]
    set net_name [lindex $words 1]
    set net [$block findNet $net_name]
    switch -- [lindex $words 0] {
      made {
        set start_name($net_name) edge_$net_name
        if {[$block findNet $start_name($net_name)] ne "NULL"} {
          utl::error FLW 352 "the start holds $start_name($net_name) already, the name of the trial's net $net_name"
        }
        if {$net ne "NULL"} {
          set kept_pins($net_name) [net_pins $net]
          utl::info FLW 353 "the start's own net $net_name is kept, and the trial's net of that name is made\
            as $start_name($net_name)"
        }
      }
      base {
        if {$net eq "NULL"} {
          utl::error FLW 354 "net $net_name of the trial's base is not on the start"
        }
        set drivers [net_drivers $net]
        if {$drivers ne [lsort [lrange $words 2 end]]} {
          utl::error FLW 354 "net $net_name is driven by [expr {$drivers eq "" ? "nothing" : [join $drivers ", "]}] on\
            the start, by [join [lrange $words 2 end] ", "] in the trial's base"
        }
      }
      default {
        utl::error FLW 350 "unexpected line '$line' in $::env(ECO_TRIAL_NETS)"
      }
    }
    set sorted($net_name) 1
  }
  close $file
  foreach entry $trial_pins {
    if {![info exists sorted([lindex $entry 2])]} {
      utl::error FLW 350 "$::env(ECO_TRIAL_NETS) does not give net [lindex $entry 2] of the listing"
    }
  }
  utl::info FLW 355 "[array size sorted] listed nets: [array size start_name] made with the prefix edge_,\
    [expr {[array size sorted] - [array size start_name]}] of the base with their drivers on the start"
}

# connections
# A bound spare's inputs leave their tie net, and every listed pin takes the trial's net, made where the base
# has none of that name.
set touched $strap_nets
foreach name [array names bound] {
  foreach iterm [$bound($name) getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $iterm disconnect
      lappend touched $net
    }
  }
}
set made_nets 0
foreach entry $trial_pins {
  lassign $entry inst_name pin net_name
  if {[info exists bound($inst_name)]} {
    set inst $bound($inst_name)
  } else {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 341 "the trial reconnects $inst_name/$pin, which the base lacks"
    }
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 341 "[$inst getName] has no pin $pin"
  }
  if {[info exists start_name($net_name)]} {
    set net_name $start_name($net_name)
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    incr made_nets
  }
  if {[$iterm getNet] ne $net} {
    if {[$iterm getNet] ne "NULL"} {
      lappend touched [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $net
  }
  lappend touched $net
}
utl::info FLW 342 "[array size bound] trial cells bound to the spares on their sites,\
  [llength $trial_pins] pins connected, $made_nets nets made"

# one driver on every touched net, and the start's own nets as they were
foreach net [lsort -unique $touched] {
  set drivers [net_drivers $net]
  if {[llength $drivers] > 1} {
    utl::error FLW 356 "net [$net getName] has [llength $drivers] drivers after binding: [join $drivers ", "]"
  }
}
foreach net_name [lsort [array names kept_pins]] {
  set pins [net_pins [$block findNet $net_name]]
  if {$pins ne $kept_pins($net_name)} {
    utl::error FLW 357 "the start's own net $net_name changed its pins in binding: [join $pins ", "]"
  }
  utl::info FLW 357 "the start's own net $net_name keeps its pins after binding: [join $pins ", "]"
}

# estimated routes of the touched nets
# The incremental global route follows the changes made since it started, and starts again for the next.
proc route_touched {} {
  global touched
  set live {}
  foreach net [lsort -unique $touched] {
    if {[[ord::get_db_block] findNet [$net getName]] ne "NULL"} {
      lappend live $net
    }
  }
  destroy_wires $live
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  estimate_parasitics -global_routing
  set touched {}
  global_route -start_incremental
}
route_touched

# slack after binding against the trial's, with both paths to each register written for tracing
proc endpoint_pin {register} {
  return [get_pins "[$eco::block::object($register) getName]/D"]
}
proc setup_of {register} {
  set path [lindex [find_timing_paths -to [endpoint_pin $register] -path_delay max] 0]
  return [expr {$path eq "" ? "inf" : [get_property $path slack]}]
}
set report [open $::env(REPORTS_DIR)/eco_binding.rpt w]
puts $report [format "%-44s %9s %9s %9s" register trial bound difference]
set traced 0
set worst_bound inf
set worst_trial inf
foreach register $endpoints {
  set slack [setup_of $register]
  set trial [expr {[info exists trial_slack($register)] ? $trial_slack($register) : "-"}]
  set worst_bound [expr {min($worst_bound, $slack)}]
  if {[string is double -strict $trial]} {
    set worst_trial [expr {min($worst_trial, $trial)}]
    set difference [expr {$slack - $trial}]
    if {abs($difference) > 0.05} {
      incr traced
    }
    puts $report [format "%-44s %9.3f %9.3f %+9.3f%s" $register $trial $slack $difference \
                    [expr {abs($difference) > 0.05 ? "  over 50 ps" : ""}]]
  } else {
    puts $report [format "%-44s %9s %9.3f" $register - $slack]
  }
}
close $report
foreach register $endpoints {
  report_checks -path_delay max -to [endpoint_pin $register] -fields {slew cap fanout} -digits 3 \
    >> $::env(REPORTS_DIR)/eco_binding_paths.rpt
}
utl::info FLW 343 "slack after binding: worst [format %.3f $worst_bound] ns against the trial's [format %.3f $worst_trial] ns,\
  $traced registers differ by more than 50 ps"

# repair on spares, one move at a time
# A move puts a bound cell on its alternate or on a stronger free spare of its kind, or puts a free spare
# buffer between a cell of the base and the spares that it drives. Each move is timed on the global route
# estimate and undone when it lowers the worst setup slack of the ECO's registers or raises the summed excess
# over the slew, load and fanout limits, or gains neither. A spare of the general set is taken only within the
# wire length at which its drive meets the slew limit with the net's other loads. Repair ends when no move gains.
# Slew is judged on estimated wires against 80% of the constraints' 1.5 ns limit, as in the trial.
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
proc tie_home {spare} {
  global home_tie touched
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $iterm disconnect
      lappend touched $net
    }
    if {[$iterm isInputSignal]} {
      $iterm connect $home_tie($spare)
    }
  }
  lappend touched $home_tie($spare)
}
proc exchange {from to} {
  global touched used free current holder
  if {[info exists holder($from)]} {
    set holder($to) $holder($from)
    set current($holder($to)) $to
    unset holder($from)
  }
  set nets [nets_of $from]
  tie_home $from
  foreach iterm [$to getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      $iterm disconnect
      lappend touched $net
    }
    if {[dict exists $nets $pin]} {
      $iterm connect [dict get $nets $pin]
      lappend touched [dict get $nets $pin]
    }
  }
  take $to
  lappend free([[$from getMaster] getName]) $from
  set index [lsearch -exact $used $from]
  set used [lreplace $used $index $index $to]
}
set wire_capacitance [expr {[rsz::wire_signal_capacitance [sta::cmd_corner]] * 1e6}]
utl::info FLW 344 "wire capacitance [format %.3e $wire_capacitance] pF/um for the reach of general-set spares"
proc load_capacitance {net except} {
  set total 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $except && [$iterm isInputSignal]} {
      set port [lindex [get_lib_pins $::slow_library/[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
      if {$port ne ""} {
        set total [expr {$total + [get_property $port capacitance]}]
      }
    }
  }
  return $total
}
# the wire that a spare at a point adds to the nets of a cell, and the longest net that its drive allows
proc reach {spare master point} {
  global wire_capacitance slew_limit
  lassign $point x y
  set longest 0
  set allowed inf
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set xs [list $x]
    set ys [list $y]
    foreach other [$net getITerms] {
      if {[$other getInst] ne $spare} {
        lassign [centre_of [$other getInst]] ox oy
        lappend xs $ox
        lappend ys $oy
      }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set length [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
    if {[$iterm isOutputSignal]} {
      set resistance [drive_resistance $master]
      if {$resistance > 0} {
        set allowed [expr {($slew_limit / (2.2 * $resistance) - [load_capacitance $net $spare]) / $wire_capacitance}]
      }
      set longest [expr {max($longest, $length)}]
    }
  }
  return [list $longest $allowed]
}
proc candidates_for {spare} {
  global free alternate_of
  set master [[$spare getMaster] getName]
  set found {}
  if {[info exists alternate_of($spare)]} {
    set other $alternate_of($spare)
    if {[lsearch -exact $free([[$other getMaster] getName]) $other] >= 0} {
      lappend found $other
    }
  }
  set best ""
  set best_length inf
  foreach other_master [array names free] {
    if {[family_of $other_master] ne [family_of $master] || [drive_of $other_master] <= [drive_of $master]} {
      continue
    }
    foreach candidate $free($other_master) {
      if {[lsearch -exact $found $candidate] >= 0} {
        continue
      }
      lassign [reach $spare $other_master [centre_of $candidate]] length allowed
      if {$length <= $allowed && $length < $best_length} {
        set best $candidate
        set best_length $length
      }
    }
  }
  if {$best ne ""} {
    lappend found $best
  }
  return $found
}

# alternates by site
# The alternate of a bound cell stands beside it; the spare step named it after the cell's spare.
array set alternate_of {}
foreach name [array names bound] {
  set other [$block findInst "[$bound($name) getName]a"]
  if {$other ne "NULL"} {
    set alternate_of($bound($name)) $other
  }
}

proc measure {} {
  global endpoints
  set worst inf
  foreach register $endpoints {
    set worst [expr {min($worst, [setup_of $register])}]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/eco_limits.rpt
  set file [open $::env(REPORTS_DIR)/eco_limits.rpt r]
  set excess 0.0
  set violations 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\S+\s+([-0-9.]+)\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> limit slack]} {
      incr violations
      if {$limit > 0} {
        set excess [expr {$excess - $slack / $limit}]
      }
    }
  }
  close $file
  return [list $worst $excess $violations]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# a free spare buffer near a driver of the base, which takes over the net's spare readers
proc buffer_move {net driver} {
  global free used touched block
  set readers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $used [$iterm getInst]] >= 0} {
      lappend readers $iterm
    }
  }
  if {[llength $readers] == 0} {
    return ""
  }
  set best ""
  set best_length inf
  foreach master {sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8} {
    if {![info exists free($master)]} {
      continue
    }
    foreach candidate $free($master) {
      lassign [centre_of $candidate] cx cy
      lassign [centre_of $driver] x y
      set length [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$length < $best_length} {
        set best $candidate
        set best_length $length
      }
    }
  }
  if {$best eq ""} {
    return ""
  }
  take $best
  set buffered [odb::dbNet_create $block [new_name findNet "$::buffer_prefix[llength $used]"]]
  foreach iterm [$best getITerms] {
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old getSigType] ni {POWER GROUND}} {
      $iterm disconnect
      lappend touched $old
    }
    if {[$iterm isInputSignal]} {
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
  return [list $best $net $buffered $readers]
}
proc undo_buffer {move} {
  global free used touched
  lassign $move spare net buffered readers
  foreach iterm $readers {
    $iterm disconnect
    $iterm connect $net
  }
  tie_home $spare
  lappend free([[$spare getMaster] getName]) $spare
  set index [lsearch -exact $used $spare]
  set used [lreplace $used $index $index]
  lappend touched $net
  set touched [lsearch -all -inline -not -exact $touched $buffered]
  odb::dbNet_destroy $buffered
}

set_max_transition $slew_limit [current_design]
set kept 0
set undone 0
set tried {}
set moves_report [open $::env(REPORTS_DIR)/eco_moves.rpt w]
lassign [measure] worst excess violations
utl::info FLW 345 "repair starts at worst setup slack [format %.3f $worst] ns, $violations limit violations of\
  [format %.2f $excess] limits in excess"
for {set step 1} {$step <= 60 && [llength $used] < $spare_limit} {incr step} {
  # moves to try: cells that drive a violating net, then the slowest stages of the worst ECO paths
  set proposals {}
  set file [open $::env(REPORTS_DIR)/eco_limits.rpt r]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)/(\w+)\s.*VIOLATED} $line -> name pin]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    if {[lsearch -exact $used $driver] >= 0} {
      foreach target [candidates_for $driver] {
        lappend proposals [list exchange $driver $target]
      }
    } else {
      lappend proposals [list buffer $net $driver]
    }
  }
  close $file
  foreach register $endpoints {
    set path [lindex [find_timing_paths -to [endpoint_pin $register] -path_delay max] 0]
    if {$path eq "" || [get_property $path slack] >= $setup_margin} {
      continue
    }
    set stages {}
    set last 0
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      set pin_name [get_full_name [get_property $point pin]]
      set inst [$block findInst [file dirname $pin_name]]
      if {$inst ne "NULL" && [lsearch -exact $used $inst] >= 0 && [$inst findITerm [file tail $pin_name]] ne "NULL" &&
          [[$inst findITerm [file tail $pin_name]] isOutputSignal]} {
        lappend stages [list [expr {$arrival - $last}] $inst]
      }
      set last $arrival
    }
    foreach stage [lsort -real -decreasing -index 0 $stages] {
      foreach target [candidates_for [lindex $stage 1]] {
        lappend proposals [list exchange [lindex $stage 1] $target]
      }
    }
  }

  # the first proposal not yet tried that gains
  set gained 0
  foreach proposal $proposals {
    set key [list [lindex $proposal 0] [[lindex $proposal 1] getName] [[lindex $proposal 2] getName]]
    if {[lsearch -exact $tried $key] >= 0 || [llength $tried] >= 80} {
      continue
    }
    lappend tried $key
    if {[lindex $proposal 0] eq "exchange"} {
      lassign $proposal - from to
      exchange $from $to
      set undo [list exchange $to $from]
    } else {
      lassign $proposal - net driver
      set move [buffer_move $net $driver]
      if {$move eq ""} {
        continue
      }
      set undo [list unbuffer $move]
    }
    route_touched
    lassign [measure] new_worst new_excess new_violations
    set lower [expr {$new_worst < $worst - 0.001}]
    set raised [expr {$new_excess > $excess + 0.001}]
    set gain [expr {$new_worst > $worst + 0.001 || $new_excess < $excess - 0.001}]
    set verdict [expr {$lower ? "undone, slack lowered" : ($raised ? "undone, excess raised" : ($gain ? "kept" : "undone, no gain"))}]
    puts $moves_report [format "%-8s %-28s %-28s worst %7.3f -> %7.3f ns, excess %6.2f -> %6.2f  %s" [lindex $key 0] \
                          [lindex $key 1] [lindex $key 2] $worst $new_worst $excess $new_excess $verdict]
    if {$verdict eq "kept"} {
      incr kept
      set worst $new_worst
      set excess $new_excess
      set violations $new_violations
      set gained 1
      break
    }
    incr undone
    if {[lindex $undo 0] eq "exchange"} {
      exchange [lindex $undo 1] [lindex $undo 2]
    } else {
      undo_buffer [lindex $undo 1]
    }
    route_touched
    measure
  }
  if {!$gained} {
    break
  }
}
close $moves_report
set_max_transition 1.5 [current_design]
utl::info FLW 346 "repair: $kept moves kept, $undone undone, worst setup slack [format %.3f $worst] ns,\
  $violations limit violations"

# report of the bound cells
# Each trial cell's spare at the end against the master and site that the trial gave it.
set listing [open $::env(REPORTS_DIR)/eco_bound.rpt w]
set at_site 0
foreach entry $trial_cells {
  set name [lindex $entry 0]
  lassign $cell_site($name) master x y
  set final $current($name)
  if {$final eq $bound($name)} {
    incr at_site
  }
  puts $listing [format "%-28s trial %-28s (%.2f, %.2f) um  bound %-16s %-28s (%.2f, %.2f) um" $name $master \
                   [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$final getName] [[$final getMaster] getName] \
                   [expr {[lindex [$final getLocation] 0] / 1000.0}] [expr {[lindex [$final getLocation] 1] / 1000.0}]]
}
close $listing
utl::info FLW 347 "[llength $trial_cells] trial cells, $at_site on the spare at their trial site,\
  [llength $used] spares used"

# detailed routing of the touched nets
# The router's own antenna repair would add diodes and load gates, and so the base layers. ECO_ROUTE_ARGS holds
# the router's setting that repairs the touched nets with metal bridges alone.
set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$::env(ECO_ROUTE_ARGS)]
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
proc worst_to {patterns {delay max}} {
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
        set path [lindex [find_timing_paths -to [get_pins "[$inst getName]/D"] -path_delay $delay] 0]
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
set groups [list local_fail [list {u_checker.local_fail\[*}] "access_rdata 8 to 15" $read_bits]
foreach {label patterns} $groups {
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
