# Stripe scan shift mode

# Shift every clock at 100 MHz
set core_period 10000.0
source constraints/stripe/clocks.sdc
source constraints/stripe/variation.sdc

# Hold scan on
set_case_analysis 1 [get_ports scan_en]

source constraints/stripe/boundary.sdc
source constraints/stripe/ports.sdc
