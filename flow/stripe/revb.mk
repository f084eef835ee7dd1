# Stripe revision B, patched into the routed stripe

STRIPE_REVB_WORK = build/stripe_revb
STRIPE_REVB_RESULTS = $(STRIPE_REVB_WORK)/results/asap7/stripe/base
STRIPE_REVB_VIEWS = $(STRIPE_REVB_WORK)/views
STRIPE_REVB_FLOW = $(ORFS) DESIGN_CONFIG=flow/stripe/route.mk WORK_HOME=$(STRIPE_REVB_WORK)

# Start from the signed-off revision A stripe and sign-off's extraction of it
STRIPE_REVB_SOURCE ?= build/stripe/final
STRIPE_REVB_PARASITICS ?= build/signoff/stripe/parasitics

# Repair margins in ps
# Setup keeps a few ps in hand for the wires that the changed nets get, and
# hold keeps the revision A stripe's routed margin.
STRIPE_REVB_SETUP_MARGIN ?= 5
STRIPE_REVB_HOLD_MARGIN ?= 5

# Nets routed again after the patch: all signal nets, or touched for only
# those whose pins changed
STRIPE_REVB_REROUTE ?= all

# Rounds of threshold swaps on the routed and extracted patch
STRIPE_REVB_VT_ROUNDS ?= 8

STRIPE_REVB_RUN = $(STRIPE_REVB_FLOW) \
  ECO_SOURCE=$(STRIPE_REVB_SOURCE).odb REVB_SDC=$(STRIPE_REVB_SOURCE).sdc \
  REVB_SPEF_DIR=$(STRIPE_REVB_PARASITICS) REVB_SYNTH=$(REVB_STRIPE_WORK)/synth.v \
  REVB_PYTHON=python3 REVB_PATCH_SCRIPT=flow/scripts/eco_patch.py \
  REVB_SETUP_MARGIN=$(STRIPE_REVB_SETUP_MARGIN) REVB_HOLD_MARGIN=$(STRIPE_REVB_HOLD_MARGIN) \
  REVB_REROUTE=$(STRIPE_REVB_REROUTE) REVB_VT_ROUNDS=$(STRIPE_REVB_VT_ROUNDS)

STRIPE_REVB_VIEW_FILES = $(STRIPE_REVB_VIEWS)/stripe.lef $(STRIPE_REVB_VIEWS)/stripe_slow.lib \
  $(STRIPE_REVB_VIEWS)/stripe_typical.lib $(STRIPE_REVB_VIEWS)/stripe_fast.lib
STRIPE_REVB_VIEW_RUN = $(STRIPE_REVB_FLOW) VIEW_SOURCE=$(STRIPE_REVB_WORK)/final.odb \
  VIEW_SDC=constraints/stripe/abstract.sdc VIEW_DIR=$(STRIPE_REVB_VIEWS) RUN_SCRIPT=flow/scripts/views.tcl

.PHONY: stripe-revb-final stripe-revb-views

# Patch, repair and route the change, extract it, swap thresholds for setup,
# then extract, report and stream again
stripe-revb-final: revb-synth
	mkdir -p $(STRIPE_REVB_RESULTS)
	$(STRIPE_REVB_RUN) RUN_SCRIPT=flow/scripts/stripe_revb_eco.tcl RUN_LOG_NAME_STEM=6_0_revb run
	test -s $(STRIPE_REVB_RESULTS)/6_1_fill.odb
	$(STRIPE_REVB_FLOW) do-6_report
	$(STRIPE_REVB_RUN) RUN_SCRIPT=flow/scripts/stripe_revb_vt.tcl RUN_LOG_NAME_STEM=6_0_revb_vt run
	$(STRIPE_REVB_FLOW) do-6_report
	cp -p $(STRIPE_REVB_RESULTS)/6_1_fill.sdc $(STRIPE_REVB_RESULTS)/6_final.sdc
	$(STRIPE_REVB_FLOW) do-gds
	for kind in odb gds v sdc spef; do \
	  cp -p $(STRIPE_REVB_RESULTS)/6_final.$$kind $(STRIPE_REVB_WORK)/final.$$kind || exit 1; \
	done

# Write the views for the top, one corner a session
stripe-revb-views: $(STRIPE_REVB_VIEW_FILES)

$(STRIPE_REVB_VIEW_FILES) &: $(STRIPE_REVB_WORK)/final.odb flow/scripts/views.tcl $(wildcard constraints/stripe/*.sdc)
	mkdir -p $(STRIPE_REVB_VIEWS)
	$(STRIPE_REVB_VIEW_RUN) VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow run
	$(STRIPE_REVB_VIEW_RUN) VIEW_CORNER=typical RUN_LOG_NAME_STEM=views_typical run
	$(STRIPE_REVB_VIEW_RUN) VIEW_CORNER=fast RUN_LOG_NAME_STEM=views_fast run
	cp -p $(STRIPE_REVB_WORK)/final.gds $(STRIPE_REVB_VIEWS)/stripe.gds
	cp -p $(STRIPE_REVB_WORK)/final.v $(STRIPE_REVB_VIEWS)/stripe.v

# Compare a patched database with the changed synthesis
REVB_CHECK_DB ?= $(STRIPE_REVB_WORK)/final.odb

.PHONY: stripe-revb-check
stripe-revb-check:
	mkdir -p $(STRIPE_REVB_WORK)
	$(STRIPE_REVB_RUN) REVB_CHECK_DB=$(REVB_CHECK_DB) REVB_CHECK_DUMP=$(STRIPE_REVB_WORK)/check_netlist.txt \
	  RUN_SCRIPT=flow/scripts/stripe_revb_check.tcl RUN_LOG_NAME_STEM=revb_check run
