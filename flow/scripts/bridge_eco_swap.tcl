# Bridge threshold swaps on the routed database
# The last repair of the top. It reads sign-off's own extraction of the second
# repair's result and may only swap a cell's threshold, which keeps the cell's
# layout: no cell moves, no wire changes, so the extraction stays true. Each
# session is one round: it times the database as sign-off would, swaps, and
# writes the swaps into a fresh copy for the next round.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(BRIDGE_SWAP_DB)
set round $::env(BRIDGE_SWAP_ROUND)
read_db $database

# Read the extraction ahead of the constraints, as the second repair does
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef

# Read the constraints with the tree built
set ::clock_tree_built 1
source $::env(BRIDGE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Slack in ps, whatever the libraries' time unit
proc bridge_ps {value} {
  return [expr {$value * [sta::unit_scale time] * 1e12}]
}
lassign [list [bridge_ps [worst_slack -max]] [bridge_ps [worst_slack -min]]] setup hold
utl::info FLW 970 [format "Round %d: setup %+.1f ps, hold %+.1f ps, TNS %.1f ps" $round \
  $setup $hold [bridge_ps [total_negative_slack -max]]]

# Undo the swaps that cost hold
# A faster cell can shorten a hold path. Where the rounds so far lowered hold
# below the floor, every swapped cell whose own hold slack is below it goes
# back to its threshold and is kept from swapping again, and the round ends
# there. The floor is the larger of BRIDGE_SWAP_HOLD_FLOOR and the margin
# that paths across a stripe's edge keep (BRIDGE_SWAP_EDGE_HOLD_FLOOR, in
# the Floorplan chapter), held for every swapped cell alike. Where no
# swapped cell is below it, the swaps did not cause the loss and the stage
# fails.
set start_file $::env(RESULTS_DIR)/6_0_swap_start.txt
set swaps_file $::env(RESULTS_DIR)/6_0_swaps.txt
set kept_file $::env(RESULTS_DIR)/6_0_swap_kept.txt
if {$round == 1} {
  set stream [open $start_file w]
  puts $stream $hold
  close $stream
  close [open $swaps_file w]
  close [open $kept_file w]
}
proc bridge_lines {file} {
  set stream [open $file]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  return [lsearch -all -inline -not -exact $lines ""]
}
set hold_start [string trim [lindex [bridge_lines $start_file] 0]]
set kept [bridge_lines $kept_file]
set floor [expr {max($::env(BRIDGE_SWAP_HOLD_FLOOR), $::env(BRIDGE_SWAP_EDGE_HOLD_FLOOR))}]
if {$hold < $hold_start - 0.1 && $hold < $floor} {
  set undo {}
  foreach line [bridge_lines $swaps_file] {
    lassign $line name before after
    if {$name in $kept || [dict exists $undo $name]} {
      continue
    }
    set worst ""
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set slack [bridge_ps [get_property $pin slack_min]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne "" && $worst < $floor} {
      dict set undo $name [list $before $worst]
    }
  }
  if {![dict size $undo]} {
    utl::error FLW 975 [format "Hold fell from %+.1f ps to %+.1f ps, and no swapped cell is below %.1f ps" \
      $hold_start $hold $floor]
  }

  # Write the undone swaps into a fresh copy, and keep the cells from swapping again
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $database
  set routed_block [[$routed getChip] getBlock]
  set stream [open $kept_file a]
  dict for {name entry} $undo {
    lassign $entry before worst
    set inst [$routed_block findInst $name]
    set master [$routed findMaster $before]
    if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
      utl::error FLW 1141 "Cannot return $name to $before"
    }
    puts $stream $name
    utl::info FLW 1142 [format "Returned %s to %s, its hold %+.1f ps below the floor of %.1f ps" $name $before $worst $floor]
  }
  close $stream
  odb::write_db $routed $::env(RESULTS_DIR)/6_1_fill.odb
  utl::info FLW 1143 "Round $round returned [dict size $undo] cells to their thresholds"
  exit
}

# Stop once setup has its margin or the rounds are spent
set done_file $::env(RESULTS_DIR)/6_0_swap_done.txt
file delete -force $done_file
if {$setup >= $::env(BRIDGE_SWAP_SETUP_MARGIN) || $round > $::env(BRIDGE_SWAP_ROUNDS)} {
  set stream [open $done_file w]
  puts $stream $round
  close $stream
  if {$database ne "$::env(RESULTS_DIR)/6_1_fill.odb"} {
    file copy -force $database $::env(RESULTS_DIR)/6_1_fill.odb
  }
  utl::info FLW 1134 "No more swaps after round [expr {$round - 1}]"
  exit
}

set block [ord::get_db_block]
set master_of {}
foreach inst [$block getInsts] {
  dict set master_of [$inst getName] [[$inst getMaster] getName]
}

# Hold the clock network and the cells whose swaps were undone
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    set_dont_touch [get_nets -quiet [$net getName]]
  }
}
foreach name $kept {
  set_dont_touch [get_cells $name]
}

# Swap thresholds only
# The resizer's swap needs the incremental global router open, or it crashes
# in addDirtyNet. Its guides are not written and no wire is routed.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -setup -setup_margin $::env(BRIDGE_SWAP_SETUP_MARGIN) -sequence "vt_swap" -verbose

# Hold every cell to its layout
# A swap keeps the name of the cell's function and size and changes only the
# threshold suffix. Anything else would need a route.
set count [llength [$block getInsts]]
if {$count != [dict size $master_of]} {
  utl::error FLW 971 "The swaps changed the number of cells from [dict size $master_of] to $count"
}
set swapped {}
set pattern {_ASAP7_75t_(R|L|SL)$}
foreach inst [$block getInsts] {
  set before [dict get $master_of [$inst getName]]
  set after [[$inst getMaster] getName]
  if {$before eq $after} {
    continue
  }
  if {[regsub $pattern $before {}] ne [regsub $pattern $after {}]} {
    utl::error FLW 972 "Cell [$inst getName] changed from $before to $after, not by its threshold"
  }
  lappend swapped "[$inst getName] $before $after"
}
utl::info FLW 973 "Round $round swapped the threshold of [llength $swapped] cells"
set stream [open $swaps_file a]
foreach entry $swapped {
  utl::info FLW 974 "Swapped $entry"
  puts $stream $entry
}
close $stream
if {![llength $swapped]} {
  set stream [open $done_file w]
  puts $stream $round
  close $stream
}

# Write the swaps into a fresh copy of the routed top
# This session's own figures after the swaps are not trusted, since they can
# read tens of ps above a new session's and sign-off's. With the incremental
# global router open, the resizer also drops the wires of every net on a cell
# that it swaps, so this session's database is not written. The copy keeps
# every wire, since a threshold swap keeps the cell's pins.
set routed [odb::dbDatabase_create]
odb::read_db $routed $database
set routed_block [[$routed getChip] getBlock]
foreach entry $swapped {
  lassign $entry name before after
  set inst [$routed_block findInst $name]
  set master [$routed findMaster $after]
  if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
    utl::error FLW 1130 "Cannot swap $name to $after in the routed top"
  }
}
odb::write_db $routed $::env(RESULTS_DIR)/6_1_fill.odb
utl::info FLW 976 "Wrote $::env(RESULTS_DIR)/6_1_fill.odb"
