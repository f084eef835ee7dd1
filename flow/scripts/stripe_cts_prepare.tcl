# Stripe before the clock tree

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, but the tree is routed on M4 to
# M6, and M5 has 19 ohm/um.
set_wire_rc -clock -layer M5

# Take the banks off the clock
# The tree builder would put the banks on a macro tree of their own, clocked
# apart from the registers. They join the register tree once it is built.
set banks 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {[$clock_pin getNet] eq "NULL"} {
    utl::error FLW 961 "Bank [$inst getName] has no clock"
  }
  $clock_pin disconnect
  incr banks
}
if {$banks != 12} {
  utl::error FLW 962 "Expected 12 banks, found $banks"
}
utl::info FLW 963 "Took $banks banks off the clock for tree synthesis"
