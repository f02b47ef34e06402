set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set macro sky130_sram_2kbyte_1rw1r_32x512_8
set out [lindex $argv 0]
file mkdir $out

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# liberty with a 0.5 ns limit on the address and mask pins
# The typical view limits the slew at the address and mask pins to 0.04 ns, which no cell meets at the slow
# corner and which stops the repair of the design. The flow holds them instead to the 0.5 ns that the same
# view gives its other pins.
set liberty [read_text $kit/lib/${macro}_TT_1p8V_25C.lib]
set limits [regsub -all -line {^(\s*max_transition\s*:\s*)0\.04(\s*;)} $liberty {\10.5\2} liberty]
if {$limits != 3} {
  puts stderr "expected 3 pin limits of 0.04 ns in the SRAM view, found $limits"
  exit 1
}
write_text $out/${macro}_TT_1p8V_25C.lib $liberty

# lef with antenna gate area on every input
# The LEF states no gate area, so antenna repair would see no gate behind these pins. The value is that of
# a small cell input.
set lef [read_text $kit/lef/${macro}.lef]
regsub -all {(DIRECTION INPUT ;\n)} $lef "\\1      ANTENNAGATEAREA 0.06 ;\n" lef
write_text $out/${macro}.lef $lef
