# The start takes an extra net named like the trial's first made net, driven by a free buffer of the general
# spare set, as a net of the ECO that adds cells would be. The metal-only stage must bind around that net with the
# table of the trial's nets, and stop on its two drivers without the table.
read_db $::env(START_ODB)
source [file join [file dirname [info script]] .. .. flow eco_common.tcl]
set block [ord::get_db_block]

# first made net of the table
set name ""
set file [open $::env(ECO_TRIAL_NETS) r]
while {[gets $file line] >= 0} {
  set words [split [string trim $line] " "]
  if {[lindex $words 0] eq "made"} {
    set name [lindex $words 1]
    break
  }
}
close $file
if {$name eq "" || [$block findNet $name] ne "NULL"} {
  error "no made net in $::env(ECO_TRIAL_NETS) that the start lacks"
}

# its driver
set driver ""
foreach inst [$block getInsts] {
  if {[string match "$::env(SPARE_PREFIX)g*" [$inst getName]] &&
      [string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]] && [is_free_spare $inst]} {
    set driver $inst
    break
  }
}
if {$driver eq ""} {
  error "no free buffer of the general spare set"
}
set net [odb::dbNet_create $block $name]
$driver setDoNotTouch 0
[$driver findITerm X] connect $net
$driver setDoNotTouch 1
puts "net $name made, driven by [$driver getName]/X"

write_db $::env(TAKEN_ODB)
