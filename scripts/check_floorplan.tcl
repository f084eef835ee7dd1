# Floorplan and scan check

namespace eval check {
  variable failures 0
  variable dbu 1000
  variable stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
}

# Print one result and count a failure
proc check::result {level item passed text} {
  variable failures
  if {$passed} {
    puts "check_floorplan: $level $item: $text: pass"
  } else {
    puts "check_floorplan: $level $item: $text: FAIL"
    incr failures
  }
}

proc check::microns {value} {
  variable dbu
  return [expr {double($value) / $dbu}]
}

# Fill and decap cells count in no area
proc check::spacer {master} {
  return [expr {[$master getType] eq "CORE_SPACER"}]
}

# Read the flow settings of a level
proc check::settings {level} {
  set path flow/$level/config.mk
  if {![file exists $path]} {
    error "no flow settings at $path"
  }
  set settings {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*export\s+([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

# Return the nets reached from a net through buffers
proc check::buffered {net} {
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $nets} {
          lappend nets [$output getNet]
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Trace an input pin back through buffers to a port name, or an empty string
proc check::source_port {iterm} {
  set net [$iterm getNet]
  set steps 0
  while {$net ne "NULL" && [incr steps] < 100} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Check the chains of a level against its scan settings
proc check::scan {level block settings} {
  set limit [dict get $settings SCAN_CHAIN_LIMIT]
  set chains {}
  set clock ""
  foreach word [dict get $settings SCAN_CHAINS] {
    if {[string is integer -strict $word]} {
      lappend chains $word $clock
    } else {
      set clock $word
    }
  }

  set visited {}
  foreach {index clock} $chains {
    set start [$block findBTerm "scan_in\[$index\]"]
    set stop [$block findBTerm "scan_out\[$index\]"]
    if {$start eq "NULL" || $stop eq "NULL" || [$start getNet] eq "NULL"} {
      result $level "scan chain $index" 0 "no scan_in or scan_out port"
      continue
    }
    set net [$start getNet]
    set length 0
    set wrong_clock 0
    set last ""
    set ended 0
    set problem ""
    while {$length <= 4 * $limit} {
      set inputs {}
      set reached_port 0
      foreach reached [buffered $net] {
        foreach bterm [$reached getBTerms] {
          if {$bterm eq $stop} {
            set reached_port 1
          }
        }
        foreach iterm [$reached getITerms] {
          if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend inputs $iterm
          }
        }
      }
      if {[llength $inputs] == 0 && $reached_port} {
        set ended 1
        break
      }
      if {[llength $inputs] != 1 || $reached_port} {
        set problem "branches after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
        break
      }
      set flop [[lindex $inputs 0] getInst]
      if {[dict exists $visited $flop]} {
        set problem "meets [$flop getName] twice"
        break
      }
      dict set visited $flop $index
      incr length
      if {[source_port [$flop findITerm CLK]] ne $clock} {
        incr wrong_clock
      }
      set last $flop
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set problem "stops at [$flop getName]"
        break
      }
    }
    if {!$ended} {
      result $level "scan chain $index" 0 [expr {$problem eq "" ? "does not reach scan_out\[$index\]" : $problem}]
      continue
    }
    result $level "scan chain $index" [expr {$length > 0 && $length <= $limit}] "$length flip-flops on $clock, at most $limit"
    result $level "scan chain $index clock" [expr {$wrong_clock == 0}] "$wrong_clock flip-flops off $clock"
    result $level "scan chain $index end" [expr {![string match *sync.stage1* [$last getName]]}] "ends on [$last getName]"
  }

  # Check that every scan flip-flop is in a chain and every test enable on scan_en
  set missing 0
  set loose 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    if {[string match SDFH* $master] && ![dict exists $visited $inst]} {
      incr missing
    }
    if {[regexp {^(SDFH|ICG)} $master] && [source_port [$inst findITerm SE]] ne "scan_en"} {
      incr loose
    }
  }
  result $level "scan coverage" [expr {$missing == 0}] "$missing scan flip-flops in no chain"
  result $level "scan enable" [expr {$loose == 0}] "$loose test enables not on scan_en"
}

# Check that no standard cell enters a macro's halo, and that macros overlap nothing
proc check::halos {level block settings} {
  variable dbu
  set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
  set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    } elseif {![string match TAPCELL* [[$inst getMaster] getName]] && ![spacer [$inst getMaster]]} {
      lappend cells $inst
    }
  }
  set intruders 0
  set overlaps 0
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach cell $cells {
      set other [$cell getBBox]
      if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
        incr intruders
      }
    }
    foreach other $macros {
      if {$other eq $macro} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box xMax] > [$box xMin] && [$other_box xMin] < [$box xMax]
          && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
        incr overlaps
      }
    }
  }
  result $level "halos" [expr {$intruders == 0}] "$intruders standard cells inside a macro's halo of [microns $halo_x] um"
  result $level "macro overlap" [expr {$overlaps == 0}] "[expr {$overlaps / 2}] overlapping macro pairs"
  set core [$block getCoreArea]
  set outside 0
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      incr outside
    }
  }
  result $level "macros in core" [expr {$outside == 0}] "$outside macros outside the core"
}

# Return the side of the die that a port's pin lies on
proc check::side {block bterm} {
  set die [$block getDieArea]
  set sides {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] == [$die yMin]} {
        lappend sides south
      } elseif {[$box yMax] == [$die yMax]} {
        lappend sides north
      } elseif {[$box xMin] == [$die xMin]} {
        lappend sides west
      } elseif {[$box xMax] == [$die xMax]} {
        lappend sides east
      } else {
        lappend sides inside
      }
    }
  }
  return [lsort -unique $sides]
}

# Return the highest layer of a port's pins
proc check::pin_layers {bterm} {
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# Check the routing layers of the flow, the pins and the grid
proc check::layers {level block settings top_layer supply_layers} {
  set tech [[$block getDataBase] getTech]
  result $level "routing layers" [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer}] \
    "flow routes signals up to [dict get $settings MAX_ROUTING_LAYER], target $top_layer"
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set high 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach layer [pin_layers $bterm] {
      if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
  result $level "pin layers" [expr {$high == 0}] "$high signal pins above $top_layer"

  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getWireShapeType] ne "DRCFILL"} {
          dict set found [[$wire getTechLayer] getName] 1
        }
      }
    }
  }
  set layers [lsort [dict keys $found]]
  result $level "supply layers" [expr {$layers eq [lsort $supply_layers]}] "grid on $layers, target [lsort $supply_layers]"
}

# Return the centre of a pin of a macro
proc check::pin_centre {inst name} {
  set iterm [$inst findITerm $name]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Hold the SLVT share of the standard cells to 28%
proc check::threshold {level block} {
  set counts [dict create R 0 L 0 SL 0]
  set total 0
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      lappend unknown [$master getName]
      continue
    }
    dict incr counts $flavour
    incr total
  }
  result $level "threshold flavours" [expr {[llength $unknown] == 0}] "[llength $unknown] cells of no known flavour [lrange [lsort -unique $unknown] 0 4]"
  set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 100.0}]
  result $level "slvt share" [expr {$total > 0 && $share <= 28.0}] \
    [format "%d of %d standard cells SLVT (%.1f%%), RVT %d, LVT %d, at most 28%%" [dict get $counts SL] $total $share [dict get $counts R] [dict get $counts L]]
}

proc check::stripe {block settings} {
  set level stripe

  # Check the outline and utilisation
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set ratio [expr {$height / $width}]
  result $level "outline" [expr {abs($ratio - 1.2) <= 0.05}] \
    "[format %.3f $width] x [format %.3f $height] um, upright [format %.2f $ratio]:1, target 1.2:1"
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![spacer $master]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set utilisation [expr {100.0 * $area / $core_area}]
  result $level "utilisation" [expr {abs($utilisation - 56.0) <= 3.0}] \
    "[format %.1f $utilisation]% of the core (cells, taps and banks), target 56 +- 3"

  # Check the banks' columns, faces and address ends
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      lappend banks [list [[$inst getBBox] xMin] $inst]
    }
  }
  result $level "bank count" [expr {[llength $banks] == 12}] "[llength $banks] banks, target 12"
  set columns [lsort -unique -integer [lmap entry $banks {lindex $entry 0}]]
  result $level "bank columns" [expr {[llength $columns] == 4}] "[llength $columns] columns, target 4"
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set wrong_face 0
  set wrong_orientation 0
  set wrong_end 0
  foreach entry $banks {
    set inst [lindex $entry 1]
    set column [lsearch $columns [lindex $entry 0]]
    set box [$inst getBBox]
    lassign [pin_centre $inst addr_in\[0\]] address_x address_y
    lassign [pin_centre $inst rd_out\[0\]] data_x data_y
    set east_edge [expr {abs($address_x - [$box xMax]) < abs($address_x - [$box xMin])}]

    # The west column of each pair faces east, the east column faces west
    set faces_east [expr {$column % 2 == 0}]
    if {$east_edge != $faces_east} {
      incr wrong_face
    }
    if {[$inst getOrient] ne [expr {$faces_east ? "R180" : "MX"}]} {
      incr wrong_orientation
    }
    if {$address_y >= $data_y} {
      incr wrong_end
    }
  }
  result $level "bank pins" [expr {$wrong_face == 0}] "$wrong_face banks with pins away from their channel"
  result $level "bank orientation" [expr {$wrong_orientation == 0}] "$wrong_orientation banks not R180 (west of a pair) or MX (east)"
  result $level "bank address end" [expr {$wrong_end == 0}] "$wrong_end banks with address pins not toward the south band"
  halos $level $block $settings

  # Check the port sides
  set off_side {}
  set supply_off 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {[pin_layers $bterm] ne "M6"} {
        incr supply_off
      }
      continue
    }
    if {[side $block $bterm] ne "south"} {
      lappend off_side [$bterm getName]
    }
  }
  result $level "pin sides" [expr {![llength $off_side]}] "[llength $off_side] ports off the south edge [lrange $off_side 0 4]"
  result $level "supply pins" [expr {$supply_off == 0}] "$supply_off supply ports with pins off M6"
  layers $level $block $settings M6 {M1 M2 M5 M6}

  # Check the spares beside the write queue
  set gates 0
  set loose 0
  set flops 0
  set far 0
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {[string match u_write_queue.* [$inst getName]]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  set centre_x [expr {$count ? $sum_x / $count : 0}]
  set centre_y [expr {$count ? $sum_y / $count : 0}]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(gate|flop)_[0-9]+$} $name -> kind]} {
      continue
    }
    if {$kind eq "gate"} {
      incr gates
      if {![$inst isDoNotTouch]} {
        incr loose
      }
    } else {
      incr flops
    }
    lassign [$inst getLocation] x y
    if {hypot($x - $centre_x, $y - $centre_y) > 25000} {
      incr far
    }
  }
  result $level "spares" [expr {$gates >= 80 && $flops >= 6}] "$gates spare gates and $flops spare flip-flops, at least 80 and 6"
  result $level "spare protection" [expr {$loose == 0}] "$loose spare gates without dont_touch"
  result $level "spare place" [expr {$far == 0}] "$far spares over 25 um from the write queue's centre"

  scan $level $block $settings
  variable stage
  if {$stage eq "final"} {
    threshold $level $block
  }
}

proc check::bridge {block settings} {
  set level bridge

  # Check the outline
  set die [$block getDieArea]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set ratio [expr {$width / $height}]
  result $level "outline" [expr {abs($ratio - 3.0) <= 0.25}] \
    "[format %.3f $width] x [format %.3f $height] um, [format %.2f $ratio]:1, target 3:1"

  # Check the row of stripes
  set stripes {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "stripe"} {
      lappend stripes [list [[$inst getBBox] xMin] $inst]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set stripes [lsort -integer -index 0 $stripes]
  result $level "stripe count" [expr {[llength $stripes] == 4}] "[llength $stripes] stripes, target 4"
  set wrong 0
  set rows {}
  set gaps {}
  set previous ""
  set order {}
  foreach entry $stripes {
    set inst [lindex $entry 1]
    if {[$inst getOrient] ne "R0"} {
      incr wrong
    }
    lappend rows [[$inst getBBox] yMin]
    lappend order [$inst getName]
    if {$previous ne ""} {
      lappend gaps [microns [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
    }
    set previous $inst
  }
  result $level "stripe orientation" [expr {$wrong == 0}] "$wrong stripes not R0"
  result $level "stripe row" [expr {[llength [lsort -unique $rows]] == 1}] "stripes at [llength [lsort -unique $rows]] heights"
  result $level "stripe order" [expr {$order eq {u_stripe0 u_stripe1 u_stripe2 u_stripe3}}] "west to east: $order"
  set widest [tcl::mathfunc::max 0 {*}$gaps]
  set narrowest [tcl::mathfunc::min 1e9 {*}$gaps]
  result $level "channels" [expr {$widest <= 10.001 && $narrowest >= 0}] "channels of $gaps um, at most 10"

  # Check the memories in the south strip
  set strip_top [tcl::mathfunc::min {*}$rows]
  set above 0
  set regfile_x ""
  set list_x {}
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box yMax] > $strip_top} {
      incr above
    }
    if {[[$macro getMaster] getName] eq "fakeregfile_64x64"} {
      set regfile_x [$box xMin]
    } else {
      lappend list_x [$box xMin]
    }
  }
  result $level "memories" [expr {[llength $macros] == 3 && $above == 0}] "[llength $macros] memories, $above above the south strip"
  result $level "decoder memory" [expr {$regfile_x ne "" && $regfile_x < [tcl::mathfunc::min 1e12 {*}$list_x]}] "codeword buffer west of the descriptor lists"
  halos $level $block $settings

  # Measure the free area's utilisation, a known miss
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set stripe_area 0.0
  set halo_area 0.0
  set halo_x [dict get $settings MACRO_ROWS_HALO_X]
  set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[spacer $master]} {
      continue
    }
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getName] eq "stripe"} {
      set stripe_area [expr {$stripe_area + $size}]

      # Add the halo, clipped to the core
      set box [$inst getBBox]
      set x0 [expr {max([microns [$box xMin]] - $halo_x, [microns [$core xMin]])}]
      set y0 [expr {max([microns [$box yMin]] - $halo_y, [microns [$core yMin]])}]
      set x1 [expr {min([microns [$box xMax]] + $halo_x, [microns [$core xMax]])}]
      set y1 [expr {min([microns [$box yMax]] + $halo_y, [microns [$core yMax]])}]
      set halo_area [expr {$halo_area + ($x1 - $x0) * ($y1 - $y0) - $size}]
    } else {
      set area [expr {$area + $size}]
    }
  }
  set utilisation [expr {100.0 * $area / ($core_area - $stripe_area)}]
  variable stage
  if {$stage eq "final"} {
    set free_area [expr {$core_area - $stripe_area - $halo_area}]
    puts [format "check_floorplan: bridge utilisation: %.1f%% of the free area of %.0f um2 (core less the stripes and their halos), %.1f%% without the halos, target 56: known miss (see the floorplan chapter)" \
      [expr {100.0 * $area / $free_area}] $free_area $utilisation]
  } else {
    puts "check_floorplan: bridge utilisation: [format %.1f $utilisation]% of the free area, target 56: known miss (see the floorplan chapter)"
  }

  # Check the port sides
  set off 0
  set sides {}
  set supply_off 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {[pin_layers $bterm] ne "M9"} {
        incr supply_off
      }
      continue
    }
    set name [$bterm getName]
    set expected south
    if {[string match link_* $name]} {
      set expected west
    } elseif {[string match pix_* $name] || $name eq "panel_te"} {
      set expected east
    }
    if {[side $block $bterm] ne $expected} {
      incr off
      lappend sides $name
    }
  }
  result $level "pin sides" [expr {$off == 0}] "$off ports off their side [lrange $sides 0 4]"
  result $level "supply pins" [expr {$supply_off == 0}] "$supply_off supply ports with pins off M9"
  set off_centre 0
  foreach name {clk rst_n} {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {abs($x - ([$die xMin] + [$die xMax]) / 2) > [$die dx] / 6} {
      incr off_centre
    }
  }
  result $level "clock pins" [expr {$off_centre == 0}] "$off_centre of clk and rst_n outside the middle third of the south edge"
  layers $level $block $settings M7 {M1 M2 M5 M6 M7 M8 M9}

  scan $level $block $settings
  variable stage
  if {$stage eq "final"} {
    threshold $level $block
  }
}

# Check each level
# CHECK_LEVELS names the levels, CHECK_STAGE picks the placed or the final
# databases, and CHECK_DB may replace the database of one level.
set levels [expr {[info exists ::env(CHECK_LEVELS)] ? $::env(CHECK_LEVELS) : "stripe bridge"}]
if {$check::stage ni {placed final}} {
  puts "check_floorplan: unknown CHECK_STAGE $check::stage: FAIL"
  exit 1
}
foreach level $levels {
  set path build/$level/results/asap7/$level/base/3_place.odb
  if {$check::stage eq "final"} {
    set path build/$level/final.odb
  }
  if {[info exists ::env(CHECK_DB)]} {
    set path $::env(CHECK_DB)
  }
  puts "check_floorplan: $level: reading $path"
  if {![file exists $path]} {
    check::result $level "database" 0 "no $check::stage database at $path"
    continue
  }
  if {[catch {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set check::dbu [$block getDbUnitsPerMicron]
    check::$level $block [check::settings $level]
  } message]} {
    check::result $level "run" 0 "stopped: $message"
  }
}

if {$check::failures} {
  puts "check_floorplan: $check::failures failed"
  exit 1
}
puts "check_floorplan: all passed"
