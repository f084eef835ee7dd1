# Bridge clock tree, routing and finishing

# Clock tree
# Timing is repaired in the tree step's own hook, once the structure is
# balanced, the memories' chains are in place and the port budgets have been
# measured again against them.
export PRE_CTS_TCL = flow/scripts/bridge_cts_prepare.tcl
export POST_CTS_TCL = flow/scripts/bridge_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BRIDGE_SDC = constraints/bridge/flow.sdc

# Clock structure
# The spine runs along the middle of the south strip, and its nodes stand at
# the stripe pitch under the stripes' clock pins. The balance chooses pad
# chains for up to eight rounds and the stripes' lag among the chains of up
# to two cells.
export BRIDGE_SPINE_Y = 15.0
export BRIDGE_SPINE_MASTER = BUFx24_ASAP7_75t_R
export BRIDGE_STRIPE_PITCH = 138.24
export BRIDGE_BALANCE_ROUNDS = 8
export BRIDGE_BALANCE_LAGS = 27
# A run from a root to the spine's centre is repeated every 70 um at most (the
# ring_clk root sits 195 um from its centre), about half the stripe pitch, over
# which a BUFx24 drives the spine's own branches.
export BRIDGE_ROOT_REACH = 70

# Leaves below the taps and the clock gates
# The tree builder leaves a leaf buffer where its branch ends, not among its
# flip-flops. A leaf buffer tens of um away can take its flip-flops over
# sign-off's slew limit of 60 ps at TT, so one farther than 10 um from the
# middle of its flip-flops is moved there.
export BRIDGE_LEAF_REACH = 10

# Repair margins in ps
# The tree step repairs hold to 10 ps. At 20 ps its repair gives up on a
# scan link and undoes every buffer (RSZ-0064).
# Global routing repairs only true hold misses. The routed clock moves hold
# at about 500 endpoints by up to 10 ps, and repairing them all there, where
# each buffer is routed again, takes over half an hour. What is left within
# 5 ps is repaired on the routed and extracted database.
export BRIDGE_CTS_HOLD_MARGIN = 10
# Scan links between branches rise by at most this many ps once the chains
# follow the tree
export SCAN_ORDER_WINDOW = 10
# Each chain then ends on its flip-flop nearest its scan_out port, and a
# chain whose share of the walk keeps no flip-flop within this many um of its
# port, which stands at the middle of the south edge, ends on the nearest
# flip-flop of another share (flow/scripts/bridge_scan_ends.tcl).
export SCAN_END_NEAR_PORT = 1
export BRIDGE_SCAN_END_REACH = 20
export HOLD_SLACK_MARGIN = 0
export SETUP_SLACK_MARGIN = 0

# Global route
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/bridge_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = flow/scripts/bridge_grt_finish.tcl
# A scan output is taken from its chain's last flip-flop, past the repair
# buffers, when that flip-flop stands within this many um of the scan output's
# buffer. Farther chain ends keep their buffers.
export BRIDGE_SCAN_TAP_DISTANCE = 60

# Finishing
# The stripe's own layout is merged into the top's GDS.
export STRIPE_GDS ?= build/stripe/final.gds
export ADDITIONAL_GDS = $(STRIPE_GDS)
export PRE_FINAL_REPORT_TCL = flow/scripts/bridge_final_prepare.tcl
export POST_FINAL_REPORT_TCL = flow/scripts/bridge_final.tcl

# Repair on the routed database
# Setup and hold margins are in ps, the slew and capacitance margin in percent.
# The repair sees no wire on the nets that it changes. Sign-off's extraction
# of the result reads setup up to about 20 ps lower than the repair does, and
# at a margin of 10% it reads slew up to a fifth over the limit, so the
# margins are 30 ps and 25%.
# Flat timing reads hold across a stripe's edge a few ps worse than its view,
# so hold is repaired to 10 ps.
export BRIDGE_ECO_SLEW_MARGIN = 25
export BRIDGE_ECO_SETUP_MARGIN = 30
export BRIDGE_ECO_HOLD_MARGIN = 10
# Both routed repairs keep 25 ps more hold on ring_clk's paths, since flat
# timing reads a ring_clk scan input into a stripe up to about 23 ps below
# the views (see the repair scripts).
export BRIDGE_RING_HOLD_EXTRA = 25

# Second repair, on sign-off's extraction of the first one's result
# The repair sees every unchanged wire as sign-off does, so the margins cover
# only the new wires' estimate and the signal nets' new route. The reroute
# lowers hold by up to about 2 ps, so hold is repaired to 12 ps to keep the
# first repair's 10 ps.
# Routing only the changed nets around every other net held as special wires
# would keep every clock wire, but the router then breaks the corner spacing
# rule between its new wires and the held ones, so every signal net is routed
# again.
export BRIDGE_ECO2_SLEW_MARGIN = 25
export BRIDGE_ECO2_SETUP_MARGIN = 20
export BRIDGE_ECO2_HOLD_MARGIN = 12
# Clock nets held as fixed special wires while the signal nets are routed
# again (1), or left to the router (0)
export BRIDGE_ECO2_HOLD_CLOCKS ?= 0

# Threshold swaps on sign-off's extraction of the second repair's result
# The swaps see the wires that sign-off extracts, so the margin covers only
# the difference between the flow's timing and sign-off's. A swap that takes
# hold below the floor is undone. Paths across a stripe's edge read hold up
# to about 12 ps lower flat than on the stripe's views, so they keep 12 ps on
# the views (Floorplan chapter, Routed repairs), and the stage holds every
# swapped cell to that.
export BRIDGE_SWAP_SETUP_MARGIN = 5
export BRIDGE_SWAP_HOLD_FLOOR = 5
export BRIDGE_SWAP_EDGE_HOLD_FLOOR = 12
