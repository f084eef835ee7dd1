# Implementation flow targets

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 6

# The platform overwrites DONT_USE_CELLS from the design's config, so the list
# goes on the command line. DFFHQx4 has no scan twin and must not be mapped.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

STRIPE_FLOW = $(ORFS) DESIGN_CONFIG=flow/stripe/config.mk WORK_HOME=build/stripe
STRIPE_RESULTS = build/stripe/results/asap7/stripe/base
STRIPE_VIEWS = build/stripe/views

BRIDGE_FLOW = $(ORFS) DESIGN_CONFIG=flow/bridge/config.mk WORK_HOME=build/bridge
BRIDGE_RESULTS = build/bridge/results/asap7/bridge/base

# Copy a level's results to stable names: synth.v, floorplan.odb, placed.odb
keep_file = if [ -f build/$(1)/results/asap7/$(1)/base/$(2) ]; then \
  cp -p build/$(1)/results/asap7/$(1)/base/$(2) build/$(1)/$(3); fi
keep_results = $(call keep_file,$(1),1_2_yosys.v,synth.v); \
  $(call keep_file,$(1),2_floorplan.odb,floorplan.odb); \
  $(call keep_file,$(1),3_place.odb,placed.odb)

.PHONY: stripe-synth stripe-floorplan stripe-place stripe-views
.PHONY: stripe-redo-synth stripe-redo-floorplan stripe-redo-place
.PHONY: bridge-synth bridge-floorplan bridge-place
.PHONY: bridge-redo-synth bridge-redo-floorplan bridge-redo-place
.PHONY: check-placed FORCE

# Stripe stages
stripe-synth stripe-floorplan stripe-place: stripe-%:
	$(STRIPE_FLOW) $*
	$(call keep_results,stripe)

# Rerun a stage from the saved database of the stage before
# Needed after a change to a hook or a constraint, which the stock flow does not track.
stripe-redo-synth:
	$(STRIPE_FLOW) do-yosys-canonicalize do-yosys do-1_synth
	$(call keep_results,stripe)

stripe-redo-floorplan stripe-redo-place: stripe-redo-%:
	$(STRIPE_FLOW) do-$*
	$(call keep_results,stripe)

# Write the stripe's views for the top, one corner a session
# The port registers' clock arrivals at SS and FF go beside them, for the
# top's clock balance. A placed stripe has no tree, so it gives none.
# They come from the routed database and its extraction once build/stripe/final.odb
# exists, else from placement. The placed database is then always handed to the
# stock flow, which rebuilds it only when its inputs changed; the views follow
# only if it did.
STRIPE_FINAL = build/stripe/final.odb
STRIPE_VIEW_FILES = $(STRIPE_VIEWS)/stripe.lef $(STRIPE_VIEWS)/stripe_slow.lib \
  $(STRIPE_VIEWS)/stripe_typical.lib $(STRIPE_VIEWS)/stripe_fast.lib \
  $(STRIPE_VIEWS)/stripe_port_clock_slow.txt $(STRIPE_VIEWS)/stripe_port_clock_fast.txt
STRIPE_VIEW_SOURCE = $(if $(wildcard $(STRIPE_FINAL)),$(STRIPE_FINAL),$(STRIPE_RESULTS)/3_place.odb)
STRIPE_VIEW_RUN = $(STRIPE_FLOW) VIEW_SOURCE=$(STRIPE_VIEW_SOURCE) \
  VIEW_SDC=constraints/stripe/abstract.sdc VIEW_DIR=$(STRIPE_VIEWS) RUN_SCRIPT=flow/scripts/views.tcl

stripe-views: $(STRIPE_VIEW_FILES)

$(STRIPE_RESULTS)/3_place.odb: FORCE
	$(STRIPE_FLOW) place
	$(call keep_results,stripe)

$(STRIPE_VIEW_FILES) &: $(STRIPE_VIEW_SOURCE) flow/scripts/views.tcl flow/scripts/stripe_port_clock.tcl \
    $(wildcard constraints/stripe/*.sdc)
	mkdir -p $(STRIPE_VIEWS)
	$(STRIPE_VIEW_RUN) VIEW_CORNER=slow RUN_LOG_NAME_STEM=views_slow run
	$(STRIPE_VIEW_RUN) VIEW_CORNER=typical RUN_LOG_NAME_STEM=views_typical run
	$(STRIPE_VIEW_RUN) VIEW_CORNER=fast RUN_LOG_NAME_STEM=views_fast run
	if [ "$(STRIPE_VIEW_SOURCE)" = "$(STRIPE_FINAL)" ]; then \
	  for corner in slow fast; do \
	    $(STRIPE_VIEW_RUN) VIEW_CORNER=$$corner RUN_SCRIPT=flow/scripts/stripe_port_clock.tcl \
	      RUN_LOG_NAME_STEM=port_clock_$$corner run || exit 1; \
	  done; \
	else \
	  for corner in slow fast; do \
	    echo "# no routed stripe" > $(STRIPE_VIEWS)/stripe_port_clock_$$corner.txt; \
	  done; \
	fi
	if [ "$(STRIPE_VIEW_SOURCE)" = "$(STRIPE_FINAL)" ]; then \
	  cp -p build/stripe/final.gds $(STRIPE_VIEWS)/stripe.gds && \
	  cp -p build/stripe/final.v $(STRIPE_VIEWS)/stripe.v; fi

FORCE:

# Carry the placed stripe through the clock tree and routing to GDS
# Kept apart from the placement configuration while the stage is brought up.
STRIPE_ROUTE_FLOW = $(ORFS) DESIGN_CONFIG=flow/stripe/route.mk WORK_HOME=build/stripe
STRIPE_ECO_FLOW = $(STRIPE_ROUTE_FLOW) FLOW_VARIANT=eco
STRIPE_ECO_RESULTS = build/stripe/results/asap7/stripe/eco

.PHONY: stripe-grt stripe-route stripe-final stripe-eco

# Stop at global routing, to judge overflow and slack before detailed routing
stripe-grt:
	$(STRIPE_ROUTE_FLOW) $(STRIPE_RESULTS)/5_1_grt.odb

stripe-route:
	$(STRIPE_ROUTE_FLOW) route

# Finish, repair the routed database, and keep the final files
stripe-final:
	$(STRIPE_ROUTE_FLOW) finish
	$(call keep_results,stripe)
	$(MAKE) --no-print-directory stripe-eco

# Repair setup and hold on the routed and extracted stripe, then extract, report and stream again
stripe-eco:
	mkdir -p $(STRIPE_ECO_RESULTS)
	$(STRIPE_ECO_FLOW) ECO_SOURCE=$(STRIPE_RESULTS) RUN_SCRIPT=flow/scripts/stripe_eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco run
	$(STRIPE_ECO_FLOW) do-6_report
	cp -p $(STRIPE_ECO_RESULTS)/6_1_fill.sdc $(STRIPE_ECO_RESULTS)/6_final.sdc
	$(STRIPE_ECO_FLOW) do-gds
	for kind in odb gds v sdc spef; do \
	  cp -p $(STRIPE_ECO_RESULTS)/6_final.$$kind build/stripe/final.$$kind || exit 1; \
	done

# Top stages, on the stripe's views
bridge-synth bridge-floorplan bridge-place: bridge-%: $(STRIPE_VIEW_FILES)
	$(BRIDGE_FLOW) $*
	$(call keep_results,bridge)

bridge-redo-synth:
	$(BRIDGE_FLOW) do-yosys-canonicalize do-yosys do-1_synth
	$(call keep_results,bridge)

bridge-redo-floorplan bridge-redo-place: bridge-redo-%:
	$(BRIDGE_FLOW) do-$*
	$(call keep_results,bridge)

# Hold the placed levels to the floorplan and scan targets
CHECK_LEVELS ?= stripe

check-placed:
	CHECK_LEVELS='$(CHECK_LEVELS)' openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

# Top clock tree, routing and finishing
-include flow/bridge/targets.mk
