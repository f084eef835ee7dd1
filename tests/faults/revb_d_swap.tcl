# Deliberate bad input for the revision B logic check
# Swaps the data inputs of two bits of the new refusal count in the patched
# stripe, so the count no longer counts.

set source_db [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/stripe_revb/final.odb"}]
read_db $source_db
set block [ord::get_db_block]

# Find the two count bits
set pins {}
foreach bit {0 1} {
  set flop ""
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string match "u_write_queue.wait_count\\\[$bit\\\]*" $plain]} {
      set flop $inst
    }
  }
  if {$flop eq ""} {
    error "revb_d_swap: no flip-flop for wait_count\[$bit\] in $source_db"
  }
  lappend pins [$flop findITerm D]
}

# Swap their nets
lassign $pins first second
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "revb_d_swap: swapped the D nets of [[$first getInst] getName] and [[$second getInst] getName]"

file mkdir build/faults
write_db build/faults/stripe_revb_d_swap.odb
puts "revb_d_swap: wrote build/faults/stripe_revb_d_swap.odb"
