# Spare mix from a trial ECO
# Counts the cells that a trial of the ECO stage added to a spare-free routed base, by master and drive
# strength after the stage's repair, and by the place where the trial put them. The table that it writes is
# the spare bank's mix: each cluster holds 1.5 times the trial's count of each master, rounded up.
#   BASE_DEF   the trial's start, the routed base, as DEF
#   ECO_ODB    the trial's routed result
#   ECO_POINTS the changed registers, one "name:data" a line
#   MIX_FILE   the table to write
#   MIX_GRADE  the speed grade, for the table's header
#   MIX_BIN    the size of a cluster's bin in um
#   PATCH_NETLIST the trial's synthesized patch
array set start {}
set file [open $::env(BASE_DEF) r]
set in_components 0
while {[gets $file line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    set start($name) 1
  }
}
close $file
if {[array size start] == 0} {
  error "no components in $::env(BASE_DEF)"
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# changed registers
set registers {}
set file [open $::env(ECO_POINTS) r]
while {[gets $file line] >= 0} {
  if {![regexp {^(.+):data$} [string trim $line] -> name]} {
    error "unexpected point '$line'"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "register $name is not in $::env(ECO_ODB)"
  }
  lappend registers $inst
}
close $file

# clusters
# The clusters stand where the trial placed its cells: its cells are binned on a grid of BIN um, and each
# bin's cluster is named by the register of the base that stands nearest to the centre of its cells, so that
# the spare stage finds the place again by that name in a new layout of the same netlist.
set bin [expr {$::env(MIX_BIN) * 1000}]
set added {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller] && ![info exists start([$inst getName])]} {
    lappend added $inst
  }
}
# cells of the revision byte
# The cells whose fan-out reaches a read-data register through other added cells follow a long path of the
# base, along which the trial spread them one by one, so each of them has a cluster of its own, named by the
# nearest cell of the base that it connects to.
array set is_added {}
foreach inst $added {
  set is_added($inst) 1
}
proc reaches_read_data {inst} {
  global is_added
  set queue [list $inst]
  array set seen [list $inst 1]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach reader [[$iterm getNet] getITerms] {
        set other [$reader getInst]
        if {[string match {*access_rdata*} [$other getName]] && [[$reader getMTerm] getName] eq "D"} {
          return 1
        }
        if {[info exists is_added($other)] && ![info exists seen($other)]} {
          set seen($other) 1
          lappend queue $other
        }
      }
    }
  }
  return 0
}
set read_cells {}
foreach inst $added {
  if {[reaches_read_data $inst]} {
    lappend read_cells $inst
  }
}
array set bin_cells {}
array set read_anchor {}
foreach inst $added {
  if {[lsearch -exact $read_cells $inst] >= 0} {
    set anchor ""
    set best 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        set name [[$other getInst] getName]
        if {[info exists start($name)] && [regexp {^_\d+_$} $name]} {
          set box [[$other getInst] getBBox]
          set mine [$inst getBBox]
          set distance [expr {abs([$box xCenter] - [$mine xCenter]) + abs([$box yCenter] - [$mine yCenter])}]
          if {$anchor eq "" || $distance < $best} {
            set anchor $name
            set best $distance
          }
        }
      }
    }
    if {$anchor ne ""} {
      lappend bin_cells(read:$anchor) $inst
      set read_anchor(read:$anchor) $anchor
      continue
    }
  }
  set box [$inst getBBox]
  lappend bin_cells([expr {[$box xCenter] / $bin}],[expr {[$box yCenter] / $bin}]) $inst
}
set flops {}
foreach inst [$block getInsts] {
  if {[info exists start([$inst getName])] && [string match {*$_DFF*} [$inst getName]]} {
    set box [$inst getBBox]
    lappend flops [list [$box xCenter] [$box yCenter] [string map {\\ {}} [$inst getName]]]
  }
}
# the patch's own masters
# Repair makes some of the patch's cells stronger, and the stage on spares binds the patch before its repair,
# so a cluster holds, of each master, 1.5 times the larger of the trial's count before and after repair.
array set patch_master {}
set file [open $::env(PATCH_NETLIST) r]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\(} $line -> master cell]} {
    set patch_master(eco_[regsub -all {[^A-Za-z0-9_]} [string trimleft $cell \\] _]) $master
  }
}
close $file
if {[array size patch_master] == 0} {
  error "no cell in $::env(PATCH_NETLIST)"
}

array set count {}
array set before {}
set clusters {}
set masters {}
foreach key [lsort -dictionary [array names bin_cells]] {
  set x 0.0
  set y 0.0
  foreach inst $bin_cells($key) {
    set box [$inst getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  set x [expr {$x / [llength $bin_cells($key)]}]
  set y [expr {$y / [llength $bin_cells($key)]}]
  set cluster ""
  set nearest inf
  set candidates $flops
  if {[info exists read_anchor($key)]} {
    set cluster $read_anchor($key)
    set nearest 0
    set candidates {}
  }
  foreach flop $candidates {
    lassign $flop fx fy name
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $nearest} {
      set cluster $name
      set nearest $distance
    }
  }
  foreach inst $bin_cells($key) {
    set master [[$inst getMaster] getName]
    lappend clusters $cluster
    lappend masters $master
    incr count($cluster,$master)
    if {[info exists patch_master([$inst getName])]} {
      lappend masters $patch_master([$inst getName])
      incr before($cluster,$patch_master([$inst getName]))
    }
  }
  puts [format "%-48s %3d cells, centre (%.0f, %.0f) um, register %.0f um away" $cluster \
          [llength $bin_cells($key)] [expr {$x / 1000}] [expr {$y / 1000}] [expr {$nearest / 1000}]]
}

# the table
set out [open $::env(MIX_FILE) w]
puts $out "# Spare mix of the $::env(MIX_GRADE) MHz grade, written by flow/spare_mix.tcl from a trial of the ECO stage on"
puts $out "# the grade's spare-free routed base: for each cluster, named by the register or read multiplexer cell beside it,"
puts $out "# the trial's cells by master before and after its repair, and the spares that the bank holds, 1.5 times"
puts $out "# the larger count, rounded up. Generated; do not edit."
puts $out "# cluster master before after spares"
set total_trial 0
set total_spares 0
foreach cluster [lsort -unique $clusters] {
  foreach master [lsort -unique $masters] {
    set after [expr {[info exists count($cluster,$master)] ? $count($cluster,$master) : 0}]
    set patch [expr {[info exists before($cluster,$master)] ? $before($cluster,$master) : 0}]
    if {$after + $patch == 0} {
      continue
    }
    set spares [expr {int(ceil(1.5 * max($after, $patch)))}]
    puts $out "$cluster $master $patch $after $spares"
    incr total_trial $after
    incr total_spares $spares
  }
}
close $out
puts "spare mix: $total_trial trial cells, $total_spares spares in [llength [lsort -unique $clusters]] clusters"
