foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# parasitics of the one corner
# Given no SPEF file, the wires are estimated from the placement, which serves only a trial on an unrouted
# database.
set design [[ord::get_db_block] getName]
set views $::env(VIEWS_DIR)
file mkdir $views
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

# timing model, where a corner is named
if {[info exists ::env(CORNER)]} {
  set model ${design}_$::env(CORNER)
  if {[info exists ::env(MODEL_NAME)]} {
    set model $::env(MODEL_NAME)
  }
  set model_file [file join $views $model.lib]
  write_timing_model -library_name $model $model_file

  # hold guard band
  # The model shows each port net as a capacitance at its pin, so the chip's driver sees no wire resistance, and its
  # checks are interpolated between slews of 0.22 and 0.63 ns, where the chip's drivers fall. Both made the hold of
  # long port nets more optimistic than flat timing at the slow corner, by up to 34.6 ps at 100 MHz (layer_argb[17])
  # and 36.4 ps at 88.8 MHz (layer_argb[9]), so every hold constraint is written 40 ps larger at both grades.
  set hold_guard 0.040
  set file [open $model_file]
  set lines [split [read $file] \n]
  close $file
  set hold 0
  set hold_groups 0
  set hold_tables 0
  set guarded {}
  foreach line $lines {
    if {[regexp {^\s*timing\(\)} $line]} {
      set hold 0
    } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
      set hold [string match hold_* $type]
      incr hold_groups $hold
    } elseif {$hold && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head values tail]} {
      set values [lmap value [split $values ,] {format %.6g [expr {$value + $hold_guard}]}]
      set line $head[join $values ,]$tail
      incr hold_tables [string match {*values(*} $head]
    }
    lappend guarded $line
  }
  if {$hold_groups == 0 || $hold_tables < $hold_groups} {
    error "views: $model_file holds $hold_groups hold checks and $hold_tables tables of them"
  }
  set file [open $model_file w]
  puts -nonewline $file [join $guarded \n]
  close $file
}

# netlist with the antenna diodes, where asked for
# The final netlist leaves out every cell without a function, the antenna diodes among them, while the
# extracted parasitics hold the diodes' pins. Flat timing on the parasitics reads this netlist, which keeps
# every cell that has a signal pin.
if {[info exists ::env(PHYSICAL_NETLIST)]} {
  set no_signal {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set kinds [lmap term [$master getMTerms] {$term getSigType}]
      if {[llength [lsearch -all -inline -not -regexp $kinds {^(POWER|GROUND)$}]] == 0} {
        lappend no_signal [$master getName]
      }
    }
  }
  write_verilog -remove_cells $no_signal [file join $views ${design}_physical.v]
}

# abstract, where asked for
if {[info exists ::env(ABSTRACT_FILE)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_FILE)
}

# constraints of a mode, where a mode is named
if {[info exists ::env(MODE)]} {
  write_sdc [file join $views ${design}_$::env(MODE).sdc]
}
