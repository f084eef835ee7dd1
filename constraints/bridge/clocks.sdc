# Bridge clocks

# Use the functional period unless a mode has set its own
# Times are in ps, as in the ASAP7 Liberty files.
if {![info exists core_period]} {
  set core_period 941.176
}
set ring_period 10000.0

# Create the clocks on their ports
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# Set the uncertainty of every clock
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Bound the ring crossings
# The clocks are asynchronous. Each ring node's request and acknowledge pass
# two-flop synchronisers, and its address, data and read word are held stable
# across the handshake, so each crossing is kept to one core period of wire and
# logic and has no hold check.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
# Likewise from the core back to the ring
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
# No hold check from the ring to the core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Nor from the core to the ring
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
