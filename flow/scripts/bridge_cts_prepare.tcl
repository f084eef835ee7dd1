# Bridge before the clock tree

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, but the tree is routed on M4 to
# M7, and M5 has 19 ohm/um.
set_wire_rc -clock -layer M5

# Take the memories and the stripes off the core clock
# The tree builder would put them on a macro tree of their own, clocked apart
# from the registers. The memories join the register tree once it is built,
# and the stripes hang on the structure below.
set memory_pins 0
set stripe_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {fakeregfile_64x64 fakeram7_128x64}} {
    set names [expr {$master eq "fakeregfile_64x64" ? {wclk rclk} : {clk}}]
  } elseif {$master eq "stripe"} {
    set names {clk}
  } else {
    continue
  }
  foreach name $names {
    set clock_pin [$inst findITerm $name]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      utl::error FLW 941 "[$inst getName] has no clock on $name"
    }
    $clock_pin disconnect
    if {$master eq "stripe"} {
      incr stripe_pins
    } else {
      incr memory_pins
    }
  }
}
if {$memory_pins != 4 || $stripe_pins != 4} {
  utl::error FLW 942 "Expected 4 memory and 4 stripe clock pins, found $memory_pins and $stripe_pins"
}
utl::info FLW 943 "Took $memory_pins memory and $stripe_pins stripe clock pins off clk for tree synthesis"

# Build the clock structure and leave only the leaves below it to the tree builder
# The builder is given the taps and the clock gates' nets as its roots, so it
# builds nothing above the taps.
source flow/scripts/bridge_clock_structure.tcl
set ::env(CTS_ARGS) [list -sink_clustering_enable -clk_nets [join [concat $::structure_tap_nets $::structure_gate_nets] " "]]
utl::info FLW 982 "Tree builder roots: [llength $::structure_tap_nets] taps and [llength $::structure_gate_nets] clock gates"
