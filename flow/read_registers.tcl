set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lane_strip [expr {round($::env(LANE_STRIP) * $dbu)}]
set pin_gap [expr {round($::env(MACRO_PIN_GAP) * $dbu)}]

# registers
array set is_register {}
foreach register [all_registers -edge_triggered -cells] {
  set is_register([$block findInst [get_full_name $register]]) 1
}

# cells that pass the read data on
proc passes_data {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell != "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

# read registers in front of their pins
# Global placement pulls some read registers toward the class logic, hundreds of microns from the memory,
# where the read-data pin cannot drive the wire. Each register, with any buffers before it, is put into the
# lane strip level with its pin, against the gap before the read face.
set moved {}
set farthest 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set read_face [[$macro getBBox] xMin]
  foreach pin [$macro getITerms] {
    if {![string match "dout1*" [[$pin getMTerm] getName]] || [$pin getNet] == "NULL"} {
      continue
    }
    set pin_box [$pin getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nets [list [$pin getNet]]
    set path {}
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        if {$load == $pin || [$load isOutputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[passes_data $inst]} {
          lappend path $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
              lappend nets [$output getNet]
            }
          }
        } elseif {[info exists is_register($inst)]} {
          lappend path $inst
        } else {
          utl::warn FLW 191 "[$macro getName]/[[$pin getMTerm] getName] reaches [$inst getName], which is no register"
        }
      }
    }
    foreach inst $path {
      set box [$inst getBBox]
      set x [expr {$read_face - $pin_gap - [$box dx]}]
      set y [expr {$pin_y - [$box dy] / 2}]
      if {$x < $read_face - $lane_strip} {
        utl::error FLW 193 "[$inst getName] is wider than the lane strip"
      }
      set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
      set farthest [expr {max($farthest, $distance)}]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend moved $inst
    }
  }
}
utl::info FLW 192 [format "moved %d read registers and buffers into the lane strips, farthest by %.1f um" \
                     [llength $moved] [expr {$farthest / double($dbu)}]]

# read clock gates in front of their pins
# The gate of a memory's read clock follows its enable logic, which may stand in the strip on the far side of
# the memory, and its clock would then run round the memory. Each gate is put level with its clk1 pin, on the
# read face like the read registers.
set gates 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set read_face [[$macro getBBox] xMin]
  set pin [$macro findITerm clk1]
  set driver [[$pin getNet] getFirstOutput]
  if {$driver == "NULL" || ![string match *__sdlclkp_* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 194 "[$macro getName]/clk1 is not driven by a clock gate"
  }
  set gate [$driver getInst]
  set box [$gate getBBox]
  set pin_box [$pin getBBox]
  set x [expr {$read_face - $pin_gap - [$box dx]}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$box dy] / 2}]
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  lappend moved $gate
  incr gates
}
utl::info FLW 195 "moved $gates read clock gates in front of their clk1 pins"

# spread the placement again around them
# The moved registers land on cells of the strip. The placement is spread once more while they are held, so
# that detailed placement need not push them or their neighbours far.
global_placement -incremental -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
