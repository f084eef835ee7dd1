# Bridge incremental repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
set source_dir $::env(ECO_SOURCE)

# Load the routed top with sign-off's extraction at each corner
# The repair then sees every wire that it leaves alone as sign-off does.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb

# Read the extraction ahead of the constraints
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read. Picked before the wires were
# read, it was another register than sign-off's, and a port path's hold read
# 69 ps at SS in the repair and -1.4 ps at sign-off (run 21).
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef

# Read the constraints with the tree built
set ::clock_tree_built 1
source $::env(BRIDGE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -max
report_worst_slack -min
report_tns

set block [ord::get_db_block]
source [file join [file dirname [info script]] bridge_wire_sum.tcl]

# Tell whether a cell keeps its layout
# A threshold swap changes only the implant, so the cell's pins and wires stay.
proc bridge_same_layout {inst master_of} {
  set name [$inst getName]
  if {![dict exists $master_of $name]} {
    return 0
  }
  set pattern {_ASAP7_75t_(R|L|SL)$}
  set before [regsub $pattern [dict get $master_of $name] {}]
  set after [regsub $pattern [[$inst getMaster] getName] {}]
  return [expr {$before eq $after}]
}

# List a cell's signal pins with their nets
proc bridge_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}

# Mark a net touched, or dropped once the repair has removed it
proc bridge_touch {name} {
  upvar touched touched dropped dropped
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    dict set dropped $name 1
  } elseif {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set touched $name $net
  }
}

# Note every cell's place and pins, and every wire
# A pin swap keeps the cell but moves nets between its pins, and a removed
# buffer joins two nets, so the changed nets are found from the pins.
set status_of {}
set master_of {}
set pins_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  dict set status_of $name [$inst getPlacementStatus]
  dict set master_of $name [[$inst getMaster] getName]
  dict set pins_of $name [bridge_pins $inst]
}
set sum_of {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set sum_of [$net getName] [bridge_wire_sum $net]
  }
}

# Hold the clock network
# Every clock net keeps its wires, so the repair may not buffer one.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    lappend clock_nets $net
    set_dont_touch [get_nets -quiet [$net getName]]
  }
}
utl::info FLW 931 "Holding [llength $clock_nets] clock nets"

# Repair slew, setup and hold
source $::env(FASTROUTE_TCL)
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(BRIDGE_ECO2_SLEW_MARGIN) -cap_margin $::env(BRIDGE_ECO2_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(BRIDGE_ECO2_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(BRIDGE_ECO2_HOLD_MARGIN) -setup_margin 0 -verbose
report_worst_slack -max
report_worst_slack -min
report_tns

# Put back the size of any cell on a clock net
# Its clock pin would move, and the clock net's wires with it.
set restored 0
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![bridge_same_layout $inst $master_of]} {
      replace_cell [$inst getName] [dict get $master_of [$inst getName]]
      incr restored
    }
  }
}
utl::info FLW 930 "Put back the size of $restored cells on clock nets"
report_worst_slack -max
report_worst_slack -min

# Find the changed cells and every net on their pins, before and after
set touched {}
set dropped {}
set added 0
set resized 0
set swapped 0
set rewired 0
set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set pins [bridge_pins $inst]
  if {[bridge_same_layout $inst $master_of]} {
    if {[dict get $master_of $name] ne [[$inst getMaster] getName]} {
      incr swapped
    }
    set before [dict get $pins_of $name]
    if {$pins eq $before} {
      continue
    }

    # Touch only the nets that changed pins, the cell's clock net stays
    incr rewired
    dict for {pin net_name} $pins {
      if {![dict exists $before $pin] || [dict get $before $pin] ne $net_name} {
        bridge_touch $net_name
      }
    }
    dict for {pin net_name} $before {
      if {![dict exists $pins $pin] || [dict get $pins $pin] ne $net_name} {
        bridge_touch $net_name
      }
    }
    continue
  } elseif {[dict exists $master_of $name]} {
    incr resized
  } else {
    incr added
  }
  foreach {pin net_name} $pins {
    bridge_touch $net_name
  }
  if {[dict exists $pins_of $name]} {
    foreach {pin net_name} [dict get $pins_of $name] {
      bridge_touch $net_name
    }
  }
}
dict for {name pins} $pins_of {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    foreach {pin net_name} $pins {
      bridge_touch $net_name
    }
  }
}
utl::info FLW 932 "Repair added $added cells, removed $removed, resized $resized and rewired $rewired, swapped the threshold of $swapped, touched [dict size $touched] nets and removed [dict size $dropped]"
foreach net $clock_nets {
  if {[dict exists $touched [$net getName]]} {
    utl::error FLW 933 "Repair changed a cell on clock net [$net getName]"
  }
}

# Place the new and resized cells around the others
# Every unchanged cell is locked, so no kept wire loses its pins.
foreach inst [$block getInsts] {
  if {[dict exists $status_of [$inst getName]] && [bridge_same_layout $inst $master_of] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status_of $name]} {
    $inst setPlacementStatus [dict get $status_of $name]
  }
}

# Remove the wires of the touched nets
# Every other net keeps its wires, and the scratch session holds them.
set cleared 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 942 "Removed the wires of $cleared of [dict size $touched] touched nets"
global_route -end_incremental -allow_congestion

# Touch every other net that lost its wires
# On run 23's top, 72 nets whose pins had not changed lost their wires in
# the placement or the incremental global route, so they are routed again.
set unwired 0
dict for {name sum} $sum_of {
  if {[dict exists $touched $name] || [dict exists $dropped $name]} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [bridge_wire_sum $net] ne $sum} {
    bridge_touch $name
    incr unwired
  }
}
utl::info FLW 1101 "[dict size $touched] nets to route, $unwired of them lost their wires without a change of pins"
foreach net $clock_nets {
  if {[dict exists $touched [$net getName]]} {
    utl::error FLW 933 "Clock net [$net getName] lost its wires"
  }
}

# Write the patched top, its guides and the nets to route
# The held list names each untouched net with its sum before the repair.
write_db $::env(RESULTS_DIR)/6_0_eco_patched.odb
write_def $::env(RESULTS_DIR)/6_0_eco_patched.def
write_guides $::env(RESULTS_DIR)/6_0_eco_patched.guide
set stream [open $::env(RESULTS_DIR)/6_0_eco_changed.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $stream $name
}
close $stream
set held {}
set clocks 0
dict for {name sum} $sum_of {
  if {[dict exists $touched $name] || [dict exists $dropped $name]} {
    continue
  }
  lappend held $name $sum
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} {
    incr clocks
  }
}
set stream [open $::env(RESULTS_DIR)/6_0_eco_held.txt w]
puts $stream $held
close $stream
utl::info FLW 936 "Holding the wires of [expr {[llength $held] / 2}] nets, $clocks of them clock nets"
utl::info FLW 924 "Wrote $::env(RESULTS_DIR)/6_0_eco_patched.odb"
