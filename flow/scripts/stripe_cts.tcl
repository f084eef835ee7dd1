# Stripe after the clock tree

set block [ord::get_db_block]

# Print the cell count, the standard cell area and the hold misses
proc stripe_tally {stage} {
  set cells 0
  set area 0.0
  set hold 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAP* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[string match hold* [$inst getName]]} {
      incr hold
    }
  }
  set microns [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  utl::info FLW 976 [format "%s: %d cells, %.1f um2, %d hold buffers, %d hold misses, worst hold %.1f ps, worst setup %.1f ps" \
    $stage $cells [expr {$area / $microns / $microns}] $hold [sta::endpoint_violation_count min] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

# Measure the port budgets against the built tree
# The constraints were read with ideal clocks, so every port still counts
# from the clock source. Reading them again with the tree built refers each
# port to the register nearest the mean clock arrival.
set ::clock_tree_built 1
source $::env(STRIPE_SDC)
estimate_parasitics -placement
stripe_tally "Tree"

# Return the driver of a net, or an empty string
proc stripe_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return the output net of an instance
proc stripe_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Return the mean clock arrival of pins, as {late ps early ps}
# Late is the slow corner's and early the fast corner's.
proc stripe_arrival {pins} {
  set late 0.0
  set early 0.0
  foreach pin $pins {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  set count [llength $pins]
  return [list late [expr {$late / $count}] early [expr {$early / $count}]]
}

# Rebuild a bank's clock chain with a number of stages, and return its buffers
# The first buffer stands at a clock gate's clk pin and the last beside the
# bank's clock pin, with the rest spread evenly between them. A chain whose
# first buffer stood away from the gate hung its first wire on the gate's net
# and made that gate's registers the latest of the stripe.
proc stripe_bank_chain {bank stages master} {
  set block [ord::get_db_block]
  set clock_iterm [[dict get $bank inst] findITerm clk]
  $clock_iterm disconnect
  foreach inst [dict get $bank chain] {
    set net [stripe_output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  set feed [dict get $bank feed]
  set master [[ord::get_db] findMaster $master]
  lassign [$feed getAvgXY] found start_x start_y
  lassign [dict get $bank end] end_x end_y
  set index [dict get $bank index]
  set net [$feed getNet]
  set chain {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $master clkbuf_bank_${index}_$stage]
    set fraction [expr {$stages > 1 ? double($stage - 1) / ($stages - 1) : 0.0}]
    set x [expr {round($start_x + ($end_x - $start_x) * $fraction)}]
    set y [expr {round($start_y + ($end_y - $start_y) * $fraction)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clk_bank_${index}_$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend chain $buffer
    set net $output
  }
  $clock_iterm connect $net
  return $chain
}

# Find the clock pins of the gates on ungated clk nets
# Clock gates stand beside their registers all over the core, and their
# clk nets arrive well ahead of the registers.
set feeds {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [stripe_output_net $inst]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {[string match ICG* $master]} {
      lappend feeds $iterm
    }
  }
}
if {![llength $feeds]} {
  utl::error FLW 964 "No ungated clk net feeds a clock gate"
}

# Give each bank the nearest feed
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set clock_iterm [$inst findITerm clk]
  if {[$clock_iterm getNet] ne "NULL"} {
    continue
  }
  if {![regexp {store\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 965 "Bank [$inst getName] has no index"
  }
  lassign [$clock_iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set best 0
  foreach feed $feeds {
    lassign [$feed getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $feed
      set best $distance
    }
  }

  # End the chain in the channel, clear of the bank's halo
  set bank_box [$inst getBBox]
  set offset [ord::microns_to_dbu 2.5]
  if {$pin_x > ([$bank_box xMin] + [$bank_box xMax]) / 2} {
    set end_x [expr {$pin_x + $offset}]
  } else {
    set end_x [expr {$pin_x - $offset}]
  }
  set clock_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name==clk"]
  dict set banks $index [dict create index $index inst $inst clock_pin $clock_pin feed $nearest \
    end [list $end_x $pin_y] chain {} stages 0 master {} error {}]
}
if {[dict size $banks] != 12} {
  utl::error FLW 966 "Found [dict size $banks] unclocked banks of 12"
}

# Clock the banks with the registers
# Every chain length from one to six stages is tried with each buffer of
# STRIPE_BANK_BUFFERS, all banks at once, and each bank keeps the one that
# brings it nearest the registers' mean arrival at both corners. Whole stages
# of one size step by up to 60 ps on the longer chains. A bank clocked early
# would cost the pick loop, which ends at the bank pins, and one clocked late
# costs hold at its pins.
set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend registers $pin
  }
}
foreach stages {1 2 3 4 5 6} {
  foreach master $::env(STRIPE_BANK_BUFFERS) {
    dict for {index bank} $banks {
      dict set banks $index chain [stripe_bank_chain $bank $stages $master]
    }
    estimate_parasitics -placement
    set mean [stripe_arrival $registers]
    dict for {index bank} $banks {
      set latency [stripe_arrival [dict get $bank clock_pin]]
      set error 0
      foreach side {late early} {
        set error [expr {max($error, abs([dict get $latency $side] - [dict get $mean $side]))}]
      }
      set best [dict get $bank error]
      if {$best eq "" || $error < [lindex $best 0]} {
        dict set banks $index error [list $error $stages $master]
      }
    }
  }
}
dict for {index bank} $banks {
  lassign [dict get $bank error] error stages master
  dict set banks $index chain [stripe_bank_chain $bank $stages $master]
  dict set banks $index stages $stages
  dict set banks $index master $master
}
estimate_parasitics -placement
set mean [stripe_arrival $registers]
dict for {index bank} $banks {
  set latency [stripe_arrival [dict get $bank clock_pin]]
  utl::info FLW 967 [format "Bank %s clocked through %d %s, %.1f ps late and %.1f ps early, registers %.1f and %.1f" \
    $index [dict get $bank stages] [dict get $bank master] [dict get $latency late] [dict get $latency early] \
    [dict get $mean late] [dict get $mean early]]
}
global_connect
detailed_placement
estimate_parasitics -placement
stripe_tally "Bank clocks"

# Order the scan chains along the tree
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# Measure the port budgets again with the bank chains in place
source $::env(STRIPE_SDC)
stripe_tally "Reordered chains"

# Report the tree before repair
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns

# Free the hold buffer cells
# An HB cell gives several times the delay of a BUFx2 for its area, so the
# scan links between leaf clusters need far fewer cells. They stay barred in
# synthesis and placement with the other weak cells.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Keep the tree before its repair for the clock checks
write_db $::env(RESULTS_DIR)/4_0_cts_tree.odb

# Repair setup and hold against the tree
# The resizer stops at a fifth of the cell count in new buffers, which the
# hold repair of about 2,100 endpoints reached once, so the bound is raised.
repair_timing_helper -hold_margin $::env(STRIPE_CTS_HOLD_MARGIN) -max_buffer_percent 35

# Legalise the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired tree
stripe_tally "Tree repair"
report_worst_slack -max
report_worst_slack -min
report_tns
