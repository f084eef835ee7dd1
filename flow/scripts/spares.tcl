# Spare cells beside the pick

set block [ord::get_db_block]
set db [ord::get_db]

# Find the middle of the write queue
set count 0
set sum_x 0.0
set sum_y 0.0
foreach inst [$block getInsts] {
  if {[string match u_write_queue.* [$inst getName]] && [$inst isPlaced]} {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 941 "No placed cell of u_write_queue"
}
set centre_x [expr {round($sum_x / $count)}]
set centre_y [expr {round($sum_y / $count)}]

# Choose the spares for the pick's later change
# LVT gates keep the change fast enough for the pick loop. The flip-flops are
# scan flip-flops, so that they can join a chain.
set spares {
  NAND2x1_ASAP7_75t_L 16
  NOR2x1_ASAP7_75t_L 16
  AOI21x1_ASAP7_75t_L 12
  OAI21x1_ASAP7_75t_L 12
  AO22x1_ASAP7_75t_L 8
  OA21x2_ASAP7_75t_L 8
  AND2x2_ASAP7_75t_L 6
  XOR2x2_ASAP7_75t_L 6
  INVx1_ASAP7_75t_L 8
  BUFx2_ASAP7_75t_L 8
  SDFHx1_ASAP7_75t_R 8
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set clock_net [[$block findBTerm clk] getNet]
set power_net [$block findNet VDD]
set ground_net [$block findNet VSS]
if {$power_net eq "NULL" || $ground_net eq "NULL"} {
  utl::error FLW 944 "No VDD or VSS net for the spares"
}

# Create each spare with its own tie cell, in a block of columns around the middle
# The spread keeps free sites between them in the rows beside the pick.
set spacing_x [ord::microns_to_dbu 2.0]
set spacing_y [ord::microns_to_dbu 1.08]
set columns 12
set position 0
set gates 0
set flops 0
foreach {master_name number} $spares {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 942 "No master $master_name"
  }
  for {set index 0} {$index < $number} {incr index} {
    set is_flop [string match SDFH* $master_name]
    if {$is_flop} {
      set name spare_flop_$flops
      incr flops
    } else {
      set name spare_gate_$gates
      incr gates
    }
    set column [expr {$position % $columns - $columns / 2}]
    set row [expr {$position / $columns - 4}]
    set x [expr {$centre_x + $column * $spacing_x}]
    set y [expr {$centre_y + $row * $spacing_y}]
    incr position

    set spare [odb::dbInst_create $block $master $name]
    $spare setLocation $x $y
    $spare setPlacementStatus PLACED

    # Tie every input low, but clock the flip-flops
    # A spare flip-flop is a leaf of the clock tree from the start, so the
    # later change adds no sink to the tree.
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    $tie setLocation [expr {$x + [ord::microns_to_dbu 0.5]}] $y
    $tie setPlacementStatus PLACED
    set tie_net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $tie_net
    foreach iterm [$spare getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $tie_net
      }
    }

    # Tie the supplies of the spare and its tie cell
    # global_connect skips dont_touch cells, so the spare gates get theirs here.
    foreach inst [list $spare $tie] {
      foreach iterm [$inst getITerms] {
        switch [$iterm getSigType] {
          POWER {
            $iterm connect $power_net
          }
          GROUND {
            $iterm connect $ground_net
          }
        }
      }
    }

    # Keep the gates out of repair
    # The flip-flops stay free, since a dont_touch flip-flop stops the tree builder.
    if {!$is_flop} {
      $spare setDoNotTouch 1
    }
  }
}
global_connect

# Check that no spare supply pin is left open
set open_pins 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  utl::error FLW 945 "$open_pins supply pins of spare cells are on no net"
}
utl::info FLW 943 "Placed $gates spare gates and $flops spare flip-flops near ([ord::dbu_to_microns $centre_x], [ord::dbu_to_microns $centre_y])"
