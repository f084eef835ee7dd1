# Stripe flow constraints

# Leave scan_en free, so that shift paths and gated registers are timed and repaired
source constraints/stripe/clocks.sdc
source constraints/stripe/variation.sdc
source constraints/stripe/boundary.sdc
source constraints/stripe/ports.sdc
