namespace eval eco {
  variable width 4096
  variable mask_value [expr {(1 << $width) - 1}]
  variable mask_sparse $mask_value
  variable exact_limit 20
  variable cut
  array set cut {}
  namespace eval gate {}
}

# cell functions
# Each output of a combinational cell becomes a procedure of its inputs, built from the Liberty function,
# that works on all simulated patterns at once, one bit a pattern. Liberty binds ! before ^, ^ before
# AND and AND before OR, so the expression is parsed rather than rewritten.
proc eco::next_token {tokens_name position_name} {
  upvar 1 $tokens_name tokens $position_name position
  return [lindex $tokens $position]
}

proc eco::parse_or {tokens_name position_name} {
  upvar 1 $tokens_name tokens $position_name position
  set text [parse_and tokens position]
  while {[next_token tokens position] in {+ |}} {
    incr position
    set text "($text | [parse_and tokens position])"
  }
  return $text
}

proc eco::parse_and {tokens_name position_name} {
  upvar 1 $tokens_name tokens $position_name position
  set text [parse_xor tokens position]
  while 1 {
    set token [next_token tokens position]
    if {$token in {* &}} {
      incr position
    } elseif {$token eq "" || $token in {+ | ^ )}} {
      break
    }
    set text "($text & [parse_xor tokens position])"
  }
  return $text
}

proc eco::parse_xor {tokens_name position_name} {
  upvar 1 $tokens_name tokens $position_name position
  set text [parse_not tokens position]
  while {[next_token tokens position] eq "^"} {
    incr position
    set text "($text ^ [parse_not tokens position])"
  }
  return $text
}

proc eco::parse_not {tokens_name position_name} {
  upvar 1 $tokens_name tokens $position_name position
  set token [next_token tokens position]
  incr position
  if {$token eq "!"} {
    return "(~[parse_not tokens position])"
  }
  if {$token eq "("} {
    set text [parse_or tokens position]
    if {[next_token tokens position] ne ")"} {
      error "unbalanced function"
    }
    incr position
  } elseif {$token eq "1"} {
    set text "-1"
  } elseif {$token eq "0"} {
    set text "0"
  } elseif {[regexp {^[A-Za-z_]\w*$} $token]} {
    set text "\$$token"
  } else {
    error "unexpected '$token' in function"
  }
  while {[next_token tokens position] eq "'"} {
    incr position
    set text "(~$text)"
  }
  return $text
}

# kind, pins and functions of a master
# A master is logic when every output has a function, a sink when it has no output (diodes), and a cut
# otherwise (flip-flops, latches, clock gates, memories). Masters without a Liberty cell (taps, fill) are
# physical.
proc eco::master_info {master} {
  variable info
  if {[info exists info($master)]} {
    return $info($master)
  }
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell eq ""} {
    set info($master) [dict create kind physical]
    return $info($master)
  }
  set inputs {}
  set clocks {}
  set outputs {}
  set functions {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_property $pin name]
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      if {[get_property $pin is_clock]} {
        lappend clocks $name
      } else {
        lappend inputs $name
      }
    } elseif {$direction eq "output"} {
      lappend outputs $name
      dict set functions $name [get_property $pin function]
    }
  }
  set kind logic
  if {[llength $outputs] == 0} {
    set kind sink
  } elseif {[get_property $cell is_sequential] || [llength $clocks] > 0} {
    set kind cut
  }
  foreach output $outputs {
    if {[dict get $functions $output] eq ""} {
      set kind cut
    }
  }
  set record [dict create kind $kind inputs $inputs clocks $clocks outputs $outputs]
  if {$kind eq "logic"} {
    foreach output $outputs {
      set function [dict get $functions $output]
      set tokens [regexp -all -inline {[A-Za-z_]\w*|[01]|[!'*&+|^()]} $function]
      set position 0
      set text [parse_or tokens position]
      set arguments [lsort -unique [regexp -all -inline {[A-Za-z_]\w*} $function]]
      set command ::eco::gate::$master.$output
      proc $command $arguments "expr {$text}"
      dict set record function $output [list $command $arguments]
      dict set record text $output $text
    }
  }
  set info($master) $record
  return $record
}

# gate-level netlists
# A netlist is kept in the namespace ::eco::TAG: master(cell), pins(cell) as pin and net pairs,
# driver(net) as cell and pin, port(net) for input ports, and outputs for output port nets. Escaped names
# lose their backslash, so synthesis and the database spell a cell alike.
proc eco::plain_name {name} {
  return [string map {\\ {}} [string trim $name]]
}

proc eco::verilog_identifier {name} {
  set name [string trim $name]
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  return $name
}

proc eco::clear_netlist {tag} {
  if {[namespace exists ::eco::$tag]} {
    namespace delete ::eco::$tag
  }
  namespace eval ::eco::$tag {
    variable master
    variable pins
    variable driver
    variable port
    variable outputs {}
    variable value
    variable support
    array set master {}
    array set pins {}
    array set driver {}
    array set port {}
    array set value {}
    array set support {}
  }
}

proc eco::add_drivers {tag} {
  upvar #0 ::eco::${tag}::master master ::eco::${tag}::pins pins ::eco::${tag}::driver driver
  foreach cell [array names master] {
    set record [master_info $master($cell)]
    if {[dict get $record kind] eq "physical"} {
      continue
    }
    foreach output [dict get $record outputs] {
      if {[dict exists $pins($cell) $output]} {
        set driver([dict get $pins($cell) $output]) [list $cell $output]
      }
    }
  }
}

proc eco::read_netlist {tag path} {
  clear_netlist $tag
  upvar #0 ::eco::${tag}::master master ::eco::${tag}::pins pins ::eco::${tag}::port port \
    ::eco::${tag}::outputs outputs
  set file [open $path r]
  set cell ""
  while {[gets $file line] >= 0} {
    if {$cell ne ""} {
      if {[regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line -> pin connection]} {
        set connection [string trim $connection]
        if {[string match "\{*" $connection]} {
          set bits [split [string trim $connection "{} "] ","]
          set index [llength $bits]
          foreach bit $bits {
            incr index -1
            dict set pins($cell) "$pin\[$index\]" [verilog_identifier $bit]
          }
        } elseif {$connection ne ""} {
          dict set pins($cell) $pin [verilog_identifier $connection]
        }
      } elseif {[regexp {^\s*\);} $line]} {
        set cell ""
      }
    } elseif {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
      set names [list $name]
      if {$msb ne ""} {
        set names {}
        for {set index $msb} {$index >= $lsb} {incr index -1} {
          lappend names "$name\[$index\]"
        }
      }
      foreach name $names {
        set name [verilog_identifier $name]
        if {$direction eq "input"} {
          set port($name) $name
        } else {
          lappend outputs $name
        }
      }
    } elseif {[regexp {^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$} $line -> cell_master name]} {
      set cell [verilog_identifier $name]
      set master($cell) $cell_master
      set pins($cell) {}
    }
  }
  close $file
  add_drivers $tag
}

# the database's netlist, with each cell's database object in object(cell)
proc eco::read_block {tag block} {
  clear_netlist $tag
  upvar #0 ::eco::${tag}::master master ::eco::${tag}::pins pins ::eco::${tag}::port port \
    ::eco::${tag}::outputs outputs
  namespace eval ::eco::$tag {
    variable object
    array set object {}
  }
  upvar #0 ::eco::${tag}::object object
  foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    set master($name) [[$inst getMaster] getName]
    if {[dict get [master_info $master($name)] kind] eq "physical"} {
      unset master($name)
      continue
    }
    set object($name) $inst
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      dict set connections [[$iterm getMTerm] getName] [$net getName]
    }
    set pins($name) $connections
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set port([$net getName]) [$bterm getName]
    } else {
      lappend outputs [$bterm getName]
    }
  }
  add_drivers $tag
}

# simulated value of a net
# Input ports and the outputs of cuts take random patterns by name, so that the same register, memory pin or
# port reads alike in every netlist. A table other than the random one holds its own patterns in
# ::eco::inputs_TABLE, by the same names.
proc eco::random_word {} {
  variable width
  set pattern 0
  for {set bit 0} {$bit < $width} {incr bit 30} {
    set pattern [expr {($pattern << 30) | int(rand() * (1 << 30))}]
  }
  return [expr {$pattern & $::eco::mask_value}]
}

# The sparse table sets each cut in one pattern of eight, so that wide OR trees, such as a read
# multiplexer of one-hot selects, also take the value 0 and show their differences.
proc eco::cut_value {key table} {
  if {$table eq "sparse"} {
    upvar #0 ::eco::inputs_sparse inputs
    if {![info exists inputs($key)]} {
      set inputs($key) [expr {[random_word] & [random_word] & [random_word]}]
    }
    return $inputs($key)
  }
  if {$table ne "value"} {
    upvar #0 ::eco::inputs_$table inputs
    return $inputs($key)
  }
  variable cut
  if {![info exists cut($key)]} {
    set cut($key) [random_word]
  }
  return $cut($key)
}

proc eco::cut_key {tag net} {
  upvar #0 ::eco::${tag}::port port ::eco::${tag}::driver driver ::eco::${tag}::master master
  if {[info exists port($net)]} {
    if {[regexp {^net:(.+)$} $port($net) -> name]} {
      return "net $name"
    }
    return "port $port($net)"
  }
  if {![info exists driver($net)]} {
    return "undriven"
  }
  lassign $driver($net) cell pin
  if {[dict get [master_info $master($cell)] kind] ne "logic"} {
    return "pin $cell/$pin"
  }
  return ""
}

proc eco::net_value {tag net {table value}} {
  upvar #0 ::eco::${tag}::$table value
  if {[info exists value($net)]} {
    return $value($net)
  }
  upvar #0 ::eco::${tag}::driver driver ::eco::${tag}::master master ::eco::${tag}::pins pins
  set key [cut_key $tag $net]
  if {$key eq "undriven"} {
    set result 0
  } elseif {$key ne ""} {
    set result [cut_value $key $table]
  } else {
    lassign $driver($net) cell pin
    lassign [dict get [master_info $master($cell)] function $pin] command arguments
    set values {}
    foreach argument $arguments {
      if {[dict exists $pins($cell) $argument]} {
        lappend values [net_value $tag [dict get $pins($cell) $argument] $table]
      } else {
        lappend values 0
      }
    }
    set result [expr {[$command {*}$values] & [set ::eco::mask_$table]}]
  }
  set value($net) $result
  return $result
}


# proven pairs
# An ECO net is paired with a database net of the same random patterns only where a proof holds. The proof
# follows the database net back to nets already paired, or to ports, registers and memory pins, and the ECO
# net back to nets paired with nets on that way. It then simulates every combination of the nets where the
# database side stopped, which is exact. Where the first way is too narrow, the database side is followed
# to ports and registers alone. A proof is tried where it takes at most 16 inputs and 64 cells a side, and
# nets are taken in order from the inputs, so that the windows stay small.
namespace eval eco {
  variable input_limit 16
  variable cell_limit 64
  variable pair
  variable image
  variable by_value
  variable resolved
  variable other block
  array set pair {}
  array set image {}
  array set by_value {}
  array set resolved {}
}

proc eco::walk {tag net stop frontier_name seen_name count_name {root 0} {limit ""}} {
  upvar 1 $frontier_name frontier $seen_name seen $count_name count
  if {$limit eq ""} {
    set limit $::eco::cell_limit
  }
  if {[info exists seen($net)] || $count > $limit} {
    return
  }
  set seen($net) 1
  if {[cut_key $tag $net] ne "" || (!$root && [{*}$stop $net])} {
    lappend frontier $net
    return
  }
  incr count
  upvar #0 ::eco::${tag}::driver driver ::eco::${tag}::master master ::eco::${tag}::pins pins
  lassign $driver($net) cell pin
  foreach argument [lindex [dict get [master_info $master($cell)] function $pin] 1] {
    if {[dict exists $pins($cell) $argument]} {
      walk $tag [dict get $pins($cell) $argument] $stop frontier seen count 0 $limit
    }
  }
}

proc eco::is_image {net} {
  return [info exists ::eco::image($net)]
}

proc eco::is_net {target net} {
  return [expr {$net eq $target}]
}

proc eco::never {net} {
  return 0
}

proc eco::paired_inside {seen_name net} {
  upvar #0 $seen_name seen
  return [expr {[info exists ::eco::pair($net)] && [info exists seen($::eco::pair($net))]}]
}

# patterns of every combination of the inputs
proc eco::exhaustive {inputs} {
  set patterns [expr {1 << [llength $inputs]}]
  set ::eco::mask_exact [expr {(1 << $patterns) - 1}]
  set result {}
  set index 0
  foreach input $inputs {
    set run [expr {1 << $index}]
    set pattern [expr {((1 << $run) - 1) << $run}]
    for {set length [expr {2 * $run}]} {$length < $patterns} {set length [expr {2 * $length}]} {
      set pattern [expr {$pattern | ($pattern << $length)}]
    }
    dict set result $input $pattern
    incr index
  }
  return $result
}

proc eco::prove_with {net other_net stop} {
  variable input_limit
  variable cell_limit
  variable other
  array unset ::eco::window
  set other_frontier {}
  set other_count 0
  walk $other $other_net $stop other_frontier ::eco::window other_count 1
  if {$other_count > $cell_limit} {
    return 0
  }
  set eco_frontier {}
  set eco_count 0
  walk eco $net [list ::eco::paired_inside ::eco::window] eco_frontier eco_seen eco_count 1
  if {$eco_count > $cell_limit} {
    return 0
  }

  # free inputs: where the database side stopped, and ECO inputs outside its window
  set inputs $other_frontier
  foreach frontier_net $eco_frontier {
    if {![paired_inside ::eco::window $frontier_net]} {
      lappend inputs "eco $frontier_net"
    }
  }
  if {[llength $inputs] > $input_limit} {
    return 0
  }
  set patterns [exhaustive $inputs]
  array unset ::eco::${other}::exact
  array unset ::eco::eco::exact
  foreach frontier_net $other_frontier {
    set ::eco::${other}::exact($frontier_net) [dict get $patterns $frontier_net]
  }
  foreach frontier_net $eco_frontier {
    if {[paired_inside ::eco::window $frontier_net]} {
      set ::eco::eco::exact($frontier_net) [net_value $other $::eco::pair($frontier_net) exact]
    } else {
      set ::eco::eco::exact($frontier_net) [dict get $patterns "eco $frontier_net"]
    }
  }
  return [expr {[net_value eco $net exact] == [net_value $other $other_net exact]}]
}

proc eco::prove {net other_net} {
  variable other
  if {[net_value eco $net] != [net_value $other $other_net]} {
    return 0
  }
  return [expr {[prove_with $net $other_net ::eco::is_image] || [prove_with $net $other_net ::eco::never]}]
}

# two database nets alike, such as a net and its copy behind buffers
proc eco::prove_copy {tag net copy} {
  if {[net_value $tag $net] != [net_value $tag $copy]} {
    return 0
  }
  set frontier {}
  set count 0
  walk $tag $net [list ::eco::is_net $copy] frontier seen count 1
  set inputs [lsort -unique [concat $frontier [list $copy]]]
  if {$count > $::eco::cell_limit || [llength $inputs] > $::eco::input_limit} {
    return 0
  }
  set patterns [exhaustive $inputs]
  array unset ::eco::${tag}::exact
  dict for {frontier_net pattern} $patterns {
    set ::eco::${tag}::exact($frontier_net) $pattern
  }
  return [expr {[net_value $tag $net exact] == [dict get $patterns $copy]}]
}

# nets of the other netlist by value, their readers, and the cuts paired by name
proc eco::index_other {tag} {
  variable by_value
  variable pair
  variable image
  variable resolved
  variable other $tag
  array unset by_value
  array unset pair
  array unset image
  array unset resolved
  upvar #0 ::eco::${tag}::driver driver ::eco::${tag}::port port ::eco::${tag}::master master \
    ::eco::${tag}::pins pins ::eco::${tag}::readers readers
  array unset readers
  foreach net [concat [array names driver] [array names port]] {
    lappend by_value([net_value $tag $net]) $net
  }
  foreach cell [array names master] {
    set record [master_info $master($cell)]
    if {[dict get $record kind] ne "logic"} {
      continue
    }
    foreach input [dict get $record inputs] {
      if {[dict exists $pins($cell) $input]} {
        lappend readers([dict get $pins($cell) $input]) $cell
      }
    }
  }
  variable cut_net
  variable complement
  array unset cut_net
  array unset complement
  foreach net [concat [array names driver] [array names port]] {
    set key [cut_key $tag $net]
    if {$key ne ""} {
      set cut_net($key) $net
    }
  }
  upvar #0 ::eco::eco::driver eco_driver ::eco::eco::port eco_port
  foreach net [concat [array names eco_driver] [array names eco_port]] {
    set key [cut_key eco $net]
    if {[regexp {^net (.+)$} $key -> name]} {
      set cut_net($key) $name
    }
    if {$key ne "" && [info exists cut_net($key)]} {
      set pair($net) $cut_net($key)
      set image($cut_net($key)) 1
    }
  }
}

# pair an ECO net, after its inputs
# The database nets that read the inputs' pairs, and the nets behind their buffers, are tried first.
proc eco::resolve {net} {
  variable resolved
  if {[info exists resolved($net)]} {
    return
  }
  set resolved($net) 1
  if {[cut_key eco $net] ne ""} {
    return
  }
  upvar #0 ::eco::eco::driver driver ::eco::eco::master master ::eco::eco::pins pins
  lassign $driver($net) cell pin
  set near {}
  foreach argument [lindex [dict get [master_info $master($cell)] function $pin] 1] {
    if {![dict exists $pins($cell) $argument]} {
      continue
    }
    set input [dict get $pins($cell) $argument]
    resolve $input
    if {[info exists ::eco::pair($input)]} {
      lappend near {*}[other_outputs [other_outputs $::eco::pair($input)]]
    }
  }
  set value [net_value eco $net]
  if {![info exists ::eco::by_value($value)]} {
    return
  }
  set candidates {}
  foreach candidate [lsort -unique $near] {
    if {[net_value $::eco::other $candidate] == $value} {
      lappend candidates $candidate
    }
  }
  lappend candidates {*}[lrange $::eco::by_value($value) 0 3]
  foreach candidate $candidates {
    if {[prove $net $candidate]} {
      set ::eco::pair($net) $candidate
      set ::eco::image($candidate) 1
      return
    }
  }
}

proc eco::other_outputs {nets} {
  variable other
  upvar #0 ::eco::${other}::readers readers ::eco::${other}::master master ::eco::${other}::pins pins
  set result $nets
  foreach net $nets {
    if {![info exists readers($net)]} {
      continue
    }
    foreach cell $readers($net) {
      foreach output [dict get [master_info $master($cell)] outputs] {
        if {[dict exists $pins($cell) $output]} {
          lappend result [dict get $pins($cell) $output]
        }
      }
    }
  }
  return $result
}


# patch logic for synthesis
# Synthesis of the ECO revision rebuilds the changed logic in its own way, so its cones share next to no
# nets with the database even where the function is the same, and copied whole they cost far more cells than
# the patch adds. Each changed register therefore gets a patch: where the old and new next state can differ
# only under a few fixed inputs (a class code and a hit, say), the patch is a choice between the old next
# state and the new function with those inputs fixed, and synthesis keeps only what that function needs.
# Elsewhere the patch is the new cone, cut at nets that the database already has. Inputs are named by the
# database nets that they stand for (net:NAME) and outputs by their register (data:REGISTER), so that the
# synthesized patch pairs with the database by name.
proc eco::verilog_name {name} {
  return "\\$name "
}

proc eco::cone_text {tag net prefix constants names_name lines_name inputs_name} {
  upvar 1 $names_name names $lines_name lines $inputs_name inputs
  if {[info exists names($prefix,$net)]} {
    return $names($prefix,$net)
  }
  set key [cut_key $tag $net]
  if {$key eq "undriven"} {
    return "1'b0"
  }
  if {$tag eq "eco" && $key eq "" && [info exists ::eco::pair($net)]} {
    set key "net $::eco::pair($net)"
  }
  if {$key ne ""} {
    set block_net [key_net $key]
    if {[dict exists $constants $block_net]} {
      return "1'b[dict get $constants $block_net]"
    }
    set complement ""
    if {$prefix ne "eco"} {
      set complement [complement_of $block_net]
    }
    if {$complement ne ""} {
      set name "~[verilog_name net:$complement]"
      dict set inputs [verilog_name net:$complement] 1
    } else {
      set name [verilog_name net:$block_net]
      dict set inputs $name 1
    }
    set names($prefix,$net) $name
    return $name
  }
  upvar #0 ::eco::${tag}::driver driver ::eco::${tag}::master master ::eco::${tag}::pins pins
  lassign $driver($net) cell pin
  set record [master_info $master($cell)]
  set map {-1 1'b1}
  foreach argument [lindex [dict get $record function $pin] 1] {
    if {[dict exists $pins($cell) $argument]} {
      set input [cone_text $tag [dict get $pins($cell) $argument] $prefix $constants names lines inputs]
    } else {
      set input "1'b0"
    }
    lappend map "\$$argument" $input
  }
  set name "${prefix}_[array size names]"
  set names($prefix,$net) $name
  lappend lines "  wire $name;" "  assign $name = [string map $map [dict get $record text $pin]];"
  return $name
}

# complements that the database already has
# Where the database holds the complement of an input, a choice patch reads that complement, inverted, in
# place of the input. Synthesis then takes either polarity, and the old inverters serve the patch. A whole
# cone keeps its inputs, since its copy came out smaller so.
proc eco::key_net {key} {
  variable cut_net
  if {[regexp {^net (.+)$} $key -> name]} {
    return $name
  }
  return $cut_net($key)
}

proc eco::complement_of {net} {
  variable complement
  if {[info exists complement($net)]} {
    return $complement($net)
  }
  set complement($net) ""
  set inverse [expr {~[net_value block $net] & $::eco::mask_value}]
  if {![info exists ::eco::by_value($inverse)]} {
    return ""
  }
  foreach candidate $::eco::by_value($inverse) {
    set frontier {}
    set count 0
    walk block $candidate [list ::eco::is_net $net] frontier seen count 1
    array unset seen
    if {$count > $::eco::cell_limit || [llength [lsort -unique $frontier]] > $::eco::input_limit} {
      continue
    }
    set patterns [exhaustive [lsort -unique [concat $frontier [list $net]]]]
    array unset ::eco::block::exact
    dict for {frontier_net pattern} $patterns {
      set ::eco::block::exact($frontier_net) $pattern
    }
    if {[net_value block $candidate exact] == (~[dict get $patterns $net] & $::eco::mask_exact)} {
      set complement($net) $candidate
      break
    }
  }
  return $complement($net)
}

# inputs on which the old and new next state never differ
# Both cones are followed back as for a proof, to nets that the database and the ECO netlist share, and
# simulated over every combination of those nets. A net joins the choice where the two agree whenever it
# takes one value, and it is then fixed at the other in the new function. The nets are taken as free,
# which can only keep a net out of the choice, never let a wrong one in. Where the shared nets are too
# many, the database side is followed to registers and ports alone.
proc eco::choice {net old_net {free {}}} {
  set choice [choice_with $net $old_net ::eco::is_image $free]
  if {[dict size [lindex $choice 0]] == 0} {
    set choice [choice_with $net $old_net ::eco::never $free]
  }
  return $choice
}

# choice from simulation
# Where the cones have too many shared nets to take every combination, the choice is taken from the
# random and sparse patterns: a net shared with the ECO cone joins it where it holds one value in every
# pattern in which the old and new next state differ. This is not a proof, and the equivalence check of
# the final netlist decides.
proc eco::choice_simulated {net old_net free} {
  set difference {}
  set old {}
  foreach table {value sparse} {
    dict set difference $table [expr {[net_value eco $net $table] ^ [net_value block $old_net $table]}]
    dict set old $table [net_value block $old_net $table]
  }
  if {[dict get $difference sparse] == 0 && [dict get $difference value] == 0} {
    return {}
  }
  set frontier {}
  set count 0
  walk eco $net ::eco::never frontier seen count 1 inf
  set choice {}
  foreach frontier_net [lsort -unique $frontier] {
    if {![info exists ::eco::pair($frontier_net)] || $::eco::pair($frontier_net) in $free} {
      continue
    }
    set input $::eco::pair($frontier_net)
    foreach value {0 1} {
      set holds 1
      foreach table {value sparse} {
        set pattern [net_value block $input $table]
        if {$value == 0} {
          set pattern [expr {~$pattern & $::eco::mask_value}]
        }
        if {([dict get $difference $table] & ~$pattern) != 0} {
          set holds 0
        }
      }
      if {$holds} {
        dict set choice $input $value
      }
    }
  }
  if {[dict size $choice] == 0} {
    return {}
  }
  set old_value ""
  set new_value ""
  foreach constant {0 1} {
    set old_holds 1
    set new_holds 1
    foreach table {value sparse} {
      set region $::eco::mask_value
      dict for {input value} $choice {
        set pattern [net_value block $input $table]
        set region [expr {$region & ($value ? $pattern : ~$pattern)}]
      }
      set constant_region [expr {$constant ? $region : 0}]
      if {([dict get $old $table] & $region) != $constant_region} {
        set old_holds 0
      }
      if {([net_value eco $net $table] & $region) != $constant_region} {
        set new_holds 0
      }
    }
    if {$old_holds} {
      set old_value $constant
    }
    if {$new_holds} {
      set new_value $constant
    }
  }
  return [list $choice $old_value $new_value]
}

# old next state with one net held
# Where the new next state is the old one with a net of its cone held at a constant, such as a select
# whose word no longer sets a bit, the patch is a copy of the old gates between that net and the
# register alone. Candidates are tried on the random and sparse patterns, and the one with the fewest
# gates in between is taken.
proc eco::held_value {net held value table memo_name} {
  upvar 1 $memo_name memo
  if {$net eq $held} {
    return [expr {$value ? $::eco::mask_value : 0}]
  }
  if {[info exists memo($net)]} {
    return $memo($net)
  }
  upvar #0 ::eco::block::driver driver ::eco::block::master master ::eco::block::pins pins
  if {[cut_key block $net] ne ""} {
    set memo($net) [net_value block $net $table]
    return $memo($net)
  }
  lassign $driver($net) cell pin
  lassign [dict get [master_info $master($cell)] function $pin] command arguments
  set values {}
  foreach argument $arguments {
    if {[dict exists $pins($cell) $argument]} {
      lappend values [held_value [dict get $pins($cell) $argument] $held $value $table memo]
    } else {
      lappend values 0
    }
  }
  set memo($net) [expr {[$command {*}$values] & $::eco::mask_value}]
  return $memo($net)
}

proc eco::reaches {net held reach_name} {
  upvar 1 $reach_name reach
  if {[info exists reach($net)]} {
    return $reach($net)
  }
  set reach($net) [expr {$net eq $held}]
  if {!$reach($net) && [cut_key block $net] eq ""} {
    upvar #0 ::eco::block::driver driver ::eco::block::master master ::eco::block::pins pins
    lassign $driver($net) cell pin
    foreach argument [lindex [dict get [master_info $master($cell)] function $pin] 1] {
      if {[dict exists $pins($cell) $argument] && [reaches [dict get $pins($cell) $argument] $held reach]} {
        set reach($net) 1
      }
    }
  }
  return $reach($net)
}

proc eco::held_net {net old_net} {
  set target {}
  foreach table {value sparse} {
    dict set target $table [net_value eco $net $table]
  }
  if {[dict get $target value] == [net_value block $old_net value] &&
      [dict get $target sparse] == [net_value block $old_net sparse]} {
    return {}
  }
  set frontier {}
  set count 0
  array unset ::eco::held_seen
  walk block $old_net ::eco::never frontier ::eco::held_seen count 1 inf
  set best {}
  set best_size inf
  foreach candidate [array names ::eco::held_seen] {
    foreach value {0 1} {
      set matches 1
      foreach table {value sparse} {
        array unset memo
        if {[held_value $old_net $candidate $value $table memo] != [dict get $target $table]} {
          set matches 0
          break
        }
      }
      if {!$matches} {
        continue
      }
      array unset reach
      reaches $old_net $candidate reach
      set size 0
      foreach reached [array names reach] {
        incr size $reach($reached)
      }
      if {$size < $best_size} {
        set best [list $candidate $value]
        set best_size $size
      }
    }
  }
  return $best
}

proc eco::held_text {net held value reach_name names_name lines_name inputs_name} {
  upvar 1 $reach_name reach $names_name names $lines_name lines $inputs_name inputs
  if {$net eq $held} {
    return "1'b$value"
  }
  if {![info exists reach($net)] || !$reach($net)} {
    set name [verilog_name net:$net]
    dict set inputs $name 1
    return $name
  }
  if {[info exists names(held,$net)]} {
    return $names(held,$net)
  }
  upvar #0 ::eco::block::driver driver ::eco::block::master master ::eco::block::pins pins
  lassign $driver($net) cell pin
  set record [master_info $master($cell)]
  set map {-1 1'b1}
  foreach argument [lindex [dict get $record function $pin] 1] {
    if {[dict exists $pins($cell) $argument]} {
      set input [held_text [dict get $pins($cell) $argument] $held $value reach names lines inputs]
    } else {
      set input "1'b0"
    }
    lappend map "\$$argument" $input
  }
  set name "held_[array size names]"
  set names(held,$net) $name
  lappend lines "  wire $name;" "  assign $name = [string map $map [dict get $record text $pin]];"
  return $name
}

proc eco::choice_with {net old_net stop free {eco_stop ""}} {
  variable exact_limit
  array unset ::eco::window
  set old_frontier {}
  set old_count 0
  walk block $old_net $stop old_frontier ::eco::window old_count 1 inf
  set eco_frontier {}
  set eco_count 0
  if {$eco_stop eq ""} {
    set eco_stop [list ::eco::paired_inside ::eco::window]
  }
  walk eco $net $eco_stop eco_frontier eco_seen eco_count 1 inf
  set inputs $old_frontier
  foreach frontier_net $eco_frontier {
    if {![info exists ::eco::pair($frontier_net)]} {
      return {}
    }
    if {![paired_inside ::eco::window $frontier_net]} {
      lappend inputs $::eco::pair($frontier_net)
    }
  }
  set inputs [lsort -unique $inputs]
  if {[llength $inputs] > $exact_limit} {
    return {}
  }
  set patterns [exhaustive $inputs]
  array unset ::eco::block::exact
  array unset ::eco::eco::exact
  dict for {input pattern} $patterns {
    set ::eco::block::exact($input) $pattern
  }
  foreach frontier_net $eco_frontier {
    set ::eco::eco::exact($frontier_net) [net_value block $::eco::pair($frontier_net) exact]
  }
  set old [net_value block $old_net exact]
  set difference [expr {[net_value eco $net exact] ^ $old}]
  set choice {}
  set region $::eco::mask_exact
  dict for {input pattern} $patterns {
    if {$input in $free} {
      continue
    }
    if {($difference & $pattern) == 0} {
      dict set choice $input 0
      set region [expr {$region & ~$pattern}]
    } elseif {($difference & ~$pattern & $::eco::mask_exact) == 0} {
      dict set choice $input 1
      set region [expr {$region & $pattern}]
    }
    set difference [expr {$difference & $region}]
  }

  # the old next state where the choice holds, if it is constant there
  set old_value ""
  if {($old & $region) == 0} {
    set old_value 0
  } elseif {($old & $region) == $region} {
    set old_value 1
  }
  return [list $choice $old_value]
}

# choice inputs that stand with the function
# A choice input whose driver stands nearer the drivers of the function's inputs than those of the other
# choice inputs is left to the function, so that the choice and the function are each built beside their
# own inputs and only their results cross the die. The choice then covers more, which keeps it exact.
proc eco::driver_point {net} {
  if {![info exists ::eco::block::driver($net)]} {
    return ""
  }
  set inst $::eco::block::object([lindex $::eco::block::driver($net) 0])
  return [$inst getLocation]
}

proc eco::median_point {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set middle [expr {([llength $points] - 1) / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

proc eco::distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc eco::function_side {net choice} {
  array set probe_names {}
  set probe_lines {}
  set probe_inputs {}
  cone_text eco $net probe $choice probe_names probe_lines probe_inputs
  set function_points {}
  foreach name [dict keys $probe_inputs] {
    if {[regexp {^\\net:(.*) $} $name -> input] && [driver_point $input] ne ""} {
      lappend function_points [driver_point $input]
    }
  }
  set literal_points {}
  dict for {input value} $choice {
    if {[driver_point $input] ne ""} {
      dict set literal_points $input [driver_point $input]
    }
  }
  if {[llength $function_points] == 0 || [dict size $literal_points] < 2} {
    return {}
  }
  set function_centre [median_point $function_points]
  set free {}
  dict for {input point} $literal_points {
    set others [dict values [dict remove $literal_points $input]]
    if {[distance $point $function_centre] < [distance $point [median_point $others]]} {
      lappend free $input
    }
  }
  if {[llength $free] == [dict size $choice]} {
    return {}
  }
  return $free
}

# functions from the RTL's cones
# The patched RTL's cone of each changed register bit, cut at registers, comes as a module of its own
# (eco_cones.tcl). Where every input of the cone is a register of the database and every fixed input of the
# choice is among them, the function is an instance of that module, with the fixed inputs tied and the others
# read from the database, through complements that the database already has. Synthesis for area then builds
# the RTL's sums and compares anew, which takes fewer cells than a copy of the gates that synthesis for speed
# made of them. Elsewhere the function stays a copy of the gates.
proc eco::read_cones {prefix registers} {
  variable cone_of
  variable cone_module
  set index 0
  foreach register $registers {
    set path ${prefix}_$index.v
    incr index
    if {![file exists $path]} {
      utl::error FLW 213 "no cone for $register in $path"
    }
    set file [open $path r]
    set text [read $file]
    close $file
    if {![regexp {module\s+(\S+)\s*\(} $text -> module]} {
      utl::error FLW 211 "no module in $path"
    }
    set ports {}
    set output ""
    foreach {- direction port} [regexp -all -inline -line {^\s*(input|output)\s+\\(\S+)\s*;} $text] {
      if {$direction eq "input"} {
        lappend ports $port
      } elseif {$output eq ""} {
        set output $port
      } else {
        utl::error FLW 212 "$path has more than one output"
      }
    }
    set cone_of($register) [list $module $ports $output]
    set cone_module($module) [list $path $text]
  }
}

# the database net of a register bit that a cone reads, by the register's name
proc eco::register_net {port} {
  variable register_cell
  if {![info exists register_cell]} {
    array set register_cell {}
    foreach cell [array names ::eco::block::master] {
      if {[regexp {^(.*)\$_\w+$} $cell -> key] && [dict get [master_info $::eco::block::master($cell)] kind] eq "cut"} {
        set register_cell($key) $cell
      }
    }
  }
  if {![regexp {^(.*)\.q(\[\d+\])?$} $port -> word bit]} {
    return ""
  }
  if {![info exists register_cell($word$bit)] || ![dict exists $::eco::block::pins($register_cell($word$bit)) Q]} {
    return ""
  }
  return [dict get $::eco::block::pins($register_cell($word$bit)) Q]
}

proc eco::cone_instance {register prefix constants lines_name inputs_name modules_name} {
  upvar 1 $lines_name lines $inputs_name inputs $modules_name modules
  variable cone_of
  if {![info exists cone_of($register)]} {
    return ""
  }
  lassign $cone_of($register) module ports output
  set connections {}
  set tied {}
  set read {}
  foreach port $ports {
    set net [register_net $port]
    if {$net eq ""} {
      return ""
    }
    if {[dict exists $constants $net]} {
      lappend connections ".[verilog_name $port](1'b[dict get $constants $net])"
      dict set tied $net 1
      continue
    }
    set complement [complement_of $net]
    if {$complement ne ""} {
      lappend connections ".[verilog_name $port](~[verilog_name net:$complement])"
      dict set read [verilog_name net:$complement] 1
    } else {
      lappend connections ".[verilog_name $port]([verilog_name net:$net])"
      dict set read [verilog_name net:$net] 1
    }
  }
  if {[dict size $tied] != [dict size $constants]} {
    return ""
  }
  foreach name [dict keys $read] {
    dict set inputs $name 1
  }
  if {$module ni $modules} {
    lappend modules $module
  }
  set name "${prefix}_cone"
  lappend lines "  wire $name;" "  $module ${prefix}_rtl ([join $connections {, }], .[verilog_name $output]($name));"
  return $name
}

# a choice as the product of its literals, and the old next state forced by it
proc eco::select_text {choice inputs_name {complements 0}} {
  upvar 1 $inputs_name inputs
  set terms {}
  dict for {input value} $choice {
    if {$complements && !$value && [complement_of $input] ne ""} {
      set name [verilog_name net:[complement_of $input]]
      dict set inputs $name 1
      lappend terms $name
      continue
    }
    set name [verilog_name net:$input]
    dict set inputs $name 1
    lappend terms [expr {$value ? $name : "~$name"}]
  }
  return "([join $terms { & }])"
}

proc eco::forced_text {choice old_net new_value inputs_name {complements 0}} {
  upvar 1 $inputs_name inputs
  set select [select_text $choice inputs $complements]
  set old [verilog_name "net:$old_net"]
  dict set inputs $old 1
  if {$new_value} {
    return "$old | $select"
  }
  return "$old & ~$select"
}

# registers of a choice that one database net already combines
# The literals of a choice that read registers are replaced by one net of the database that equals their
# product, or its complement, where one exists, proved over every combination of those registers. The patch
# then reads that net, such as a frame's pending flag, in place of a wide product of its registers.
proc eco::is_among {nets net} {
  return [expr {$net in $nets}]
}

proc eco::joined_choice {choice} {
  set registers {}
  dict for {input value} $choice {
    if {[cut_key block $input] ne ""} {
      lappend registers $input
    }
  }
  if {[llength $registers] < 2 || [llength $registers] > $::eco::input_limit} {
    return $choice
  }
  set product $::eco::mask_value
  foreach input $registers {
    set pattern [net_value block $input]
    set product [expr {$product & ([dict get $choice $input] ? $pattern : ~$pattern)}]
  }
  foreach {polarity value} [list 1 $product 0 [expr {~$product & $::eco::mask_value}]] {
    if {![info exists ::eco::by_value($value)]} {
      continue
    }
    foreach candidate $::eco::by_value($value) {
      if {$candidate in $registers} {
        continue
      }
      set frontier {}
      set count 0
      array unset seen
      walk block $candidate [list ::eco::is_among $registers] frontier seen count 1
      if {$count > $::eco::cell_limit || [llength [lsort -unique $frontier]] > [llength $registers]} {
        continue
      }
      set outside 0
      foreach frontier_net $frontier {
        if {$frontier_net ni $registers} {
          set outside 1
        }
      }
      if {$outside} {
        continue
      }
      set patterns [exhaustive $registers]
      array unset ::eco::block::exact
      set exact $::eco::mask_exact
      dict for {input pattern} $patterns {
        set ::eco::block::exact($input) $pattern
        set exact [expr {$exact & ([dict get $choice $input] ? $pattern : ~$pattern)}]
      }
      if {!$polarity} {
        set exact [expr {~$exact & $::eco::mask_exact}]
      }
      if {[net_value block $candidate exact] == $exact} {
        set joined [dict remove $choice {*}$registers]
        dict set joined $candidate $polarity
        return $joined
      }
    }
  }
  return $choice
}

# choice that forces the old next state
# A gated patch clears or sets a register under a choice wherever it can, since that takes one
# gate a register after a choice that registers share. The register's own output is kept out of the choice,
# which would otherwise differ for each register, and the whole choice is kept, none of it left to the
# function. An input that the choice wants low is read through its complement where the database has one.
# The old cone is followed to registers and ports, and the new cone to the nets that the database already
# has, such as a frame's closure that the new logic reads, or else to registers and ports too, so that no
# input of the proof is a function of another. The new next state must then be constant under the choice,
# exactly.
proc eco::is_paired {net} {
  return [info exists ::eco::pair($net)]
}

proc eco::forced_choice {net old_net own} {
  foreach eco_stop {::eco::is_paired ""} {
    lassign [choice_with $net $old_net ::eco::never [list $own] $eco_stop] choice old_value
    if {[dict size $choice] == 0} {
      continue
    }
    set region $::eco::mask_exact
    dict for {input value} $choice {
      set pattern $::eco::block::exact($input)
      set region [expr {$region & ($value ? $pattern : ~$pattern)}]
    }
    set new [expr {[net_value eco $net exact] & $region}]
    if {$new == 0} {
      return [list $choice 0]
    }
    if {$new == $region} {
      return [list $choice 1]
    }
  }
  return ""
}

# inputs of the old next state's last gate that a choice can gate
# Where the register's old next state comes from one gate that drives nothing else, the new next state may be
# that gate with one input cleared (or set) under the choice, proved over the choice's own combinations. A
# select that many registers' gates share, such as a multiplexer's select, then takes one gate for all of
# them, in place of a gate a register. Returns the gate, pin and net of each input that can take the choice.
proc eco::gated_pins {net old_net choice new_value} {
  set old [[ord::get_db_block] findNet $old_net]
  if {$old eq "NULL" || [llength [$old getITerms]] != 2 || [llength [$old getBTerms]] != 0 ||
      ![info exists ::eco::block::driver($old_net)]} {
    return {}
  }
  lassign $::eco::block::driver($old_net) cell pin
  set record [master_info $::eco::block::master($cell)]
  if {[dict get $record kind] ne "logic"} {
    return {}
  }
  lassign [dict get $record function $pin] command arguments
  set select $::eco::mask_exact
  dict for {input value} $choice {
    set pattern $::eco::block::exact($input)
    set select [expr {$select & ($value ? $pattern : ~$pattern)}]
  }
  set wanted [expr {[net_value eco $net exact] & $::eco::mask_exact}]
  set options {}
  foreach argument $arguments {
    if {![dict exists $::eco::block::pins($cell) $argument]} {
      continue
    }
    set values {}
    foreach other $arguments {
      set value 0
      if {[dict exists $::eco::block::pins($cell) $other]} {
        set value [net_value block [dict get $::eco::block::pins($cell) $other] exact]
      }
      if {$other eq $argument} {
        set value [expr {$new_value ? ($value | $select) : ($value & ~$select)}]
      }
      lappend values $value
    }
    if {([$command {*}$values] & $::eco::mask_exact) == $wanted} {
      lappend options [list $cell $argument [dict get $::eco::block::pins($cell) $argument]]
    }
  }
  return $options
}

proc eco::write_patch {path registers {forced 0}} {
  set gated {}
  array set names {}
  set lines {}
  set inputs {}
  set modules {}
  set outputs {}
  set choices {}
  foreach register $registers {
    set net [dict get $::eco::eco::pins($register) D]
    set old_net [dict get $::eco::block::pins($register) D]
    set output [verilog_name "data:$register"]
    resolve $net
    if {$forced && [dict exists $::eco::block::pins($register) Q]} {
      set forced_choice [forced_choice $net $old_net [dict get $::eco::block::pins($register) Q]]
      if {$forced_choice ne ""} {
        lassign $forced_choice choice new_value
        set options [gated_pins $net $old_net $choice $new_value]
        set choice [joined_choice $choice]
        if {[llength $options] > 0} {
          dict set gated $register [list $options $new_value $choice]
          continue
        }
        lappend outputs $output
        lappend lines "  assign $output = [forced_text $choice $old_net $new_value inputs 1];"
        lappend choices "$register: forced to $new_value under [dict size $choice] inputs"
        continue
      }
    }
    lappend outputs $output
    set method choice
    lassign [choice $net $old_net] choice old_value
    if {[dict size $choice] == 0} {
      set held [held_net $net $old_net]
      if {[llength $held] > 0} {
        lassign $held held_net held_value
        array unset reach
        reaches $old_net $held_net reach
        lappend lines "  assign $output = [held_text $old_net $held_net $held_value reach names lines inputs];"
        lappend choices "$register: old cone with $held_net held at $held_value"
        continue
      }
      set method choice_simulated
      lassign [choice_simulated $net $old_net {}] choice old_value new_value

      # a choice under which the new next state is constant forces the old one
      if {[dict size $choice] > 0 && $new_value ne ""} {
        lappend lines "  assign $output = [forced_text $choice $old_net $new_value inputs];"
        lappend choices "$register: forced to $new_value under [dict size $choice] inputs, from simulation"
        continue
      }
    }
    if {[dict size $choice] > 0} {
      set free [function_side $net $choice]
      if {[llength $free] > 0} {
        lassign [$method $net $old_net $free] choice old_value
      }
    }
    if {[dict size $choice] == 0} {
      lappend lines "  assign $output = [cone_text eco $net eco {} names lines inputs];"
      lappend choices "$register: whole cone"
      continue
    }
    set terms {}
    dict for {input value} $choice {
      set name [verilog_name net:$input]
      dict set inputs $name 1
      lappend terms [expr {$value ? $name : "~$name"}]
    }
    set prefix "patch[llength $outputs]"
    set function [cone_instance $register $prefix $choice lines inputs modules]
    if {$function eq ""} {
      set function [cone_text eco $net $prefix $choice names lines inputs]
      set source gates
    } else {
      set source RTL
    }
    set old [verilog_name "net:$old_net"]
    dict set inputs $old 1
    # The choice and the function are kept as nets of their own, so that synthesis does not fold their
    # inputs into the last gate, which stands by the register and would draw their wires across the die.
    set select "${prefix}_select"
    lappend lines "  (* keep *) wire $select;" "  assign $select = [join $terms { & }];"
    lappend lines "  (* keep *) wire ${prefix}_function;" "  assign ${prefix}_function = $function;"
    set function "${prefix}_function"
    if {$old_value eq "0"} {
      lappend lines "  assign $output = $old | ($select & $function);"
    } elseif {$old_value eq "1"} {
      lappend lines "  assign $output = $old & (~$select | $function);"
    } else {
      lappend lines "  assign $output = $select ? $function : $old;"
    }
    lappend choices "$register: [dict size $choice] inputs fixed[expr {$method eq "choice" ? "" : ", from simulation"}],\
      function from the $source"
  }

  # gated inputs, each on the net that most registers share under the same choice
  # An output named pins:CELL/PIN,.. drives every listed pin of the database in place of the net that it
  # gates. A literal of the choice on the gated net itself, or on its complement, is left out, since the gate
  # holds it already, so that registers whose choices differ in that literal alone share one kept select, and
  # each gate is an and2 (or an or2) of the net and that select.
  if {$forced} {
    set shared {}
    dict for {register entry} $gated {
      lassign $entry options new_value choice
      foreach option $options {
        dict incr shared [list [lindex $option 2] $new_value $choice]
      }
    }
    set groups {}
    dict for {register entry} $gated {
      lassign $entry options new_value choice
      set best ""
      set best_count 0
      foreach option $options {
        set count [dict get $shared [list [lindex $option 2] $new_value $choice]]
        if {$count > $best_count} {
          set best $option
          set best_count $count
        }
      }
      lassign $best cell argument input
      dict lappend groups [list $input $new_value $choice] $cell/$argument
      lappend choices "$register: $cell/$argument gated to $new_value under [dict size $choice] inputs"
    }
    set selects {}
    dict for {key pins} $groups {
      lassign $key input new_value choice
      dict for {literal value} $choice {
        if {($literal eq $input && $value != $new_value) ||
            ($value == $new_value && [complement_of $literal] eq $input)} {
          set choice [dict remove $choice $literal]
        }
      }
      set select [select_text $choice inputs 1]
      set select [expr {$new_value ? $select : "~$select"}]
      if {![dict exists $selects $select]} {
        set wire "gate_select_[dict size $selects]"
        dict set selects $select $wire
        lappend lines "  (* keep *) wire $wire;" "  assign $wire = $select;"
      }
      set gated_net [verilog_name net:$input]
      dict set inputs $gated_net 1
      set output [verilog_name "pins:[join $pins ,]"]
      lappend outputs $output
      lappend lines "  assign $output = $gated_net [expr {$new_value ? "|" : "&"}] [dict get $selects $select];"
    }
  }

  set file [open $path w]
  puts $file "module eco_patch ([join [concat [dict keys $inputs] $outputs] {, }]);"
  foreach input [dict keys $inputs] {
    puts $file "  input $input;"
  }
  foreach output $outputs {
    puts $file "  output $output;"
  }
  puts $file [join $lines \n]
  puts $file "endmodule"
  foreach module $modules {
    puts $file [lindex $::eco::cone_module($module) 1]
  }
  close $file
  return $choices
}

# registers of the points file, whose next state changed
proc eco::read_points {path} {
  set registers {}
  set file [open $path r]
  while {[gets $file line] >= 0} {
    if {![regexp {^(.+):data$} [string trim $line] -> register]} {
      utl::error FLW 201 "unexpected point '$line' in $path"
    }
    if {![info exists ::eco::block::object($register)]} {
      utl::error FLW 202 "register $register is not in the database"
    }
    lappend registers $register
  }
  close $file
  return $registers
}
