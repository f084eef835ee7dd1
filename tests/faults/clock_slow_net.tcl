# Bad input for clock-report
# Writes copies of the stripe's parasitics in which one leaf net of the clock
# tree has 500 times its resistance, so the flip-flops on it arrive late.
# FAULT_PARASITICS names the source folder and FAULT_OUT the target.
set source [expr {[info exists ::env(FAULT_PARASITICS)] ? $::env(FAULT_PARASITICS) : "build/signoff/stripe/parasitics"}]
set target [expr {[info exists ::env(FAULT_OUT)] ? $::env(FAULT_OUT) : "build/faults/stripe_parasitics"}]
file mkdir $target

foreach corner {SS FF} {
  set input [open $source/$corner.spef]
  set output [open $target/$corner.spef w]
  set map_index ""
  set slow_net ""
  set section ""
  while {[gets $input line] >= 0} {

    # Pick the first leaf net of the tree
    if {$map_index eq "" && [regexp {^(\*\d+) (clknet_\S*leaf\S*)$} $line -> index name]} {
      set map_index $index
      set slow_net $name
    }
    if {[regexp {^\*D_NET (\S+)} $line -> net]} {
      set section ""
    }
    if {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
      puts $output $line
      continue
    }

    # Raise the resistance of that net
    if {$section eq "RES" && $net eq $map_index && [regexp {^(\d+ \S+ \S+) (\S+)\s*$} $line -> head value]} {
      set line "$head [expr {$value * 500.0}]"
    }
    puts $output $line
  }
  close $input
  close $output
  puts "clock_slow_net: $corner: $slow_net ($map_index) has 500 times its resistance"
}
