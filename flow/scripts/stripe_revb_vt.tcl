# Stripe revision B setup repair by threshold swaps

# Load the routed patch with its own extraction at each corner
# repair_timing is not used here: each of its swaps reaches the global router,
# which takes up the wires of the swapped cell's nets.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb

# Read the extraction ahead of the constraints
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read. Picked before the wires are
# read, it can be another register than sign-off's, and a port path's slack
# then differs from sign-off's by tens of ps.
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Read the constraints with the tree built
set ::clock_tree_built 1
source $::env(STRIPE_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set db [ord::get_db]
set setup_margin $::env(REVB_SETUP_MARGIN)
set hold_margin $::env(REVB_HOLD_MARGIN)

proc worst_setup {} {
  with_output_to_variable text {report_worst_slack -max}
  if {![regexp {worst slack max (\S+)} $text -> slack]} {
    utl::error FLW 978 "Unread worst slack: $text"
  }
  return $slack
}

proc worst_hold {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Take RVT cells of the failing paths in path order, and keep each swap to LVT
# that costs no setup and leaves every path through the cell its hold margin
# A swap keeps the cell's footprint and pins, so every wire stays as routed.
# The cells also lie on the short paths into the bank pins, which need 55 ps
# of hold, so the swaps must be checked one at a time.
set tried {}
set swapped 0
for {set round 1} {$round <= $::env(REVB_VT_ROUNDS)} {incr round} {
  set worst [worst_setup]
  if {$worst >= $setup_margin} {
    break
  }
  with_output_to_variable text "report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $setup_margin -format full"
  set kept 0
  set held 0
  set slower 0
  foreach line [split $text \n] {
    if {![regexp {[\^v] (\S+)/\S+ \((\S+)_ASAP7_75t_R\)\s*$} $line -> name base]} {
      continue
    }
    if {[dict exists $tried $name]} {
      continue
    }
    dict set tried $name 1
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    set faster [$db findMaster ${base}_ASAP7_75t_L]
    if {$inst eq "NULL" || $faster eq "NULL" || [$inst isDoNotTouch]} {
      continue
    }
    set excluded 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern [$faster getName]]} {
        set excluded 1
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set excluded 1
      }
    }
    if {$excluded} {
      continue
    }

    set before [worst_setup]
    set cell [get_cells [$inst getName]]
    set original [get_lib_cells -of_objects $cell]
    replace_cell $cell [lindex [get_lib_cells */[$faster getName]] 0]
    set hold [worst_hold $inst]
    if {$hold ne "" && $hold < $hold_margin} {
      replace_cell $cell $original
      incr held
      continue
    }
    if {[worst_setup] < $before - 0.5} {
      replace_cell $cell $original
      incr slower
      continue
    }
    incr kept
  }
  incr swapped $kept
  utl::info FLW 979 "Round $round: kept $kept swaps, undid $held for hold and $slower for setup, worst setup slack [worst_setup]"
  if {$kept == 0} {
    break
  }
}
utl::info FLW 980 "Swapped the threshold of $swapped cells"
report_worst_slack -max
report_worst_slack -min

write_db $::env(RESULTS_DIR)/6_1_fill.odb
