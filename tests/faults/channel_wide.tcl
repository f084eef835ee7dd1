# Bad input for check-final
# Moves the east stripe 2 um further east in a copy of the top, so its channel
# grows past 10 um. FAULT_DB names the source database.
set source [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/bridge/final.odb"}]
read_db $source
set stripe [[ord::get_db_block] findInst u_stripe3]
lassign [$stripe getLocation] x y
$stripe setPlacementStatus PLACED
$stripe setLocation [expr {$x + 2000}] $y
$stripe setPlacementStatus FIRM
puts "channel_wide: u_stripe3 moved from $x to [expr {$x + 2000}]"
file mkdir build/faults
write_db build/faults/bridge_channel_wide.odb
