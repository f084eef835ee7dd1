# Bridge clock balance on the structure

set block [ord::get_db_block]

proc balance_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc balance_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

proc balance_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Return where a register's branch can be delayed alone
# That is the clock pin of its clock gate, or the input on the tap's net of
# the tree builder's branch that reaches it.
proc balance_point {iterm} {
  set current $iterm
  set point $iterm
  while 1 {
    set driver [balance_driver [$current getNet]]
    if {$driver eq ""} {
      return $point
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    if {[string match clkstruct_* [$inst getName]]} {
      return $point
    }
    set next [balance_input $inst]
    if {$next eq ""} {
      return $point
    }
    if {![string match clkpad_* [$inst getName]]} {
      if {[balance_feeds_gate [$current getNet]]} {
        return $point
      }
      set point $next
    }
    set current $next
  }
}

# Return whether a clock net reaches a clock gate
proc balance_feeds_gate {net} {
  set name [$net getName]
  if {[dict exists $::balance_gate_nets $name]} {
    return [dict get $::balance_gate_nets $name]
  }
  set result 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set result 1
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set output [balance_output_net $inst]
      if {$output ne "NULL" && [balance_feeds_gate $output]} {
        set result 1
      }
    }
    if {$result} {
      break
    }
  }
  dict set ::balance_gate_nets $name $result
  return $result
}

# Return the mean arrival of pins at both corners, without derate
proc balance_mean {pins} {
  set late 0.0
  set early 0.0
  foreach pin $pins {
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
  }
  set count [llength $pins]
  return [list [expr {$late / $count}] [expr {$early / $count}]]
}

# Group every register of a clock by its delay point
proc balance_groups {clock} {
  set ::balance_gate_nets [dict create]
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDFH* [get_property $cell ref_name]]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set point [balance_point $iterm]
    dict lappend groups [list [[$point getInst] getName] [[$point getMTerm] getName]] $pin
  }
  return $groups
}

# Delays of the pad cells at SS and FF, stacked in a chain
# RVT buffers take about 1.9 times as long at SS as at FF and LVT buffers
# about 1.75 times, so chains that mix them meet a need at both corners.
set balance_palette {
  BUFx24_ASAP7_75t_R {32.5 17.4}
  BUFx16f_ASAP7_75t_R {26.0 13.8}
  BUFx12f_ASAP7_75t_R {22.5 11.7}
  BUFx4_ASAP7_75t_R {32.9 16.8}
  BUFx24_ASAP7_75t_L {26.0 14.8}
  BUFx12f_ASAP7_75t_L {18.0 10.0}
  BUFx4_ASAP7_75t_L {25.8 14.1}
}

# Return every choice of a number of cells, with repeats
proc balance_multisets {cells length} {
  if {$length == 0} {
    return [list {}]
  }
  set result {}
  foreach cell $cells index [lsearch -all $cells *] {
    foreach rest [balance_multisets [lrange $cells $index end] [expr {$length - 1}]] {
      lappend result [concat [list $cell] $rest]
    }
  }
  return $result
}

# Return every chain of pad cells with its delays, shortest first
# Chains of up to three cells take any pad cell, longer ones the two cells
# of the largest delay alone, which keeps the search short.
proc balance_chains {palette} {
  set chains {}
  foreach length {0 1 2 3 4 5 6 7} {
    set cells [expr {$length <= 3 ? [dict keys $palette] : {BUFx24_ASAP7_75t_R BUFx24_ASAP7_75t_L}}]
    foreach chain [balance_multisets $cells $length] {
      lappend chains [list $chain {*}[balance_predict $palette $chain]]
    }
  }
  return $chains
}

# Return the chain whose delays come nearest to a need at both corners, and its error
proc balance_choose {chains need_late need_early scale_late scale_early} {
  set best {}
  set best_error ""
  foreach entry $chains {
    lassign $entry chain late early
    set error [expr {max(abs($need_late - $late * $scale_late), abs($need_early - $early * $scale_early))}]
    if {$best_error eq "" || $error < $best_error - 0.5} {
      set best $chain
      set best_error $error
    }
  }
  return [list $best $best_error]
}

# Return the predicted delays of a chain
proc balance_predict {palette chain} {
  set late 0.0
  set early 0.0
  foreach cell $chain {
    lassign [dict get $palette $cell] cell_late cell_early
    set late [expr {$late + $cell_late}]
    set early [expr {$early + $cell_early}]
  }
  return [list $late $early]
}

# Return how a point's chain came out against its prediction, at both corners
proc balance_scale {palette point actual} {
  if {![dict exists $::balance_cells $point]} {
    return {1.0 1.0}
  }
  lassign [balance_predict $palette [dict get $::balance_cells $point]] late early
  if {$late <= 0} {
    return {1.0 1.0}
  }
  return [list [expr {[lindex $actual 0] / $late}] [expr {[lindex $actual 1] / $early}]]
}

# Delay a point by a chain of cells, replacing an earlier chain
proc balance_pad_chain {point chain} {
  set block [ord::get_db_block]
  lassign $point inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  set name clkpad_[regsub -all {[^A-Za-z0-9]+} $inst_name _]
  set net [$iterm getNet]

  # Remove the earlier chain
  set driver [balance_driver $net]
  while {$driver ne "" && [string match ${name}_* [[$driver getInst] getName]]} {
    set inst [$driver getInst]
    set feed [[balance_input $inst] getNet]
    $iterm disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    $iterm connect $feed
    set net $feed
    set driver [balance_driver $net]
  }

  lassign [$iterm getAvgXY] found x y
  set stage 0
  foreach master $chain {
    incr stage
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_${stage}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    $iterm disconnect
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    set net $output
  }
}

# Return the delay of a point's chain at both corners, or zeros
proc balance_chain_delay {point} {
  set block [ord::get_db_block]
  lassign $point inst_name term_name
  set iterm [[$block findInst $inst_name] findITerm $term_name]
  set name clkpad_[regsub -all {[^A-Za-z0-9]+} $inst_name _]
  set first [$block findInst ${name}_1]
  if {$first eq "NULL"} {
    return {0.0 0.0}
  }
  set end [balance_pin $iterm]
  set start [get_pins [$first getName]/A]
  return [list [expr {[get_property $end arrival_max_rise] - [get_property $start arrival_max_rise]}] \
    [expr {[get_property $end arrival_min_rise] - [get_property $start arrival_min_rise]}]]
}
