# usage: tclsh eco_points.tcl REPORT.json
# Prints each point at which the two netlists differ, one a line, and fails unless the check found them all
# and decided every point.
package require json

lassign $argv path
set file [open $path r]
set report [json::json2dict [read $file]]
close $file

set diagnosis [dict get $report diagnosis]
set failing [dict get $diagnosis failing]
if {[dict get $report verdict] ne "NOT-EQUIVALENT" || [dict get $diagnosis undecided] != 0 ||
    [dict get $diagnosis failing_found] != [llength $failing]} {
  puts stderr "$path: verdict [dict get $report verdict], [dict get $diagnosis failing_found] points found,\
    [llength $failing] listed, [dict get $diagnosis undecided] undecided"
  exit 1
}
foreach point $failing {
  if {[dict get $point golden] ne [dict get $point candidate]} {
    puts stderr "$path: [dict get $point golden] is paired with [dict get $point candidate]"
    exit 1
  }
  puts [dict get $point golden]
}
