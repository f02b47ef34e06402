set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# the new cells and their nets alone
# Every other net and every other standard cell is taken out of this copy, so the picture shows where the
# ECO placed its cells and how their nets were routed, over the memories.
set block [ord::get_db_block]
set new_cells 0

# the cells named in a list, where one is given, instead of a pattern
array set listed {}
if {[info exists ::env(NEW_CELL_LIST)]} {
  set file [open $::env(NEW_CELL_LIST) r]
  foreach name [split [string trim [read $file]] "\n"] {
    set listed([string trim $name]) 1
  }
  close $file
}
proc is_new {name} {
  if {[info exists ::env(NEW_CELL_LIST)]} {
    return [info exists ::listed($name)]
  }
  return [string match $::env(NEW_CELLS) $name]
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set keep 0
  foreach iterm [$net getITerms] {
    if {[is_new [[$iterm getInst] getName]]} {
      set keep 1
      break
    }
  }
  if {!$keep} {
    odb::dbNet_destroy $net
  }
}
foreach inst [$block getInsts] {
  if {[is_new [$inst getName]]} {
    incr new_cells
  } elseif {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
if {$new_cells == 0} {
  utl::error FLW 301 "no cell of the layout is among the new cells"
}
puts "new cells: $new_cells, nets: [llength [$block getNets]]"

save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Misc/Instances/Names false} \
  $::env(IMAGE_FILE)
