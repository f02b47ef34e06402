# next-state cones of the changed registers, from the patched RTL
# The reference of the patched RTL keeps the RTL's operators, such as sums and compares, which synthesis for
# area builds far smaller than it can rebuild them from the gates of a netlist made for speed. Each changed
# register bit gets a module of its own, eco_cone_N.v after its line N in the points file: every register
# becomes an input for each bit, named by its word, ".q" and the bit, and the module's one output is the
# changed bit's next state. The step stops where the reference holds registers with an enable or a
# synchronous reset, whose next state is not their data input alone, and where a cone reaches a memory,
# latch, clock gate or other cell that is not logic.
set reference $::env(ECO_REFERENCE)
set points $::env(ECO_POINTS)
set prefix $::env(ECO_CONES)

# a name as a selection pattern, with its brackets taken literally
proc pattern {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

yosys read_verilog -icells $reference
yosys hierarchy -top hawkmoth
yosys select -assert-none t:\$*dffe* t:\$sdff* t:\$aldff* t:\$dffsr*
yosys expose -evert-dff
yosys delete -port i:*.c
yosys splitnets -ports
yosys design -save cut

set file [open $points r]
set registers {}
while {[gets $file line] >= 0} {
  if {![regexp {^(.+?)(\[(\d+)\])?\$_\w+:data$} [string trim $line] -> word - bit]} {
    error "unexpected point '$line'"
  }
  lappend registers [list $word $bit]
}
close $file

set index 0
foreach register $registers {
  lassign $register word bit
  set port [expr {$bit eq "" ? "$word.d" : "$word.d\[$bit\]"}]
  yosys design -load cut
  yosys select -assert-count 1 o:[pattern $port]
  yosys delete -port o:* o:[pattern $port] %d
  yosys opt_clean -purge
  yosys select -set used o:* %ci*
  yosys delete -port i:* @used %d
  yosys opt_clean -purge
  yosys select -assert-none t:* t:\$* %d t:\$mem* %u t:\$*latch* %u t:\$*ff* %u t:\$sr* %u
  yosys rename hawkmoth eco_cone_$index
  yosys write_verilog -noattr ${prefix}_$index.v
  incr index
}
