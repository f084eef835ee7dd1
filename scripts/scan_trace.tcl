# Scan chain trace of a netlist

namespace eval trace {
  variable failures 0
  variable top $::env(TRACE_TOP)
}

proc trace::fail {text} {
  variable failures
  puts "scan_trace: $text: FAIL"
  incr failures
}

proc trace::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Return the only signal input of a cell, or an empty string
proc trace::single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

# Walk a chain back from its scan_out to a scan_in port
# Returns the scan_in port, the flip-flop count and the inverter count.
proc trace::chain {index visited_name} {
  variable top
  upvar $visited_name visited
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$index\]"]
  if {$bterm eq "NULL"} {
    fail "chain $index: no port scan_out\[$index\]"
    return ""
  }
  set net [$bterm getNet]
  set flops 0
  set inverters 0
  set steps 0
  while {1} {
    if {$net eq "NULL"} {
      fail "chain $index: open net after $flops flip-flops"
      return ""
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [list [$port getName] $flops $inverters]
      }
    }
    set source [driver $net]
    if {$source eq ""} {
      fail "chain $index: net [$net getName] has no driver after $flops flip-flops"
      return ""
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$source getMTerm] getName] ne "QN"} {
        fail "chain $index: reaches pin [[$source getMTerm] getName] of [$inst getName]"
        return ""
      }
      if {[info exists visited($inst)]} {
        fail "chain $index: [$inst getName] is already on chain $visited($inst)"
        return ""
      }
      set visited($inst) $index
      incr flops
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master] && [single_input $inst] ne ""} {
      set net [[single_input $inst] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master] && [single_input $inst] ne ""} {
      incr inverters
      set net [[single_input $inst] getNet]
    } else {
      fail "chain $index: reaches $master [$inst getName] after $flops flip-flops"
      return ""
    }
    if {[incr steps] > 100000} {
      fail "chain $index: no end after $steps cells"
      return ""
    }
  }
}

# Read the cells and the netlists
suppress_message ORD 2011
set platform $::env(FLOW_HOME)/platforms/asap7/lef
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
    fakeram_256x64.lef fakeregfile_64x64.lef fakeram7_128x64.lef] {
  read_lef $platform/$lef
}
foreach netlist $::env(TRACE_NETLISTS) {
  if {![file readable $netlist]} {
    puts "scan_trace: no netlist $netlist: FAIL"
    exit 1
  }
  puts "scan_trace: reading $netlist"
  read_verilog $netlist
}
link_design $trace::top
set block [ord::get_db_block]

# Trace every chain
set chain_count $::env(TRACE_CHAINS)
set ports 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    incr ports
  }
}
if {$ports != $chain_count} {
  trace::fail "$ports scan_out ports, $chain_count expected"
}
set output [open $::env(TRACE_FILE) w]
set total 0
for {set index 0} {$index < $chain_count} {incr index} {
  set result [trace::chain $index visited]
  if {$result eq ""} {
    continue
  }
  lassign $result source flops inverters
  if {$source ne "scan_in\[$index\]"} {
    trace::fail "chain $index: starts at $source"
    continue
  }
  set parity [expr {($flops + $inverters) % 2}]
  puts "scan_trace: chain $index: $flops flip-flops, $inverters inverters, parity $parity"
  puts $output "$index $flops $parity"
  incr total $flops
}
close $output

# Every scan flip-flop but the spares must be on a chain
set flops 0
set missing {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match *spare_* [$inst getName]]} {
    incr flops
    if {![info exists visited($inst)]} {
      lappend missing [$inst getName]
    }
  }
}
puts "scan_trace: $total of $flops scan flip-flops on $chain_count chains"
if {[llength $missing]} {
  trace::fail "[llength $missing] scan flip-flops on no chain, first [lindex $missing 0]"
}

if {$trace::failures} {
  puts "scan_trace: $trace::top: FAIL ($trace::failures)"
  exit 1
}
puts "scan_trace: $trace::top: PASS"
