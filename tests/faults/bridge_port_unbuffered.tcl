# Top port wired past its buffer

# Run from the project's root on the placed top:
#   openroad -exit -no_splash tests/faults/bridge_port_unbuffered.tcl
# The port check must stop with FLW-0903.
read_db build/bridge/placed.odb
set block [ord::get_db_block]

# Move the loads of link_data[0]'s buffer onto the port's own net
set port_net [[$block findBTerm {link_data[0]}] getNet]
set buffer [[lindex [$port_net getITerms] 0] getInst]
puts "Bypassing [$buffer getName]"
foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $port_net
  }
}
odb::dbInst_destroy $buffer

source flow/scripts/bridge_port_check.tcl
