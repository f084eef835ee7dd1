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
# flip-flops: in run 38, 38 of 502 leaf buffers stood over 15 um from the
# middle of their flip-flops, one 68 um, whose ten flip-flops read up to
# 60.9 ps of slew at TT against sign-off's 60 ps. A leaf buffer farther than
# 10 um from the middle of its flip-flops is moved there.
export BRIDGE_LEAF_REACH = 10

# Repair margins in ps
# The tree step repairs hold to 10 ps. At 20 ps its repair gave up on one
# scan link and undid every buffer (RSZ-0064).
# Global routing repairs only true hold misses. The routed clock moves hold
# at about 500 endpoints by up to 10 ps, and repairing them all there, where
# each buffer is routed again, took over half an hour. What is left within
# 5 ps is repaired on the routed and extracted database.
export BRIDGE_CTS_HOLD_MARGIN = 10
# Scan links between branches rise by at most this many ps once the chains
# follow the tree
export SCAN_ORDER_WINDOW = 10
# Each chain then ends on its flip-flop nearest its scan_out port
export SCAN_END_NEAR_PORT = 1
export HOLD_SLACK_MARGIN = 0
export SETUP_SLACK_MARGIN = 0

# Global route
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/bridge_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = flow/scripts/bridge_grt_finish.tcl
# A scan output is taken from its chain's last flip-flop, past the repair
# buffers, when that flip-flop stands within this many um of the scan output's
# buffer. On run 46's global route every chain end within 60 um went so, and
# the farther ones keep their buffers.
export BRIDGE_SCAN_TAP_DISTANCE = 60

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
# Both routed repairs keep 25 ps more hold on ring_clk's paths, against the
# 23.1 ps by which flat timing read a ring_clk scan input into stripe 1 below
# the views in run 38 (see the repair scripts).
export BRIDGE_RING_HOLD_EXTRA = 25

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
# 10 ps stood until run 38, whose second repair left hold at +10.0 ps in its
# own view and +8.1 ps at sign-off after the reroute, below release 1.0's
# +8.5 ps, so the second repair keeps 12 ps.
# Routing only the changed nets around every other net held as special wires
# (run 32) kept every clock wire, but the router broke the corner spacing
# rule between 126 of its new wires and held ones, so the full reroute stays.
export BRIDGE_ECO2_SLEW_MARGIN = 25
export BRIDGE_ECO2_SETUP_MARGIN = 20
export BRIDGE_ECO2_HOLD_MARGIN = 12
# Clock nets held as fixed special wires while the signal nets are routed
# again (1), or left to the router (0)
export BRIDGE_ECO2_HOLD_CLOCKS ?= 0

# Threshold swaps on sign-off's extraction of the second repair's result
# The swaps see the wires that sign-off extracts, so the margin covers only
# the difference between the flow's timing and sign-off's. Run 23's trial
# repaired -12.4 ps to +5.7 ps with a margin of 5 ps and left hold at +6.6 ps.
# A swap that takes hold below the floor is undone. Paths across a stripe's
# edge read hold up to 11.9 ps lower flat than on the stripe's views (run 38;
# 6.9 ps in run 37), so they keep 12 ps on the views (Floorplan chapter,
# Routed repairs), and the stage holds every swapped cell to that.
export BRIDGE_SWAP_SETUP_MARGIN = 5
export BRIDGE_SWAP_HOLD_FLOOR = 5
export BRIDGE_SWAP_EDGE_HOLD_FLOOR = 12
