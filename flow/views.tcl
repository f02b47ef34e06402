foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# parasitics of the one corner
# Given neither a SPEF file nor extraction rules, the wires are estimated from the placement, which serves
# only a trial on an unrouted database.
set design [[ord::get_db_block] getName]
set views $::env(VIEWS_DIR)
file mkdir $views
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} elseif {[info exists ::env(RC_RULES)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RC_RULES)
  set spef [file join $views ${design}_$::env(CORNER).spef]
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# timing model, where a corner is named
if {[info exists ::env(CORNER)]} {
  write_timing_model -library_name ${design}_$::env(CORNER) [file join $views ${design}_$::env(CORNER).lib]
}

# abstract, where asked for
if {[info exists ::env(ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
}

# constraints of a mode, where a mode is named
if {[info exists ::env(MODE)]} {
  write_sdc [file join $views ${design}_$::env(MODE).sdc]
}
