# Stripe functional mode

source constraints/stripe/clocks.sdc
source constraints/stripe/variation.sdc

# Hold scan off
set_case_analysis 0 [get_ports scan_en]

source constraints/stripe/boundary.sdc
source constraints/stripe/ports.sdc
