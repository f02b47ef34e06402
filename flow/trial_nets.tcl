read_db $::env(ECO_TRIAL_BASE)
set block [ord::get_db_block]

# nets of the listed pins, in the listing's order
set names {}
array set listed {}
set file [open $::env(ECO_TRIAL) r]
while {[gets $file line] >= 0} {
  set words [split [string trim $line] " "]
  if {[lindex $words 0] ne "pin"} {
    continue
  }
  if {[llength $words] != 4} {
    utl::error FLW 350 "unexpected line '$line' in $::env(ECO_TRIAL)"
  }
  set name [lindex $words 3]
  if {![info exists listed($name)]} {
    set listed($name) 1
    lappend names $name
  }
}
close $file
if {[llength $names] == 0} {
  utl::error FLW 350 "$::env(ECO_TRIAL) lists no pin"
}

# drivers in the trial's base
# A net that the base lacks was made by the trial. A net of the base is written with its drivers, each an
# instance and pin or an input port.
set table [open $::env(ECO_TRIAL_NETS) w]
set made 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $table "made $name"
    incr made
    continue
  }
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
  puts $table [string trim "base $name [join [lsort $drivers] " "]"]
}
close $table
utl::info FLW 351 "[llength $names] nets listed, $made made by the trial, [expr {[llength $names] - $made}] of its base"
