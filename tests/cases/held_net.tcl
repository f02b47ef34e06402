# The start holds the net on the first pin that the gated patch takes over, so the stage that adds cells must stop
# on the held net's lost pin.
read_db $::env(START_ODB)
set block [ord::get_db_block]

lassign [split $::env(HELD_PIN) /] name pin
set inst [$block findInst $name]
if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
  error "no pin $::env(HELD_PIN) in $::env(START_ODB)"
}
set net [[$inst findITerm $pin] getNet]
$net setDoNotTouch 1
puts "net [$net getName] on $::env(HELD_PIN) held"

write_db $::env(HELD_ODB)
