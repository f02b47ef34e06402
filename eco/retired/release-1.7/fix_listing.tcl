foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] eco_common.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set listing [open $::env(LISTING_FILE) w]
puts $listing "layout $::env(ODB_FILE)"

# slew aim and wire as in the metal-only stage
set slew_limit 1.2
set wire_capacitance [expr {[rsz::wire_signal_capacitance [sta::cmd_corner]] * 1e6}]
if {$wire_capacitance <= 0} {
  utl::error FLW 401 "no wire capacitance for the reach"
}
puts $listing [format "wire capacitance %.3e pF/um, slew aim %.1f ns" $wire_capacitance $slew_limit]
set slow_library sky130_fd_sc_hd__ss_100C_1v60
proc lib_port {master pin} {
  set port [lindex [get_lib_pins -quiet $::slow_library/$master/$pin] 0]
  if {$port eq ""} {
    utl::error FLW 402 "no pin $master/$pin in $::slow_library"
  }
  return $port
}
proc drive_resistance {master} {
  foreach port [get_lib_pins -quiet $::slow_library/$master/*] {
    if {[get_property $port direction] eq "output"} {
      return [get_property $port drive_resistance]
    }
  }
  return 0
}
proc pin_capacitance {iterm} {
  return [get_property [lib_port [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]] capacitance]
}
proc longest_net {master load} {
  set resistance [drive_resistance $master]
  if {$resistance <= 0} {
    return 0
  }
  return [expr {max(0.0, ($::slew_limit / (2.2 * $resistance) - $load) / $::wire_capacitance)}]
}
proc place_of {inst} {
  lassign [centre_of $inst] x y
  return [format "(%.2f, %.2f)" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}
proc distance {first second} {
  lassign [centre_of $first] x1 y1
  lassign [centre_of $second] x2 y2
  return [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $::dbu}]
}
proc short_name {master} {
  return [regsub {^sky130_fd_sc_hd__} $master {}]
}

# cell functions from the liberty
# A function is evaluated on truth tables held as integers, one bit a pattern of the inputs. Constant 1 is the
# integer with every bit set (-1), so that the complement of a table stays exact under the final mask.
proc evaluate {function values mask} {
  set expression [string map {* & + | ! ~} $function]
  set expression [regsub -all {\m1\M} $expression {(-1)}]
  set expression [regsub -all {\m([A-Za-z_]\w*)\M} $expression {$value(\1)}]
  array set value $values
  return [expr "($expression) & $mask"]
}
proc outputs_of {master} {
  set outputs {}
  foreach port [get_lib_pins -quiet $::slow_library/$master/*] {
    if {[get_property $port direction] eq "output"} {
      lappend outputs [get_property $port name] [get_property $port function]
    }
  }
  return $outputs
}
proc inputs_of {master} {
  set inputs {}
  foreach port [get_lib_pins -quiet $::slow_library/$master/*] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs [get_property $port name]
    }
  }
  return $inputs
}

# one-cell clears of a master
# A clear is the old next state AND the complement of a clear signal. Form "and" takes that complement as an
# input (X = D & K), form "and-not" takes the clear signal itself (X = D & !C). The other inputs are held at
# the constants that the form needs.
proc clear_forms {master} {
  set inputs [inputs_of $master]
  set forms {}
  foreach {output function} [outputs_of $master] {
    if {$function eq "" || [regexp {IQ} $function]} {
      continue
    }
    foreach data $inputs {
      foreach clear $inputs {
        if {$clear eq $data} {
          continue
        }
        set others [lsearch -all -inline -not -regexp $inputs "^($data|$clear)\$"]
        for {set held 0} {$held < (1 << [llength $others])} {incr held} {
          set constants {}
          set index 0
          foreach pin $others {
            lappend constants $pin [expr {($held >> $index) & 1}]
            incr index
          }
          set and 1
          set and_not 1
          foreach {data_bit clear_bit} {0 0 0 1 1 0 1 1} {
            set values [list $data [expr {-$data_bit}] $clear [expr {-$clear_bit}]]
            foreach {pin bit} $constants {
              lappend values $pin [expr {-$bit}]
            }
            set result [evaluate $function $values 1]
            if {$result != ($data_bit & $clear_bit)} {
              set and 0
            }
            if {$result != ($data_bit & !$clear_bit)} {
              set and_not 0
            }
          }
          if {$and} {
            lappend forms [list and $output $data $clear $constants]
          }
          if {$and_not} {
            lappend forms [list and-not $output $data $clear $constants]
          }
        }
      }
    }
  }
  return $forms
}

# free spares
# As the metal-only stage judges them: every input on a tie net and every output open. The spare flip-flops are
# never taken.
proc tie_value {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      return [expr {[[$iterm getMTerm] getName] eq "HI" ? 1 : 0}]
    }
  }
  return ""
}
set prefix $::env(SPARE_PREFIX)
array set free {}
array set ties {}
set spare_total 0
set flops 0
foreach inst [$block getInsts] {
  if {![string match ${prefix}* [$inst getName]]} {
    continue
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    incr flops
    continue
  }
  if {![is_free_spare $inst]} {
    continue
  }
  set values {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend values [[$iterm getMTerm] getName] [tie_value [$iterm getNet]]
    }
  }
  set ties($inst) $values
  lappend free([[$inst getMaster] getName]) $inst
  incr spare_total
}
if {$spare_total == 0} {
  utl::error FLW 403 "the layout holds no free spare named $prefix*"
}

# clear of each free spare
# A form whose constants differ from the spare's tie values needs those inputs moved to the other output of the
# spare's own tie cell, and the form with the fewest moves is taken.
proc form_text {form moves} {
  lassign $form kind output data clear constants
  set text "$kind [expr {$moves == 0 ? "as tied" : "after $moves tie move[expr {$moves == 1 ? "" : "s"}]"}] ($output=$data&"
  append text "[expr {$kind eq "and" ? "" : "!"}]$clear"
  foreach {pin bit} $constants {
    append text " $pin=$bit"
  }
  return "$text)"
}
array set clear_of {}
array set clear_pins {}
array set clear_text {}
foreach master [lsort [array names free]] {
  set forms [clear_forms $master]
  foreach inst $free($master) {
    set best ""
    set best_moves inf
    set texts {}
    foreach kind {and and-not} {
      set kind_best ""
      set kind_moves inf
      foreach form $forms {
        if {[lindex $form 0] ne $kind} {
          continue
        }
        set moves 0
        foreach {pin bit} [lindex $form 4] {
          if {[dict get $ties($inst) $pin] != $bit} {
            incr moves
          }
        }
        if {$moves < $kind_moves} {
          set kind_best $form
          set kind_moves $moves
        }
      }
      if {$kind_best eq ""} {
        continue
      }
      lappend texts [form_text $kind_best $kind_moves]
      if {$kind_moves < $best_moves} {
        set best $kind_best
        set best_moves $kind_moves
      }
    }
    if {$best eq ""} {
      set clear_of($inst) no
      continue
    }
    set clear_of($inst) [expr {$best_moves == 0 ? "as tied" : "after $best_moves tie move[expr {$best_moves == 1 ? "" : "s"}]"}]
    set clear_pins($inst) $best
    set clear_text($inst) [join $texts "; "]
  }
}
puts $listing "\nfree spares: $spare_total of [array size free] masters, $flops spare flip-flops left out"
foreach master [lsort [array names free]] {
  set makers 0
  foreach inst $free($master) {
    if {$clear_of($inst) ne "no"} {
      incr makers
    }
  }
  puts $listing [format "master %-12s %4d free, %4d make a clear, drive %.3f kOhm" [short_name $master] \
                   [llength $free($master)] $makers [drive_resistance $master]]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $free($master)] {
    set clear [expr {$clear_of($inst) eq "no" ? "no" : $clear_text($inst)}]
    puts $listing [format "  %-14s %-22s ties %-24s clear %s" [$inst getName] [place_of $inst] $ties($inst) $clear]
  }
}

# changed registers
# A register is found by its name without escapes and without the suffix that synthesis gives it.
array set register_of {}
foreach inst [$block getInsts] {
  if {[$inst findITerm D] ne "NULL"} {
    set register_of([regsub {\$.*$} [string map {\\ {}} [$inst getName]] {}]) $inst
  }
}
proc register {name} {
  if {![info exists ::register_of($name)]} {
    utl::error FLW 404 "no register $name in the layout"
  }
  return $::register_of($name)
}
set verdict_bits {}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend verdict_bits [register "u_verdict.active\[$bit\]"]
}
set lane_bits {}
for {set lane 0} {$lane < 10} {incr lane} {
  foreach bit {0 1} {
    lappend lane_bits [register "g_lane\[$lane\].u_lane.frame_active\[$bit\]"]
  }
}

# spares in reach of each register
# The net that a clear spare would drive runs from the spare to the register's data pin, and it must be no
# longer than the length at which the spare's drive meets the slew aim with that pin as its load.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
array set in_reach {}
puts $listing "\nchanged registers"
foreach inst [concat $verdict_bits $lane_bits] {
  set data [$inst findITerm D]
  set driver [driver_of [$data getNet]]
  if {$driver eq "NULL"} {
    utl::error FLW 405 "no driver of [$inst getName]/D"
  }
  set load [pin_capacitance $data]
  set found {}
  foreach master [array names free] {
    foreach spare $free($master) {
      if {$clear_of($spare) eq "no"} {
        continue
      }
      set length [distance $spare $inst]
      set allowed [longest_net $master $load]
      if {$length <= $allowed} {
        lappend found [list $length $allowed $spare]
      }
    }
  }
  set found [lsort -real -index 0 $found]
  set in_reach($inst) $found
  puts $listing [format "\nregister %s %s, centre %s um, data pin %.4f pF, driven by %s/%s (%s) at %s um" [$inst getName] \
                   [short_name [[$inst getMaster] getName]] [place_of $inst] $load [[$driver getInst] getName] \
                   [[$driver getMTerm] getName] [short_name [[[$driver getInst] getMaster] getName]] \
                   [place_of [$driver getInst]]]
  if {[llength $found] == 0} {
    puts $listing "  NO SPARE IN REACH"
    continue
  }
  puts $listing "  [llength $found] spares in reach"
  foreach entry $found {
    lassign $entry length allowed spare
    puts $listing [format "  %8.1f um of %7.1f  %-14s %-10s %-22s %s" $length $allowed [$spare getName] \
                     [short_name [[$spare getMaster] getName]] [place_of $spare] $clear_of($spare)]
  }
}

# distinct spares
# Two registers may have the same spare nearest, so each register is given a spare of its own where the spares
# in reach allow, by augmenting paths over the registers in order.
proc augment {inst} {
  global in_reach owner assigned seen
  foreach entry $in_reach($inst) {
    set spare [lindex $entry 2]
    if {[info exists seen($spare)]} {
      continue
    }
    set seen($spare) 1
    if {![info exists owner($spare)] || [augment $owner($spare)]} {
      set owner($spare) $inst
      set assigned($inst) $spare
      return 1
    }
  }
  return 0
}
array set owner {}
array set assigned {}
foreach inst [concat $verdict_bits $lane_bits] {
  array unset seen
  augment $inst
}
puts $listing "\n[array size assigned] of 40 registers get a spare of their own in reach"
foreach inst [concat $verdict_bits $lane_bits] {
  if {![info exists assigned($inst)]} {
    puts $listing "  NO SPARE OF ITS OWN [$inst getName]"
  }
}

# summary by register
puts $listing "\nsummary: register, spares in reach, nearest spare and its distance"
foreach inst [concat $verdict_bits $lane_bits] {
  set found $in_reach($inst)
  if {[llength $found] == 0} {
    puts $listing [format "%-48s %4d  none in reach" [$inst getName] 0]
  } else {
    lassign [lindex $found 0] length allowed spare
    puts $listing [format "%-48s %4d  %-14s %-10s %8.1f um" [$inst getName] [llength $found] [$spare getName] \
                     [short_name [[$spare getMaster] getName]] $length]
  }
}

# nets of a function of registers
# Truth tables over the given registers' outputs are carried forward through every cell whose inputs all have
# one, and stop at registers.
proc tables_from {registers} {
  set count [llength $registers]
  set size [expr {1 << $count}]
  set mask [expr {(1 << $size) - 1}]
  array set table {}
  set queue {}
  set index 0
  foreach inst $registers {
    set pattern 0
    for {set row 0} {$row < $size} {incr row} {
      if {($row >> $index) & 1} {
        set pattern [expr {$pattern | (1 << $row)}]
      }
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set function [get_property [lib_port [[$inst getMaster] getName] [[$iterm getMTerm] getName]] function]
      if {$function eq "IQ"} {
        set table([$iterm getNet]) $pattern
      } elseif {$function eq "IQ_N"} {
        set table([$iterm getNet]) [expr {~$pattern & $mask}]
      } else {
        continue
      }
      lappend queue [$iterm getNet]
    }
    incr index
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach reader [$net getITerms] {
      if {![$reader isInputSignal]} {
        continue
      }
      set inst [$reader getInst]
      set master [[$inst getMaster] getName]
      if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set values {}
      set known 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          if {[$iterm getNet] eq "NULL" || ![info exists table([$iterm getNet])]} {
            set known 0
            break
          }
          lappend values [[$iterm getMTerm] getName] $table([$iterm getNet])
        }
      }
      if {!$known} {
        continue
      }
      foreach {output function} [outputs_of $master] {
        set iterm [$inst findITerm $output]
        if {$function eq "" || [regexp {IQ} $function] || [$iterm getNet] eq "NULL" ||
            [info exists table([$iterm getNet])]} {
          continue
        }
        set table([$iterm getNet]) [evaluate $function $values $mask]
        lappend queue [$iterm getNet]
      }
    }
  }
  return [array get table]
}
proc nets_equal {registers expression} {
  set count [llength $registers]
  set size [expr {1 << $count}]
  set mask [expr {(1 << $size) - 1}]
  set target 0
  for {set row 0} {$row < $size} {incr row} {
    set values {}
    for {set index 0} {$index < $count} {incr index} {
      lappend values v$index [expr {-(($row >> $index) & 1)}]
    }
    if {[evaluate $expression $values 1]} {
      set target [expr {$target | (1 << $row)}]
    }
  }
  set equal {}
  set complement {}
  foreach {net table} [tables_from $registers] {
    if {$table == $target} {
      lappend equal $net
    } elseif {$table == (~$target & $mask)} {
      lappend complement $net
    }
  }
  return [list $equal $complement]
}

# drivers of the clear nets
# close_watchdog is watchdog_due AND frame_open AND NOT the last start marker. The lanes' clear also needs the
# NOR of the first eleven start markers.
puts $listing "\nclear nets"
proc describe {label nets} {
  set drivers {}
  foreach net $nets {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      puts $::listing "  $label [$net getName], no driver"
      continue
    }
    set inst [$driver getInst]
    lappend drivers $inst
    puts $::listing [format "  %s %s, driven by %s/%s (%s, %.3f kOhm) at %s um, read by %d pins" $label [$net getName] \
                       [$inst getName] [[$driver getMTerm] getName] [short_name [[$inst getMaster] getName]] \
                       [drive_resistance [[$inst getMaster] getName]] [place_of $inst] [expr {[llength [$net getITerms]] - 1}]]
  }
  return $drivers
}
set closure_registers [list [register u_verdict.watchdog_due] [register u_verdict.frame_open] \
                         [register "u_verdict.start_marker\[11\]"]]
lassign [nets_equal $closure_registers "v0*v1*!v2"] equal complement
if {[llength $equal] + [llength $complement] == 0} {
  utl::error FLW 406 "no net of the layout is close_watchdog or its complement"
}
set closure_drivers [describe close_watchdog $equal]
lappend closure_drivers {*}[describe "close_watchdog complement" $complement]

# OR of the first eleven start markers, whole or in pieces
# Synthesis may fold the OR into other logic, so every net that is the OR of some of its inputs, or the
# complement of one, is a piece. The listing gives the largest pieces and the registers that no piece covers.
set pending_registers {}
for {set stage 0} {$stage <= 10} {incr stage} {
  lappend pending_registers [register "u_verdict.start_marker\[$stage\]"]
}
proc or_pieces {registers} {
  set count [llength $registers]
  set size [expr {1 << $count}]
  set mask [expr {(1 << $size) - 1}]
  set patterns {}
  for {set index 0} {$index < $count} {incr index} {
    set pattern 0
    for {set row 0} {$row < $size} {incr row} {
      if {($row >> $index) & 1} {
        set pattern [expr {$pattern | (1 << $row)}]
      }
    }
    lappend patterns $pattern
  }
  set pieces {}
  foreach {net table} [tables_from $registers] {
    foreach polarity {true complement} value [list $table [expr {~$table & $mask}]] {
      set subset {}
      set union 0
      foreach pattern $patterns index [lsearch -all $patterns *] {
        if {($pattern & ~$value & $mask) == 0} {
          lappend subset $index
          set union [expr {$union | $pattern}]
        }
      }
      if {[llength $subset] >= 2 && $union == $value} {
        lappend pieces [list $net $polarity $subset]
      }
    }
  }
  set largest {}
  foreach piece [lsort -command {apply {{a b} {expr {[llength [lindex $b 2]] - [llength [lindex $a 2]]}}}} $pieces] {
    set inside 0
    foreach kept $largest {
      set within 1
      foreach index [lindex $piece 2] {
        if {$index ni [lindex $kept 2]} {
          set within 0
        }
      }
      if {$within && [llength [lindex $kept 2]] > [llength [lindex $piece 2]]} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend largest $piece
    }
  }
  return $largest
}
set pending_names [lmap stage {0 1 2 3 4 5 6 7 8 9 10} {string cat "start_marker\[$stage\]"}]
set pending_drivers {}
set covered {}
foreach piece [or_pieces $pending_registers] {
  lassign $piece net polarity subset
  set names [lmap index $subset {lindex $pending_names $index}]
  if {[llength $subset] == [llength $pending_registers]} {
    set label [expr {$polarity eq "true" ? "markers OR" : "markers NOR"}]
  } else {
    set label [expr {$polarity eq "true" ? "markers piece, OR of" : "markers piece, NOR of"}]
    append label " [join $names {, }]:"
  }
  lappend pending_drivers {*}[describe $label [list $net]]
  lappend covered {*}$subset
}
if {[llength [lsort -unique $covered]] < [llength $pending_registers]} {
  puts $listing "  markers OR: no net of the layout equals it or its complement"
}
foreach inst $pending_registers index [lsearch -all $pending_registers *] {
  if {$index ni $covered} {
    lappend pending_drivers $inst
    puts $listing [format "  markers OR input %s in no piece, register %s at %s um" [lindex $pending_names $index] \
                     [$inst getName] [place_of $inst]]
  }
}

# drive of one stage over the registers' box
# The load of each register's clear is the larger input of its nearest clear spare in reach, or of its nearest
# clear spare where none is in reach.
proc clear_load {inst} {
  global in_reach free clear_of clear_pins
  if {[llength $in_reach($inst)] > 0} {
    set spare [lindex $in_reach($inst) 0 2]
  } else {
    set spare ""
    set nearest inf
    foreach master [array names free] {
      foreach candidate $free($master) {
        if {$clear_of($candidate) ne "no" && [distance $candidate $inst] < $nearest} {
          set spare $candidate
          set nearest [distance $candidate $inst]
        }
      }
    }
  }
  if {$spare eq ""} {
    utl::error FLW 408 "no free spare makes a clear for [$inst getName]"
  }
  lassign $clear_pins($spare) kind output data clear
  return [expr {max([pin_capacitance [$spare findITerm $data]], [pin_capacitance [$spare findITerm $clear]])}]
}
proc half_perimeter {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre_of $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::dbu}] \
            [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# A spare that drives the net in one stage stands somewhere on the die, so its own place is added to the box
# before its slew is judged.
proc span {label registers drivers} {
  global free listing dbu slew_limit wire_capacitance
  lassign [half_perimeter [concat $registers $drivers]] length x0 y0 x1 y1
  set load 0.0
  foreach inst $registers {
    set load [expr {$load + [clear_load $inst]}]
  }
  set resistance [expr {$slew_limit / (2.2 * ($wire_capacitance * $length + $load))}]
  puts $listing [format "\n%s: box (%.2f, %.2f) to (%.2f, %.2f) um, half perimeter %.1f um, %d loads of %.4f pF" \
                   $label [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] \
                   [expr {double($y1) / $dbu}] $length [llength $registers] $load]
  puts $listing [format "  one stage needs a drive resistance of at most %.4f kOhm" $resistance]
  set strong {}
  foreach master [array names free] {
    set drive [drive_resistance $master]
    if {$drive <= 0} {
      continue
    }
    foreach inst $free($master) {
      set own [lindex [half_perimeter [concat $registers $drivers [list $inst]]] 0]
      set slew [expr {2.2 * $drive * ($wire_capacitance * $own + $load)}]
      if {$slew <= $slew_limit || [regexp {__buf_1[26]$} $master]} {
        lappend strong [list $slew $drive $own $inst]
      }
    }
  }
  set drivers_found 0
  foreach entry [lsort -real -index 0 $strong] {
    lassign $entry slew drive own inst
    set verdict [expr {$slew <= $slew_limit ? "drives it" : "too weak"}]
    if {$slew <= $slew_limit} {
      incr drivers_found
    }
    puts $listing [format "  %-14s %-10s %.4f kOhm at %s um, half perimeter with it %.1f um of %.1f, slew %.3f ns, %s" \
                     [$inst getName] [short_name [[$inst getMaster] getName]] $drive [place_of $inst] $own \
                     [longest_net [[$inst getMaster] getName] $load] $slew $verdict]
  }
  puts $listing "  $drivers_found free spares drive it in one stage"
}
set drivers [concat $closure_drivers $pending_drivers]
span "all 40 registers and the drivers" [concat $verdict_bits $lane_bits] $drivers
span "20 lane registers and the drivers" $lane_bits $drivers
span "20 lane registers alone" $lane_bits {}
span "20 verdict registers and the closure's drivers" $verdict_bits $closure_drivers

# free buffers in reach of each group, for a tree
# A buffer or inverter of a tree drives the clear spares of one group, the verdict's registers or one lane's
# two, and is in reach when the box of it and the group's registers is no longer than its drive allows with
# the group's clear loads.
puts $listing "\nfree buffers and inverters in reach of each group's registers, nearest first"
set groups [list verdict $verdict_bits]
for {set lane 0} {$lane < 10} {incr lane} {
  lappend groups "lane $lane" [lrange $lane_bits [expr {2 * $lane}] [expr {2 * $lane + 1}]]
}
foreach {group registers} $groups {
  set load 0.0
  foreach register $registers {
    set load [expr {$load + [clear_load $register]}]
  }
  set near {}
  foreach master [array names free] {
    if {![regexp {__(clk)?(buf|inv)_\d+$} $master]} {
      continue
    }
    set allowed [longest_net $master $load]
    foreach inst $free($master) {
      set length [lindex [half_perimeter [concat $registers [list $inst]]] 0]
      if {$length <= $allowed} {
        lappend near [list $length $allowed $inst]
      }
    }
  }
  puts $listing [format "%s at %s um, %d loads of %.4f pF: %d in reach" $group [place_of [lindex $registers 0]] \
                   [llength $registers] $load [llength $near]]
  foreach entry [lsort -real -index 0 $near] {
    lassign $entry length allowed inst
    puts $listing [format "  %8.1f um of %7.1f  %-14s %-10s %s um" $length $allowed [$inst getName] \
                     [short_name [[$inst getMaster] getName]] [place_of $inst]]
  }
}
close $listing
utl::info FLW 407 "listing of $spare_total free spares and 40 registers in $::env(LISTING_FILE)"
