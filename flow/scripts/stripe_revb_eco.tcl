# Stripe revision B ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Load the signed-off stripe with sign-off's extraction at each corner
read_db $::env(ECO_SOURCE)

# Read the extraction ahead of the constraints
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read. Picked before the wires are
# read, it can be another register than sign-off's, and a port path's slack
# then differs from sign-off's by tens of ps.
source $::env(PLATFORM_DIR)/setRC.tcl
proc revb_read_extraction {} {
  read_spef -corner slow $::env(REVB_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(REVB_SPEF_DIR)/FF.spef
}
revb_read_extraction

# Read the constraints with the tree built
set ::clock_tree_built 1
source $::env(STRIPE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set status_of {}
set master_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER}} {
    continue
  }
  dict set status_of [$inst getName] [$inst getPlacementStatus]
  dict set master_of [$inst getName] [[$inst getMaster] getName]
}

# Write the routed netlist for the patch generator
source [file join [file dirname [info script]] netlist_dump.tcl]
set dump_file $::env(RESULTS_DIR)/revb_routed.txt
revb_dump_netlist $dump_file

# Derive the patch from the changed synthesis
set patch_file $::env(RESULTS_DIR)/revb_patch.tcl
exec $::env(REVB_PYTHON) $::env(REVB_PATCH_SCRIPT) --routed $dump_file --synth $::env(REVB_SYNTH) \
  --liberty {*}$::env(SLOW_LIB_FILES) --tcl $patch_file --report $::env(REPORTS_DIR)/revb_patch.txt \
  >@ stdout 2>@ stderr

# Free the filler sites
# The patch is repaired on estimated wires and then routed globally anew
# (see below).
source $::env(FASTROUTE_TCL)
remove_fillers

# Patch operations
# Every net whose pins change is recorded for the reroute.
namespace eval revb {
  variable touched {}
  variable created {}
  variable block [ord::get_db_block]
}

proc revb::mark {net} {
  variable touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

proc revb::net {name} {
  variable block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 981 "No net $name for the patch"
  }
  return $net
}

proc revb::attach {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 982 "No pin $pin on [$inst getName]"
  }
  mark [$iterm getNet]
  $iterm disconnect
  set net [net $name]
  $iterm connect $net
  mark $net
}

proc revb::connect {name pin net_name} {
  variable block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 983 "No instance $name for the patch"
  }
  attach $inst $pin $net_name
}

proc revb::remove {name} {
  variable block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 984 "No instance $name to remove"
  }
  foreach iterm [$inst getITerms] {
    mark [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

# Take a spare or create a cell, and connect it
proc revb::place {name master x y pins spare register} {
  variable block
  variable created
  if {$spare ne ""} {
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
      utl::error FLW 985 "No spare $spare"
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getName] ne "CLK"} {
        mark [$iterm getNet]
        $iterm disconnect
      }
    }
    # Keep the renamed spare among the start cells, so that it stays locked
    if {$register ne ""} {
      upvar #0 status_of status_of master_of master_of
      dict set status_of $register [dict get $status_of $spare]
      dict set master_of $register [dict get $master_of $spare]
      dict unset status_of $spare
      dict unset master_of $spare
      $inst rename $register
    }
  } else {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
      utl::error FLW 986 "No master $master"
    }
    set inst [odb::dbInst_create $block $cell [expr {$register ne "" ? $register : $name}]]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    lappend created [$inst getName]
  }
  dict for {pin net_name} $pins {
    attach $inst $pin $net_name
  }
  return $inst
}

# Apply the patch
source $patch_file
utl::info FLW 987 "Patch created [llength $revb::created] cells"

# Trace a clock pin to its port, and tell whether a clock gate lies on the way
proc revb::clock_root {iterm} {
  set gated 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set source ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set source $other
      }
    }
    if {$source eq ""} {
      break
    }
    set inst [$source getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getSigType] ni {POWER GROUND}} {
        lappend inputs $other
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list "" $gated]
}

# Find the chained scan flip-flops of clk, and those on ungated leaves
set chained {}
set ungated {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] eq "NULL"
      || [string match spare_* [$inst getName]] || [lsearch -exact $::revb_flops [$inst getName]] >= 0} {
    continue
  }
  lassign [revb::clock_root [$inst findITerm CLK]] port gated
  if {$port ne "clk"} {
    continue
  }
  lappend chained $inst
  if {!$gated} {
    lappend ungated $inst
  }
}

proc revb::nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach other $candidates {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# Put each new flip-flop on a clock leaf and into the nearest chain
# A spare flip-flop keeps the ungated leaf that it was built on. A new one
# takes the leaf net of the nearest flip-flop clocked straight from clk.
foreach name $::revb_flops {
  set flop [$block findInst $name]
  if {[[$flop findITerm CLK] getNet] eq "NULL"} {
    set leaf [revb::nearest $flop $ungated]
    [$flop findITerm CLK] connect [[$leaf findITerm CLK] getNet]
  }
  lassign [revb::clock_root [$flop findITerm CLK]] port gated
  if {$port ne "clk" || $gated} {
    utl::error FLW 997 "Flip-flop $name is not on an ungated leaf of clk"
  }
  set neighbour [revb::nearest $flop $chained]
  revb::attach $flop SE [[[$neighbour findITerm SE] getNet] getName]
  set link [[$neighbour findITerm SI] getNet]
  revb::attach $flop SI [$link getName]
  revb::attach $neighbour SI [[[$flop findITerm QN] getNet] getName]
  utl::info FLW 988 "Flip-flop $name on clock net [[[$flop findITerm CLK] getNet] getName], scan ahead of [$neighbour getName]"
}

# Remove the tie cells that no spare reads any more
foreach inst [$block getInsts] {
  if {![string match spare_*_tie [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm L] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
}

# Remove the nets that the patch left empty
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset revb::touched [$net getName]
    odb::dbNet_destroy $net
  }
}
global_connect

report_worst_slack -max
report_worst_slack -min

# Estimate the wires of the nets whose pins changed
# Sign-off's extraction has no parasitics for the patch's new nets, and those
# of a net that gained or lost pins miss the wires to its new pins, so the
# repair would see the new cells drive their pins' capacitance alone. These
# nets are estimated from placement, and so is every net that the repair
# changes; the others keep the extraction, which is read again over the
# estimate of every net that sets the estimator up. No global route is open
# meanwhile: the routed stripe's guides do not reach every pin that the routes
# reach, and the repair stops on such a net when the guides are open.
estimate_parasitics -placement
revb_read_extraction
set estimated 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {![dict exists $revb::touched [$db_net getName]] || [$db_net isSpecial]
      || [$db_net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  est::estimate_parasitic_net $net
  incr estimated
}
if {$estimated == 0} {
  utl::error FLW 969 "No net whose pins changed was found for the estimate"
}
utl::info FLW 968 "Estimated the wires of $estimated nets from placement"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# Repair slew, setup and hold
# The patch's cells are not yet legalised, and their routed wires can run
# longer than the estimate, so slew and capacitance keep the routed repair's
# margin of revision A. Hold repair may not trade away the setup slack.
repair_design -slew_margin $::env(STRIPE_ECO_SLEW_MARGIN) -cap_margin $::env(STRIPE_ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(REVB_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(REVB_HOLD_MARGIN) -setup_margin 0 -verbose
report_worst_slack -max
report_worst_slack -min
report_tns

# Check the repaired netlist against the changed synthesis
revb_check_netlist $::env(RESULTS_DIR)/revb_patched.txt

# Count what changed and collect the nets whose pins changed
set added 0
set resized 0
set removed 0
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {[[$inst getMaster] getType] in {CORE_SPACER}} {
    continue
  }
  if {![dict exists $master_of $name]} {
    incr added
  } elseif {[dict get $master_of $name] eq [[$inst getMaster] getName]} {
    continue
  } else {
    incr resized
  }
  foreach iterm [$inst getITerms] {
    revb::mark [$iterm getNet]
  }
}
foreach name [dict keys $master_of] {
  if {![dict exists $present $name]} {
    incr removed
  }
}
utl::info FLW 989 "Cells added $added, resized $resized, removed $removed"

# Place the new and resized cells around the others
# Every cell that keeps its master is locked, so no untouched wire loses a pin.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $master_of $name] && [dict get $master_of $name] eq [[$inst getMaster] getName]
      && ![$inst isFixed]} {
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

# Take up the wires of the nets whose pins changed, or of every signal net
# Rerouting only the changed nets of this patch left 454 router violations
# after three passes and then stopped with DRT-1231 on pins of untouched
# flip-flops near the new cells. With REVB_REROUTE = all, every signal net is
# routed again along its kept guides, as the revision A hold repair does, and
# only the clock nets keep their wires.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  if {$::env(REVB_REROUTE) ne "all" && ![dict exists $revb::touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 990 "Rerouting $rerouted nets, [dict size $revb::touched] of them with changed pins"

# Route every net globally again
# The nets changed before any global route was opened, and an incremental
# route then takes none of them (run record 030: the detailed route left
# nets unrouted). A whole global route gives every signal net new guides;
# the clock nets keep their wires. Every net must come out with guides.
global_route -allow_congestion
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  utl::error FLW 967 "[llength $unguided] nets have no global route, first [lindex $unguided 0]"
}
utl::info FLW 966 "Every net with two or more pins has a global route"
set_thread_count $::env(NUM_CORES)
set drc_report $::env(REPORTS_DIR)/6_0_revb_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
if {![design_is_routed]} {
  utl::error FLW 993 "Nets are left unrouted after the ECO"
}

# Stop on any router violation
set violations 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
if {$violations} {
  utl::error FLW 994 "$violations router violations remain after the ECO"
}

# Fill the rows again and write the database for the final report
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(REVB_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 995 "Wrote $::env(RESULTS_DIR)/6_1_fill.odb"
