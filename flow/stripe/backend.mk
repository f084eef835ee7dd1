# Stripe clock tree, routing and finishing

# Clock tree
# Timing is repaired in the tree step's own hook, once the port budgets have
# been measured again against the built tree.
export PRE_CTS_TCL = flow/scripts/stripe_cts_prepare.tcl
export POST_CTS_TCL = flow/scripts/stripe_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export STRIPE_SDC = constraints/stripe/flow.sdc

# Bank clocks and scan order after the tree
# Weaker buffers than BUFx12f matched the registers in the tree step's
# estimate but arrived up to 70 ps late at global route, where the wires
# between the bank columns run longer.
export STRIPE_BANK_BUFFERS = BUFx24_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R
# Rise in ps allowed on a link between branches of the tree
export SCAN_ORDER_WINDOW = 10

# Repair margins in ps
# On run 13 the hold slack of each endpoint at the fast corner was compared
# between the global route estimate and the extraction of the routed stripe.
# Of the endpoints within 30 ps at global route, the routed slack was lower by
# at most 16.6 ps at flip-flop pins (13.2 ps at scan inputs) and 29.5 ps at
# bank pins. The repair at global route therefore asks for the 5 ps that the
# routed stripe must keep (see the routed repair below) plus 17 ps, and 13 ps
# more at the bank pins. A uniform 35 ps would have buffered about 3,500 scan
# links within a leaf, which keep about 25 ps.
# The extra bank margin has a cost: in run 18 it put two hold buffers on
# bank 7's write data, and that path missed setup by 22 ps after routing. The
# routed repair below takes it back by threshold swaps and sizing.
# The tree step repairs to 5 ps on placement estimates and leaves the rest to
# global route, which sees its own wires.
export HOLD_SLACK_MARGIN = 22
export STRIPE_BANK_HOLD_EXTRA = 13
export STRIPE_CTS_HOLD_MARGIN = 5
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/stripe_grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = flow/scripts/stripe_grt.tcl
export SETUP_SLACK_MARGIN = 0

# Final report
export POST_FINAL_REPORT_TCL = flow/scripts/stripe_final.tcl

# Repair on the routed database, in ps
# Flat timing at the top reads hold inside a block a few ps worse than the
# block alone, so the repair keeps 5 ps in hand. Setup is repaired to 20 ps by
# threshold swaps and sizing alone, since any change routes every signal net
# again. That moved the worst setup slack by 2 ps in run 22 and by 10.9 ps in
# run 46, whose repair left 9.85 ps at a margin of 10 ps and whose routed
# stripe read -1.0 ps in both the flow's extraction and sign-off.
export STRIPE_ECO_HOLD_MARGIN = 5
export STRIPE_ECO_SETUP_MARGIN = 20
# Slew and capacitance margin in percent
export STRIPE_ECO_SLEW_MARGIN = 10

# Streaming
# The banks have no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*
