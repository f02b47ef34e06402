# usage: tclsh eco_frozen.tcl CONFIG.toml REMOVED.txt
# Fails unless the except list of the configuration's [frozen] table names exactly the cells of the
# listing, and then prints the list to paste.
lassign $argv config_path listing_path

# removed cells
set file [open $listing_path r]
set removed [lsort [split [string trim [read $file]] \n]]
close $file
if {$removed eq [list {}]} {
  set removed {}
}

# committed exceptions
# The list is read line by line from its opening bracket, and a line other than quoted names fails.
set file [open $config_path r]
set table ""
set committed {}
set state before
while {[gets $file line] >= 0} {
  if {[regexp {^\s*\[([^\]]+)\]\s*$} $line -> name]} {
    set table $name
    continue
  }
  if {$table ne "frozen"} {
    continue
  }
  if {$state eq "before" && [regexp {^\s*except\s*=\s*\[(.*)$} $line -> rest]} {
    set state inside
    set line $rest
  }
  if {$state ne "inside"} {
    continue
  }
  set closed [regexp {^(.*)\]\s*$} $line -> line]
  foreach item [split $line ,] {
    set item [string trim $item]
    if {$item eq ""} {
      continue
    }
    if {![regexp {^"([^"]+)"$} $item -> name]} {
      puts stderr "$config_path: unexpected '$item' in the frozen except list"
      exit 1
    }
    lappend committed $name
  }
  if {$closed} {
    set state after
  }
}
close $file
if {$state ne "after"} {
  puts stderr "$config_path: no complete except list in the frozen table"
  exit 1
}

if {[lsort $committed] eq $removed} {
  puts "frozen except list matches the [llength $removed] removed cells"
  exit 0
}
puts "the frozen except list of $config_path differs from $listing_path; paste:"
puts "except = \["
for {set index 0} {$index < [llength $removed]} {incr index 10} {
  set names {}
  foreach name [lrange $removed $index [expr {$index + 9}]] {
    lappend names "\"$name\""
  }
  puts "  [join $names {, }],"
}
puts "\]"
exit 1
