# Bridge after the clock tree

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the output net of an instance
proc bridge_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Return the driver of a net, or an empty string
proc bridge_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return the mean clock arrival of pins, as {late ps early ps}
# Late is the slow corner's and early the fast corner's.
proc bridge_arrival {pins} {
  set late 0.0
  set early 0.0
  foreach pin $pins {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  set count [llength $pins]
  return [list late [expr {$late / $count}] early [expr {$early / $count}]]
}

# Return the centre of a pin or a port in DBU
proc bridge_point {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$term getAvgXY] found x y
  return [list $x $y]
}

# Drive pins from a net through a new chain of buffers, and return the chain
# The buffers are spread evenly from the start to the end point. A chain built
# before for the same pins is given as old and is removed first.
proc bridge_drive {name feed sinks start end stages master old} {
  set block [ord::get_db_block]
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $old {
    set net [bridge_output_net $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }

  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 944 "No master $master"
  }
  lassign $start start_x start_y
  lassign $end end_x end_y
  set net $feed
  set chain {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $cell ${name}_$stage]
    set x [expr {round($start_x + ($end_x - $start_x) * double($stage) / $stages)}]
    set y [expr {round($start_y + ($end_y - $start_y) * double($stage) / $stages)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net_$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend chain $buffer
    set net $output
  }
  foreach iterm $sinks {
    $iterm connect $net
  }
  return $chain
}

# Move the tree builder's leaf buffers among their flip-flops
# The builder leaves a leaf buffer where its branch of the H-tree ends, which
# can lie tens of um from the flip-flops that it was given, so that its whole
# load hangs at the far end of one wire. A leaf buffer, with the builder's
# dummy loads on its net, moves to the middle of its flip-flops' box when it
# stands farther than the reach from it. The balance below measures the moved
# branches, and the legaliser places them.
proc bridge_place_leaves {reach} {
  set moved 0
  set worst 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [bridge_output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    set xs {}
    set ys {}
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[string match clkload* [$sink getName]]} {
        lappend loads $sink
        continue
      }
      if {![string match SDFH* [[$sink getMaster] getName]]} {
        set leaf 0
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {!$leaf || [llength $xs] == 0} {
      continue
    }
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set box [$inst getBBox]
    set distance [ord::dbu_to_microns [expr {abs($centre_x - ([$box xMin] + [$box xMax]) / 2) \
      + abs($centre_y - ([$box yMin] + [$box yMax]) / 2)}]]
    if {$distance <= $reach} {
      continue
    }
    foreach cell [concat [list $inst] $loads] {
      set master [$cell getMaster]
      $cell setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
      $cell setPlacementStatus PLACED
    }
    set worst [expr {max($worst, $distance)}]
    incr moved
  }
  utl::info FLW 998 [format "Moved %d leaf buffers among their flip-flops, the farthest from %.1f um" $moved $worst]
}
bridge_place_leaves $::env(BRIDGE_LEAF_REACH)
estimate_parasitics -placement

# Balance the top's registers to the stripes' port registers
# Every clock gate and every ungated branch of the tree builder's gets a chain
# of pad cells, and the stripes' pin buffers a common one, chosen together so
# that the top's registers meet the stripes' port registers at both corners.
# Each round measures every branch before it changes any.
source flow/scripts/bridge_clock_balance.tcl
set chains [balance_chains $balance_palette]
set lags [lrange $chains 0 $::env(BRIDGE_BALANCE_LAGS)]
set ::balance_cells [dict create]
unset_timing_derate

# Read the stripe's port register insertion at each corner
proc balance_insertion {clock} {
  set values {}
  foreach corner {slow fast} {
    set file $::env(STRIPE_VIEWS)/stripe_port_clock_$corner.txt
    if {![file readable $file]} {
      utl::error FLW 986 "Cannot read $file"
    }
    set stream [open $file r]
    set found ""
    foreach line [split [read $stream] "\n"] {
      if {[lindex $line 0] eq $clock} {
        set found [lindex $line 2]
      }
    }
    close $stream
    if {$found eq ""} {
      utl::error FLW 987 "$file gives no $clock"
    }
    lappend values $found
  }
  return $values
}

foreach clock {clk ring_clk} {
  lassign [balance_insertion $clock] insertion_late insertion_early
  set stripe_points [lmap index {0 1 2 3} {list clkstruct_${clock}_pin$index A}]
  set stripe_pins [lmap index {0 1 2 3} {get_pins u_stripe$index/$clock}]
  for {set round 1} {$round <= $::env(BRIDGE_BALANCE_ROUNDS)} {incr round} {
    estimate_parasitics -placement

    # Measure every branch without its chain
    set bases [dict create]
    set scales [dict create]
    set worst_late 0.0
    set worst_early 0.0
    set groups [balance_groups $clock]
    lassign [balance_mean $stripe_pins] pin_late pin_early
    set target_late [expr {$pin_late + $insertion_late}]
    set target_early [expr {$pin_early + $insertion_early}]
    dict for {point pins} $groups {
      lassign [balance_mean $pins] late early
      set worst_late [expr {max($worst_late, abs($late - $target_late))}]
      set worst_early [expr {max($worst_early, abs($early - $target_early))}]
      set actual [balance_chain_delay $point]
      dict set bases $point [list [expr {$late - [lindex $actual 0]}] [expr {$early - [lindex $actual 1]}]]
      dict set scales $point [balance_scale $balance_palette $point $actual]
    }
    set actual {0.0 0.0}
    foreach point $stripe_points {
      lassign [balance_chain_delay $point] late early
      set actual [list [expr {[lindex $actual 0] + $late / 4.0}] [expr {[lindex $actual 1] + $early / 4.0}]]
    }
    set stripe_scale [balance_scale $balance_palette [lindex $stripe_points 0] $actual]
    set pin_base_late [expr {$pin_late - [lindex $actual 0]}]
    set pin_base_early [expr {$pin_early - [lindex $actual 1]}]
    utl::info FLW 983 [format "%s round %d: stripes' port registers at %.1f ps at SS and %.1f ps at FF, top branches within %.1f and %.1f ps of them" \
      $clock $round $target_late $target_early $worst_late $worst_early]
    if {$round == $::env(BRIDGE_BALANCE_ROUNDS)} {
      break
    }

    # Choose the stripes' lag that leaves the least error over all branches
    # Of the lags within 2 ps of the least error, the shortest is taken, which
    # keeps the insertion down, and the present lag stays unless another is
    # clearly better.
    set results {}
    foreach lag $lags {
      lassign $lag lag_chain lag_late lag_early
      set late [expr {$pin_base_late + $lag_late * [lindex $stripe_scale 0] + $insertion_late}]
      set early [expr {$pin_base_early + $lag_early * [lindex $stripe_scale 1] + $insertion_early}]
      set worst 0.0
      set choice [dict create]
      dict for {point base} $bases {
        lassign [dict get $scales $point] scale_late scale_early
        set need_late [expr {$late - [lindex $base 0]}]
        set need_early [expr {$early - [lindex $base 1]}]
        lassign [balance_choose $chains $need_late $need_early $scale_late $scale_early] chain error

        # Keep a chain unless another is clearly better
        if {[dict exists $::balance_cells $point]} {
          set old [dict get $::balance_cells $point]
          lassign [balance_predict $balance_palette $old] old_late old_early
          set old_error [expr {max(abs($need_late - $old_late * $scale_late), abs($need_early - $old_early * $scale_early))}]
          if {$old_error < $error + 2.0} {
            set chain $old
            set error $old_error
          }
        }
        set worst [expr {max($worst, $error)}]
        dict set choice $point $chain
      }
      lappend results [list $lag_chain $worst $choice $lag_late]
    }
    set least [tcl::mathfunc::min {*}[lmap result $results {lindex $result 1}]]
    set best ""
    set current_lag {}
    if {[dict exists $::balance_cells [lindex $stripe_points 0]]} {
      set current_lag [dict get $::balance_cells [lindex $stripe_points 0]]
    }
    foreach result $results {
      lassign $result lag_chain worst choice lag_late
      if {$worst > $least + 2.0} {
        continue
      }
      if {$lag_chain eq $current_lag} {
        set best $result
        break
      }
      if {$best eq "" || $lag_late < [lindex $best 3]} {
        set best $result
      }
    }
    lassign $best lag_chain worst choice
    utl::info FLW 988 [format "%s round %d: stripe lag %s, worst branch error %.1f ps expected" \
      $clock $round [expr {[llength $lag_chain] ? [join $lag_chain +] : "none"}] $worst]

    # Change the chains that differ
    set changed 0
    foreach point $stripe_points {
      dict set choice $point $lag_chain
    }
    dict for {point chain} $choice {
      set old {}
      if {[dict exists $::balance_cells $point]} {
        set old [dict get $::balance_cells $point]
      }
      if {$chain ne $old} {
        balance_pad_chain $point $chain
        dict set ::balance_cells $point $chain
        incr changed
      }
    }
    utl::info FLW 989 "$clock round $round: $changed chains changed"
    if {!$changed} {
      break
    }
  }
}

# Find the memories and the registers
set clock_net [[$block findBTerm clk] getNet]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeregfile_64x64 fakeram7_128x64}} {
    lappend memories $inst
  }
}
if {[llength $memories] != 3} {
  utl::error FLW 948 "Expected 3 memories"
}
set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend registers $pin
  }
}

# Give each memory the nearest clock gate's feed
# Clock gates stand beside their registers all over the strip, and their clk
# nets arrive well ahead of the registers.
set feeds {}
set pending [list $clock_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match clkstruct_*_pin* [$inst getName]]} {
      continue
    }
    if {[string match BUF* $master]} {
      set output [bridge_output_net $inst]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {[string match ICG* $master]} {
      lappend feeds $iterm
    }
  }
}
if {![llength $feeds]} {
  utl::error FLW 951 "No ungated clk net feeds a clock gate"
}
set banks {}
foreach inst $memories {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend pins $iterm
    }
  }
  lassign [bridge_point [lindex $pins 0]] pin_x pin_y
  set nearest ""
  set best 0
  foreach feed $feeds {
    lassign [bridge_point $feed] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $feed
      set best $distance
    }
  }

  # End the chain clear of the memory's halo, on its pin side
  set box [$inst getBBox]
  set offset [ord::microns_to_dbu 2.5]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set end_x [expr {[$box xMax] + $offset}]
  } else {
    set end_x [expr {[$box xMin] - $offset}]
  }
  set clock_pins [lmap iterm $pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  dict set banks $name [dict create inst $inst pins $pins clock_pins $clock_pins \
    feed $nearest start [bridge_point $nearest] end [list $end_x $pin_y] chain {} stages 2 error {} done 0]
}

# Clock the memories with the registers
# Each chain is lengthened or shortened by one stage while that brings the
# memory closer to the registers' mean arrival at both corners.
dict for {name bank} $banks {
  dict set banks $name chain [bridge_drive clkbuf_memory_$name [[dict get $bank feed] getNet] \
    [dict get $bank pins] [dict get $bank start] [dict get $bank end] 2 BUFx4_ASAP7_75t_R {}]
}
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set mean [bridge_arrival $registers]
  set changed 0
  dict for {name bank} $banks {
    if {[dict get $bank done]} {
      continue
    }
    set latency [bridge_arrival [lindex [dict get $bank clock_pins] 0]]
    set error 0
    set late 0
    foreach side {late early} {
      set offset [expr {[dict get $latency $side] - [dict get $mean $side]}]
      set error [expr {max($error, abs($offset))}]
      set late [expr {$late + $offset}]
    }
    set stages [dict get $bank stages]
    set previous [dict get $bank error]

    # Go back one stage once a change made it worse
    if {$previous ne "" && $error >= [lindex $previous 1]} {
      set stages [lindex $previous 0]
      dict set bank done 1
    } else {
      dict set bank error [list $stages $error]
      set stages [expr {$late > 0 ? $stages - 1 : $stages + 1}]
      if {$stages < 1 || $stages > 8} {
        set stages [dict get $bank stages]
        dict set bank done 1
      }
    }
    if {$stages != [dict get $bank stages]} {
      dict set bank chain [bridge_drive clkbuf_memory_$name [[dict get $bank feed] getNet] \
        [dict get $bank pins] [dict get $bank start] [dict get $bank end] $stages BUFx4_ASAP7_75t_R \
        [dict get $bank chain]]
      dict set bank stages $stages
      set changed 1
    }
    dict set banks $name $bank
  }
  if {!$changed} {
    break
  }
}

# Legalise the new buffers
global_connect
detailed_placement
estimate_parasitics -placement

# Order the scan chains along the tree
# Placement chained the flip-flops by location, so most scan links join two
# leaves. Such a link pays the derates below the leaves' common point, and
# the tree step would need thousands of hold buffers for them.
source flow/scripts/scan_reorder.tcl
source flow/scripts/bridge_scan_ends.tcl
estimate_parasitics -placement

# Measure the port budgets against the built tree
# The constraints were read with ideal clocks, so every port still counts
# from the clock source. Reading them again with the tree built refers each
# port to the register nearest the mean clock arrival.
set ::clock_tree_built 1
source $::env(BRIDGE_SDC)
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns

# Free the port buffers for repair
# Hold repair of a scan input inserts its buffer at the port, which fails on a
# dont_touch port buffer (RSZ-3009). The ports are checked for their buffers
# after the repair.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
    }
  }
}

# Free the hold buffer cells
# An HB cell gives several times the delay of a BUFx2 for its area, so the
# scan links between leaf clusters need far fewer cells. They stay barred in
# synthesis and placement with the other weak cells.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Keep the tree before its repair for the clock checks
write_db $::env(RESULTS_DIR)/4_0_cts_tree.odb

# Repair setup and hold against the tree
# The resizer stops at a fifth of the cell count in new buffers, which the
# top's hold repair can pass, so the bound is raised.
repair_timing_helper -hold_margin $::env(BRIDGE_CTS_HOLD_MARGIN) -max_buffer_percent 35
source flow/scripts/bridge_port_check.tcl

# Legalise the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired tree
report_worst_slack -max
report_worst_slack -min
report_tns
set ::enable_stage "clock tree"
source flow/scripts/bridge_enable_check.tcl
