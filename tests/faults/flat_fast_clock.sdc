# Functional mode at 700 ps
# Bad input for flat-timing: the core clock is cut to 700 ps, so paths with
# less than 241 ps of slack go negative.
set core_period 700.0
source constraints/bridge/func.sdc
