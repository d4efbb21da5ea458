# Moves one core trunk tap buffer 1.5 mm west, so that the clock scripts must fail.
source flow/lib/util.tcl
read_db $::env(DATABASE)
set inst [[ord::get_db_block] findInst core_trunk_drive2]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x - 1500000}] $y
$inst setPlacementStatus FIRM
puts "core_trunk_drive2 moved from [expr {$x / 1000.0}] to [expr {($x - 1500000) / 1000.0}] um"
write_db $::env(OUTPUT)
