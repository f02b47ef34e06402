foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# registers of each clock
set register_clocks {}
foreach clock [all_clocks] {
  foreach cell [all_registers -rise_clock $clock -edge_triggered -cells] {
    if {[get_property $cell is_macro]} continue
    dict lappend register_clocks [get_full_name $cell] [get_name $clock]
  }
}

# clock of each scan chain
# Each scan input reaches the first flip-flop of its chain through a buffer beside its pin.
set chains {}
foreach port [lsort -dictionary [lmap port [get_ports scan_in[*]] {get_full_name $port}]] {
  set first {}
  foreach cell [get_fanout -from [get_ports $port] -endpoints_only -only_cells] {
    set cell [get_full_name $cell]
    if {[dict exists $register_clocks $cell]} {
      lappend first $cell
    }
  }
  set first [lsort -unique $first]
  if {[llength $first] != 1} {
    error "insertion: $port reaches [llength $first] registers, one expected"
  }
  set clocks [dict get $register_clocks [lindex $first 0]]
  if {[llength $clocks] != 1} {
    error "insertion: the first register of $port, [lindex $first 0], is clocked by [llength $clocks] clocks"
  }
  dict lappend chains [lindex $clocks 0] $port
}
if {![dict size $chains]} {
  error "insertion: no scan input"
}

# mean arrival at the registers of each chain clock
set rows {}
foreach clock [lsort [dict keys $chains]] {
  set registers [llength [dict keys [dict filter $register_clocks value $clock]]]
  set arrival [mean_clock_arrival $clock]
  if {$arrival <= 0} {
    error "insertion: mean arrival of $clock is $arrival ns, so its tree was not timed"
  }
  lappend rows [format "%s\t%.4f\t%d\t%s" $clock $arrival $registers [join [dict get $chains $clock]]]
}

set table [open $::env(TABLE_FILE) w]
puts $table "# insertion set $::env(CONTEXT_SET) corner $::env(CORNER) mode $::env(MODE)"
puts $table [join $rows \n]
close $table
