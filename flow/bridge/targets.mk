# Bridge targets from the placed top

BRIDGE_ROUTE_FLOW = $(ORFS) DESIGN_CONFIG=flow/bridge/route.mk WORK_HOME=build/bridge
BRIDGE_ECO_FLOW = $(BRIDGE_ROUTE_FLOW) FLOW_VARIANT=eco
BRIDGE_ECO_RESULTS = build/bridge/results/asap7/bridge/eco

.PHONY: bridge-route bridge-detail bridge-final bridge-eco bridge-eco-parasitics bridge-eco2
.PHONY: bridge-eco2-parasitics bridge-eco3

# Take the placed top through the clock tree and global routing
# Each step runs from the saved database of the step before, since the stock
# flow's file targets would go back to synthesis after a change to a constraint.
BRIDGE_ROUTE_STEPS = do-cts do-grt
BRIDGE_FINISH_STEPS = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

bridge-route:
	$(BRIDGE_ROUTE_FLOW) $(BRIDGE_ROUTE_STEPS)

bridge-detail:
	$(BRIDGE_ROUTE_FLOW) $(BRIDGE_FINISH_STEPS)

# Route the placed top in detail, finish it, repair hold and keep the final files
# Each stage notes a digest of the files that it reads once it has ended, and
# runs again only when they differ or its result is missing. The stages take
# about six hours together, so an interrupted run goes on from the last stage
# that ended, and the stage that was cut short has no note and runs again. A
# new placement changes every digest after it. Every digest also covers the
# stripe's views and the top's flow files, constraints and sign-off
# configuration.
BRIDGE_STAGES = build/bridge/stages
BRIDGE_STAGE_FILES = $(STRIPE_VIEW_FILES) $(sort $(wildcard flow/flow.mk flow/bridge/*.mk flow/scripts/*.tcl \
  flow/scripts/*.py constraints/bridge/*.sdc)) signoff/bridge.toml
bridge_stage = digest=$$(cat $(2) $(BRIDGE_STAGE_FILES) | sha256sum | cut -c1-16) && \
	if [ -s $(3) ] && [ "$$(cat $(BRIDGE_STAGES)/$(1) 2>/dev/null)" = "$$digest" ]; then \
	  echo "bridge-final: $(1) ran before on the same files, kept"; \
	else \
	  mkdir -p $(BRIDGE_STAGES) && rm -f $(BRIDGE_STAGES)/$(1) && \
	  $(MAKE) --no-print-directory $(1) && echo "$$digest" > $(BRIDGE_STAGES)/$(1); \
	fi

bridge-final:
	$(call bridge_stage,bridge-route,$(BRIDGE_RESULTS)/3_place.odb $(BRIDGE_RESULTS)/3_place.sdc,$(BRIDGE_RESULTS)/5_1_grt.odb)
	$(call bridge_stage,bridge-detail,$(BRIDGE_RESULTS)/5_1_grt.odb,$(BRIDGE_RESULTS)/6_final.odb)
	$(call bridge_stage,bridge-eco,$(BRIDGE_RESULTS)/6_final.odb,$(BRIDGE_ECO_RESULTS)/6_final.odb)
	$(call bridge_stage,bridge-eco-parasitics,$(BRIDGE_ECO_RESULTS)/6_final.odb,$(BRIDGE_ECO_PARASITICS)/parasitics/FF.spef)
	$(call bridge_stage,bridge-eco2,$(BRIDGE_ECO_RESULTS)/6_final.odb $(BRIDGE_ECO_PARASITICS)/parasitics/SS.spef $(BRIDGE_ECO_PARASITICS)/parasitics/FF.spef,$(BRIDGE_ECO2_RESULTS)/6_final.odb)
	$(call bridge_stage,bridge-eco2-parasitics,$(BRIDGE_ECO2_RESULTS)/6_final.odb,$(BRIDGE_ECO2_PARASITICS)/parasitics/FF.spef)
	$(call bridge_stage,bridge-eco3,$(BRIDGE_ECO2_RESULTS)/6_final.odb $(BRIDGE_ECO2_PARASITICS)/parasitics/SS.spef $(BRIDGE_ECO2_PARASITICS)/parasitics/FF.spef,$(BRIDGE_ECO3_RESULTS)/6_final.odb)
	for suffix in odb gds v sdc spef; do \
	  cp -p $(BRIDGE_ECO3_RESULTS)/6_final.$$suffix build/bridge/final.$$suffix || exit 1; \
	done

# Repair hold on the routed and extracted top, then extract, report and stream again
bridge-eco:
	mkdir -p $(BRIDGE_ECO_RESULTS)
	$(BRIDGE_ECO_FLOW) ECO_SOURCE=$(BRIDGE_RESULTS) RUN_SCRIPT=flow/scripts/bridge_eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco run
	$(BRIDGE_ECO_FLOW) do-6_report
	cp -p $(BRIDGE_ECO_RESULTS)/6_1_fill.sdc $(BRIDGE_ECO_RESULTS)/6_final.sdc
	$(BRIDGE_ECO_FLOW) do-gds
	for suffix in odb gds v sdc spef; do \
	  cp -p $(BRIDGE_ECO_RESULTS)/6_final.$$suffix build/bridge/final.$$suffix || exit 1; \
	done

# Extract the repaired top as sign-off does
# The second repair reads sign-off's own parasitics of the first one's result.
BRIDGE_ECO2_RESULTS = build/bridge/results/asap7/bridge/eco2
BRIDGE_ECO_PARASITICS = build/bridge/eco_parasitics

# Each extraction runs from a configuration of its own in build/bridge.
# Only the [files] table changes, since the stripe's macro entry has a gds too.
bridge_extract = sed -e '/^\[files\]/,/^$$/s|^odb = .*|odb = "$(1)/6_final.odb"|' \
	  -e '/^\[files\]/,/^$$/s|^gds = .*|gds = "$(1)/6_final.gds"|' signoff/bridge.toml > $(2).toml && \
	signoff run $(2).toml --only parasitics --out $(2) && \
	test -s $(2)/parasitics/SS.spef && test -s $(2)/parasitics/FF.spef

bridge-eco-parasitics:
	$(call bridge_extract,$(BRIDGE_ECO_RESULTS),$(BRIDGE_ECO_PARASITICS))

# Repair what the first repair left and route every signal net again
bridge-eco2:
	mkdir -p $(BRIDGE_ECO2_RESULTS)
	$(BRIDGE_ROUTE_FLOW) FLOW_VARIANT=eco2 ECO_SOURCE=$(BRIDGE_ECO_RESULTS) \
	  ECO_SPEF_DIR=$(BRIDGE_ECO_PARASITICS)/parasitics \
	  RUN_SCRIPT=flow/scripts/bridge_eco_incremental.tcl RUN_LOG_NAME_STEM=6_0_eco run
	$(BRIDGE_ROUTE_FLOW) FLOW_VARIANT=eco2 ECO_SOURCE=$(BRIDGE_ECO_RESULTS) \
	  RUN_SCRIPT=flow/scripts/bridge_eco_release.tcl RUN_LOG_NAME_STEM=6_0_release run
	$(BRIDGE_ROUTE_FLOW) FLOW_VARIANT=eco2 do-6_report
	cp -p $(BRIDGE_ECO2_RESULTS)/6_1_fill.sdc $(BRIDGE_ECO2_RESULTS)/6_final.sdc
	$(BRIDGE_ROUTE_FLOW) FLOW_VARIANT=eco2 do-gds
	for suffix in odb gds v sdc spef; do \
	  cp -p $(BRIDGE_ECO2_RESULTS)/6_final.$$suffix build/bridge/final.$$suffix || exit 1; \
	done

# Extract the second repair's result as sign-off does
BRIDGE_ECO3_RESULTS = build/bridge/results/asap7/bridge/eco3
BRIDGE_ECO2_PARASITICS = build/bridge/eco2_parasitics

bridge-eco2-parasitics:
	$(call bridge_extract,$(BRIDGE_ECO2_RESULTS),$(BRIDGE_ECO2_PARASITICS))

# Swap thresholds on sign-off's extraction of the second repair's result
# No cell moves and no wire changes, so the fill, the routes and the extraction
# stay as sign-off reads them.
# Each round is a session of its own, since a session's timing after its
# swaps cannot be trusted. The round after the last only times the result,
# and up to two more follow where a round undoes swaps that cost hold.
BRIDGE_SWAP_ROUNDS = 6

bridge-eco3:
	mkdir -p $(BRIDGE_ECO3_RESULTS)
	rm -f $(BRIDGE_ECO3_RESULTS)/6_0_swap_done.txt $(BRIDGE_ECO3_RESULTS)/6_1_fill.odb
	for round in $$(seq $$(($(BRIDGE_SWAP_ROUNDS) + 3))); do \
	  database=$(BRIDGE_ECO3_RESULTS)/6_1_fill.odb; \
	  test $$round -gt 1 || database=$(BRIDGE_ECO2_RESULTS)/6_final.odb; \
	  $(BRIDGE_ROUTE_FLOW) FLOW_VARIANT=eco3 ECO_SPEF_DIR=$(BRIDGE_ECO2_PARASITICS)/parasitics \
	    BRIDGE_SWAP_DB=$$database BRIDGE_SWAP_ROUND=$$round BRIDGE_SWAP_ROUNDS=$(BRIDGE_SWAP_ROUNDS) \
	    RUN_SCRIPT=flow/scripts/bridge_eco_swap.tcl RUN_LOG_NAME_STEM=6_0_swap_$$round run || exit 1; \
	  test ! -f $(BRIDGE_ECO3_RESULTS)/6_0_swap_done.txt && continue; \
	  break; \
	done
	test -s $(BRIDGE_ECO3_RESULTS)/6_0_swap_done.txt
	cp -p $(BRIDGE_ECO2_RESULTS)/6_final.sdc $(BRIDGE_ECO3_RESULTS)/6_1_fill.sdc
	$(BRIDGE_ROUTE_FLOW) FLOW_VARIANT=eco3 do-6_report
	BRIDGE_WIRE_SOURCE=$(BRIDGE_ECO2_RESULTS)/6_final.odb BRIDGE_WIRE_RESULT=$(BRIDGE_ECO3_RESULTS)/6_final.odb \
	  openroad -exit -no_splash -no_init flow/scripts/bridge_wire_check.tcl
	cp -p $(BRIDGE_ECO3_RESULTS)/6_1_fill.sdc $(BRIDGE_ECO3_RESULTS)/6_final.sdc
	$(BRIDGE_ROUTE_FLOW) FLOW_VARIANT=eco3 do-gds
	for suffix in odb gds v sdc spef; do \
	  cp -p $(BRIDGE_ECO3_RESULTS)/6_final.$$suffix build/bridge/final.$$suffix || exit 1; \
	done

# Write the bump feed points into the top's sign-off configuration
# Everything from [power] to the end of signoff/bridge.toml is generated here
# from the floorplan's grid, and revision B's configurations follow.
.PHONY: bridge-bumps
bridge-bumps:
	BUMP_DB=build/bridge/floorplan.odb openroad -exit -no_splash flow/scripts/bridge_bumps.tcl \
	  > build/bridge/bumps.log
	awk '/^\[power\]$$/ {exit} {print}' signoff/bridge.toml > build/bridge/bridge.toml
	echo '[power]' >> build/bridge/bridge.toml
	grep -v -e '^\[INFO' -e '^\[WARNING' build/bridge/bumps.log >> build/bridge/bridge.toml
	signoff validate build/bridge/bridge.toml
	cp build/bridge/bridge.toml signoff/bridge.toml
	python3 scripts/revb_configs.py

# Revision B's top: the final top around revision B's stripe
# Only the stripe's layout changes, so the top's database is copied and its
# GDS merged again with revision B's stripe.
BRIDGE_REVB_RESULTS = build/bridge/results/asap7/bridge/revb
BRIDGE_REVB_SOURCE ?= $(BRIDGE_ECO3_RESULTS)
STRIPE_REVB_GDS = build/stripe_revb/final.gds

.PHONY: bridge-revb-final
bridge-revb-final:
	test -s $(STRIPE_REVB_GDS)
	mkdir -p $(BRIDGE_REVB_RESULTS) build/bridge/logs/asap7/bridge/revb build/bridge_revb
	for suffix in odb def v sdc spef; do \
	  cp -p $(BRIDGE_REVB_SOURCE)/6_final.$$suffix $(BRIDGE_REVB_RESULTS)/6_final.$$suffix || exit 1; \
	done
	$(BRIDGE_ROUTE_FLOW) FLOW_VARIANT=revb STRIPE_GDS=$(STRIPE_REVB_GDS) do-gds
	for suffix in odb gds v sdc spef; do \
	  cp -p $(BRIDGE_REVB_RESULTS)/6_final.$$suffix build/bridge_revb/final.$$suffix || exit 1; \
	done
