# Bridge clock tree, routing and finishing

# Clock tree
# Timing is repaired in the tree step's own hook, once the stripes' branch,
# the memories' chains and the register tree's delay are in place and the port
# budgets have been measured again against them.
export PRE_CTS_TCL = flow/scripts/bridge_cts_prepare.tcl
export POST_CTS_TCL = flow/scripts/bridge_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BRIDGE_SDC = constraints/bridge/flow.sdc

# Tree builder settings
# The tree is built without the builder's long-wire repair, which left a far
# register behind an extra buffer. The tree step splits wide nets itself and
# repairs long wires after that.
export CTS_ARGS = -sink_clustering_enable

# Leaf splitting and branch balance
# A clock net whose slew at the slow corner passes 50 ps, against the 60 ps
# held at TT, is split into groups whose loads lie within 25 um of each other.
# Branches of port registers are brought within 20 ps of the mean arrival,
# against the window of 5% of the period.
export BRIDGE_CLOCK_SLEW = 50
export BRIDGE_CLOCK_GROUP_GAP = 25
export BRIDGE_BRANCH_SKEW = 20
# A leaf's driver stands within this many um of the centre of its
# flip-flops. Run 23's leaves 32 and 67 um away missed the slew limit once
# routed. With 15 um, run 29 moved 44 drivers and the flip-flop leaves read
# at most 42.6 ps at SS on global-route wires, against 96.2 ps in run 23.
export BRIDGE_CLOCK_DRIVER_REACH = 15

# Repair margins in ps
# The tree step repairs hold to 10 ps. At 20 ps its repair gave up on one
# scan link and undid every buffer (RSZ-0064).
# Global routing repairs only true hold misses. The routed clock moves hold
# at about 500 endpoints by up to 10 ps, and repairing them all there, where
# each buffer is routed again, took over half an hour. What is left within
# 5 ps is repaired on the routed and extracted database.
export BRIDGE_CTS_HOLD_MARGIN = 10
export HOLD_SLACK_MARGIN = 0
export SETUP_SLACK_MARGIN = 0

# Global route
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/bridge_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = flow/scripts/bridge_report.tcl

# Finishing
# The stripe's own layout is merged into the top's GDS.
export STRIPE_GDS ?= build/stripe/final.gds
export ADDITIONAL_GDS = $(STRIPE_GDS)
export PRE_FINAL_REPORT_TCL = flow/scripts/bridge_final_prepare.tcl
export POST_FINAL_REPORT_TCL = flow/scripts/bridge_final.tcl

# Repair on the routed database
# Setup and hold margins are in ps, the slew and capacitance margin in percent.
# The repair sees no wire on the nets that it changes. On run 12's routed top,
# margins of 10 ps and 10% read +10.4 ps of setup in the ECO, but -9.9 ps and 9
# pins up to 19% over the slew limit in sign-off's extraction afterwards, so
# the margins are 30 ps and 25%.
# Flat timing reads hold across a stripe's edge a few ps worse than its view
# (1.8 ps short at FF from stripe 3's part_done with run 12's top), so hold is
# repaired to 10 ps.
export BRIDGE_ECO_SLEW_MARGIN = 25
export BRIDGE_ECO_SETUP_MARGIN = 30
export BRIDGE_ECO_HOLD_MARGIN = 10

# Second repair, on sign-off's extraction of the first one's result
# The repair sees every unchanged wire as sign-off does, so the margins cover
# only the new wires' estimate and the signal nets' new route. Run 19 repaired
# hold to 10 ps and met it at sign-off but for one port path, whose miss came
# from the constraints' reference register (see the repair script), and run
# 21's 20 ps added 1,545 cells and missed the same path.
# In run 29 two scan links that the repair had left at +10.0 ps read -0.7 ps
# at FF in sign-off. Run 31 repaired hold to 15 ps for that, which took 606
# hold buffers and left setup at +4.0 ps ahead of the reroute. The loss came
# from the repair's view, not the reroute: a net split by a new buffer kept
# its whole extraction (run record 018). With the split nets estimated again,
# 10 ps stands.
# Routing only the changed nets around every other net held as special wires
# (run 32) kept every clock wire, but the router broke the corner spacing
# rule between 126 of its new wires and held ones, so the full reroute stays.
export BRIDGE_ECO2_SLEW_MARGIN = 25
export BRIDGE_ECO2_SETUP_MARGIN = 20
export BRIDGE_ECO2_HOLD_MARGIN = 10
# Clock nets held as fixed special wires while the signal nets are routed
# again (1), or left to the router (0)
export BRIDGE_ECO2_HOLD_CLOCKS ?= 0

# Threshold swaps on sign-off's extraction of the second repair's result
# The swaps see the wires that sign-off extracts, so the margin covers only
# the difference between the flow's timing and sign-off's. Run 23's trial
# repaired -12.4 ps to +5.7 ps with a margin of 5 ps and left hold at +6.6 ps.
# The stage fails where the swaps take hold below the floor.
export BRIDGE_SWAP_SETUP_MARGIN = 5
export BRIDGE_SWAP_HOLD_FLOOR = 5
