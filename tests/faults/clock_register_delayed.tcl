# Register clocked late for clock-report

# Run from the project's root:
#   openroad -no_splash -exit tests/faults/clock_register_delayed.tcl
# Reads the stripe's clock tree database before hold repair, or FAULT_DB, and
# writes FAULT_OUT (build/faults/stripe_clock_delayed.odb) with a chain of
# FAULT_STAGES buffers between FAULT_REGISTER and its clock net.
proc option {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set source [option FAULT_DB build/stripe/results/asap7/stripe/base/4_0_cts_tree.odb]
set target [option FAULT_OUT build/faults/stripe_clock_delayed.odb]
set register [option FAULT_REGISTER {u_ring_node.data\[0\]$_DFFE_PP_}]
set stages [option FAULT_STAGES 4]
read_db $source
set block [ord::get_db_block]

# Find the register's clock pin
# The database keeps the brackets of a name escaped.
set instance [$block findInst $register]
if {$instance eq "NULL"} {
  puts "clock_register_delayed: no instance $register in $source"
  exit 1
}
set clock_pin [$instance findITerm CLK]
set clock_net [$clock_pin getNet]
puts "clock_register_delayed: $register is clocked from [$clock_net getName]"

# Insert the chain beside the register
# The buffers overlap the register, which the placement estimate accepts, so
# the chain adds its cell delays and next to no wire.
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$instance getLocation] x y
set feed $clock_net
for {set stage 1} {$stage <= $stages} {incr stage} {
  set buffer [odb::dbInst_create $block $master fault_clock_delay_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block fault_clock_delay_net_$stage]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  set feed $net
}
$clock_pin disconnect
$clock_pin connect $feed
puts "clock_register_delayed: $register now sits behind $stages BUFx2 stages"

file mkdir [file dirname $target]
write_db $target
puts "clock_register_delayed: wrote $target"
