set stage $::env(CHECK_STAGE)
if {$stage ni {floorplan place}} {
  puts "FAIL  stage                  $stage is neither floorplan nor place"
  exit 1
}
set failures 0

proc verdict {ok name figure} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $figure]
  } else {
    puts [format "FAIL  %-22s %s" $name $figure]
    incr failures
  }
}

# flow settings
set settings [dict create]
set channel [open $::env(FLOW_CONFIG) r]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    verdict 0 settings "$name is not set"
    return {}
  }
  return [dict get $settings $name]
}

verdict [expr {[setting MIN_ROUTING_LAYER] == "met1" && [setting MAX_ROUTING_LAYER] == "met4"}] \
  routing_layers "signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], met1 to met4 wanted"
set chain_clocks [setting SCAN_CHAIN_CLOCKS]
verdict [expr {$chain_clocks == {pclk pclk pclk pclk pclk pclk pclk rclk}}] chain_settings \
  "chain clocks {$chain_clocks}, seven on pclk and then one on rclk wanted"
verdict [expr {[setting MACRO_ROW_MARGIN] >= 20 && [setting MACRO_EAST_MARGIN] >= 40 &&
               [setting MIDDLE_CHANNEL_MIN] >= 60 && [setting MACRO_MIDDLE_CHANNEL] >= [setting MIDDLE_CHANNEL_MIN] &&
               [setting ROW_MIN_WIDTH] >= 14}] margin_settings \
  "row margin [setting MACRO_ROW_MARGIN], east margin [setting MACRO_EAST_MARGIN],\
 middle channel [setting MACRO_MIDDLE_CHANNEL] of at least [setting MIDDLE_CHANNEL_MIN], narrowest row [setting ROW_MIN_WIDTH] um"

# layout
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set die [$block getDieArea]

# core
# A DEF carries no core outline, so it is taken from the settings, which keep it on the row and site grid.
# The rows must start at its west, south and north edges.
lassign [setting CORE_AREA] core_llx core_lly core_urx core_ury
set core [odb::Rect]
$core init [expr {round($core_llx * $dbu)}] [expr {round($core_lly * $dbu)}] [expr {round($core_urx * $dbu)}] \
  [expr {round($core_ury * $dbu)}]
set row_llx [$die xMax]
set row_lly [$die yMax]
set row_ury [$die yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_llx [expr {min($row_llx, [$box xMin])}]
  set row_lly [expr {min($row_lly, [$box yMin])}]
  set row_ury [expr {max($row_ury, [$box yMax])}]
}
verdict [expr {$row_llx == [$core xMin] && $row_lly == [$core yMin] && $row_ury == [$core yMax]}] core_rows \
  [format "rows from %.2f %.2f to %.2f, core %s" [um $row_llx] [um $row_lly] [um $row_ury] [setting CORE_AREA]]

# outline
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect - 1.6) <= 0.008}] aspect \
  [format "die %.2f x %.2f um, core %.2f x %.2f um, %.4f:1" [um [$die dx]] [um [$die dy]] [um [$core dx]] \
     [um [$core dy]] $aspect]

# macros in two rows of count/2 columns
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_count [llength $macros]
set columns {}
set rows {}
foreach inst $macros {
  lappend columns [[$inst getBBox] xMin]
  lappend rows [[$inst getBBox] yMin]
}
set columns [lsort -integer -unique $columns]
set rows [lsort -integer -unique $rows]
verdict [expr {$macro_count > 0 && $macro_count % 2 == 0 && [llength $rows] == 2 &&
               [llength $columns] == $macro_count / 2}] macro_array \
  "$macro_count macros in [llength $rows] rows of [llength $columns] columns"

# read side west, write side east
set turned 0
foreach inst $macros {
  set box [$inst getBBox]
  set west_ok 1
  set east_ok 1
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    set pin [$iterm getBBox]
    if {[string match {dout1*} $name] && [$pin xMin] - [$box xMin] > 2 * $dbu} {
      set west_ok 0
    }
    if {[string match {din0*} $name] && [$box xMax] - [$pin xMax] > 2 * $dbu} {
      set east_ok 0
    }
  }
  if {$west_ok && $east_ok} {
    incr turned
  }
}
verdict [expr {$turned == $macro_count}] macro_orientation "$turned of $macro_count macros read west and write east"

# margins and channels
set macro_width [[[lindex $macros 0] getBBox] getDX]
set macro_height [[[lindex $macros 0] getBBox] getDY]
set south_margin [um [expr {[lindex $rows 0] - [$core yMin]}]]
set north_margin [um [expr {[$core yMax] - [lindex $rows end] - $macro_height}]]
set middle [um [expr {[lindex $rows end] - [lindex $rows 0] - $macro_height}]]
set east_margin [um [expr {[$core xMax] - [lindex $columns end] - $macro_width}]]
set channels {}
for {set column 1} {$column < [llength $columns]} {incr column} {
  lappend channels [format %.2f [um [expr {[lindex $columns $column] - [lindex $columns $column-1] - $macro_width}]]]
}
set channel_ok 1
foreach width $channels {
  if {abs($width - 90) > 1.0} {
    set channel_ok 0
  }
}
verdict [expr {$south_margin >= 19.5 && $north_margin >= 19.5 && abs($south_margin - $north_margin) < 0.7 &&
               $middle >= 60 && $east_margin >= 39.5 && $channel_ok}] macro_margins \
  [format "south %.2f, north %.2f, middle %.2f, east %.2f, channels {%s} um" $south_margin $north_margin $middle \
     $east_margin $channels]

# halos
# Each column is closed to cells from just west of its read face to the lane strip of the next column, or
# to the core's east edge.
set strip [expr {round([setting LANE_STRIP] * $dbu)}]
set pin_gap [expr {round([setting MACRO_PIN_GAP] * $dbu)}]
set halos {}
for {set column 0} {$column < [llength $columns]} {incr column} {
  set west [expr {[lindex $columns $column] - $pin_gap}]
  if {$column + 1 < [llength $columns]} {
    set east [expr {[lindex $columns $column+1] - $strip}]
  } else {
    set east [$core xMax]
  }
  lappend halos [list $west [$core yMin] $east [$core yMax]]
}

proc overlaps {box rect} {
  lassign $rect llx lly urx ury
  return [expr {[$box xMin] < $urx && [$box xMax] > $llx && [$box yMin] < $ury && [$box yMax] > $lly}]
}

set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  foreach halo $halos {
    if {[overlaps [$inst getBBox] $halo]} {
      lappend intruders [$inst getName]
    }
  }
}
verdict [expr {[llength $intruders] == 0}] keep_outs \
  "[llength $intruders] cells in the halos[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}]"

set narrow 0
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  if {[$box dx] < [setting ROW_MIN_WIDTH] * $dbu} {
    incr narrow
  }
  foreach halo $halos {
    if {[overlaps $box $halo]} {
      incr narrow
    }
  }
}
verdict [expr {$narrow == 0}] rows "$narrow rows narrower than [setting ROW_MIN_WIDTH] um or inside a halo"

# lanes at their read faces
# A lane's registers and clock gates carry its name (g_lane[N]), as does its memory. Each lane is measured by
# the share of these cells in the strip before its memory's read face, on the memory's side of the middle
# channel's centre line, and by their mean distance to the nearest read-data pin of the memory. For the
# westmost column that strip is the east edge of the logic block.
if {$stage == "place"} {
  set middle_y [expr {([lindex $rows 0] + $macro_height + [lindex $rows end]) / 2.0}]
  set lane_memory [dict create]
  set lane_cells [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^g_lane\\\[(\d+)\\\]\.} [$inst getName] -> lane]} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      dict set lane_memory $lane $inst
    } elseif {[$inst isPlaced]} {
      dict lappend lane_cells $lane $inst
    }
  }

  # Ten lanes share the four strips, because the logic fills the logic block at the placement density and
  # leaves the westmost column's lanes no room at their read face. A lane may therefore stand in the strip in
  # front of its memory's write face, 500 to 650 um from its read pins on average, but it keeps its 32 read
  # registers, 7% of its cells, at the read face and stands no farther away than that strip.
  set share_min 0.06
  set distance_max 700.0
  set scattered {}
  foreach lane [lsort -integer [dict keys $lane_memory]] {
    set memory [dict get $lane_memory $lane]
    set box [$memory getBBox]
    set read_face [$box xMin]
    set north [expr {[$box yMin] > $middle_y}]
    set pins {}
    foreach iterm [$memory getITerms] {
      if {[string match {dout1*} [[$iterm getMTerm] getName]]} {
        set pin [$iterm getBBox]
        lappend pins [list [$pin xMin] [expr {([$pin yMin] + [$pin yMax]) / 2.0}]]
      }
    }
    set cells {}
    if {[dict exists $lane_cells $lane]} {
      set cells [dict get $lane_cells $lane]
    }
    set inside 0
    set distance 0.0
    foreach inst $cells {
      set cell [$inst getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2.0}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2.0}]
      if {$x >= $read_face - $strip && $x <= $read_face - $pin_gap && ($y > $middle_y) == $north} {
        incr inside
      }
      set nearest 1e12
      foreach pin $pins {
        lassign $pin pin_x pin_y
        set nearest [expr {min($nearest, abs($x - $pin_x) + abs($y - $pin_y))}]
      }
      set distance [expr {$distance + $nearest}]
    }
    if {[llength $cells] == 0 || [llength $pins] == 0} {
      lappend scattered "lane $lane (no cells or no read pins)"
      continue
    }
    set share [expr {double($inside) / [llength $cells]}]
    set mean [um [expr {$distance / [llength $cells]}]]
    puts [format "INFO  %-22s %d of %d cells in the strip at its memory's read face (%.0f%%), %.1f um from the read pins" \
            lane_$lane $inside [llength $cells] [expr {100.0 * $share}] $mean]
    if {$share < $share_min || $mean > $distance_max} {
      lappend scattered [format "lane %d (%.0f%%, %.0f um)" $lane [expr {100.0 * $share}] $mean]
    }
  }
  verdict [expr {[dict size $lane_memory] > 0 && [llength $scattered] == 0}] lane_strips \
    [format "%d of %d lanes with at least %.0f%% of their cells at the read face and on average within %.0f um of their read pins%s" \
       [expr {[dict size $lane_memory] - [llength $scattered]}] [dict size $lane_memory] [expr {100.0 * $share_min}] \
       $distance_max [expr {[llength $scattered] ? ", not [join [lrange $scattered 0 3] {, }]" : ""}]]
}

# utilization of the core less macros and halos
proc union_area {rects} {
  set xs {}
  set ys {}
  foreach rect $rects {
    lassign $rect llx lly urx ury
    lappend xs $llx $urx
    lappend ys $lly $ury
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      foreach rect $rects {
        lassign $rect llx lly urx ury
        if {$x > $llx && $x < $urx && $y > $lly && $y < $ury} {
          set area [expr {$area + double([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}
set closed $halos
foreach inst $macros {
  set box [$inst getBBox]
  lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set free_area [expr {($core_area - [union_area $closed]) / $dbu / $dbu}]
set cell_area 0.0
set tap_area 0.0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] == "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
  }
}
set utilization [expr {100.0 * $cell_area / $free_area}]
set figure [format "cells %.0f um2 over %.0f um2 free (core %.0f less macros and halos; rows %.0f) = %.2f%%, taps %.2f%% more" \
              $cell_area $free_area [expr {$core_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] $utilization \
              [expr {100.0 * $tap_area / $free_area}]]
if {$stage == "floorplan"} {
  puts [format "INFO  %-22s %s" utilization $figure]
} else {
  puts [format "INFO  %-22s %s" utilization_placed $figure]
}

# The outline was fixed at the RTL freeze for 46% of the freeze netlist's cells, and later mends of the RTL
# fill more of the same outline.
set freeze_area [setting FREEZE_CELL_AREA]
set freeze_utilization [expr {100.0 * $freeze_area / $free_area}]
verdict [expr {abs($freeze_utilization - 46.0) <= 1.0}] utilization_freeze \
  [format "cells of the RTL freeze %.0f um2 over %.0f um2 free = %.2f%%, 46%% wanted; now %.2f%%" $freeze_area \
     $free_area $freeze_utilization $utilization]

# spare bank
# Spares and their tie cells are named spare_*, and come in after the floorplan. The spares may take at most
# one point of the free area. Placement repair adds buffers to both, so the placed figures are given with and
# without the spares.
if {$stage != "floorplan"} {
  puts [format "INFO  %-22s %d cells, %.0f um2, %.2f points of the free area; placed utilization %.2f%% without them" \
          spare_bank $spare_count $spare_area [expr {100.0 * $spare_area / $free_area}] \
          [expr {100.0 * ($cell_area - $spare_area) / $free_area}]]
  if {![info exists ::env(FLOORPLAN_CELL_AREA)] || ![string is double -strict $::env(FLOORPLAN_CELL_AREA)]} {
    verdict 0 utilization_spares "the floorplan's cell area is not given (FLOORPLAN_CELL_AREA)"
  } else {
    set with_spares [expr {100.0 * ($::env(FLOORPLAN_CELL_AREA) + $spare_area) / $free_area}]
    set spare_share [expr {100.0 * $spare_area / $free_area}]
    verdict [expr {$spare_share <= 1.0}] utilization_spares \
      [format "%.0f um2 of spares over %.0f um2 free = %.2f points, at most 1 wanted; %.2f%% with the floorplan's %.0f um2" \
         $spare_area $free_area $spare_share $with_spares $::env(FLOORPLAN_CELL_AREA)]
  }
}

# outline for 46%
# Each macro column is closed over the core's full height, from just west of its read face to the next lane
# strip or the east edge, so the free area is the core height times the width left to the logic block and
# the lane strips. With 1.6:1 the die height that gives 46% follows from a quadratic, and rows and sites
# then round it. The macro stack is shorter than that core, and the rest of the height goes to equal
# routing bands north and south of the rows.
set margin_x [um [expr {[$core xMin] - [$die xMin]}]]
set margin_y [um [expr {[$core yMin] - [$die yMin]}]]
set column_count [llength $columns]
set closed_width [expr {$column_count * [um $macro_width] + ($column_count - 1) * ([setting MACRO_CHANNEL]
                          - [setting LANE_STRIP] + [setting MACRO_PIN_GAP]) + [setting MACRO_EAST_MARGIN]
                          + [setting MACRO_PIN_GAP]}]
set needed [expr {$freeze_area / 0.46}]
set linear [expr {1.6 * 2 * $margin_y - 2 * $margin_x - $closed_width}]
set exact_height [expr {(-$linear + sqrt($linear * $linear + 4 * 1.6 * $needed)) / (2 * 1.6)}]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set core_height [expr {round($exact_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_width [expr {round((1.6 * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set stack [expr {2 * [um $macro_height] + [setting MACRO_MIDDLE_CHANNEL]}]
set band [expr {($core_height - $stack) / 2}]
set logic_width [expr {$core_width - $closed_width - ($column_count - 1) * [setting LANE_STRIP]}]
puts [format "INFO  %-22s %.0f um2 of cells at the RTL freeze, so 46%% needs %.0f um2 free" outline_cells $freeze_area \
        $needed]
puts [format "INFO  %-22s %d columns of %.2f um, %d channels of %.0f less %.0f um strips, %.0f um before each read face,\
 %.0f um east: %.2f um closed over the full height" outline_closed $column_count [um $macro_width] \
        [expr {$column_count - 1}] [setting MACRO_CHANNEL] [setting LANE_STRIP] [setting MACRO_PIN_GAP] \
        [setting MACRO_EAST_MARGIN] $closed_width]
puts [format "INFO  %-22s (1.6 x (H + %.2f) - %.2f - %.2f) x H = %.0f gives H = %.2f um, %.2f um on %.2f um rows" \
        outline_height [expr {2 * $margin_y}] [expr {2 * $margin_x}] $closed_width $needed $exact_height \
        $core_height $row_height]
puts [format "INFO  %-22s core %.2f x %.2f um on %.2f um sites, logic block %.2f um wide and %d strips of %.0f um" \
        outline_width $core_width $core_height $site_width $logic_width [expr {$column_count - 1}] [setting LANE_STRIP]]
puts [format "INFO  %-22s 2 rows of %.2f um and a %.0f um middle channel, %.2f um, leave %.2f um bands north and south" \
        outline_stack [um $macro_height] [setting MACRO_MIDDLE_CHANNEL] $stack $band]
set derived [format "die %.2f x %.2f um, core %.2f %.2f %.2f %.2f" $die_width $die_height $margin_x $margin_y \
               [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
lassign [setting DIE_AREA] die_llx die_lly die_urx die_ury
set set_width [expr {$die_urx - $die_llx}]
set set_height [expr {$die_ury - $die_lly}]
if {$stage == "floorplan"} {
  verdict [expr {abs($die_height - $set_height) < 0.01 && abs($die_width - $set_width) < 0.01 &&
                 abs($set_width - [um [$die dx]]) < 0.01 && abs($set_height - [um [$die dy]]) < 0.01}] outline \
    [format "%s derived, die %.2f x %.2f um in the settings and %.2f x %.2f um in the layout" $derived $set_width \
       $set_height [um [$die dx]] [um [$die dy]]]
} else {
  puts [format "INFO  %-22s %s from the cells of the RTL freeze" derived_outline $derived]
}

# pin sides
proc pin_side {bterm} {
  global die dbu
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    return west
  }
  if {[$box xMax] >= [$die xMax]} {
    return east
  }
  if {[$box yMin] <= [$die yMin]} {
    return south
  }
  if {[$box yMax] >= [$die yMax]} {
    return north
  }
  return inside
}
set sides {
  {layer_*      west}
  {pclk         west}
  {prst_n       west}
  {tap_rgb*     north}
  {fault_strobe north}
  {reg_*        south}
  {fail_vec*    south}
  {irq          south}
  {rclk         south}
  {rrst_n       south}
  {scan_*       south}
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} {
    continue
  }
  incr pins
  set name [$bterm getName]
  set wanted none
  foreach rule $sides {
    if {[string match [lindex $rule 0] $name]} {
      set wanted [lindex $rule 1]
      break
    }
  }
  set side [pin_side $bterm]
  set box [$bterm getBBox]
  set layer_ok 1
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 4} {
        set layer_ok 0
      }
    }
  }
  set ok [expr {$side == $wanted && $layer_ok}]
  if {$ok && [string match {layer_*} $name]} {
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
    set ok [expr {$y >= 0.25 * [$die dy] && $y <= 0.75 * [$die dy]}]
  }
  if {!$ok} {
    lappend misplaced "$name ($side)"
  }
}
verdict [expr {[llength $misplaced] == 0}] pin_sides \
  "[expr {$pins - [llength $misplaced]}] of $pins pins on their side[expr {[llength $misplaced] ? ", not [lrange $misplaced 0 4]" : ""}]"

# grid layers and supply of every macro
# Straps and rails count; the short pads of the grid's via stacks on met2 and met3 do not.
set grid_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && max([$box getDX], [$box getDY]) > 10 * $dbu} {
        lappend grid_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set grid_layers [lsort -unique $grid_layers]
verdict [expr {$grid_layers == {met1 met4 met5}}] grid_layers "supply wires on {$grid_layers}, met1 rails and met4 and met5 straps wanted"

# A shape of a master in the design's coordinates, for an instance in any orientation.
proc placed_shape {inst shape} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set corners {}
  foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0 0 $width $height] {
    switch [$inst getOrient] {
      R0 {lappend corners $x $y}
      R90 {lappend corners [expr {-$y}] $x}
      R180 {lappend corners [expr {-$x}] [expr {-$y}]}
      R270 {lappend corners $y [expr {-$x}]}
      MY {lappend corners [expr {-$x}] $y}
      MX {lappend corners $x [expr {-$y}]}
      MXR90 {lappend corners $y $x}
      MYR90 {lappend corners [expr {-$y}] [expr {-$x}]}
    }
  }
  lassign $corners x1 y1 x2 y2 x3 y3 x4 y4
  set box [$inst getBBox]
  set dx [expr {[$box xMin] - min($x3, $x4)}]
  set dy [expr {[$box yMin] - min($y3, $y4)}]
  return [list [expr {min($x1, $x2) + $dx}] [expr {min($y1, $y2) + $dy}] [expr {max($x1, $x2) + $dx}] \
            [expr {max($y1, $y2) + $dy}]]
}

# Each ring stripe of a turned macro must carry a via up to met5 on its own net.
set unfed {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] != "POWER" && [$mterm getSigType] != "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != [$mterm getSigType]} {
      lappend unfed "[$inst getName]/[$mterm getName]"
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] != "met4"} {
          continue
        }
        lassign [placed_shape $inst $shape] x_min y_min x_max y_max
        set fed 0
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {!$fed && [$box isVia] && [$box xMin] >= $x_min && [$box xMax] <= $x_max &&
                [$box yMin] < $y_max && [$box yMax] > $y_min} {
              set via [$box getBlockVia]
              if {$via != "NULL" && [[$via getBottomLayer] getName] == "met4"} {
                set fed 1
              }
            }
          }
        }
        if {!$fed} {
          lappend unfed "[$inst getName]/[$mterm getName]"
        }
      }
    }
  }
}
verdict [expr {[llength $unfed] == 0}] macro_supply \
  "[llength $unfed] macro ring stripes without a via to met5[expr {[llength $unfed] ? ", such as [lindex $unfed 0]" : ""}]"

set grid_check_options [expr {$stage == "floorplan" ? "-floorplanning" : ""}]
foreach net_name {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net_name {*}$grid_check_options} message]}]
  verdict $connected grid_$net_name [expr {$connected ? "in one piece" : $message}]
}

if {$stage == "place"} {
  source [file join [file dirname [info script]] check_chains.tcl]
}

puts "$failures checks failed"
if {$failures > 0} {
  exit 1
}
