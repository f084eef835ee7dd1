# Stripe flow constraints

# Leave scan_en free, so that shift paths and gated registers are timed and repaired
source constraints/stripe/clocks.sdc
source constraints/stripe/variation.sdc
source constraints/stripe/boundary.sdc
source constraints/stripe/ports.sdc

# Give scan_en its shift budget at the functional period
# It only switches in shift, where the top takes 5 ns of the 10 ns period, so
# its input delay here leaves the same 5 ns inside the stripe without an exception.
set shift_period 10000.0
set_input_delay {*}$core_clock -max [expr {$core_period - $shift_period / 2.0}] [get_ports scan_en]
