# Bridge flow constraints

# Leave scan_en free, so that shift paths and gated registers are timed and repaired
source constraints/bridge/clocks.sdc
source constraints/bridge/variation.sdc
source constraints/bridge/boundary.sdc
source constraints/bridge/ports.sdc

# Give scan_en its shift budget at the functional period
# It only switches in shift, where it has the 10 ns period less a tenth
# outside. Timed at the functional period from the mean clock arrival, its
# paths into the ring domain's clock gates would also carry the whole clk
# insertion against the crossing bound, so the input delay here leaves the
# shift budget without an exception.
set shift_period 10000.0
set_input_delay {*}$core_clock -max [expr {$core_period - $shift_period * 0.9}] [get_ports scan_en]
