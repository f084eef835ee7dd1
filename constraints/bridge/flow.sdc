# Bridge flow constraints

# Leave scan_en free, so that shift paths and gated registers are timed and repaired
source constraints/bridge/clocks.sdc
source constraints/bridge/variation.sdc
source constraints/bridge/boundary.sdc
source constraints/bridge/ports.sdc
