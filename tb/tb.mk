# Scan shift and four-state reset checks

VERIF_DIR ?= build/verif
STRIPE_NETLIST ?= build/stripe/final.v
BRIDGE_NETLIST ?= build/bridge/final.v
STRIPE_CHAINS ?= 9
BRIDGE_CHAINS ?= 47
CELL_MODELS = $(VERIF_DIR)/cells/asap7_cells.v

export VERIF_DIR

.PHONY: cell-models scan-check scan-check-stripe scan-check-bridge xcheck xcheck-gates
.PHONY: scan-fault xcheck-fault

# Cell models from the Liberty files
cell-models: $(CELL_MODELS)

$(CELL_MODELS): scripts/cell_models.tcl
	mkdir -p $(dir $@)
	FLOW_HOME=$(FLOW_HOME) MODEL_FILE=$@ yosys -q -c scripts/cell_models.tcl

# Shift through every chain of the stripe, then of the top with four stripes
scan-check: $(CELL_MODELS)
	status=0; \
	bash scripts/scan_check.sh stripe $(STRIPE_CHAINS) $(STRIPE_NETLIST) || status=1; \
	bash scripts/scan_check.sh bridge $(BRIDGE_CHAINS) $(BRIDGE_NETLIST) $(STRIPE_NETLIST) || status=1; \
	exit $$status

scan-check-stripe: $(CELL_MODELS)
	bash scripts/scan_check.sh stripe $(STRIPE_CHAINS) $(STRIPE_NETLIST)

scan-check-bridge: $(CELL_MODELS)
	bash scripts/scan_check.sh bridge $(BRIDGE_CHAINS) $(BRIDGE_NETLIST) $(STRIPE_NETLIST)

# Reset the top from unknown flip-flops, on the RTL and on the netlists
XCHECK_RTL ?= rtl

xcheck:
	bash scripts/xcheck.sh rtl $(XCHECK_RTL)

xcheck-gates: $(CELL_MODELS)
	bash scripts/xcheck.sh gates $(BRIDGE_NETLIST) $(STRIPE_NETLIST)

# Show each check failing on its deliberate bad input
# Each target passes only when the check fails for the planted fault.
FAULT_DIR ?= build/faults

scan-fault: $(CELL_MODELS)
	FLOW_HOME=$(FLOW_HOME) FAULT_NETLIST=$(STRIPE_NETLIST) FAULT_OUTPUT=$(FAULT_DIR)/stripe_scan.v \
	  openroad -no_splash -exit -threads 1 tests/faults/scan_si_swap.tcl
	! SCAN_OUT=$(FAULT_DIR)/scan bash scripts/scan_check.sh stripe $(STRIPE_CHAINS) \
	  $(FAULT_DIR)/stripe_scan.v
	grep -q 'chain 2: starts at scan_in\[5\]' $(FAULT_DIR)/scan/trace.log
	grep -q 'chain 2: .*FAIL' $(FAULT_DIR)/scan/sim.log

xcheck-fault:
	bash tests/faults/xcheck_valid_reset.sh $(FAULT_DIR)/xcheck_rtl
	! XCHECK_OUT=$(FAULT_DIR)/xcheck bash scripts/xcheck.sh rtl $(FAULT_DIR)/xcheck_rtl
	grep -q 'wr_credit unknown' $(FAULT_DIR)/xcheck/sim.log
