# Scan shift and four-state reset checks

VERIF_DIR ?= build/verif
STRIPE_NETLIST ?= build/stripe/final.v
BRIDGE_NETLIST ?= build/bridge/final.v
STRIPE_CHAINS ?= 9
BRIDGE_CHAINS ?= 57
CELL_MODELS = $(VERIF_DIR)/cells/asap7_cells.v

export VERIF_DIR

.PHONY: cell-models scan-check scan-check-stripe scan-check-bridge xcheck xcheck-gates
.PHONY: scan-fault xcheck-fault equivalence equivalence-fault stripe-bench stripe-bench-fault bench-fault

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

# Prove that the output FIFO, codeword buffer and ring address mutants change no port
EQUIVALENCE_DIR ?= $(VERIF_DIR)/equivalence

equivalence:
	status=0; \
	bash tb/equivalence/prove.sh output_fifo $(EQUIVALENCE_DIR)/output_fifo || status=1; \
	bash tb/equivalence/prove.sh buffer $(EQUIVALENCE_DIR)/buffer || status=1; \
	bash tb/equivalence/prove.sh ring_address $(EQUIVALENCE_DIR)/ring_address || status=1; \
	exit $$status

# Drive the stripe alone: held bands, part counts and exact counter reads
stripe-bench:
	bash tb/stripe_bench.sh $(VERIF_DIR)/stripe_bench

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

equivalence-fault:
	! bash tests/faults/fifo_entry_eight.sh $(FAULT_DIR)/equivalence_fifo
	grep -q 'DONE (FAIL' $(FAULT_DIR)/equivalence_fifo/trace.log
	bash tests/faults/buffer_write_ahead.sh $(FAULT_DIR)/buffer_rtl
	! PROVE_RTL=$(FAULT_DIR)/buffer_rtl bash tb/equivalence/prove.sh buffer $(FAULT_DIR)/equivalence_buffer
	grep -q 'DONE (FAIL' $(FAULT_DIR)/equivalence_buffer/trace.log
	! bash tests/faults/ring_address_late.sh $(FAULT_DIR)/equivalence_ring
	grep -q 'DONE (FAIL' $(FAULT_DIR)/equivalence_ring/trace.log

stripe-bench-fault:
	bash tests/faults/stripe_slot_row.sh $(FAULT_DIR)/stripe_rtl
	! STRIPE_BENCH_RTL=$(FAULT_DIR)/stripe_rtl bash tb/stripe_bench.sh $(FAULT_DIR)/stripe_bench
	grep -q '^BENCH FAIL .*pixel word' $(FAULT_DIR)/stripe_bench/held.log
	bash tests/faults/band_mark.sh any_row $(FAULT_DIR)/band_mark_any_row
	! STRIPE_BENCH_RTL=$(FAULT_DIR)/band_mark_any_row STRIPE_BENCH_RUNS=held \
	  bash tb/stripe_bench.sh $(FAULT_DIR)/stripe_bench_any_row
	grep -q '^BENCH FAIL .*band 2 held: 0 writes outstanding' $(FAULT_DIR)/stripe_bench_any_row/held.log
	bash tests/faults/band_mark.sh mark_ahead $(FAULT_DIR)/band_mark_mark_ahead
	! STRIPE_BENCH_RTL=$(FAULT_DIR)/band_mark_mark_ahead STRIPE_BENCH_RUNS=held \
	  bash tb/stripe_bench.sh $(FAULT_DIR)/stripe_bench_mark_ahead
	grep -q '^BENCH FAIL .*band 0 rows 3 and 4 held: 3 writes outstanding' \
	  $(FAULT_DIR)/stripe_bench_mark_ahead/held.log

# The bench's errors run on a logarithm table with one wrong entry
bench-fault:
	bash tests/faults/gf_log_entry.sh $(FAULT_DIR)/gf_log_rtl
	! BENCH_RTL=$(FAULT_DIR)/gf_log_rtl BENCH_RUNS=errors bash tb/bench_rtl.sh $(FAULT_DIR)/bench_gf_log
	grep -q '^BENCH FAIL pixel word .* line 500 ' $(FAULT_DIR)/bench_gf_log/errors.log

# Write queue depth of every stripe over one bench run
QUEUE_TEST ?= ring
QUEUE_DIR = $(VERIF_DIR)/queue_depth

.PHONY: queue-depth

queue-depth:
	mkdir -p $(QUEUE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -j 2 --top-module queue_depth --Mdir $(QUEUE_DIR)/obj -o queue_depth \
	  models/*.v rtl/common/*.v rtl/stripe/*.v rtl/top/*.v tb/bridge_tb.sv tb/queue_depth.sv \
	  >$(QUEUE_DIR)/build.log 2>&1 || { tail -20 $(QUEUE_DIR)/build.log; exit 1; }
	$(QUEUE_DIR)/obj/queue_depth +test=$(QUEUE_TEST) | tee $(QUEUE_DIR)/$(QUEUE_TEST).log | grep -E 'QUEUE|BENCH'
	grep -q '^BENCH PASS' $(QUEUE_DIR)/$(QUEUE_TEST).log
	grep -q '^QUEUE stripe 0 reaches 8 entries' $(QUEUE_DIR)/$(QUEUE_TEST).log
