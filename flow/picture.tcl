set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# signal wires of the routed layout, or the placement density of the placed one, without the grid
# Cells are too small to draw at this scale, so their placement density is drawn on a 20 um grid.
if {[info exists ::env(SHOW_ROUTES)]} {
  save_image -width $::env(IMAGE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} $::env(IMAGE_FILE)
} else {
  gui::set_heatmap Placement GridX 20
  gui::set_heatmap Placement GridY 20
  save_image -width $::env(IMAGE_WIDTH) -display_option {{Heat Maps/Placement Density} true} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Misc/Instances/Names false} \
    $::env(IMAGE_FILE)
}
