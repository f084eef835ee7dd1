# Bridge functional mode

source constraints/bridge/clocks.sdc
source constraints/bridge/variation.sdc

# Hold scan off
set_case_analysis 0 [get_ports scan_en]

source constraints/bridge/boundary.sdc
source constraints/bridge/ports.sdc
