# Bridge scan shift mode

# Shift every clock at 100 MHz
set core_period 10000.0
source constraints/bridge/clocks.sdc
source constraints/bridge/variation.sdc

# Hold scan on
set_case_analysis 1 [get_ports scan_en]

source constraints/bridge/boundary.sdc
source constraints/bridge/ports.sdc
