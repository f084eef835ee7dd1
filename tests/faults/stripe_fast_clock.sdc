# Stripe functional mode at 700 ps
# Bad input for cg-enables and report-pick: the core clock is cut to 700 ps,
# so the stripe's paths with less than 241 ps of slack go negative.
set core_period 700.0
source constraints/stripe/func.sdc
