# Own checks of the final levels

.PHONY: flat-timing flat-timing-revb clock-report cg-enables report-pick ir-sum check-final own-checks

CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 3600
CHECK_MODES ?= func shift
CHECK_CORNERS ?= slow fast
CHECK_RUN = timeout $(CHECK_TIMEOUT)
CHECK_DIR ?= build/checks

# Final netlists and the parasitics that sign-off extracts
STRIPE_NETLIST ?= build/stripe/final.v
BRIDGE_NETLIST ?= build/bridge/final.v
STRIPE_PARASITICS ?= build/signoff/stripe/parasitics
BRIDGE_PARASITICS ?= build/signoff/bridge/parasitics
STRIPE_VIEWS ?= build/stripe/views

# Time the top on placement estimates while it is not routed
# Set TOP_PLACED to a placed database of the top, for example build/bridge/placed.odb.
TOP_PLACED ?=
ESTIMATE_DIR = $(CHECK_DIR)/estimate
ifneq ($(TOP_PLACED),)
top_files = BRIDGE_NETLIST=$(ESTIMATE_DIR)/bridge_estimated.v BRIDGE_SPEF=$(ESTIMATE_DIR)/bridge_estimated.spef TIMING_ESTIMATED=1
top_estimate = ESTIMATE_DB=$(TOP_PLACED) CHECK_OUT=$(ESTIMATE_DIR) $(CHECK_RUN) \
  openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/top_estimate.tcl > $(ESTIMATE_DIR).log 2>&1 \
  || { tail -3 $(ESTIMATE_DIR).log; echo "$@: top estimate: FAIL"; exit 1; }
else
top_files = BRIDGE_NETLIST=$(BRIDGE_NETLIST) BRIDGE_SPEF=$(BRIDGE_PARASITICS)/$$tag.spef
top_estimate = true
endif

# Run one timing session for each mode and corner
# Each session prints its figures; the full log stays beside them.
define timing_sessions
	@status=0; \
	for level in $(1); do for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  case $$corner in slow) tag=SS ;; fast) tag=FF ;; *) echo "$@: unknown corner $$corner: FAIL"; exit 1 ;; esac; \
	  log=$(CHECK_DIR)/$@/$${level}_$${mode}_$${corner}.log; \
	  echo "$@: $$level $$mode $$corner: log in $$log"; \
	  TIMING_LEVEL=$$level TIMING_MODE=$$mode TIMING_CORNER=$$corner CHECK_OUT=$(CHECK_DIR)/$@ \
	    STRIPE_NETLIST=$(STRIPE_NETLIST) STRIPE_SPEF=$(STRIPE_PARASITICS)/$$tag.spef STRIPE_VIEWS=$(STRIPE_VIEWS) \
	    $(top_files) $(2) \
	    $(CHECK_RUN) sta -no_splash -threads $(CHECK_THREADS) -exit scripts/$(3) > $$log 2>&1; \
	  result=$$?; \
	  grep "^$@: " $$log | grep -v ": reading" || true; \
	  if [ $$result -eq 124 ]; then echo "$@: $$level $$mode $$corner: timed out after $(CHECK_TIMEOUT) s: FAIL"; \
	  elif [ $$result -ne 0 ] && ! grep -q "^$@: .*FAIL$$" $$log; then tail -3 $$log | sed "s/^/$@: $$level $$mode $$corner: /"; fi; \
	  if [ $$result -ne 0 ]; then status=1; \
	  elif ! grep -q "^$@: $$level $$mode $$corner: PASS$$" $$log; then echo "$@: $$level $$mode $$corner: no verdict: FAIL"; status=1; fi; \
	done; done; done; \
	if [ $$status -eq 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; fi; exit $$status
endef

# Time the top flat, with its four stripes linked as modules
flat-timing:
	@mkdir -p $(CHECK_DIR)/$@ $(ESTIMATE_DIR)
	@$(top_estimate)
	$(call timing_sessions,bridge,,flat_timing.tcl)

# Time revision B's top flat, with revision B's stripes linked as modules
# Revision B's top is revision A's top around revision B's stripe, so the
# stripe's netlist and both levels' extractions are revision B's own.
flat-timing-revb:
	@$(MAKE) --no-print-directory flat-timing CHECK_DIR=$(CHECK_DIR)/revb \
	  STRIPE_NETLIST=build/stripe_revb/final.v STRIPE_PARASITICS=build/signoff/stripe_revb/parasitics \
	  BRIDGE_NETLIST=build/bridge_revb/final.v BRIDGE_PARASITICS=build/signoff/bridge_revb/parasitics

# Skew of launch and capture pairs, and latency, of each clock
# Setup pairs are judged at SS against what the timing plan leaves a flip-flop
# path for skew, and hold pairs at FF against the skew that a link without
# logic from a flip-flop, or from a memory, survives. The Verification chapter
# derives the limits. The views level times the top alone on the stripe's
# Liberty views and prints the top's arrival at each stripe's clock pins. The
# tree stage times the clock tree step's databases before hold repair on
# parasitics estimated from placement, the top flat with the final stripes.
CLOCK_LEVELS ?= stripe bridge views
CLOCK_TREE_LEVELS ?= stripe bridge
CLOCK_STAGES ?= final tree
CLOCK_SKEW_BUDGET ?= 35
CLOCK_HOLD_LIMIT ?= 24
CLOCK_MEMORY_HOLD_LIMIT ?= 184
STRIPE_TREE_DB ?= build/stripe/results/asap7/stripe/base/4_0_cts_tree.odb
BRIDGE_TREE_DB ?= build/bridge/results/asap7/bridge/base/4_0_cts_tree.odb
CLOCK_STAGE ?=
CLOCK_DATABASE ?= final
CLOCK_TREE_DIR = $(CHECK_DIR)/tree
CLOCK_SETTINGS = CLOCK_SKEW_BUDGET=$(CLOCK_SKEW_BUDGET) CLOCK_HOLD_LIMIT=$(CLOCK_HOLD_LIMIT) \
  CLOCK_MEMORY_HOLD_LIMIT=$(CLOCK_MEMORY_HOLD_LIMIT) CLOCK_STAGE=$(CLOCK_DATABASE)

clock-report:
ifeq ($(CLOCK_STAGE),)
	@status=0; failed=""; \
	for stage in $(CLOCK_STAGES); do \
	  echo "$@: $$stage databases"; \
	  $(MAKE) --no-print-directory $@ CLOCK_STAGE=$$stage || { status=1; failed="$$failed $$stage"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "$@: PASS"; else echo "$@: failed:$$failed"; echo "$@: FAIL"; fi; \
	exit $$status
else ifeq ($(CLOCK_STAGE),final)
	@mkdir -p $(CHECK_DIR)/$@ $(ESTIMATE_DIR)
	@$(if $(filter bridge views,$(CLOCK_LEVELS)),$(top_estimate),true)
	$(call timing_sessions,$(CLOCK_LEVELS),$(CLOCK_SETTINGS),clock_report.tcl)
else ifeq ($(CLOCK_STAGE),tree)
	@mkdir -p $(CLOCK_TREE_DIR)/estimate
	@status=0; \
	for level in $(CLOCK_TREE_LEVELS); do \
	  case $$level in \
	    stripe) database=$(STRIPE_TREE_DB); files="STRIPE_NETLIST=$(CLOCK_TREE_DIR)/estimate/stripe.v STRIPE_PARASITICS=$(CLOCK_TREE_DIR)/estimate/stripe" ;; \
	    bridge) database=$(BRIDGE_TREE_DB); files="BRIDGE_NETLIST=$(CLOCK_TREE_DIR)/estimate/bridge.v BRIDGE_PARASITICS=$(CLOCK_TREE_DIR)/estimate/bridge" ;; \
	    *) echo "$@: tree: unknown level $$level: FAIL"; status=1; continue ;; \
	  esac; \
	  echo "$@: tree: estimating $$database"; \
	  if ! ESTIMATE_DB=$$database ESTIMATE_NAME=$$level CHECK_OUT=$(CLOCK_TREE_DIR)/estimate $(CHECK_RUN) \
	    openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/tree_estimate.tcl > $(CLOCK_TREE_DIR)/estimate/$$level.log 2>&1; then \
	    tail -3 $(CLOCK_TREE_DIR)/estimate/$$level.log | sed "s/^/$@: tree: /"; echo "$@: tree: $$level estimate: FAIL"; status=1; continue; \
	  fi; \
	  $(MAKE) --no-print-directory $@ CLOCK_STAGE=final CLOCK_DATABASE=tree CLOCK_LEVELS=$$level \
	    CHECK_DIR=$(CLOCK_TREE_DIR) TOP_PLACED= $$files || status=1; \
	done; \
	exit $$status
else
	@echo "$@: unknown stage $(CLOCK_STAGE): FAIL"; exit 1
endif

# Worst setup paths into the clock gates' enables at SS
CG_LEVELS ?= stripe views bridge
CG_PATHS ?= 10

cg-enables: CHECK_MODES = func
cg-enables: CHECK_CORNERS = slow
cg-enables:
	@mkdir -p $(CHECK_DIR)/$@ $(ESTIMATE_DIR)
	@$(if $(filter bridge views,$(CG_LEVELS)),$(top_estimate),true)
	$(call timing_sessions,$(CG_LEVELS),CG_PATHS=$(CG_PATHS),clock_gate_enables.tcl)

# Pick loop of the final stripe at SS
PICK_PATHS ?= 10

report-pick: CHECK_MODES = func
report-pick: CHECK_CORNERS = slow
report-pick:
	@mkdir -p $(CHECK_DIR)/$@
	$(call timing_sessions,stripe,PICK_PATHS=$(PICK_PATHS),report_pick.tcl)

# Add the static IR drop of both levels rail by rail
IR_STRIPE_REPORT ?= build/signoff/stripe/report.json
IR_BRIDGE_REPORT ?= build/signoff/bridge/report.json

ir-sum:
	@mkdir -p $(CHECK_DIR)/$@
	@set -o pipefail; IR_STRIPE_REPORT=$(IR_STRIPE_REPORT) IR_BRIDGE_REPORT=$(IR_BRIDGE_REPORT) \
	  $(CHECK_RUN) tclsh scripts/ir_sum.tcl | tee $(CHECK_DIR)/$@/ir_sum.log

# Hold the final databases to the outline, pin, channel and SLVT targets
FINAL_LEVELS ?= stripe bridge

check-final:
	@mkdir -p $(CHECK_DIR)/$@
	@set -o pipefail; CHECK_STAGE=final CHECK_LEVELS='$(FINAL_LEVELS)' \
	  $(CHECK_RUN) openroad -exit -no_splash -no_init scripts/check_floorplan.tcl | tee $(CHECK_DIR)/$@/check_final.log

# Run every own check and fail if any fails
own-checks:
	@status=0; failed=""; \
	for target in check-final ir-sum flat-timing cg-enables report-pick clock-report; do \
	  echo "=== $$target"; \
	  $(MAKE) --no-print-directory $$target || { status=1; failed="$$failed $$target"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "own-checks: PASS"; else echo "own-checks: failed:$$failed"; echo "own-checks: FAIL"; fi; \
	exit $$status
