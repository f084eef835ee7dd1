# Nets that a routed repair changed
#
# A repair adds, sizes, swaps and removes cells. A net whose pins changed (a
# pin added or removed, or a pin on a cell that moved or took another master)
# needs its wire again; every other wire stays. eco_snapshot records each signal
# net's pins and each cell's master and place before the repair, and
# eco_free_changed removes the wires of the nets that differ afterwards.

proc eco_signal_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getId]
  }
  foreach bterm [$net getBTerms] {
    lappend pins b[$bterm getId]
  }
  return [lsort $pins]
}

# A threshold swap changes only the implant (ASAP7's R, L and SL cells share
# their layout), so it leaves the cell's pins and wires as they were.
proc eco_inst_layout {inst} {
  set master [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
  return [list $master [$inst getLocation] [$inst getOrient]]
}

proc eco_snapshot {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[eco_signal_net $net]} {
      dict set nets [$net getName] [eco_net_pins $net]
    }
  }
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [eco_inst_layout $inst]
  }
  return [list $nets $insts]
}

# Remove the wires of every changed net; skip_clocks leaves the clock nets
# (a repair that may not touch them checks that apart). Returns the count.
proc eco_free_changed {block snapshot skip_clocks} {
  lassign $snapshot nets insts
  set changed {}
  foreach net [$block getNets] {
    if {![eco_signal_net $net]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net]} {
      dict set changed $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts $name] && [dict get $insts $name] eq [eco_inst_layout $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [eco_signal_net $net]} {
        dict set changed [$net getName] $net
      }
    }
  }
  set freed 0
  dict for {name net} $changed {
    if {$skip_clocks && [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  utl::info FLW 1200 "[dict size $changed] nets changed pins; freed the wires of $freed"
  return $freed
}
