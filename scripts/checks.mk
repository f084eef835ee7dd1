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

# Latency and skew of each clock
# The budget is what the timing plan leaves a flip-flop path for skew at the
# slow corner: 941 ps less 690 ps of logic, 100 ps of clock-to-output, about
# 50 ps of setup, 28 ps of uncertainty and 5% derate on 790 ps, or about 34 ps.
# The views level times the top alone on the stripe's Liberty views and prints
# the top's arrival at each stripe's clock pins.
CLOCK_LEVELS ?= stripe bridge views
CLOCK_SKEW_BUDGET ?= 35

clock-report:
	@mkdir -p $(CHECK_DIR)/$@ $(ESTIMATE_DIR)
	@$(if $(filter bridge views,$(CLOCK_LEVELS)),$(top_estimate),true)
	$(call timing_sessions,$(CLOCK_LEVELS),CLOCK_SKEW_BUDGET=$(CLOCK_SKEW_BUDGET),clock_report.tcl)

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
