# Scan chain stitching by location

namespace eval scan {
  variable block [ord::get_db_block]
}

# Return the driving pin of a net, or an empty string
proc scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return the only signal input of a buffer or inverter, or an empty string
proc scan::single_input {inst} {
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  if {[llength $inputs] == 1 && $outputs == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# Trace a clock pin back to its clock port through buffers and clock gates
proc scan::clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq ""} {
      return ""
    }
    set inst [$source getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set input [single_input $inst]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Return the flip-flop whose D a net reaches through buffers and inverters
proc scan::follower {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[single_input $inst] ne ""} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Add a port buffer beside a port, between two nets
proc scan::add_buffer {bterm input output} {
  variable block
  set master [[ord::get_db] findMaster $::scan::buffer_master]
  set name "port_buffer_[string map {\[ _ \] {}} [$bterm getName]]"
  set inst [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  utl::info FLW 930 "Added port buffer $name on [$bterm getName]"
  return $inst
}

# Return the net after an input port and its port buffer
# A port without a buffer gets one, so that no port meets a flip-flop directly.
proc scan::input_net {port} {
  variable block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 931 "No port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[single_input $inst] ne "" && [string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
  }

  # Move the loads behind a new buffer
  set buffered [odb::dbNet_create $block "${port}_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  add_buffer $bterm $net $buffered
  return $buffered
}

# Drive an output port from a chain through a port buffer, in place of its tie cell
proc scan::drive_output {port chain_net} {
  variable block
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 932 "No port $port"
  }
  set attach $bterm
  set port_buffer ""
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq ""} {
      break
    }
    set inst [$source getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      if {$port_buffer eq ""} {
        set port_buffer $inst
      }
      set attach [single_input $inst]
      set net [$attach getNet]
      continue
    }
    if {![string match TIE* [[$inst getMaster] getName]]} {
      utl::error FLW 933 "$port is already driven by [$inst getName]"
    }
    break
  }

  $attach disconnect

  # Remove the tie cell once nothing else reads it
  if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }

  # Keep the buffer that drives the port, or add one
  if {$port_buffer ne ""} {
    $attach connect $chain_net
    return
  }
  set port_net [$block findNet $port]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block $port]
  } else {
    set port_net [odb::dbNet_create $block "${port}_port"]
  }
  $bterm connect $port_net
  add_buffer $bterm $chain_net $port_net
}

# Buffer the scan enable port
# Port buffers are BUFx2 at the RVT threshold, the top's boundary drive.
set scan::buffer_master BUFx2_ASAP7_75t_R
scan::input_net scan_en

# Read the chains of each clock
set chains_of {}
set clock ""
foreach word $::env(SCAN_CHAINS) {
  if {[string is integer -strict $word]} {
    dict lappend chains_of $clock $word
  } else {
    set clock $word
    dict set chains_of $clock {}
  }
}

# Sort the scan flip-flops by clock
set flops_of {}
foreach inst [$scan::block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set port [scan::clock_port [$inst findITerm CLK]]
  if {![dict exists $chains_of $port]} {
    utl::error FLW 934 "[$inst getName] is clocked from '$port', which has no chain"
  }
  dict lappend flops_of $port $inst
}

# Pair each synchroniser's first stage with its second
# The first stage is put directly ahead of the second, so its output reaches
# nothing but the second stage and a chain never ends on it.
set second_of {}
set seconds {}
dict for {port flops} $flops_of {
  foreach inst $flops {
    if {![string match *sync.stage1* [$inst getName]]} {
      continue
    }
    set next [scan::follower [[$inst findITerm QN] getNet]]
    if {[llength $next] != 1} {
      utl::error FLW 935 "Synchroniser stage [$inst getName] feeds [llength $next] flip-flops"
    }
    dict set second_of $inst [lindex $next 0]
    lappend seconds [lindex $next 0]
  }
}

# Split each clock's flip-flops into chains by location
# Each chain takes a vertical strip of the placement, running north along the
# strip's west half and back south along its east half, so it starts and ends
# near the ports on the south edge.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {port indices} $chains_of {
  if {![dict exists $flops_of $port]} {
    utl::error FLW 936 "No scan flip-flops on $port"
  }
  set units {}
  foreach inst [dict get $flops_of $port] {
    if {$inst in $seconds} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend units [list $x $y $inst]
  }
  set units [lsort -integer -index 0 $units]
  set total [llength [dict get $flops_of $port]]
  set count [llength $indices]
  set start 0
  set taken 0
  set chain 0
  foreach index $indices {
    incr chain
    set share [expr {($total * $chain) / $count}]
    set strip {}
    while {$start < [llength $units] && $taken < $share} {
      set unit [lindex $units $start]
      lappend strip $unit
      incr taken [expr {[dict exists $second_of [lindex $unit 2]] ? 2 : 1}]
      incr start
    }
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set order {}
    foreach unit [concat $north $south] {
      set inst [lindex $unit 2]
      lappend order $inst
      if {[dict exists $second_of $inst]} {
        lappend order [dict get $second_of $inst]
      }
    }
    if {![llength $order]} {
      utl::error FLW 937 "Chain $index on $port is empty"
    }

    # Connect scan_in, each QN to the next SI, and the last QN to scan_out
    set previous [scan::input_net "scan_in\[$index\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $scan::block "scan_chain_[$inst getId]"]
        $output connect $previous
      }
    }
    scan::drive_output "scan_out\[$index\]" $previous

    if {[llength $order] > $::env(SCAN_CHAIN_LIMIT)} {
      utl::warn FLW 938 "Chain $index holds [llength $order] flip-flops, over $::env(SCAN_CHAIN_LIMIT)"
    }
    utl::info FLW 939 "Chain $index on $port: [llength $order] flip-flops"
    puts $chain_file "chain $index $port [llength $order]"
    foreach inst $order {
      puts $chain_file "  [$inst getName]"
    }
  }
}
close $chain_file

# Report any flip-flop left out
foreach inst [$scan::block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
      && [[$inst findITerm SI] getNet] eq "NULL"} {
    utl::error FLW 940 "[$inst getName] is in no chain"
  }
}
