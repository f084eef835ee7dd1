# Deliberate bad input for the scan shift check
# Reconnects the SI pin of one flip-flop on stripe chain 2 to a flip-flop of
# chain 5, so chain 2 ends in the tail of chain 5.

# Return the flip-flop a number of links back from a scan_out port
proc link_back {block index count} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flop ""
  while {$count > 0} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      error "scan_si_swap: chain $index ends early"
    }
    set inst [$source getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set flop $inst
      incr count -1
      set net [[$inst findITerm SI] getNet]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
          set net [$iterm getNet]
        }
      }
    }
  }
  return $flop
}

set netlist [expr {[info exists ::env(FAULT_NETLIST)] ? $::env(FAULT_NETLIST) : "build/stripe/final.v"}]
set output [expr {[info exists ::env(FAULT_OUTPUT)] ? $::env(FAULT_OUTPUT) : "build/faults/stripe_scan.v"}]

# Read the cells and the stripe
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
    asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef} {
  read_lef $lef_dir/$lef
}
read_verilog $netlist
link_design stripe
set block [ord::get_db_block]

# Feed chain 2's 200th flip-flop from the end with the 100th of chain 5
set victim [link_back $block 2 200]
set donor [link_back $block 5 100]
set scan_input [$victim findITerm SI]
$scan_input disconnect
$scan_input connect [[$donor findITerm QN] getNet]
puts "scan_si_swap: SI of [$victim getName] now on QN of [$donor getName]"

file mkdir [file dirname $output]
write_verilog $output
puts "scan_si_swap: wrote $output"
